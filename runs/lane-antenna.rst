lane-antenna: antenna closure inside the lane
=============================================

The strict antenna count (``scripts/strict_antenna.sh``, the kit's deck
with each diode counted only where the net reaches it) marked four gates
on the lane's GDS alone in lane-r10, and three lane inputs on the assembled
top in top-r9. The lane's own check_antennas and sign-off's antenna check
passed all of them. This run repairs the lane's four at their cause, puts
a diode on every lane input inside the lane, and writes each pin's antenna
data into the lane's abstract. The lane was rebuilt from synthesis with
the flow of this record and signed off as run lane-antenna. Synthesis to
the clock tree ran once with ``make lane-views``. Global routing and then
detailed routing were restarted with the do- targets when their hooks
changed, so a single clean ``make lane-views`` of the final flow was not
run.

Cause
-----

All four gates are address inputs of the bank ``u_bank_pe``, 39 to 46 um
inside the macro. Each is driven by a repeater of the lane (``wire*``)
whose wire reaches the pin on Metal3 or Metal4 and joins the driver only
higher up, so nothing protects the gate at the marked layer.

.. list-table::
   :header-rows: 1

   * - Pin of ``u_bank_pe``
     - Net (lane-r10)
     - Marked layer
     - Lane's own ratio (check_antennas)
     - Bank's own ratio (``ANTENNAMAXAREACAR``)
     - Strict count
   * - ``A_ADDR[6]``
     - ``net11726``
     - Metal3
     - 174.9
     - 55.4
     - 230.7
   * - ``A_ADDR[7]``
     - ``net11729``
     - Metal3
     - 159.1
     - 62.7
     - 222.2
   * - ``A_ADDR[5]``
     - ``net11730``
     - Metal3
     - 142.9
     - 70.2
     - 213.4
   * - ``A_ADDR[9]``
     - ``net11725``
     - Metal4
     - 144.3
     - 62.0
     - 206.6

The SRAM LEF gives these pins their gate area (0.20085 um2) and the bank's
own cumulative ratio, and the strict count is the sum of the two columns
before it. OpenROAD's antenna checker reads the gate area but leaves
``ANTENNAMAXAREACAR`` out, so it judges only the lane's wire against 200:

.. code-block:: text

   Pin:   u_bank_pe.g_size.u_sram.u_macro/A_ADDR[6] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     Layer: Metal3
       Cumulative area ratio:  174.88
       Required ratio:  200.00 (Cumulative area)

Fix
---

The lane flow now reads a run-time copy of the SRAM LEF, written into
``build/flow_lane/views`` by ``flow/lane/sram_lef.py``. Each input pin's
gate area is scaled by (200 - 10 - car) / 200, where car is the pin's
largest ``ANTENNAMAXAREACAR``. The checker then holds the lane's wire to
190 - car, so the bank's metal is counted and 10 is left for the deck's
gate areas, which read about 0.5% smaller than the LEF's. All 286 input
pins of the bank are scaled (for example 0.20085 to 0.1809 um2 on
``A_ADDR[0]``). The pins' geometry and every other LEF statement are
unchanged, and no kit file is copied into the repository.

A hook before global routing (``flow/lane/input_diodes.tcl``, sourced by
``flow/lane/pre_global_route.tcl``) puts an ``sg13g2_antennanp`` beside
every gate that a lane input drives. It first pads each such gate by the
diode's width on its right and legalises, since the gates at the pins
stand shoulder to shoulder, then places the diode in the gap and legalises
again with the gates and diodes locked. On a first rebuild without the
padding the diodes landed up to 6 rows from their gates. Every input whose
diode was then joined only above Metal3 had its diode more than 10 um from
the gate. The clock
input is left out, because it drives only the tree's root buffers, and so
are the 21 inputs that no gate reads (``ret_in[60]`` to ``ret_in[79]`` and
``test_mode``). Every other input drives exactly one gate, so the hook
adds 408 diodes.

A hook after detailed routing (``flow/lane/post_detail_route.tcl``) runs
``repair_antennas -ratio_margin 5`` once more. It found no net on this
run, so it changed nothing (see the open items).

