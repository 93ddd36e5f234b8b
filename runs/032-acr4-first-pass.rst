Four-lane derivative acr4: first pass
=====================================

Run 032 takes the four-lane derivative (level ``acr4``) from its sources through the flow, stage
by stage, on this machine (15 cores, 47 GB) at NUM_CORES 12 unless a stage says otherwise. The
sources are ECO 1's with eco/acr4/top.patch (LANES = 4, SCAN_CHAINS = 52, IDCODE
32'h10AC_4001), made by ``make acr4-src``, and each stage is ``make acr4-<stage>``, which runs the
block's own rule with the four-lane settings into build/acr/lanes4. Release 1.2 and its database
are untouched: every setting added here applies only at LANES = 4.

Synthesis
---------

Hierarchical synthesis took about a minute. Counts from flow/synth_counts.tcl (after
remove_buffers, ties left out of the logic count):

.. list-table::
   :header-rows: 1

   * - Figure
     - acr4
     - Plan or limit
   * - logic cells
     - 93,951
     - planned 83,000, at most 124,500
   * - cells with ABC buffers
     - 100,726 (6,746 buffers)
     -
   * - cell area without buffers
     - 1,224,207 um2
     -
   * - flops
     - 9,728: 2,336 a lane, shared 234 (clk), 84 (pclk), 66 (tck)
     - about 9,500
   * - clock gates
     - 4
     -

Each lane holds 64 flops more than at RTL 2ae938c (runs/002), the LOST_k bits of ECO 1 and
their edge detection. With 52 ports the chains come out at twelve a lane of 194 to 195 flops, two
shared clk chains of 117, and one chain each for pclk (84) and tck (66), on ports 50 and 51.

Floorplan and placement
-----------------------

Three placements were made, each read before the next:

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Placed
     - Worst setup, slow
     - What changed
   * - 1
     - 1,965.60 x 2,751.84
     - 54.09% (fails 53% plus or minus 1)
     - +0.238 ns
     - the release's settings at LANES = 4
   * - 2
     - 1,987.20 x 2,782.08
     - 52.88%
     - -0.146 ns
     - core sized from trial 1's placed area, 2,773,476 um2 (PLACED_AREA_UM2, DR-61)
   * - 3
     - 1,987.20 x 2,782.08
     - 52.88%
     - +0.262 ns
     - front-end sample registers at their channel's west mouth (FE_REGISTERS_AT_CHANNEL, DR-58)

