top-p1: top column width and channel routing
============================================

The first top floorplans used the planned 640 um west column. A global
route run on the placed top (not a flow stage, used only to judge the
floorplan) overflowed by 10,262 because about 300 nets cross each pair of
vector SRAMs between the column's logic band and the lane row. The
column was widened to 720 um, with the SRAMs in facing pairs at both ends
of the column and the logic band at the height of the lanes' link pins.
The same check then gave no overflow with 0.2 of every layer held back.
With the common adjustment of 0.3, the lower halves of channels c1 and c2
overflowed by 392, so 0.2 is kept.

Before TopMetal1 straps were added in every channel, the worst static
drop of the top's own cells was 1.97%, above the top's 1.5% share. With
straps every 1,638.88/32 um, a pair falls in each channel and the drop of
the top's own cells is 0.12% on VDD and 0.18% on VSS. That figure leaves
out the lanes' current and the real supply points, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Column
     - Layer adjustment
     - Overflow
     - WNS (ns)
   * - planned
     - 640 um
     - 0.2
     - 10,262
     - not judged
   * - trial
     - 720 um
     - 0.3
     - 392
     - not judged
   * - top-p1
     - 720 um
     - 0.2
     - 0
     - +2.07

The die grows to 7,335.84 x 1,294.02 um, against the planned 7.25 x
1.25 mm, because the column is 80 um wider and the lane is 1,213.38 um
tall. Hold at the vector SRAM inputs reads -0.37 ns with ideal clocks and
is left to the clock tree, which has not been built at the top. The
placer merges the four slices' identical valid flops of each bus stage
into one, so one entry valid flop drives all four slices across the die.
