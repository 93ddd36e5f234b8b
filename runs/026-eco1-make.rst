ECO 1 by make on release 1.1's database
=======================================

Run 026 is ``make eco1-signoff`` of commit ``ff050c2`` in the checkout of run 024, whose build
folder holds run 024's rebuild of release 1.1 (release 1.1's fingerprint). It is the first run of
ECO 1 from its start to its sign-off: the start checked, the spares joined and routed, the
extraction, the GDS with the changed metals filled again, the views, the sign-off of level
acr_eco1 (``signoff run signoff/acr_eco1.toml -j 6``), the kit's whole deck on its GDS and the
own checks, all as the make targets of that commit run them. It is not a whole ``make signoff``
from a clean clone: the release's stages were not built again.

ECO 1 is not signed off by this run. Its sign-off failed the electrical check on slews of up to
3.06 ns against the kit's 2.51 ns, and commit ``4c1e89c`` changes the script for that (trial 9 of
runs/025). Two faults of the make targets came to light and are mended in later commits.

Route
-----

``make eco1-start`` printed ``ok  fingerprint: equal to eco/eco1/release-1.1.fingerprint``.
flow/eco1.tcl joined 96 spares (per lane 6 scan flops, 12 NAND2, 7 inverters, 3 AND2, 3 A21OI
and a BUF8 for the reset) and removed the wires of 244 nets. After the router's first pass two
nets were over the antenna rule, ``eco1_lane0_lost_2`` and ``eco1_lane1_reset``, as in the trials;
the first antenna round gave both new guides on Metal1 to Metal3 only, and the router and the
antenna check were then clean. The layers of the router's wires for these nets were not read
before the database was overwritten. Chains 1, 21 and 35 grew from 194 to 200
registers. scripts/eco1_nets.py against the release's DEF: 96 nets added, none removed, 200
changed, of which 148 touched by the ECO and 52 moved by the router; special nets unchanged.

Timing and electrical
---------------------

flow/extract.tcl on the routed database (the flow's own extraction and timing, func mode):

============================  ===============  ===============
Figure                        Release (run 024)  ECO 1 (run 026)
============================  ===============  ===============
Worst setup, slow              +0.168 ns        +0.004 ns
Worst hold                     +0.065 ns        +0.070 ns
Slew misses (Liberty limit)    none             12 pins, worst 3.06 ns
============================  ===============  ===============

The worst setup path is lane 2's read of STATUS bit 12: ``u_regs/_2007_``, a NOR2 of size 1
that drove the read data register's D pin over 610 to 700 um of wire in release 1.1 (a later
reading of the release's database; this record first called it beside the register), now drives
the A21OI of the new read path two spare groups away (0.231 pF, 2.91 ns of slew, 2.48 ns of delay), and that A21OI drives the
inverter of another group. The other slew misses are the trackers' LOCK nets, whose small drivers
now also reach a scan flop and an inverter in the lane's spare groups (lane 2 tracker 0 and lane 1
tracker 2). The sign-off read the same: its electrical check failed with 25 of 28 items, 12 pins
over the slew limit in each mode at the slow corner, worst ``spare_25_12_sg13g2_sdfrbpq_1/D`` at
3.057 ns (at most 2.507), while its slack check passed 63 of 63 items. The release's two clk_near
fanout lines appear in both extractions and are no ECO change.

Commit ``4c1e89c`` puts a spare BUF8 near the driver of each LOCK net and of each read data bit
and the read path's inverter beside its A21OI. Trial 9 of runs/025 ran that script on the same
start: 114 spares joined, 277 nets, one antenna round, and in the flow's extraction setup
+0.165 ns, hold +0.070 ns and no slew miss. No GDS, view or sign-off of that database exists yet.

Sign-off of level acr_eco1
--------------------------

``signoff run signoff/acr_eco1.toml -j 6 --out build/signoff/acr_eco1`` (sign-off 1.6d) ended, after
1 h 26 min::

   SIGNOFF FAIL acr_eco1 (not signed off): 29 passed; failed: electrical, record;
   not applicable: rebuilt, levels, faults

- electrical, 25 of 28 items: the slew misses above, in each of func, shift and bist at the slow
  corner.
