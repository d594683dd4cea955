lane-r19 and top-r17: TopMetal2 pairs 5 um apart
=================================================

Cause
-----

Release 1.2 laid the top's TopMetal2 supply as 13 pairs of 8 um straps
(``VDD`` and ``VSS``) 2 um apart, each pair across the whole 7,335.84 um
width of the die. The kit's recommended rule TM2.bR asks for 5 um beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um.
The fault was reported against release 1.2 as 13 markers of
``mci_top:drc:rule/TM2.bR``, one per pair, at x = 3,667.92 um (the
middle of the die). That run was not repeated here, because the old
layout was not rebuilt. Sign-off runs the kit's DRC without the
recommended rules, so neither its main set nor the extra sets showed the
fault.

Fix
---

Commit ``e57579d`` sets the straps of a pair 5 um apart
(``flow/top/pdn.tcl``). A pair is then 21 um tall, which still fits the
28.98 um strips above and below the lanes, and the pitch of the pairs
(103.48 um) is unchanged. The strap width, and so the metal that carries
the supply, is the same.

``scripts/recommended_drc.sh`` (``make top-recommended-drc``, part of
``make own-checks``) now runs the kit's TopMetal2 table with the
recommended rules on. The kit's TM2.bR measures TopMetal2 against its own
wide part, and the shielding of that check hides a wide neighbour, so
two 8 um lines 2 um apart give no marker as the kit writes it. The
script's run-time copy of the rule turns shielding off. Its tests in
``tests/checks`` give 2 markers on two 8 um lines 2 um apart, 0 at 5 um,
and a failure for a missing GDS.

Runs
----

``make signoff`` from a new machine with an empty build folder and an
empty ``HOME``, at commit ``e57579d``, from 11:32 to 15:45 (4 h 13 min). The
bench changes of commit ``604c31a`` (the ``regs`` and ``bist_fault``
checks, ``+fault_runs`` in the SRAM models and the design files' bench
list) were written into the tree while the run went on. The lane's two
sign-off runs (12:23 to 13:40) ran the bench of ``e57579d``. The top's
sign-off (from 14:03) and every later step ran the bench of ``604c31a``.
The lane's two runs were then repeated with that bench (below).

The lane (lane-r19) is the layout of lane-r17. Its ``6_final.def``, LEF
and three Liberty views have the SHA-256 that :doc:`eco1` records.

.. code-block:: text

   recommended_drc: build/flow_top/results/ihp-sg13g2/mci_top/antenna/6_final.gds (mci_top), 4 threads
   recommended_drc: TM2.a: 0 marker(s)
   recommended_drc: TM2.b: 0 marker(s)
   recommended_drc: TM2.bR: 0 marker(s)
   RECOMMENDED_DRC PASS

   eco: routed base, 864 driven SRAM inputs, 0 over 0.45 ns, worst 0.177 ns at u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_MEN
   eco: 35 weak drivers resized, 3 weak drivers buffered, 195 nets to route again
   eco (second round): 0 resized, 0 buffered, 4 nets to route again
   eco_antenna: 7 marked gates, 3 diodes on 3 nets

   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mci_top: 31 passed; not applicable: frozen, rebuilt, faults            (--release)
   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (bench of 604c31a)
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, bench of 604c31a)

The ECO and antenna ECO counts equal top-r15's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-r15 (2 um apart)
     - top-r17 (5 um apart)
   * - TM2.bR markers (own check)
     - 13 (reported on release 1.2, not run here)
     - 0
   * - setup slack, slow / typ / fast (ns)
     - +0.076 / +2.666 / +3.245
     - +0.075 / +2.665 / +3.246
   * - hold slack, slow / typ / fast (ns)
     - +0.397 / +0.215 / +0.101
     - +0.397 / +0.215 / +0.101
   * - power (mW)
     - 215.77
     - 215.77
   * - static IR drop
     - 0.111% (1.33 mV)
     - 0.110% (1.32 mV)
   * - supply pin shapes on TopMetal2, per rail
     - not recorded
     - 39
   * - clock slew typ (ps), port skew slow (ns)
     - 118.9, 0.284
     - 118.9, 0.284
   * - DRC (590 rules of the main set), LVS
     - 0, clean
     - 0, clean
   * - mutants, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0% (survivors 17, 96, 97, 100)

Own checks
----------

All passed on lane-r19 and top-r17: RESET_SIM, both floorplan checks
(no failed item), SCAN_SHIFT_SIM on both levels (16 chains of 1,101 to
1,104 flops), MACRO_MARGIN (lane 0.530 ns, top 2.753 ns), EDGE_MIN_AREA,
RECOMMENDED_DRC, STATION_TREES, FLAT_TIMING (func setup +0.075 ns slow,
hold +0.096 ns fast, lanes' clock +0.060 to +0.101 ns against the top's
mean at slow), HANDOFF PASS and BAD_INPUTS PASS (11 of 11 checks failed
on their bad inputs). The antenna checks that ``make signoff`` runs last
passed too: STRICT_ANTENNA on the lane's GDS and on the final top GDS
(0 markers each, the top's deck in 1,733 s) and DIODE_JOINS (408 of 408
inputs). ``make signoff`` ended at 15:45 with no failed target in its
log (its exit status was not captured).

The setup path is the same as in top-r15 (the line timer's frame copy of
``FRAME_LINES`` into ``u_ref_dist.next_active``), 0.001 ns shorter.

Bench faults
------------

Two one-line RTL faults passed every bench run of release 1.2 (design
review, rows R12-2 and R12-3). The bench now reports both.
``tests/faults/run_faults.sh`` on commit ``604c31a``:

.. code-block:: text

   run_faults: regs_mask_count: caught by bench run regs
       [28304] ERROR STANDIN_COUNT read at once after a write: register 0x014 reads 0x0000071d, expected 0x00000000
   run_faults: bist_wait_count: caught by bench run bist_fault
       [20681] ERROR BIST_FAIL after a clean run that follows a failing one: register 0x00a reads 0x00010400, expected 0x00000000
   run_faults: 2 caught, 0 missed
   FAULT_RUNS PASS

With an equivalent patch in place of the first (``mask_count < 4'd15``),
the script gives ``regs_mask_count: bench run regs passed, the fault
survives`` and ``FAULT_RUNS FAIL``. On the faulty copy, the ``bist_fault``
run takes 20,684 cycles against 20,624, so each BIST run is 30 cycles
longer with ``wait_count`` counting down, as the design review states.
