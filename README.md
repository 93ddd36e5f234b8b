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

The routed and filled GDS (run 023, drawn by flow/gds_image.py from its
final.gds): the twelve SRAMs (yellow) stand in three lane pairs of rows in the
east half, each lane's logic fills the region west of them and the channel
between its two macro rows, and the power grid's straps cross the whole core.
doc/layout_placed.png shows the placement by lane (run 024, the rebuild of
release 1.1), and doc/eco1_routed.png shows ECO 1 (run 027's database,
which runs 028 and 029 repeated): the 114 spares
it joined in red and the wires of the nets it changed in blue, both widened
to show at this scale, over the free spares in grey.

## Status

Release 1.2 (release 1.1 with ECO 1) has **SIGNOFF PASS at both levels**, acr
and acr_eco1, from one `make signoff` of commit `3e5e312` from a clean clone
with nothing else heavy beside it (run 029): the make itself gave `SIGNOFF
PASS acr: 29 passed` and `SIGNOFF PASS acr_eco1: 30 passed`, and every own
check and demonstration of both levels passed in it. `signoff run --release` then passed at
both levels on the same build (`make signoff-release`: `SIGNOFF PASS acr:
30 passed`; `make eco1-signoff-release`: `SIGNOFF PASS acr_eco1: 31
passed`), the recorded figures included. Release
1.2 is the signed-off design; release 1.1 stays as its start.

| Release | Design commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `554885b` (recorded at `9d7e83b`) | runs/019 | SIGNOFF PASS, but not fit for tapeout (DR-34) | first signed-off design |
| 1.1 | `8d86426` (recorded at `339b4c1`) | runs/023 | SIGNOFF PASS, 29 passed; `--release` 30 passed | the two SRAMs of a row 3.36 um apart; output port hold repaired with 0.15 ns margin |
| 1.2 | `3e5e312` (recorded at `dca8be6`; `df5ba81` builds the same database) | runs/029, runs/028; runs/030 of `74d3025` | in one make: acr SIGNOFF PASS, 29 passed; acr_eco1 SIGNOFF PASS, 30 passed; `--release` 30 and 31 passed | STATUS.LOST_k in metal only on the spares of release 1.1 (ECO 1) |

Releases are named by commit; the repository carries no tags. Commit
`3e5e312` differs from `df5ba81` only in the make's order (ECO 1's sign-off
starts once the sign-off of acr has ended), and both build release 1.2's
database exactly: its fingerprint (eco/eco1/release-1.2.fingerprint, a
hash of the final DEF from DIEAREA on and of the GDS geometry without
dates) is the same from runs 028, 029 and 030. The figures in this README come
from run 029 (commit `3e5e312`) and, for release 1.1, run 023, unless a row
names another run. Run 030 (runs/030-make-head) is one `make signoff` of
commit `74d3025`, which adds the gate-level simulation of LOST_k and ECO 1's
new testbench (below), from a clean clone: it gave `SIGNOFF PASS acr: 29
passed` and `SIGNOFF PASS acr_eco1: 30 passed` in the make, with the new
testbench in the acr_eco1 sign-off (bench 17 of 17, 895 of 895 lines, 413
of 415 branches, mutants 29 of 30 and 17 of 20) and the gate-level
simulation passing (417 of 417 reads) with its demonstration failing as it
should; both fingerprints and every recorded figure came out as run 029's.
`signoff run --release` then passed at both levels on that build (30 and
31 passed). The make took 5 hours 44 minutes and ended with status 0: run
031 ran beside its flow, and the kit's maximal table crashed once on ECO
1's GDS after completing and passed on its retry.

Run 029 (runs/029-make-alone) is one `make signoff` of commit `3e5e312`
from a fresh clone with an empty build folder at NUM_CORES = 12, with
`--record` at both levels and sign-off 1.6d. It took 4 hours 41 minutes and ended with status 0. It rebuilt
release 1.1, whose fingerprint matched, and applied ECO 1, whose final DEF
is the same byte for byte as runs 027's and 028's: 114 spares joined, 277
nets rerouted, only Metal1 to Metal5 and Via1 to Via4 changed, no cell
added, removed, moved or resized. Both sign-offs wrote runs/signoff.csv,
which came out unchanged. The machine's least free memory was 3.8 GB of
47 GB, while the sign-off of acr, the kit's deck and ECO 1's route ran side
by side. The kit's maximal table crashed once on release 1.1's GDS after it
had completed, as described in runs/024-drc-kit-crash, and the check ran it
again on its own, which completed and added 80 minutes to the make.

