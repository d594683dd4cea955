lane-r8: lane clock tree, routing and sign-off repairs
======================================================

The lane's SRAM clock pins leave the clock net before the tree is built
and come back afterwards on a short branch of their own beside the tree's
root, with one delay stage added until every bank leads its launch and
capture registers by at least 0.95 ns at the slow corner and 0.47 ns at
the fast corner. Measured on the routed lane, each corner in its own
session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register clock latency (mean)
     - Bank clock pin
     - Lead over its registers
   * - slow
     - 1.757 ns
     - 0.58 to 0.59 ns
     - 1.147 to 1.164 ns
   * - fast
     - 0.797 ns
     - 0.26 to 0.27 ns
     - 0.512 to 0.534 ns

Three sign-off runs on the routed lane led to the repairs below.

.. code-block:: text

   lane-r6  setup func slow  -0.100 ns  lane_id[0] -> u_bank_ne .. /A_MEN
   lane-r6  fwd_out drivers  43 pins over 300 fF (worst 433 fF, slew 2.74 ns)
   lane-r7  slew at A_MEN    0.625 ns against a limit of 0.595 ns
   lane-r7  scan_out ports   no buffer at the port

The forward-link output registers sit at the west edge and drive 1.4 mm
to the east pins. The platform's wire model read about a third of the
extracted load at global route, so the flow never saw the overload, and
the post-tree step now repairs long wires (500 um) with slew and
capacitance margins. Sign-off reads the slow corner with about 12% more
capacitance than the flow's extraction, so setup, slew and capacitance
repair margins were raised. The chains are joined after the ports are
buffered, so a buffer is now added at each ``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - Item
     - lane-r6
     - lane-r7
     - lane-r8
   * - Setup, func slow (ns)
     - -0.100
     - pass
     - +0.173
   * - Link output load
     - 43 pins over
     - pass
     - pass
   * - Slew at ``A_MEN`` (ns)
     - 0.622
     - 0.625
     - pass
   * - ``scan_out`` buffers
     - not checked
     - missing
     - pass

lane-r8 routed with no global-route overflow (37% of capacity), no
detailed-route violations and no antenna violations after 113 diodes.
Setup and hold were met in every mode at the slow, typical and fast
corners (worst setup +0.173 ns and worst hold +0.090 ns). LVS, routing,
antenna, power and IR (0.04% per rail) passed. Gate-level simulation
failed on the two causes in ``signoff/pending``, and the run was stopped
while the DRC density deck was still running, so it gave no verdict. The
worst setup path is still ``lane_id[0]`` into a bank's ``A_MEN``, about
20 cells deep, and the macro margin check reads 0.237 ns on that path
against its 0.5 ns target. Registering ``lane_id`` inside the lane would
take these paths off the bank pins; that RTL change has not been made.

lane-r9 is a whole sign-off run on the same layout after two fixes
outside it. The SRAM simulation models now match the fault path of the
``bist_fault`` run in the tool's flattened netlist, whose instance names
carry an extra ``u_`` prefix, and the SRAM wrapper's A_BIST_EN check is
gated by reset, so random start states no longer trip it. Gate-level
simulation then passed 22 of 22 items and the run ended in SIGNOFF PASS,
with the DRC density deck not checked as the tool notes. Power on the
workload is 46.2 mW, of which 17.2 mW is clock power.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 441 s
   PASS  drc          3 of 3 items passed, 2306 s
           note: density was not checked
   SIGNOFF PASS mci_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
