Utilization after placement repair
==================================

The first floorplans were sized from the synthesized cell area (ABC buffers removed)
plus the scan growth, at 53%. After placement the floorplan check read:

.. code-block:: text

   FAIL  utilization 55.15% within a point of 53%

repair_design had put most of the difference back as buffers:

.. code-block:: text

   [INFO RSZ-0035] Found 1431 fanout violations.
   [INFO RSZ-0038] Inserted 8108 buffers in 1907 nets.

The kit's Liberty limits fanout to 8, so every net above it gets a buffer tree: the
core reset, the scan enable, the register bus and the frame tokens among them. This
is known from the netlist before placement, so the floorplan now counts it: one
sg13g2_buf_2 for every seven loads over the limit on each non-clock net, with every
flop's SCE on scan_en. Clock nets are left out, since their buffers come with the
tree.

.. list-table::
   :header-rows: 1

   * - Floorplan sizing
     - Fanout buffers counted
     - Utilization at the floorplan
     - Utilization placed
   * - cells and scan growth
     - none
     - 52.9%
     - 55.15% (fails)
   * - cells, scan growth and fanout buffers
     - 6,411 (58,160 um2)
     - 52.83%
     - 53.46%

Timing repair adds a little more (66 to 126 buffers and about 320 up-sized cells in
these runs), which stays well inside the one point that the check allows. The clock
tree is not in either figure.
