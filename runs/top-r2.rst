top-r2 to top-eco: routing the top and its first sign-off runs
==============================================================

top-r2: the first route
-----------------------

Legalisation had spilled the north strip's tie, input and hold cells into
the top of channels c1 to c3, where the bus turns down into them, and
global routing overflowed there (top-r1). Placement is now blocked over
160 um at both ends of each channel, and the bus entry and exit stages
spread 200 um to either side of their channel instead of 130. Global
routing then ended with no overflow (3 at its 25th iteration, 0 at the
end), and detailed routing reached 0 violations in 23 minutes on 8 threads.

The first sign-off run on it failed these checks:

.. code-block:: text

   structure  16 latches, 4 constant outputs, 21 unread inputs not listed under [[allow]]
   clocks     port_skew/func/slow 0.97473 ns (at most 0.5), u_swb3_entry.data_out[14] at 4.255, mean 5.23
   equiv      16 of 2293 registers' next states differ from the synthesised netlist: u_lockup0 ...
   rtl        16 of 2310 registers' next states differ from the RTL: u_lockup0 ...
   gatesim    final/test=*: fails from seed3: mci_addr_gen.sv:427: Assertion failed in ... u_lane0
   electrical A_ADDR[0] of u_vrow3 0.685 ns (limit 0.595); 9 drivers over 300 fF (worst 334 fF)
   antenna    swb_data[161], cumulative ratio 312 (limit 200)

LVS, IR drop, routing, macros, power, bench, coverage and mutants passed.
The run was stopped in DRC after 80 minutes, with two of the deck's extra
rule sets still running.

Fixes that followed:

* The 16 lockup latches, the read-data bits that only the ID register
  drives (0 in its value), and the write-data bits above the widest field
  are listed under ``[[allow]]`` with their reasons.
* The lockup latches took the ``scan_in`` port in the RTL and the segment's
  last flop in the netlist. Each segment now ends in a tail flop that the
  RTL declares and that drives its latch (``scan_tail`` in ``mci_top``).
* The gate-level run from a random start began with the reset
  synchronizer's output at 1, and a lane assertion fired at the first clock
  edge, before any asynchronous clear had seen an edge. The bench now
  powers up with ``test_mode`` and ``rst_n`` high for 1 ns, so the fall of
  ``rst_n`` reaches every clear through the reset bypass.
* The bus stages had been aimed 0.35 ns ahead of the column (the entry
  stages 0.65 ns). With extracted wires the column runs about 0.3 ns later
  than the flow's estimate, so every bus stage now aims at the column.
* Repair margins rose to 50% on slew and 40% on load in the flow, and to
  60% and 50% after the tree, and antennas get a 30% ratio margin after
  global routing.

top-r3: the second route
------------------------

With the tail flops the tree builder again spread its H-tree into the
channels (column registers 4.60 to 6.89 ns, 2,412 hold buffers, RSZ-0060),
so the tail flops now hang on the trunk beside their latches. After the
tree, all 2,293 top registers arrived within 4.95 to 5.33 ns at slow and
2.28 to 2.77 ns at fast, the lanes' registers 0.06 to 0.21 ns after the
mean at slow and 0.02 to 0.44 ns at fast (estimated from their views).
Global routing ended with no overflow and detailed routing with 0
violations and 0 antenna violations.

Its sign-off run passed clocks, equivalence, gate-level simulation,
antennas and structure, and left:

.. code-block:: text

   electrical capacitance/slow: 6 pins over; worst u_ref_dist.u_next.data_q[20] 319.3 fF (at most 300)
   electrical fanout: 4 pins over; worst clkbuf_0_u_swb0_station.data_clk/X 16 (at most 8)
   electrical capacitance/typ: u_vrow1 A_DOUT[27] 66.53 fF (at most 64)
   slack      output_hold/fast -0.036 ns, u_swb3_exit.data_out[6] to swb_out_data[198]; 36 of 381 endpoints