``flow/lane/views.sh`` now calls ``flow/lane/antenna_lef.py`` on the
abstract that ``write_abstract_lef`` writes. For every signal pin it adds
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` by layer (the
net's routed wire and vias in the lane, and the pin shape), the
``ANTENNADIFFAREA`` of every cell pin on the net and the
``ANTENNAGATEAREA`` of every cell input on it. Then ``views.sh`` stops if
any non-supply pin has no antenna line. That check failed on lane-r10's
abstract (``views: pin test_mode has no antenna data``), and it passes on
the new one (873 signal pins). For example:

.. code-block:: text

   PIN fwd_in[172]
     ANTENNAPARTIALMETALAREA 0.7120 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 2.2760 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
     ANTENNAPARTIALCUTAREA 0.1083 LAYER Via2 ;
     ANTENNADIFFAREA 2.0154 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1092 ;

The gate areas of the bank's pins come from the scaled copy, so they are
smaller than the kit's. This errs on the safe side for the top, and no
lane pin reaches a bank pin directly on this layout.

Checks
------

``make lane-antenna`` runs the strict count on ``build/views/mci_lane.gds``
in its own folder (``build/scripts/antenna_lane_check``) and fails on any
marker. ``make lane-signoff`` runs it before sign-off, so ``make signoff``
stops on a lane antenna.

``make lane-diodes`` runs ``flow/lane/diode_joins.py`` on the routed DEF.
For each input it finds the lowest metal through which the gate reaches a
diode, and it fails where that is above ``--highest`` (Metal3 by default,
the layer of the lane's pins). The top's wire joins a lane input on
Metal3, so a diode joined through Metal3 or below guards every layer of the
top's wire, while below Metal3 the gate sees only its own short stub. On
lane-r10 it failed, since only 51 inputs had a diode there (from the flow's
repair) and 358 had none joined through Metal3 or below. Its tests in
``tests/checks/test_diode_joins.py`` show it passing a Metal2 and a Metal3
join and failing a Metal4 join, an input without a diode and a missing
DEF.

Results
-------

The figures come from the strict count and the sign-off run on
``build/flow_lane`` of this record (lane-antenna), and from lane-r10's
sign-off and strict count.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r10
     - lane-antenna
   * - Strict count on the lane's GDS
     - 38 markers, 4 gates, 206.6 to 230.7
     - 8 markers, 1 gate, 200.7
   * - Flow's antenna violations after global routing (first round)
     - 75
     - 25
   * - Diodes: input / global route / detailed route / all
     - 0 / 81 / 7 / 88
     - 408 / 30 / 3 / 441
   * - Inputs whose diode joins through Metal2 / Metal3 / Metal4 / Metal5
     - no input diodes
     - 197 / 141 / 49 / 21
   * - Placed cells / cell area (um2)
     - 30,111 / 510,262
     - 30,462 / 512,151
   * - Setup slow / typ / fast (ns)
     - +0.552 / +2.70 / +3.41
     - +0.402 / +2.85 / +3.50
   * - Hold slow / typ / fast (ns)
     - +0.322 / +0.157 / +0.068
     - +0.342 / +0.174 / +0.080
   * - Macro margin, functional (``scripts/macro_margin.sh lane``)
     - 1.015 ns
     - 0.880 ns
   * - Power, IR drop
     - 46.1 mW, 0.04%
     - 46.1 mW, 0.04%
   * - Sign-off's antenna, DRC, LVS, router violations
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)

The worst setup path at the slow corner is the same as on lane-r10, from
``lane_id_q[0]`` to ``A_MEN`` of ``u_bank_ne``, and it lost 0.150 ns to the
moved cells near the pins. Setup and hold pass at every corner. DRC ran
without the density deck, as on lane-r10. The sign-off run was made with
``--record``, as ``make lane-signoff`` does, and wrote the new figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 90 s
   PASS  drc          3 of 3 items passed, 2324 s
           note: density was not checked
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The four bank inputs are now clear. The flow's repair found them at
global routing and put a diode on each. The one marker left is a lane
net, not a bank pin:

.. code-block:: text

   Ant.b_Metal4  (1590.78, 563.98 to 566.40)  sum_m1_m4 200.68  m3 197.82
   output4043/A (sg13g2_buf_1) on net4042, driven by u_link.fwd_out[153]$_DFF_PN0_/Q
   check_antennas on the same net: Metal4 cumulative 199.96, required 200.00

The earlier rebuild of this record's flow without the padding and the
margin hook had a different single marker, at 200.1. Both are nets that
the checker puts just below 200 and the deck just above it.

The top's three marked inputs (``fwd_in[172]``, ``ret_in[2]``) now have a
diode beside their gate in the lane, joined on Metal2.

Open
----

* The strict count still marks one gate at 200.68, so ``make lane-antenna``
  and with it ``make lane-signoff`` fail on this layout. The margin hook
  did not catch it. ``repair_antennas -ratio_margin 5`` after detailed
  routing reported no violation although the checker gives this net 199.96,
  so the margin does not seem to apply to the cumulative ratio after
  detailed routing. A diode on ``net4042`` beside ``output4043`` would
  clear it.
* 70 inputs join their diode only through Metal4 or Metal5, so
  ``make lane-diodes`` fails. In these the diode no longer abuts the gate:
  repair at global routing (39 hold buffers, then legalisation with a
  largest move of 50.8 um) moved the unlocked gates and diodes apart. A
  trial that kept the gates and diodes locked until after global routing
  left 368 of 408 diodes abutting their gates after global routing, against
  208 on this layout. It was not routed, so that change is not in the flow.
* The top was not rebuilt with the new lane abstract. Its repair now sees
  the lanes' gate and diffusion areas, and the top's sign-off reads the same
  LEF, so the top's antenna figures can move.