Run 028 (runs/028-release-1.2), of commit `df5ba81`, built the same two
databases. Its make's sign-off of acr_eco1 was killed by the kernel's
out-of-memory killer after a release run had been started beside it, and
the same command run again alone gave `SIGNOFF PASS acr_eco1: 30 passed`
and recorded acr_eco1's rows (commit `dca8be6`); `signoff run --release`
then passed at both levels on that build (30 and 31 passed).

Run 023 (runs/023) is one `make signoff` of commit `8d86426` from a fresh
clone with an empty build folder at NUM_CORES = 12, with sign-off 1.6d. Its
sign-off gave `SIGNOFF PASS acr: 29 passed`, with signoff/pending empty,
and `make signoff-release` (`signoff run --release`) on the same build gave
`SIGNOFF PASS acr: 30 passed`, the recorded figures included. Its DRC notes
that the kit's extra rules were not run for a release of over 10,000
cells; `make check-drc-kit` runs them. Every own check and each of their
demonstrations passed in the same run, and the kit's whole DRC deck on the
filled GDS with the SRAMs' own layouts completed all 39 tables and found
only the 6,144 off-grid pin markers inside the macros, which the check
allows. flow/config.mk now pins NUM_CORES at 12, the count of run 023,
since the placer and routers repeat a database exactly only at a fixed
thread count.

Run 024 (runs/024-release-rebuild) first rebuilt release 1.1 on this machine
with every figure equal to run 023's, and the repository records that
database's fingerprint (eco/eco1/release-1.1.fingerprint), which the ECO's
start must match. Runs 025 to 027 developed ECO 1 on that database.

ECO 1 adds sticky loss-of-lock bits LOST_k to each lane's STATUS register
(interface specification, section STATUS.LOST_k) in metal only, on the
spare cells of release 1.1 (doc/eco1.rst). Its RTL, model and testbench
changes are patches in eco/eco1 that make applies to a copy of the
release's sources (`make eco1-src`), and it has its own sign-off level,
`acr_eco1` (signoff/acr_eco1.toml, with the locked limits). Its function
checks pass and run in `make test`.

