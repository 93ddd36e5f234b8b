Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and were asked to break it with worked cases.
A second reading of the plan against the requirements added DR-12 to DR-17.
DR-18 to DR-33 come from working the power grid's via clean-up and the
TopMetal2 landing columns through on the run 012 databases and the floorplan
of run 014, from the block's side and from the chip's, and DR-34 from
running the kit's full DRC deck on a filled GDS with the macros' layouts in
it. DR-35 comes from the strict antenna check of run 020, and DR-36 from the
hand-off views of run 022. DR-37 to DR-49 come from a reading of ECO 1 (the
interface specification's section STATUS.LOST_k and the plan of the change,
doc/eco1.rst) by a reader with no part in it, who also simulated the
patched RTL and compared the plan's gate equations with it exhaustively. After that
reading, runs 025 and 026 changed two parts of the plan: nets over the antenna rule get new
guides on Metal2 and Metal3 in antenna rounds, and a spare BUF8 near the driver of each LOCK
net and each read mux output takes the new branch (doc/eco1.rst). DR-50 to DR-55 come from a
second reader with no part in the ECO, who went over these two changes with the plan, the
interface specification, flow/eco1.tcl, runs 025 to 027 and run 027's database, and timed the
new paths with OpenSTA on that database. That reader did not read the RTL, model or testbench
patches or the GDS, and ran no sign-off, make or DRC. Each row gives the failing case, its severity, what was changed (or why
nothing was), and the testbench run or flow check that covers it. Testbench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - At four lanes two macro rows and a 230 um channel per lane (2,451 um)
       do not fit the 2,450 um core.
     - high
     - The column runs the full core height, the channel height is derived
       from the core height and must stay at least 150 um, and the shared
       logic sits beside the column.
     - floorplan check (macros inside the core, channel heights,
       orientation) and a global route without overflow at the chosen LANES
   * - DR-2
     - A write pending across rst_n is performed after release although
       the slave reported it failed, and its late acknowledge completes the
       next read with stale data. Under preset_n reset address and data can
       be written to 0x000.
     - high
     - The core acts only on a request edge seen after its own reset and
       latches address and data on it. The slave requests only while the
       acknowledge is low and the core is ready. preset_n keeps the held
       address and data.
     - reset_core, reset_apb
   * - DR-3
     - A BIST start or stop lands on a functional access next to an
       A_BIST_EN change, and rst_n after a finished BIST can rerun March C-
       in traffic.
     - high
     - The lane is stopped and drained, A_MEN and A_BIST_MEN are idle for
       two cycles on each side of every A_BIST_EN change, and the comb is
       cleared and the line delays marked empty on return.
     - assertion in acr_sram; bist
   * - DR-4
     - A synchronizer on trst_n swallows the first TCK edges, so an IR scan
       right after reset never reaches Shift-IR.
     - medium
     - trst_n resets the TAP directly for assertion and release, with
       recovery and removal timed against tck.
     - tap; sign-off recovery and removal slack on the TAP flops
   * - DR-5
     - A 25 ns output delay on TDO leaves the chip's falling-edge retiming
       no time.
     - medium
     - The SDC puts 40 ns on tap_tdo, so the chip keeps 15 ns.
     - sign-off setup slack on tap_tdo in func and bist
   * - DR-6
     - A sample 15 or more cycles late finds the accumulator holding the
       next comb product.
     - medium
     - Carrier and comb products have separate sums and hold registers.
     - spacing (11, 12, 14, 15, 40 and random)
   * - DR-7
     - Re-interpolating tap 1 gives tap 2 three neighbours (D = 2,725).
     - low
     - Line delay 2 stores r delayed by whole samples, and tap 2 reads it at
       2D - 4a quarter samples with weights 0 or 1/2.
     - delay_a, delay_b (every residue of D mod 4, D = 2,725, 8 and 4,088)
   * - DR-8
     - The plan forbade a two-cycle sine table, although the phase loop has
       two spare cycles.
     - low
     - The specification states the slack of each loop (prediction 0,
       phase 2). A fifth CMAC stage stays forbidden.
     - slot table in the specification; the testbench matches the model
       cycle for cycle (FIGURE latency_cycles)
   * - DR-9
     - The grid was sized below the all-macro BIST power (74 mW for 16
       macros).
     - low
     - The grid is sized for 120 mW, and both workloads are measured on the
       final netlist.
     - sign-off power and IR drop on both workloads
   * - DR-10
     - A 1.4:1 core with a ring outside it is not a 1.4:1 die.
     - low
     - The die is exactly 1.4:1 and the core is inset equally on every side.
     - floorplan check (die aspect ratio, margins, utilization)
   * - DR-11
     - The planned size in the limits (62,000 cells) is twice the estimate.
     - medium
     - No change. The figure is a ceiling for the spread between synthesis
       settings, and LANES is still chosen against 31,000.
     - sign-off size check; first synthesis counts at both lane counts in
       runs/
   * - DR-12
     - The tck-side BIST toggle is left at 1 by a finished run. A later
       rst_n or trst_n alone makes the core see a toggle and start BIST in
       live traffic.
     - high
     - The start is a request level that trst_n clears, and the core starts
       only on a rising request edge seen low since its own reset.
     - bist (rst_n and trst_n after a run), bist_status
   * - DR-13
     - A sample arriving 20 cycles late is corrected with the comb
       prediction of the following sample.
     - high
     - The comb sum of sample n+2 is copied into the hold register only
       after sample n+1 has used the previous one.
     - spacing
   * - DR-14
     - A new line delay in traffic makes tap 2 read at the old delay, or
       read words never written.
     - medium
     - D takes effect at a frame boundary, and both line delays are marked
       empty there.
     - dchange
   * - DR-15
     - A tracker with no carrier reports lock, since a zero amplitude makes
       the phase detector output zero.
     - medium
     - Lock also needs the larger amplitude component above a programmed
       minimum, both conditions for a programmed number of samples, and is
       cleared at reset.
     - regs (nocarrier case)
   * - DR-16
     - With TCK stopped during a second BIST, the tck side never sees done
       fall and returns the first run's pass.
     - medium
     - The tck-side result is cleared at each start, done is held until the
       tck side has copied it and dropped its request, and a new start is
       taken only after done is seen low.
     - bist_status
   * - DR-17
     - A rst_n pulse shorter than a pclk period during an APB access leaves
       the slave waiting for an acknowledge that never comes.
     - high
     - rst_n also clears the pclk-side core-ready synchronizer
       asynchronously, and the slave ends a pending access with PSLVERR
       whenever core-ready is low.
     - reset_core (short pulse)
   * - DR-18
     - The grid stage removes the 1 x 11 TopVia1 top of the followpin stack at the 1,460
       crossings that lie under a Metal5 mesh strap (736 VDD, 724 VSS), so a followpin could
       lose its path to TopMetal1 there.
     - low
     - No change. All 5,592 crossings of each net keep their Via1 to Via4 arrays of 24
       cuts. At the 1,460 the stack's Metal5 pad lies inside the 4 um mesh strap, and the
       mesh's 4 x 11 TopVia1 array on the same TopMetal1 strap contains the removed array in
       every case. With the cuts of both floorplan databases merged in KLayout, run 012 has
       240,304 TopVia1 cuts and 16,060 shapes that are not single 0.42 um squares, and run
       014 has 224,244 cuts, all single squares at least 0.42 um apart.
     - grid and drc (TV1.a, TV1.b) in the run 014 sign-off; check_power_grid in the grid
       stage
   * - DR-19
     - Nothing in the flow or the sign-off compared supply-grid currents with the technology
       LEF's DCCURRENTDENSITY, since ir checks drop and grid checks connectivity. The LEF gives
       0.4 for Via1 to Via4, 1.4 for TopVia1, 1 for Metal1, 2 for Metal2 to Metal5 and 15 for
       TopMetal1. The kit's SG13G2 Process Specification (section 2.15, Maximum Current
       Densities) gives the cut figures in mA per via and the metal figures in mA per um of
       width, for 11 years at 105 °C, so a Via1 cut may carry 0.4 mA and not the 14.4 uA of the
       per-um2 reading. An earlier analysis on the run 012 final database, with the TopVia1
       removal of DR-18 applied in memory (159 mW), had put at most 0.248 mA on a TopVia1 cut.
     - medium
     - Closed by an own check, without a change to the grid. scripts/grid_current.py loads the
       logic at 1.25 times its traffic power and each SRAM at 1.25 times its BIST share (208.90
       mW in all, against 1.25 x 119.03 mW), feeds each rail at the sign-off's six TopMetal1
       taps, runs analyze_power_grid -enable_em on VDD and VSS and gives the worst current per
       cut and per um of width on every grid layer. On the run 014 database every layer is
       within its limit (`make check-grid-current STAGE_DIR=build/acr/lanes3`). The smallest
       margins are Metal5 1.62 (1.24 mA/um on an SRAM strap beside the middle north tap),
       Metal1 2.48 (0.40 mA/um on a followpin at the north-west tap), TopMetal1 4.68, TopVia1
       6.56 (0.214 mA a cut) and Via4 7.95 (0.050 mA a cut). Via1 to Via3 keep margins of 23 or
       more.
     - make check-grid-current and check-grid-current-demo (tenfold load fails TopVia1); run
       016 record
   * - DR-20
     - Taking 1,460 TopVia1 arrays out raises the static drop above the 0.882% (10.58 mV)
       that run 013 measured on traffic with the old grid (limit 1.6%, 19.2 mV).
     - low
     - No change. Each removed array was in parallel with a 44-cut array between the same
       Metal5 and TopMetal1 shapes. The drop analysis of DR-19, run with and without the
       removal, moved no instance supply pin by more than 7 uV on either net.
     - ir on traffic and BIST in the run 014 sign-off
   * - DR-21
     - Arrays of the other grids can overlap in the same way, for example the SRAM grid's
       Via4 and TopVia1 arrays where mesh straps cross the SRAM column, or the arrays where
       the ring meets the straps.
     - low
     - No change. Over every pair of same-net arrays on one cut layer, the run 012 grid has
       only the 1,460 TopVia1 pairs and the run 014 grid none. The 21 VDD and 20 VSS mesh
       straps that cross the column run in the lane channels, clear of the SRAM straps. The
       10 x 10 um arrays where the Metal5 ring crosses TopMetal1 (121 cuts) overlap nothing.
       The VDD Metal5 ring is cut over the column and ends at the east side in two 1.76 um
       stubs with 1 x 11 arrays of their own.
     - FLW 21 stop in the grid stage; drc in the run 014 sign-off
   * - DR-22
     - The rule that the smaller array goes also deletes where two arrays overlap only
       partly, and it does not check that the kept array joins the same Metal5 shape to the
       same TopMetal1 strap. Two TopVia1 arrays whose boxes meet only in their 0.42 um
       TopMetal1 enclosures can stand on Metal5 shapes almost 0.64 um apart, so the deleted
       array's strap loses that crossing. At equal cut counts the first one found goes. The
       net stays in one piece, so check_power_grid and the sign-off grid check still pass.
     - medium
     - Open. Delete an array only when its cuts lie inside the other array's box, which
       holds for all 1,460 today, and stop with FLW 21 on any other overlap. After the
       removal, count a TopVia1 array over the Metal5 pad of every followpin stack (5,592 a
       net) and stop if one is missing.
     - grid stage log of run 014 (proposed count)
   * - DR-23
     - The test for leftover overlaps compares via boxes, not cuts, in 20 um columns. Cuts
       of two arrays whose boxes do not overlap can still break the cut spacing, because
       Via1 to Via4 are enclosed by only 0.005 um on one side (cuts 0.01 um apart against
       0.22 um). An array wider than 20 um would be compared with one neighbouring column
       only.
     - low
     - No change. No array is wider than 10 um, and the merged cuts of the run 014
       floorplan (DR-18) have no pair under the spacing on any of the five cut layers. The
       kit's deck stays the check.
     - drc in the run 014 sign-off
   * - DR-24
     - A chip TopMetal2 strap wider than the block's pin. Each column is 32 um wide (x from
       269.76 to 301.76, 841.28 to 873.28 and 1412.80 to 1444.80 um) and holds a VDD and a
       VSS pin of 10 um, 6 um apart. A chip strap reaching past the outer edge of its pin
       comes within 3.0 um of the block's fill (TM2Fil.c). A pair closer than 5 um breaks
       the recommended TM2.bR (both wider than 5 um, over 50 um of run), and a strap wider
       than the column cannot enter at all.
     - medium
     - The integration notes, section Power, give the columns, the LEF openings and the
       widest landing strap. With 2.0 um to the obstruction (TM2.b) and 5.0 um between the
       straps of a pair (TM2.bR), that is 10.5 um a net, from the outer edge of its own pin
       (VDD 272.76 to 283.26 um and VSS 288.26 to 298.76 um in the first column), or 12 um
       with TM2.b alone. A wider chip strap is to be narrowed before the block edge.
     - the chip's DRC; make check-views for the openings in the LEF
   * - DR-25
     - The LEF's TopMetal2 obstructions end exactly where the fill ends, at the column
       edges. A chip router keeps only TM2.b's 2.0 um from an obstruction, so a strap or
       wire that it places legally inside a column can end 2.0 um from fill, under the 3.0
       um of TM2Fil.c.
     - medium
     - Each TopMetal2 obstruction now reaches 1.0 um into its column (openings from 270.76
       to 300.76, 842.28 to 872.28 and 1413.80 to 1443.80 um), and the fill is held 3.0 um
       clear of the openings (DR-33), so a chip wire even at the obstruction edge is 3.0 um
       from the fill. The LEF check requires the obstructions to cover exactly the die
       outside these openings, and fails on a LEF whose openings are the full columns.
     - make check-views (LEF part) and check-views-demo (landing_edge) on build/ref012;
       the chip's DRC
   * - DR-26
     - A chip strap running east-west. TopMetal2 is the kit's horizontal layer, but the
       obstructions span the block's full height between the columns, so no TopMetal2 can
       cross the block's 1,714.56 um width. add_pdn_stripe has no direction option, so a
       chip grid drawn by pdngen cannot place the north-south pieces in the columns either.
     - medium
     - The integration notes, section Power, state that TopMetal2 crosses the block only
       north-south inside the openings, and that the chip draws those pieces itself. The
       band along the north and south edges, kept free of fill and obstruction, was not
       taken.
     - the chip's floorplan; make check-views for the obstructions
   * - DR-27
     - A chip that feeds the south pins from the north through the columns. A 10 um
       TopMetal2 strap over the block's 2,400.3 um height is 240 squares, or 3.5 ohm at
       0.0145 ohm per square. At the 20.1 mA that a pin carries on average (1.25 x 115.79 mW
       of run 013 over six pins) that is up to 70 mV, against the block's whole 19.2 mV, and
       whatever the block's own straps carry in parallel is drop that its sign-off never
       saw.
     - medium
     - The integration notes, section Power, ask for the north pins to be fed from the
       chip's grid north of the block and the south pins from the south, and say that the
       block's drop is signed off with all twelve pins at the supply.
     - the chip's IR analysis; ir in the run 014 sign-off takes the twelve pins as ideal
       sources
   * - DR-28
     - The chip's own fill. The kit's TopMetal filler excludes existing fill shapes without
       growing them. Run over the chip, it fills the empty columns right up to the block's
       fill and fills outside the block up to its edge, as close as 2.0 um to the block's
       fill, both under the 3.0 um of TM2Fil.b (TM1Fil.b likewise on TopMetal1). It can
       also take the columns before the chip's straps are drawn.
     - medium
     - Closed on the block's side. The GDS now carries TopMetal1 and TopMetal2 no-fill
       (126/23, 134/23) over the whole outline, columns included, which the kit's TopMetal
       filler leaves out, and the block's TopMetal1 and TopMetal2 fill starts 3.0 um inside
       the edge (TM1Fil.b, TM2Fil.b) instead of 2.0 um. Chip fill may then run up to the edge
       and never enters the block. Metal1 to Metal5 keep 2.0 um, since the kit's Metal filler
       grows existing fill by MFil.b. The GDS check fails on TopMetal1 or TopMetal2 fill
       within 3.0 um of the edge, on any part of the die without either no-fill, and on an
       opening with its 3.0 um margin without TopMetal2 no-fill. With the run 018 stream
       filled this way, the nearest TopMetal1 and TopMetal2 fill is 3.00 um from the edge,
       and the fill counts (17,576 and 33,775) and densities (50.18% and 41.03%) are as
       before. The kit's TopMetal filler, run over a test chip around the block's TopMetal
       layers, put no fill inside the outline.
     - make check-views (GDS part) and check-views-demo (fill_at_edge, column_unmarked,
       outline_unmarked) on the run 018 stream filled again; the kit's deck on that GDS,
       with no fill, density or TopMetal marker (TM1Fil.b, TM2Fil.b, TM1.c to TM2.d); the
       chip's DRC
   * - DR-29
     - The LEF obstructs TopMetal1 over the whole die (0, 0 to 1714.56, 2400.3), the twelve
       supply pins included. A chip tool that reads an obstruction over a pin as metal of no
       net reports a TopVia2 landed on the pin as a short.
     - low
     - The TopMetal1 obstruction is now cut back from each of the twelve pins by
       TopMetal1's 1.64 um spacing (13 rectangles). The LEF check requires it to cover
       exactly the die outside the pins grown by 1.64 um, and fails on a LEF blocked over
       the pins.
     - make check-views (LEF part) and check-views-demo (supply_blocked) on build/ref012;
       the chip's routing check
   * - DR-30
     - Antenna at the chip level. The block's LEF carries no ANTENNAGATEAREA,
       ANTENNADIFFAREA or partial metal area on any pin, so the chip's antenna check sees no
       gate behind the block's input pins and cannot judge the chip wires that reach them.
       TopMetal2 adds no case, since no chip signal can reach the block on TopMetal2.
     - medium
     - Every signal pin now carries ANTENNAGATEAREA (OXIDE1) and ANTENNADIFFAREA, summed
       over the cells on its net from the kit's standard-cell and SRAM LEFs: on build/ref012,
       224 pins with gate area, 212 with diffusion area and two unused inputs with neither.
       view_antenna.py sums the database's own antenna models and requires the LEF to match.
       Every pin with wire also carries ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA
       for each metal and via layer of its net's routed wire inside the block, less the pin
       shape. On the run 018 database that is 368 pins, the largest 222.03 um2 of Metal4 on
       clk. view_antenna.py recomputes the areas from the database's wires and vias and
       requires the LEF to match within 0.0001 um2. The OpenROAD build of the flow reads
       the partial areas but does not add them to its ratios (a dummy top with 1,088 um of
       Metal4 on tck gives 149.96 with or without them, 257.5 with them added), so the
       integration notes ask the chip for a checker that adds them.
     - make check-views (antenna part) and check-views-demo (gate_area) on build/ref012;
       check-views-lef and check-views-demo (partial_area, partial_missing) on the run 018
       database; antenna in the run 014 sign-off for the block's own wires
   * - DR-31
     - TopMetal2 density. The columns take 5.60% of the die out of the fill, and TM2.c asks
       for 25% over the whole layout checked.
     - low
     - No change. The run 012 GDS without the 2,625 fill shapes that touch the columns has
       41.03% TopMetal2 (44.22% before), inside the 25 to 70% of TM2.c and TM2.d. The deck
       checks TopMetal2 density only globally, so inside the chip the block adds 41% over
       its own area to the chip's figure.
     - drc (TM2.c, TM2.d) in the run 014 sign-off
   * - DR-32
     - The integration notes still say that the chip may remove the TopMetal2 fill where it
       routes. The LEF now obstructs TopMetal2 over all of the fill, and a GDS with fill
       taken out is no longer the one signed off.
     - medium
     - The integration notes, section Power, say that the fill is part of the block and is
       not to be removed or moved, and give the columns and openings with the rules of DR-24
       to DR-28. The drop figures there (0.857% and 0.666% of run 012, 0.882% and 0.700% of
       run 013) are stated at the measured load against the 1.6% limit.
     - reading the integration notes against the LEF that make views writes
   * - DR-33
     - The columns are derived twice, from the TopMetal1 shapes at the die edge when the
       GDS is filled and from the supply pins when the LEF is written, with different rules
       for pairing. make check-views compares the LEF with the database only, so a column
       that moved in one of them would leave fill under a LEF opening.
     - low
     - make check-views reads the filled GDS (VIEW_GDS, by default the final GDS that make
       views copies) with the LEF, and fails on any TopMetal2 fill or drawn TopMetal2
       inside an opening or within 3.0 um of it, so that a chip wire along the obstruction
       edge of DR-25 keeps TM2Fil.c. Run 012's final GDS fails (875 fill shapes an
       opening). The current fill run on its streamed GDS passes, with the nearest fill
       6.10 to 7.20 um outside the openings.
     - make check-views (GDS part) and check-views-demo (fill_in_opening,
       fill_near_opening) on build/ref012
   * - DR-34
     - Abutted SRAMs. Each lane's two macros of a row stand side by side with no gap (the
       column is two macros wide), and the kit's layouts then leave 0.12 um between their edge
       Metal1 shapes across the shared edge. The kit's full DRC deck (main rules), run on run 018's streamed GDS
       filled by the flow of DR-28, with Metal1 as in run 018's own GDS and the macros'
       layouts in it, reports 1,206 M1.b markers along the shared edges (at x
       1267.62 to 1267.74 um), and 6,144 metal1_pin_Offgrid markers inside the macros'
       layouts. The sign-off's DRC treats the macros as black boxes, so it reports neither.
     - high
     - Fixed. The two macros of each row now stand apart (SRAM_PAIR_GAP), 0.96 um (two sites)
       in runs 020 to 022 and 3.36 um from run 023 on (see the end of this entry).
       The even macro moves west by the gap and the odd one stays, so the column starts at
       x 850.08 um and the die, core and east macros are unchanged. One site would clear
       M1.b but not NW.b, because the macro's NWell reaches its outline on both sides. Two
       copies of the kit's layout with their supply pins joined on Metal5, run through the
       deck, give 201 M1.b markers abutted, 289 NW.b markers (0.62 um) at 0.48 um and
       none at 0.96 um. A trial run from the floorplan on 79b341d with the gap, in a build
       of its own, placed at 53.87% (run 018 53.84%) and routed without overflow or route
       violations. Its setup was +0.270 ns at placement (run 018 +0.247 ns) and -0.104 ns
       on one endpoint after the global-route repair (run 019 +0.006 ns), which the ECO
       repaired. The flow's extraction of the final database gives setup +0.273 ns and hold
       +0.065 ns (run 019 +0.371 ns and +0.062 ns). On its final GDS the deck (main rules) reports no M1.b
       and no NW.b marker and nothing outside the macros. The 6,144 off-grid pin markers
       remain, since they lie inside the kit's own macro layout and no placement changes
       them. Run 020, the whole make signoff of 1a80c40, gave the trial's figures stage by
       stage, and make check-drc-kit on its filled GDS ran all 39 tables of the deck with
       the extra rules and density and found only the 6,144 off-grid pin markers inside the
       macros. The sign-off's own DRC report of runs 018 and 019 holds the 1,208 M1.b markers
       of the abutted pairs in its back-end report but counts none of them, so only the own
       check sees this class of fault. The sign-off's own DRC keeps the macros' NWell and
       nBuLay but not their ties, so it reads the wells of a pair as two nets and finds 24
       NBL.c, 24 NBL.d and 12 NW.b1 markers in the 0.96 um gaps (runs 020 and 022, listed as
       'tool:' rows). The gap is now 3.36 um (seven sites), which clears NBL.c's 3.2 um
       between nBuLay regions; a trial from the floorplan with it reached +0.048 ns after the
       global-route repair with no overflow (run 022's record), and run 023 is the whole run
       with it.
     - floorplan check (SRAM_PAIR_GAP and the gap of every row) in make check-floorplan
       and check-layout, and check-layout-demo (abutted_pair); make check-drc-kit (the
       kit's whole deck on the filled GDS, run 020) and check-drc-kit-demo (abutted,
       truncated)
   * - DR-35
     - Far diode at an SRAM address input. In run 020 the net of lane 1's ld2_even
       A_BIST_ADDR[3] runs from a sg13g2_buf_8 at (1177.92, 1107.54) um in the channel to
       the pin at the macro's north edge (y 1008.19 um). Its diode, placed at the pin before
       global routing, was legalized 42 um north of it to (1062.72, 1050.84) um, outside the
       macro halo. The strict antenna check of the filled GDS, which counts a diode only from
       the metal that joins it to the gate, finds the pin's two gates at a ratio of 251.2 on
       Metal4 against the limit of 200 (220 allowed by the check). The router's check and
       the sign-off's antenna check pass, since they count the diode on every layer.
     - high
     - Closed on run 022. The global-route stage now puts each SRAM input diode on the
       free sites of the row nearest its pin and holds it there (FIRM) while the other cells
       are legalized, so the router can join it below Metal4. In run 022 all 1,872 input
       diodes lie within 18.8 um of their pins (median 14.5 um), and the strict check finds
       28 markers, the worst at 214.4 on Metal4 and above, none over 220. An ECO that moved
       only the diode of run 020 found no nearer free site (run 021).
     - make check-antenna-strict on run 020 (fails) and on run 022 (passes), and check-antenna-strict-demo
   * - DR-36
     - Port hold in the hand-off views. The view SDC of each corner, written in a session
       with that corner alone, counts the port budgets from the register nearest that
       corner's mean clock arrival. At the fast corner of run 022 that is lane 2's cmac
       register corner_re[0], whose clock arrives at 1.164 ns, while lane 1's eq_* output
       registers are clocked at 0.997 ns and reach their ports 0.200 ns later. Read with the
       view SDC, hold at those ports is -0.017 ns. The flow and the sign-off, which load both
       corners and take the register nearest the mean at both, read +0.072 ns there, 0.089 ns
       better. A chip team that times the block with the view SDC would see the miss.
     - medium
     - Fixed in the ECO. It now repairs the output ports' hold (eq_*, apb_prdata,
       apb_pready, apb_pslverr, tap_tdo) with PORT_HOLD_MARGIN = 0.15 ns more than the
       other endpoints, by a stricter minimum output delay held only while it repairs.
       The outputs have budgets of several nanoseconds for setup, so the delay costs
       nothing there. On run 022's routed database the ECO then inserted 226 hold buffers
       (run 022: 135), kept setup at +0.277 ns, and the func view SDC read hold +0.086 ns at
       the fast corner and +0.257 ns at the slow one (ECO trial in run 023's record).
     - make check-views (each view SDC read back alone must match the flow and give no
       negative slack) on run 023's views, passing at +0.063 ns, and on run 022's, failing at
       -0.017 ns; check-views-demo (negative_setup)
   * - DR-37
     - ECO 1 has no model or testbench change. On the patched RTL the released bench
       fails workload and dchange on the final STATUS (lane 0 reads 0x7007 where the
       model expects 0x0007), since every tracker locks, loses lock and locks again during
       acquisition, and nothing tests the new bits.
     - high
     - Patches of the model and the testbench in eco/eco1, the bench written from the
       interface specification by someone other than the author of the RTL patch; the
       new tests go into existing runs, since the bench has its twelve.
     - acr_eco1 bench, coverage and mutants (make eco1-function, in make test up to commit
       c8c7551); release 1.3's bench carries the same tests (make test-function)
   * - DR-38
     - The ECO's start check needs a fingerprint file that did not exist yet, so the
       flow could not start.
     - high
     - The fingerprint of release 1.1's final database (DEF from DIEAREA on, GDS geometry
       without dates) is committed from run 024's rebuild; streaming and filling that DEF
       again in another folder gives the same GDS fingerprint.
     - make eco1-start, and eco1-demo (moved_def, moved_gds)
   * - DR-39
     - The scan shift check counts every spare flop out of the netlist, so the 18 joined
       flops would make the chain list 18 longer than the netlist.
     - medium
     - scan_shift.py and the layout check count the spares listed as joined by the ECO
       (CHECK_JOINED).
     - make scan-shift on the ECO's netlist (eco1-checks)
   * - DR-40
     - Hold on the new hops. A new register joined to an early ungated leaf may feed a
       late gated register's scan input over a wire with no gate, and spare groups on a
       140 um grid make hops of hundreds of um.
     - medium
     - The new registers enter their chain only at a hop between two ungated registers, and
       each spare group is taken with a free load on an ungated clock leaf reserved for it
       (at most 300 um of clock wire). Hold and setup of every mode and corner are judged
       on the ECO's own extraction; a miss would be mended with unused spare buffers or
       inverter pairs, not new cells.
     - acr_eco1 timing (setup and hold, every mode and corner)
   * - DR-41
     - The reset buffer was hung on the reset net with room nearest by its driver, which
       could add a wire of a die's width to a trunk net.
     - medium
     - It now takes the net with room that adds the least wire, measured to the net's
       nearest pin, up to 600 um; where none is that near, it takes the place of one
       register on the nearest full leaf and drives it with the new registers. At reset
       release every LOCK_k is 0, so the new registers have D = 0 whatever their release
       order.
     - acr_eco1 timing (recovery and removal), antenna and electrical checks
   * - DR-42
     - Rerouting may move nets that the ECO never touched, which would change their
       parasitics unseen.
     - medium
     - scripts/eco1_nets.py compares the routing of every net of the two DEF files and
       lists the nets the router moved besides the touched ones.
     - make eco1-route (reports/eco1_nets.txt); acr_eco1 timing
   * - DR-43
     - The new registers keep their spare names, while the patched RTL's synthesis names
       them lost[k] and locked_previous[k]; the equivalence check might not pair them.
     - medium
     - Left to the check, which matches renamed registers. On the database of ECO trial 6
       (runs/025) the equivalence check passed 6 of 6 items with the spare names.
     - acr_eco1 equiv and rtl
   * - DR-44
     - The specification gives every LOST time in core cycles, which software and a
       testbench cannot see across the APB crossing.
     - medium
     - The specification now states both outcomes of a clearing write that overlaps a
       fall at the ports, and that software clears only the bits it read set and reads
       LOCK again.
     - interface specification, STATUS.LOST_k; bench regs
   * - DR-45
     - "At the next frame" is wrong for LOCK_THR, LOCK_AMP and TRK_EN: a write early in a
       frame drops LOCK in that same frame.
     - low
     - The specification refers to the Shared resources rule instead.
     - interface specification, STATUS.LOST_k
   * - DR-46
     - With AMP_MIN = 0 a disabled tracker can lock, and restoring AMP_MIN then sets LOST
       of trackers that were never enabled.
     - low
     - Stated in the specification, with LOCK_CNT = 0 reading LOCK 0 and a LOCK_CNT write
       setting LOST only when it makes LOCK fall.
     - interface specification, STATUS.LOST_k; bench regs
   * - DR-47
     - A BIST run during traffic leaves LOCK alone, but the trackers' phases do not advance
       over the dropped samples, so a locked tracker loses lock a few frames after the
       lane resumes and LOST is set.
     - low
     - Stated in the specification.
     - bench bist
   * - DR-48
     - Software cannot tell release 1.2 from 1.1 through the block: ID, CONFIG and IDCODE
       are unchanged, and release 1.1 reads LOST as 0.
     - low
     - Not changed: the constants lie in the base layers. The specification says that the
       chip's own version register tells the release.
     - interface specification, STATUS.LOST_k
   * - DR-49
     - The plan said that only one existing pin per tracker changes net (the scan input of
       the register after the new ones also moves), called the hops tens of um, and
       claimed the model and testbench patches before they existed.
     - low
     - doc/eco1.rst corrected.
     - doc/eco1.rst
   * - DR-50
     - The antenna rounds are said to route a net again on Metal2 and Metal3, but the
       router after the round runs up to Metal5 and is not held to its guides' layers. In
       run 027 the round's net (``_0526_`` of lane 1) ended with 219 of its 248 um on
       Metal4. The script's guard checks only the guides.
     - medium
     - Documents corrected (plan, script comment, runs 025 to 027): the round gives new
       guides below Metal4, and the antenna check after the router decides. The script is
       unchanged in release 1.2, since the net passes both antenna checks. Holding the
       router to Metal3 in a round, or stopping on a wire above it, is left open. In run 031, a trial on branch
       ``eco1-buf8-trial`` that is not a release, the round's two nets ended on Metal2 and
       Metal3 only, but the script there still does not hold the router.
     - acr_eco1 antenna; make check-antenna-strict on the ECO's GDS (20 markers, none over
       220). No check covers the layers of a round's wires
   * - DR-51
     - A round takes any net over the rule, release nets included: ``_0526_`` is a release
       net of lane 1's read mux that the first route had moved. reports/eco1_nets.txt lists
       it as moved by the router, not as rerouted by a round.
     - low
     - Plan corrected to say so. The net's timing is within limits (setup +3.55 ns at slow,
       hold +0.86 ns at fast, read in the review). Marking round nets in the nets report is
       left open.
     - acr_eco1 slack; reports/eco1_nets.txt
   * - DR-52
     - The whole global route of a round lays a new gcell grid (6.3 um against 7.2 um), so
       the router reads every guide again and can move nets other than the round's. The
       round's global route runs without -verbose, so the log gives no count of the nets it
       routed.
     - low
     - Plan corrected. The nets the router moved in the end are listed by
       scripts/eco1_nets.py (52 in run 027) and judged by the sign-off. A count per round is
       left open.
     - reports/eco1_nets.txt; acr_eco1 routing, slack and frozen
   * - DR-53
     - The BUF8s are not beside their drivers. Register groups are left out when a BUF8 is
       chosen, and they are the groups nearest the drivers, so the BUF8s stand 91 to 369 um
       away. LOCK slews rose from 0.19 to 0.66 ns to 0.75 to 1.72 ns (limit 2.51), the
       release's STATUS.LOCK_k read paths lost 0.39 to 0.94 ns of setup, and lane 1's
       bit 13 read path now runs over about 800 um of wire where it had about 10 um.
     - medium
     - Every figure is within its limit, so release 1.2 keeps this placement. Documents
       corrected from "beside" to the distances. Taking the nearest BUF8 from any group,
       with a distance limit that stops the script, and leaving out the read BUF8 where the
       driver is already near its A21OI (lanes 0 and 1) is left open for a later change. Run 031 tried it on branch
       ``eco1-buf8-trial``: BUF8s 37 to 213 um from their drivers with a 250 um stop (seen
       stopping at 120 um), four read data bits without a BUF8, LOCK slews at most 1.12 ns and
       eight of the nine read data bits with more setup than release 1.2. It is not in a
       release and has not been through the sign-off.
     - acr_eco1 electrical (28 of 28) and slack. No check limits where a BUF8 stands
   * - DR-54
     - Free groups for the BUF8s are taken lane by lane, so a BUF8 of an earlier lane can
       come from a group that a later lane then takes for its registers. Lane 1's reset BUF8
       therefore came from a group about 105 um farther away. Had a lane's six groups all
       lost their BUF8, the stage would stop.
     - low
     - Not changed in release 1.2: recovery and removal on the new registers are +5.05 and
       +0.78 ns (read in the review), and the stage stops rather than going on without a
       reset buffer. Choosing every lane's groups before any BUF8 is left open. Run 031 tried it on branch
       ``eco1-buf8-trial``: the groups came out as release 1.2's, and lane 1's reset BUF8
       came from its own groups. Not in a release.
     - acr_eco1 slack (recovery and removal); the stage's own stop
   * - DR-55
     - The documents misdescribed the change: lane 2's read mux drove 610 to 700 um of wire
       in release 1.1, not a short one, lane 2's A21OIs stand 240 to 280 um from their
       registers, not at them, "no new cell means no new buffer" stood beside 18 buffering
       BUF8s, and the integration notes quoted run 026's power as run 027's.
     - low
     - doc/eco1.rst, runs 026 and 027 and doc/integration.rst corrected.
     - none; documents only

