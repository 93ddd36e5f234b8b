Tapeout checklist
=================

gmunden-acr is handed over as a hard block, a filled GDS with its abstract,
timing models, netlist, parasitics and constraints. This checklist holds each
tapeout target of the block (spares, decap, fill, antenna, DRC and LVS on the
filled GDS, layers, static drop, scan and timing) and each hand-off view
against the figure that a run measured, the check that measured it and the
run.

Release 1.3 is built by run 033, ``make gds`` and then one ``make signoff`` of
commit ``82bf888`` at NUM_CORES 12 on a new machine with an empty build
folder, from synthesis to the filled GDS and the views. Later commits changed
documents, CI and one make rule, so the design files are the same. ``make
signoff`` starts its sign-off step and the kit's whole deck in the background
as soon as the views are written, and runs the other own checks beside them.
Power on both workloads and every own check passed, ``make check-drc-kit``
among them, and their demonstrations failed their bad inputs as expected.
The make ended at 17:58 with exit status 0. The sign-off step ended::

   SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff-release`` (``signoff run signoff/acr.toml -j 6 --release``) on
the same build then ended ``SIGNOFF PASS acr: 30 passed``, the figures
recorded by the make included.

The figures below come from run 033 unless a row names another run. The
final database is fingerprinted in eco/mend/release-1.3.fingerprint.

Run 033's GDS has the layout changes made on main after run 019, as release
1.1's (run 023) had. From commit ``f3aabb9`` on, the TopMetal1 and TopMetal2
fill starts 3.0 um inside the die edge and the GDS carries TopMetal no-fill
over the outline (design review DR-28). From commit ``457b5a7`` on, the two
SRAMs of each row stand apart (DR-34), 0.96 um in runs 020 to 022 and 3.36 um
(seven sites) from commit ``bbcc2e8`` on. In runs 018 and 019 they abutted,
and the kit's whole DRC deck with the macros' layouts found M1.b errors along
the shared edges. The sign-off's DRC takes the SRAMs as black boxes and does
not see such errors, so ``make check-drc-kit`` (from commit ``d3c300b`` on)
runs the kit's whole deck on the filled GDS with the macros' own layouts, and
``make signoff`` runs it among its own checks. The sign-off's DRC does read
the macros' NWell and nBuLay, without their ties, and at 0.96 um it reported
NBL.c, NBL.d and NW.b1 in the gaps. NBL.c asks 3.2 um, hence the wider gap.
Global route places each SRAM input's antenna diode on the free row sites
nearest its pin (DR-35, from commit ``32d27d0`` on), and the ECO repairs the
output ports' hold with 0.15 ns more margin (DR-36, commit ``8d86426``).

Every figure stands in one row only, so that the next layout run replaces it
there.

.. list-table::
   :header-rows: 1
   :widths: 12 32 56

   * - Run
     - Record
     - Commands
   * - 033
     - Whole run of commit ``82bf888`` on a new machine with an empty build
       folder, from synthesis to the filled GDS and the views, with every own
       check
     - ``make gds``, then ``make signoff SIGNOFF_WHOLE="signoff run
       signoff/acr.toml -j 6 --record"`` at NUM_CORES 12, which runs ``make
       views``, then starts the sign-off step (``--out build/signoff/acr``)
       and ``make check-drc-kit`` in the background, and meanwhile runs
       ``python3 scripts/power_workloads.py`` and the own checks ``make
       check-layout``, ``make netlist-checks``, ``make check-views``, ``make
       check-grid-current``, ``make check-antenna-strict`` and ``make
       port-clocks`` with their demonstrations, ``make check-drc-kit-demo``
       among them, one after another
   * - 033, sign-off
     - Sign-off step of that ``make signoff`` (sign-off tool 1.6d) on the
       run 033 database and its filled GDS. It wrote its figures to the
       record and ended SIGNOFF PASS (29 passed). The pending list holds
       only the four-lane derivative.
     - ``signoff run signoff/acr.toml -j 6 --record --out
       build/signoff/acr``, as ``make signoff`` starts it
   * - 018
     - Fourth route of commit ``f155857``, with the SRAM pairs abutted
     - ``make signoff SIGNOFF="signoff run signoff/acr.toml -j 4
       --record"``, and the kit's DRC runner (``run_drc.py``, main rules) on
       its stream filled by the flow of commit ``f3aabb9``, run by hand
   * - 014
     - Third route, for the two ``cmp`` comparisons of the views
     - ``make route final gds`` and ``make views``

