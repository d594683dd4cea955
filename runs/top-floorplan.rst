top-floorplan: vector SRAM inputs driven from their channels
============================================================

Outcome: not kept. The top built with this change stopped in global
routing (below), so no routed base, sign-off parasitics or hold ECO came
of it. The change was taken out of the flow again, and the closing run
keeps top-r9's floorplan with the hold ECO's buffers at slow SRAM inputs.
The SRAM input slew and the station clock trees stay open.

The four vector SRAMs stand in facing pairs at both ends of the west
column, ``u_vrow0`` over ``u_vrow1`` across the north SRAM channel and
``u_vrow2`` over ``u_vrow3`` across the south one. Every SRAM pin lies on
the edge that faces the channel. With this change each SRAM input is
driven by a buffer that stands in its own channel, so the wire into the
pin stays short. The hold ECO's rule that buffers slow SRAM inputs is kept
as a guard.

Cause
-----

Most of ``mci_vec_buffer``'s logic lies in the middle band between
``u_vrow1`` and ``u_vrow2``. The placer's wire estimate runs straight
across a macro, so it left the drivers of all four SRAMs there, and of
``u_vrow0`` and ``u_vrow3`` too, behind the nearer SRAM. The routed wire
then goes round the macro through the 62 um gaps beside it. On the placed
top of top-r9, 118 of the 476 driven SRAM inputs had their driver beyond
the pin edge, on the macro's side of it. Most of those nets are shared:
``write_data`` and ``bist_addr`` drive the same pin of all four SRAMs, and
``bist_bg`` drives all 192 ``A_BIST_DIN`` pins.

Change
------

``flow/top/sram_edges.tcl`` runs after the bus stations in the floorplan
(``stations.tcl``). For each channel it groups the SRAM input pins of both
SRAMs by net, tie cells and clocks aside, and puts a ``sg13g2_buf_4`` in
front of every eight pins of a net, sorted along the edge. A ``write_data``
bit thus gets one buffer for the two facing pins in each channel. The
buffers are placed, fixed, on the four middle rows of the channel (about
45 um from either pin edge), each as near to the mean x of its pins as the
row allows. A fixed buffer also outlasts the buffer removal at the start of
timing-driven placement.

Turning the SRAMs was not done. Their pins would then face the middle band
for ``u_vrow1`` and ``u_vrow2`` only, the outer pair would face the back of
the inner one, the SRAM clock branch and the column's routing plan assume
facing pairs, and the floorplan check holds that orientation. Fixing the
output registers (``dout_q``) on the rows beside their SRAM was tried as
well: global placement then diverged (overflow rising again from 0.21 at
iteration 300), so they are left to the placer.

The channels between the lanes now need more of the global router's
rounds to clear, near the north end of channel c2, so ``GLOBAL_ROUTE_ARGS``
raises them from the stock 30 to 80. top-r9 needed 24.

Results
-------

