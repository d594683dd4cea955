ECO 1, first part: patched RTL and release 1.1 rebuilt
======================================================

ECO 1 lets ``ACTIVE_LINES`` and ``FRAME_LINES`` be written while the
streams run (interface specification, "Where requests meet"). This record
covers the patched RTL and a rebuild of release 1.1 on a new machine. The
database ECO, its sign-off and release 1.2 are not done yet.

Release 1.1 rebuilt
-------------------

``make signoff`` ran at commit ``14a22ec`` in an empty build folder with an
empty ``HOME``, on a machine that had never built the design. Every level
passed, and the ``--record`` run left ``runs/signoff.csv`` unchanged, so
the figures equal those of top-r13 and top-r14.

.. code-block:: text

   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mci_top: 31 passed; not applicable: frozen, rebuilt, faults
   RESET_SIM PASS, SCAN_SHIFT_SIM PASS (both levels), MACRO_MARGIN PASS (both levels)
   EDGE_MIN_AREA PASS, STATION_TREES PASS, FLAT_TIMING PASS, HANDOFF PASS
   BAD_INPUTS PASS, STRICT_ANTENNA PASS (both GDS), DIODE_JOINS PASS

The lane's sign-off DRC ran all 862 rules, the extra front-end and
latch-up sets included, on the lane's GDS: 0 violations. The ECO keeps
this GDS. The start of the ECO and the lane's views, by SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - top ``antenna/6_final.odb``
     - ``d341294d0f8282032f4f8329b9389ac4ff2f36f3832adf3b4e2a079cd48d7500``
   * - top ``antenna/6_final.def``
     - ``0a0dd1c3c3d4aabe881880ec22903b703d67a7308a5dae5644398a3ab8db70e7``
   * - lane ``base/6_final.def``
     - ``48c9ef0723931a12d3e96b44322c180fa0017d53a0e6f04748a05cf02b743cb9``
   * - ``mci_lane.gds``
     - ``b7f6324ac0a07aa8f195cd307b07cc98b5f4e4cfa215a969b30be60d0336e271``
   * - ``mci_lane.lef``
     - ``cd8b7e23ba0a9f1493ae3368d14f79a18f4ff5ec3a4683c527e379dc59593c23``
   * - ``mci_lane_slow.lib``
     - ``55db8db7e23cab2fe96cc8586b135bbda278170dd1ffb54b1926a573f5b07471``
   * - ``mci_lane_typ.lib``
     - ``175801119d8f90d69d72a24c0cbf79edb594b58c970274d0dd4e474f59bdb45e``
   * - ``mci_lane_fast.lib``
     - ``ddb7a068a7171631da4a25e81dd9a368f88bb4f9313f3853d582406394696b10``

No DEF of the earlier machine was kept, so the DEFs were not compared
file by file. The equal figures are the evidence that the rebuild repeats.

The patch
---------

``eco/rtl.patch`` changes ``mci_ref_dist``, ``mci_ref_stream``,
``mci_vec_buffer`` and ``mci_top``. The line timer keeps a frame copy of
both registers (22 flops), loaded at every frame tick and while it waits
for a first frame, and every consumer reads it. The frame-end compares use
``>=``. The vector buffer counts the frames that it has begun ahead of the
timer (2 flops) and ends such a frame with the written value, since a
frame of 32 lines or fewer can be complete before its tick (ECO1-5 in the
design review). ``make eco1-src`` copies the sources to
``build/eco1/src`` and applies the patch; the released files stay as
they are.

Synthesis of the patched top (``make eco1-synth``, flow variant eco1):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
   * - release 1.1 (base)
     - 7,418
     - 2,293
   * - patched (eco1)
     - 7,589
     - 2,317

Bench and sign-off on the patched copy
--------------------------------------

The eleven bench runs pass on the patched RTL (``make eco1-bench``).
``make eco1-signoff-rtl`` (in CI):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 25 s
   survivor 99 (control): mci_ref_dist.sv:139: 'running && (cycle == CYCLE_PLAN)' stuck at 1
     as the condition of 'if (line >= frame_frame_lines - 11'd1) begin', in the logic of u_ref_dist.next_line

Survivor 99 is new. With the frame copy, the planned line depends only
on values that hold still from the plan to the line start, except
``primed``. The mutant differs only where priming completes, or a BIST
halt starts, between line cycles 1,494 and 1,499 of a frame's last line.
No bench run places one there yet, so it needs a run that does.

Not done
--------

* The runs that show ECO1-1, ECO1-2, ECO1-3 and ECO1-5 failing on
  release 1.1 and passing on the patch are not yet in the bench.
* A second review of the patch found two critical cases (ECO1-6 and
  ECO1-7 in the design review), in which a write while the vector stream
  runs ahead of the timer still shifts the vector rows, a major one
  (ECO1-8, a late source at a tick), and a minor one. They were found by
  reading the RTL, not by a run. The patch does not yet meet the
  requirement.
* The database ECO, ``[frozen]`` table and goals of
  ``signoff/mci_top_eco1.toml`` (it now names only the patched sources),
  its sign-off and own checks, the extra DRC sets on the ECO's GDS, the
  hand-off views and release 1.2.
