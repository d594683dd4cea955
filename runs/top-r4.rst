top-r4 and top-r5: rebuilds from a clean checkout
=================================================

``make signoff`` was run in a fresh clone with an empty build folder and
an empty ``HOME`` (top-r4), first at commit ``ea5d951``. It stopped at the
top's hold ECO and was resumed at later commits with ``make -o`` on the
stages already built, so that the lane and the routed top base were not
built twice.

Lane
----

The lane rebuilt exactly. The placed, routed and final databases, the
final DEF and netlist, the abstract and the three Liberty views have the
same checksums as lane-r10's. Only the GDS and the synthesized netlist
differ, in the time stamp and in the source paths that Yosys writes into
its attributes. The lane's sign-off run gave SIGNOFF PASS again.

Top
---

The top's floorplan, its first three placement steps and its scan chain
order came out the same as top-r3's, but the placement's repair step did
not. top-r3 had been placed and globally routed with slew and load
margins of 20%, and margins of 50% and 40% were committed to the config
afterwards without a rebuild. The committed flow therefore did not make
top-r3, and top-eco and top-antenna inherit that.

top-r4 is the layout that those margins make. Its hold ECO and antenna ECO
ran clean (167 hold buffers, 27 diodes, 0 router and antenna violations),
but its sign-off failed three checks:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_vec_buffer.u_vrow0...A_DIN[27] 0.6599 ns (at most 0.5952)
   fail hold/func/fast_1p32V_m40C: -0.027497 ns (at least 0), ref_prev_data[45] to u_ref_dist.u_prev.data_q[45]
   fail slew/func/typ_1p20V_25C: 165.59 ps (at most 150), u_swb2_station.data_out[47]$_DFF_P_/CLK; 4 of 2309 pins over

The station clock pins hang on leaf buffers that the tree builder left
500 to 700 um from their flops. A further repair round that moved each
station's gated tree to its flops stalled in incremental global routing
for over 25 minutes and was stopped. The config's margins were put back to
20%, which top-r3 was built with, and the repair round was removed.

The run also showed that ``make top-eco`` asked the sign-off tool for the
parasitics of the configuration's own database, which is the ECO's output
and does not exist in a clean build. The configuration now takes the
variant from ``[vars]``, and ``top-eco`` extracts the routed base with
``-D variant=base``.

top-r5 rebuilt the top in the same clone at commit ``ac395bc``. Its
placement and clock tree now match top-r3's exactly (``4_cts.odb`` has the
same checksum), but global routing does not. top-r3's global-route log
shows no post-route hook (``post_grt.tcl`` joined the config in the same
commit as the margins) and 2,128 lane diodes, where top-r5 runs the hook
and places 2,144. top-r3, and top-eco and top-antenna after it, were
therefore built by a state of the flow that no commit holds, from global
routing on. top-r5 is what the committed flow builds.

top-r5's hold ECO added 149 hold and 3 repair buffers and routed 330 nets
again. The strict antenna count then marked 25 gates, and the antenna ECO
placed 40 diodes on 38 nets. Its sign-off failed only on electrical, on
two SRAM inputs of ``u_vrow1``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_vec_buffer.u_vrow1...A_ADDR[1] 0.8188 ns (at most 0.5952),
        u_vec_buffer.u_vrow1...A_DIN[29] 0.6322 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_vec_buffer.u_vrow1...A_ADDR[1] 0.4854 ns (at most 0.476)

Both were already over on the routed base, where the hold ECO read 0.75
and 0.65 ns on sign-off's parasitics, and its ``repair_design`` left them.
``u_vrow1`` faces ``u_vrow0`` across a 100 um gap, with its pins on the
gap's side, but the drivers of both nets were placed on the far side of
``u_vrow1`` (``place5037``, a ``sg13g2_buf_2`` at (300.0, 771.1) um, and
``wire6302`` at (461.3, 763.6) um), so their wires run round the SRAM.
top-r4 failed the same way on ``A_DIN[27]``.
Setup, hold, clocks, routing, DRC (main set) and LVS passed, 29 checks
in all:

.. code-block:: text

   SIGNOFF FAIL mci_top (not signed off): 29 passed; failed: electrical

Open: top-antenna, which is signed off, cannot be rebuilt exactly, and
the layout that ``make`` builds misses the slew of two SRAM inputs. The
cells that drive the vector SRAMs' pins must be kept in the gap between
each facing pair (or a buffer put beside the pins in the hold ECO), and
``make signoff`` must then be run again from a clean checkout.
