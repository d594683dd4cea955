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

The first top runs were started beside the lane's sign-off and each other.
The release run then failed ``levels`` and ``lvs``, since the lane's report
that judges its GDS did not yet exist, its DRC was killed for memory with
two top DRC runs of up to 16 GB side by side, and its power counted the
lanes at nothing. The top counts each lane with the power of the lane's
own sign-off (46.12 mW), so that run gave 31.301 mW in place of 215.77.
Run again one after the other, after the lane's, both pass. ``make
signoff`` now orders them so.

.. code-block:: text

   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record   (plain, --record, 35 min)
   SIGNOFF PASS mci_top: 31 passed; not applicable: frozen, rebuilt, faults           (--release)
   power: each mci_lane counts with the 46.12 mW of its own run; power_mw=215.77
   lvs top/mci_top: compared 220235 instances, 16522 nets and 890 ports
   drc deck: ran 590 KLayout rules, 0 markers
   FLAT_TIMING PASS (func slow setup +0.076, fast hold +0.096)
   RESET_SIM PASS, SCAN_SHIFT_SIM PASS (both levels), MACRO_MARGIN PASS (both levels)
   EDGE_MIN_AREA PASS, STATION_TREES PASS, HANDOFF PASS
   STRICT_ANTENNA PASS (top, 31 rules, 0 markers; lane), DIODE_JOINS PASS (408 of 408)
   bad_inputs: 11 of 11 checks failed on their bad inputs; BAD_INPUTS PASS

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
   * - Power, lanes at their own 46.1 mW each
     - 215.7 mW
     - 215.8 mW
   * - Static IR drop
     - 0.112% (1.34 mV)
     - 0.111% (1.33 mV)
   * - Port skew (slow) and clock slew (typ)
     - 0.201 ns and 117.8 ps
     - 0.284 ns and 118.9 ps
   * - LVS instances compared
     - 220,981
     - 220,235

Flat timing puts each lane's registers 0.060 to 0.101 ns after the mean of
the top's own at slow and -0.001 to +0.019 ns at fast (top-r13: 0.027 to
0.064 ns ahead at slow), against the check's 0.3 ns. The scan chains hold
1,101 to 1,104 flops (144 to 146 in the top), spread 0.3%.

Rebuild from a new clone
------------------------

A new clone of ``b866035`` with an empty build folder and an empty
``HOME`` ran ``make lane-views``, the top's flow through the antenna ECO
and the lane's sign-off and release runs. Every DEF that was compared is
the same byte for byte. The GDS files differ in their time stamps only.
The top's sign-off was not repeated on that clone.

.. code-block:: text

   mci_lane 6_final.def, mci_lane.lef, mci_lane_{slow,typ,fast}.lib   equal
   mci_top base, eco, eco2 and antenna 6_final.def                     equal
   mci_top 1_2_yosys.v                                                 equal but for the clone's path
   SIGNOFF PASS mci_lane: 29 passed (plain), 30 passed (--release)

Open
----

* ``make signoff`` was not run whole on release 1.2.

* The top's worst setup path at slow is now ``u_ref_dist.frame_frame_lines[0]``
  to ``u_ref_dist.next_active`` (+0.076 ns), the line decision on the frame
  copy, and the next is ``u_ref_dist.line[2]`` to ``next_limit_row[9]``
  (+0.123 ns).
* The top's port skew at slow is 0.284 ns and its clock slew at typ
  118.9 ps (top-r13: 0.201 ns and 117.8 ps), against 0.5 ns and 150 ps.
