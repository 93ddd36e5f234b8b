# gmunden-acr

gmunden-acr removes NTSC interference from the baseband of a cable QAM
demodulator. Each lane takes 16-bit I/Q samples at 10.72 Msample/s from one
tuner's front end, subtracts three carriers tracked by PLLs with sign-error LMS
amplitudes and an adaptive two-tap comb prediction of the line-periodic video,
and hands the cleaned samples to the equalizer. The block has three lanes, each
with three carrier trackers, a comb with two line delays in four 512x32 SRAMs,
and one pipelined complex multiply-accumulate that forms all eleven products of
a sample in its eleven cycles. APB3 registers, memory BIST over every macro and
an IEEE 1149.1 TAP complete it. It is built in IHP SG13G2 at 117.93 MHz.

<img src="doc/layout_routed.png" width="300" alt="Routed and filled layout: SRAM rows in the east half, logic in the west half and the lane channels">

The routed and filled GDS (run 022, drawn by flow/gds_image.py from its
final.gds): the twelve SRAMs (yellow) stand in three lane pairs of rows in the
east half, each lane's logic fills the region west of them and the channel
between its two macro rows, and the power grid's straps cross the whole core.
doc/layout_placed.png shows the placement by lane (run 008).

## Status

The design is **not signed off**. Its latest whole run, run 022, is one
`make signoff` of commit `32d27d0` from a fresh clone with an empty build
folder at NUM_CORES = 12, with sign-off 1.6d (runs/022). It is the first
with each SRAM input diode placed on the row nearest its pin (design review
DR-35), and the strict antenna check of its GDS now passes (28 markers, none
over the allowed 220). It built every stage to the filled GDS and the views,
and every own check and demonstration passed. The kit's whole DRC deck on the filled GDS with the SRAMs' own layouts
(`make check-drc-kit`) completed all 39 tables and found only the 6,144
off-grid pin markers inside the macros, which the check allows.

The sign-off of `make signoff` runs last, after the kit's whole deck, so the
same command was run by hand on the same build beside the own checks
(`signoff run signoff/acr.toml -j 6 --record`), and the make's own step was
stopped before its end. It gave `SIGNOFF OPEN acr
(not signed off): 28 passed; open: drc`. Setup at the slow corner is
+0.277 ns and hold +0.072 ns in every mode. The only open items are the
three 'tool:' rows of signoff/pending (NBL.c, NBL.d and NW.b1, 60 markers):
sign-off 1.6d still reads the SRAMs' wells without the ties inside them, so
it takes the wells of the two macros of a row, 0.96 um apart, as different
nets. In the layout both are on VDD, and the kit's whole deck with the
macros' own layouts (`make check-drc-kit`) stands in for the three rules.
`signoff run --release` was not run, since a release allows nothing open,
and no release was made.