``make check-layout`` runs ``scripts/check_floorplan.tcl`` and then
``scripts/check_layout.tcl`` on the final database. The sign-off checks are
named as ``signoff help checks`` names them, and a row marked "033, sign-off"
was measured by the sign-off step of run 033.

Spares, decap and fill
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 14 6 20

   * - Item
     - Target
     - Figure
     - Measured by
     - Run
     - Status
   * - Spare share
     - at least 2% of the cell area
     - 2.87% in 156 groups of 12 cells (2,496 spare cells with their ties,
       37,079 um2)
     - ``make check-layout``
     - 033
     - met
   * - Spare spacing
     - groups at most 150 um apart
     - every group has another within 150 um (largest gap 139.0 um), and
       every row point lies within 97 um of a group
     - ``make check-layout``
     - 033
     - met. ``make check-layout-demo`` fails a copy without spares (a row
       point 248 um from a group).
   * - Spare inputs
     - every input tied
     - 4,056 of 4,056 spare inputs on 624 tie cells of their own groups, at
       most eight pins a tie
     - ``make check-layout``
     - 033
     - met. ``make check-layout-demo`` fails a copy with one spare input
       untied.
   * - Decap
     - decap in every free gap wide enough for one
     - no run of fill cells or empty sites as wide as sg13g2_decap_4
       (1.92 um), widest 1.44 um, with 114,024 decap cells placed
     - ``make check-layout``
     - 033
     - met. ``make check-layout-demo`` fails a copy with a 3.36 um gap.
   * - Density of Activ, GatPoly, Metal1, Metal5, TopMetal1 and TopMetal2
     - every global and window density rule
     - Activ 39.00%, GatPoly 24.40%, Metal1 43.65%, Metal5 48.97%,
       TopMetal1 50.18%, TopMetal2 41.03%, and no marker in the density
       table
     - drc (the deck's density table)
     - 033, sign-off
     - met
   * - Global density of Metal2 to Metal4
     - 35% to 60% (M2.j, M3.j, M4.j)
     - Metal2 42.20%, Metal3 40.74%, Metal4 47.13%
     - drc
     - 033, sign-off
     - met. The GDS fill fills Metal1 to Metal5 to the kit's filler rules in
       bars of 1 to 5 um between the routes.
   * - Window density of Metal2 to Metal4
     - at least 25% in every 800 um window (M2Fil.h, M3Fil.h, M4Fil.h)
     - no density marker in the deck's output
     - drc
     - 033, sign-off
     - met
   * - TopMetal fill at the die edge
     - chip fill may run up to the block's edge (TM1Fil.b and TM2Fil.b,
       3.0 um) and never enters the outline
     - nearest TopMetal1 and TopMetal2 fill 3.00 um inside the edge, and
       TopMetal1 (126/23) and TopMetal2 (134/23) no-fill over the whole
       outline with 0.00 um2 of it left unmarked
     - ``make check-views`` (GDS part) and ``make check-views-demo``
     - 033
     - met. ``make check-views-demo`` fails a copy with a TopMetal1 fill
       square 2.0 um inside the edge and copies without the TopMetal1 no-fill
       or the TopMetal2 no-fill over a column. The GDS of runs 018 and 019
       predates the change (Integration notes, section Power).

