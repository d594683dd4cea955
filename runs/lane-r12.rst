lane-r12: the lane's antenna closure rebuilt at the pinned thread count
=======================================================================

lane-antenna2 closed the lane's last two antenna misses on a build at 3
threads that restarted from the clock tree. This run rebuilds the lane
from an empty build folder at the pinned 6 threads, with that flow, and
signs it off.

Change (commit ``38342dd``)
---------------------------

* The hooks of :doc:`lane-antenna2`: the input gates and their diodes stay
  locked through global routing's repair, a hook after it moves every
  diode left apart back beside its gate and frees them, and the hook after
  detailed routing puts a diode beside each gate of every net at 95% of
  its antenna limit or above.
* ``flow/lane/config.mk`` names the hook after global routing
  (``POST_GLOBAL_ROUTE_TCL``), which the hook before it requires.

Run
---

A new clone at ``38342dd`` with an empty build folder and an empty
``HOME`` ran ``make lane-views``, and then side by side ``make
lane-signoff`` and ``make lane-margin``, ``make lane-release``, and ``make
-k lane-diodes lane-check lane-scan lane-antenna``. The lane took 33
minutes to GDS and views.

.. code-block:: text

   input_diodes: 36 input diodes apart from their gates after repair
   input_diodes: 36 input diodes moved beside their gates
   input_diodes: margin_diode_3 beside output4043/A on net4042
   antenna margin: 5 diodes added
   antenna margin: 0 nets left at 95% of their limit or above ()
   diode_joins: 408 inputs checked, 0 without a diode joined through Metal3 or below
   DIODE_JOINS PASS
   strict_antenna: 31 rules, 0 markers
   STRICT_ANTENNA PASS
   MACRO_MARGIN_MODE func PASS worst 0.530 parasitics sign-off slow (lane.spef)
   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The last two lines are the sign-off run (with ``--record``, which renewed
``runs/signoff.csv``) and the release run (``signoff run --release``).

.. list-table:: The lane through its antenna work
   :header-rows: 1

   * - Figure
     - lane-r10
     - lane-r11
     - lane-r12
   * - Setup, slow / typ / fast (ns)
     - +0.552 / +2.70 / +3.41
     - +0.402 / +2.852 / +3.496
     - +0.530 / +2.835 / +3.487
   * - Hold, slow / typ / fast (ns)
     - +0.322 / +0.157 / +0.068
     - +0.342 / +0.174 / +0.080
     - +0.344 / +0.171 / +0.078
   * - Strict antenna count on the lane's GDS
     - 4 gates, 206.6 to 230.7
     - 1 gate, 200.68
     - 0
   * - Input diodes joined through Metal3 or below
     - no input diodes
     - 338 of 408
     - 408 of 408
   * - Diodes in all
     - 88
     - 441
     - 448
   * - Macro margin (limit 0.5 ns)
     - 0.552 ns
     - 0.402 ns
     - 0.530 ns
   * - Placed cells, cell area (um2)
     - 30,111, 510,262
     - 30,462, 512,151
     - 30,469, 512,189
   * - Power, IR drop
     - 46.1 mW, 0.04%
     - 46.1 mW, 0.04%
     - 46.1 mW, 0.04% (0.5 mV)
   * - Release run
     - not run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

The floorplan check passed 29 of 29 items and the scan shift simulation
passed on all four chains. Clock slew is 38.7 ps and port skew 0.118 ns.
The worst setup path at the slow corner is still ``lane_id_q[0]`` to
``u_bank_ne`` ``A_MEN``.

Not run
-------

No top was built with this lane, so the lane's inputs in the assembled
GDS, flat timing with it and the top's strict count are not checked.