- record: runs/signoff.csv has no row for acr_eco1. Only the whole ``make signoff`` with
  ``--record`` writes one, and it has not run with ECO 1.
- frozen 9 of 9 (cells added, removed, resized and moved 0; 296 nets rerouted; the top layers,
  pins, pin order, outline, ports and base layers as release 1.1's), goals 10 of 10, equiv 6 of 6
  against the patched RTL resynthesized, rtl 6 of 6, structure 7 of 7, crossings 10 of 10.
- slack 63 of 63: setup +0.0044 ns (func and bist, slow corner; release +0.168), hold +0.0898 ns
  (fast corner; release +0.0898), shift setup +13.49 ns.
- drc 3 of 3 (0 violations), lvs 10 of 10, antenna 1 of 1, routing 6 of 6 (0 router
  violations), gatesim 24 of 24, bench 17 of 17, coverage 3 of 3, mutants 2 of 2 (28 of 30 and
  17 of 20), clocks 33 of 33, power 5 of 5 (119.13 mW; release 118.99), ir 2 of 2 (0.761%).

Own checks
----------

- ``make check-layout`` with the ECO's variables failed two items of scripts/check_floorplan.tcl:
  ``every one of 7364 scan flops is in a chain (7382 chained)`` and ``chains 1, 21 and 35 mix
  lane<k>, shared``. The script did not know the joined spares: it counted spare flops as no
  scan flops and put them in the shared logic. Commit ``a570bc2`` reads CHECK_JOINED there as
  check_layout.tcl and scan_shift.py do; on this database the two items then pass, and they
  still fail without the list. The other items of both scripts passed (spares, ties, decap,
  layers, pins, halos, utilization 58.91% on the final database).
- ``make scan-shift``: 40 of 40 chains, 7,382 of 7,382 flops shifted, 450 shifts at 25 MHz.
- ``make four-state``: 7 outputs, 0 unknown in 3,677 samples. ``make bist-netlist``: 12 of 12
  macros pass.
- Views: the ECO's views at the three corners give the same worst slacks as the flow's session
  (func and bist: slow setup +0.0044 ns, hold +0.2323 ns; fast hold +0.0640 ns; shift: slow
  setup +13.576 ns). The view checks' SDC and model parts passed on them.
- ``make check-grid-current`` with the ECO's power reports: every layer within the kit's DC
  limits, smallest margin 1.99 on Metal5.

- ``make check-antenna-strict`` on the ECO's GDS: 36 markers, none over 1.1 times its limit
  (release: 20, worst 215.0).
- ``make port-clocks``: clk skew at the port registers 0.674 ns at the slow corner over all
  ports.
- ``make eco1-masks`` failed: ``the cell placements differ``. The stream places the router's vias
  as cells of their own, and the 1,010 new via placements alone made the placement lists differ.
  Commit ``79e6753`` compares the via cells as shapes with the wires and the other placements as
  before; on this pair it then reports the same 262,890 placements of 149 cells and masks changed
  Metal1 to Metal5 and Via1 to Via4, only the allowed layers (Metal1 20 um2 of drawn shapes;
  Metal2 to Metal5 fill written again).
- ``make check-drc-kit`` on the ECO's GDS was stopped by hand after 67 minutes, before it ended,
  to free the cores for run 027; it counts as not run. ``make eco1-demo`` did not run, since the
  checks before it failed.

Faults of the make targets
--------------------------

- VIEWS_DIR leaked. scripts/views.mk exports VIEWS_DIR, so the sub-make of ``make eco1-views``
  took the release's folder from the environment and wrote ECO 1's views over release 1.1's in
  ``build/acr/lanes3/views``; the view checks then read them there. In a whole ``make signoff``
  that would have overwritten the release's views while its own checks read them. Commit
  ``4c1e89c`` names VIEWS_DIR in eco1-views and in the ECO's check variables. The release's
  final DEF and GDS, and so its fingerprint, were not touched.
- The joined spares in check_floorplan.tcl, above.

Not run or not checked
----------------------

- The database of commit ``4c1e89c`` (with the BUF8s) has no GDS, views or sign-off yet.
- No whole ``make signoff`` from a clean clone with ECO 1 has run, so runs/signoff.csv holds no
  acr_eco1 figures and ``signoff run --release`` was not run at that level.
