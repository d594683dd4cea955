Test description
================

``mci_top`` is tested in two parts. A memory BIST in the top tests all
20 SRAMs at the core clock through their BIST ports, and you start and
read it through the register port. The logic is tested by full scan
through 16 chains, each of which passes through a segment of top flops,
a lockup latch and one chain of a lane. The SRAMs are black boxes for
scan. Ports and registers are defined in :doc:`interface`, and the
figures below come from run lane-r15 (the lane) and run top-r13 (the top)
unless a table names another source.

Memory BIST
-----------

``mci_bist_seq`` drives one operation per cycle over the forward link to
the four lanes and directly to the four vector SRAMs of ``mci_vec_buffer``.
Each SRAM sits in an ``mci_bank`` with a BIST collar. The collar drives
``A_BIST_DIN`` with a solid background (all 0 or all 1), captures the read
word in the bank's capture register, compares it two cycles after the read
is issued and sets a sticky fail flag on any difference. The lanes' flags
come back on the return link, and all 20 are copied to ``BIST_FAIL`` at
the end of the run. Byte masks are tied on in both ports.

Register sequence
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Addr
     - Register
     - Access
     - Bits used by the test
   * - 0x008
     - ``BIST_CTRL``
     - WO
     - [0] write 1 to start a run. A start while a run is busy is
       ignored.
   * - 0x009
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] any fail. Done is cleared by the next
       start and stays set until then.
   * - 0x00A
     - ``BIST_FAIL``
     - RO
     - [19:0] one fail bit per SRAM (table below), from the last run
       that finished
   * - 0x010
     - ``STATUS``
     - RO
     - [1] the BIST halt is in force

To run the test:

1. Write 0x1 to ``BIST_CTRL``. The start halts traffic by itself, so
   you need not stop the sources first.
2. Poll ``BIST_STATUS`` until bit 1 is 1. Bit 0 reads 1 and ``STATUS``
   bit 1 reads 1 while the run is busy.
3. Read ``BIST_FAIL``. A value of 0 (``BIST_STATUS`` = 0x2) means that
   every SRAM passed. With a failing SRAM, ``BIST_STATUS`` reads 0x6.
4. Restart the reference and vector sources from a first-of-frame word,
   because the SRAM contents are lost. While the halt is in force, a
   source may withdraw a word that has not been accepted.

``reg_ack`` is 1 in cycle ``t + 2`` for a request that is first 1 in cycle
``t``, as the interface specification describes for the register port.

Algorithm
~~~~~~~~~

The march is March C- with solid backgrounds, 10 operations per word:

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - Element
     - Address order
     - Operations
     - Cycles
   * - M0
     - up
     - w0
     - 1,024
   * - M1
     - up
     - r0, w1
     - 2,048
   * - M2
     - up
     - r1, w0
     - 2,048
   * - M3
     - down
     - r0, w1
     - 2,048
   * - M4
     - down
     - r1, w0
     - 2,048
   * - M5
     - up
     - r0
     - 1,024

The march covers addresses 0 to 1,023 in 10,240 cycles. A vector SRAM
(256 words) takes part only at addresses 0 to 255 and is idle for the
rest of each element, because a higher address would alias onto a word
that the element has already written. Around the march the sequencer
holds the halt for 17 cycles, keeps ``A_BIST_EN`` high for 6 cycles before
the first operation (the fail flags are cleared in the third), drains the
last compare for 5 cycles before ``A_BIST_EN`` falls and takes 25 cycles
to bring lane 3's flags back over the return link. The register accesses
at each end make up the rest of the measured time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - BIST time, write of ``BIST_CTRL`` to done read
     - 10,298 cycles (101.7 us at 101.25 MHz)
     - bench run ``bist``, sign-off ``bench_bist_cycles`` of top-r13 and
       lane-r15
   * - Limit
     - 20,000 cycles
     - the specification's
   * - Clock
     - 9.876 ns, timed in mode ``bist``
     - setup +0.199 ns slow, hold +0.100 ns fast (top-r13)

Fail bits
~~~~~~~~~

