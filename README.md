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

ECO 1 (level `acr_eco1`) adds sticky loss-of-lock bits LOST_k to each lane's
STATUS register (interface specification, section STATUS.LOST_k) in metal
only, on release 1.1's spare cells (doc/eco1.rst). The four-lane derivative,
level `acr4`, has sixteen SRAMs and an outline of its own. It is built from
ECO 1's sources with eco/acr4/top.patch, which sets LANES = 4, SCAN_CHAINS = 52
and IDCODE 32'h10AC_4001, and is signed off as a level of its own.

<img src="doc/layout_routed.png" width="300" alt="Routed and filled layout">

The picture shows release 1.1 as run 023 routed and filled it, with the twelve
SRAMs (yellow) in the east half. doc/layout_placed.png shows run 024's
placement, and doc/eco1_routed.png shows ECO 1 on run 027's database.

## Status

Release 1.2 (release 1.1 with ECO 1) is signed off at both levels. One
`make signoff` of commit `3e5e312` from a clean clone (run 029) gave
`SIGNOFF PASS acr: 29 passed` and `SIGNOFF PASS acr_eco1: 30 passed`, and
`signoff run --release` passed on the same build (30 and 31 passed). Run 030
repeated it on `74d3025`, which adds the gate-level LOST_k check and ECO 1's
new testbench, with the same verdicts. Figures are from runs 029/030 of commit
3e5e312 / 74d3025. The targets below were measured in run 023, and runs 028 to
030 gave the same recorded figures. The four-lane derivative acr4 is in its
first pass (run 032): its function checks pass at four lanes, and its flow has
passed global route without overflow (+0.025 ns) and detailed routing (0
violations, one antenna net, -0.343 ns setup extracted before the ECO); the
ECO, the GDS and the sign-off are next.

| Release | Design commit | Run | Verdict | Change |
|---|---|---|---|---|
| 1.0 | `554885b` (recorded at `9d7e83b`) | 019 | PASS, not fit for tapeout (DR-34) | first sign-off |
| 1.1 | `8d86426` (recorded at `339b4c1`) | 023 | PASS 29, `--release` 30 | SRAM pairs 3.36 um apart, port hold margin 0.15 ns |
| 1.2 | `3e5e312` (recorded at `dca8be6`, same database as `df5ba81`) | 029 (028, and 030 of `74d3025`) | PASS 29 and 30 in one make, `--release` 30 and 31 | ECO 1 |

Releases are named by commit (there are no tags). Their databases are
fingerprinted in eco/eco1/.

