Integration notes
=================

gmunden-acr is delivered as a hard block, ``acr_top``, with its filled GDS,
an abstract LEF, a netlist, and for each corner (slow, typical, fast) SPEF,
a Liberty timing model and an SDC for each mode. This page gives what the chip
has to provide around the block and how to use the views. Port and register
behaviour is in the interface specification.

The figures on this page are of release 1.3 and come from run 033, which
built it from synthesis on a new machine with an empty build folder: ``make
gds`` and then ``make signoff SIGNOFF_WHOLE="signoff run signoff/acr.toml -j 6
--record"`` of commit ``82bf888`` at NUM_CORES 12 (``build/acr/lanes3``,
``final.odb`` with ``final_slow.spef`` and ``final_fast.spef``). Later
commits changed documents, CI and one make rule, so the design files are the
same. Each figure names the command that made it.
The views and their checks under Views were made in the same run (``make
views`` and ``make check-views`` within ``make signoff``). The sign-off step
of that ``make signoff`` passes every check that applies, drc included (see
the tapeout checklist). A figure that run 033 did not measure names its own
run. The final database is fingerprinted in eco/mend/release-1.3.fingerprint.

Release 1.3 is laid out by the same flow as release 1.1 (run 023), with the
layout changes made after run 019. Its TopMetal fill keeps 3.0 um from the
block's edge under a no-fill marker (DR-28, see Power), its SRAM pairs stand
3.36 um apart (DR-34, see Outline and pins), global route places each SRAM
input's antenna diode on the free row sites nearest its pin (DR-35), and the
ECO repairs the output ports' hold with 0.15 ns more margin (DR-36, see
Views). Its sources and what they change for the chip are in the section
Release 1.3 beside release 1.2.

Outline and pins
----------------

The block is a rectangle of 1714.56 by 2400.30 um, 1.4 times as tall as wide,
with its origin at the lower left corner. Every signal pin is on the edge
facing the logic it connects to.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - fe_valid, fe_i, fe_q
     - west
     - Metal3
     - each lane's pins at its own height, y 373 to 2027 um, lane 0 at the
       north end
   * - eq_valid, eq_i, eq_q
     - east
     - Metal3
     - at the heights of the matching fe_* pins
   * - apb_*
     - north
     - Metal4
     - x 50 to 320 um
   * - pclk, preset_n, tck, trst_n, tap_*, rst_n, scan_en, scan_mode
     - north
     - Metal4
     - x 322 to 353 um
   * - scan_in, scan_out
     - north
     - Metal4
     - x 356 to 622 um
   * - clk
     - north
     - Metal4
     - x 857.1 um, the centre
   * - VDD, VSS
     - north and south
     - TopMetal1
     - see Power

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. The LEF obstructs Metal1 to Metal5 over the whole outline, as the
abstract writer makes it, so the chip reaches the signal pins from outside
the edge only. TopMetal1 is obstructed over the outline except round the
supply pins, and TopMetal2 except in the landing columns (see Power).

The core runs from x 30.24 to 1684.32 um and y 30.24 to 2370.06 um. Its
twelve SRAMs stand in one column at the east side of the core, two per row
and two rows per lane, with the lane's channel between the rows. The two
macros of a row stand 3.36 um (seven sites) apart, so the column is 836.64 um
wide. The even macros run from x 847.68 to 1264.32 um and the odd ones from
x 1267.68 to 1684.32 um (macro placement log of run 033, as in run 023).
Abutted, the macros' own layouts break the kit's M1.b rule along the shared
edge (DR-34).
The sign-off's DRC reads the macros' NWell and nBuLay without their ties, so
at 0.96 um it found NBL.c, NBL.d and NW.b1 markers in the gaps, where NBL.c
asks 3.2 um. In runs 018 and 019 the pairs abutted and the even macros
started at x 851.04 um, and in runs 020 to 022 they stood 0.96 um apart with
the even macros from x 850.08 um. The die, the core, the odd macros and the
rows are the same in all of these runs and in run 033. Release 1.1's LEF was
not at hand to compare pin by pin with run 033's. Both come from the same
floorplan script, and run 033's LEF has the outline and the pins given above.