Release 1.0 is not fit for tapeout: its two SRAMs of each row abut, and
the kit's whole deck with the macros' layouts finds M1.b markers at the
shared edges that the sign-off's DRC does not count (DR-34). Release 1.1
replaces it. The RTL is frozen at `3cb4af2` (and in the lock). The figures
below are release 1.1's from run 023, which runs 028 and 029 repeated, unless a row
names another run. ECO 1's figures stand beside them in the tapeout
checklist, section ECO 1 beside release 1.1.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 11 cycles per sample per lane | 11.0 | bench `workload`, runs/023 |
| Latency, port register to port register | at most 12, same everywhere | 4 on every lane, run and setting | bench, runs/023 |
| Cells at synthesis (planned 62,000, 1.5x allowed) | 93,000 | 70,801 logic cells at LANES = 3 (94,646 at LANES = 4, RTL 2ae938c) | runs/023, runs/002 |
| Macro area | at least 956,000 um2 | 956,639 um2 (12 macros) | runs/023 |
| Utilization of the placed design | 53% | 53.82% placed (`make check-layout`), 58.91% with tree, spares, diodes and repair | runs/023 |
| Die area (locked goal) | 4.07 to 4.16 mm2 | 1714.56 x 2400.30 um, 4.1155 mm2, aspect 1.39995 | runs/023 |
| Setup at sign-off, slow corner, func and bist | >= 0 | +0.168 ns | runs/023 |
| Setup, typical and fast corners, every mode | >= 0 | +2.553 ns and +3.052 ns | runs/023 |
| Hold at sign-off, every mode and corner | >= 0 | +0.090 ns worst (fast corner); the hand-off views' own SDC reads +0.063 ns at the fast corner | runs/023 |
| Shift setup (40 ns) | >= 0 | +13.632 ns | runs/023 |
| Routing, antennas | no violation | router check clean, 0 antenna nets at sign-off; strict antenna check of the GDS: 20 markers, worst 215.0, none over the 220 allowed | runs/023 |
| DRC on the filled GDS | no violation | sign-off 1.6d: 3 of 3 items pass; kit's whole deck with the SRAM layouts (`make check-drc-kit`): only the 6,144 off-grid pin markers inside the macros | runs/023 |
| LVS | clean | 10 of 10 items pass | runs/023 |
| Electrical limits | none broken | 28 of 28 items pass | runs/023 |
| Clock slew | 150 ps | 89.7 ps | runs/023 |
| Port skew, clk | 0.5 ns | 0.470 ns (slow corner, lane 2 eq_i[9] register) | runs/023 |
| Power, full-load traffic | grid sized for 120 mW | 118.99 mW, the sign-off workload | runs/023 |
| Power, all-macro BIST | below traffic | 104.64 mW (55.45 mW in the macros) | runs/023, scripts/power_workloads.py |
| Static IR drop | 1.6% | 0.761% at traffic (9.13 mV) | runs/023 |
| Supply-grid current | kit's DC limits | every layer within, smallest margin 1.99 (Metal5) at 208.85 mW | runs/023 (`make check-grid-current`) |
| Scan chains | at most 300 flops, one lane or shared, one clock | 40 chains of 62 to 195 flops; all 40 shift in simulation (7,364 flops) | runs/023 (`make scan-shift`, `make check-layout`) |
| BIST on the netlist | every macro | 12 of 12 pass, stuck bits are reported | runs/023 (`make bist-netlist`) |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass; 100% lines, 99.5% branches; 28/30 and 17/20 caught | runs/023 |

## What is closed and what is open

Closed:

* the specification, the interface specification and the design review table
  (doc/), with the review cases DR-1 to DR-17 covered by a bench run or a flow
  check, DR-18 to DR-34 on the power grid, the TopMetal2 landing columns,
  the fill at the block's edge and the SRAM pair gap worked through, DR-35
  (the SRAM input diodes) closed on run 022 and DR-36 (port hold in the
  views) on run 023;
* the RTL at full size, three lanes, matching the bit-exact Python model on
  every case, frozen at `3cb4af2`;
* the self-checking testbench, coverage of 100% of lines and 99.5% of
  branches, and the mutants above their bars;
* constraints for the func, bist and shift modes, and the clock-domain
  crossings listed by scheme;
* the flow from synthesis to a filled GDS, each fix in the stage that causes
  the fault (runs 014, 017, 019, 022 and 023): the power grid without
  overlapping via arrays, the SRAM pin drivers and capture flops held at
  their pins through global placement, buffers on every port, repeaters from
  800 um and repair on the global routes' parasitics with layer RC fitted to
  this design's extraction, the tree built around the macros, antenna repair
  after the ECO's route, fill to the kit's filler rules with TopMetal2 kept
  out of the supply landing columns and TopMetal fill 3.0 um inside the edge,
  3.36 um between the two SRAMs of a row, each SRAM input diode on the row
  nearest its pin, and the output ports' hold repaired with margin for the
  views' per-corner SDC;
* the whole sign-off on run 023 (SIGNOFF PASS), with signoff/pending empty:
  the three 'tool:' DRC rows of runs 020 and 022 closed with the wider gap;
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
  run 023 views; from commit `7a29056` on its SDC part also fails on a negative
  slack in a view, run by hand on run 023's views, where it passes, and on
  run 022's, where it fails on the -0.017 ns), the tapeout checklist, the BIST and scan records and the
  integration notes (doc/);
* release 1.1, the design of commit `8d86426` as run 023 built it, and its
  fingerprint (eco/eco1/release-1.1.fingerprint), which the ECO's start must
  match;
* ECO 1's specification, RTL, model and testbench patches, its function
  checks (bench, coverage 100% of lines and 99.5% of branches, mutants 29 of
  30 and 17 of 20, in `make test`), and the design review of its plan
  (DR-37 to DR-49) and of its two later changes (DR-50 to DR-55);