The instance names are those of the final netlists. Inside a lane the
macro name is flat (``u_bank_pe.g_size.u_sram.u_macro``) under the lane
instance. Positions are the lower-left corners of the placed macros in
um, in the top's coordinates. A lane's origin is at
(770.08 + 1,638.88 x ``i``, 39.90) for lane ``i``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 38

   * - Bit
     - Instance
     - Level
     - Place
   * - 0
     - ``u_lane0/u_bank_pe.g_size.u_sram.u_macro``
     - lane 0
     - north-west, R0, (774.88, 913.04)
   * - 1
     - ``u_lane0/u_bank_po.g_size.u_sram.u_macro``
     - lane 0
     - south-west, MX, (774.88, 43.68)
   * - 2
     - ``u_lane0/u_bank_ne.g_size.u_sram.u_macro``
     - lane 0
     - north-east, R0, (1,579.68, 913.04)
   * - 3
     - ``u_lane0/u_bank_no.g_size.u_sram.u_macro``
     - lane 0
     - south-east, MX, (1,579.68, 43.68)
   * - 4
     - ``u_lane1/u_bank_pe.g_size.u_sram.u_macro``
     - lane 1
     - north-west, R0, (2,413.76, 913.04)
   * - 5
     - ``u_lane1/u_bank_po.g_size.u_sram.u_macro``
     - lane 1
     - south-west, MX, (2,413.76, 43.68)
   * - 6
     - ``u_lane1/u_bank_ne.g_size.u_sram.u_macro``
     - lane 1
     - north-east, R0, (3,218.56, 913.04)
   * - 7
     - ``u_lane1/u_bank_no.g_size.u_sram.u_macro``
     - lane 1
     - south-east, MX, (3,218.56, 43.68)
   * - 8
     - ``u_lane2/u_bank_pe.g_size.u_sram.u_macro``
     - lane 2
     - north-west, R0, (4,052.64, 913.04)
   * - 9
     - ``u_lane2/u_bank_po.g_size.u_sram.u_macro``
     - lane 2
     - south-west, MX, (4,052.64, 43.68)
   * - 10
     - ``u_lane2/u_bank_ne.g_size.u_sram.u_macro``
     - lane 2
     - north-east, R0, (4,857.44, 913.04)
   * - 11
     - ``u_lane2/u_bank_no.g_size.u_sram.u_macro``
     - lane 2
     - south-east, MX, (4,857.44, 43.68)
   * - 12
     - ``u_lane3/u_bank_pe.g_size.u_sram.u_macro``
     - lane 3
     - north-west, R0, (5,691.52, 913.04)
   * - 13
     - ``u_lane3/u_bank_po.g_size.u_sram.u_macro``
     - lane 3
     - south-west, MX, (5,691.52, 43.68)
   * - 14
     - ``u_lane3/u_bank_ne.g_size.u_sram.u_macro``
     - lane 3
     - north-east, R0, (6,496.32, 913.04)
   * - 15
     - ``u_lane3/u_bank_no.g_size.u_sram.u_macro``
     - lane 3
     - south-east, MX, (6,496.32, 43.68)
   * - 16
     - ``u_vec_buffer.u_vrow0.g_size.u_sram.u_macro``
     - top
     - west column, first from the north, R0, (71.52, 1,134.50)
   * - 17
     - ``u_vec_buffer.u_vrow1.g_size.u_sram.u_macro``
     - top
     - west column, second from the north, MX, (71.52, 915.72)
   * - 18
     - ``u_vec_buffer.u_vrow2.g_size.u_sram.u_macro``
     - top
     - west column, third from the north, R0, (71.52, 258.68)
   * - 19
     - ``u_vec_buffer.u_vrow3.g_size.u_sram.u_macro``
     - top
     - west column, southmost, MX, (71.52, 39.90)

The lane banks are ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x
336.46 um) and the vector SRAMs ``RM_IHPSG13_1P_256x48_c2_bm_bist``
(596.48 x 118.78 um). Every macro has its pins on the edge that faces
the logic between its pair.

Fault coverage
~~~~~~~~~~~~~~

