lane-r1: lane index budget
==========================

The first placement of the lane missed setup at the slow corner on 50
endpoints. Every failing path started at ``lane_id[1]``:

.. code-block:: text

   lane_timing: place slow setup: worst slack -0.963 ns, TNS -25.73 ns, 50 of 13314 endpoints failing

The paths run from the port through the window-base arithmetic into the
bank address, write enable and memory enable pins, 23 to 27 cells deep,
and they were constrained like a switching input with 5.0 ns of external
delay. ``lane_id`` is tied to a constant beside each lane by the top and
never switches, so its budget was cut to 1.0 ns, which covers the tie
cell and its wire. The sign-off tool refuses a zero delay, so 1.0 ns is
kept rather than a false path.

.. list-table::
   :header-rows: 1

   * - Run
     - ``lane_id`` input delay
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - lane-r1
     - 5.0 ns
     - -0.963
     - -25.73
     - 50
   * - lane-r2
     - 1.0 ns
     - +1.186
     - 0
     - 0

Hold and routing were not run at this stage.
