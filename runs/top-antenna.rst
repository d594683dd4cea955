top-antenna: diodes behind the gates of the strict antenna count
================================================================

Sign-off's antenna check passes the top with 0 violations, but it reads
the lanes through their abstract, which has no gate areas, and it counts
a diode anywhere on a net. ``scripts/strict_antenna.sh`` runs the kit's
antenna deck with each diode counted only on the part of the net that
reaches it at each layer. On top-eco it marked 18 gates on 9 nets, with
cumulative ratios of 200.2 to 230.7 against the limit of 200 (Ant.b):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Gate
     - Input
     - top-eco
     - top-antenna
   * - ``hold7659`` (north bus input)
     - ``swb_in_data[201]``
     - 203.3
     - cleared
   * - ``hold7809`` (north bus input)
     - ``swb_in_data[136]``
     - 203.2
     - cleared
   * - ``u_swb0_station.data_out[33]``
     - ``D``, ``SCD``
     - 200.2
     - cleared
   * - ``u_vrow3`` column control
     - an SRAM data input near ``A_DIN[32]``
     - 204.1
     - cleared
   * - ``u_vrow1`` decoder, four gates
     - not identified
     - 206.6, 213.4, 222.2, 230.7
     - unchanged
   * - ``hold12723`` inside ``u_lane2``
     - ``ret_in[2]``
     - 213.5
     - unchanged

The antenna ECO (``flow/top/eco_antenna.tcl``, ``make top-antenna-eco``)
reads the marked gates from the check's report and puts an
``sg13g2_antennanp`` beside each input behind them. It takes the nearest
input of a standard cell or lane, and every input within 12 um along the
pin edge of an SRAM. On top-eco it placed 36 diodes on 35 nets, moved no
other cell, rerouted those nets with 0 router violations and 0 antenna
violations, and took 5 minutes at 4 threads, then 3 minutes for the final
stages.

Four of the nine nets were cleared. Two guesses were wrong. The gate in
``u_lane2`` hangs on ``ret_in[2]``, as the lane's own database shows,
while the ECO took the nearer ``ret_in[0]`` and ``ret_in[1]``. The four
gates in ``u_vrow1`` keep exactly the same ratios, so their nets are not
among the 14 SRAM inputs that received a diode. Two of the marker
polygons there lie below the SRAM's outline, where the GDS holds no gate,
so the marker positions inside that mirrored SRAM cannot be taken as the
gates' places. Cropped copies of the layout around each SRAM were no help
either, because cropping cuts the drivers off and marks every cut net.

Correction (top-r6 record): the four markers at ``u_vrow1`` are inside
the lane. The strict count on the lane's GDS alone marks four gates with
the same ratios at the same coordinates, which the top's report gives in
the lane's own coordinates. They are not ``u_vrow1`` gates, and the
diodes that the ECO put on ``u_vrow1``'s inputs for them cannot help.

The strict count on top-antenna (``make top-antenna``, 19 minutes at 3
threads):

.. code-block:: text

   strict_antenna: Ant.b_Metal3: 8 marker(s)
   strict_antenna: Ant.b_Metal4: 10 marker(s)
   ...
   strict_antenna: 79 rules, 48 markers
   STRICT_ANTENNA FAIL

Sign-off
--------

``signoff run signoff/mci_top.toml --record`` on top-antenna, after the
lane's sign-off had been run again on the frozen RTL, gave SIGNOFF PASS
with 30 checks passed:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mode
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - setup, func and bist
     - +0.621
     - +2.357
     - +3.259
   * - setup, shift
     - +17.695
     - +18.516
     - +18.975
   * - hold, every mode
     - +0.221
     - +0.158
     - +0.015

The worst hold at the fast corner is the input ``ref_next_data[6]`` into
``u_ref_dist.u_next.data_q[6]``. Port skew is 0.469 ns at slow against
0.5, clock slew 139 ps at typ against 150, static drop 0.15% at 216.8 mW.
DRC ran the main rule set (590 rules) with 0 markers, and LVS compared
220,148 instances. The earlier run of the lane's sign-off predated the
frozen RTL, which the levels check reported on top-eco.

Open: five nets above 200 in the strict count (206.6 to 230.7). The ECO
should look up a lane gate's input in the lane's database, and the SRAM
nets need a net trace from the gate through the SRAM's own wiring.
