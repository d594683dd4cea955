Release 1.2 by make signoff from a new clone
============================================

What was run
------------

``make signoff`` on a new clone of commit ``476230f`` (documents changed
since release 1.2's runs, RTL, bench and flows not), with an empty build
folder and an empty ``HOME``, from 13:27 to 17:47 (4 h 20 min). Beside it, from 13:51,
the extra DRC sets on top-r15's GDS (below).

The run is lane-r18 and top-r16. Its thread counts are the Makefile's.

Layout
------

Every compared result equals release 1.2's (lane-r17 and top-r15), by
SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Against lane-r17 / top-r15
   * - lane DEF after the final stage
     - equal
   * - lane LEF and the three Liberty views
     - equal
   * - top DEF after routing, ECO round 1, ECO round 2 and the antenna ECO
     - equal, each
   * - lane and top GDS
     - differ (time stamps in the GDS header)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record    (--record)
   SIGNOFF PASS mci_top: 31 passed; not applicable: frozen, rebuilt, faults            (--release)

The top's figures equal top-r15's: setup slack +0.076 ns and hold slack
+0.101 ns (worst over corners), 215.77 mW, 7,505 synthesised cells. The
lane's: setup +0.530 ns, hold +0.078 ns, 46.118 mW. The top's plain run
took 1,619 s and its release run 1,652 s.

Own checks
----------

All passed: RESET_SIM, SCAN_SHIFT_SIM on both levels (16 chains of 1,101
to 1,104 flops), MACRO_MARGIN on both levels, the floorplan checks,
EDGE_MIN_AREA, STATION_TREES, FLAT_TIMING (func setup +0.076 ns slow, hold
+0.096 ns fast), HANDOFF PASS, BAD_INPUTS PASS (11 of 11 checks failed on
their bad inputs), STRICT_ANTENNA on the lane and on the final top GDS,
and DIODE_JOINS (408 of 408 inputs). The strict count on ECO round 2's GDS
(32 markers) is the antenna ECO's input and is expected to fail.

``make signoff`` ended with status 0.

Extra DRC sets on top-r15
-------------------------

``signoff run`` with ``extra_rules`` set to true in a scratch copy of the
top's configuration, ``--only drc``, 6 threads, on top-r15's GDS (SHA-256
equal to the hand-off's), from 13:51 to 17:49:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14313 s
   deck: ran 862 KLayout rules
   note: black boxes, not checked inside: mci_lane (passed in its own sign-off)
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   note: density was not checked

Each extra deck's log reports 0 errors. Two of the decks ran on one thread
each for 3 h 40 min, most of the check's time. Density is not checked by
this run, as in the main set's runs.
