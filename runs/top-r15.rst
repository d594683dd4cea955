lane-r17 and top-r15: release 1.2 laid out
==========================================

The RTL of release 1.2 (see :doc:`streams`) changes only the top's
``mci_ref_dist``, ``mci_ref_stream``, ``mci_vec_buffer`` and ``mci_top``.
The lane was rebuilt on a new machine and the top was laid out again from
synthesis with the flow of release 1.1.

Runs
----

lane-r17 is the lane's flow at commit ``8d10bbc`` (its RTL and flow are
those of release 1.1) in an empty build folder with an empty ``HOME``. Its
``6_final.def``, LEF and Liberty views have the SHA-256 that
:doc:`eco1` records for release 1.1, so the lane is the same layout. The
GDS differs in its time stamps only.

The first top run (at ``e3d8308``) was stopped after global routing:
``u_ref_dist.u_prev.in_ready`` missed setup by 1.098 ns with the flow's
0.3 ns margin. The path ran from the line timer's ``cycle`` through the
window select and the new clamp of the row limit to ``ACTIVE_LINES - 1``
into the row compare. Commit ``371548c`` plans the clamped limit in the
line timer beside the need row and keeps ``ACTIVE_LINES - 1`` with the
frame copy, and global routing then gave +0.312 ns. A second run was
stopped in detailed routing when the bench showed that a late block row
used stale ``PHASE`` and ``MATTE_SHIFT`` tags (commit ``8c2aa02``).
top-r15 is the run of that commit's RTL, with the bench of ``ad9606d``
for sign-off.

.. code-block:: text

   synthesis: 7,453 cells, 2,301 flops (release 1.1: 7,418 and 2,293)
   5_1_grt: repair_timing final WNS +0.312 ns (0.3 ns margin), hold +0.080 ns, overflow 0
   post_cts: u_lane0 clock pin at 3.402 ns with the trunk's estimate, registers at 4.948 against the column's 4.929
   post_cts: u_lane3 clock pin at 3.409 ns with the trunk's estimate, registers at 4.955 against the column's 4.929
   eco: routed base, 864 driven SRAM inputs, 0 over 0.45 ns, worst 0.177 ns at u_vec_buffer.u_vrow0.g_size.u_sram.u_macro/A_MEN
   eco: 35 weak drivers resized, 3 weak drivers buffered, 195 nets to route again
   eco (second round): 0 resized, 0 buffered, 4 nets to route again
   eco_antenna: 7 marked gates, 3 diodes on 3 nets

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mci_top --release: SIGNOFF FAIL mci_top (not signed off): 27 passed; failed: drc, lvs, levels, record
   ERROR drc: klayout exited with -9 (out of memory)
   ERROR lvs: inside/mci_lane: nothing shows that this macro is clean
   FAIL levels: mci_lane: no run of its own has judged this GDS
   FAIL record: power_mw 31.301, recorded as 215.73; bench_first_line_cycles not in runs/signoff.csv
   mci_top (plain, --record): every check up to drc and lvs passed; drc and lvs were still running when recorded
   FLAT_TIMING PASS (func slow setup +0.076, fast hold +0.096)
   RESET_SIM PASS, SCAN_SHIFT_SIM PASS (both levels), MACRO_MARGIN PASS (both levels)
   EDGE_MIN_AREA PASS, STATION_TREES PASS
   STRICT_ANTENNA PASS (top, 31 rules, 0 markers; lane), DIODE_JOINS PASS (408 of 408)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-r13 (release 1.1)
     - top-r15 (release 1.2)
   * - Top setup, slow / typ / fast
     - +0.199 / +2.589 / +3.229 ns
     - +0.076 / +2.666 / +3.245 ns
   * - Top hold, slow / typ / fast
     - +0.327 / +0.213 / +0.100 ns
     - +0.397 / +0.215 / +0.101 ns
   * - Flat timing, setup slow / hold fast
     - +0.199 / +0.061 ns
     - +0.076 / +0.096 ns
   * - Top macro margin (func)
     - 1.858 ns
     - 2.752 ns
   * - Synthesized top cells and flops
     - 7,418 and 2,293
     - 7,453 and 2,301
   * - Worst vector SRAM input slew (routed base)
     - 0.211 ns
     - 0.177 ns
   * - Scan chains
     - 1,099 to 1,102 flops
     - 1,101 to 1,104 flops

Flat timing puts each lane's registers 0.060 to 0.101 ns after the mean of
the top's own at slow and -0.001 to +0.019 ns at fast (top-r13: 0.027 to
0.064 ns ahead at slow), against the check's 0.3 ns. The scan chains hold
1,101 to 1,104 flops (144 to 146 in the top), spread 0.3%.

Open
----

* The top's worst setup path at slow is now ``u_ref_dist.frame_frame_lines[0]``
  to ``u_ref_dist.next_active`` (+0.076 ns), the line decision on the frame
  copy, and the next is ``u_ref_dist.line[2]`` to ``next_limit_row[9]``
  (+0.123 ns).
* The top's ``--release`` run was started beside the plain run and the
  lane's sign-off. Its ``levels`` and ``lvs`` failures follow from that
  order: the lane's run had not yet written the report that judges the
  lane's GDS when the top's run read it. Its DRC was killed for memory,
  with two top DRC runs of up to 16 GB each side by side, and the kernel
  also killed two DRC processes of the plain run. Its ``record`` failure
  compares with release 1.1's figures, which only the plain run's
  ``--record`` replaces. The fall of ``power_mw`` from 215.73 to 31.301 mW
  is not yet understood. These runs must be repeated one after the other,
  after the lane's, as ``make signoff`` orders them.
* The top's sign-off verdict, the bad-input checks and the hand-off views
  of release 1.2 are not recorded here.
* Lane mutant survivor 8 (``u_link.fwd_out[256]`` stuck at 1) is not yet
  analysed.