* ECO 1 in metal on the spares, in one `make signoff` with release 1.1's
  rebuild that passed both levels by itself (run 029): routed within the antenna rules, only Metal1 to Metal5
  and Via1 to Via4 changed, SIGNOFF PASS at level acr_eco1 with its figures
  recorded in runs/signoff.csv, its views and their checks,
  scan shift through all 40 chains (7,382 flops), the four-state and BIST
  netlist simulations, the layout targets with the joined spares, power and
  drop on both workloads, the grid current, and its demonstrations
  (`make eco1-demo`) failing their bad inputs;
* `make check-drc-kit` runs a table whose klayout crashed once more on its
  own, and passes only when every table completes (runs/024-drc-kit-crash);
  run 029 met the crash on this machine and passed on the retry;
* a gate-level simulation of LOST_k on ECO 1's netlist through the block's
  ports (`make eco1-lost-netlist`, 417 STATUS reads over every lane and
  tracker, zero delay), in `make eco1-checks` and so in `make signoff`, with
  its demonstration failing on release 1.1's netlist and on a LOST flop's D
  or reset pin cut. It passed on run 029's build, run by hand from commit
  `d1c9bca`, and in the whole make of run 030 (commit `74d3025`);
* ECO 1's testbench measures the write and read latencies to the lane apart
  in its same-cycle sweeps, and makes every tracker of every lane lose lock
  in traffic (bench-made tones), with the same coverage and mutant figures.

Open:

* the sign-off's DRC reads the SRAMs as black boxes, and it counted none of
  the M1.b markers of abutted SRAMs that its own report held in runs 018 and
  019. `make check-drc-kit` runs the kit's whole deck with the macros' own
  layouts on every whole run to cover this, and release 1.0 (run 019) stays
  unfit for tapeout (DR-34);