March C- with one read per element and solid backgrounds covers the
following fault classes of the cell array:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Fault class
     - Detected
     - Note
   * - stuck-at 0 and 1, every bit of every word
     - yes
     - each cell is written and read with both values
   * - transition faults, both directions
     - yes
     - M2 to M5 read each cell after it was written with the other
       value
   * - address decoder faults (no cell, no address, several cells or
       several addresses)
     - yes
     - both address orders are used
   * - coupling faults between cells of different words (inversion,
       idempotent, state)
     - yes
     - the classic March C- cover
   * - coupling faults between bits of one word
     - partly
     - every bit of a word holds the same value, so a fault that needs
       two bits of one word to differ is not excited
   * - read disturb and deceptive read faults
     - no
     - each element reads a cell once
   * - data retention faults
     - no
     - the march has no pause
   * - neighbourhood pattern-sensitive faults
     - no
     - needs other backgrounds
   * - the functional port (``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``,
       ``A_REN``) and the port select inside the macro
     - no
     - BIST uses the BIST port, and scan sees these pins only as inputs
       of a black box
   * - the read path ``A_DOUT`` to the capture register
     - yes
     - BIST reads through the same capture register as the function

Faults in the collars and the sequencer are scan logic and are covered
by scan.

Bench and netlist runs
~~~~~~~~~~~~~~~~~~~~~~

Three bench runs and the ``bist_apart`` scenario of the run ``streams``
exercise BIST. ``bist`` checks three runs with every fail bit clear: one
from idle, one during priming with an ignored second start, and one during
the vector distribution. ``bist_fault`` plants bit 37 stuck at 1 at every
address in ``u_lane2`` bank ``ne`` and in ``u_vrow0`` through the SRAM
simulation models (``+fault_macro``, ``+fault_bit``, ``+fault_value``) and
expects exactly bits 10 and 16. With ``+fault_runs=1`` the fault is gone
from the second BIST run on, and a second BIST run must then end with
``BIST_FAIL`` at 0, which shows that each run starts with its fail bits
clear. ``bist_midline`` starts BIST in the read
phase of a line and checks the restart of the streams. ``bist_apart``
starts BIST four times with the streams apart, two of them while the
previous-frame source sends nothing, and checks the restart at the first
frame that no stream has begun.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Run
     - Netlist
     - Result
   * - ``bist``
     - RTL
     - pass, ``FIGURE bist_cycles 10298``, ``BIST_FAIL`` 0
   * - ``bist_midline``
     - RTL
     - pass, ``BIST_FAIL`` 0
   * - ``bist_fault``
     - RTL
     - pass, ``BIST_FAIL`` 0x10400
   * - ``streams``, scenario ``bist_apart``
     - RTL
     - pass, four restarts at the first frame that no stream has begun
   * - all three
     - synthesized and final netlist of ``mci_top`` (lanes in RTL)
     - pass from three random starts and from all ones, 10,298 cycles
       in ``bist``, 0x10400 with the fault (sign-off ``gatesim``, top-r13)
   * - all three
     - synthesized and final netlist of ``mci_lane`` in the RTL top
     - pass from three random starts and from all ones, 10,298 cycles
       in ``bist``, 0x10400 with the fault (sign-off ``gatesim``,
       lane-r15)

The netlist runs use cells without delay. Note the following gaps:

* No run simulates the final netlists of both levels together.
* Only one fault type is planted, a stuck bit at every address. The SRAM
  model can also hold a fault at a single address (``+fault_addr``), but
  no run uses it, and no transition, coupling or address fault is
  planted.
* The fault sits in one lane bank and one vector SRAM. No run sets any
  of the other 18 fail bits, so their mapping to the macros is not
  checked in simulation.

You can repeat the RTL runs with ``bash tests/run_bench.sh bist bist_fault
bist_midline bist_apart``, where ``bist_apart`` runs alone, outside
``streams``.

Planted RTL faults
~~~~~~~~~~~~~~~~~~

``tests/faults`` holds one-line RTL faults that once passed every bench
run, each as a patch with the bench run and the check that must now
report it (design review, findings on release 1.2).
``bash tests/faults/run_faults.sh`` (``make fault-runs``, part of
``make test``) applies each patch to a copy of the sources, builds the
bench there and runs it. It prints ``FAULT_RUNS PASS`` only if every
patched copy builds and fails at its named check.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Change
     - Reported by
   * - ``regs_mask_count``
     - the stand-in read mask of ``mci_regs`` ends at once
     - ``regs``, the read at once after a clear
   * - ``bist_wait_count``
     - ``wait_count`` of ``mci_bist_seq`` counts down
     - ``bist_fault``, the clean run after a failing one

