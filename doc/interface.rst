Baraboo-MCI interface
=====================

This document describes what you see at the ports and registers of
``mci_top``. It is written so that you can build a testbench or a driver
from it alone. Every figure that verification needs is given here once.
The lane partition ``mci_lane`` and its link to the top are described in
the integration section at the end.

Clock and reset
---------------

Every port is synchronous to ``clk`` (clock ``core_clk``, 101.25 MHz,
1,500 cycles per output line). There is no other clock.

``rst_n`` is active low. It is asserted asynchronously and released
through the top's two-stage reset synchronizer, so the logic leaves reset
two rising edges after ``rst_n`` rises. While the logic is in reset:

* every ready and acknowledge output is 0, so no port accepts a transfer,
* every valid output is 0,
* the search-window bus keeps flowing (its registers have no reset).

Reset does not clear the SRAMs. After reset the registers hold their reset
values, the reference window and the vector buffer are empty, and each
input stream discards words until it sees a first-of-frame flag. The
sources must restart together at the same frame after a reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``ref_prev_data``
     - in
     - 64
     - previous-frame reference word
   * - ``ref_prev_first``
     - in
     - 1
     - marks word 0 of row 0 of a frame
   * - ``ref_prev_valid``
     - in
     - 1
     - word valid
   * - ``ref_prev_ready``
     - out
     - 1
     - word accepted when valid and ready are both 1
   * - ``ref_next_data``, ``ref_next_first``, ``ref_next_valid``, ``ref_next_ready``
     - 
     - 
     - the same for the next frame
   * - ``vec_data``
     - in
     - 48
     - block word
   * - ``vec_first``
     - in
     - 1
     - marks block 0 of block row 0 of a frame
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1
     - handshake
   * - ``reg_req``
     - in
     - 1
     - register request
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``
   * - ``pixN_data`` (N = 0 to 3)
     - out
     - 16
     - output pixel of lane N
   * - ``pixN_valid``
     - out
     - 1
     - pixel valid
   * - ``pixN_sol``
     - out
     - 1
     - first pixel of a line (with valid)
   * - ``pixN_eol``
     - out
     - 1
     - last pixel of a line (with valid)
   * - ``swb_in_data``
     - in
     - 256
     - search-window bus from the motion estimator
   * - ``swb_in_valid``
     - in
     - 1
     - bus word valid
   * - ``swb_out_data``
     - out
     - 256
     - search-window bus to the next client
   * - ``swb_out_valid``
     - out
     - 1
     - bus word valid
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

All streams use valid/ready. A word is transferred in a cycle in which
valid and ready are both 1. The source must hold a valid word stable until
it is transferred. Ready may change in any cycle and does not depend on
valid.

Data formats
------------

Picture
~~~~~~~

The picture is 1,920 pixels wide. The number of active rows is
``ACTIVE_LINES`` (1,080 after reset). Pixels are 4:2:2 with 8-bit
samples. A 16-bit pixel holds luma in bits 7:0 and chroma in bits 15:8.
The chroma of an even pixel ``x`` is Cb of chroma pair ``x/2``, and that
of the odd pixel ``x+1`` is Cr of the same pair. The chroma sample of pair
``q`` is co-sited with luma pixel ``2q``.

Reference words
~~~~~~~~~~~~~~~

A reference row is 480 words of 64 bits. Word ``j`` holds pixels ``4j``
to ``4j+3``, pixel ``4j+p`` in bits ``16p+15`` to ``16p``. Rows are sent
in order from row 0, each row from word 0, and ``_first`` is 1 on word 0
of row 0 only. The previous-frame stream carries frame N and the
next-frame stream frame N+1 for output frame N.

Block words
~~~~~~~~~~~

The motion estimator's field has one block word for each 8 x 8 block.
A block row has 240 words, sent from block 0 (pixels 0 to 7) to block
239. A frame has ``ACTIVE_LINES / 8`` block rows, and ``vec_first`` is 1
on block 0 of block row 0 only.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``fg_vx``
     - foreground horizontal vector, signed, quarter pixels
   * - 17:10
     - ``fg_vy``
     - foreground vertical vector, signed, quarter rows
   * - 27:18
     - ``bg_vx``
     - background horizontal vector
   * - 35:28
     - ``bg_vy``
     - background vertical vector
   * - 43:36
     - ``seed``
     - matte seed, 255 is fully foreground
   * - 45:44
     - ``fg_occ``
     - foreground occlusion code
   * - 47:46
     - ``bg_occ``
     - background occlusion code