* port skew on clk is 0.470 ns at the slow corner against the 0.5 ns limit
  (lane 2's eq_i[9] register), the least margin of any sign-off figure;
* the sign-off power check charges SRAM access energy with the enables taken
  as independent, which undercounts it; scripts/power_workloads.py adds the
  missing access energy per macro through the documented `macro_mw` setting
  (runs/013), a figure derived for this SRAM at the planned access rates;
* the drop solver joins all shapes of a cell's supply pin at one node, which
  shorts the followpin across each cell. The grid-current check replaces each
  pin with one small square in memory; the sign-off drop is taken as the
  sign-off run gives it;
* the strict antenna check allows 1.1 times each limit (220 on metal);
* the release runs of runs 029 and 030 ran after their makes' sign-offs,
  outside the make;
* a second reading of ECO 1's two later changes (DR-50 to DR-55) found
  the change within every limit, but the antenna round's net back on
  Metal4 after the router (the documents had said Metal2 and Metal3), the
  BUF8s 91 to 369 um from their drivers, which costs the release's
  STATUS.LOCK_k read paths up to 0.94 ns of setup, and a choice of BUF8
  groups that depends on lane order. The documents are corrected, and the
  script's fixes (router held to the round's layers, nearest BUF8 from any
  group with a distance limit, a count of each round's nets) are open.
  Run 031 tried the BUF8 fixes (DR-53, DR-54) on branch `eco1-buf8-trial`
  on run 029's build of release 1.1: BUF8s 37 to 213 um from their drivers
  with a 250 um stop, four read data bits needing none, LOCK slews at most
  1.12 ns against 1.72, the antenna round's two nets on Metal2 and Metal3
  only, the same masks, and the netlist simulations passing. No sign-off
  or whole run was made of it, and it is in no release;
* ECO 1's testbench still assumes that each kind of APB access reaches the
  lane a fixed number of clk edges after an aligned setup edge, and that
  LOCK_CNT and STATUS writes take the same number; its natural loss of lock
  on every tracker uses bench-made tones, while the NTSC cases still lose
  lock only on lane 0, tracker 0. The gate-level simulation of LOST_k is
  zero-delay and reads well after each event, so the cycle-exact rules,
  LOCK_THR writes, loss of lock on a real carrier and BIST runs are checked
  on the RTL only. Both ran in the whole make of run 030;
* the kit's maximal table can crash in KLayout 0.30.8 after it has
  completed (signal 11 in the destructor of its deep shape store). Run 029
  met it once on this machine on release 1.1's GDS and run 030 once on
  ECO 1's, beside the other parts of the make; the check retries the table
  once and fails if it crashes again;
* the repository records release 1.1's fingerprint from run 024's rebuild,
  since run 023's own files were not kept;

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
| `make signoff` | every stage to the filled GDS and the views, then the sign-off and the kit's whole DRC deck in the background beside power on both workloads and the other own checks, and ECO 1 whole (`make eco1-signoff`) beside them, whose sign-off starts once the sign-off of acr has ended (run 029 at NUM_CORES = 12: the flow to the GDS in 1 hour 47 minutes, the sign-off of acr 54 minutes, ECO 1 to its views 53 minutes and its sign-off 70 minutes, the kit's deck on release 1.1's GDS 1 hour 34 minutes and an 80-minute retry of its crashed maximal table, the whole make 4 hours 41 minutes, with 3.8 GB of the 47 GB left free at the least; start nothing large beside it: with a release run started beside it, run 028 ran out of memory) |
| `make synth LANES=3` | ORFS synthesis and cell counts |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow by stage, each saving its database |
| `make views` | GDS, LEF, Liberty for the slow, typical and fast corners (each in a session of its own), netlist, SPEF, an SDC for each mode and corner, and the scan chain list |
| `make check-views`, `make port-clocks` | the views' own checks (SDC read back alone, timing model against the netlist, LEF, TopMetal2 fill in the GDS) and the clock insertion at the port registers |
| `make timing` | setup and hold per mode on the placed database |
| `make check-floorplan`, `make check-layout` | floorplan and layout targets on the placed or final database |
| `make check-grid-current`, `make check-antenna-strict` | supply-grid current against the kit's DC limits, and the kit's antenna deck made strict for nets that cross an SRAM edge, on the final database and GDS |
| `make check-drc-kit` | the kit's whole DRC deck on the filled GDS with the SRAMs' own layouts (about an hour on eight threads) |
| `make eco1-src`, `make eco1-function`, `make eco1-synth` | ECO 1: the release's sources with the patches of eco/eco1 in build/eco1/src, the function checks of level acr_eco1, and the patched RTL synthesized for its equivalence check |
| `make eco1-start`, `make eco1-route`, `make eco1-gds`, `make eco1-masks` | ECO 1 on the release's final database: its fingerprint checked, the spares joined and routed in metal (flow/eco1.tcl), the GDS with the changed metals filled again, and the masks compared with the release's |
| `make eco1-views`, `make eco1-checks`, `make eco1-signoff`, `make eco1-demo` | ECO 1's hand-off views, its own checks, its whole sign-off beside the kit's deck, and its checks shown failing on bad inputs |
| `make eco1-lost-netlist`, `make eco1-lost-netlist-demo` | STATUS.LOST_k simulated at gate level on ECO 1's netlist through the ports (part of `make eco1-checks`), and the same plan failing on release 1.1's netlist and on two cut LOST flops (part of `make eco1-demo`) |
| `make signoff-release` | `signoff run --release` on the build of a `make signoff` whose sign-off wrote runs/signoff.csv with `--record` |
| `make eco1-signoff-release` | the same for level `acr_eco1` (ECO 1) |
| `make scan-shift`, `make four-state`, `make bist-netlist` | the netlist simulations on the final database |
| `python3 scripts/power_workloads.py` | power and drop on both workloads |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

CI (`.ci/run`) installs what it uses and calls `make test`. It passed on
commit `74d3025` in 1,216 s (about 20 minutes). The commits after it change
only documents and runs/ (the trial of run 031 is on its own branch).
ECO 1's testbench compiles in about 6 minutes: its LOST monitor runs in
one process instead of inside the APB transfer task, which Verilator
inlined at every call.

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
| eco/eco1/ | ECO 1's patches to the RTL, model and testbench, its gate-level bench of LOST_k, and the fingerprints of releases 1.1 and 1.2 (written by scripts/fingerprint.py) |
| doc/ | specification, interface specification, design review, integration notes, verification |
| runs/ | table of runs and a record of each run that decided something |