Scan
----

Protocol
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Signal
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     - held at 1 for the whole test. It opens every clock gate and takes
       ``rst_n`` past the reset synchronizer.
   * - ``scan_en``
     - 1
     - 0
     -
   * - ``rst_n``
     - 1
     - 1, or pulsed low to test the resets
     - acts directly on every reset pin while ``test_mode`` is 1
   * - ``clk``
     - 40 ns (25 MHz)
     - one pulse at the shift period
     -
   * - ``scan_in[15:0]``
     - changed while ``clk`` is low
     - don't care
     - 10 ns input budget in every mode
   * - ``scan_out[15:0]``
     - valid before the next rising edge
     -
     - 10 ns output budget in every mode

The shift mode is timed at 40 ns with 0.3 ns setup and 0.05 ns hold
uncertainty (``constraints/mci_top_shift.sdc``, ``test_mode`` = 1 and
``scan_en`` = 1). Scan data budgets are 25% of the period on each side,
counted from the mean clock arrival at the top's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Shift slack (ns)
     - slow
     - typ
     - fast
     - Source
   * - ``mci_top`` setup
     - +17.922
     - +18.625
     - +19.038
     - top-r13 sign-off
   * - ``mci_top`` hold
     - +0.327
     - +0.213
     - +0.100
     - top-r13 sign-off
   * - ``mci_lane`` setup
     - +28.243
     - +28.813
     - +29.126
     - lane-r15 sign-off
   * - ``mci_lane`` hold
     - +0.344
     - +0.171
     - +0.078
     - lane-r15 sign-off

Capture is not timed as a mode of its own. Its paths are the functional
ones, which ``func`` times at 9.876 ns, so apply the capture pulse at the
shift period. At-speed capture is not covered by any timing run.

The first bit shifted in appears at ``scan_out[n]`` after as many rising
edges as the chain has flops. The lockup latch adds no cycle, and no
chain inverts the data.

Chains
~~~~~~

Chain ``n`` runs from ``scan_in[n]`` through a top segment, the lockup
latch ``u_lockup<n>`` and chain ``n mod 4`` of lane ``n div 4`` to
``scan_out[n]``. Each top segment starts in the west column, and all but
those of chains 1 and 2 end among the bus stages of the channel west of
their lane. The segments of chains 1 and 2 end among the reference
registers of ``u_ref_dist``. The last flop of a segment is
``scan_tail[n]``, which drives the lockup latch. The lengths come from the
chain-order file and the scan shift simulation of top-r13.

.. list-table::
   :header-rows: 1
   :widths: 7 11 11 9 15 12 12 12 11

   * - Chain
     - In
     - Out
     - Length
     - Top flops (bus stages)
     - Lockup latch
     - Lane
     - Lane chain
     - Lane flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,099
     - 142 (35)
     - ``u_lockup0``
     - ``u_lane0``
     - 0
     - 957
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,102
     - 144 (42)
     - ``u_lockup1``
     - ``u_lane0``
     - 1
     - 958
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,100
     - 143 (23)
     - ``u_lockup2``
     - ``u_lane0``
     - 2
     - 957
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,102
     - 144 (35)
     - ``u_lockup3``
     - ``u_lane0``
     - 3
     - 958
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,099
     - 142 (48)
     - ``u_lockup4``
     - ``u_lane1``
     - 0
     - 957
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,102
     - 144 (49)
     - ``u_lockup5``
     - ``u_lane1``
     - 1
     - 958
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,100
     - 143 (48)
     - ``u_lockup6``
     - ``u_lane1``
     - 2
     - 957
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,102
     - 144 (49)
     - ``u_lockup7``
     - ``u_lane1``
     - 3
     - 958
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1,099
     - 142 (48)
     - ``u_lockup8``
     - ``u_lane2``
     - 0
     - 957
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1,102
     - 144 (49)
     - ``u_lockup9``
     - ``u_lane2``
     - 1
     - 958
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1,100
     - 143 (48)
     - ``u_lockup10``
     - ``u_lane2``
     - 2
     - 957
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1,102
     - 144 (49)
     - ``u_lockup11``
     - ``u_lane2``
     - 3
     - 958
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1,100
     - 143 (79)
     - ``u_lockup12``
     - ``u_lane3``
     - 0
     - 957
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1,102
     - 144 (47)
     - ``u_lockup13``
     - ``u_lane3``
     - 1
     - 958
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1,100
     - 143 (79)
     - ``u_lockup14``
     - ``u_lane3``
     - 2
     - 957
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1,102
     - 144 (49)
     - ``u_lockup15``
     - ``u_lane3``
     - 3
     - 958