A vector is the motion of the layer from the previous frame to the next
frame. Occlusion code 0 means that the layer is visible in both frames,
1 that it is visible in the previous frame only, and 2 that it is visible
in the next frame only. Code 3 is treated as 0.

Output pixels
~~~~~~~~~~~~~

Lane N drives ``pixN_*`` with pixels ``480N`` to ``480N+479`` of each
active row, in order, one pixel every two cycles. ``pixN_sol`` is 1 with
the first pixel and ``pixN_eol`` with the last. The four lanes start a
line within a few cycles of each other, and the delay between lanes is
the same on every line. The panel formatter cannot stall the streams.

Pixel computation
-----------------

Every output pixel is computed exactly as below. The reference model
in ``model/`` implements these equations, and the RTL matches it bit
for bit. ``>>`` is an arithmetic (floor) shift and ``clamp(v, lo, hi)``
limits ``v`` to the range.

Source positions
~~~~~~~~~~~~~~~~

For output pixel ``(x, y)``, each layer (foreground, background) takes the
vector ``(vx, vy)`` of block ``(x >> 3, y >> 3)``. With ``a`` the value of
``PHASE`` in force for the frame, the displacements in sixteenths of a
pixel or row are

.. code-block:: text

   dx_prev = -((a * vx + 32) >> 6)
   dx_next = ((256 - a) * vx + 32) >> 6
   dy_prev = -((a * vy + 32) >> 6)
   dy_next = ((256 - a) * vy + 32) >> 6

Each is clamped to the part of the picture that the window holds:
``dx`` to ``clamp(dx, -256, 239)`` and ``dy`` to ``clamp(dy, -112, 127)``.
The source position is then clamped to the picture:

.. code-block:: text

   xs = clamp(16 * x + dx, 0, 16 * 1919)
   xc = min(xs, 16 * 1918)
   ys = clamp(16 * y + dy, 0, 16 * (ACTIVE_LINES - 1))

Taps and weights
~~~~~~~~~~~~~~~~

.. code-block:: text

   xi = xs >> 4          fx = xs & 15       luma taps xi and xi + 1
   q  = xc >> 5          fc = (xc >> 1) & 15  chroma pairs q and q + 1
   yi = ys >> 4          fy = ys & 15       rows yi and yi + 1
   e  = 2 * q            the four pixels e to e + 3 hold every tap

For each frame and row ``r`` (``yi`` or ``yi + 1``), with ``Y[p]`` the luma
and ``C[p]`` the chroma byte of pixel ``p`` of row ``r``:

.. code-block:: text

   Hy(r) = Y[xi] * (16 - fx) + Y[xi + 1] * fx
   c     = x & 1            (0 for Cb, 1 for Cr)
   Hc(r) = C[e + c] * (16 - fc) + C[e + 2 + c] * fc

and then, for each component,

.. code-block:: text

   V = H(yi) * (16 - fy) + H(yi + 1) * fy
   P = (V + 128) >> 8                    8 bits, one per frame

A tap with weight 0 still reads its word, so it must hold a defined value.
Words of the window outside the picture (left of pixel 0 and right of
pixel 1919) are written as zero.

Temporal blend
~~~~~~~~~~~~~~

For each layer, with ``occ`` its occlusion code:

.. list-table::
   :header-rows: 1

   * - ``occ``
     - ``w_prev``
     - ``w_next``
   * - 0 or 3
     - ``256 - a``
     - ``a``
   * - 1
     - 256
     - 0
   * - 2
     - 0
     - 256

.. code-block:: text

   L = (P_prev * w_prev + P_next * w_next + 128) >> 8

Matte
~~~~~

The matte runs along the whole row, across the lane boundaries. ``k`` is
``MATTE_SHIFT`` in force for the frame, and ``s(x)`` is the seed of block
``(x >> 3, y >> 3)``. The state ``m`` has 8 fraction bits, one more than
the largest ``k``, so a rising step settles less than half a code below
its seed and rounds to it.

.. code-block:: text

   m(-1) = s(0) << 8
   m(x)  = m(x - 1) + (((s(x) << 8) - m(x - 1)) >> k)
   alpha = ((m(x) + 128) >> 8) + (((m(x) + 128) >> 8) >> 7)     0 to 256

Compositor
~~~~~~~~~~

.. code-block:: text

   out = (L_fg * alpha + L_bg * (256 - alpha) + 128) >> 8

for luma and chroma alike. ``pixN_data`` is ``{out_c, out_y}``.

Gather stand-in rule
~~~~~~~~~~~~~~~~~~~~

