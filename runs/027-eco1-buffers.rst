ECO 1 with the BUF8s, by make on release 1.1's database
=======================================================

Run 027 is ``make eco1-signoff`` of commit ``79e6753``, which took 1 h 56 min, in the checkout of run 024, after run 026
in the same build folder. Before it, ``make views`` wrote release 1.1's views again into
``build/acr/lanes3/views``, which run 026 had overwritten (func slow setup +0.1675 ns, hold
+0.2521 ns, as run 023's). Make then routed ECO 1 again, since flow/eco1.tcl had changed, and
ran the extraction, the GDS, the views, the sign-off of level acr_eco1 at -j 6, the kit's whole
deck on the ECO's GDS and the own checks. The release's stages were not built again. Like run
026, it is not a whole ``make signoff`` from a clean clone, and the sign-off ran without
``--record``.

Route
-----

flow/eco1.tcl joined 114 spares: per lane 6 scan flops, 12 NAND2, 7 inverters, 3 AND2, 3 A21OI,
6 BUF8 near the drivers of LOCK and of the read data (91 to 369 um from them), and a BUF8 for the reset. It removed the
wires of 277 nets. The router's first pass left one net over the antenna rule,
``g_lane[1].u_lane/u_regs/_0526_``, a net of lane 1's read mux that the ECO did not touch and the
router had moved. The first antenna round gave it new guides on Metal1 to Metal3, and the router
and the antenna check were then clean. The router was not held to those layers: final.def,
read after the run, has 219 of the net's 248 um on Metal4 and short pieces on Metal3 and Metal2. Chains 1, 21 and 35 grew from 194 to 200.
scripts/eco1_nets.py against the release's DEF: 114 nets added, none removed, 215 changed, of
which 163 touched by the ECO and 52 moved by the router.

Timing before and after
-----------------------

flow/extract.tcl (the flow's extraction and timing, func mode) and the views' sessions:

==================================  ==================  ==================  ==================
Figure                              Release (run 024)   Run 026 (96 spares) Run 027 (114)
==================================  ==================  ==================  ==================
Setup, slow, func and bist          +0.168 ns           +0.004 ns           +0.165 ns
Hold, flow's session                +0.065 ns           +0.070 ns           +0.070 ns
Slew misses                         none                12 pins             none
Views: func slow setup / hold       +0.1675 / +0.2521   +0.0044 / +0.2323   +0.1646 / +0.2403
Views: func fast hold               +0.0630             +0.0640             +0.0633
==================================  ==================  ==================  ==================

Sign-off of level acr_eco1
--------------------------

``signoff run signoff/acr_eco1.toml -j 6 --out build/signoff/acr_eco1`` (sign-off 1.6d) ended, after
55 min::

   SIGNOFF FAIL acr_eco1 (not signed off): 30 passed; failed: record;
   not applicable: rebuilt, levels, faults

Every check but record passed: electrical 28 of 28 (run 026: 25), slack 63 of 63 with setup
+0.16458 ns and hold +0.089838 ns (release 1.1: +0.16753 and +0.0898), frozen 9 of 9 (cells
added, removed, resized and moved 0, 329 nets rerouted, the four top layers, pins, pin order,
outline, ports and base layers as release 1.1's), goals 10 of 10, equiv 6 of 6 against the
patched RTL resynthesized, rtl 6 of 6, structure 7 of 7, crossings 10 of 10, clocks 33 of 33,
drc 3 of 3 (0 violations), lvs 10 of 10, antenna 1 of 1, routing 6 of 6, gatesim 24 of 24,
bench 17 of 17, coverage 3 of 3, mutants 2 of 2 (29 of 30 and 17 of 20), power 5 of 5
(119.14 mW; release 118.99 mW), ir 2 of 2 (0.761%), shift setup +13.49 ns.

record failed because runs/signoff.csv has no row for acr_eco1: the row comes from the whole
``make signoff`` with ``--record``, which has not run with ECO 1. So ECO 1 is not signed off by
this run, and release 1.2 is not made.

Own checks
----------

``make eco1-checks`` within the make, in order:

- ``python3 scripts/power_workloads.py`` with the ECO's configuration: traffic 119.14 mW, BIST
  104.78 mW (55.45 mW in the macros), each with its power and drop checks passing.
- ``make check-layout``: every item of check_floorplan.tcl and check_layout.tcl on the final
  database passed (chains 1, 21 and 35 hold 6 joined spare flops each; 114 joined spares left
  out of the tie check; utilization 58.91%), but the target failed: its run on the placed
  database read the ECO's chain list, against which the release's placed chains 1, 21 and 35
  differ. Commit ``8dc78bc`` gives that run the placed database's own list (PLACED_CHAINS, the
  release's for the ECO); run by hand on this build with that commit's makefile, the target
  passes.
- ``make netlist-checks``: scan shift 40 of 40 chains, 7,382 of 7,382 flops, 450 shifts at
  25 MHz; four-state 7 outputs, 0 unknown in 3,677 samples; BIST on the netlist 12 of 12
  macros, IDCODE 10ac5001, MBIST_STATUS 00001 after 5,330 clk cycles.
- ``make check-views`` on ``build/eco1/views``: each of the nine SDCs read back alone gives the
  flow's worst setup and hold; the three timing models match OpenSTA on the netlist within
  0.8 ps; the LEF matches the database (pins, supply pins, landing columns, obstructions,
  antenna data); the GDS keeps TopMetal2 and TopMetal1 fill out of the openings and 3.0 um
  from the edge.
- ``make port-clocks``: clk over all port registers 2.147 to 2.825 ns at slow (spread 0.678 ns)
  and 0.917 to 1.232 ns at fast.
- ``make check-grid-current``: 11 layers, none over the kit's DC limits, smallest margin 1.99
  on Metal5, at 209.04 mW.
- ``make check-antenna-strict``: the make's own run was stopped by mistake: a command that was
  meant to stop a duplicate run of the same target, started by hand beside the make, matched
  both. It was run again alone on the same GDS (``make check-antenna-strict`` with the
  ECO's STAGE_DIR and ANTENNA_DIR): ``ok    antenna_strict: 20 markers, none over 1.1 times
  its limit``, worst 215.0 (limit 200), as release 1.1's 20 markers; run 026's GDS gave 36.
- ``make eco1-masks``: passed, as under Masks.
- ``make check-drc-kit`` on the ECO's GDS, in the background beside the sign-off (8 threads):
  39 tables completed with no crash, and ``ok  drc_kit: 6144 markers, all metal1_pin_Offgrid
  inside the macros' layouts``, as release 1.1.
- ``make eco1-demo`` did not run within the make, since the checks before it failed; run by
  hand on the same build after them, each bad input failed as expected: a final DEF with one
  coordinate changed (``FAIL  fingerprint: def_sha256 differs``), a GDS pair moved by 0.04 um
  (``gds_sha256 differs``) and the ECO's GDS with a TopMetal1 square added (``eco1_masks:
  layers changed outside the allowed list: TopMetal1 126/0``).

Masks
-----

``make eco1-masks`` (scripts/eco1_masks.py of ``79e6753``), run by hand on the pair beside the
make and again by it: the same 262,890 placements of 149 cells, and::

   masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   ok  eco1_masks: only the allowed layers differ

Metal1 changes by 22.48 um2 of drawn shapes (pin access), Metal2 to Metal5 by their wires and
their fill, written again by the flow's fill rules; every other layer, TopVia1 to TopMetal2 and
the base layers among them, is as release 1.1's shape for shape.

Views
-----

``build/eco1/views`` against release 1.1's ``build/acr/lanes3/views``, compared with cmp: the
LEF and the SDCs of the typical and fast corners are the same byte for byte; the GDS, the
netlist, the SPEF and Liberty of each corner, the SDCs of the slow corner and the scan chain list
differ. The slow SDCs name another reference register, the one nearest the mean clock arrival.
The Liberty values differ by at most 0.116 ns (slow), 0.065 ns (typical) and 0.033 ns (fast), the
largest on scan_out[20]'s clock-to-output.