Release 1.0 (tag `v1.0`, run 019 of commit `554885b`, SIGNOFF PASS) is not
fit for tapeout: its two SRAMs of each row abut. The kit's whole deck with
the macros' layouts finds 1,206 M1.b markers at the shared edges of run 018,
whose macros stand where run 019's do, and the sign-off's own DRC report of
run 019 holds 1,208 M1.b markers there that it does not count (DR-34). No
later release has been made. The RTL is frozen at `3cb4af2`. The figures
below come from run 022 unless a row names another run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 11 cycles per sample per lane | 11.0 | bench `workload`, runs/022 |
| Latency, port register to port register | at most 12, same everywhere | 4 on every lane, run and setting | bench, runs/022 |
| Cells at synthesis (planned 62,000, 1.5x allowed) | 93,000 | 70,801 logic cells at LANES = 3 (94,646 at LANES = 4, RTL 2ae938c) | runs/022, runs/002 |
| Macro area | at least 956,000 um2 | 956,639 um2 (12 macros) | runs/022 |
| Utilization of the placed design | 53% | 53.87% placed (`make check-layout`), 58.94% with tree, spares, diodes and repair | runs/022 |
| Die area (locked goal) | 4.07 to 4.16 mm2 | 1714.56 x 2400.30 um, 4.1155 mm2, aspect 1.39995 | runs/022 |
| Setup at sign-off, slow corner, func and bist | >= 0 | +0.277 ns | runs/022 |
| Setup, typical and fast corners, every mode | >= 0 | +2.617 ns and +3.090 ns | runs/022 |
| Hold at sign-off, every mode and corner | >= 0 | +0.072 ns worst (fast corner); the hand-off views read -0.017 ns at fast on the eq_* outputs against their SDC's reference register (runs/022) | runs/022 |
| Shift setup (40 ns) | >= 0 | +13.354 ns | runs/022 |
| Routing, antennas | no violation | router check clean, 0 antenna nets at sign-off; strict antenna check of the GDS: 28 markers, worst 214.4, none over the 220 allowed | runs/022 |
| DRC on the filled GDS | no violation | **sign-off 1.6d: 60 markers of NBL.c, NBL.d and NW.b1 in the SRAM pair gaps ('tool:' rows)**; kit's whole deck with the SRAM layouts (`make check-drc-kit`): only the 6,144 off-grid pin markers inside the macros | runs/022 |
| LVS | clean | 10 of 10 items pass | runs/022 |
| Electrical limits | none broken | 28 of 28 items pass | runs/022 |
| Clock slew | 150 ps | 131.3 ps | runs/022 |
| Power, full-load traffic | grid sized for 120 mW | 119.83 mW, the sign-off workload | runs/022 |
| Power, all-macro BIST | below traffic | 105.49 mW (55.45 mW in the macros) | runs/022, scripts/power_workloads.py |
| Static IR drop | 1.6% | 0.762% at traffic (9.14 mV) | runs/022 |
| Supply-grid current | kit's DC limits | every layer within, smallest margin 1.58 (Metal5) at 209.90 mW | runs/022 (`make check-grid-current`) |
| Scan chains | at most 300 flops, one lane or shared, one clock | 40 chains of 62 to 195 flops; all 40 shift in simulation | runs/022 (`make scan-shift`, `make check-layout`) |
| BIST on the netlist | every macro | 12 of 12 pass, stuck bits are reported | runs/022 (`make bist-netlist`) |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass; 100% lines, 99.5% branches; 28/30 and 17/20 caught | runs/022 |

## What is closed and what is open

Closed:

* the specification, the interface specification and the design review table
  (doc/), with the review cases DR-1 to DR-17 covered by a bench run or a flow
  check, and DR-18 to DR-34 on the power grid, the TopMetal2 landing columns,
  the fill at the block's edge and the SRAM pair gap worked through, and
  DR-35 (the SRAM input diodes) closed on run 022;
* the RTL at full size, three lanes, matching the bit-exact Python model on
  every case, frozen at `3cb4af2`;
* the self-checking testbench, coverage of 100% of lines and 99.5% of
  branches, and the mutants above their bars;
* constraints for the func, bist and shift modes, and the clock-domain
  crossings listed by scheme;
* the flow from synthesis to a filled GDS, each fix in the stage that causes
  the fault (runs 014, 017 and 019): the power grid without overlapping via
  arrays, the SRAM pin drivers and capture flops held at their pins through
  global placement, buffers on every port, repeaters from 800 um and repair on
  the global routes' parasitics with layer RC fitted to this design's
  extraction, the tree built around the macros, antenna repair after the
  ECO's route, fill to the kit's filler rules with TopMetal2 kept out of the
  supply landing columns and TopMetal fill 3.0 um inside the edge, 0.96 um
  between the two SRAMs of a row, and each SRAM input diode on the row
  nearest its pin;
* timing at sign-off in every mode and corner, power, drop, LVS, routing,
  antennas, clocks and electrical limits on run 022;
* the project's own checks (scan shift, four-state, BIST on the netlist,
  layout targets with utilization held on the placed design and every spare
  input traced to its tie, supply-grid current against the kit's limits, a
  strict antenna check of the GDS at the SRAM edges, the kit's whole DRC deck
  with the SRAM layouts, power on both workloads), each shown failing on bad
  inputs;
* the hand-off views by corner, with an SDC for each mode and corner, timing
  models written one corner a session without the SDC's port drivers, a LEF
  with TopMetal2 obstructions outside the landing columns and antenna data
  with partial areas, and their own checks (`make check-views` passes on the
  run 022 views), the tapeout checklist, the BIST and scan records and the
  integration notes (doc/).