Slack is from flow/report_timing.tcl on the placed database (placement parasitics, ideal
clocks, the SDC's 0.25 ns uncertainty). The floorplan's estimate of placement buffers (8,234)
fell short of the 11,750 that placement inserted, so trial 1 stood a point over the target
(DR-61). Trial 2 sized the core from the measured area instead: core 1,926.72 x 2,721.60 um,
lane channels 282.72 um, aspect 1.40000.

In trial 2 the worst path was DR-58's, on lane 0:

::

   g_lane[0].u_lane/u_seq/sample_i[0]  at x =   51.84 um   Q drives 0.14 pF, 0.88 ns
   g_lane[0].u_lane/u_comb/_6900_      at x =  787.20 um   nand2b_1 drives 0.19 pF, 1.40 ns
   g_lane[0].u_lane/u_comb/_6901_      at x = 1589.28 um   a22oi_1, 1.20 ns
   g_lane[0].u_lane/u_comb/residual_i[13]  at x = 1725.12 um   slack -0.146 ns

The sample registers stood at the west edge beside their pins, the comb's adder 700 um east of
them and the residual register in the channel 940 um further on. Trial 3 holds the 32 sample
registers of each lane at their channel's west mouth (40 um west of the SRAM column, at the
channel's centre) during global placement, as the global placement already holds the SRAM pin
cells, and releases them to the legalizer after it. The wire from the fe pins then runs ahead
of the registers, where the 3.4 ns input budget leaves room:

.. list-table::
   :header-rows: 1

   * - Path, trial 3 placed database
     - Worst slack
   * - sample registers to the comb, lanes 0 to 3
     - +0.592, +1.738, +1.325, +1.387 ns
   * - fe_i, fe_q, fe_valid to their registers (setup, slow)
     - +3.615, +3.594, +4.238 ns
   * - the same (hold, fast)
     - +0.386, +0.397, +0.121 ns

The floorplan check passed on trial 3 (``check_floorplan: all passed``, utilization 52.88%).
doc/acr4_placed.png shows it by lane. The lanes stand north to south at their channels, but
lanes 1 and 2 lie on a slant across the west region, and part of lane 1 reaches into the west
end of lane 0's channel.

Clock tree
----------

After the tree and its repair: setup +0.279 ns, hold +0.092 ns (placement parasitics). The 264
fe and eq port registers of clk have their clock at 2.005 to 2.416 ns at the slow corner, mean
2.277 ns, so 0.272 ns at most from the mean. That figure says little about the routed tree
(DR-59), and the scan chain end flops, which the sign-off counts as port registers too (DR-66),
are not in it. With the first and last flops of the 50 clk chains added (356 registers), the
mean is 2.218 ns, the earliest 1.878 ns (lane 0's u_comb/comb_hold_i[1], a chain end) and the
latest 2.416 ns (lane 2's eq_i and eq_q registers), so 0.340 ns from the mean already at the
tree, against the 0.35 ns budget of the plan and the sign-off's 0.5 ns.

Global route
------------

The first global route had no overflow (Metal2 57.5%, Metal3 48.8%, Metal4 38.9%, Metal5 24.4%
of the derated resources, 9.59 m of wire). Its parasitics read setup at -2.688 ns, TNS -305.6 ns,
against -0.760 ns and -40.1 ns at three lanes (run 029). The repair that follows stopped in
repair_design with GRT-0232 (routing congestion too high): the incremental route of the
repaired nets left two global cells at (1,195 to 1,210, 2,304 to 2,311) um over capacity by one
track, inside the west end of lane 0's channel, among nets of lane 0's comb and line delays and
of lane 1's CMAC.

Two causes were weighed. Shorter channels (282.72 um against 383.9 um at three lanes) could
crowd the comb's logic, but the placed channels hold about the same share of cells at both lane
counts, so that is not it:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Cells in each lane's channel (share of the channel box)
   * - release 1.2, three lanes (run 029)
     - 35.8%, 41.8%, 32.6%
   * - acr4 trial 3, PLACE_DENSITY 0.60
     - 34.5%, 39.0%, 36.0%, 33.9%
   * - acr4 at PLACE_DENSITY 0.56 (variant lanes4d, a trial)
     - 36.4%, 39.2%, 36.0%, 34.6%

The other is the repair itself. The stage repairs with the global router in incremental mode, so
every buffer that repair_design inserts is routed at once, and the router's overflow rule
applies after each change. At four lanes repair_design ran about three times as long as the
whole stage at three lanes (18 minutes in run 029) and stopped on a local overflow of one track.
Two trials were made beside each other:

* the placement at PLACE_DENSITY 0.56 (variant lanes4d) with the stage unchanged: its first route
  read -1.231 ns, and the incremental repair went through without a stop in about 70 minutes,
  to +0.032 ns setup and +0.001 ns hold (1,244 buffers on 1,041 nets, then 62 buffers and 133
  resizes for setup). The stage then failed on a change made to flow/global_route.tcl while it
  ran, so it left no database;
* a copy of the stage with ``-allow_congestion`` on the incremental route, on trial 3's tree:
  stopped by hand after 50 minutes with repair_design still at its start.

The stage then took the order of OpenROAD-flow-scripts at four lanes: repair_design and
repair_timing on the first route's parasitics, then one incremental route of all the changed
nets after legalization (GRT_REPAIR_INCREMENTAL = 0, in flow/config.mk). That did not help.
The resizer reroutes the nets it changes through the same router whenever its parasitics come
from global routes, and it stopped on the same two cells after 13 minutes. Two more attempts
were made with settings given on the command line, so that the committed settings still give
the stopped stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Settings
     - Result
   * - 3
     - Metal3 keeps 10% more tracks (GRT_METAL3_ADJUSTMENT = 0.45)
     - first route -2.528 ns; repair_design stopped on one cell with no horizontal track at
       (1,130 to 1,138, 2,297 to 2,304) um, just outside the halo corner of lane 0's line delay 2
       even macro, which a net took
   * - 4
     - as 3, with ``-allow_congestion`` on the first route (GRT_ALLOW_CONGESTION = 1) and a stop
       of the stage's own if its last route still has overflow
     - went through in 67 minutes: repair_design 1,179 buffers on 977 nets, repair_timing 80
       buffers and 89 resizes, then the last route with no overflow (Metal2 57.7%, Metal3
       47.1%, Metal4 38.7%, Metal5 22.9%), setup +0.025 ns and hold -0.076 ns (hold is
       repaired in the ECO stage), antennas 5, then 0 after the diodes
   * - 5
     - the variant lanes4d again (PLACE_DENSITY 0.56, incremental repair, the stage as it stood
       when it went through), from its clock tree
     - stopped by hand once attempt 4 had gone through

A read of the grid around attempt 3's cell (4_cts.odb): a TopMetal1 strap pair stands at x =
1,127.8 to 1,137.8 um (VDD) and 1,143.8 to 1,153.8 um (VSS), 7.5 um inside the SRAM column's west
edge (1,120.32 um), so over the west end of every lane channel, where each lane's wires from the
west region enter it. Under a strap every row has its Metal1-to-TopMetal1 via stack, a Metal5
pad every 7.56 um on each net, and the global router's cell at (1,130.4 to 1,137.6, 2,296.8 to
2,304.0) um lies wholly under the VDD strap. At three lanes a strap pair also stands at the
column's west edge (849.28 um against 847.68 um), but each channel is 383.9 um tall where at four
lanes it is 282.72 um, so the same lane's wires enter through a mouth with about a quarter fewer
horizontal tracks. This is the likely cause. It is not yet shown by a count of the tracks each
mouth needs and has, and the cells of the first stop (1,195 to 1,210 um) lie east of the straps.

The stop thus comes from a few global cells at lane 0's channel mouth with no horizontal track
to spare, together with a repair whose every change is routed at once and checked against them.
Attempt 4's settings are now in flow/config.mk for four lanes, and its database goes on to
detailed routing. Moving the straps off the channel mouths, which would remove the cause
instead of allowing for it, is left open until a track count at each mouth shows it.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Stage (12 threads unless given)
     - Time
   * - synthesis (hierarchical)
     - about 1 min
   * - floorplan, scan flops, grid, global placement, stitching, placement
     - 5 to 7 min
   * - spares, trees, repair
     - 3.5 min
   * - global route with incremental repair (PLACE_DENSITY 0.56, 8 threads)
     - about 70 min to the end of repair (three lanes: 18 min for the stage)
   * - global route, attempt 4 (the committed settings)
     - 67 min

Peak memory was not recorded stage by stage. top showed the global route's openroad at about
2.4 GB, and the machine kept over 39 GB free throughout. The detailed router, the ECO, the
sign-off and the kit's deck have not run, so the order of ``make signoff-acr4`` is not yet set
from measurements (DR-57).

What did not run
----------------

Detailed routing, fill, the ECO, the GDS, the views, the sign-off of acr4 in any mode, the power
and drop runs, the grid-current, strict antenna and kit's deck checks, scan shift, BIST and the
four-state check on a four-lane final netlist, and port skew on a routed tree (DR-59, DR-66).
signoff/pending lists acr4 as a whole for this reason.

Detailed routing
----------------

``make acr4-gds`` was started on the global route's database at 01:45 with 12 threads. Its
first optimization iteration left 42,354 violations and the second 14,874 (three lanes, run
029: 27,804 and 11,019). The router reached 0 violations at its 18th iteration, after 47 min 18
s with a peak of 9.07 GB, with 848,308 vias. The router's antenna check then found 28 nets over
the rule (three lanes: 1 after the first pass). Its three antenna rounds left one net,
``g_lane[3].u_lane/u_regs/request``, in the router's antenna report (5_2_antennas.rpt), and the
routed and filled database was saved at 03:25.

The ECO stage read the routed database with its extracted parasitics at setup -0.343 ns (TNS
-2.790 ns) and hold -0.086 ns at the slow and fast corners (three lanes, run 029: +0.169 and
+0.003 ns before the ECO). Its setup repair reached +0.022 ns by its own estimate, with 20
buffers on 21 nets and 2 resizes, its hold repair inserted 317 buffers to a worst of +0.100 ns
with the margin, and 342 nets were routed again to 0 violations, after which its own antenna
rounds went from 4 nets to 1. The rest of the stage, the final database with its extraction and
the GDS were still running when this record was written, so no figure after the ECO is in it,
and the worst routed paths have not been read.

The function checks of acr4 passed again on the committed sources beside the router (bench 17 of
17, coverage and mutants within their bars, 26 minutes at -j 4 with the router beside them).

CI
--

``.ci/run`` on a clean clone of ``5f011cb``, with an empty HOME, passed in 1,421 s (23 min 41
s) while the global route trials ran beside it. It now runs the function checks of acr4
(bench 17 of 17, mutants 29/30 and 17/20, coverage 895/895 lines and 413/415 branches) and its
flow through placement with the CI and floorplan checks, beside those of the release.