Antenna, DRC and LVS
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 14 6 20

   * - Item
     - Target
     - Figure
     - Measured by
     - Run
     - Status
   * - Antenna
     - no violation
     - 0 nets break an antenna rule
     - antenna
     - 033, sign-off
     - met. The ECO repeats antenna repair after its route, which cleared
       the 40 scan-input nets of run 012.
   * - Antenna at the SRAM edges
     - no ratio over 1.1 times its limit without diode (220 on metal, 22
       on vias), with a diode counted only from the layer that joins it to
       the gate
     - no gate over the margin in 8 markers from the 31 antenna rules, two
       each on Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1 and
       Ant.b_TopMetal2, worst 201.2 against 220 (limit 200) at (399.21,
       1811.84) um, west of the macros, in 34.0 min on 2 threads. Run 022 had
       28 markers, worst 214.4 in lane 2's line delay 1 odd macro. The two
       gates of run 020 at the A_BIST_ADDR[3] pin of lane 1's line delay 2
       even macro (251.2 on Metal4) have no marker. Run 019 had 0 markers.
     - ``make check-antenna-strict`` (``scripts/antenna_strict.py`` on the
       filled GDS)
     - 033
     - met. Global route places each SRAM input's diode on the free row
       sites nearest its pin and holds it there while the other cells are
       legalized (design review DR-35). In run 020 the diode of that pin was
       legalized 42 um from it, outside the macro halo, and the check failed.
       The check counts a diode only from the metal that joins it to the
       gate, while the router's check and the sign-off's antenna check count
       it on every layer. The kit's own deck does the same, so the check runs
       on a copy of it that is edited at run time. ``make
       check-antenna-strict-demo`` fails a gate whose only diode joins
       through Metal3 (309.5 against 220), which the kit's deck passes.
   * - DRC of the filled GDS
     - no violation
     - 0 markers from 862 KLayout rules and the density table, with the
       SRAMs taken as black boxes (drc, 3 of 3 items passed). With the two
       SRAMs of a row 0.96 um apart, runs 020 and 022 gave 24 NBL.c, 24
       NBL.d and 12 NW.b1 markers, all at x 1267.20 um in the gaps.
     - drc
     - 033, sign-off
     - met in the sign-off itself. Its DRC keeps the macros' NWell and
       nBuLay but drops their Activ and ties, so it takes the wells of the
       two macros of a row, both on VDD, for different nets. The macros now
       stand 3.36 um apart, which clears the 3.2 um of NBL.c, and the
       pending list no longer holds these three rules. The sign-off does not
       look inside the macros, which ``make check-drc-kit`` does (next row).
       The power grid no longer overlaps via arrays over the followpins,
       which removed the 16,060 TopVia1 markers of run 012.
   * - DRC with the SRAM layouts
     - no violation of the kit's whole deck on the filled GDS with the
       macros' own layouts, where only the kit's metal1_pin_Offgrid markers
       inside the macros may stand
     - 39 tables of the kit's deck completed, with only the 6,144
       metal1_pin_Offgrid markers inside the macros' layouts. Abutted as in
       runs 018 and 019, the pairs gave 1,206 M1.b markers along their
       shared edges (run 018's stream, main rules).
     - ``make check-drc-kit`` (``scripts/drc_kit.py``)
     - 033
     - met. The check ran beside the sign-off and the other own checks and
       ended at 17:54. ``make check-drc-kit-demo`` failed an abutted pair of
       the kit's layouts (201 M1.b), a GDS cut short and a table that
       crashed twice, and passed a table that crashed once on its retry.
   * - GDS against the database
     - the GDS that DRC and LVS read is the final database's
     - 0 shapes of the database missing from the GDS, 0 cells differing
     - drc, lvs
     - 033, sign-off
     - met in both checks
   * - LVS of the filled GDS
     - clean
     - 10 of 10 items passed, every pin and port of the extracted GDS on
       the net that the database gives it, the SRAMs compared at their
       edge. 249,384 instances, 88,122 nets and 372 ports compared.
     - lvs
     - 033, sign-off
     - met

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 14 6 20

   * - Item
     - Target
     - Figure
     - Measured by
     - Run
     - Status
   * - Signal layers
     - Metal1 to Metal5
     - every one of the 85,350 routed signal nets on Metal2 to Metal5 (0 nets
       elsewhere), with 1,079,412 um on Metal2, 1,785,596 um on Metal3,
       1,418,972 um on Metal4 and 1,121,309 um on Metal5
     - ``make check-layout``, and routing (top_layer)
     - 033, 033 sign-off
     - met
   * - Grid layers
     - Metal5 and TopMetal1, with Metal1 followpins
     - supply wires on Metal1, Metal5 and TopMetal1 only, no supply wire
       above TopMetal1
     - ``make check-layout``, and routing (top_supply_layer)
     - 033, 033 sign-off
     - met
   * - TopMetal2
     - left to the chip
     - nothing drawn on TopMetal2 in the database. The filled GDS holds
       33,775 TopMetal2 fill shapes for the TopMetal2 density rule, kept out
       of the three landing columns and 2.0 um beyond them.
     - ``make check-layout``, ``make check-views`` and the GDS fill log of
       ``make gds``
     - 033
     - met. The chip's straps land in the columns, and the block's fill
       stays (Integration notes, section Power).

Static drop
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 14 6 20

   * - Item
     - Target
     - Figure
     - Measured by
     - Run
     - Status
   * - Supply taps
     - six per rail, three each on the north and south edges, where the
       chip's TopMetal2 straps land
     - VDD and VSS each have six TopMetal1 pins, north and south at 1/6, 1/2
       and 5/6 of the width, and the power check feeds each rail at exactly
       these six points
     - ``make check-layout``, and ir with the [power] sources, as
       ``scripts/power_workloads.py`` runs it
     - 033
     - met
   * - Workload
     - the higher of full-load traffic and all-macro BIST
     - traffic 119.74 mW (7.36 mW in the macros) and BIST 105.69 mW (55.45
       mW in the macros), both with the SRAM access energy, so traffic is
       the sign-off workload
     - power, and ``scripts/power_workloads.py`` for both workloads
     - 033, 033 sign-off
     - met
   * - Static drop
     - 2% at 1.25 times the power, so 1.6% at the measured power
     - VDD 0.981% (11.77 mV) and VSS 0.586% (7.03 mV) on traffic, VDD
       0.794% (9.52 mV) and VSS 0.492% (5.90 mV) on BIST. The ir check of
       the sign-off run gives the same traffic figures.
     - ir, as ``scripts/power_workloads.py`` runs it
     - 033, 033 sign-off
     - met
   * - Grid current
     - every grid layer and via within the kit's current density limit at
       1.25 times the workloads
     - 11 layers and vias, 0 over the limit, at 209.79 mW, taken from the
       power reports of the same database: 1.25 times the 112.38 mW of
       logic on traffic and 1.25 times the macros' power on BIST (row
       Workload). Least margin 1.99 on Metal5 (1.0053 mA/um against 2.0),
       then 2.43 on Metal1. The drop at this load is 1.11% on VDD and 0.93%
       on VSS.
     - ``make check-grid-current``
     - 033
     - met. ``make check-grid-current-demo`` fails at ten times the load
       (TopVia1 at 2.1723 mA a cut against 1.4), on a BIST power report
       without the macro figure, on a lane count of 4 and on taps moved
       100 um off the supply pins.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 14 6 20

   * - Item
     - Target
     - Figure
     - Measured by
     - Run
     - Status
   * - Chain length and grouping
     - at most 300 flops, each chain within one lane or the shared logic
       and one clock
     - 40 chains of 64 to 195 flops, each traced from scan_in to scan_out,
       each in one lane or the shared logic and one clock, and every one of
       the 7,387 scan flops on a chain
     - ``make check-layout``
     - 033
     - met. ``make check-layout-demo`` fails a copy whose pclk and tck
       chains cross over.
   * - Shift through every chain
     - every chain shifts as listed
     - 40 of 40 chains passed, 7,387 of 7,387 flops shifted, 440 shifts at
       25 MHz (zero-delay simulation)
     - ``make netlist-checks`` (its scan-shift part)
     - 033
     - met

