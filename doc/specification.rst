Baraboo-MCI specification
=========================

Baraboo-MCI is the compositing interpolator of a 1080p60 frame-rate
converter. For each output pixel it fetches a foreground and a background
layer from the previous and the next frame at the interpolated phase,
weights each layer toward the frame in which it is visible, and mixes the
two layers by a matte to remove halos. The block is built in IHP SG13G2 at
101.25 MHz (9.876 ns), which gives 1,500 cycles for each 67.5 kHz output
line.

The design has two levels. ``mci_top`` holds four instances
(``u_lane0`` to ``u_lane3``) of one hardened partition, ``mci_lane``. Each
lane renders a 480-pixel stripe of the output line. The top feeds the
lanes, holds the vector rows, sequences memory BIST, holds the register
port and carries the motion estimator's search-window bus across the
block. The ports, data formats, pixel equations, stand-in rule and
registers are defined in :doc:`interface`, and this document does not
repeat them.

Units
-----

Each unit is one module in a file of the same name. SRAMs, clock gates
and synchronizers are used only through the wrappers in ``rtl/common/``
(``mci_sram_1024x64``, ``mci_sram_256x48``, ``mci_clock_gate``,
``mci_sync``).

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Level
     - Unit
     - Function
   * - lane
     - ``mci_lane_link``
     - forward link register (west in, east out) and return link
   * - lane
     - ``mci_lane_ctrl``
     - line sequencing, read slots and write phase, stand-in counter
   * - lane
     - ``mci_ref_writer``
     - writes the lane's window words into the banks
   * - lane
     - ``mci_vec_expander``
     - block words to per-pixel vectors, seeds and occlusion codes
   * - lane
     - ``mci_matte_filter``
     - matte recursion along the stripe, a loop of one cycle
   * - lane
     - ``mci_addr_gen``
     - source positions, clamps, bank addresses and read schedule
   * - lane
     - ``mci_bank`` (``u_bank_pe``, ``u_bank_po``, ``u_bank_ne``,
       ``u_bank_no``)
     - SRAM wrapper with capture register and BIST collar
   * - lane
     - ``mci_gather`` (two instances)
     - gather buffer, tap select and bilinear interpolation
   * - lane
     - ``mci_temporal_blend``
     - blend of the two frames by phase and occlusion code
   * - lane
     - ``mci_compositor``
     - matte mix of the layers and the pixel stream
   * - top
     - ``mci_regs``
     - register port, configuration and status
   * - top
     - ``mci_ref_dist``
     - line and frame timers, reference streams, priming, line starts
   * - top
     - ``mci_vec_buffer``
     - vector SRAMs ``u_vrow0`` to ``u_vrow3``, vector distribution and
       the matte carry-in pass
   * - top
     - ``mci_bist_seq``
     - March C- sequencer and collection of the fail bits
   * - top
     - ``mci_swb_stage``
     - one register stage of a search-window bus slice, without reset

The bank instance names encode frame and row parity: ``pe`` and ``po`` hold
the previous frame's even and odd rows, ``ne`` and ``no`` those of the next
frame. ``u_vrowN`` is an ``mci_bank`` with ``DATA_W = 48`` and
``ADDR_W = 8``. The vector SRAMs thus have the same capture register and
BIST collar as the lane banks. The bank macro of each instance is
``u_bank_pe/u_sram/u_macro`` and so on.

Data flow
---------

Reference window
~~~~~~~~~~~~~~~~

Each lane keeps a window of 16 rows per frame and 512 pixels per row (its
own 480 and 16 on each side), that is 128 words of each row. Row ``r`` is
held in the even or odd bank of its frame by ``r & 1``, in slot
``(r >> 1) & 7``, at words ``128 * slot`` to ``128 * slot + 127``. Eight
slots of 128 words fill the 1,024 words of a bank. Line ``y`` reads
rows ``y - 7`` to ``y + 8``, and the write phase after line ``y`` puts row
``y + 9`` in the slot of row ``y - 7``. Because ``y + 9`` and ``y - 7``
differ by 16, the new row keeps the bank and slot of the row that it
replaces.

The top broadcasts each accepted reference word on the forward link with
its row and word number. A lane writes the words that fall in its window
and ignores the rest. Words of the window that lie outside the picture are
written as zero so that a tap of weight 0 still reads a defined value.

Vectors and matte
~~~~~~~~~~~~~~~~~

Block words are written into the next free vector SRAM, one block row of
240 words in each. The source can thus run up to three block rows ahead
within a frame. Of a frame that the line timer has not started, only
block row 0 is taken, because the frame's row count is fixed only when it
starts. A late block row's words are held back while the distributor reads
its SRAM, since the SRAM has one port.
During each line the top reads the current block row once and sends each
lane its 60 blocks in pixel order. The lane's expander gives each pixel
its block's vectors, seed and occlusion codes.

The matte recursion is a loop of one cycle in the lanes (a subtract, a
programmable shift and an add). Its state has 8 fraction bits, one more
than the largest shift of 7. To join the stripes without a seam, the top
runs the same recursion over each block row as its words are accepted and
sends lanes 1 to 3 their carry-in with the line start. The top's pass makes
one step a cycle, so a block's eight pixels take eight cycles, and the
vector port takes at most one word in eight cycles to match. Blocks 0 to
179 feed the carry-ins, so they are ready when the block row is complete,
whatever the source's timing. A block row then takes at least 1,920
cycles, against the 12,000 cycles of its eight lines.