Flat timing across both levels (``scripts/flat_timing.sh``, 136,481 leaf
cells, each level's netlist and sign-off parasitics) gave the same picture:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func, bist
     - slow
     - +0.565
     - -0.032
     - -0.117
   * - func, bist
     - fast
     - +3.270
     - -0.036
     - -0.582
   * - shift
     - slow
     - +17.525
     - -0.032
     - -0.117
   * - shift
     - fast
     - +18.904
     - -0.036
     - -0.582

top-eco: ECO on the routed top
------------------------------

``flow/top/eco.tcl`` works on top-r3's routed database with sign-off's slow
and fast parasitics loaded. It splits clock nets over the fanout limit,
repairs slew and load with a 25% margin and hold with a 0.05 ns margin,
holds the other cells in place, reroutes the nets whose cells were added,
resized or moved, and routes again to 0 violations. The flow's final stages
then write the GDS of the variant ``eco``, which is the top's sign-off
database.

The first ECO read the constraints before the parasitics. The port budgets
count from the mean clock arrival, which the SDC measures when it is read,
so that ECO saw the bus exits' output hold as met, and sign-off still found
it 0.025 ns short on 28 endpoints (electrical passed). The second ECO reads
the parasitics first:

.. list-table::
   :header-rows: 1

   * - Edit
     - First ECO
     - Second ECO
   * - Clock splits (buffers)
     - 8
     - 8
   * - Slew and load (buffers, resized)
     - 5, 4
     - 5, 4
   * - Hold buffers
     - 57
     - 168
   * - Nets rerouted
     - 156
     - 378
   * - Detailed-route violations, antennas
     - 0, 0
     - 0, 0

Sign-off of top-eco, each corner in its own session on sign-off's own
extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func, bist
     - +0.620 / +2.356 / +3.258
     - +0.221 / +0.158 / +0.015
   * - shift
     - +17.695 / +18.516 / +18.975
     - +0.221 / +0.158 / +0.015

Electrical, clocks (port skew), equivalence with the RTL and the
synthesised netlist, gate-level simulation, antennas, routing, LVS (11 of
11), IR drop (0.15% on VSS and 0.13% on VDD against 1.5%), macros, power,
crossings, bench, coverage and mutants passed. DRC found one violation in
the rule sets that finished:

.. code-block:: text

   Rule M4.d: 1 error(s)      Min. Metal4 area (um2) = 0.144
   polygon: (4049.18,601.76;4049.18,602.435;4049.38,602.435;4049.38,601.76)

The shape lies 1.34 um inside ``u_lane2``'s west edge, on a lane net. The
lane's own DRC run (lane-r10) reports M4.d clean. Two of the deck's rule
sets were still running after 90 minutes when the run was stopped, so the
run gave no verdict.

The marker comes from the way the sign-off tool reads a hardened lane. It
checks the lane as a black box, and the GDS that it checks
(``drc/checked.gds``) keeps the lane's own wires within a few microns of
its edge but none of the via cells placed in the lane. Compared with the
flow's GDS in a window of 6 x 80 um at that edge, the checked GDS has none
of the 62 Via3 and 65 Via4 cuts, and 23 of the 66 merged Metal4 shapes. The marked wire is 0.2 x 0.675 um. In the
full GDS its Via4 pad (0.21 x 0.29 um) joins it, and the merged shape is
0.147 um2, above the 0.144 of M4.d. The top's own shapes in the channels
are the same in both files.

The row in ``signoff/pending`` was therefore made a tool item. The next
sign-off run on top-eco, with the tool at version 1.6d, ran all 862 rules
of the main and extra sets in 8,081 s and passed DRC with 0 markers. It
noted that nothing failed under the row, so the row was removed. The tool
still keeps the lane's edge wires without their vias, and
``scripts/edge_min_area.py`` (``make top-edge-area``) stands in for the
minimum-area rules along the lanes' edges. It reads M1.d to M5.d from the
kit's deck and checks the full GDS, lanes included, within 5 um of every
lane edge:

.. code-block:: text

   edge_min_area: M1.d (8/0, 0.09 um2): 32824 shapes judged, 0 below
   edge_min_area: M2.d (10/0, 0.144 um2): 5736 shapes judged, 0 below
   edge_min_area: M3.d (30/0, 0.144 um2): 2883 shapes judged, 0 below
   edge_min_area: M4.d (50/0, 0.144 um2): 1269 shapes judged, 0 below
   edge_min_area: M5.d (67/0, 0.144 um2): 228 shapes judged, 0 below
   EDGE_MIN_AREA PASS

Spacing between the lanes' vias and the top's wires at the lanes' edges is
not checked by either, since the tool does not keep those vias. The top
routes no signal over a lane, so only the pins' own wires meet there.

The project's own checks on top-eco:

.. code-block:: text

   flat_timing   func/bist slow setup +0.565 hold +0.277, fast setup +3.274 hold +0.001  FLAT_TIMING PASS
   scan_shift    16 chains of 1,099 to 1,102 flops shifted the pattern intact           SCAN_SHIFT_SIM PASS
   macro_margin  top func worst 3.049 ns, bist 3.049 ns                                 MACRO_MARGIN PASS
   handoff       24 files with their checksums in build/handoff                         HANDOFF PASS