The chain table and what scan does not reach are in the scan record.

Timing
------

Timing is signed off in each mode at the slow corner (1.08 V, 125 C, 1.12
times the extracted capacitance) and the fast corner (1.32 V, -40 C, 0.88
times), with 5% OCV and the clock uncertainties of the specification.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 14 6 20

   * - Mode
     - Target
     - Figure
     - Measured by
     - Run
     - Status
   * - func and bist (the same figures)
     - setup and hold at least 0 at both corners
     - setup +0.238 ns at slow and +3.065 ns at fast, hold +0.289 ns at
       slow and +0.095 ns at fast
     - slack
     - 033, sign-off
     - met. The sign-off reports ``PASS  slack  63 of 63 items passed``,
       with setup in func at slow ``0.23813 ns (at least 0)`` from
       ``g_lane[2].u_lane/u_seq/sample_q[1]`` to
       ``g_lane[2].u_lane/u_comb/residual_q[9]``. Run 022 had +0.277 ns,
       run 020 +0.273 ns, run 019 +0.371 ns, and run 018 missed by
       0.077 ns.
   * - shift, 40 ns on every clock
     - setup and hold at least 0 at both corners
     - setup or recovery +13.582 ns at slow and +17.340 ns at fast (both
       recovery), hold +0.289 ns at slow and +0.095 ns at fast
     - slack
     - 033, sign-off
     - met
   * - Recovery, removal and pulse width, every mode
     - at least 0 at every corner
     - worst recovery +4.121 ns, removal +0.195 ns, pulse width +3.775 ns
     - slack
     - 033, sign-off
     - met
   * - Timing and drop after fill
     - timing and drop still hold on the database with spares, decap and
       fill
     - the rows above are measured on the final database, which holds the
       spares, decap and filler cells. The metal fill that the GDS gets
       after streaming is not in the extracted parasitics.
     - parasitics, slack, ir
     - 033, sign-off
     - partly met. The fill's capacitance is not extracted.

