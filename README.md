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

<img src="doc/layout_placed.png" width="260" alt="Placed layout: three lanes north to south, SRAM column on the east">

The placed layout (run 008): the twelve SRAMs form the east column, each lane's
logic (blue, orange, purple) fills the region west of it and its channel
between its two macro rows, and the shared logic (green) sits under the north
pins.

## Status

The design is **not signed off**. It has been taken through placement; clock
tree, routing, GDS and the whole sign-off run are still open. Figures below
come from commit `d885e78` (RTL `2ae938c`) and the runs named in each row.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 11 cycles per sample per lane | 11.0 | bench `workload` |
| Latency, port register to port register | at most 12, same everywhere | 4 on every lane, run and setting | bench, all runs |
| Cells at synthesis (planned 62,000, 1.5x allowed) | 93,000 | 71,277 logic cells at LANES = 3 (94,646 at LANES = 4) | runs/002 |
| Macro area | at least 956,000 um2 | 956,639 um2 (12 macros) | runs/008 |
| Utilization of the core | 53% | 53.46% placed | runs/008 |
| Die aspect | 1.4:1, taller than wide | 1719.84 x 2407.86 um (1.40005) | runs/008 |
| Setup at placement, slow corner, func and bist | WNS no worse than -0.42 ns at this stage | -0.297 ns (TNS -0.36 ns) | runs/008 |
| Setup at sign-off, every mode and corner | >= 0 | not run yet | |
| Hold, IR drop, DRC, LVS, antennas | per limits | not run yet | |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass; 98.8% lines, 96.7% branches; 27/30 and 17/20 | signoff `--only bench,coverage,mutants` |

## What is closed and what is open

Closed at this commit:

* the specification, the interface specification and the design review table
  (doc/);
* the RTL at full size, three lanes, matching the bit-exact Python model on
  every case;
* the self-checking testbench (twelve runs) passing under `signoff run
  --only lock,design,bench`, with coverage and mutants above their bars;
* constraints for the func, bist and shift modes;
* the flow through synthesis, floorplan, scan swap, power grid, global
  placement, scan stitching and placement with timing repair, with the CI
  checks and the floorplan target check.

Open (see signoff/pending and runs/):

* clock trees, timing repair after the tree, global and detailed routing,
  antenna repair, spares, decap, fill, GDS and the ECO stage;
* a whole sign-off run, power on both workloads and IR drop;
* the scan shift simulation, the four-state simulation on the final netlist
  and BIST on the final netlist;
* RTL freeze.

## Using it

The project needs the tools installed on the chip machine: Yosys (with
read_slang built in), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy,
and the sign-off command `signoff`, which judges every result. `build/` holds
all outputs.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench and mutants, then the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make synth LANES=3` | ORFS synthesis and cell counts |
| `make place` | floorplan, scan swap, power grid, global placement, scan stitching, placement |
| `make timing` | setup and hold per mode on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

CI (`.ci/run`) installs what it uses and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | bit-exact reference model, stimulus, case generator, model self-check |
| tests/cases/ | generated test cases (expected outputs from the model) |
| constraints/ | SDC by mode |
| flow/ | ORFS settings and own OpenROAD stages |
| scripts/ | own checks and generators |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
