top-r6 and top-r7: the top that make builds, signed off
=======================================================

top-r5 (:doc:`top-r4`) is what the committed flow builds up to the routed
base, and it failed sign-off only on the slew of two ``u_vrow1`` inputs.
The hold ECO now buffers such SRAM inputs beside the pin (commit
``9289f57``, ``flow/top/eco.tcl``).

Cause
-----

The vector SRAMs stand in facing pairs with their pins on the 100 um gap
between them, but most of ``mci_vec_buffer``'s logic lies in the band
between ``u_vrow1`` and ``u_vrow2``. The placer's wire estimate runs
straight across a macro, so it left drivers of all four SRAMs in that
band, with an SRAM between them and the pins, and the routed wire goes
round it. On
sign-off's parasitics of the routed base, 15 SRAM inputs read over 0.45 ns
at the slow corner, and two over the limit of 0.5952 ns
(``u_vrow1`` ``A_ADDR[1]`` 0.752 ns, ``A_DIN[29]`` 0.652 ns). The ECO's
``repair_design`` estimates wires without the routes (EST-0027), so it
did not see them.

Change
------

After the clock split, the ECO reads each SRAM input's slew at the slow
corner on sign-off's parasitics and, where it is over 0.45 ns (75% of the
limit), inserts a ``sg13g2_buf_4`` 12 um outside the SRAM on its pin edge
(``insert_buffer -load_pins``). Only the new buffer's input then sees the
long wire, and its limit is the library's 2.5 ns. The new cells are placed
and their nets routed again with the ECO's other edits.

The first run of this change named the buffers and their nets with one
prefix. ``insert_buffer`` numbers both from one counter, so cell
``sram_in8472`` and net ``sram_in8472`` clashed in the netlist; sign-off
then failed to read the netlist (``rtl``, ``equiv``, ``gatesim`` and four
more) and found four nets without parasitics. Timing, electrical, DRC and
LVS passed in that run. The prefixes now differ, and the run was repeated.

top-r6
------

top-r6 continued the clean clone of top-r5 at commit ``9289f57``: the lane
and the top's routed base are top-r5's (``make -o lane-signoff -o
top-final signoff``), and the hold ECO, the antenna ECO, the top's sign-off
and every own check ran again. No file that the skipped stages read had
changed since top-r5.

* Hold ECO: 8 clock split buffers, 15 SRAM input buffers, 3 repair
  buffers and 3 resized cells, 149 hold buffers; 357 nets routed again,
  0 router violations.
* Antenna ECO: the strict count on the ECO's GDS marked 25 gates; 40 diodes
  on 38 nets, 0 router violations.
* 16,175 placed cells, 298,186 um2 of cells (fill, taps and macros
  aside).

.. code-block:: text

   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: top-r6 sign-off
   :header-rows: 1

   * - Check
     - slow
     - typ
     - fast
   * - Setup, func and bist (ns)
     - +0.641
     - +2.374
     - +3.260
   * - Setup, shift (ns)
     - +17.693
     - +18.515
     - +18.974
   * - Hold, every mode (ns)
     - +0.226
     - +0.167
     - +0.069 (output ``swb_out_data[149]``), +0.071 (input ``vec_data[27]``)
   * - Port skew, func (ns, limit 0.5)
     - 0.426
     - 0.265
     - 0.236
   * - Worst SRAM input slew (ns)
     - 0.433 (limit 0.5952)
     - 0.337 (limit 0.476)
     - 0.279 (limit 0.38)

Clock slew 138.2 ps at typ (limit 150). IR drop 0.148% (VSS, 1.78 mV) and
0.135% (VDD) at 216.8 mW. DRC: 0 markers, 590 rules of the main set.
LVS: 220,389 instances compared, clean. Antennas 0. Coverage 99.2% of
lines and 98.9% of branches; mutants 96.7% all and 90.0% control.

The project's own checks, run by the same ``make signoff``:

.. code-block:: text

       mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  parasitics
       func   slow       0.565        0.000      0.283        0.000  extracted
       func   fast       3.262        0.000      0.070        0.000  extracted
       bist   slow       0.565        0.000      0.283        0.000  extracted
       bist   fast       3.262        0.000      0.070        0.000  extracted
       shift  slow      17.521        0.000      0.283        0.000  extracted
       shift  fast      18.904        0.000      0.070        0.000  extracted
   FLAT_TIMING PASS

Scan shift: 16 chains of 1,099 to 1,102 flops shifted intact. Macro
margin: top 3.471 ns, lane 1.015 ns. ``EDGE_MIN_AREA PASS``,
``RESET_SIM PASS``, ``HANDOFF PASS`` (29 files), and ``BAD_INPUTS PASS``
(5 of 5 checks failed on their planted faults).

Against top-antenna, fast hold rose from +0.015 to +0.069 ns at sign-off
and from +0.002 to +0.070 ns flat, since top-r5's routed base differs
from top-r3's.

