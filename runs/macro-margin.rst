Macro margin on sign-off's parasitics
=====================================

``scripts/macro_margin.sh`` checks the specification's 0.5 ns setup
margin on every functional path into or out of an SRAM, at the slow
corner, in modes ``func`` and ``bist``. It now times each level with the
inputs of that level's sign-off run, so its slack on a path is sign-off's
slack on the same path. The figures below come from lane-r10 and top-r9
(the signed-off build), timed again by the script on this branch.

Cause
-----

Until now the script read the flow's own extraction (``6_final.spef``,
``*C_UNIT 1 PF``). Sign-off's slow corner scales the nominal rules
by 1.12 (``*C_UNIT 1.12 PF``), so the flow's SPEF is about 11% lighter. On lane-r10 it gave 1.015 ns on the path from
``lane_id_q[0]`` to ``u_bank_ne`` ``A_MEN``, on which sign-off gives
0.552 ns. The script also read the SPEF only ahead of the SDC, where
sign-off reads it again after the SDC, and it fell back to OpenRCX or to
placement estimates when no SPEF was given. How much of the 0.463 ns
difference each of these caused was not measured apart.

Fix
---

The script reads what sign-off's timing session reads
(``build/signoff/mci_LEVEL/timing/MODE/slow_1p08V_125C/sta.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - Source
   * - Layout
     - ``build/signoff/mci_LEVEL/layout/final.odb``. A ``--db`` that
       differs from it byte for byte stops the script.
   * - Parasitics
     - ``build/signoff/mci_LEVEL/parasitics/slow_1p08V_125C.spef``, read
       before the SDC and again after it. A missing file stops the
       script with ``sign-off's slow-corner SPEF ... is missing``.
   * - Cells
     - ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
   * - SRAMs
     - sign-off's mended copies under ``build/signoff/mci_LEVEL/liberty/``
       (the platform's file where sign-off wrote none)
   * - Lane (top only)
     - ``build/views/mci_lane_slow.lib``, as ``signoff/mci_top.toml`` names
   * - Constraints
     - ``constraints/mci_LEVEL_MODE.sdc``, sourced from the project's
       root with ``SIGNOFF_CORNER``, ``SIGNOFF_ROLE`` and ``SIGNOFF_MODE``
       set and ``clock_tree_built`` at 1, then propagated clocks and
       on-chip variation. The SDC sets the 5% derates and the 0.3 ns setup
       uncertainty, and the script checks the derates.

``make lane-margin`` and ``make top-margin`` call it as before.

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 12 26

   * - Level
     - Worst macro path (func, slow)
     - Script (ns)
     - Sign-off (ns)
     - Sign-off line
   * - lane
     - ``lane_id_q[0]$_DFF_P_/Q`` to
       ``u_bank_ne.g_size.u_sram.u_macro/A_MEN``
     - 0.552
     - 0.552051
     - ``report.json`` item ``setup/func/slow_1p08V_125C``, and
       ``setup.rpt`` line 384 (``0.5521 slack (MET)``)
   * - top
     - ``u_vec_buffer.write_valid$_DFF_PN0_/Q`` to
       ``u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[2]``
     - 3.248
     - 3.248172
     - ``sta.tsv`` row ``slack max setup 0 3.248172``

The sign-off lines are in ``build/signoff/mci_LEVEL/timing/func/slow_1p08V_125C/``.
The bist mode agrees as well: the lane gives 2.353 ns to ``u_bank_no``
``A_BIST_DIN[63]`` (sign-off 2.352968) and the top 3.386 ns from
``u_vrow2`` ``A_DOUT[31]`` (sign-off 3.385978). Every difference is below
1 ps, against the 10 ps allowed.

.. list-table:: Before and after
   :header-rows: 1

   * - Level
     - Flow's SPEF (top-r9 record)
     - Sign-off's SPEF (this run)
   * - lane
     - 1.015 ns
     - 0.552 ns
   * - top
     - 3.471 ns
     - 3.248 ns

Both levels still pass the 0.5 ns rule (``MACRO_MARGIN PASS``).

Ten worst paths
---------------

Lane, func (``build/scripts/macro_lane/func.log``):

.. code-block:: text

   path  1 func slack 0.552 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_MEN
   path  2 func slack 0.792 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_WEN
   path  3 func slack 0.827 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_REN
   path  4 func slack 0.862 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_ADDR[2]
   path  5 func slack 0.878 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_ADDR[0]
   path  6 func slack 0.951 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_ADDR[1]
   path  7 func slack 0.995 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_ADDR[9]
   path  8 func slack 0.996 from lane_id_q[0]$_DFF_P_/Q to u_bank_ne.g_size.u_sram.u_macro/A_ADDR[8]
   path  9 func slack 1.111 from lane_id_q[0]$_DFF_P_/Q to u_bank_no.g_size.u_sram.u_macro/A_MEN
   path 10 func slack 1.225 from lane_id_q[0]$_DFF_P_/Q to u_bank_no.g_size.u_sram.u_macro/A_WEN

Top, func (``build/scripts/macro_top/func.log``):

.. code-block:: text

   path  1 func slack 3.248 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[2]
   path  2 func slack 3.251 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_MEN
   path  3 func slack 3.288 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[3]
   path  4 func slack 3.312 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[4]
   path  5 func slack 3.344 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[6]
   path  6 func slack 3.360 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[7]
   path  7 func slack 3.372 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[5]
   path  8 func slack 3.374 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[0]
   path  9 func slack 3.380 from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[1]
   path 10 func slack 3.386 from u_vec_buffer.u_vrow2.g_size.u_sram.u_macro/A_DOUT[31] to u_vec_buffer.u_vrow2.dout_q[31]$_DFF_P_/D

The script lists at most one path to each endpoint, so the list names
ten different SRAM pins.

What limits the lane's path
---------------------------

The lane keeps 52 ps above the rule on ``lane_id_q[0]`` to ``u_bank_ne``
``A_MEN``. The 9.876 ns period is spent as follows (slow corner, from the
arrival times of the script's path report; cell positions from the same
layout):

.. list-table::
   :header-rows: 1
   :widths: 62 12 26

   * - Part
     - ns
     - Position (um)
   * - SRAM clock lead: launch latency 1.860, capture at ``A_CLK`` 0.580
       through ``sram_clkbuf_root`` and ``sram_clkbuf_east``
     - 1.280
     -
   * - ``lane_id_q[0]`` clock to Q and its net (fanout 7, 92 fF)
     - 0.694
     - near (260, 612)
   * - Four size-1 drivers on long wires: ``_18621_`` nor2_1 (1.278, 106 fF,
       1.36 ns slew, 391 um to its load), ``_18632_`` nor2_1 (0.833),
       ``place9689`` buf_1 (0.555, fanout 6) and ``_25875_`` nor2_1
       (1.002, 76 fF, 0.99 ns slew, 265 um to its load)
     - 3.668
     - x from 260 to 1,196
   * - Eleven cells of arithmetic on ``lane_id`` (xor2, xnor2, nor2,
       a21oi, o21ai, nand2b, and3), ``_25807_`` to ``_25825_``
     - 1.811
     - around (880, 550)
   * - ``_25826_`` o21ai_1, then ``_25877_`` (net ``ren``), ``_30720_``
       (net ``men``) and ``place9372`` to the pin
     - 1.283
     - (1,020, 533), then around (1,195, 800)
   * - Setup uncertainty (0.300) and the SRAM's setup time (0.289)
     - 0.589
     -
   * - Slack
     - 0.552
     -

Wire across the lane is the largest share. The path runs from x = 260 um
to x = 1,196 um and then 265 um north to the east bank's enable logic,
and a size-1 cell drives each long hop. The SRAM clock lead comes next.
``flow/lane/post_cts.tcl`` delays the register tree until each bank leads
its registers by at least 0.95 ns at slow (0.85 ns for the SRAM's hold
and read margin and 0.1 ns for routing), and over this path's launch flop
the lead is 1.280 ns. Logic depth takes the rest.

The margin can be raised in these ways, none of which is made here:

* Place a copy of ``lane_id_q`` beside the east bank's enable logic, or
  register the results of the ``lane_id`` arithmetic. The top ties each
  lane's ``lane_id`` to a constant, so the arithmetic can leave this path
  entirely. Both are RTL changes and need a reason under the freeze.
* Let the flow's setup repair aim above the rule on SRAM inputs (a setup
  margin in ``repair_timing``) so that it upsizes and buffers the four
  weak drivers on long wires.
* Give ``u_bank_ne`` less lead. After the tree the flow measured its
  least lead at 1.100 ns slow and 0.516 ns fast (``post_cts`` lines of the
  lane-r10 flow log, placement parasitics). The fast corner's 0.47 ns
  target leaves about 50 ps, so this gains little unless that target
  changes. Each 0.1 ns of delay on the bank's clock branch would add
  0.1 ns here and take 0.1 ns from its ``A_DOUT`` paths (2.569 ns now).

The top's worst SRAM path (3.248 ns) and the lane's bist paths (2.353 ns)
are far from the rule.

Checks on bad inputs
--------------------

``tests/checks/bad_inputs.sh`` runs the script on three planted faults,
and it failed on each (``BAD_INPUTS PASS``, 7 of 7 checks):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Planted fault
     - What it printed
   * - every capacitance of sign-off's SPEF read 20% higher (``*C_UNIT
       1.344 PF``)
     - ``u_bank_ne ... A_WEN/A_REN/A_MEN ... -0.320 FAIL``, against
       0.552 ns unchanged
   * - sign-off's SPEF missing
     - ``sign-off's slow-corner SPEF ... is missing``
   * - the placed lane given with ``--db``
     - ``3_place.odb differs from sign-off's layout ... final.odb``

Not checked
-----------

The script times the slow corner only, as the rule asks. The sign-off
runs were not repeated. The before figures are those of the top-r9
record, not a new run of the old script.

Closing run top-r11
-------------------

``make lane-margin`` and ``make top-margin`` in the closing run (lane-r13
and top-r11, commit ``044ff14``), on sign-off's layout, slow SPEF, views
and SDC:

.. code-block:: text

   MACRO_MARGIN_MODE func PASS worst 0.530 parasitics sign-off slow (lane.spef)
   MACRO_MARGIN_MODE bist PASS worst 2.351 parasitics sign-off slow (lane.spef)
   macro_margin: worst func slack 1.449 ns, from u_vec_buffer.write_valid$_DFF_PN0_/Q to u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_ADDR[0]
   MACRO_MARGIN_MODE func PASS worst 1.449 parasitics sign-off slow (top.spef)
   MACRO_MARGIN_MODE bist PASS worst 3.468 parasitics sign-off slow (top.spef)

The lane is unchanged from lane-r12. The top's worst SRAM path fell from
3.248 ns (top-r9) to 1.449 ns: ``write_valid`` now drives the address of
``u_vrow0`` through the SRAM edge buffers in the north SRAM channel. Its
nine next paths run to the same SRAM's address pins.