``PHASE`` and ``MATTE_SHIFT`` are latched once per frame, when that frame's
``vec_first`` word is accepted. The latched values travel with each line
start of the frame. The carry-in pass and all four lanes then use the
same values on all lines of the frame.

Gather, blend and compositor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane makes one pixel every two cycles. The foreground layer reads all
four banks in the even cycle and the background layer in the odd cycle.
The address generator forms the source positions for both frames, clamps
them as the interface specification requires, and schedules the reads.
Each gather unit keeps ``GATHER_DEPTH`` words per bank and layer and
interpolates horizontally, then vertically between the even and odd bank.
The temporal blend weighs the two frames, and the compositor mixes the
layers by the matte and drives the pixel stream.

``GATHER_DEPTH`` is a parameter of ``mci_lane`` (2 to 4), set only as the
module default. Throughput does not depend on it. At depth 2 a pixel at a
block boundary can miss its second word, and the stand-in rule of the
interface specification then applies. At depth 3 or 4 no word is missed.

Link
~~~~

The top drives the forward link into ``u_lane0``. Each lane registers the
link once and passes the registered copy to the next lane at its east
edge. Status returns east to west on the return link. No top net crosses
a lane, and each link connection joins two neighbours across a 40 um
channel. Fields are packed from the group's lowest bit in the order
listed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Bits
     - Fields
   * - previous-frame reference word
     - 0 to 84
     - valid, row (11), word (9), data (64)
   * - next-frame reference word
     - 85 to 169
     - valid, row (11), word (9), data (64)
   * - block word
     - 170 to 220
     - valid, target lane (2), data (48)
   * - line start
     - 221 to 318
     - valid, line ``y`` (11), last active row (11), phase (8),
       shift (3), matte carry-in (64, lane ``j`` in bits ``16j + 15`` to
       ``16j`` of the field)
   * - halt, BIST and clear
     - 319 to 339
     - halt, BIST enable, memory enable, write, address (10),
       background, compare, clear, stand-in clear (4, one per lane)
   * - return link, per lane
     - 20 each
     - fail bits in bits 3:0 (pe, po, ne, no), stand-in count in bits 19:4

A lane drives ``ret_out`` with ``{ret_in[59:0], status}`` from a register,
so lane ``i``'s status reaches the top in bits ``20i + 19`` to ``20i``.

Line schedule
-------------

