Power grid: rails without via stacks
====================================

The first grid had the Metal1 followpins, Metal5 straps (4 um, 50 um pitch, placed at
a plain offset) and TopMetal1 straps in one pdngen grid, with Metal1 connected to
TopMetal1 and Metal5 to TopMetal1. It ran on the flow's stand-in top (same ports,
2,700 flops, the twelve SRAMs) and stopped in pdngen:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (30.2400, 1591.1600) - (1446.7200, 1610.5000) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (30.2400, 1617.6200) - (1446.7200, 1636.9600) on Metal1 for nets: VSS, VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Each channel was the band between two Metal5 straps. With Metal5 in the same grid,
pdngen only dropped the Metal1 to TopMetal1 via stacks where a Metal5 strap of the
rail's own net lay over the rail, so every other rail had no connection above it.
Adding a Metal1 to Metal5 connection only split the channels by net.

Fix: the Metal5 straps are a second grid over the same voltage domain, connected to
TopMetal1 only, and the followpin grid keeps Metal1 to TopMetal1. Each Metal5 strap
is centred on a followpin of its own net and is narrow enough to clear the rails of
the other net, so no via stack is cut by a strap of the wrong net. pdngen offsets
are to strap centres, which the first pin search had taken for edges.

.. list-table::
   :header-rows: 1

   * - Grid
     - pdngen
     - check_power_grid
   * - one grid with Metal5
     - PDN-0179, 76 channels
     - not reached
   * - Metal5 in its own grid, on own-net rails
     - clean
     - all shapes connected on VDD and VSS
