top-r9: the antenna ECO with lane markers mapped to their inputs
================================================================

The strict antenna count on top-r6 (:doc:`top-r6`) showed two faults in
the antenna ECO's reading of the markers. Four markers are the lane's own
gates, which the top's report gives in the lane's coordinates, and the ECO
put 21 diodes on ``u_vrow1``'s inputs for them. For a marker inside a
lane the ECO took the nearest lane input, which was the wrong net for
``ret_in[2]`` of ``u_lane1`` and ``u_lane2`` and for ``fwd_in[172]`` of
``u_lane2``.

Change (commit ``4902b0a``)
---------------------------

* ``make top-antenna-eco`` also runs the strict count on the lane's GDS
  alone, and the ECO leaves out every marker that it reports.
* ``flow/top/lane_gates.py`` lists the cells on each lane input net from
  the lane's final DEF. For a marker inside a lane, the ECO takes the
  input whose cell holds the marker.

Run
---

top-r9 continued top-r7's clone at commit ``4902b0a`` from the antenna ECO
on (``make -o lane-signoff -o top-eco signoff``). The stages before it
are top-r7's, which a clean ``make signoff`` built; the hold ECO script
changed after them only in a comment.

* Strict count on the hold ECO's GDS: 25 marked gates, as on top-r6 (1,373
  s). On the lane's GDS alone: 4 gates.
* Antenna ECO: 8 markers left out as the lane's own, 16 diodes on 15 nets
  (40 on 38 on top-r6). The lane inputs got ``u_lane1/ret_in[2]``,
  ``u_lane2/ret_in[2]`` and ``u_lane2/fwd_in[172]``. 0 router violations.
* 16,151 placed cells, 298,055 um2 of cells.

.. code-block:: text

   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: top-r9 sign-off
   :header-rows: 1

   * - Check
     - slow
     - typ
     - fast
   * - Setup, func and bist (ns)
     - +0.641
     - +2.374
     - +3.260
   * - Setup, shift (ns)
     - +17.693
     - +18.515
     - +18.974
   * - Hold, every mode (ns)
     - +0.226
     - +0.167
     - +0.069 (output ``swb_out_data[149]``), +0.071 (input ``vec_data[27]``)
   * - Port skew, func (ns, limit 0.5)
     - 0.426
     - 0.287
     - 0.253
   * - Worst SRAM input slew (ns)
     - 0.447 (limit 0.5952)
     - 0.341 (limit 0.476)
     - 0.282 (limit 0.38)

Clock slew 138.2 ps at typ (limit 150). IR drop 0.148% (VSS, 1.78 mV) and
0.135% (VDD) at 216.8 mW. DRC: 0 markers, 590 rules of the main set.
LVS: 220,401 instances compared, clean. Antennas 0. Coverage 99.2% of
lines and 98.9% of branches; mutants 96.7% all and 90.0% control.

The own checks in the same ``make signoff`` passed: flat timing with the
figures of top-r6 (setup +0.565 slow and +3.262 fast, hold +0.283 slow
and +0.070 fast, shift setup +17.521 and +18.904), scan shift through 16
chains of 1,099 to 1,102 flops, macro margin top 3.471 ns and lane
1.015 ns, ``EDGE_MIN_AREA``, ``RESET_SIM``, ``HANDOFF`` and ``BAD_INPUTS``.

Strict antenna count
--------------------

``make top-antenna`` on top-r9's GDS (1,100 s) still fails with the same
7 nets, at the ratios of top-r6 except ``u_lane2``'s east-edge input
(211.5, was 213.7):

.. code-block:: text

   (4056.14, 700.39)  417.5   Metal3 406.9   u_lane2, fwd_in[172]
   (3994.54, 626.39)  211.5   Metal3 204.0   u_lane1, ret_in[2]
   (5633.42, 626.39)  211.5   Metal3 204.0   u_lane2, ret_in[2]
   (379.1 to 404.6, 912.0 to 918.9)  206.6 to 230.7   the lane's own, four gates

The diodes on the right lane inputs did not clear them. The router joins
the top's diodes to these nets only above Metal3, so at Metal3 the gate
sees the lane's wire and the top's Metal3 without a diode. Next: a buffer
beside each such lane input at the top, so that the top adds only a short
stub to the lane's own wire, which the lane's GDS alone passes with.
