Placement at three lanes
========================

This run takes the LANES = 3 netlist of run 002 (RTL commit 2ae938c) through the
floorplan, scan swap, power grid, global placement, scan stitching and placement
with repair, with the floorplan sizing of run 006 and the scan enable tree of
run 007. The picture is doc/layout_placed.png: lanes 0 to 2 run north to south, each
between its two macro rows and out through its channel, with the shared logic under
the north pins.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1719.84 x 2407.86 um (aspect 1.40005)
   * - core
     - 1659.36 x 2347.38 um, margin 30.24 um on every side
   * - area at sizing
     - cells 938,489 um2, scan growth 104,364 um2, 6,411 fanout buffers 58,160 um2,
       SRAMs 956,639 um2
   * - utilization
     - 52.83% at the floorplan, 53.46% placed
   * - lane channel
     - 386.45 um
   * - scan
     - 7,190 flops in 40 chains of 62 to 190 flops

Line delay 1 sits in each lane's top row (R0, pins down) and line delay 2 in the
bottom row (MX, pins up), even macros on the west. Both rows face the channel, where
the comb and the BIST engine are placed: the comb reads both neighbours of a tap from
the two macros of one row in the same cycle, and the line delay 1 word that line
delay 2 stores only crosses the channel. No path into or out of an SRAM is among the
long ones below.

Timing
------

At the slow corner with 5% derates, 0.25 ns setup and 0.05 ns hold uncertainty,
ideal clocks and placement parasitics (make timing):

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS
     - TNS
     - Failing endpoints
     - Hold WNS
   * - func
     - -0.297 ns
     - -0.36 ns
     - 3
     - -0.439 ns
   * - bist
     - -0.297 ns
     - -0.36 ns
     - 3
     - -0.439 ns
   * - shift
     - +12.473 ns
     - 0
     - 0
     - -0.439 ns

func and bist are inside the -0.42 ns allowed at this stage. repair_design inserted
9,220 buffers in 1,799 nets; repair_timing then took the worst path from -6.0 ns to
-0.30 ns with 113 buffers, 336 up-sized cells and 75 pin swaps, and stopped on one
CMAC endpoint.

The hold misses are all on SRAM inputs at the slow corner, where the macro's Liberty
asks for 0.75 ns of hold on A_ADDR:

.. code-block:: text

   g_lane[1].u_lane/u_ld1_even/u_macro/A_ADDR[4] (RM_IHPSG13_1P_512x32_c2_bm_bist)    0.75    0.31   -0.44 (VIOLATED)

They are left for hold repair after the clock tree, which will put about 0.45 ns of
delay cells in front of each address and data pin in the channels.

The reset recovery paths have 0.33 ns: the core reset reaches the lanes through a
repair_design chain of up to nine sg13g2_buf_1. The clock tree stage should rebuild
it as a tree.

Long paths by unit
------------------

Setup endpoints within 0.1 ns of failing in func, 102 in all, by the unit of the
endpoint register: u_cmac 27, u_trk0 21, u_comb 20, u_trk2 14, u_sine 16, u_trk1 4.
Cells counts are those on the data path, repair buffers included.

.. list-table::
   :header-rows: 1

   * - Slack
     - Unit
     - Start
     - End
     - Cells
   * - -0.297 ns
     - lane 2 u_cmac
     - operand_b_i[11]
     - ii_high[20] (stage 2 partial product)
     - 44
   * - -0.046 ns
     - lane 2 u_cmac
     - operand_b_i[13]
     - ii_high[22]
     - 33
   * - +0.003 ns
     - lane 1 u_comb
     - u_seq/token[5]
     - state_2i[9] (weight LMS)
     - 38
   * - +0.003 ns
     - lane 0 u_trk0
     - u_seq/token[4]
     - state_q[17] (amplitude LMS)
     - 43
   * - +0.021 ns
     - lane 2 u_trk2/u_sine
     - u_seq/token[15]
     - phasor_i[6]
     - 28
   * - +0.026 ns
     - lane 1 u_comb
     - odd_first_1
     - tap_i[14] (interpolation)
     - 35
   * - +0.028 ns
     - lane 2 u_trk1
     - u_regs/mu_amplitude[3]
     - state_i[9] (LMS step shift)
     - 39

The CMAC's 16 x 8 Booth partial products fill stage 2, and the frame tokens of the
sequencer still reach the LMS adders of the trackers and the comb and the sine
table through their update enables. The interface paths are far from critical:
port to register and crossings have 6 ns or more.

Global routing
--------------

Global routing with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above (make congestion) needed six or seven extra iterations and ended without
overflow, so no soft blockage was added:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          222008        126162           56.83%             0 /  0 /  0
   Metal3          489808        228117           46.57%             0 /  0 /  0
   Metal4          542860        190262           35.05%             0 /  0 /  0
   Metal5          686451        144366           21.03%             0 /  0 /  0
   Total          1941127        688907           35.49%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 6605560 um

The same run from a fresh synthesis gave the same placement and slack; only the
global route's demand moves by a few hundredths of a percent between runs.

Checks
------

make check-floorplan and make ci-flow pass on this database, and the early sign-off
run on it (signoff run signoff/acr.toml --early) passes its constraint checks in all
three modes:

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 62 s
           note: timed by set_max_delay alone, with no port budget: preset_n, rst_n
   PASS  exceptions   3 of 3 items passed, 62 s
   PASS  sdc          31 of 31 items passed, 63 s

Not checked at this stage: timing with a clock tree and extracted parasitics, the
fast-corner hold after the tree, and the static drop with real power.