.. list-table::
   :header-rows: 1

   * - Lane
     - Line delay 1 row (R0), y
     - Line delay 2 row (MX), y
   * - 0
     - 2178.72 to 2370.06 um
     - 1603.45 to 1794.79 um
   * - 1
     - 1392.11 to 1583.45 um
     - 816.85 to 1008.19 um
   * - 2
     - 605.51 to 796.85 um
     - 30.24 to 221.58 um

Every signal pin carries the antenna areas of its net inside the block. The
gate and diffusion areas are summed from the kit's LEFs for the cells on that
net, ANTENNAGATEAREA for the gates it drives (inputs, and outputs that also
feed logic inside) and ANTENNADIFFAREA for the driver's diffusion and any
antenna diodes. ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA give the
block's own routed wire on the net, one value for each metal and via layer it
uses, so that a chip wire landing on the pin is judged with the block's wire
added. Each value is the top area of all the net's wires and vias on that
layer less the pin shape, because the current OpenROAD antenna checker adds
the value given for a layer to the chip's metal on the same layer that
reaches the pin, and the kit has no side-area ratios. A shape counts on its
layer even where only a higher layer joins it to the pin, so the values can
only overstate the area. Two inputs (apb_paddr[0] and apb_paddr[1]) drive
nothing, have no wire and carry no area.

In the LEF of run 033, 368 pins carry partial areas (2,230 layer values), and
the largest is 221.92 um2 of Metal4 on clk (``make check-views``). Take tck as
an example. In run 033's LEF its net has 120.84 um2 of metal inside the block,
105.37 um2 of it on Metal4, on 1.4508 um2 of gate (165.49 um2 in run 023,
203.48 um2 and 166.70 um2 in runs 020 and 022, 172.03 um2 and 156.04 um2 on
the run 018 and 019 databases). That is a ratio of 83.3 against the kit's
cumulative limit of 200, so a chip wire on tck can add only about 169 um2 of
metal, or 846 um of Metal4 at its minimum width of 0.2 um.

The OpenROAD build of the flow reads the partial areas but leaves them out of
its ratios. With a LEF of the run 018 database placed as a macro in a dummy
top and a 1,088 um Metal4 wire on tck, ``check_antennas`` gives a cumulative
ratio of 149.96 on Metal4 with and without the partial areas, where the
block's 156.04 um2 would raise it to 257.5. The chip's antenna check must
therefore use a checker that adds partial areas, or add them to its own
figures for every net on a block pin.

Power
-----

VDD and VSS each have six TopMetal1 pins, 10 um wide, three on the north edge
and three on the south edge. They are the ends of the block's TopMetal1 strap
pairs, one pair at 1/6, 1/2 and 5/6 of the width.

.. list-table::
   :header-rows: 1

   * - Feed point
     - VDD pins, x
     - VSS pins, x
     - Landing column, x
     - LEF opening, x
   * - 1/6
     - 272.76 to 282.76 um
     - 288.76 to 298.76 um
     - 269.76 to 301.76 um
     - 270.76 to 300.76 um
   * - 1/2
     - 844.28 to 854.28 um
     - 860.28 to 870.28 um
     - 841.28 to 873.28 um
     - 842.28 to 872.28 um
   * - 5/6
     - 1415.80 to 1425.80 um
     - 1431.80 to 1441.80 um
     - 1412.80 to 1444.80 um
     - 1413.80 to 1443.80 um

