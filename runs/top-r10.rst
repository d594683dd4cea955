top-r10: closing run, lane-r11 signed off and the top stopped in global routing
=================================================================================

This run was meant to rebuild both levels from a clean checkout with the
lane's antenna work, the macro-margin script on sign-off's parasitics and
the hand-off views, and to sign both off. The lane (lane-r11) was rebuilt
and signed off. The top did not get past global routing with the new
lane, in three attempts, so no top was signed off, and the release runs
and most own checks of the top were not run.

Run
---

``make signoff HANDOFF_RUN="lane-r11, top-r10"`` ran in a new clone at
commit ``5fdbedd``, with an empty build folder and an empty ``HOME``. The
lane was built to GDS and views in 34 minutes. Its sign-off then ran beside
the top's flow.

lane-r11
--------

The lane's ``6_final.def`` has the same checksum as the lane of
:doc:`lane-antenna`, which was built piece by piece, so lane-r11 is that
layout rebuilt from nothing.

.. code-block:: text

   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: The lane before and after its antenna work
   :header-rows: 1

   * - Figure
     - lane-r10
     - lane-r11
   * - Setup, slow / typ / fast (ns)
     - +0.552 / +2.70 / +3.41
     - +0.402 / +2.852 / +3.496
   * - Hold, slow / typ / fast (ns)
     - +0.322 / +0.157 / +0.068
     - +0.342 / +0.174 / +0.080
   * - Placed cells, cell area (um2)
     - 30,111, 510,262
     - 30,462, 512,151
   * - Die area (um2, goal at most 1,950,000)
     - 1,940,049
     - 1,940,049
   * - Strict antenna count on the lane's GDS
     - 4 gates, 206.6 to 230.7
     - 1 gate, 200.68
   * - Input diodes joined through Metal3 or below
     - no input diodes
     - 338 of 408
   * - Macro margin (``scripts/macro_margin.sh lane``, limit 0.5 ns)
     - 0.552 ns
     - 0.402 ns, fails

The lane's own checks on lane-r11 (``make -k reset-sim lane-check
lane-scan lane-margin lane-diodes lane-antenna`` in the same clone):

.. code-block:: text

   RESET_SIM PASS
   SCAN_SHIFT_SIM PASS
   macro_margin: u_bank_ne.g_size.u_sram.u_macro  A_WEN/A_REN/A_MEN  3  0  0.402 FAIL
   diode_joins: 408 inputs checked, 70 without a diode joined through Metal3 or below
   DIODE_JOINS FAIL
   strict_antenna: 39 rules, 8 markers

The floorplan check passed every item. The 70 inputs whose diode is joined
only through Metal4 or Metal5 all start with a hold buffer (``hold12960``
and the like) that repair after global routing put at the head of the
input, after the diodes had been placed beside the first gates. The
macro-margin path is the one that bound lane-r10, ``lane_id_q[0]`` to
``u_bank_ne`` ``A_MEN``; cells moved to make room for the diodes cost it
0.15 ns, and the flow's setup repair, which sees the lighter extraction,
left it there.

The top
-------

**Attempt 1 (commit 5fdbedd).** Global placement ran to its limit:

.. code-block:: text

   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.
   [INFO RSZ-0034] Found 7400 slew violations.
   [INFO RSZ-0038] Inserted 26322 buffers in 7093 nets.

Its overflow followed top-r9's exactly down to 0.29 at iteration 300 and
then rose to 0.3 to 0.6. top-r9 had diverged at the same point, but there
the placer caught it and went back to its snapshot at 0.194. The lane's
new views (input capacitance about twice lane-r10's, from the diodes) were
the only change at this level. Two probes on the same floorplan showed
that the oscillation does not depend on timing-driven placement
(``GPL_TIMING_DRIVEN=0``: overflow 0.64 at iteration 2,190) and that a
target of 0.2 is not reached either (0.52 at iteration 2,960). With a
target of 0.3 the placer stopped in 38 s, repair after placement inserted
45 buffers, and detailed placement moved cells 5.7 um on average and
363.8 um at most (top-r9: 4.1 and 594.9 um). The attempt was stopped, and
``GLOBAL_PLACEMENT_ARGS = -overflow 0.3`` went into the top's configuration
(commit ``c21a6ab``). The top was then rebuilt in the same clone from an
empty top build folder.

**Attempt 2 (commit c21a6ab).** Setup after the clock tree was +0.263 ns
(top-r9: +0.386 ns). Global routing kept one gcell over after its 30 rounds,
on Metal4 in channel c1 at (2376, 619) um, where the through bus
``swb_data[448]`` to ``[482]`` and ``chan_clk_mid_1`` cross:

.. code-block:: text

   Metal4          299684         49601           16.55%             0 /  1 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

Its overflow fell from 727 after 5 rounds to 6 after 25 and 1 after 30, so
the top got 80 rounds (commit ``dcbec8f``).

**Attempt 3 (commit dcbec8f).** Global routing cleared its overflow after
48 rounds. The flow's repair after global routing then found 243 endpoints
with hold violations, the worst -0.226 ns at ``u_swb1_exit.data_out``,
and inserted 890 hold buffers, against 118 endpoints and 118 buffers on
top-r9. Detailed placement could not place three of them:

.. code-block:: text

   [INFO DPL-0035]  tails_1_clk_delay_3
   [INFO DPL-0035]  tails_1_clk_delay_4
   [INFO DPL-0035]  hold7899
   [ERROR DPL-0036] Detailed placement failed.

The run was stopped there. The hold misses lie on the registers of bus
station 1, whose gated clock tree the tree builder puts 500 to 700 um
away from them (:doc:`top-floorplan`). The top built in
:doc:`top-floorplan` failed at the same registers after global routing
(-2.543 ns), so the station trees are the first thing to fix.

Script merge checked on the way
-------------------------------

Before the antenna work, the lane's flow was moved onto the clock-lead,
timing-report and view scripts of ``flow/common``. The lane built from an
empty folder at that commit (``035c704``) had the same ``6_final.odb``,
``6_final.def``, ``6_final.v``, LEF and three Liberty views as lane-r10,
by checksum. Its GDS was not compared, since a GDS carries the time it
was written.

Not run
-------

The top's hold and antenna ECOs, its sign-off, the release runs of both
levels (the lane's release run was started by hand afterwards), flat
timing, the top's scan, margin and edge checks, ``make handoff``, ``make
checks-bad`` and the strict count on the top. ``make checks-bad`` passed
separately on the lane-r10 and top-r9 results at commit ``dcbec8f`` (9 of
9, :doc:`checks`).
