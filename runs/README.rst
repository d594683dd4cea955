Runs
====

Each run that decided something has a record beside this table. Figures
are at the slow corner (1.08 V, 125 C) with 5% derate and 0.3 ns setup
uncertainty. Placement figures come from the flow's own timer with
estimated wires; the lane-r6 to lane-r8 figures come from the sign-off
tool on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 10 8 12 10 10 14

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - lane-r1
     - lane
     - placement
     - -0.963
     - -25.73
     - not run
     - not run
     - not run
     - 423,175 (sizing)
   * - lane-r2
     - lane
     - placement
     - +1.186
     - 0
     - not run
     - not run
     - not run
     - 423,175 (sizing)
   * - lane-r4
     - lane
     - placement
     - +1.317
     - 0
     - -0.36 (no tree)
     - 0 (trial route)
     - not run
     - 423,175 (sizing)
   * - lane-r6
     - lane
     - GDS, sign-off
     - -0.100
     - not recorded
     - met
     - 0
     - not reached
     - not recorded
   * - lane-r8
     - lane
     - GDS, sign-off
     - +0.173
     - 0
     - +0.090 (fast)
     - 0
     - 7 of 8 decks clean, 1 unfinished
     - 510,113
   * - lane-r9
     - lane
     - GDS, SIGNOFF PASS
     - +0.173
     - 0
     - +0.090 (fast)
     - 0
     - clean (density not checked)
     - 510,113
   * - top-p1
     - top
     - placement
     - +2.07
     - 0
     - -0.37 (no tree)
     - 0 (trial route)
     - not run
     - 209,075

Layout pictures: ``mci_lane_placed.png`` (lane-r4), ``mci_lane_routed.png``
(lane-r8) and ``mci_top_placed.png`` (top-p1).

Records:

* :doc:`lane-r1` lane index budget
* :doc:`lane-r4` lane power grid pitch
* :doc:`lane-r8` lane clock tree, routing and sign-off repairs (lane-r9 is
  the same layout, signed off once the bench's fault path and the SRAM
  wrapper's check were mended)
* :doc:`top-p1` top column width and channel routing

Open items
----------

* The top has no clock tree, routing, GDS or sign-off run yet. Its hold
  at the vector SRAM inputs (-0.37 ns with ideal clocks) waits for the
  planned SRAM clock lead at the top.
* The macro margin of the lane is 0.237 ns on ``lane_id`` into ``A_MEN``,
  against 0.5 ns.
* The lane's sign-off left three mutant survivors: lane 0's matte
  carry-in bit 1 stuck at 1 (lane 0's carry-in always has eight zero
  fraction bits and the recursion absorbs a 2/256 offset within two
  pixels), the halt clear of ``rec_valid`` in ``mci_addr_gen`` and
  ``fetch_ring`` never reset. They need better tests or a written proof.
* Flat timing across both levels waits for the routed top.
* The top's part of the floorplan check (channel widths, pin sides,
  stations) is not written.
* Synthesis merges the four identical valid flops of each bus stage into
  one.
