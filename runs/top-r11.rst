top-r11: the top rebuilt with the lane's own input diodes, signed off with lane-r13
==================================================================================

The closing run top-r10 stopped in the top after global routing: hold repair
found 243 endpoints, worst -0.226 ns at ``u_swb1_exit``, inserted 890
buffers and could not legalise them. This record traces that to the top's
own diodes beside the lanes' pins, takes them out, adds the station clock
trees and the SRAM edge buffers that had failed for the same reason, and
closes what sign-off then found in the top's ECO. It ends with the closing
run, in which ``make signoff`` rebuilt both levels from a clean checkout.

Cause
-----

The top placed a diode beside every lane input pin and beside every top
gate that a lane drives (``flow/top/lane_diodes.tcl``, before global
routing): 2,144 cells, most of them in the 40 um channels at the lanes' west
edges, then legalised. Global routing of that placement took channel c1's
clock spine, ``chan_clk_mid_1``, on a long detour. Timed on global
routing's parasitics of the placed top with lane-r12's views (same
database, with and without the diode hook, fast corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - with the lane-pin diodes
     - without them
   * - ``chan_clk_mid_1`` load
     - 0.879 pF (6 pins)
     - not recorded
   * - Delay to ``chan_clkbuf_south_1``
     - 2.789 ns
     - not recorded
   * - Clock at ``u_swb1_exit`` registers
     - 4.924 to 4.936 ns
     - 2.484 to 2.496 ns
   * - Worst hold after global routing
     - -2.51 ns (``u_swb1_exit.data_out``)
     - -0.01 ns

The flow's own build with the hook (top flow of commit ``079eb23`` on
lane-r12's views) found 199 hold endpoints, worst -2.282 ns, and inserted
744 hold buffers. top-r10 (lane-r11) and the floorplan attempt of
:doc:`top-floorplan` (lane-r10, -2.543 ns at the same registers) were the
same failure, there first read as the work of the station clock trees and
the SRAM edge buffers.

Since lane-r12 the lane protects each input with a diode of its own beside
its first gate, and its LEF gives every pin's antenna figures, so the
top's router sees the gates and diffusion behind the lanes' pins. The top's
hook was therefore taken out (commit ``5c3dff7``).

Fixes
-----

* **Lane-pin diodes** taken out of the top's flow (``5c3dff7``).
* **Station clock trees** (``0bed6c2``). ``stations.tcl`` puts each
  station's clock gate beside its middle register, and ``post_cts.tcl``
  replaces the tree builder's 17-buffer tree on the lane row's north edge
  by a root beside the gate and eight leaves, each beside its eight
  registers in the free part of their rows.
* **Vector SRAM inputs** (``0bed6c2``). ``sram_edges.tcl`` drives every SRAM
  input from a ``sg13g2_buf_4`` fixed on the middle rows of its own SRAM
  channel, as in :doc:`top-floorplan`. The ECO prints the routed base's
  SRAM input slews before it buffers any.
* **ECO against sign-off's parasitics** (``044ff14``), for what sign-off
  found on the first build with these changes (top-p3, below):

  * delay cells ahead of each bus clock gate whose registers run early
    against the column's registers. The links were set on the placement's
    wire estimate, which reads the trunk along the north strip slower than
    the extracted wires, so the far stages came up to 0.81 ns early;
  * a buffer beside each SRAM output whose load is over 75% of its 64 fF
    limit, since the output registers stand beyond the macro;
  * a ``sg13g2_buf_8`` beside each driver whose slowest load reads over
    2.0 ns, 80% of the library's limit. A few single-strength gates in the
    middle band drive an SRAM edge buffer round a macro;
  * sizing and pin swaps on setup misses, ahead of hold repair.

top-p3: the first build with the fixes
--------------------------------------

The top flow of ``0bed6c2`` on lane-r12's views reached 0 overflow after 21
rounds of global routing (29 without the station trees and edge buffers),
with 84 hold endpoints after it, and routed with 0 violations. Its
sign-off run (no lane sign-off in that build, so ``levels`` and ``lvs``
could not pass, and DRC was stopped by the machine's memory) failed on
three groups that the ECO then fixed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst sram_edge_buffer_168/A 2.757 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_vec_buffer.u_vrow2.g_size.u_sram.u_macro/A_DOUT[3] 80.27 fF (at most 64)
   fail setup/func/slow_1p08V_125C: -0.14613 ns (at least 0), u_vec_buffer.read_seq[1]$_DFFE_PN0P_/Q to u_vec_buffer.carry_seq[6]$_DFFE_PN0P_/D
   fail hold/func/fast_1p32V_m40C: -0.003848 ns (at least 0), ref_prev_data[55] to u_ref_dist.u_prev.data_q[55]$_DFF_PN0_/D
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.54983 ns (at most 0.5), u_swb3_exit.data_out[35]$_DFF_P_/CLK at 4.566, mean 5.115

The bus stages' clock arrival at sign-off fell along the trunk, from 5.12
to 5.19 ns in slice 0 to 4.43 to 4.79 ns in slice 3 (slow corner).

top-p4: the ECO of ``044ff14`` on top-p3's routed base
------------------------------------------------------

.. code-block:: text

   eco: u_swb3_exit registers at 4.537 ns, column at 5.236 ns, 2 delay cells ahead of its gate
   eco: 16 delay cells ahead of the bus clock gates
   eco: routed base, 864 driven SRAM inputs, 0 over 0.45 ns, worst 0.199 ns at u_vec_buffer.u_vrow2.g_size.u_sram.u_macro/A_ADDR[7]
   eco: 0 SRAM inputs buffered beside the pin
   eco: 20 SRAM outputs buffered beside the pin
   eco: 11 weak drivers buffered

Setup repair took the worst slack from -0.132 to +0.095 ns with one cell
sized up and one pin swap, and hold repair found 3 endpoints. Sign-off's
electrical, slack and clock checks then passed (28 of 28, 63 of 63, 15 of
15). Its DRC was stopped so that it would not take the closing run's
memory.

top-r11: the first closing run
------------------------------

``make signoff HANDOFF_RUN="lane-r13, top-r11"`` ran in a new clone at
``044ff14`` with an empty build folder and an empty ``HOME``, from 20:33 to
22:18 (1 h 45 min). The lane, lane-r13, has the same ``6_final.def``,
netlist, LEF and Liberty views as lane-r12, by checksum, and the same
sign-off figures. The top's layout equals top-p4's.

.. code-block:: text

   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mci_top: 31 passed; not applicable: frozen, rebuilt, faults
   strict_antenna: 31 rules, 0 markers
   STRICT_ANTENNA PASS
   FLAT_TIMING FAIL
   BAD_INPUTS FAIL

The second and fourth lines are the release runs. Every own check passed
but two:

* **Flat timing.** Hold at the fast corner read -0.068 ns (TNS -0.093) on
  ``ref_next_data[14]`` to ``u_ref_dist.u_next.data_q[14]``, where
  sign-off, which times the lanes by their views, gave +0.001 ns. The
  lanes' registers also ran off the top's mean by +0.204, -0.026, -0.153
  and -0.425 ns at slow (``u_lane0`` to ``u_lane3``), over the 0.3 ns of
  the specification's clock plan. The trunk error that made the bus
  stages early made the far lanes early too, and the ECO had balanced only
  the stages. Its hold repair had also counted the port budgets from the
  mean arrival before its own delay cells, which moved the port registers'
  mean.
* **Bad-input checks**, 8 of 10. The flat-timing case found its planted
  fault, but the worst path was the good design's own hold miss, so the
  case could not show the fault. The hand-off case refused the files that
  ``make handoff`` had written a minute before, as ones that might still be
  written.

The fix (commit ``be46c40``) puts delay cells ahead of each lane's clock
pin in the ECO as well, reads the SDC again after the balancing so that
hold repair sees the balanced budgets, and lets the bad-input checks wait
until a fresh file has stood for 5 minutes. The closing run was then made
again as top-r12 (:doc:`top-r12`). Its lane balancing made flat timing
worse, so it was taken out again (commit ``f2a2b61``), and top-r11 stays
the release run: its layout is the one that the flow of the current
commit builds.

.. list-table:: top-r9 against top-r11 (sign-off, slow / typ / fast where three figures)
   :header-rows: 1

   * - Figure
     - top-r9 (lane-r10)
     - top-r11 (lane-r13)
   * - Setup (ns)
     - +0.641 / +2.374 / +3.260
     - +0.060 / +2.224 / +3.159
   * - Hold (ns)
     - +0.226 / +0.167 / +0.069
     - +0.195 / +0.102 / +0.001
   * - Port skew at slow, clock slew at typ
     - 0.426 ns, 138.2 ps
     - 0.459 ns, 98.1 ps
   * - Station gate to its registers' centre, farthest tree buffer from its loads
     - 123.6 um, 708.1 um
     - 13.6 um, 16.2 um
   * - SRAM inputs over 0.45 ns on the routed base, worst
     - 15, 0.752 ns
     - 0 of 864, 0.199 ns
   * - Strict antenna count, top GDS
     - 7 nets, 206.6 to 417.5
     - 0 markers
   * - Macro margin, top func (limit 0.5 ns)
     - 3.248 ns
     - 1.449 ns (``u_vec_buffer.write_valid`` to ``u_vrow0`` ``A_ADDR[0]``)
   * - Placed cells, cell area (um2)
     - 16,151, 298,055
     - 13,865, 283,783
   * - Power, IR drop
     - 216.8 mW, 0.148%
     - 215.2 mW, 0.113%
   * - DRC, LVS
     - 0 (590 rules), clean
     - 0 (590 rules), clean (222,028 instances compared)

The top's setup margin fell to +0.060 ns, on a chain of single-strength
cells in ``u_vec_buffer`` from ``read_seq[1]`` to ``carry_word[7]``, whose
logic the SRAM edge buffers spread between the two SRAM channels. The
hold margin at fast is +0.001 ns on an input port path.