The chip's TopMetal2 straps must land on all twelve pins. Each landing column
is a strap pair widened by 3.0 um on either side and runs the full height of
the block. The block fills TopMetal2 everywhere outside the columns grown by
2.0 um and at least 3.0 um inside its edge. The GDS fill of run 033
(``7_2_fill.log`` of ``make gds``) kept its TopMetal2 fill out of x 267.76 to
303.76 um, 839.28 to 875.28 um and 1410.80 to 1446.80 um, around the columns
of the table. That fill is part of the block as signed off, and the chip must
not remove or move it.

The LEF has four TopMetal2 obstructions, which cover the outline outside the
columns and reach 1.0 um into each column, so the openings in the table are
30 um wide. The block's TopMetal2 fill keeps at least 3.0 um from each opening
(checked by ``make check-views``, below), so a chip wire anywhere in an
opening, even one along the obstruction edge, is 3.0 um from the fill as
TM2Fil.c requires. The GDS of run 014 was the first one filled with the
columns kept open, and those of runs 018 to 020, 022, 023 and 033 are filled
the same way (33,775 TopMetal2 fill shapes in the fill log of run 033, as in
run 023). Earlier GDS files were filled before, and their TopMetal2 fill
crosses the columns.

Inside an opening a strap keeps 2.0 um from the obstruction, which leaves
26 um from the outer edge of the VDD pin to the outer edge of the VSS pin
(272.76 to 298.76 um in the first column). The two straps run the full height
of the block, so the kit's recommended TM2.bR asks for 5.0 um between them, and
the widest strap is 10.5 um (VDD 272.76 to 283.26 um and VSS 288.26 to
298.76 um in the first column, and likewise in the others). With only the
2.0 um minimum of TM2.b it would be 12 um. A wider chip strap must be narrowed
before it reaches the block's edge.

TopMetal2 crosses the block only north to south, inside the openings. The
obstructions run the full height between the columns, so no TopMetal2 can
cross the block east to west, although TopMetal2 is the kit's horizontal
layer. A grid generator that takes the direction from the layer, such as
pdngen, will not draw these pieces, so the chip draws them itself.

Feed the north pins from the chip's grid north of the block and the south
pins from the south. The block's drop is signed off with all twelve pins held
at the supply. A 10 um TopMetal2 strap over the block's 2400.30 um height is
240 squares, about 3.5 ohm, so a south pin fed from the north through a
column would add tens of millivolts, several times the block's own drop.

The markers and the 3.0 um edge described next are made by the flow from
commit ``f3aabb9`` on, and the GDS of runs 020, 022, 023 and 033 has them.
The GDS of runs 018 and 019 predates them. Its TopMetal1 and TopMetal2 fill
lies 2.0 um inside the edge and it carries no marker, so with that GDS the
chip's fill must keep 1.0 um outside the block's edge and out of the landing
columns.

The block's GDS is marked no-fill on TopMetal1 (126/23) and TopMetal2
(134/23) over its whole outline, the landing columns included, and its own
TopMetal1 and TopMetal2 fill lies at least 3.0 um inside the edge, the fill
spacing of TM1Fil.b and TM2Fil.b. The chip's TopMetal fill may therefore come
right up to the block's edge, but must not enter the outline. The kit's
TopMetal filler leaves the marked outline out, so it can be run over the
whole chip, before or after the straps are drawn, and the columns stay free
for them. A filler that does not read the markers must be kept out of the
outline by other means. In the GDS fill of run 033 (``7_2_fill.log`` of
``make gds``), the nearest TopMetal1 and TopMetal2 fill lies 3.00 um inside
the edge, and ``make check-views`` finds both no-fill layers over the whole
outline with 0.00 um2 of it left unmarked (see Views).

Below TopMetal1 the block's fill lies 2.0 um inside the edge, more than the
0.42 um fill spacing of Metal1 to Metal5 (MFil.b), and the kit's Metal filler
keeps that spacing from existing fill by itself, so chip fill on these layers
may also reach the edge. No marker is drawn on them, so a filler run over the
block would also fill gaps inside it, which the block's sign-off never saw.
Keep the chip's Metal fill out of the outline.

