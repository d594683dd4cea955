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
   * - lane-r10
     - lane
     - GDS, SIGNOFF PASS
     - +0.552
     - 0
     - +0.068 (fast)
     - 0
     - clean (density not checked)
     - 510,262
   * - top-r1
     - top
     - clock tree; global route stopped
     - +0.332 (after tree)
     - 0
     - met after tree, margin 0.08
     - 1,059 to 1,357, not converging
     - not run
     - not recorded
   * - top-r2
     - top
     - GDS, sign-off (stopped in DRC)
     - met (sign-off)
     - 0
     - met
     - 0
     - not finished
     - not recorded
   * - top-r3
     - top
     - GDS, sign-off (stopped in DRC)
     - met (sign-off)
     - 0
     - -0.036 (fast, output hold)
     - 0
     - not finished
     - not recorded
   * - top-eco
     - top
     - ECO on top-r3, GDS, sign-off
     - +0.620
     - 0
     - +0.015 (fast)
     - 0
     - 0, all 862 rules (second run)
     - 299,130
   * - top-antenna
     - top
     - antenna ECO on top-eco, GDS, SIGNOFF PASS
     - +0.621
     - 0
     - +0.015 (fast)
     - 0
     - 0 (main set)
     - 299,327
   * - top-r4
     - top
     - clean rebuild, sign-off failed
     - met
     - 0
     - -0.027 (fast, input)
     - 0
     - not finished
     - not recorded
   * - top-r5
     - top
     - clean rebuild to the antenna ECO, sign-off failed
     - met
     - 0
     - met
     - 0
     - 0 (main set)
     - not recorded
   * - top-r6
     - top
     - clean rebuild with SRAM input buffers, SIGNOFF PASS
     - +0.641
     - 0
     - +0.069 (fast)
     - 0
     - 0 (main set)
     - 298,186
   * - top-r7
     - top
     - ``make signoff`` in a new clone, SIGNOFF PASS, same as top-r6
     - +0.641
     - 0
     - +0.069 (fast)
     - 0
     - 0 (main set)
     - 298,186
   * - top-r8
     - top
     - hold ECO with 174 SRAM input buffers, stopped before sign-off
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not recorded
   * - top-r9
     - top
     - top-r7 with the antenna ECO's lane mapping, SIGNOFF PASS
     - +0.641
     - 0
     - +0.069 (fast)
     - 0
     - 0 (main set)
     - 298,055
   * - lane-antenna
     - lane
     - input diodes, bank antenna repair, LEF antenna data; SIGNOFF PASS
     - +0.402
     - 0
     - +0.080 (fast)
     - 0
     - clean (density not checked)
     - 512,151
   * - top-floorplan
     - top
     - SRAM edge buffers and station trees; stopped in global routing
     - +0.231 (after tree)
     - not timed
     - -2.543 after global routing
     - 0 after 70 rounds
     - not run
     - 281,802 (after tree)
   * - lane-r11
     - lane
     - ``make signoff`` in a new clone, SIGNOFF PASS, same layout as lane-antenna
     - +0.402
     - 0
     - +0.080 (fast)
     - 0
     - clean (density not checked)
     - 512,151
   * - lane-antenna2
     - lane
     - rejoined input diodes and margin diodes; GDS at 3 threads, flow's report only
     - +0.992 (flow's report)
     - 0
     - +0.082 (fast, flow's report)
     - 0
     - not run
     - not recorded
   * - top-r10
     - top
     - same clone as lane-r11; stopped in detailed placement after global routing
     - +0.263 (after tree)
     - 0 (after tree)
     - -0.226 after global routing, 890 hold buffers
     - 0 after 48 rounds
     - not run
     - not recorded
   * - lane-r12
     - lane
     - lane-antenna2's flow from an empty folder at 6 threads, SIGNOFF PASS, also with ``--release``
     - +0.530
     - 0
     - +0.078 (fast)
     - 0
     - clean (density not checked)
     - 512,189
   * - top-p2
     - top
     - flow of ``079eb23`` on lane-r12's views, with the top's lane-pin diodes; stopped after global routing
     - +0.256 (after tree)
     - 0 (after tree)
     - -2.282 after global routing, 744 hold buffers
     - 0 after 45 rounds
     - not run
     - not recorded
   * - top-p3
     - top
     - no lane-pin diodes, station trees, SRAM edge buffers (``0bed6c2``); routed, sign-off without ECO fixes
     - -0.146
     - -0.206
     - -0.004 (fast)
     - 0 after 21 rounds
     - 0 (router); deck stopped
     - 285,590
   * - lane-r13
     - lane
     - first closing run (``044ff14``), same layout as lane-r12, SIGNOFF PASS, also with ``--release``
     - +0.530
     - 0
     - +0.078 (fast)
     - 0
     - clean (density not checked)
     - 512,189
   * - top-r11
     - top
     - first closing run, SIGNOFF PASS, also with ``--release``; flat timing failed
     - +0.060
     - 0
     - +0.001 (fast); flat -0.068
     - 0 after 21 rounds
     - clean (590 rules)
     - 283,783
   * - lane-r14
     - lane
     - second closing run (``be46c40``), same layout as lane-r13, SIGNOFF PASS, also with ``--release``
     - +0.530
     - 0
     - +0.078 (fast)
     - 0
     - clean (density not checked)
     - 512,189
   * - top-r12
     - top
     - second closing run with the lanes' clock balanced in the ECO, SIGNOFF PASS, also with ``--release``; flat timing failed; not kept
     - +0.060
     - 0
     - +0.0003 (fast); flat -0.169
     - 0 after 21 rounds
     - clean (590 rules)
     - 283,828
   * - top-p5
     - top
     - preview of ``fb1e69a`` from top-r11's placement: balanced trunk, two ECO rounds; sign-off timing only
     - +0.200
     - 0
     - +0.100 (fast); flat +0.061
     - 0 after 7 rounds
     - not run
     - not recorded
   * - lane-r15
     - lane
     - closing run (``fb1e69a``), same layout as lane-r13, SIGNOFF PASS, also with ``--release``
     - +0.530
     - 0
     - +0.078 (fast)
     - 0
     - clean (density not checked)
     - 512,189
   * - top-r13
     - top
     - closing run (``fb1e69a``), SIGNOFF PASS, also with ``--release``; flat timing passed; one bad-input case misjudged
     - +0.199
     - 0
     - +0.100 (fast); flat +0.061
     - 0 after 7 rounds
     - clean (590 rules)
     - 288,689
   * - lane-r16
     - lane
     - repeat of the closing run (``afc2228``), same layout as lane-r15, SIGNOFF PASS, also with ``--release``
     - +0.530
     - 0
     - +0.078 (fast)
     - 0
     - clean (density not checked)
     - 512,189
   * - top-r14
     - top
     - repeat of the closing run (``afc2228``), same layout as top-r13, SIGNOFF PASS, also with ``--release``; every own check passed
     - +0.199
     - 0
     - +0.100 (fast); flat +0.061
     - 0 after 7 rounds
     - clean (590 rules)
     - 288,689
   * - lane-r17
     - lane
     - release 1.2's lane (``8d10bbc``), same layout as lane-r15, SIGNOFF PASS, also with ``--release``
     - +0.530
     - 0
     - +0.078 (fast)
     - 0
     - clean (density not checked)
     - 512,189
   * - top-r15
     - top
     - release 1.2's RTL (``8c2aa02``), routed with both ECO rounds and the antenna ECO; SIGNOFF PASS, also with ``--release``, run after the lane's and one after the other; every own check passed
     - +0.076
     - 0
     - +0.101 (fast); flat +0.096
     - 0 at global route
     - clean (590 rules); extra sets clean (862 rules)
     - 291,736
   * - lane-r18, top-r16
     - both
     - ``make signoff`` on a new clone of ``476230f``, empty build folder and ``HOME``: DEF, LEF and Liberty equal lane-r17's and top-r15's; SIGNOFF PASS at both levels, also with ``--release``; every own check passed
     - +0.076 (top)
     - 0
     - +0.101 (fast); flat +0.096
     - 0 at global route
     - clean (590 rules)
     - 291,736
   * - lane-r19, top-r17
     - both
     - ``make signoff`` on a new machine at ``e57579d`` (TopMetal2 pairs 5 um apart), empty build folder and ``HOME``: lane DEF, LEF and Liberty equal lane-r17's; SIGNOFF PASS at both levels, also with ``--release`` (the lane's two runs repeated with the bench of ``604c31a``); every own check passed, TM2.bR 0 markers
     - +0.075 (top)
     - 0
     - +0.101 (fast); flat +0.096
     - 0 at global route
     - clean (590 rules); TM2.bR 0
     - 291,736

Layout pictures: ``mci_lane_placed.png`` (lane-r4), ``mci_lane_routed.png``
(lane-r10), ``mci_top_placed.png`` (top-p1), ``mci_top_cts.png`` (top-r1,
after the clock tree) and ``mci_top_routed.png`` (top-r17).

Records:

* :doc:`lane-r1` lane index budget
* :doc:`lane-r4` lane power grid pitch
* :doc:`lane-r8` lane clock tree, routing and sign-off repairs (lane-r9 is
  the same layout, signed off once the bench's fault path and the SRAM
  wrapper's check were mended)
* :doc:`top-p1` top column width and channel routing
* :doc:`lane-r10` registered lane number, the lane's sign-off for this pass
* :doc:`top-r1` the top's clock tree: column tree, channel trunk and SRAM branch
* :doc:`top-r2` routing the top, its first sign-off runs and the ECO (top-r2,
  top-r3 and top-eco)
* :doc:`top-antenna` diodes behind the gates of the strict antenna count
* :doc:`top-r4` rebuilds from a clean checkout (top-r4, top-r5)
* :doc:`top-r6` SRAM input buffers in the hold ECO, and the top that
  ``make signoff`` builds (top-r6, top-r7, top-r8)
* :doc:`top-r9` the antenna ECO's lane markers, the signed-off top
* :doc:`macro-margin` the macro-margin script on sign-off's parasitics
* :doc:`clock-arrival` the lanes' clock arrival across corners
* :doc:`lane-antenna` antenna closure inside the lane
* :doc:`top-floorplan` SRAM edge buffers and station clock trees (not kept)
* :doc:`top-r10` the closing run: lane-r11 signed off, the top stopped
* :doc:`lane-antenna2` the lane's last antenna misses (3-thread experiment)
* :doc:`lane-r12` the lane of the current flow, signed off with every own check
* :doc:`top-r11` the top's lane-pin diodes as the cause of top-r10's hold
  failure, station trees, SRAM edge buffers, the ECO's fixes, and the
  release run (lane-r13, top-r11)
* :doc:`top-r12` the lanes' clock balanced in the ECO (not kept)
* :doc:`top-p5` the trunk with the same cells and wire to each channel,
  its wire estimate, and the ECO's second round (preview)
* :doc:`top-r13` the closing run of the balanced trunk (lane-r15,
  top-r13) and its repeat (lane-r16, top-r14)
* :doc:`checks` the project's own checks on planted faults
* :doc:`eco1` ECO 1's patched RTL, and release 1.1 rebuilt on a new
  machine at ``14a22ec`` with the same figures
* :doc:`streams` the bench runs of release 1.2's stream, carry-in,
  BIST-restart and format-change mends, failing on release 1.1
* :doc:`top-r15` release 1.2 laid out and signed off (lane-r17, top-r15)
* :doc:`streams-probe` format writes at the tick and a seven-frame gap,
  probed outside the bench
* :doc:`rel12-make` release 1.2 rebuilt and signed off whole by ``make
  signoff`` on a new clone (lane-r18, top-r16), and the extra DRC sets on
  top-r15
* :doc:`top-r17` release 1.3: the top's TopMetal2 pairs 5 um apart for
  TM2.bR, its own check, and the bench faults of ``regs`` and
  ``bist_fault`` (lane-r19, top-r17)

Open items
----------

Release 1.1 is the closing run top-r14 with lane-r16 (commit ``afc2228``).
Release 1.2 is lane-r17 and top-r15 (RTL of ``8c2aa02``): both levels give
SIGNOFF PASS, plain and with ``--release``, and every own check passes
(:doc:`top-r15`). ``make signoff`` on a new clone of ``476230f`` rebuilt
the same layout and passed the same way (:doc:`rel12-make`). Release 1.3
is lane-r19 (lane-r17's layout) and top-r17, with the TopMetal2 pairs
5 um apart: both levels give SIGNOFF PASS, plain and with ``--release``,
every own check passes, and the kit's TM2.bR gives 0 markers
(:doc:`top-r17`).

* SRAM outputs with a heavy load are buffered by the ECO, not in the
  floorplan.
* Input buffers on the north pins are resized by the ECO; the placement
  does not foresee their detours through the column's north end.
* The antenna ECO's mapping of markers to lane inputs is kept.
* Each bus register gets a tie cell of its own for its unused reset pin.
* Mutant survivors that the top cannot reach are listed with their
  reasons in the design review.
* The top's sign-off runs DRC with the main rule set only (590 rules).
  The extra sets run outside it: clean on top-r15 (all 862 rules, 4 h,
  :doc:`rel12-make`), not yet run on top-r17, whose layout differs in
  the TopMetal2 straps and their vias.
* The recommended rules of the kit are checked by an own script for
  TopMetal2 only (TM2.bR). The kit's other recommended rules concern MIM
  capacitors and bipolar devices, which the design does not use. The
  kit's TM2.bR, as written, misses two wide lines side by side, because
  its check is shielded, so the script runs a copy with shielding off.
* The top's setup margin at slow is +0.075 ns (top-r13: +0.199 ns).
* ``tests/checks/bad_inputs.sh`` repeats six lines of its first
  flat-timing case in the second (a shape that ``duplicates`` lists).
* Format writes in line cycles 1,494 to 1,499 of a frame's last line and
  stream gaps of four to seven frames are covered only by a probe outside
  the signed-off bench, which passes (:doc:`streams-probe`).
* The bench's vector-ready rule for a late block row's read-out fails a
  ``vec_ready`` of 1 while the stream is still in an earlier block row,
  which the interface allows. No bench run has the stream that far
  behind, so the rule has not fired.
* ``scripts/strict_antenna.sh`` counts the rules in its report with every
  ``category`` element, so the total that it prints is too high when
  markers are present. Its verdict counts markers and is not affected.