The run's first global route reached 0 overflow, but the route after the
flow's repairs did not finish, so the routed base, its sign-off
parasitics and the hold ECO were not reached.
Figures below come from the placed top and the top after the tree (flow's
own timer, estimated wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r9 (before)
     - top-floorplan (after)
   * - SRAM inputs with the driver beyond the pin edge, placed
     - 118 of 476
     - 0 of 476
   * - Worst SRAM input slew at slow, after the tree, placement estimate
     - 0.341 ns (``u_vrow0`` ``A_BIST_ADDR[6]``)
     - 0.151 ns (``u_vrow0`` ``A_BIST_DIN[47]``)
   * - SRAM inputs over 0.45 ns at slow, routed base, sign-off's parasitics
     - 15 (worst 0.752 ns, ``u_vrow1`` ``A_ADDR[1]``)
     - not reached
   * - SRAM input buffers placed by the hold ECO
     - 15
     - not reached
   * - Setup WNS after the tree, slow
     - +0.386 ns
     - +0.231 ns (``u_reset_sync`` to ``u_lane3/rst_n``, as before)
   * - Hold buffers after the tree
     - 592
     - 603
   * - Cell area after the tree (macros and fill aside)
     - 278,218 um2
     - 281,802 um2
   * - Global routing overflow
     - 0 after 24 rounds
     - 0 after 70 rounds
   * - Station gate to its registers' centre, clock slew
     - 140.1 um, 138.2 ps at typ (top-r9 sign-off)
     - unchanged layout, not measured

The placement estimate is the figure that missed the detour before, so
the 0.151 ns does not stand in for sign-off's parasitics. It shows that
the SRAM inputs no longer carry the long wires: every driven SRAM input
now has its driver within about 45 um of its pin.

After global routing, the flow's hold repair found 152 endpoints at
-2.543 ns, led by ``u_swb1_exit``, against 118 at -0.067 ns on top-r9. It
gave up (RSZ-0064), and legalising its cells moved others by up to 202
um. The incremental global route after that had not finished after 33
minutes, still taking the wide rule off station clock nets to clear
congestion (GRT-0273 on ``u_swb1_station.data_clk``), and the run was
stopped. The hold figure points at
the clock of ``u_swb1_exit`` under global routing's parasitics, which
the 70 rounds of rip-up near the north end of channel c2 may have
lengthened; this was not traced.

.. code-block:: text

   sram_edges: 94 input buffers in the north SRAM channel
   sram_edges: 94 input buffers in the south SRAM channel
   PASS  u_vrow0 and u_vrow1 face each other: upper R0 pins down, lower MX pins up, 100.00 um apart
   PASS  u_vrow1 keep-out: 0 cells within 10 um, placement blockage over it, 0 cells in the strip past the lane row
   53 passed, 0 failed
   Total          1322034        266421           20.15%             0 /  0 /  0
   [INFO RSZ-0046] Found 152 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -2.543 | -173.203 | u_swb1_exit.data_out[29]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The floorplan check (``python3 scripts/check_floorplan.py --level top``)
passes all 53 checks on the new placement, with the lane's chains read
from the lane's own placed database.

Before: top-r9's databases and the log of its hold ECO (top-r7's routed
base, the same as top-r5's). After: commit ``f590ecd`` (``ee57776`` changes
only comments), built with ``make -o lane-views top-final`` on the lane
views of lane-r10.

Station clock trees (not solved)
--------------------------------

The tree builder reads the lanes and the hard blockages over the
channels' mouths as one obstruction. It merges macros and hard blockages
into polygons and uses each polygon's bounding box, and the mouth
blockages touch both neighbouring lanes, so the box covers the whole lane
row with its channels. Every tree buffer that falls inside it is moved to
the box's nearest edge. For channel c0 that is the column's edge, a few um
away; for c1 to c3 it is the north edge of the lane row, so the trees of
stations 1 to 3 were built there. The station's gate, placed last of the
station's cells, was at its bottom row.

.. list-table:: station clock trees (u_swb1_station; stations 2 and 3 alike)
   :header-rows: 1

   * - Layout
     - gate to its registers' centre (um)
     - farthest tree buffer from its loads (um)
     - global routing after 30 rounds
   * - top-r9
     - 140.1
     - 755.9
     - 0
   * - gate at the middle register, tree moved into one-row room kept
       beside the registers (tree builder's ``sg13g2_buf_16``)
     - 19.2
     - 26.6
     - 5,139 overflow
   * - same, leaves ``sg13g2_buf_4``, root ``sg13g2_buf_8`` without its
       wide rule
     - 19.2
     - 30.4
     - 37 overflow
   * - same, without the room, buffers moved to their loads and legalised
     - 19.2
     - 15.6
     - 101 overflow (83 to 100 up to round 45 of 80, stopped)

The gate and tree were placed at the station in every attempt, but the
channels c1 and c2 then overflowed at the station's height (y 550 to
630 um, vertical, in the bus and link nets). That layout is on the branch
in commit ``59a4e94`` and was undone in the next commit. The clock slew
of those layouts was not measured, since none routed. Next, the tree could
go to the free rows just below the station (y 507 to 540 um), or the mouth
blockages could stop short of the lanes by more than a ``sg13g2_buf_16``
width so that the tree builder sees the channels as open.

Not run
-------

* The detailed route of the new top, sign-off's parasitics of its routed
  base, the hold ECO and its SRAM input rule, and so the count of SRAM
  inputs over 0.45 ns and the worst SRAM input slew on sign-off's
  parasitics. These are the figures that show the fix, and they are open.
* Sign-off's timing, clock and port skew checks on any new layout. Setup
  and hold after the ECO, port skew and clock slew were not measured.
* The station clock trees: no attempt reached a routed layout, so their
  clock slew is unknown.