The LEF's TopMetal1 obstruction is cut back from each supply pin by the
1.64 um TopMetal1 spacing, so a chip TopVia2 on a pin is not reported against
it.

The block's static IR drop was measured with these twelve pins as the only
sources. On the run 033 database it is 0.981% of the supply (11.77 mV on
VDD) for full-load traffic at 119.74 mW, with VSS at 0.586% (7.03 mV), and
0.794% (9.52 mV on VDD, 0.492% on VSS) for the all-macro BIST workload at
105.69 mW, both with the SRAM access energy counted (``python3
scripts/power_workloads.py`` in run 033). In both workloads the largest drop
on VDD is at the clk buffer delaybuf_60_clk (831.6, 1501.17 um). The sign-off
step of the same ``make signoff`` (``signoff run signoff/acr.toml -j 6
--record --out build/signoff/acr``) gives the same traffic figures. Both
workloads are at the measured load, against the specification's 1.6% limit
(section Power grid and IR drop). The chip's own drop down to the pins adds
to them. The SRAM array supply (VDDARRAY!) is joined to VDD inside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - clk
     - 117.93 MHz (8.4796 ns), 22 times the symbol rate, no phase relation to
       pclk or tck
   * - pclk
     - 50 MHz, asynchronous. clk must stay faster than twice pclk, because
       the APB slave relies on the core dropping a stale acknowledge within
       four clk cycles of a preset_n.
   * - tck
     - 20 MHz at most, asynchronous

Each clock has one tree from its north pin. The chip balances its own clocks
against the block's port registers, so the table gives the insertion delay
from each clock pin to the clock pins of the registers that capture from or
launch to the block's ports. It was made by ``make port-clocks`` within
``make signoff`` in run 033 (``scripts/port_clocks.tcl`` on its
``final.odb`` with ``final_slow.spef`` and ``final_fast.spef``, func
constraints, without derates, logs ``views/logs/port_clocks_slow.log`` and
``port_clocks_fast.log``). The count starts at the first pin the clock pin
drives, which leaves out the SDC's sg13g2_buf_4 at the pin (0.17 ns at slow
for clk, whose pin carries 0.13 pF, read in OpenROAD on the run 014 database
and SPEF).

.. list-table::
   :header-rows: 1

   * - Clock
     - Ports
     - Registers
     - Slow min to max (skew), ns
     - Fast min to max (skew), ns
   * - clk
     - fe_*
     - 99
     - 2.246 to 2.409 (0.163)
     - 0.958 to 1.034 (0.076)
   * - clk
     - eq_*
     - 99
     - 2.209 to 2.699 (0.489)
     - 0.950 to 1.178 (0.229)
   * - clk
     - both
     - 198
     - 2.209 to 2.699 (0.489)
     - 0.950 to 1.178 (0.229)
   * - pclk
     - apb_*
     - 79
     - 0.439 to 0.476 (0.037)
     - 0.182 to 0.198 (0.016)
   * - tck
     - tap_*
     - 9
     - 0.575 to 0.721 (0.146)
     - 0.245 to 0.303 (0.059)

The clk figures are large because the clk tree spans the die. A front-end
register such as ``g_lane[0].u_lane/u_seq/sample_i[0]`` sits 18 buffer stages
from the pin in run 014: a wire buffer at the pin, four delay buffers at the
root and then 13 levels of the tree (traced in OpenROAD on its final
database). The eq_* registers spread over 0.489 ns at slow in run 033,
against 0.568 ns in run 023, 0.694 ns in run 022, 0.661 ns in run 020,
0.539 ns in run 019, 0.489 ns in run 018, 0.634 ns in run 014 and 0.230 ns
on the run 011 database. The timing models carry the whole tree as their
clock arcs (min_clock_tree_path and max_clock_tree_path), so chip-level
timing with the models needs propagated clocks. With ideal clocks OpenSTA
subtracts the block's tree from the capture edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Rule
   * - rst_n
     - clk
     - asserted asynchronously with any width, released through a two-flop
       synchronizer, so clk must run for the release. The first sample that
       can be accepted arrives at the third rising clk edge after rst_n rises,
       and an APB access that begins within 100 ns of the release may end
       with PSLVERR.
   * - preset_n
     - pclk
     - asserted asynchronously with any width, released through a two-flop
       synchronizer. An access in the first pclk cycle after the release
       completes normally.
   * - trst_n
     - tck
     - resets the TAP directly. It must be asserted once after power-up,
       before MBIST_CTRL or MBIST_STATUS is used. Its release must meet
       recovery and removal against tck like a TMS input (25 ns budget), and
       the controller follows TMS from the first rising tck edge after it.