top-r7
------

top-r7 ran ``make signoff`` in a new clone of commit ``6188269`` with an
empty build folder and an empty ``HOME`` (``env -i``), 06:55 to 09:14,
2 h 19 min in all. The clone was brought to commit ``9289f57`` while the
lane's stages ran; the files changed between the two commits (the hold
ECO script and documents) are read only by the top's hold ECO, which
started after the update.

* The lane's final database and DEF, its three Liberty views and its LEF
  have the same checksums as lane-r10's. Its sign-off gave SIGNOFF PASS.
* The top's DEF after global routing, and its final DEFs of the routed
  base, the hold ECO and the antenna ECO, and the final netlist, have the
  same checksums as top-r6's (top-r5's for the base). The top's ``.odb``
  files from global routing on differ in bytes that the DEF and the
  guides do not show: the DEF and the route guides written from both
  ``5_1_grt.odb`` files are identical.
* The top's sign-off gave SIGNOFF PASS, with every check's text and every
  figure equal to top-r6's, apart from the RTL simulation's run time. Every own check in the chain passed; the strict
  antenna count that the antenna ECO reads failed, as it does by design
  at that step, and make ignores its status there.

Strict antenna count
--------------------

``make top-antenna`` on top-r6's GDS (1,150 s) fails, with 14 gates on 7
nets over the ratio of 200 (the report gives two markers for each gate):

.. list-table::
   :header-rows: 1

   * - Marker (um, as reported)
     - Cumulative ratio
     - Where
   * - (4056.2, 700.4)
     - 417.5 (Metal3 406.9)
     - inside ``u_lane2``, 8.3 um from its west edge, at the height of the
       link input ``fwd_in[177]`` (net ``fwd[517]``)
   * - (3994.6, 626.6)
     - 211.5
     - inside ``u_lane1``, near its east edge; not traced
   * - (5633.5, 626.6)
     - 213.7
     - inside ``u_lane2``, near its east edge; not traced
   * - (379.1, 912.0 to 918.9), (402.1, 916.3 to 918.9), (404.6, 916.3 to 918.9)
     - 206.6, 213.4, 222.2 and 230.7
     - inside the lane: reported in the lane's own coordinates (see below)

The same script run on the lane's GDS alone (``STRICT_ANTENNA_TOP=mci_lane``,
573 s) marks 4 gates, at the same coordinates and the same ratios as the
last row. Those four markers are therefore inside the lane, and the top's
report gives them once, in the lane's coordinates, where they happen to
fall on ``u_vrow1``'s edge. Earlier records described them as gates behind
``u_vrow1``'s inputs; that was wrong. The antenna ECO maps each marker to
the inputs of the cell that contains it, so on top-antenna and top-r6 it
put 21 of its 40 diodes on top-r6 on ``u_vrow1`` inputs near x = 379 to
405 um for these markers, which cannot help. The lane's own sign-off antenna
check passes; the lane's layout is frozen.

For the ``fwd[517]`` marker, the net in the lane runs from the pin on
Metal3 for 85 um, jumps over Metal4 and Metal5, and reaches its only gate
(``hold12841``, 110 um from the edge) on Metal3 and Metal2. At the top the
router joined the pin, the lane diode and the ECO's diode only through
Metal4 and Metal5. Which gate the marker 8.3 um inside the lane belongs to
was not found, so the cause of the 417.5 is not established.

Extra DRC sets on top-r6
------------------------

The top's configuration runs the main rule set only. The extra sets were
run once on top-r6 with ``extra_rules`` set to true in a scratch copy of
the configuration (``signoff run ... --only drc``, 8 threads), beside
other runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8801 s
   pass deck ran 862 KLayout rules

All six extra decks reported 0 errors, except ``extra5``, whose raw report
holds one ``M4.d`` (minimum area) marker: a 0.20 x 0.57 um shape at
(2410.3, 691.59) um, 1.3 um inside ``u_lane1``'s west edge. The tool
counts nothing inside a lane that passed its own sign-off, and reads a
hardened lane with its wires but not its vias (as found on top-r2). The
project's ``scripts/edge_min_area.py`` on the full GDS finds no Metal4
shape below the minimum area within 5 um of the lanes' edges, on top-r6
and on top-r9.

top-r9 differs from top-r6 only in the antenna ECO's diodes and was not
run through the extra sets.

top-r8 (stopped)
----------------

A wider rule in the hold ECO, a buffer beside every SRAM input whose
driver lies beyond a macro (174 pins), was tried on top-r7's routed base
to shorten the wires into ``u_vrow1``. The ECO routed clean (612 nets, 0
violations), and the strict count on its GDS marked 25 gates, as on
top-r6. The run was stopped once the lane's own report showed that the
markers at ``u_vrow1``'s edge are inside the lane; the rule was not kept.