Electrical limits
-----------------

Every electrical limit passes in the sign-off step of run 033 (electrical,
28 of 28 items). The largest load at the slow corner is 286.1 fF against
300 fF, on ``g_lane[1].u_lane/u_comb/error_q[0]``, and the worst slew is
0.3963 ns against 0.5952 ns at the A_BIST_DIN[15] pin of a macro. The
largest fanout that the sign-off counts is 8, the limit, at the clk leaf
buffer ``clknet_leaf_0_clk_near``. The sign-off counts antenna diodes as load
and not as fanout, and the flow's own report after extraction
(``6_3_extract.log``) gives that buffer a fanout of 16.
The Q pins of the four BIST fail-bit flops of lane 2, which drove up to
351.7 fF in run 015, pass since global route repeats wires from 800 um. Every
scan port has a buffer at its pin. The clock slew is 108.2 ps against
150 ps at the typical corner, and clocks passes 33 of 33 items. The clk port
register farthest from the mean arrival lies 0.354 ns from it at slow,
against 0.5 ns.

Hand-off views
--------------

The rows below describe the views that ``make views`` wrote from the run 033
database, in a session of its own for each corner, and what ``make
check-views`` found on them in the same run. The GDS, the netlist and the
chain list were compared with the flow's own files by ``cmp`` after the run.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 14 6 20

   * - View
     - Target
     - Figure
     - Measured by
     - Run
     - Status
   * - acr_top.gds
     - the filled GDS
     - identical to final.gds, the GDS that DRC and LVS read, and TopMetal2
       fill 5.10 um or more from every LEF opening
     - ``make views``, ``make check-views``, ``cmp``
     - 033
     - met
   * - acr_top.lef
     - abstract of the block
     - SIZE 1714.56 BY 2400.3, 372 pins (every port, VDD and VSS), pin
       sides and layers, supply pins, obstructions and antenna areas (370
       signal pins on their layer and side, gate and diffusion areas of all
       370 right, partial areas on 368 pins with 2,230 layer values, largest
       221.92 um2 of Metal4 on clk)
     - ``make views``, ``make check-views``
     - 033
     - met
   * - acr_top_slow.lib, acr_top_typ.lib, acr_top_fast.lib
     - Liberty for each corner
     - 1.08 V at 125 C, 1.20 V at 25 C and 1.32 V at -40 C, from the func
       constraints. All 426 port arcs agree with OpenSTA on the netlist and
       SPEF within 0.8 ps at every corner. Each gives an area of
       3,764,478.75 um2 against the outline's 4,115,458 um2.
     - ``make views``, ``make check-views``
     - 033
     - met for timing. The area figure is the model writer's and was not
       checked.
   * - acr_top.v
     - netlist
     - the final netlist, which the own netlist checks simulate (identical
       to final.v by ``cmp``)
     - ``make views``, ``cmp``
     - 033
     - written
   * - acr_top_slow.spef, acr_top_typ.spef, acr_top_fast.spef
     - parasitics for each corner
     - extracted at 1.12, 1.0 and 0.88 times the capacitance of the kit's
       rules
     - ``make views``
     - 033
     - written
   * - acr_top_MODE_CORNER.sdc
     - constraints for each mode
     - func, bist and shift at the slow, typical and fast corners, nine
       files. Each read back alone in OpenSTA gives the flow's worst setup
       and hold, and neither is negative. The hold at fast is +0.1018 ns in
       every mode on the final stage's parasitics.
     - ``make views``, ``make check-views``
     - 033
     - met. In run 022 the views read -0.0172 ns at fast on lane 1's eq_*
       outputs, which the ECO now repairs with 0.15 ns more hold margin at
       the output ports (Integration notes, section Views).
   * - Scan chain list
     - delivered with the netlist (Integration notes, section Modes)
     - scan_chains.txt is copied among the views as
       acr_top_scan_chains.txt (identical by ``cmp``)
     - ``make views``, ``cmp``
     - 033
     - met