| Target | Limit (acr) | acr, release 1.1 | Run | acr4 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | 29 passed, `--release` 30 | 023, 029 | not run yet |
| Throughput, latency | 11 cycles a sample, at most 12 cycles | 11.0, 4 | 023 | not run yet |
| Logic cells at synthesis | 93,000 | 70,801 | 023 | 93,951 (limit 124,500), run 032 |
| Macro area | at least 956,000 um2 | 956,639 um2 (12 macros) | 023 | 1,275,518 um2 (16 macros), run 032 |
| Utilization, placed | 53% | 53.82% (58.91% final) | 023 | 52.88%, run 032 |
| Die | 4.07 to 4.16 mm2 | 1714.56 x 2400.30 um, 4.1155 mm2, aspect 1.39995 | 023 | 1987.20 x 2782.08 um, 5.5286 mm2, aspect 1.40000, run 032 |
| Setup, slow, func and bist | >= 0 | +0.168 ns | 023 | placed +0.262 ns, after the tree +0.279 ns, global route +0.025 ns, run 032 |
| Setup, typical and fast, every mode | >= 0 | +2.553 and +3.052 ns | 023 | not run yet |
| Setup, shift (40 ns) | >= 0 | +13.632 ns | 023 | not run yet |
| Hold, every mode and corner | >= 0 | +0.090 ns (views' SDC +0.063 ns) | 023 | not run yet |
| DRC, LVS, electrical | clean | 3/3, 10/10, 28/28, kit's deck clean but for allowed markers | 023 | not run yet |
| Antennas | no violation | 0 nets, strict check worst 215.0 (220 allowed) | 023 | not run yet |
| Clock slew, port skew on clk | 150 ps, 0.5 ns | 89.7 ps, 0.470 ns (lane 2 eq_i[9], slow) | 023 | not run yet |
| Power, traffic and BIST | grid for 120 mW | 118.99 and 104.64 mW | 023 | not run yet |
| Static IR drop at traffic | 1.6% | 0.761% (9.13 mV) | 023 | not run yet |
| Supply-grid current | kit's DC limits | margin 1.99 (Metal5) | 023 | not run yet |
| Scan | 300 flops a chain | 40 chains, 62 to 195 flops, all shift | 023 | 52 chains, 66 to 195 flops, stitched, run 032 |
| BIST on the netlist | every macro | 12 of 12 | 023 | not run yet |
| Bench, coverage, mutants | pass, 90%, 26/30, 14/20 | pass, 100% / 99.5%, 28/30, 17/20 | 023 | pass, 100% / 99.5%, 29/30, 17/20 (function checks of 7bdee0c) |

ECO 1's figures are in the tapeout checklist, section ECO 1 beside release 1.1.

## What is closed and what is open

Closed:

* The specification, the interface specification, the design review up to
  DR-49, the RTL (frozen at `3cb4af2` and locked) matching the model, the
  testbench and the constraints of the func, bist and shift modes.
* The flow to a filled GDS, each fault fixed in the stage that causes it
  (runs 014, 017, 019, 022 and 023).
* The whole sign-off of release 1.1 with signoff/pending empty (runs/023-wide-pair-gap-signoff.rst).
* The own checks, each shown failing on bad inputs, the hand-off views and
  the tapeout checklist (doc/).
* ECO 1, signed off in one make with the rebuild of release 1.1 (runs/029-make-alone.rst).
* The gate-level LOST_k check and ECO 1's new testbench (runs/030-make-head.rst).

Open:

* The sign-off's DRC sees the SRAMs as black boxes, so `make check-drc-kit`
  runs the kit's deck with their layouts (runs/019-rc-correlation.rst).
* Port skew on clk has the least margin of any sign-off figure (runs/023-wide-pair-gap-signoff.rst).
* The sign-off power check undercounts SRAM access energy (runs/013-sram-traffic-power.rst).
* The drop solver shorts the followpin across each cell. The grid-current
  check works around it, and the sign-off's drop is taken as given (runs/016-grid-current.rst).
* The strict antenna check allows 1.1 times each limit (runs/023-wide-pair-gap-signoff.rst).
* The release runs of runs 029 and 030 ran outside the make (runs/029-make-alone.rst).
* ECO 1's script fixes for DR-50 to DR-55 are open (runs/031-eco1-buffer-trial.rst).
* ECO 1's testbench assumes fixed APB latencies (runs/030-make-head.rst).
* KLayout can crash after the kit's maximal table completes (runs/024-drc-kit-crash.rst).
* Release 1.1's fingerprint is that of run 024's rebuild (runs/024-release-rebuild.rst).
* The derivative acr4 is open: detailed routing, the GDS, its sign-off and own checks, the
  port-register clock tree (DR-59, DR-66) and `make signoff-acr4` (DR-57) have not yet run
  through, and global route allows for the channel mouths' congestion instead of removing
  it (runs/032-acr4-first-pass.rst, signoff/pending).
* `make signoff` of release 1.2 has not been run since the derivative's changes. Their flow
  settings apply only at LANES = 4, and the bench and checks were run at three lanes in the
  function checks only.

## Building and testing

The flow needs Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off. Outputs go to build/, and
flow/config.mk pins NUM_CORES at 12, because the placer and routers repeat a
database exactly only at a fixed thread count.

| Command | What it does |
|---|---|
| `make test` | the test command, which CI (`.ci/run`) calls: function checks of acr, acr_eco1 and acr4, and the flow to placement with its checks at three and four lanes |
| `make signoff` | rebuilds release 1.2 from a clean checkout and signs off both levels (4 h 41 min in run 029). Nothing large may run beside it (run 028 ran out of memory). |
| `make signoff-release`, `make eco1-signoff-release` | `signoff run --release` at level acr or acr_eco1 after a recording `make signoff` |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views` | the flow by stage |
| `make eco1-*`, `make acr4-*` | ECO 1 and acr4 by stage (scripts/eco1.mk, scripts/acr4.mk) |
| `make signoff-acr4` | the derivative whole, alone on the machine; not yet run |

CI passed on commit `8c0e5d3` in 1,239 s. With the derivative's jobs, `.ci/run` passed on
a clean clone of `5f011cb` in 1,421 s, with a flow beside it (run 032).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, tb/ | RTL, one module per file, and testbenches |
| model/, tests/cases/ | bit-exact model and the cases it generates |
| constraints/, flow/ | SDC by mode, ORFS settings and own OpenROAD stages |
| scripts/ | own checks, generators and make files |
| signoff/, designs/ | sign-off configuration and locked limits of each level |
| eco/ | patches of ECO 1 and acr4, release fingerprints |
| doc/ | specifications, design review, integration notes, verification |
| runs/ | table of runs and a record of each run that decided something |