The line timer in ``mci_ref_dist`` counts 1,500 cycles, and the frame timer
counts ``FRAME_LINES`` lines (1,125 by default). The line timer's tick is
line cycle 0. All times below are line cycles at the top's link output.
All link fields see the same top pipeline delay, and lane ``j`` holds a
field in its link register ``j + 1`` cycles after the field appears at
lane 0's input. Inside a lane, the schedule is therefore the same as at the
top, shifted by a fixed delay.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line cycle
     - Event
   * - 0
     - line start with ``y``, settings and carry-in
   * - ``4k`` (k = 0 to 239)
     - block word ``k``. Word ``k = 4b + j`` is block ``60j + b`` of the
       row (lane ``j``'s block ``b``). Lane ``j`` gets block ``b`` at line
       cycle ``16b + 4j``
   * - ``R`` to ``R + 967``
     - read phase, counted from the line start as the lane sees it, with
       4 priming slots and 480 pixel slots of two cycles each
   * - 1,010 to 1,489
     - write window in active lines (0 to 1,489 in blanking lines)
   * - 1,490 to 1,499
     - drain before the next line start

The line budget is derived as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cycles
   * - pixel slots, 480 x 2
     - 960
   * - priming slots, 4 x 2
     - 8
   * - write window, one word per cycle for 480 words
     - 480
   * - read start offset ``R`` and turnaround before the window
     - 42
   * - drain after the window
     - 10
   * - line
     - 1,500

The two reference streams are written side by side, and a row of 480
words takes 480 cycles. The lane starts its first read slot ``R`` cycles
after it sees the line start. Its last read must be issued before the
first word of the write window reaches it. This gives
``R + 968 <= 1,010``, and ``R`` is at most 42. ``R`` must also be large
enough for the read scheduler's one-block lookahead to find its block
words after the expander and address pipeline. Block ``b + 1`` reaches
lane ``j`` at line cycle ``16b + 16 + 4j``, which is 12 cycles later in
lane 3 than in lane 0. The lane asserts that no bank write arrives while
it reads.

The reference readies are 1 only in the write window, and a word that is
accepted in line cycle ``t`` reaches each lane on the same schedule as the
line start. A source that does not stall delivers one row per stream in
each active line. The line timer alone sets the line rate of 1,500
cycles.

Frames and priming
~~~~~~~~~~~~~~~~~~

Before the first frame, and after the last active row of a frame has been
read, the next frame's rows 0 to 8 are primed. That is 9 x 480 = 4,320
words per stream. A blanking line has a write window of 1,490 cycles,
and priming fits in three blanking lines (3 x 1,490 = 4,470 cycles).
``FRAME_LINES`` of at least ``ACTIVE_LINES + 4`` leaves one blanking line
in hand for a source that starts late. At the default of 1,125 lines there
are 45 blanking lines.

A frame starts on a frame-timer tick only when rows 0 to 8 of both streams
and block row 0 are in place. The timers start at line 0 once the first
frame after a reset or a BIST run is primed and then run freely.

Each stream keeps a four-bit count of the frames that it has begun. After a
BIST halt each stream waits for a first word, and all three restart at the
first frame that none of them has begun. This keeps the vectors and both
reference streams on the same frame even when the vector source was a
frame ahead when the halt came. No stream begins a frame beyond the one
after the timer's, so the streams drift apart only in BIST runs while a
source sends nothing, one frame per run, and a gap of up to seven frames
is read correctly. After a reset the counts are cleared, so the sources
must restart together at the same frame.

``ACTIVE_LINES`` and ``FRAME_LINES`` are copied for each frame when it
starts, and while the timer waits for a first frame. When the copy loads,
each stream is in the frame that starts next and has not reached its last
row, so every frame ends on the values it started with.

Clocks and modes
----------------

There is one clock, ``clk`` (SDC clock ``core_clk``). The block has three
timing modes:

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Mode
     - Period
     - Held constant
     - What it times
   * - ``func``
     - 9.876 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - functional paths and the SRAMs' functional ports
   * - ``bist``
     - 9.876 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, ``A_BIST_EN`` = 1 on all
       SRAMs
     - the BIST ports at the full clock
   * - ``shift``
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift at 25 MHz and the lockup latches

Uncertainty is 0.30 ns for setup and 0.05 ns for hold in all modes, and
cells and nets are derated by 5%. Setup and hold are met at the slow corner
(1.08 V, 125 C) and hold also at the fast corner (1.32 V, -40 C). Note that
the SRAM's fast Liberty is characterized at -55 C and is used with the
-40 C cell library.

The SDC files used by the flow leave ``scan_en`` free instead of holding it
by case analysis, so that shift paths also get hold repair. The sign-off
SDC files hold it in each mode as the table shows.

Port budgets
~~~~~~~~~~~~

The top's port budgets are external delays. They are the same in all
modes, and no port is left unconstrained in ``shift``. Budgets count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 44

   * - Interface
     - Edge
     - Budget in and out
     - Ports
   * - reference rows
     - north, above the column
     - 4.9 ns
     - ``ref_prev_*``, ``ref_next_*``
   * - block vectors
     - west
     - 4.0 ns
     - ``vec_*``
   * - register port
     - west
     - 5.4 ns
     - ``reg_*``
   * - pixel streams
     - south, below each lane
     - 4.0 ns (out)
     - ``pix0_*`` to ``pix3_*``
   * - search-window bus
     - north in, south out
     - 4.4 ns
     - ``swb_*``
   * - test pins
     - west in, south out
     - 25% of the period (10 ns in ``shift``)
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
   * - reset
     - west
     - a quarter of the period (10 ns in ``shift``), 0 ns minimum
     - ``rst_n`` (asynchronous)

Inputs are driven by ``sg13g2_buf_4`` and outputs see 20 fF. The lane's
budgets follow from the top floorplan and are listed in :doc:`integration`.

Search-window bus
~~~~~~~~~~~~~~~~~

The bus is split into four 64-bit slices, one in each channel, each slice
with a copy of ``swb_in_valid``. A slice has three register stages:
the entry register at the north end of its channel, a station at
mid-height and the exit register at the south end. ``swb_out`` therefore
equals ``swb_in`` three edges later, and the estimator's word takes four
cycles from launch to capture at the receiver. Each stage loads its data
through a clock gate enabled by its incoming valid, and the valid bit
itself is loaded on each cycle. The stages have no reset because the bus has
no ready and must keep flowing while this block alone is in reset.

Floorplan
---------

Lane
~~~~

The lane places its four SRAMs as two pairs around one central logic band.
The previous-frame banks are on the west half and the next-frame banks on
the east half. The even banks (``u_bank_pe``, ``u_bank_ne``) are on top in
R0 with their pins facing down into the band, and the odd banks
(``u_bank_po``, ``u_bank_no``) are below in MX with their pins facing up.
Bit ``i`` of an even bank then sits directly above bit ``i`` of its odd
bank, and the vertical interpolation stays local. The capture registers
and BIST collars form a row along each pin edge, and the address
generator, blend and compositor sit in the middle of the band.

The SRAM ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` is 784.48 x 336.46 um. It
has all signal pins on one long edge (Metal2) and blocks Metal1 to Metal4.
Each SRAM gets a 10 um halo. The SRAMs sit flush with the core corners,
and the two halos meet between the pairs. The core starts ten sites
(4.80 um) and one row (3.78 um) in from the outline. The width follows
from two SRAMs side by side:

.. code-block:: text

   core width = 2 x 784.48 + 2 x 10 = 1,588.96 um, 1,589.28 um on the site grid
   W          = 1,589.28 + 2 x 4.80 = 1,598.88 um

The band is sized for 52% utilization, measured as cell area over the
lane core less the SRAMs and their halos, which here is the band between
the halos. The usable band width is the core width. With ``A`` the lane's
standard-cell area, scan flops included:

.. code-block:: text

   band        = A / (0.52 x 1,589.28 um) + 2 x 10 um
   core height = 2 x 336.46 + band, rounded up to whole rows of 3.78 um
   H           = core height + 2 x 3.78

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell area ``A``
     - Band between halos
     - Core rows
     - Lane height ``H``
   * - 0.350 mm2
     - 426.0 um
     - 296
     - 1,126.44 um
   * - 0.375 mm2 (planned)
     - 456.2 um
     - 304
     - 1,156.68 um
   * - 0.400 mm2
     - 486.4 um
     - 312
     - 1,186.92 um
   * - 0.423 mm2 (first synthesis, built in lane-r15)
     - 532.0 um
     - 319
     - 1,213.38 um

The planned outline was 1,598.88 x 1,156.68 um, an estimate from 17,000
cells at about 22 um2 each. ``flow/lane/outline.py`` sets the band again
from the area of each synthesis. The first synthesis at a gather depth of
2 gave ``A`` = 423,175 um2 (341,665 um2 of logic, 55,564 um2 for scan
replacement of 3,828 flops and 25,946 um2 of tie cells), so the band is
423,175 / (0.52 x 1,589.28) + 20 = 532.0 um, 319 rows (532.90 um), and
the lane outline is 1,598.88 x 1,213.38 um, as built in run lane-r15.
The floorplan check measures 51.9% utilization in that band. Each extra
word of
gather depth adds 512 scan flops (64 bits x 4 banks x 2 layers) of
63.5 um2, about 32,500 um2, which raises the band by 39 um.

The lane has no pins on its north and south edges. The west edge carries
``fwd_in``, ``ret_out``, the pixel stream, the scan ports, ``clk``,
``rst_n``, ``lane_id``, ``test_mode`` and ``scan_en``, 453 pins in all. The
east edge carries ``fwd_out`` and ``ret_in``, 420 pins, each level with
its partner on the west edge so that neighbours connect straight across
the channel. All pins are on Metal3 at band height. At one track
(0.42 um) per pin the 453 west pins need 190 um. The lane places them two
tracks (0.84 um) apart, at y = 417.06 to 796.74 um inside the 532.90 um
band (``mci_lane.lef`` of lane-r15).

Top
~~~

The top places a column on the west with the vector SRAMs, the register
port, the distributor and the BIST sequencer. East of it the four lanes
stand in a row, each with a plain channel of 40 um on its west side
(``c0`` to ``c3``). A strip of 30 um along the north and south edges
carries the top's east-west nets (clock, reset, test controls and scan
segments) to the channels, and a 40 um strip follows lane 3 on the east.
The core is inset 10.08 um from the die. Lane ``i``'s pixel stream and
scan ports run down channel ``ci`` to the south pins below it.

.. code-block:: text

   column and lane row = 720 + 4 x (40 + 1,598.88) = 7,275.52 um
   die width           = 7,275.52 + 2 x 10.08 + 40  = 7,335.68 um, 7,335.84 um on the site grid
   die height          = 1,213.38 + 2 x 40.32       = 1,294.02 um

The die width is rounded up to the 0.48 um site grid. The 40.32 um above
and below the lane row are the strip and the core inset, placed on the
0.42 um Metal3 track grid. ``flow/top/die_area.py`` computes all three
figures from the lane's LEF, and the die of run top-r13 is 7,335.84 x
1,294.02 um. The lane row of top-r13 is placed one track lower, at
y = 39.90 um, which leaves 40.74 um above it. The plan started from a 640 um column, a 20 um east strip
and the planned lane (1,156.68 um tall), which gave 7,236.00 x 1,237.32
um.

The column was planned at 640 um. About 300 nets cross each pair of
vector SRAMs between the column's logic and the lane row, and a global
route of the placed top overflowed by 10,262 at 640 um and by none at
720 um, so the column is 720 um wide. The SRAMs face each other in pairs
across 100 um channels at both ends of the column, and the logic band
sits at the height of the lanes' link pins. An SRAM ``RM_IHPSG13_1P_256x48_c2_bm_bist`` is
596.48 x 118.78 um, 616.48 um wide with its halos. The four vector SRAMs
take 4 x (118.78 + 20) = 555 um of the column's height. The column is
720 x 1,270.08 um, and less the four SRAMs with their halos it leaves
0.57 mm2 for logic.

Each vector SRAM input is driven by a buffer in the channel of its pair,
one buffer for every eight pins of a net (``flow/top/sram_edges.tcl``),
because a driver in the logic band reaches the pins only round a macro.
The buffers are fixed on the middle rows of the channel so that the
placer's buffer removal keeps them. There are 188 in top-r13. The SRAM
outputs are left to the placer, and the ECO puts a buffer beside each
output pin whose routed load exceeds 48 fF, 75% of the SRAM's 64 fF limit
(15 pins in top-r13). The ECO runs twice on the routed top, the second
time on the extracted layout of the first, because the nets that the first
round routes again keep the old parasitics while it repairs. It resizes a
weak driver of a long wire where a stronger size exists and buffers it
otherwise (62 resized and 13 buffered in top-r13).

.. list-table:: Top cells by region, final DEF of top-r13
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Cells
     - Area (um2)
     - Utilization
   * - west column
     - 9,721
     - 189,804
     - 33.2% of 0.57 mm2
   * - channels and strips
     - 4,446
     - 98,885
     -
   * - all
     - 14,167
     - 288,689
     -

The cells east of the column include the 777 bus flops, the clock trunk
and its delay cells, the station clock trees, hold buffers and 109
antenna diodes on the top's own nets. The top places no diodes beside the
lanes' pins, because each lane protects its own inputs.
The bus has 12 stages of 65 flops, and synthesis removes the exit valid
flops of three slices because only one ``swb_out_valid`` leaves the
block.

Each channel holds one bus slice of 65 flops per stage. Its 65 north pins
need 33 x 0.84 um = 28 um on each of Metal2 and Metal4 at two tracks per
pin, which fits the 40 um channel width.

Power grid and IR drop
----------------------

The lanes use Metal1 to Metal5 for signals. Their grid has Metal1 rails
and TopMetal1 straps, which are also the lane's supply pins. Metal5 straps
are laid over the SRAMs only, where they cross the SRAMs' Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and the band keeps Metal5 for
signals. The top adds TopMetal2 straps, joins the lanes' TopMetal1 pins
through them, and is fed over its TopMetal2 pins. The straps are pairs of
8 um lines (``VDD`` and ``VSS``) across the whole die, 5 um apart, because
the kit's recommended rule TM2.bR asks for 5 um beside a line wider than
5 um over a parallel run of more than 50 um.

The static drop limit of 3% per rail is split between the levels, because
the lane's drop adds to the drop of the top grid that feeds its pins:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Level
     - Limit
     - Measured from
   * - ``mci_lane``
     - 1.5% (18 mV at 1.20 V)
     - the lane's TopMetal1 pins to its cells and SRAMs
   * - ``mci_top``
     - 1.5% (18 mV at 1.20 V)
     - the top's TopMetal2 pins to its cells, SRAMs and lane pins
   * - sum
     - 3.0%
     - the top's TopMetal2 pins to the cells in a lane

Clock tree
----------

Each lane builds a tree from its ``clk`` pin. Leaf clusters keep within
the library's fanout limit of 8.

The top's registers sit mostly in the west column, with a few dozen in
each channel, and the lanes cannot be crossed, so one tree over the whole
die does not balance them. The top is clocked in three parts:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Sinks and balance
   * - column tree
     - The tree builder balances the column's registers alone (1,516 in
       top-r13). Delay cells at its root bring them to the arrival that the
       far channel sinks need.
   * - channel trunk
     - A tree with the same cells and wire to each channel. A feed of
       buffers runs from the clock port through the column, down channel
       c0 and east along the south strip to the centre between c1 and c2;
       there the trunk splits, one lane pitch west and east to the middle
       of each pair of channels, and again, half a pitch to each channel,
       with a buffer every 410 um. A spine runs up each channel. The lane
       clock pins, the bus clock gates and valid flops, the lockup
       latches and the tail flops hang on the spine through delay cells,
       added one at a time on each link's estimated arrival; the four
       lanes share one link design, cell for cell. A lane's pin is clocked
       earlier than the top's registers by its view's internal clock path
       (1.55 ns slow, 0.73 ns fast in lane-r15), the bus stages at the
       column's arrival, since they sit on the bus ports, and the lockup
       latches 0.2 ns ahead.
   * - bus stage trees
     - Each bus clock gate drives the tree of its 64 data registers. The
       tree builder builds those of the entry and exit stages in the
       strips. A station's tree is built again at its registers, a root
       buffer beside the gate and one leaf buffer for every eight
       registers, because the tree builder reads the lanes and the
       channels' blocked ends as one obstruction and puts those buffers on
       the lane row's north edge, 500 to 700 um from the station. Each
       round of the ECO on the routed layout then measures each stage
       against the column with sign-off's parasitics and adds delay cells
       ahead of every gate whose registers run early (5 cells in top-r13,
       all in the first round).
   * - SRAM branch
     - The vector SRAMs' clock pins, with delay cells until they lead their
       registers as described next.

Arrivals over the trunk are estimated with Metal4's wire values, which
read a trunk stage at 0.147 ns at the slow corner against 0.143 ns
extracted in top-r11, and the column's tree with the platform's. Since
every lane sits at the end of the same path, the lanes arrive together at
both corners. In the flat timing of top-r13 each lane's registers lay
0.027 to 0.064 ns ahead of the top's mean at slow and 0.039 to 0.056 ns at
fast, within the 0.3 ns that ``make flat-timing`` allows.

SRAM clock offset
~~~~~~~~~~~~~~~~~

``A_DOUT`` arrives 7.35 ns after the SRAM clock at the slow corner, 7.72
ns with the 5% derate. The capture register is a scan flop
(``sg13g2_sdfrbpq_1``) with 0.33 ns of setup, and 0.5 ns of setup slack is
kept on all functional paths into and out of a macro. With both clocks
equal, the time left on the read path for wire and skew is

.. code-block:: text

   9.876 - 7.72 - 0.30 - 0.50 - 0.33 = 1.03 ns

which is too little to reach 64 capture flops per bank reliably.
The SRAM inputs also need about 1.1 ns of hold at the slow corner (about
0.4 ns at the fast corner), against a flop's clock-to-output of 0.30 ns
(0.12 ns fast).

The SRAM clock pins are therefore hung on the tree ahead of the capture
registers by an offset ``X``:

.. code-block:: text

   hold at the SRAM inputs:  X >= 1.10 + 0.05 - 0.30 = 0.85 ns   (slow)
                             X >= 0.40 + 0.05 - 0.12 = 0.33 ns   (fast)
   read path:                1.03 + 0.95 X = 1.84 ns at X = 0.85 ns

An offset built as 0.85 ns at the slow corner shrinks to about 0.42 ns at
the fast corner, which still covers the fast hold. The SRAM inputs give up
``X`` of their roughly 5 ns of spare setup. Keep the transition at the SRAM
clock pin near 0.2 ns, because the Liberty's hold requirement grows with
it (to 1.22 ns at a 0.6 ns clock edge). Each ``A_DOUT`` bit must still go
directly to its capture flop. The same offset applies to ``u_vrow0`` to
``u_vrow3`` in the top.

Reset
-----

``rst_n`` is asserted asynchronously and released through the top's
two-stage synchronizer built from ``mci_sync``. The lanes receive the
synchronized reset on their ``rst_n`` pins. ``test_mode`` bypasses the
synchronizer so that the reset is controlled from the pin during scan.
The SRAMs and the search-window bus registers are not reset. While the
logic is in reset, no port accepts a transfer.

Memory BIST
-----------

``mci_bist_seq`` runs March C- over all 20 SRAMs at once through their BIST
ports, at the core clock and with solid backgrounds. It sends address,
operation and background over the forward link. Each ``mci_bank`` drives
``A_BIST_DIN`` with the background, compares the captured word of each
read that is marked for compare and keeps a sticky fail bit. The fail bits
return on the return link. The vector SRAMs take part at addresses 0 to 255
only, because a higher address would alias onto a word that the element
has already written.

March C- has six elements with 10 operations per word:

.. code-block:: text

   up or down (w0), up (r0, w1), up (r1, w0),
   down (r0, w1), down (r1, w0), up or down (r0)

One operation is issued per cycle, and the march takes 10 x 1,024 = 10,240
cycles. The halt at the start (readies low, memory enables forced low, at
least two idle cycles before ``A_BIST_EN`` rises in any lane) and the end
(last compare, return link, two idle cycles after ``A_BIST_EN`` falls) add
a few tens of cycles. A run takes 10,298 cycles (bench run ``bist``, on
the RTL and the final netlists) against the limit of 20,000.

The SRAM must see ``A_MEN`` and ``A_BIST_MEN`` both at 0 in the cycle
before and after each ``A_BIST_EN`` change. The halt and the idle cycles
provide this, and the SRAM wrapper asserts it.

Scan
----

There are 16 scan chains, as many as the chip's test pins. Each lane
stitches four chains inside (``scan_in[3:0]`` to ``scan_out[3:0]``). Chain
``4i + k`` runs from ``scan_in[4i + k]`` through a segment of top flops, a
lockup latch and lane ``i``'s chain ``k`` to ``scan_out[4i + k]``. The
lockup latch is an ``sg13g2_dllrq_1`` on the top's clock, open while the
clock is low. It sits at the end of each top segment, where the chain
passes from the top's tree to the lane's tree, because the two trees have
no common branch and the fast-corner hold margin there is close to zero. Clock
gates are ``sg13g2_slgcp_1`` behind ``mci_clock_gate`` with ``test_mode``
on the test enable.

The top's flops, the bus stages among them, are spread evenly over the 16
segments. With ``L`` scan flops in a lane and ``T`` in the top:

.. code-block:: text

   chain length = L / 4 + T / 16

All four lanes are identical and the lane balances its four chains.
The chain lengths therefore differ only by the rounding of ``T / 16`` and of
``L / 4``, far inside the 10% limit. With ``L`` = 3,830 (run lane-r15)
and ``T`` = 2,293 (run top-r13), the chains are 1,099 to 1,102 flops long
(0.3% apart), and one load takes 1,102 x 40 ns = 44.1 us. The chains are
listed in :doc:`test`.

Size
----

The plan counted 17,000 cells per lane and 12,000 for the top's own
logic. Cells are counted as sign-off counts them, at synthesis and without
buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Planned cells
     - Corrected plan
     - Cells at synthesis
     - Placed cells
     - Cell area (um2)
     - Run
   * - ``mci_lane``
     - 17,000
     - 21,176
     - 21,176
     - 30,469
     - 512,189
     - lane-r15
   * - four lanes
     - 68,000
     - 84,704
     - 84,704
     - 121,876
     - 2,048,755
     - lane-r15
   * - ``mci_top`` own logic
     - 12,000
     - 12,000
     - 6,636
     - 14,167
     - 288,689
     - top-r13
   * - total
     - 80,000
     - 96,704
     - 91,340
     - 136,043
     - 2,337,444
     -

Placed cells also count the clock trees, the buffers of timing repair and
of the top's two ECO rounds, tie cells and antenna diodes. The lane has
3,830 registers and the top 2,309, all of them on the scan chains but the
top's 16 lockup latches.

``GATHER_DEPTH`` moves the lane's size most. The first synthesis in the
flow (slow Liberty, area mapping, ABC buffers removed) gave 21,172 cells
per lane at depth 2, and a typical-Liberty synthesis gave 16,585, 18,293
and 18,814 cells at depths 2, 3 and 4. Depth 2 is the module default and
the smallest depth that the requirements accept, so no setting brings the
lane nearer the 17,000 of the plan. The planned lane size is therefore
corrected to the lane at depth 2, 21,176 cells (run lane-r15). The top's
own logic is 6,636 cells (run top-r13), about half the planned 12,000. Its
plan stays as it was, and no logic is added to reach it.

Known risks
-----------

The requirements name three risks. Each is listed here with how it came
out in runs lane-r15 and top-r13.

SRAM pin edges
~~~~~~~~~~~~~~

Each lane bank has all 350 signal pins on one long edge on Metal2, and
the macro blocks Metal1 to Metal4. The functional port uses 64 data
inputs, 64 data outputs, 10 address pins and three controls, and the BIST
port 10 address pins, four controls and one data net, because
``A_BIST_DIN`` carries the same background bit on all 64 pins. Byte masks
are tied. Both ports therefore reach the same edge, and the orientation
(even banks R0 above the band, odd banks MX below it) turns every edge
toward the band.

The lane's global routing ended with no overflow, at 55.7% of the Metal2,
53.8% of the Metal3, 13.9% of the Metal4 and 40.1% of the Metal5
capacity left after blockages (``5_1_grt.log`` of lane-r15). Detailed
routing left 0 violations, and DRC is clean. The table gives the signal
wire in strips along the pin edges of the routed layouts, as a share of
the tracks in each strip. Supply straps are not counted.

.. list-table:: Track use along the SRAM pin edges (% of the tracks)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Strip along the full edge
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - lane banks, halo (0 to 10 um)
     - 14.5 to 15.6
     - 7.8 to 13.0
     - 3.9 to 4.7
     - 0.0 to 1.0
   * - lane banks, 10 to 30 um
     - 10.9 to 13.6
     - 15.6 to 24.9
     - 5.6 to 5.9
     - 5.0 to 12.6
   * - vector SRAMs, halo (0 to 10 um)
     - 19.1 to 20.1
     - 4.4 to 37.0
     - 0.0 to 1.1
     - 0.0 to 20.9
   * - vector SRAMs, 10 to 30 um
     - 12.5 to 20.9
     - 3.6 to 51.9
     - 0.0 to 2.6
     - 0.0 to 27.3

The lane figures come from the final DEF of lane-r15 and the vector
SRAMs' from the final DEF of top-r13, where ``u_vrow1`` is the busiest.
The top's global routing also ended with no overflow (27.0% of Metal2 and
27.9% of Metal3). No pin edge of either level runs short of tracks.

Search-window bus
~~~~~~~~~~~~~~~~~

The bus crosses the lane row in the four channels and not over the
lanes. In top-r13 every channel is 40.00 um wide (lanes of 1,598.88 um on
a pitch of 1,638.88 um). The final DEF places the stages as follows, with
cell origins in um:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Place
     - y
   * - entry
     - north strip, over 380 um around the channel in x
     - 1,270.1 to 1,277.6
   * - station
     - inside the channel, 4.0 to 21.6 um from its west edge
     - 540.5 to 782.5
   * - exit
     - south strip, over 380 um around the channel in x
     - 11.3 to 18.9

Each station's clock tree stays at its registers. In top-r13 every
station's gate is 13.6 um from the centre of its 64 registers' clock
pins, and no tree buffer stands more than 14.6 um from the centre of its
own loads (``make top-stations``, which allows 50 um).

The latency is four cycles from the estimator's launch to the receiver's
capture. Every bench run checks that ``swb_out`` equals ``swb_in`` of three
edges earlier and that ``swb_out_data`` holds while ``swb_out_valid`` is 0.
The ``workload`` run checks 43,440 words, and all 11 runs pass on the RTL
and on the synthesized and final netlists of both levels (sign-off
``bench`` and ``gatesim``). The bus's worst setup path is
``swb_in_valid`` into the clock gate of ``u_swb3_entry`` at +0.995 ns
(slow). Its worst hold path is the scan input of
``u_swb3_station.data_out[63]`` at +0.112 ns (fast), and its worst output
hold is ``swb_out_data[14]`` at +0.100 ns (fast). The block's worst paths
lie elsewhere, a setup path into ``u_vec_buffer.carry_seq[6]`` at +0.199
ns (slow) and a hold path from ``vec_first`` at +0.100 ns (fast).
The skew of the port registers is 0.201 ns at slow against
0.5 ns, the largest at ``u_swb2_entry``. The worst clock slew is 117.8 ps
at typ against 150 ps, at a capture register of ``u_vrow3`` (top-r13
sign-off).

Matte recursion
~~~~~~~~~~~~~~~

The recursion register ``u_matte.state`` (16 bits) closes its loop in one
cycle through a subtract, the programmable shift and an add. The
per-endpoint slacks of the lane's sign-off timing run give its worst
setup path into ``u_matte.state[14]``, from ``u_matte.state[1]`` at slow
and typ and from ``u_matte.state[2]`` at fast:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup slack, mode ``func`` (ns)
     - slow
     - typ
     - fast
   * - matte recursion, lane-r15
     - +3.110
     - +5.581
     - +6.985
   * - worst path of the lane, lane-r15
     - +0.530
     - +2.835
     - +3.487

The figures are in ``build/signoff/mci_lane/timing/func/CORNER/sta.tsv``.
The loop keeps about a third of the period at slow, so the one-cycle
recursion is not a timing risk.

Verification plan
-----------------

The specification and the Python reference model in ``model/`` come
before the RTL. The top's self-checking testbench is written from the
specification, not from the RTL, and compares each pixel with the
expected results that the model generates in ``tests/cases/``.
The runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - sustained traffic with sources that do not stall. It prints
       ``FIGURE line_cycles N``, which must be 1,500, and gives the
       activity for power.
   * - ``bist``
     - a BIST run through the register port with all 20 fail bits clear.
       It prints ``FIGURE bist_cycles N`` (start write to done), at most
       20,000.
   * - ``bist_fault``
     - a stuck bit planted in one lane bank and one vector SRAM flags
       only those two macros, and a second run with the fault gone
       clears both bits
   * - ``jumps``
     - a vector jump at every block boundary, pixels and stand-in count
       equal to the model at the chosen depth
   * - ``matte``
     - rising and falling matte steps that reach their seed, and matte
       edges just left of each stripe seam
   * - ``edges``
     - vectors pointing out of the picture at all four edges
   * - ``ahead``
     - sources a full frame ahead, and vectors as far ahead as the buffers
       and the line timer allow
   * - ``bist_midline``
     - a BIST start in mid-line, with the streams restarting on the same
       frame
   * - ``reset``
     - reset alone in mid-traffic with the bus streaming, and an access in
       the first cycle after reset
   * - ``stalls``
     - slow and stalling sources, ``LATE_COUNT`` and late lines
   * - ``regs``
     - every register, clear on write (``STANDIN_COUNTN`` also read at
       once after its clear), and the per-frame latch of ``PHASE`` and
       ``MATTE_SHIFT``
   * - ``streams``
     - the eight scenarios below in sequence, each from its own reset and
       with its own case folder. Each prints its name and its error
       count, and the run passes only if all eight do.

The scenarios of ``streams`` can also be run alone with ``+test=NAME``
while you debug one of them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Scenario
     - What it checks
   * - ``ref_tail``
     - a previous-frame source that completes a 24-line frame in its last
       active lines, with the ready held at 0 until blanking
   * - ``carry_late``
     - a block row completed 100 and 1,500 cycles before its first line,
       with exact carry-ins and no late line
   * - ``carry_start``
     - line 0 after the word that completes block row 0, and a frame start
       at the tick with block row 0 completed 3,000 cycles before it
   * - ``vec_late_row``
     - a late block row, with the blocks in place exact and no word lost
   * - ``fmt_lower``
     - ``ACTIVE_LINES`` and ``FRAME_LINES`` lowered in blanking with the
       vector source ahead, and raised in blanking, with writes at line
       cycles 1,493 to 1,495
   * - ``fmt_wait``
     - both registers written while the timer waits for its first frame
       and just after and before a tick
   * - ``fmt_late``
     - a source still in its frame at a tick while both registers are
       raised, with the frame ending on its own 16 rows
   * - ``bist_apart``
     - BIST runs with the streams apart, two of them while the
       previous-frame source sends nothing, and the restart at the first
       frame that no stream has begun

The other checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Check
     - Where it runs
     - What it covers
   * - model tests (``tests/model``)
     - CI
     - equations, matte, stand-in rule at each depth
   * - ``scripts/check_floorplan.py``
     - CI
     - utilization, keep-outs, pin sides, macro orientation, chains,
       routing layers
   * - ``signoff run --early`` on both levels
     - CI
     - constraints of all ports in all modes
   * - ``scripts/reset_sim.sh`` (four-state reset simulation)
     - CI
     - no control output unknown after reset
   * - ``scripts/scan_shift_sim.py``
     - CI (placed lane), ``make signoff`` (routed top)
     - chain order and lockup latches, a pattern shifted through every
       chain of the netlist
   * - ``make signoff``
     - outside CI
     - the full sign-off of both levels and the scripts below
   * - ``scripts/macro_margin.sh``
     - outside CI
     - 0.5 ns setup slack on all functional macro paths, slow corner
   * - ``scripts/flat_timing.sh``
     - outside CI
     - setup and hold across both levels in every mode, slow and fast,
       with extracted parasitics, and each lane's registers within 0.3 ns
       of the mean clock arrival at the top's own
   * - ``scripts/edge_min_area.py``
     - outside CI (its tests in CI)
     - minimum metal area (M1.d to M5.d) along the lanes' edges in the
       full GDS of the top
