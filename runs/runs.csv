run,lanes,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001-grid-channels,3,floorplan (pdngen failed),,,,,,,stand-in top; PDN-0179 with Metal5 in the followpin grid
002-synthesis,3,synthesis,,,,,,938489,cells without buffers at RTL 2ae938c; 71277 logic cells
002-synthesis,4,synthesis,,,,,,1243566,cells without buffers at RTL 2ae938c; 94646 logic cells
003-scan-enable-paths,3,placement (stopped in repair),-10.136,-23076.6,,,,,scan_en free; figures at the start of repair_timing
003-scan-enable-paths,3,placement,-0.146,-0.146,-0.357,,0,2171253,operating-mode repair; flow view; placed utilization 55.15%
005-unpowered-cells,3,scan stitching (CI failed),,,,,,,2130 supply pins open on cells added after the grid
006-placed-utilization,3,placement,-0.217,-0.44,-0.460,,0,2068911,fanout buffers counted in the floorplan; RTL bd4cc18; make timing
007-scan-enable-tree,3,global route (failed),-0.005,-0.011,-0.452,GRT-0229,0,2071845,scan_en without buffers; placed 53.19%; flow view
008-placement-lanes3,3,global route,-0.297,-0.36,-0.439,0,0,2082265,RTL 2ae938c; placed 53.46%; make timing; hold on SRAM inputs
009-first-route,3,placement,0.016,0.0,-0.440,,,2063847,RTL 3cb4af2; make timing; ideal clocks; 53.3% placed
009-first-route,3,global route,-0.912,-226.3,-0.368,0,,2240657,global-route parasitics; 2256 SRAM-edge diodes
009-first-route,3,detailed route,-1.012,-91.884,-0.043,0,0,2240657,router markers 0; flow extraction read back (first read +0.561/-0.832 had pin caps only)
010-signoff-first-route,3,sign-off (FAIL),-1.012,-91.88,-0.038,0,111244,1284432,whole run on run 009 with ECO_REPAIR=0; cell area from sign-off; LVS clean
011-second-route,3,global route,-0.907,-232.9,-0.219,0,,2232124,SRAM delay chains out of the tree; global-route parasitics
011-second-route,3,detailed route,-0.711,-85.14,0.001,0,0,2232124,flow extraction read back
011-second-route,3,ECO,-0.203,-2.725,0.054,0,0,2236270,220 design-repair buffers; 63 upsized; 122 hold buffers
012-signoff-second-route,3,sign-off (FAIL),-0.203,-2.725,0.039,0,16090,1279631,whole run on run 011; router clean; LVS clean; 108.33 mW; drop 0.857%
013-sram-traffic-power,3,sign-off power and drop,,,,,,,run 011 database; SRAM access power added per macro and traffic window from 72 us; traffic 115.79 mW (macros 7.37 mW; was 0.83); drop 0.882%; BIST 104.51 mW (macros 55.45 mW)
014-third-route,3,placement,0.238,0.0,,,,2086204,RTL 3cb4af2; 53.90% placed; 1542 SRAM pin cells pulled; 80 scan port buffers
014-third-route,3,global route,0.016,0.0,-0.094,0,,2267104,repair on global-route parasitics (from -0.418 and -15.05); 227 antenna nets cleared
014-third-route,3,detailed route,-0.424,-2.310,0.014,0,0,2267104,flow extraction read back; three antenna rounds
014-third-route,3,ECO,-0.416,-0.957,0.086,0,0,2270685,68 repair buffers; 5 upsized; 148 hold buffers; antenna round 20 nets to 0
015-signoff-third-route,3,sign-off (OPEN),-0.416,-0.957,0.096,0,0,1314047,whole run on run 014; 27 checks pass; open slack and electrical under pending rows; 119.03 mW; drop 1.066%
016-grid-current,3,grid current (own check),,,,,,,run 014 database; analyze_power_grid -enable_em at 208.90 mW (1.25 x both workloads); every grid layer within the kit's DC limit; smallest margins Metal5 1.62 and Metal1 2.48
017-clean-signoff,3,global route,0.045,0.000,-0.223,0,,2272140,make signoff of 1316bc2 from a clean clone; SRAM pin cells held through global placement; 513 repeaters from 800 um
017-clean-signoff,3,detailed route,-0.566,-2.761,-0.038,0,0,,flow extraction; worst at the comb's sram_addr[17]
017-clean-signoff,3,ECO,-0.077,-0.345,0.048,0,0,2274445,11 design buffers; 12 upsized; 126 hold buffers; ECO could not buffer (RSZ-0075)
018-landed-signoff,3,global route,0.045,0.000,-0.223,0,,2272140,make signoff of f155857 from a clean clone; equals run 017 at every stage
018-landed-signoff,3,ECO,-0.077,-0.345,0.048,0,0,2274445,flow extraction after the ECO; equals run 017
018-landed-signoff,3,sign-off (OPEN),-0.077,-0.345,0.090,0,0,1317810,28 checks pass with the lock; open slack; 118.96 mW; drop 0.828%
019-rc-correlation,3,global route,0.006,0.000,-0.034,0,,2276524,run 018 tree database with layer RC fitted to the routed extraction; -0.933 before repair
019-rc-correlation,3,detailed route,0.282,0.000,-0.062,0,0,,flow extraction; -0.566 in run 018
019-rc-correlation,3,ECO,0.371,0.000,0.062,0,0,2278772,121 hold buffers; partial sign-off of slack clocks electrical antenna routing placement parasitics passes (setup +0.371 hold +0.083)
019-rc-correlation,3,sign-off (PASS),0.371,0.000,0.083,0,0,1322130,make signoff of 554885b from a clean clone at NUM_CORES 12; 29 checks pass; 119.10 mW; drop 0.826%; every own check passes
020-pair-gap-signoff,3,global route,-0.104,,-0.017,0,,,after repair; -0.676 before; SRAM pairs 0.96 um apart
020-pair-gap-signoff,3,detailed route,-0.032,,-0.088,0,0,,flow extraction
020-pair-gap-signoff,3,ECO,0.273,0.000,0.065,0,0,2280648,103 hold buffers
020-pair-gap-signoff,3,sign-off (FAIL on drc),0.273,0.000,0.083,0,60,1324009,make signoff of 1a80c40 from a clean clone at NUM_CORES 12; sign-off by hand with --record; NBL.c NBL.d NW.b1 in the pair gaps (tool rows); strict antenna check fails on one SRAM input (DR-35); 119.88 mW; drop 0.760%
021-far-diode-trial,3,ECO (trial),0.273,0.000,0.065,0,0,,one net routed again on run 020's database; diode not moved (no nearer site); strict antenna still 251.2
021-far-diode-trial,3,global route (branch dr35-diode-rows),-0.296,-0.298,-0.030,0,,,SRAM input diodes on their nearest rows; -0.672 before repair; run 020 -0.104 after repair
022-diode-rows-signoff,3,sign-off (OPEN on the three tool rows),0.277,0.000,0.072,0,60,1324474,make signoff of 32d27d0 from a clean clone at NUM_CORES 12 with sign-off 1.6d; sign-off by hand on the same build with --record; SRAM input diodes on their nearest rows; strict antenna check passes (worst 214.4); NBL.c NBL.d NW.b1 in the pair gaps still reported; 119.83 mW; drop 0.762%
023-wide-pair-gap-signoff,3,global route,0.048,0.000,0.018,0,,,after repair; -0.760 before (TNS -40.12); SRAM pairs 3.36 um apart
023-wide-pair-gap-signoff,3,ECO,0.168,0.000,0.065,0,0,2279812,185 hold buffers; output ports repaired with 0.15 ns more hold margin
023-wide-pair-gap-signoff,3,sign-off (PASS; release PASS),0.168,0.000,0.090,0,0,1323170,make signoff of 8d86426 from a clean clone at NUM_CORES 12 with sign-off 1.6d and --record; signoff/pending empty; make signoff-release passes; views' fast hold +0.063; 118.99 mW; drop 0.761%
024-release-rebuild,3,sign-off (FAIL on lock only),0.168,0.000,0.090,0,0,1323170,make signoff of 4d0bd8b from a fresh clone on a new machine; every figure equals run 023's; lock failed since the lock gained acr_eco1.limits.toml after that commit
025-eco1-trials,3,ECO 1 route (trials),,,,,,,flow/eco1.tcl by hand on run 024's final.odb; trials 3 to 7 left 2 to 4 new nets over the antenna rule; trial 8 gave them guides on Metal2-Metal3 and they passed after the router; trial 9 (BUF8s) setup +0.165 hold +0.070 in the flow's extraction
026-eco1-make,3,ECO 1 sign-off (FAIL),0.004,0.000,0.090,0,0,1323173,make eco1-signoff of ff050c2 on run 024's release build; 96 spares; SIGNOFF FAIL acr_eco1 29 passed: electrical (12 slews up to 3.06 ns) and record; frozen 9/9 with 296 nets rerouted; 119.13 mW
027-eco1-buffers,3,ECO 1 sign-off (FAIL on record only),0.165,0.000,0.090,0,0,1323173,make eco1-signoff of 79e6753 on run 024's release build; 114 spares with BUF8s beside the LOCK and read data drivers; SIGNOFF FAIL acr_eco1 30 passed failed record (no acr_eco1 row without a whole run); electrical 28/28; 329 nets rerouted; 119.14 mW; strict antenna 20 markers
028-release-1.2,3,sign-off acr (PASS; release PASS),0.168,0.000,0.090,0,0,1323173,make signoff of df5ba81 from a clean clone at NUM_CORES 12 with --record at both levels; release 1.1 rebuilt with its fingerprint; every figure as run 023; 4 h 39 min
028-release-1.2,3,sign-off acr_eco1 (PASS; release PASS),0.165,0.000,0.090,0,0,1323173,ECO 1 in the same make (final DEF as run 027's); the make's ECO sign-off was killed by the OOM killer after a release run was started beside it; run again alone on the same build: SIGNOFF PASS acr_eco1 30 passed; 119.14 mW
029-make-alone,3,sign-off acr (PASS; release PASS),0.168,0.000,0.090,0,0,1323173,make signoff of 3e5e312 from a clean clone at NUM_CORES 12 with --record at both levels and nothing heavy beside it; release 1.1 rebuilt with its fingerprint; runs/signoff.csv unchanged; the kit's maximal table crashed once after completing and was retried; least free memory 3.8 of 47 GB
029-make-alone,3,sign-off acr_eco1 (PASS; release PASS),0.165,0.000,0.090,0,0,1323173,ECO 1 in the same make with its sign-off after the acr one (final DEF and GDS geometry as runs 027 and 028; eco/eco1/release-1.2.fingerprint); SIGNOFF PASS acr_eco1 30 passed in the make; 119.14 mW
030-make-head,3,sign-off acr (PASS; release PASS),0.168,0.000,0.090,0,0,1323173,make signoff of 74d3025 from a clean clone at NUM_CORES 12 with --record at both levels: the make of release 1.2 with the gate-level LOST_k check and ECO 1's new testbench; release 1.1 rebuilt with its fingerprint; runs/signoff.csv unchanged; flow slowed by run 031 beside it
030-make-head,3,sign-off acr_eco1 (PASS; release PASS),0.165,0.000,0.090,0,0,1323173,ECO 1 in the same make with release 1.2's fingerprint; SIGNOFF PASS acr_eco1 30 passed with the new testbench (bench 17 of 17; mutants 29/30 and 17/20); gate-level LOST_k 417 of 417; the kit's maximal table on ECO 1's GDS crashed once after completing and was retried
031-eco1-buffer-trial,3,ECO 1 route GDS and views (trial on branch eco1-buf8-trial; no sign-off),0.167,0.000,0.070,0,0,1323173,BUF8s nearest their drivers from any group with a 250 um stop and every lane's groups first (DR-53 and DR-54) on run 029's release 1.1 build; 110 spares; one antenna round with both nets on Metal2 and Metal3; LOCK slews at most 1.12 ns; not a release
032-acr4-first-pass,4,synthesis,,,,,,1224207,cells without buffers of the derivative's sources (ECO 1 with LANES 4); 93951 logic cells; 9728 flops
032-acr4-first-pass,4,placement (trial 1),0.238,0.000,-0.462,,,2773476,die 1965.60 x 2751.84 um from the floorplan's estimate; placed 54.09%, over the floorplan check's band (DR-61)
032-acr4-first-pass,4,placement (trial 2),-0.146,-0.31,-0.459,,,2773017,die 1987.20 x 2782.08 um sized from trial 1's placed area; 52.88%; lane 0 sample_i to residual_i (DR-58)
032-acr4-first-pass,4,placement (trial 3),0.262,0.000,-0.459,,,2772895,front-end sample registers at their channel's west mouth; 52.88%; floorplan check passed
032-acr4-first-pass,4,clock tree,0.279,0.000,0.092,,,,after the tree's repair; 264 fe and eq port registers 2.005 to 2.416 ns at the slow corner
032-acr4-first-pass,4,global route (stopped),-2.688,-305.601,0.012,0,,,first route without overflow; repair_design stopped on GRT-0232 (two global cells one track over in lane 0's channel) in the incremental and the repair-first order
032-acr4-first-pass,4,global route,0.025,,-0.076,0,,,attempt 4: Metal3 adjustment 0.45 and allowed congestion during repair with the stage's last route checked for overflow; 1179 + 80 repair buffers; 67 min; antennas 0
032-acr4-first-pass,4,detailed route (first pass),,,,0,0,,0 violations at iteration 18 in 47 min (peak 9.07 GB); 28 antenna nets before the antenna rounds; rounds fill ECO and GDS not finished in this record
032-acr4-first-pass,4,detailed route (antenna rounds and fill),-0.343,-2.790,-0.086,0,0,,extracted at the start of the ECO stage; one antenna net left by the router's rounds (g_lane[3].u_lane/u_regs/request)
033-release-1.3,3,placement,0.221,0.000,,,,2083194,release 1.3's sources (ECO 1's patch and the two mends) from synthesis at 82bf888; 70356 logic cells
033-release-1.3,3,clock tree,0.295,0.000,0.008,,,2246897,1417 hold buffers
033-release-1.3,3,global route,-0.137,-0.381,0.053,0,,,after repair; -0.757 before (TNS -134.39); 175 + 4 diodes; 32 jumpers
033-release-1.3,3,detailed route,-0.061,,0.056,0,0,,flow extraction at the start of the ECO; 0 antenna nets after three rounds
033-release-1.3,3,ECO,0.238,0.000,0.092,0,0,2283629,2 resized for setup; 21 buffers for slew and fanout; 142 hold buffers; 176 nets rerouted
033-release-1.3,3,sign-off (PASS; release PASS),0.238,0.000,0.095,0,0,1326990,make signoff of 82bf888 in a checkout with an empty build folder at NUM_CORES 12 with --record; SIGNOFF PASS acr 29; make signoff-release 30; 119.74 mW; drop 0.981%; every own check passes
