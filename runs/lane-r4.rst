lane-r4: lane power grid pitch
==============================

With TopMetal1 straps every 75.6 um, the static drop of the placed lane
was 1.40% with the flow's default switching activity, close to the
lane's 1.5% share, and almost all of it lay along the Metal1 rails
between straps. The strap pitch was halved to 37.8 um. The drop fell to
0.53% on VDD and 0.56% on VSS. A trial global route then used 35% of the
routing capacity with no overflow (Metal2 54%, Metal3 47%, Metal5 40%),
so the extra straps cost nothing that routing needs. The same run walks
each scan strip in four or six passes instead of two, for shorter scan
wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Strap pitch
     - VDD drop
     - WNS (ns)
   * - lane-r3
     - 75.6 um
     - 1.40%
     - +1.010
   * - lane-r4
     - 37.8 um
     - 0.53%
     - +1.317

The drop figure uses default activity, not the workload, and is an
estimate until sign-off's own analysis runs on the routed lane.
