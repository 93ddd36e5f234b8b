Synthesis at three and four lanes
=================================

The RTL was synthesized with ORFS at LANES = 3 and LANES = 4 (RTL commit 2ae938c),
hierarchically (SYNTH_HIERARCHICAL = 1, so each lane keeps its instance names), with
ABC_AREA = 1. Counts are from the synthesized netlist; "without buffers" is after
remove_buffers, as the floorplan stage does with REMOVE_ABC_BUFFERS = 1, and the
logic count also leaves out the tie cells. Flops are counted by the clock that
reaches them, with the gated lane clock counted as clk.

.. list-table::
   :header-rows: 1

   * - 
     - LANES = 3
     - LANES = 4
   * - cells with buffers
     - 76,758
     - 101,911
   * - buffers
     - 5,442
     - 7,213
   * - cells without buffers
     - 71,295
     - 94,668
   * - logic cells (no buffers, no ties)
     - 71,277
     - 94,646
   * - cell area without buffers
     - 0.938 mm2
     - 1.244 mm2
   * - flops in each lane (clk)
     - 2,272
     - 2,272
   * - shared flops, clk
     - 228
     - 234
   * - shared flops, pclk
     - 84
     - 84
   * - shared flops, tck
     - 62
     - 66
   * - all flops
     - 7,190
     - 9,472
   * - clock gates
     - 3
     - 4

The specification plans 62,000 cells, and a synthesized netlist may hold 1.5 times
that, 93,000, buffers and ties aside. Three lanes hold 71,277 logic cells, four lanes
94,646, which is 1,646 over. Each lane adds about 23,350 cells, 2.3 times the
31,000-cell estimate's share of a lane. The cell area is also above the plan's
0.78 mm2 for three lanes, mostly from the lanes' datapath: scan then adds 0.104 mm2
(14.5 um2 a flop), and placement about 6% more in buffers.

Scan chains: at most 300 flops a chain needs 8 chains a lane, one for the shared clk
logic, one for pclk and one for tck, so 27 chains at three lanes and 35 at four.
With SCAN_CHAINS = 40 both fit. The spare chains go to the clk groups, longest first:

.. list-table::
   :header-rows: 1

   * - Chains (flops each)
     - LANES = 3
     - LANES = 4
   * - each lane
     - 12 (189 to 190)
     - 9 (252 to 253), lane 0 10 (227)
   * - shared clk
     - 2 (114)
     - 1 (234)
   * - pclk
     - 1 (84)
     - 1 (84)
   * - tck
     - 1 (62)
     - 1 (66)

Earlier counts on intermediate RTL, for reference: 81,675 cells without buffers at
three lanes before the Booth-coded CMAC, and 71,355 after it.
