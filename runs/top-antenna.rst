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

The strict count on top-antenna (``make top-antenna``, 19 minutes at 3
threads):

.. code-block:: text

   strict_antenna: Ant.b_Metal3: 8 marker(s)
   strict_antenna: Ant.b_Metal4: 10 marker(s)
   ...
   strict_antenna: 79 rules, 48 markers
   STRICT_ANTENNA FAIL

Open: five nets above 200 in the strict count (206.6 to 230.7). The ECO
should look up a lane gate's input in the lane's database, and the SRAM
nets need a net trace from the gate through the SRAM's own wiring.