Each lane reads its four banks once per pixel and layer. The words that
a pixel needs from one bank are those of pixels ``e`` to ``e + 3`` in the
row of that bank's parity: one word when ``e`` is a multiple of 4, two
words otherwise. The gather buffer holds ``GATHER_DEPTH`` (G) words per
bank and layer. The fetch order and the hit or miss of every pixel follow
this procedure, for each bank and layer separately.

1. Walk the lane's pixels ``n = 0`` to ``479`` and build the fetch list F.
   Let ``W(n)`` be pixel ``n``'s word addresses in ascending order. If
   ``W(n)`` equals ``W(n-1)``, pixel ``n`` uses the same entries. If the
   first address of ``W(n)`` equals the last address of ``W(n-1)``, it
   reuses that entry and appends the rest. Otherwise all of ``W(n)`` is
   appended. ``f(n)`` and ``l(n)`` are the F indices of pixel ``n``'s first
   and last words.
2. Read slots run from ``s = -4`` to ``479``, one per pixel. ``c`` counts
   the entries fetched so far (0 before slot -4). In slot ``s``, first, if
   ``s >= 0``, pixel ``s`` is gathered: an entry with index ``< c`` is held
   and one with index ``>= c`` is missing. Then entry ``c`` is fetched if
   ``c < |F|`` and ``c < f(s + 1) + G``, where ``f(n) = 0`` for ``n <= 0``
   and ``f(480) = |F|``.

With ``G >= 2`` the first word of a pixel is always held, so only a
second word can be missing. This happens only on the first pixel of a
block. When it does, every tap in the missing word takes the value of the
nearest tap of the same component in the first word: luma taps take the
luma of pixel ``e + 1``, and the chroma pair ``e + 2`` takes the values of
pair ``e`` (Cb of pixel ``e``, Cr of pixel ``e + 1``). With G of 3 or 4 no
word is ever missing. Each (pixel, layer, bank) with a missing word
increments the lane's ``STANDIN_COUNT`` by one.

Line schedule
-------------

The line timer counts 1,500 cycles per line, and the frame timer counts
``FRAME_LINES`` lines per frame. Lines 0 to ``ACTIVE_LINES - 1`` are active
and the rest are blanking. The timers start at line 0 once the first frame
after a reset or a BIST run is primed: line cycle 0 of line 0 comes 10
cycles after the cycle in which the last word of rows 0 to 8 of both
streams and block row 0 is accepted. From then on the timers run freely,
so ``pixN_sol`` comes exactly every 1,500 cycles during the active lines.

Each lane holds a window of 16 rows per frame, rows ``y - 7`` to ``y + 8``
for line ``y``, and of 512 pixels, its own 480 and 16 on each side. A
source row is written in the write phase that follows the read phase of
a line, so the readies are 1 only in a write window:

.. list-table::
   :header-rows: 1

   * - Line
     - Ready window (line cycles)
     - Rows accepted
   * - waiting for the first frame
     - every cycle
     - rows 0 to 8
   * - active line ``y``
     - 1,010 to 1,489
     - up to row ``y + 9``
   * - blanking line
     - 0 to 1,489
     - up to row ``ACTIVE_LINES - 1``, then the next frame's rows 0 to 8

Within a window, ready can be 0 for up to two cycles at a row limit and
after a frame's last word.

Once row ``ACTIVE_LINES - 1`` of a frame is accepted, that stream's ready
stays 0 until the first blanking line. The next frame's rows 0 to 8 are
then taken in the blanking lines, starting with the ``_first`` word. A
frame starts on a frame-timer tick only if the last words of rows 0 to 8
of both streams and of block row 0 are accepted by line cycle 1,492 of the
frame's last line. Otherwise the frame timer runs on,
no pixel is output, and the check is made again at the next tick.

If a source is slow, a line still starts on its tick. Each line that
starts before row ``min(y + 8, ACTIVE_LINES - 1)`` of both streams and its
block row are complete increments ``LATE_COUNT``, and the line is rendered
from the window and vector buffer as they stand. The late words are
accepted in the next write windows. In a late line, each block whose word
is in place renders with its own vector and its frame's ``PHASE`` and
``MATTE_SHIFT`` once the block row's first word is in place. Lane 0 starts its matte from the
seed of block 0 if that word is in place, and lane ``n`` (1 to 3) takes its
carry-in from the block row if blocks 0 to ``60n - 1`` are in place.
Otherwise a lane starts from the values of the block row that its vector
buffer held before.

The vector port takes at most one word in eight cycles, so ``vec_ready``
is 1 only in every eighth cycle. In those cycles it is 1 while fewer than
four block rows are complete and not yet freed, with two exceptions:

