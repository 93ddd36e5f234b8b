# gmunden-acr

gmunden-acr removes NTSC interference from the baseband of a cable QAM
demodulator. Each lane takes 16-bit I/Q samples at 10.72 Msample/s from one
tuner's front end, subtracts three carriers tracked by PLLs with sign-error LMS
amplitudes and an adaptive two-tap comb prediction of the line-periodic video,
and hands the cleaned samples to the equalizer. The block has three lanes, each
with three carrier trackers, a comb with two line delays in four 512x32 SRAMs,
and one pipelined complex multiply-accumulate that forms all eleven products of
a sample in its eleven cycles. APB3 registers, memory BIST over every macro and
an IEEE 1149.1 TAP complete it. It is built in IHP SG13G2 at 117.93 MHz as
one flat level, so there is no script for timing across levels.

Release 1.3 is the block as it ships. Its sources are the locked rtl/, tb/ and
model/ with two sets of patches that `make src` applies in build/src: ECO 1's
(eco/eco1, the sticky loss-of-lock bits STATUS.LOST_k, see the interface
specification, section STATUS.LOST_k) and the mends of eco/mend (the comb's
sign step at the rail and the BIST result under rst_n). It is laid out anew
from synthesis. Release 1.2 carried ECO 1 in metal on release 1.1's spare
cells (doc/eco1.rst); the ECO's layout targets and its level `acr_eco1` start
from release 1.1's database and run at commit `c8c7551`, outside `make
signoff`, `make test` and CI. The four-lane derivative, level `acr4`, has
sixteen SRAMs and an outline of its own. It is built from release 1.3's
sources with eco/acr4/top.patch, which sets LANES = 4, SCAN_CHAINS = 52 and
IDCODE 32'h10AC_4001, and is signed off as a level of its own.

<img src="doc/layout_routed.png" width="300" alt="Routed and filled layout">

The picture shows release 1.3 as run 033 routed and filled it, with the twelve
SRAMs (yellow) in the east half. doc/layout_placed.png shows run 033's
placement, and doc/eco1_routed.png shows ECO 1 on run 027's database.

## Status

Release 1.3 is signed off. Run 033 built it from synthesis in the checkout of
commit `82bf888` with an empty build folder (`make gds`, then `make signoff
SIGNOFF_WHOLE="signoff run signoff/acr.toml -j 6 --record"`), and its sign-off
ended `SIGNOFF PASS acr: 29 passed` with signoff/pending holding only the
derivative's row. `make signoff-release` (`signoff run signoff/acr.toml -j 6 --release`) on
the same build then gave `SIGNOFF PASS acr: 30 passed`, the recorded figures
included. Every own check of the make passed, the kit's
whole deck with the SRAM layouts among them, and each demonstration failed
its bad input. The commits after `82bf888` up to the one that records run
033 change documents, CI and one make rule (`002e6e9`), so the design files
are the same. Figures below are from
run 033 unless a cell names another run. The derivative acr4 has its function
checks passing on release 1.3's sources; its layout has not been run with
them.

| Release | Design commit | Run | Verdict | Change |
|---|---|---|---|---|
| 1.0 | `554885b` (recorded at `9d7e83b`) | 019 | PASS, not fit for tapeout (DR-34) | first sign-off |
| 1.1 | `8d86426` (recorded at `339b4c1`) | 023 | PASS 29, `--release` 30 | SRAM pairs 3.36 um apart, port hold margin 0.15 ns |
| 1.2 | `3e5e312` (recorded at `dca8be6`, same database as `df5ba81`) | 029 (028, and 030 of `74d3025`) | PASS 29 and 30 in one make, `--release` 30 and 31 | ECO 1 |
| 1.3 | `82bf888` (recorded at `9a8f30a`) | 033 | PASS 29, `--release` 30 | comb sign step exact at the rail, BIST result kept from a rst_n, laid out anew |

Releases are named by commit (there are no tags). Their databases are
fingerprinted in eco/eco1/ (releases 1.1 and 1.2) and eco/mend/ (release 1.3).

| Target | Limit (acr) | acr, release 1.3 (run 033) | acr4 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | 29 passed, `--release` 30 | not run yet |
| Throughput, latency | 11 cycles a sample, at most 12 cycles | 11.0, 4 | not run yet |
| Logic cells at synthesis | 93,000 | 70,356 | 93,951 (limit 124,500), run 032 |
| Macro area | at least 956,000 um2 | 956,639 um2 (12 macros) | 1,275,518 um2 (16 macros), run 032 |
| Utilization, placed | 53% | 53.83% (59.00% final) | 52.88%, run 032 |
| Die | 4.07 to 4.16 mm2 | 1714.56 x 2400.30 um, 4.1155 mm2, aspect 1.39995 | 1987.20 x 2782.08 um, 5.5286 mm2, aspect 1.40000, run 032 |
| Setup, slow, func and bist | >= 0 | +0.238 ns | placed +0.262 ns, after the tree +0.279 ns, global route +0.025 ns, run 032 |
| Setup, typical and fast, every mode | >= 0 | +2.778 and +3.172 ns | not run yet |
| Setup, shift (40 ns) | >= 0 | +13.780 ns | not run yet |
| Hold, every mode and corner | >= 0 | +0.095 ns | not run yet |
| DRC, LVS, electrical | clean | 3/3, 10/10, 28/28, kit's deck clean but for the 6,144 allowed markers in the macros | not run yet |
| Antennas | no violation | 0 nets, strict check 8 markers, worst 201.2 (220 allowed) | not run yet |
| Clock slew, port skew on clk | 150 ps, 0.5 ns | 108.2 ps, 0.354 ns (lane 2 eq_q[3], slow) | not run yet |
| Power, traffic and BIST | grid for 120 mW | 119.74 and 105.69 mW | not run yet |
| Static IR drop at traffic | 1.6% | 0.981% (11.8 mV, VDD) | not run yet |
| Supply-grid current | kit's DC limits | margin 1.99 (Metal5) | not run yet |
| Scan | 300 flops a chain | 40 chains, 64 to 195 flops, all shift | 52 chains, 66 to 195 flops, stitched, run 032 |
| BIST on the netlist | every macro | 12 of 12 | not run yet |
| Bench, coverage, mutants | pass, 90%, 26/30, 14/20 | pass, 100% / 99.5%, 27/30, 17/20 | pass, 100% / 99.5%, 29/30, 17/20 (`make acr4-function` on release 1.3's sources) |

Traffic power is 0.26 mW under the 120 mW that the grid is built for
(release 1.1: 118.99 mW). The tapeout checklist and the integration notes
give every figure with its check.

## What is closed and what is open

Closed:

* The specification, the interface specification, the design review up to
  DR-49, the RTL (frozen at `3cb4af2` and locked, with ECO 1's patch and the
  mends applied by make) matching the model, the testbench and the
  constraints of the func, bist and shift modes.
* The flow to a filled GDS, each fault fixed in the stage that causes it
  (runs 014, 017, 019, 022, 023 and 033).
* The own checks, each shown failing on bad inputs, the hand-off views and
  the tapeout checklist (doc/).
* The two mends of release 1.3, each with a test that fails on the sources
  before it and passes after it at three and four lanes (`make test-mends`,
  and the regs run of the sign-off testbench).
* Release 1.3 signed off from an empty build folder with every own check
  (runs/033-release-1.3.rst), its database fingerprinted in
  eco/mend/release-1.3.fingerprint.
* Releases 1.1 and 1.2 (runs/023-wide-pair-gap-signoff.rst,
  runs/029-make-alone.rst).

Open:

* The sign-off's DRC sees the SRAMs as black boxes, so `make check-drc-kit`
  runs the kit's deck with their layouts (runs/019-rc-correlation.rst).
* Traffic power has the least margin of any sign-off figure, 119.74 mW against the grid's
  120 mW (runs/033-release-1.3.rst).
* The sign-off power check undercounts SRAM access energy (runs/013-sram-traffic-power.rst).
* The drop solver shorts the followpin across each cell. The grid-current
  check works around it, and the sign-off's drop is taken as given (runs/016-grid-current.rst).
* The strict antenna check allows 1.1 times each limit (runs/023-wide-pair-gap-signoff.rst).
* KLayout can crash after the kit's maximal table completes (runs/024-drc-kit-crash.rst).
* Run 033 ran in a checkout whose sources `make build/src/applied` had just
  written. A clean clone's `make` then lacked the rule for the copied RTL's
  absolute path, added in `002e6e9` and used by the CI trial, but no whole
  `make signoff` has run from a clean clone with it (runs/033-release-1.3.rst).
* The static drop at traffic rose from 0.761% to 0.981% with the new layout,
  at a delay buffer of the clock beside the macro column; its cause was not
  studied (runs/033-release-1.3.rst).
* Mutants 19 (the CMAC's negative_b_i without reset) and 28 (the BIST
  engine's read enable in the march) survive the sign-off testbench; 19 is
  argued equivalent, and 28 shows only with a failing macro (verification
  document, section Mutants).
* The memory BIST is seen to fail only in the own BIST benches, and a rst_n
  within a few gate delays of the TCK edge that copies a BIST result is not
  simulated (verification document, section Known weaknesses).
* The derivative acr4 is open: its layout has not been run with release
  1.3's sources. Run 032 took the unmended sources through detailed routing;
  the ECO, the GDS, its sign-off and own checks, the port-register clock tree
  (DR-59, DR-66) and `make signoff-acr4` (DR-57) have not yet run through, and
  global route allows for the channel mouths' congestion instead of removing
  it (runs/032-acr4-first-pass.rst, signoff/pending). Its function checks
  pass on release 1.3's sources at four lanes.
* ECO 1's script fixes for DR-50 to DR-55 and its testbench's fixed APB
  latencies stay as run 031 left them (runs/030-make-head.rst,
  runs/031-eco1-buffer-trial.rst); the ECO is not part of release 1.3.

## Building and testing

The flow needs Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off. Outputs go to build/, and
flow/config.mk pins NUM_CORES at 12, because the placer and routers repeat a
database exactly only at a fixed thread count.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI (`.ci/run`) calls: function checks of acr and acr4, the flow to placement with its checks at three and four lanes, and the mends' tests before and after them (`make test-mends`) |
| `make src` | the block's sources in build/src, the patches of eco/eco1 and eco/mend applied |
| `make signoff` | builds release 1.3 from a clean checkout and signs off level acr with every own check (4 h 36 min in run 033, 2 h 24 min of it to the filled GDS). Nothing large may run beside it. |
| `make signoff-release` | `signoff run --release` at level acr after a recording `make signoff` |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views` | the flow by stage |
| `make acr4-*` | acr4 by stage (scripts/acr4.mk) |
| `make signoff-acr4` | the derivative whole, alone on the machine; not yet run |
| `make eco1-*` | ECO 1 (scripts/eco1.mk); its layout targets run at commit `c8c7551` |

`.ci/run` passed on a clean clone of `002e6e9` with an empty HOME in 2,090 s,
beside the release run of run 033 and its own checks. CI last passed at a stop
on commit `c8c7551`, in 1,410 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, tb/ | RTL (locked), one module per file, and testbenches |
| model/, tests/cases/ | bit-exact model and the cases it generates |
| constraints/, flow/ | SDC by mode, ORFS settings and own OpenROAD stages |
| scripts/ | own checks, generators and make files |
| signoff/, designs/ | sign-off configuration and locked limits of each level |
| eco/ | patches of ECO 1, the mends and acr4, release fingerprints |
| doc/ | specifications, design review, integration notes, verification |
| runs/ | table of runs and a record of each run that decided something |