The top flops of a chain include its tail flop and the search-window bus
stages of its channel (777 bus flops in all). The longest chain is 0.3%
longer than the shortest, and one load takes 1,102 x 40 ns = 44.1 us. The
lane stitches its 3,830 scan flops into four chains of 957 or 958 by
location (``flow/common/scan_stitch.tcl``), and the top its 2,293 into the
16 segments (``flow/top/scan_stitch.tcl``).

Chain-order file
~~~~~~~~~~~~~~~~

The top's stitch step writes ``scan_chains.txt`` into the flow's results
(``build/flow_top/results/ihp-sg13g2/mci_top/base/``), and ``make
handoff`` copies it to ``build/handoff/mci_top/mci_top_chains.txt``. For
each chain it has one header line, then one line per element in shift
order, indented by two spaces:

.. code-block:: text

   chain 0 scan_in[0]
     u_vec_buffer.data_q\[2\]$_DFF_PN0_
     ...
     scan_tail\[0\]$_DFF_P_
     u_lockup0
     u_lane0 chain 0 scan_out[0]

A flop line holds the instance name as the database spells it, with a
backslash before each bracket. The final netlist writes the same name as
an escaped identifier (``\scan_tail[0]$_DFF_P_``). The line after the
flops names the lockup latch, and the last line names the lane, its chain
and the scan output that ends the chain. The lane writes no chain-order
file of its own. The order inside a lane is that of its final netlist
(``build/handoff/mci_lane/mci_lane.v``), and ``scripts/scan_shift_sim.py``
traces it from ``scan_in[k]`` of the lane.

Black boxes, non-scan cells and X sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Cells
     - Count
     - Treatment
   * - SRAM macros
     - 20
     - black boxes. Their outputs are unknown in capture.
   * - capture registers ``dout_q`` of the SRAMs
     - 1,216 (256 per lane, 192 in the top)
     - scan flops, but they capture ``A_DOUT`` and so hold X after every
       capture until the next load. Mask them on unload.
   * - lockup latches ``sg13g2_dllrq_1``
     - 16, in the top
     - not scan cells, transparent while ``clk`` is low
   * - clock gates ``sg13g2_slgcp_1``
     - 12, one per bus stage, in the top
     - not scan cells, held open by ``test_mode``
   * - flops without scan
     - 0
     - every flop of both levels is on a chain

The SRAMs' ``A_DOUT`` pins are the only X sources in capture. In the
final netlists every ``A_DOUT`` bit drives the D pin of its own capture
register and nothing else (in the top, 111 of the 192 bits pass one to
three buffers on the way). The search-window bus stages, the capture
registers, ``lane_id_q`` and the tail flops have no reset, which does not
matter for scan because each of them is loaded by the shift.

Shift simulation
~~~~~~~~~~~~~~~~

``scripts/scan_shift_sim.py top`` writes the netlists of the final top and
lane databases, traces every chain from its scan input through buffers,
inverters, the lockup latch and the lane's chain, checks that every scan
enable comes from ``scan_en`` and that no flop is left off a chain, and
then shifts a pattern of 48 bits through all 16 chains in a gate-level
simulation (Icarus Verilog, 40 ns clock, 1 ns on each register output).

.. code-block:: text

   scan_shift_sim: 2293 of 2293 scan flops on the chains, 0 flops without scan
   scan_shift_sim: lengths 1099 to 1102, longest 0.3% over the shortest (limit 10%)
   scan_shift_sim: 2297 of 2297 scan enables come from scan_en
   scan_shift_sim: 16 chains of 1099 to 1102 flops shifted the pattern intact
   SCAN_SHIFT_SIM PASS

This passed on the final databases of top-r13 (``make top-scan``, the
antenna ECO's ``6_final.odb``) with the lane of lane-r15. The simulation
shifts only. It does not simulate a capture.