* Of a frame that the line timer has not started, only block row 0 is
  taken. ``vec_ready`` then stays 0 until the frame starts.
* While a late block row is read out to the lanes, from line cycle 1,497
  of the line before to line cycle 959, ``vec_ready`` is 0 unless the
  stream is still in an earlier block row, whose words are discarded
  because its last line has been read.

The source can therefore run up to three block rows ahead within a frame,
and block row 0 of the next frame ahead of its tick. A buffer is freed
when the last line of its block row has been read. The matte carry-ins of
a block row are ready when its last word is accepted.

First-of-frame flags
~~~~~~~~~~~~~~~~~~~~

Each stream keeps a four-bit count of the frames that it has begun. A
stream waits for a frame after reset, after BIST and after the last row of
each frame. While it waits, it discards every word that is not a first
word. A first word increments the count, and the frame is taken if the
count equals the stream's restart target (one more than the count of the
stream furthest ahead when the wait began). Otherwise that frame is
discarded too. The streams drift apart only in BIST runs while a source
sends no first word, by at most one frame per run. The restart target is
right while no stream is more than seven frames behind another.

A first word that arrives while rows or block rows of the current frame
are still due is an early first. It is accepted as an ordinary word of
the current frame, its flag is ignored, and the stream's field of
``FIRST_ERRORS`` increments.

Memory BIST
-----------

Writing 1 to bit 0 of ``BIST_CTRL`` starts a March C- run over all 20
SRAMs (10 operations per word, at the core clock, with solid
backgrounds). The start is a halt:

1. The halt takes effect in the cycle after the acknowledge of the
   ``BIST_CTRL`` write, and a line that starts in that cycle is abandoned.
   The readies are 0 from the second cycle after the acknowledge, and
   words accepted before then count toward the restart target. While the
   halt is in force, a source may withdraw a word that has not been
   accepted. No further line starts, and the line in progress is
   abandoned, so a lane's stream may end without ``eol``.
2. The SRAM enables are forced to 0 in every lane, and ``A_BIST_EN``
   rises at least two cycles after that reaches each lane.
3. The march runs over addresses 0 to 1,023. The 256-word vector SRAMs
   take part at addresses 0 to 255 only.
4. ``A_BIST_EN`` falls at least two cycles before the halt is released.
5. The window and vector buffers are void. Each stream waits for a first
   word, and all three restart at the first frame that none of them has
   begun, so the streams stay matched.

``BIST_STATUS.done`` is set at the end of the run and ``BIST_FAIL`` then
holds one sticky bit for each SRAM. Each run starts with the SRAMs' fail
flags clear, and ``BIST_FAIL`` keeps the last finished run's bits until the
next run ends. A run takes about 10,300 cycles, well inside 20,000. A
start whose acknowledge comes while ``BIST_STATUS`` busy is 1 is ignored.

Register port
-------------

A transfer starts when ``reg_req`` is 1 and completes in the cycle in
which ``reg_ack`` is 1. The master holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable and ``reg_req`` at 1 until then, and may start the
next transfer in the following cycle. ``reg_ack`` is 1 for one cycle per
transfer and never while ``reg_req`` is 0. It is 1 in cycle ``t + 2`` for a
request that is first 1 in cycle ``t``. ``reg_rdata`` is valid with
``reg_ack`` and 0 otherwise. A write takes effect in the cycle in which
``reg_ack`` is 1. An address that is not listed reads as 0 and
ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D434901
     - block identifier
   * - 0x001
     - ``PHASE``
     - RW
     - 0x80
     - [7:0] interpolation phase ``a`` in 1/256 of a frame period
   * - 0x002
     - ``MATTE_SHIFT``
     - RW
     - 2
     - [2:0] matte recursion shift ``k``
   * - 0x003
     - ``ACTIVE_LINES``
     - RW
     - 1080
     - [10:0] active rows, a multiple of 8 from 16 to 1080
   * - 0x004
     - ``FRAME_LINES``
     - RW
     - 1125
     - [10:0] lines per frame, at least ``ACTIVE_LINES + 4``
   * - 0x008
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] write 1 to start a BIST run
   * - 0x009
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [2] any fail
   * - 0x00A
     - ``BIST_FAIL``
     - RO
     - 0
     - [15:0] lane ``i`` bank ``k`` at bit ``4i + k`` (k: pe, po, ne, no),
       [19:16] ``u_vrow0`` to ``u_vrow3``
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] a frame is being rendered, its blanking lines included, [1] BIST
       halt in force
   * - 0x011
     - ``LATE_COUNT``
     - RC
     - 0
     - [15:0] lines started with late data, saturating
   * - 0x012
     - ``FIRST_ERRORS``
     - RC
     - 0
     - [7:0] ``ref_prev``, [15:8] ``ref_next``, [23:16] ``vec`` early first
       words, each saturating
   * - 0x014 + N
     - ``STANDIN_COUNTN``
     - RC
     - 0
     - [15:0] stand-in events of lane N, saturating