Four-lane derivative
--------------------

DR-56 to DR-60 come from a reading of the plan's four-lane section against the requirements and
release 1.2's records. DR-61 to DR-67 come from a reader with no part in the derivative, who had
the requirements, the plan, these five findings and the locked limits, read the derivative's
sources, bench, netlist checks and flow scripts, and queried the trial's placed databases in
OpenROAD. That reader did not read the lane datapath RTL, ran no bench, flow stage or sign-off,
and saw the bench and netlist checks while they were being changed. The status column gives the
state at the commit that last changed this table; runs/032-acr4-first-pass.rst has the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Change and status
     - Covered by
   * - DR-56
     - The sign-off reads the top with its defaults (LANES = 3, IDCODE 32'h10AC_5001) and the
       bench may not override parameters, so the level would compare a four-lane netlist with
       three-lane RTL, and the bench would stop at "CONFIG reports 4 lanes, bench built for 3".
     - high
     - The derivative's sources are ECO 1's with eco/acr4/top.patch, which sets LANES = 4,
       SCAN_CHAINS = 52 and IDCODE 32'h10AC_4001 (make acr4-src). The bench takes the lane
       count, chain count and IDCODE from the bench defines of each design JSON, with release
       1.2's values as defaults, and the netlist checks take them from the Makefile.
     - acr4 rtl, equiv and bench; acr and acr_eco1 bench with the same bench source
   * - DR-57
     - Release 1.1's one-level make took 3 h 44 min, and a third more cells with a deck retry
       comes near 7 hours, with the sign-off and deck side by side near 41 GB of 47.
     - high
     - The derivative has its own make target (``make signoff-acr4``), run alone, with its thread
       count pinned at 12 and the kit's deck after the sign-off. Open: that order is a first
       choice, to be set again from the first whole run's stage times and peak memory. Run 032
       measured the stages to global route (67 minutes for global route alone).
     - the derivative's clean make, with each stage's time and peak memory in its run record
   * - DR-58
     - Release 1.1's worst path runs from the front-end port register at the west edge to the
       comb's residual in the channel, and the four-lane west region is about 270 um wider.
     - high
     - Seen at the second trial placement: lane 0's sample_i[0] at x = 52 um to
       residual_i[13] at x = 1,725 um, -0.146 ns. The sample registers now stand at their
       channel's west mouth during global placement (FE_REGISTERS_AT_CHANNEL), with the wire
       from the pins ahead of them: sample paths +0.592 to +1.738 ns and fe inputs +3.594 ns
       or more at placement, worst setup +0.025 ns at global route. Open: the slack after
       routing.
     - the trial's global-route and routed timing reports with this path's slack
   * - DR-59
     - Port skew on clk would pass 0.5 ns: 0.470 ns at three lanes, and the farthest port
       register moves from about 2.8 to 3.4 mm from the clk pin.
     - medium
     - Open: the port registers' tree is to be balanced and judged on the routed and extracted
       database.
     - port skew in the trial's routed sign-off; the views' own hold check
   * - DR-60
     - ECO 1's bench picks tracker k of lane k by ``3'b001 << k``, which is zero for lane 3, so
       lane 3's LOST bits are never cleared in its BIST case.
     - medium
     - The bench maps lane k to tracker k mod 3 in every run (``lane_tracker``). Seen failing
       once with lane 3's STATUS write bit 12 held at 0: "lane 3 LOCK and LOST after a write of
       1 to LOST_0 (404)".
     - the four-lane bench's LOST case on lane 3; a mutant on lane 3's LOST clear
   * - DR-61
     - The floorplan sizes the core from an estimate of placement buffers (8,234), while
       placement inserted 11,750, so the first trial placement stood at 54.09%, outside the
       floorplan check's 53% plus or minus one point.
     - high
     - The four-lane core is sized from the first trial's placed area, 2,773,476 um2
       (PLACED_AREA_UM2): die 1,987.20 x 2,782.08 um, placed at 52.88%.
     - make acr4-check-floorplan on the placed database, in CI and in the derivative's make
   * - DR-62
     - The four-state netlist check reads address 0x400 and expects PSLVERR, but at four lanes
       0x400 is lane 3's CTRL.
     - medium
     - The netlist bench reads the last lane's CTRL at slice LANES without an error and expects
       PSLVERR at slice LANES + 1, and the check takes IDCODE and the chain count from the
       Makefile. It passed on release 1.2's final netlist and on the four-lane synthesized
       netlist, and failed on the latter with the release's IDCODE.
     - the four-state check on the derivative's netlists and on release 1.2's
   * - DR-63
     - The derivative's configuration has no power table, so its power would be taken over the
       whole workload run without the 0.5257 mW a macro of access energy, and the release's
       taps and windows do not fit the four-lane die and bench.
     - medium
     - signoff/acr4.toml has its own power table: taps on the four-lane TopMetal1 pins, the same
       0.5257 mW a macro, and windows of 74,000 to 288,000 ns (traffic) and 93,500 to 136,800
       ns (BIST) measured on the four-lane bench with a monitor on each macro. The workload
       script keeps each level's windows and fails on a table that differs from them.
     - acr4 power and ir on both workloads
   * - DR-64
     - The grid-current check has the macro count fixed at 12 and takes its taps from the
       release's configuration, so it stops on sixteen macros.
     - medium
     - The check counts the macros and compares with 4 x LANES, takes its taps from the
       configuration it is given, and fails when a tap lies on no supply pin of its net. Its
       demonstration gained a wrong lane count and taps moved 100 um. Not yet run on a
       four-lane final database.
     - the grid-current check and its demonstration on the derivative's final database
   * - DR-65
     - CI already took 1,216 s, and the derivative adds a bench a third longer and a flow to
       placement of about 7 minutes.
     - medium
     - make test runs the derivative's function checks and its flow through placement with the
       CI and floorplan checks beside the release's, at -j5. .ci/run passed on a clean clone of
       5f011cb in 1,421 s with a flow beside it.
     - the CI run of the commit that adds them, with its time recorded
   * - DR-66
     - In func and bist the scan ports have a clk budget, so each chain's end flops are port
       registers too, and they lie 244 to 3,446 um from the clk pin, wider than the fe and eq
       registers.
     - low
     - Open: the port budget of the tree is to include the chain end flops. At run 032's tree
       they are the earliest port registers (1.878 ns against a mean of 2.218 ns, 0.340 ns
       off).
     - port skew in the routed trial's sign-off, with the registers at its extremes named
   * - DR-67
     - ECO 1's bench reads ECO 1's case folder, so the derivative's own cases would never be
       read.
     - low
     - eco/acr4/tb.patch points the derivative's bench at build/acr4/src/tests/cases.
     - the derivative's bench runs with ECO 1's case folder moved away
