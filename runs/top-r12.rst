top-r12: the closing run again, with the lanes' clock balanced in the ECO (not kept)
====================================================================================

top-r11 (:doc:`top-r11`) failed flat timing: ``u_lane3`` ran 0.425 ns ahead
of the top's mean at slow, and an input port path read -0.068 ns of hold at
fast. Commit ``be46c40`` added delay cells ahead of each lane's clock pin
in the ECO, chosen like the bus stages' from each lane's arrival against
the column, and read the SDC again after the balancing.

Run
---

``make signoff HANDOFF_RUN="lane-r14, top-r12"`` in a new clone at
``be46c40``, with an empty build folder and an empty ``HOME``, from 22:20
to 23:48. lane-r14 equals lane-r13 (same ``6_final.def``, netlist, LEF and
views).

.. code-block:: text

   eco: u_lane0 registers at 5.356 ns, column at 5.236 ns, 0 delay cells ahead of its clock pin
   eco: u_lane1 registers at 5.126 ns, column at 5.236 ns, 1 delay cells ahead of its clock pin
   eco: u_lane2 registers at 5.001 ns, column at 5.236 ns, 1 delay cells ahead of its clock pin
   eco: u_lane3 registers at 4.729 ns, column at 5.236 ns, 1 delay cells ahead of its clock pin
   SIGNOFF PASS mci_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mci_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mci_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mci_top: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT_TIMING FAIL
   bad_inputs: 9 of 10 checks failed on their bad inputs, 189 s

Outcome
-------

.. list-table:: Lanes' registers against the top's mean in flat timing (ns)
   :header-rows: 1

   * - Lane
     - top-r11, slow
     - top-r12, slow
     - top-r11, fast
     - top-r12, fast
   * - ``u_lane0``
     - +0.204
     - +0.204
     - +0.023
     - +0.023
   * - ``u_lane1``
     - -0.026
     - +0.744
     - -0.054
     - +0.215
   * - ``u_lane2``
     - -0.153
     - +0.706
     - -0.103
     - +0.207
   * - ``u_lane3``
     - -0.425
     - +0.732
     - -0.199
     - +0.242

The delay cells overshot. A ``sg13g2_dlygate4sd3_1`` driving a lane's
clock pin took 1.047 ns in flat timing, against the 0.58 ns that the choice
of cells assumes, and slowed the lane's own root buffer by 0.4 ns. The
flat run then missed setup by 0.062 ns at ``ref_next_data[53]`` and hold
by 0.169 ns at ``swb_out_valid`` (slow) and 0.085 ns at
``swb_out_data[56]`` (fast). Reading the SDC again did not change hold
repair: sign-off's worst hold stayed on ``ref_next_data[14]``, +0.0003 ns
at fast. Sign-off itself passed on both levels, plain and with
``--release``, and so did every other own check.

The lane balancing was taken out (commit ``f2a2b61``). The waiting of the
bad-input checks for fresh files is kept: with it the hand-off case showed
its fault, 9 of 10. A better balance needs a buffer after the delay cells,
as the channel links have, and cells chosen on the extracted delays, or a
trunk with the same cells and wire to each channel.
