lane-antenna2: the lane's last antenna misses
=============================================

Run lane-antenna left two antenna misses in the lane. The strict count
(``scripts/strict_antenna.sh``) marked one gate at 200.68, and 70 of the
408 lane inputs joined their diode only through Metal4 or Metal5, so
``make lane-antenna`` and ``make lane-diodes`` failed. This run changes
the lane's routing hooks and restarts lane-antenna's build from the clock
tree. Global routing, detailed routing, fill, the final report, the GDS
and the views were run again with the do- targets, at 3 threads instead
of the 6 that ``flow/lane/config.mk`` sets, because another build shared
the machine. Treat this run as an experiment to judge the fix. A rebuild
at 6 threads can route differently, and sign-off was not run.

Cause
-----

The marked gate is ``output4043/A`` (``sg13g2_buf_1``) on ``net4042``,
at Metal4. OpenROAD's checker gives that net 199.96 against its limit of
200, and the strict count, which reads the drawn gate areas, gives it
200.68. The hook after detailed routing ran ``repair_antennas
-ratio_margin 5``, which does not apply the margin to the cumulative
ratio, so it found nothing to repair:

.. code-block:: text

   Pin:   output4043/A (sg13g2_buf_1)
     Layer: Metal4
       Cumulative area ratio:  199.96
       Required ratio:  200.00 (Cumulative area)

The input diodes were placed beside their gates before global routing
and then left free. Repair at global routing inserts 39 hold buffers and
legalises with moves of up to 50 um, so many gates and diodes were pulled
apart. On lane-antenna's database after global routing, 192 of the 408
input diodes touched no gate of their net.

Fix
---

``flow/lane/input_diodes.tcl`` now holds the diode placement as procs,
which the three routing hooks share.

* Before global routing (``flow/lane/pre_global_route.tcl``), the diodes
  are placed as before, and the input gates and their diodes stay
  ``LOCKED`` through global routing's repair.
* After global routing (new ``flow/lane/post_global_route.tcl``), every
  input diode that no longer touches a gate of its net is moved beside
  that gate, with the gates and diodes
  still locked while the cells it covers are legalised. The nets are
  rerouted incrementally. Then the gates and diodes are freed.
* After detailed routing (``flow/lane/post_detail_route.tcl``), the hook
  reads ``check_antennas -verbose`` and takes every net whose partial or
  cumulative ratio on any layer is at or above 95% of its limit. A diode
  is put in the nearest free site beside each gate of those nets, so no
  other cell moves. Global routing is updated incrementally, detailed
  routing runs again, and the check is repeated. The margin of 5% covers
  the 0.36% by which the strict count read ``net4042`` above the checker.

The lock must be freed after global routing, so
``flow/lane/pre_global_route.tcl`` stops the run unless
``POST_GLOBAL_ROUTE_TCL`` names ``flow/lane/post_global_route.tcl``. That
guard was seen to stop on an unset and on a wrong path and to pass the
right one. ``flow/lane/config.mk`` needs this line beside the other route
hooks:

.. code-block:: make

   export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/post_global_route.tcl

In this run the variable was given on the make command line.

The hooks wrote these lines:

.. code-block:: text

   input_diodes: 408 diodes beside the input gates, 21 unread inputs left out (...)
   [INFO RSZ-0032] Inserted 39 hold buffers.
   input_diodes: 36 input diodes apart from their gates after repair
   input_diodes: 36 input diodes moved beside their gates
   antenna margin: net9513 at 196.48 of 200.00, Cumulative area
   antenna margin: net4042 at 198.63 of 200.00, Cumulative area
   antenna margin: 2 nets at 95% of their limit or above
   input_diodes: margin_diode_3 beside output4043/A on net4042
   antenna margin: 5 diodes added
   [INFO DRT-0199]   Number of violations = 0.
   antenna margin: 0 nets left at 95% of their limit or above ()

``net9513`` runs to ``A_DIN[61]`` of ``u_bank_po`` and ``u_bank_pe``,
and ``net4042`` has three gates, so the two nets received five diodes.
After the second detailed route the checker counts the new diode on
``net4042`` from Metal2 up, and ``output4043/A`` reads 141.2 at Metal3
against a limit of 133,572.

Results
-------

The lane-antenna column comes from that record and from its build
(``diode_joins.py`` and the timing script were run again on its saved
DEF, database and SPEF). The lane-antenna2 column comes from this run's
``build/flow_lane`` and ``build/views``. The strict count ran with
``STRICT_ANTENNA_THREADS=2`` (583 s). Timing is the flow's own:
``6_finish.rpt``, and ``report_checks -scenes`` on ``6_final.odb`` with
the flow's ``6_final.spef`` for each corner, the ``core_clk`` group.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-antenna (6 threads)
     - lane-antenna2 (3 threads)
   * - Strict count on the lane's GDS
     - 8 markers, 1 gate, 200.68
     - 0 markers
   * - Inputs whose diode joins through Metal2 / Metal3 / Metal4 / Metal5
     - 197 / 141 / 49 / 21
     - 288 / 120 / 0 / 0
   * - ``make lane-diodes``
     - FAIL (70 inputs)
     - PASS
   * - Diodes: input / global route / detailed route / margin / all
     - 408 / 30 / 3 / 0 / 441
     - 408 / 30 / 5 / 5 / 448
   * - Input diodes moved after global routing's repair
     - none
     - 36
   * - Router violations, check_antennas
     - 0, 0
     - 0, 0
   * - Design area (``6_report.log``)
     - 1,567,935 um2
     - 1,567,973 um2
   * - Setup slow / fast, flow (ns)
     - +0.880 / +3.327
     - +0.992 / +3.331
   * - Hold slow / fast, flow (ns)
     - +0.319 / +0.084
     - +0.314 / +0.082

The flow's setup and hold are met at both corners. Setup's worst path at
the slow corner is the same as before, from ``lane_id_q[0]`` to
``u_bank_ne``, and it gained 0.11 ns. Hold at the fast corner lost 2 ps.
On lane-antenna, sign-off read this path at +0.402 ns and fast hold at
+0.080 ns. Sign-off was not run on this layout.

.. code-block:: text

   strict_antenna: deck ran in 583 s
   strict_antenna: 31 rules, 0 markers
   STRICT_ANTENNA PASS

   diode_joins: 288 inputs join their diode through Metal2 at most
   diode_joins: 120 inputs join their diode through Metal3 at most
   diode_joins: 408 inputs checked, 0 without a diode joined through Metal3 or below
   DIODE_JOINS PASS

Open
----

* This run was made at 3 threads from lane-antenna's clock-tree
  database. A clean ``make lane-views`` at 6 threads with the new
  ``config.mk`` line, then ``make lane-antenna``, ``make lane-diodes`` and
  the lane's sign-off, has not been run. Its routing can differ, so the
  margin hook may find other nets.
* Sign-off was not run, so its timing, DRC, LVS and antenna figures for
  this layout are not known.
* The top was not rebuilt with the new lane views.