Open:

* the sign-off's DRC fails on NBL.c, NBL.d and NW.b1 in the pair gaps, listed
  in signoff/pending as 'tool:' rows: it reads the SRAMs as black boxes
  without their well ties. Tried again with sign-off 1.6d on run 022, it
  finds the same 60 markers. `make check-drc-kit` stands in. A gap wide
  enough for the black-box view too (NBL.c asks 3.2 um) would close it, at
  the cost of a new run from the floorplan; a trial with 3.36 um is in
  runs/022;
* `signoff run --release` fails on the three open DRC rows alone, so no
  release has been made since 1.0;
* the sign-off's DRC of runs 018 and 019 counted none of the M1.b markers of
  abutted SRAMs that its own report held, so the release 1.0 GDS is not fit
  for tapeout (DR-34);
* the hand-off views' own hold at the fast corner reads -0.017 ns on lane 1's
  eq_* outputs, against the reference register that the view SDC names, where
  the sign-off's port budget gives +0.072 ns (runs/022);
* the sign-off step of `make signoff` comes after the kit's whole deck and
  was run by hand beside it in run 022 and the make's own step was stopped
  (runs/022);
* the sign-off power check charges SRAM access energy with the enables taken
  as independent, which undercounts it; scripts/power_workloads.py adds the
  missing access energy per macro through the documented `macro_mw` setting
  (runs/013), a figure derived for this SRAM at the planned access rates;
* the drop solver joins all shapes of a cell's supply pin at one node, which
  shorts the followpin across each cell. The grid-current check replaces each
  pin with one small square in memory; the sign-off drop is taken as the
  sign-off run gives it;
* the strict antenna check allows 1.1 times each limit (220 on metal).

The design is flat, one level, so there is no flat-timing-across-levels script.

## Using it

The project needs the tools installed on the chip machine: Yosys (with
read_slang built in), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
Python 3 with NumPy, and the sign-off command `signoff`, which judges every
result. `build/` holds all outputs.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, mutants and coverage, then the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make signoff` | every stage to the filled GDS and the views, the own checks and their demonstrations, power on both workloads and the whole sign-off run (run 022 at NUM_CORES = 12: the flow to the GDS in 1 hour 56 minutes, power, views and the own checks up to the kit's whole deck another 1 hour 33 minutes; the deck then ran over 1 hour 30 minutes, most of it in its one-threaded extra rules, and the sign-off about an hour) |
| `make synth LANES=3` | ORFS synthesis and cell counts |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow by stage, each saving its database |
| `make views` | GDS, LEF, Liberty for the slow, typical and fast corners (each in a session of its own), netlist, SPEF, an SDC for each mode and corner, and the scan chain list |
| `make check-views`, `make port-clocks` | the views' own checks (SDC read back alone, timing model against the netlist, LEF, TopMetal2 fill in the GDS) and the clock insertion at the port registers |
| `make timing` | setup and hold per mode on the placed database |
| `make check-floorplan`, `make check-layout` | floorplan and layout targets on the placed or final database |
| `make check-grid-current`, `make check-antenna-strict` | supply-grid current against the kit's DC limits, and the kit's antenna deck made strict for nets that cross an SRAM edge, on the final database and GDS |
| `make check-drc-kit` | the kit's whole DRC deck on the filled GDS with the SRAMs' own layouts (about an hour on eight threads) |
| `make signoff-release` | `signoff run --release` on the build of a `make signoff` whose sign-off wrote runs/signoff.csv with `--record` |
| `make scan-shift`, `make four-state`, `make bist-netlist` | the netlist simulations on the final database |
| `python3 scripts/power_workloads.py` | power and drop on both workloads |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

CI (`.ci/run`) installs what it uses and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, netlist benches |
| model/ | bit-exact reference model, stimulus, case generator, model self-check |
| tests/cases/ | generated test cases (expected outputs from the model) |
| constraints/ | SDC by mode |
| flow/ | ORFS settings and own OpenROAD stages |
| scripts/ | own checks and generators |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface specification, design review, integration notes, verification |
| runs/ | table of runs and a record of each run that decided something |
