Baraboo-MCI
===========

Baraboo-MCI is the compositing interpolator of a 1080p60 frame-rate
converter, built in IHP SG13G2 at 101.25 MHz. Start with the specification
for the design and its floorplan. The interface specification defines what
you see at the ports and registers, and the integration notes cover
hand-off and placing the block. The test description gives the BIST and
scan procedures for the test team, and the design review lists the faults
found in the plan.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   test
   design_review