Each domain may be reset alone. The interface specification (section Reset
behaviour) lists what each reset does to the other domains. rst_n and
preset_n carry a bound of their domain's period from the pin (set_max_delay)
and no hold check.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - How it is entered
     - SDC
     - Timing model
   * - func (operation)
     - scan_en and scan_mode at 0, resets released, clk, pclk and tck at the
       frequencies above
     - acr_top_func_CORNER.sdc
     - acr_top_CORNER.lib
   * - bist (memory BIST)
     - as func, then a start through the TAP (see Memory BIST). Every macro
       moves to its BIST port inside the block.
     - acr_top_bist_CORNER.sdc
     - acr_top_CORNER.lib at the ports
   * - shift (scan shift)
     - scan_en and scan_mode at 1, clk, pclk and tck at 25 MHz (40 ns). The
       reset pins then drive the flops directly and must be held high.
     - acr_top_shift_CORNER.sdc
     - none, time the netlist with the SPEF

The bist mode differs from func only inside the block, and its worst setup
and hold equal func's at every corner (table below), so the func model also
stands for it at the ports. The chain list (acr_top_scan_chains.txt) comes
with the netlist. Each chain holds at most 300 flops of one clock domain,
within one lane or within the shared logic, and the tck chain is on the last
scan port pair and the pclk chain on the one before.

Port timing
-----------

The budgets are the time outside the block, from the launching edge at the
neighbour to the block's pin (inputs) or from the pin to the capturing edge
(outputs). They count from the mean clock arrival at the block's registers,
which the SDC expresses with a -reference_pin at the register nearest that
mean.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
   * - fe_* (front end)
     - 3.4 ns input delay, the port register sits at the west edge
   * - eq_* (equalizer)
     - 3.8 ns output delay, the port register sits at the east edge
   * - apb_*
     - 10 ns in and out of the 20 ns period
   * - tap_tms, tap_tdi, trst_n
     - 25 ns of the 50 ns period
   * - tap_tdo
     - 40 ns of the 50 ns period
   * - scan_in, scan_out
     - half the period of the chain's clock, 20 ns in shift
   * - scan_en, scan_mode
     - half the clk period, 20 ns in shift

TDO leaves a rising-edge register. IEEE 1149.1 has TDO change on the falling
edge of TCK at the chip's pins, so the chip retimes it with a falling-edge
flop at its pad. The block delivers TDO within 10 ns of the rising edge,
which leaves the chip 15 ns up to the falling edge for its wiring and the
retiming flop's setup.

Views
-----

``make views`` writes the views into ``$(STAGE_DIR)/views``, or into
``VIEWS_DIR`` if given, from the final database and the filled GDS. Each
corner and mode is written in an OpenROAD session of its own, since with
several corners loaded the fast model takes the slow corner's clock-to-output
and hides hold misses.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - acr_top.gds
     - the filled layout
   * - acr_top.lef
     - abstract with pins and their antenna areas, TopMetal1 supply pins and
       obstructions
   * - acr_top.v
     - flat netlist
   * - acr_top_scan_chains.txt
     - each scan chain with its lane or group, clock, length, and first and
       last flop
   * - acr_top_CORNER.spef
     - parasitics, slow and fast at 1.12 and 0.88 times the extraction
       rules' capacitance (the final stage's own), typical at 1.0
   * - acr_top_MODE_CORNER.sdc
     - constraints of func, bist or shift, standing alone
   * - acr_top_CORNER.lib
     - timing model in func, without port drivers

