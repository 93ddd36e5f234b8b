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

The routed and filled GDS (run 011, `make doc/layout_routed.png`): the twelve
SRAMs (yellow) stand in three lane pairs of rows in the east half, each lane's
logic fills the region west of them and the channel between its two macro
rows, and the power grid's straps cross the whole core. doc/layout_placed.png
shows the placement by lane (run 008).

## Status

The design is **not signed off**. It has been taken to a routed, filled GDS
twice, and a whole sign-off run has been made on each (runs/010 on the first
route, runs/012 on the second); the misses of the latest stand in
signoff/pending. The RTL is frozen at commit `3cb4af2`. Figures below come
from the runs named in each row: RTL `3cb4af2`, with the flow of commit
`e435bd0` for runs 011 and 012.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 11 cycles per sample per lane | 11.0 | bench `workload` |
| Latency, port register to port register | at most 12, same everywhere | 4 on every lane, run and setting | bench, all runs |
| Cells at synthesis (planned 62,000, 1.5x allowed) | 93,000 | 70,801 logic cells at LANES = 3 (94,646 at LANES = 4, RTL 2ae938c) | runs/009, runs/002 |
| Macro area | at least 956,000 um2 | 956,639 um2 (12 macros) | runs/012 |
| Utilization of the core | 53% | 53.3% placed, 57.8% with tree, spares, diodes and repair buffers | runs/009, runs/011 |
| Die aspect | 1.4:1, taller than wide | 1714.56 x 2400.30 um (1.39995), core 1654.08 x 2339.82 um | runs/012 |
| Setup at placement, slow corner, func and bist | WNS no worse than -0.42 ns | +0.016 ns | runs/009 |
| Setup at sign-off, slow corner, func and bist | >= 0 | -0.203 ns, TNS -2.725 ns, 35 endpoints | runs/012 |
| Hold at sign-off, every mode and corner | >= 0 | met | runs/012 |
| Shift setup (40 ns) | >= 0 | met | runs/012 |
| Routing, antennas | no violation | router check clean; 40 scan-input nets over the antenna ratio after the ECO | runs/012 |
| DRC | no violation | 16,090 markers: TopVia1 width 16,060, Metal2 to Metal4 density (global and 27 windows) | runs/012 |
| LVS | clean | 10 of 10 items pass | runs/012 |
| Power, full-load traffic | grid sized for 120 mW | 108.33 mW (sign-off workload) | runs/012 |
| Power, all-macro BIST | below traffic | 93.64 mW (44.59 mW of it in the macros) | scripts/power_workloads.py on the run 011 database |
| Static IR drop | 1.6% | 0.857% at traffic (10.28 mV), 0.666% at BIST | scripts/power_workloads.py, runs/012 |
| Scan chains | at most 300 flops, one lane or shared, one clock | 40 chains of 62 to 195 flops; all 40 shift in simulation | runs/011 (`make scan-shift`, `make check-layout`) |
| BIST on the netlist | every macro | 12 of 12 pass, a stuck bit is reported | runs/011 (`make bist-netlist`) |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass; 100% lines, 99.5% branches; 28/30 and 17/20 | runs/012 |

## What is closed and what is open

Closed:

* the specification, the interface specification and the design review table
  (doc/), with every review case from DR-1 to DR-17 covered by a bench run or a
  flow check;
* the RTL at full size, three lanes, matching the bit-exact Python model on
  every case, frozen at `3cb4af2`;
* the self-checking testbench (twelve runs), coverage of 100% of lines and
  99.5% of branches, and the mutants above their bars, with every survivor
  answered by a test or an equivalence argument in doc/verification.rst;
* constraints for the func, bist and shift modes, and the clock-domain
  crossings listed by scheme;
* the flow from synthesis to a filled GDS: floorplan, scan swap and stitching,
  power grid, placement, spares, reset and clock trees, repair at both corners,
  global route with antenna protection of the SRAM pins, decap, detailed route,
  fill, extraction, the ECO stage, streaming and density fill, and the
  hand-off views (`make views`);
* the project's own checks (scan shift, four-state, BIST on the netlist,
  layout targets, power on both workloads), each shown failing on bad inputs.

Open (signoff/pending and runs/):

* setup at the slow corner, -0.2 ns on 35 tracker endpoints; the placement
  estimate hides these paths and global route shows them, so repair at global
  route is the next step;
* antenna faults on 40 scan-input nets that the ECO's hold buffers lengthened
  (the ECO now repeats antenna repair, not yet run);
* electrical: a few SRAM pin slews, BIST flop and SRAM output capacitance, and
  the scan ports without a buffer; clock slew on six flops;
* the DRC findings of runs/012, among them TopVia1 cuts that merge where
  three grids connect Metal5 to TopMetal1 (a power-grid fix that needs a run
  from the floorplan);
* utilization after the tree and repairs (57.8% against 53%);
* a SIGNOFF PASS.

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
| `make signoff` | every stage to the filled GDS and the views, the own checks and their demonstrations, power on both workloads and the whole sign-off run (hours) |
| `make synth LANES=3` | ORFS synthesis and cell counts |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow by stage, each saving its database |
| `make views` | GDS, LEF, Liberty for the slow, typical and fast corners (each in a session of its own), netlist, SPEF and SDC |
| `make timing` | setup and hold per mode on the placed database |
| `make check-floorplan`, `make check-layout` | floorplan and layout targets on the placed or final database |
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