ECO 1 beside release 1.1
------------------------

This section is the record of release 1.2, which release 1.3 replaces.

ECO 1 changes release 1.1 in metal only (see ECO 1: STATUS.LOST_k in metal),
and release 1.2 carries it. Run 029 is one ``make signoff`` of commit
``3e5e312`` from a clean clone, which rebuilt release 1.1 (its fingerprint
checked), applied ECO 1 and ran both levels' sign-offs with ``--record`` and
every own check of both. It gave ``SIGNOFF PASS acr: 29 passed`` and ``SIGNOFF
PASS acr_eco1: 30 passed`` in the make itself, and runs/signoff.csv came out
unchanged. ``signoff run --release`` on the same build passed at both levels
(30 and 31 passed, the recorded figures included). runs/029-make-alone gives
the run's parts, its memory and what did not run. Run 028, of commit
``df5ba81``, built the same databases; its make's ECO sign-off was killed by
the out-of-memory killer and passed when run again alone, and ``signoff run
--release`` passed at both levels on its build (30 and 31 passed). The ECO's
figures equal run 027's, whose final DEF is the same byte for byte. Run 030,
of commit ``74d3025``, repeated the make with the gate-level simulation of
LOST_k and ECO 1's new testbench in it, with the same verdicts, the same
fingerprints and the same recorded figures (runs/030-make-head).

.. list-table::
   :header-rows: 1
   :widths: 24 24 24 28

   * - Target
     - Release 1.1 (run 023)
     - ECO 1 (runs 028 and 029)
     - Check
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0; 114 spares joined, 329 nets rerouted
     - sign-off frozen and goals
   * - Masks that change
     - -
     - Metal1 to Metal5, Via1 to Via4; every other layer as release 1.1's
     - ``make eco1-masks``
   * - STATUS.LOST_k at gate level, zero delay
     - release 1.1's netlist fails it (33 of 33 reads after a fall wrong)
     - 417 of 417 STATUS reads as specified on every lane and tracker (in
       the make of run 030; before it on run 029's databases, run by hand)
     - ``make eco1-lost-netlist``
   * - Setup, slow corner, func and bist
     - +0.168 ns
     - +0.165 ns
     - sign-off slack
   * - Hold, every mode and corner
     - +0.090 ns
     - +0.090 ns
     - sign-off slack
   * - Electrical limits
     - 28 of 28
     - 28 of 28 (run 026, before the BUF8s: 25, slews up to 3.06 ns)
     - sign-off electrical
   * - DRC, LVS, antenna, routing
     - pass
     - drc 3 of 3, lvs 10 of 10, antenna 1 of 1, routing 6 of 6
     - sign-off
   * - Strict antenna check of the GDS
     - 20 markers, worst 215.0
     - 20 markers, worst 215.0, none over the 220 allowed (run 026: 36)
     - ``make check-antenna-strict``
   * - Kit's whole DRC deck with the SRAM layouts
     - only the 6,144 off-grid pin markers in the macros
     - 39 tables completed, only the 6,144 off-grid pin markers inside the macros
     - ``make check-drc-kit``
   * - Power, full-load traffic; static drop
     - 118.99 mW; 0.761%
     - 119.14 mW; 0.761%
     - sign-off power and ir
   * - Supply-grid current
     - smallest margin 1.99 (Metal5)
     - smallest margin 1.99 (Metal5)
     - ``make check-grid-current``
   * - Scan chains
     - 40 chains, 7,364 flops, all shift
     - 40 chains, 7,382 flops (chains 1, 21, 35 at 200), all shift
     - ``make netlist-checks``, ``make check-layout``
   * - BIST on the netlist
     - 12 of 12
     - 12 of 12
     - ``make netlist-checks``
   * - Equivalence with the RTL
     - pass
     - 6 of 6 against the patched RTL resynthesized
     - sign-off equiv
   * - Hand-off views
     - written, checks pass
     - written in build/eco1/views, ``make check-views`` passes; the LEF and the
       typical and fast SDCs equal release 1.1's
     - ``make eco1-views``, ``make check-views``
