Own checks on bad inputs
========================

Each of the project's own checks was run once on an input with a planted
fault, and each failed on it. ``make checks-bad`` (``tests/checks/bad_inputs.sh``)
repeats these runs on copies in ``build/checks_bad/`` and passes only when
every check fails for the planted reason. It needs the routed lane, both
sign-off runs and the flows' views, so it runs at the end of
``make signoff`` and not in CI. It took 83 s on the lane-r10 and top-eco
results.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Planted fault
     - What it printed
   * - ``reset_sim.sh``
     - the reset of ``reg_ack`` removed from a copy of the RTL
     - ``output reg_ack FAIL ... X/Z samples 11``
   * - ``scan_shift_sim.py lane``
     - the scan input of ``lane_id_q[0]`` tied low in a copy of the routed
       lane netlist
     - ``chain 1 is broken after u_ctrl.standin_count[1]``
   * - ``check_floorplan.py --level lane``
     - ``u_bank_pe`` moved 20 um east in a copy of the placed lane
     - ``FAIL u_bank_pe flush with the core: 20.00 um to the west edge``
   * - ``flat_timing.sh`` (func, fast)
     - the hold delay cell ``hold8104`` on ``vec_valid`` swapped for a
       ``sg13g2_buf_1`` in a copy of the top netlist
     - ``hold8104/X ... -0.140 slack (VIOLATED)``, against +0.001 ns on
       the unchanged netlist
   * - ``macro_margin.sh lane``
     - every capacitance of the lane's SPEF read 20% higher
       (``*C_UNIT 1.2 PF``)
     - ``u_bank_ne ... A_WEN/A_REN/A_MEN ... 0.245 FAIL``, against
       1.015 ns unchanged
   * - ``edge_min_area.py``
     - a short Metal4 wire without its via pad (``tests/checks``, in CI)
     - ``M4.d 0.1350 um2 < 0.144``
   * - ``strict_antenna.sh``
     - one gate joined to a Metal1 plate of 30 um2 (``tests/checks``, in
       CI)
     - ``Ant.b_Metal1: 1 marker(s)``

The macro-margin fault depends on the lane's present margin. A factor of
1.1 left 0.629 ns, which passes, so a later lane with more margin needs a
larger factor. ``handoff.sh`` is not part of these runs, because it writes
into the hand-off folder and the top's flow results. It fails on a missing
input only.