RC registers are read normally and cleared by any write. WO registers read
as 0. Bits outside the listed fields read as 0 and are ignored on writes.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``PHASE`` or ``MATTE_SHIFT`` written during a frame
     - The value is taken when the next ``vec_first`` word is accepted and
       applies to that whole frame, carry-in included. Write it before the
       source sends the frame's first block word.
   * - ``ACTIVE_LINES`` or ``FRAME_LINES`` written while streams run
     - The register reads back the written value at once. The line timer
       keeps a copy of both values for each frame, which it loads when a
       frame starts and in every cycle in which it waits for a first frame.
       A frame that starts at a tick takes the values that the registers
       hold in line cycle 1,499 of the line before its line 0. The new
       values apply whole from the first frame that the timer starts after
       the write. The frame in progress, and any stream still
       in it, ends with the values that it started with. This holds for a
       lower or higher value written in an active line, in blanking, in the
       cycle of a row end, a frame tick or a line decision, while the timer
       waits for its first frame, and during BIST. The sources must send
       that frame and the later ones with the new row count.
   * - A source still in its frame at a tick
     - No frame starts at that tick, and the timer runs one more frame
       period with the old ``FRAME_LINES``. The stream ends its frame with
       its own row count and takes the next frame's rows 0 to 8, which
       starts at a later tick.
   * - A counter is cleared in the cycle in which it increments
     - The clear wins and the increment is lost.
   * - ``STANDIN_COUNTN`` read
     - Returns the lane's count of a few cycles earlier. After a write,
       the register reads 0 until 16 cycles after the last write to any
       ``STANDIN_COUNTN``, by which time the lane's cleared count is back.
   * - BIST start during traffic or priming
     - The halt described above. No pixel of the abandoned line is
       repeated.
   * - BIST start while busy
     - Ignored.
   * - An early first word
     - Taken as an ordinary word and counted (see above).
   * - Reset of this block alone while the search-window bus streams
     - The bus is not affected: ``swb_out`` equals ``swb_in`` three edges
       later whatever the reset does.

Search-window bus
-----------------

``swb_out_valid`` in cycle ``t + 3`` equals ``swb_in_valid`` in cycle
``t``. When it is 1, ``swb_out_data`` equals ``swb_in_data`` of cycle
``t``. When it is 0 and ``test_mode`` is 0, ``swb_out_data`` keeps its last
value. With ``test_mode`` at 1, ``swb_out_data`` follows ``swb_in_data``
three edges later whatever ``swb_in_valid`` is. The bus has no
ready and does not stop for reset, BIST or scan capture.

Test ports
----------

``test_mode`` is 0 in operation and 1 in every test mode. It bypasses the
reset synchronizer and enables every clock gate. ``scan_en`` selects
shift. There are 16 scan chains. Chain ``4N + k`` runs from
``scan_in[4N + k]`` through a segment of top flops and a lockup latch into
chain ``k`` of lane N, and ends at ``scan_out[4N + k]``. Chain lengths are
given in the integration notes.

Lane partition and link
-----------------------

``mci_lane`` has no parameters that the top sets, and its index comes from
the tied input ``lane_id``. The top drives the forward link of lane 0,
and each lane registers the link and passes it on to the next lane at its
east edge. Status returns east to west. The link groups and their fields
are listed in the Link section of :doc:`specification`. Fields are packed
from the group's lowest bit in the order listed. Each lane's 20-bit return
field holds the fail bits in bits 3:0 (pe, po, ne, no) and the stand-in
count in bits 19:4.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Lane port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronized reset from the top
   * - ``lane_id``
     - in
     - 2
     - tied by the top
   * - ``fwd_in``, ``fwd_out``
     - in, out
     - ``FWD_W``
     - forward link, west in and east out
   * - ``ret_in``, ``ret_out``
     - in, out
     - ``RET_W``
     - return link, east in and west out
   * - ``pix_data``, ``pix_valid``, ``pix_sol``, ``pix_eol``
     - out
     - 16, 1, 1, 1
     - pixel stream
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four scan chains