The project's constraint files use a function of the sign-off tool to find the
register nearest the mean clock arrival, which the chip does not have. Each
view SDC is therefore written out after the mode's constraints are read on
the final database with propagated clocks, and holds the result as plain
SDC. That register differs by corner (at fast, the SDC written at slow gives
a hold 25 ps better than the flow's own session), so every mode has an SDC
for each corner. Read the SDC before the SPEF, as the flow does, because a
load set after the SPEF is timed wrongly until the SPEF is read again.

``make check-views`` reads every SDC back alone in OpenSTA (``sta``) with the
netlist and its corner's SPEF and requires the worst setup and hold of the
flow's session to 1 ps, neither of them negative. On the run 033 database
all nine agree (``views/logs/check_sdc_MODE_CORNER.log`` of ``make
check-views`` within ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold, ns
     - Typical setup / hold, ns
     - Fast setup / hold, ns
   * - func
     - 0.2381 / 0.2891
     - 2.5333 / 0.1822
     - 3.1185 / 0.1018
   * - bist
     - 0.2381 / 0.2891
     - 2.5333 / 0.1822
     - 3.1185 / 0.1018
   * - shift
     - 13.6976 / 0.2892
     - 16.0749 / 0.1822
     - 17.4376 / 0.1018

These are the views' own figures with the final stage's parasitics. The
sign-off step of the same ``make signoff`` (``signoff run signoff/acr.toml
-j 6 --record --out build/signoff/acr``) extracted its parasitics afresh and
reported setup +0.238 ns and hold +0.095 ns.

In run 022 the views read hold -0.0172 ns at fast in every mode, on lane 1's
eq_* outputs, while the flow and the sign-off read +0.072 ns there. The view
SDC of a corner counts the port budgets from the register nearest that
corner's own mean clock arrival, and at fast that register was clocked
0.089 ns later than the one the flow and the sign-off take with both corners
loaded. The ECO now repairs the hold of the output ports (eq_*, apb_prdata,
apb_pready, apb_pslverr and tap_tdo) with PORT_HOLD_MARGIN, 0.15 ns more
than the other endpoints (design review DR-36). The outputs have several
nanoseconds of setup budget, so the margin costs nothing there. In run 033
the views read +0.1018 ns at fast in every mode. From commit ``7a29056`` on,
``make check-views`` also fails a view SDC whose setup or hold is negative.

The same target compares each timing model with OpenSTA on the netlist and
SPEF of its corner, at every fe_*, eq_*, apb_* and tap_* port: setup and hold
at the inputs and the late clock-to-output at the outputs, with the model in a
wrapper at the SDC's 10 fF load and the netlist without derates, because the
model writer sets derates aside. A model arc may differ by 2% of the figure or
20 ps, whichever is larger. On the run 033 views all 426 arcs agree at every
corner, the largest difference being 0.8 ps of clock-to-output (slow and
typical, with 0.7 ps at fast) and 0.1 ps of setup and hold at each
corner (``views/logs/check_model_CORNER.log``). On
the run 011 database the APB read data and PSLVERR were up to 57 ps early in
the model, because the core-ready synchronizer also drove scan_out[38]
without a buffer and the model writer set that port's load aside. Run 014
puts a buffer on every scan port, and the difference is gone.

Each model is written in a session of its own from its corner's func SDC with
the set_driving_cell lines taken out (views/logs/acr_top_model_CORNER.sdc),
and the check times the netlist with that file too. With the driving cells in
place, the model writer counts the sg13g2_buf_4 that drives the clock port and
the tree's first wire into every arc. On the run 014 database at slow, that
made every clock-to-output 0.227 ns later than the chip will see it, which
hides hold misses at the chip registers that the outputs feed, and moved
every input's setup and hold arc by about 0.2 ns (figures of
scripts/view_model.tcl's netlist step with and without the driving cells).

The model carries only the late clock-to-output, so at the chip's outputs a
hold check with the model uses the late figure as well. For hold at the eq_*,
apb_* and tap_tdo ports, time the netlist with the fast SPEF.

The LEF check in the same target requires every signal pin on the side and
layer that the final database has, the twelve TopMetal1 supply pins, TopMetal2
obstructions over exactly the outline outside the openings (each column less
1.0 um on either side), and a TopMetal1 obstruction over exactly the outline
outside the supply pins grown by 1.64 um. It also sums the gate and diffusion
areas of the cells on each signal pin's net from the final database and
requires the LEF's antenna areas to match them, with every connected pin
carrying one or both. It recomputes each pin's partial areas, layer by layer,
from the routed wires and vias of its net in the final database and requires
the LEF to match them within 0.0001 um2, the LEF's rounding, with every pin
that has wire carrying them.

The filled GDS is checked against the LEF as well. ``VIEW_GDS`` names it and
defaults to ``$(STAGE_DIR)/final.gds``, the GDS that ``make views`` copies.
No TopMetal2 fill or drawn TopMetal2 may lie inside an opening or within
3.0 um of it (TM2Fil.c), because a chip wire may run right along the
obstruction edge. The fill keeps 5.0 um from each pin pair, 3.0 um beyond the
openings, and this part passes on the run 033 GDS, whose nearest fill lies
5.10 um from an opening. It failed on the GDS of run 011, which was filled
before the columns existed, with 875 fill shapes at each opening. The check
also requires TopMetal1 and TopMetal2 fill to keep 3.0 um from the die edge,
TopMetal1 and TopMetal2 no-fill over the whole outline, and TopMetal2 no-fill
over each opening and 3.0 um either side.
These three parts came with commit ``f3aabb9``, and the run 033 GDS passes
them all (``views/logs/check_gds.log``). Its nearest TopMetal1 and TopMetal2
fill lies 3.00 um inside the edge, and its no-fill leaves 0.00 um2 unmarked
over the outline and over each opening. The GDS of runs 018 and 019
predates them, and the run 018 GDS fails them.

``make check-views-demo`` shows each check failing on a bad input: the SDC
with the clk period at 8.2796 ns, the SDC with 7.4796 ns, whose setup is
negative, the slow model with one setup arc of fe_i[0] changed, a LEF with
TopMetal2 blocked over the columns, a LEF whose openings
are as wide as the columns, a LEF with TopMetal1 blocked over the supply pins,
a LEF with one pin moved to Metal4, a LEF with one gate area changed, a LEF
with one partial area changed and one with a pin's partial areas left out,
copies of the GDS with one fill square in the first opening, 2.0 um west of
it and 2.0 um inside the die edge, and copies without the TopMetal2 no-fill
over a column and without the TopMetal1 no-fill. In run 033 every bad input
failed as expected.

Memory BIST
-----------

BIST runs March C- on all twelve macros at once at core speed and is started
and read through the TAP. The sequence below is the one that the testbench
and the netlist BIST check use (the verification document, sections
Top-level testbench and Checks on the final database and netlist).

#. Reset the TAP with trst_n, which is needed once after power-up, or later
   with five rising tck edges at TMS = 1, and go to Run-Test/Idle with
   TMS = 0.
#. Load MBIST_CTRL (IR 0b1000). From Run-Test/Idle, TMS 1, 1, 0, 0 reaches
   Shift-IR. Shift the four bits LSB first with TMS = 1 on the last, then
   TMS 1, 0 returns through Update-IR to Run-Test/Idle. Capture-IR shifts
   out 0b0101.
#. Shift START = 1 into the one-bit data register. TMS 1, 0, 0 reaches
   Shift-DR, the bit goes in with TMS = 1, and TMS 1, 0 returns through
   Update-DR. The request rises on the rising tck edge that leaves
   Update-DR, if it was low and the core is not still done.
#. The lanes stop taking samples at most 10 clk cycles later. The run takes
   5,136 clk cycles (43.6 us) with the lanes idle, plus up to 17 cycles for a
   frame in flight.
#. Load MBIST_STATUS (IR 0b1001) and shift out its 20 bits until VALID
   (bit 0) is 1. FAIL is bit 2, and bit 4 + 4k + m is the fail bit of macro
   m of lane k.

The tck side drops the request itself once the result has arrived. The
result can also be read over APB in the shared BIST register (0x008).
Shifting START = 0 stops a run, and so does trst_n. A stopped run never
becomes valid. A rst_n during a run, or after it but before the TAP has
taken the result, ends it without a result and leaves PENDING at 1, so the
host shifts START = 0 before it starts again.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register: IDCODE
(0b0001, 32'h10AC_5001, selected after Test-Logic-Reset), MBIST_CTRL,
MBIST_STATUS and BYPASS (0b1111 and every other code, EXTEST and
SAMPLE/PRELOAD among them, since the boundary register belongs to the chip's
TAP). TDO is updated at each rising tck edge and is 0 outside Shift-IR and
Shift-DR, so a host that samples it just before each rising edge reads every
register LSB first. Test-Logic-Reset through TMS leaves the BIST request and
status alone, and only trst_n clears them.

Release 1.3 beside release 1.2
------------------------------

Release 1.3 replaces release 1.2, which was release 1.1 (run 023) with ECO 1
in metal on its spare cells (runs 028 to 030). Its sources are the locked RTL
with ECO 1's change and two mends, and it is laid out anew from synthesis.
Release 1.2's figures stay in the tapeout checklist, section ECO 1 beside
release 1.1.

What changes for the chip:

* Masks. Every layer changes, since the block is placed and routed again.
  The outline, the core and the macro positions are those of release 1.1,
  and the pins come from the same floorplan script (section Outline and
  pins). The supply pins and the landing columns lie where release 1.1 has
  them.
* Registers. STATUS of each lane reads LOST_0 to LOST_2 at bits 12 to 14,
  written 1 to clear, as in release 1.2 (interface specification, section
  STATUS.LOST_k). The comb's weight step is exact in 18 bits, so W1 and W2
  now step the right way when both of its terms are at the rail. Where
  release 1.2 wrapped and read W1 as 0x0000_FFF0, release 1.3 reads
  0x0000_0010 (verification document, section Top-level testbench, the regs
  run). ID, CONFIG and IDCODE read as before, so the chip's own version
  register must tell the releases apart (DR-48).
* BIST. A rst_n after a run has ended but before the TAP has taken its
  result now leaves MBIST_STATUS with PENDING at 1 and no result, as a rst_n
  during a run does, so the host shifts START = 0 before it starts again
  (section Memory BIST). Release 1.2 could take the fail bits that the reset
  had cleared and report a failing run as a pass. trst_n must be asserted
  once after power-up, before MBIST_CTRL or MBIST_STATUS is used (section
  Resets), which the notes of release 1.2 did not say.
* Views. All of them are new: the GDS, the LEF, the netlist, the SPEF,
  Liberty model and SDCs of each corner, and the scan chain list, which holds
  7,387 flops on its 40 chains. The LEF keeps the outline, the supply pins
  and the obstructions, its signal pins come from the same floorplan script,
  and the antenna areas of the pins change (section Outline and pins).
* Timing, power and drop. Run 033 measured them afresh (sections Power,
  Clocks and Views). The sign-off's setup and hold margins are larger than
  release 1.2's, and the traffic power and its static drop are higher, within
  the grid's 120 mW and the 1.6% limit.
