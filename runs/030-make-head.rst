One make signoff of the gate-level LOST_k check and the new ECO bench
=====================================================================

Run 030 is one ``make signoff NUM_CORES=12 SIGNOFF_WHOLE="signoff run signoff/acr.toml -j 6
--record" ECO1_SIGNOFF_WHOLE="signoff run signoff/acr_eco1.toml -j 6 --record"`` of commit
``74d3025`` from a fresh clone with an empty build folder, on the machine of runs 024 to 029
(15 cores, 47 GB, no swap), with sign-off 1.6d. Commit ``74d3025`` builds what commit
``3e5e312`` (release 1.2, run 029) builds, and its make also runs the gate-level simulation of
LOST_k with its demonstration (``make eco1-lost-netlist``, ``make eco1-lost-netlist-demo``) and
ECO 1's new testbench (commit ``d1c9bca``), which no whole run had run before.

The make ran from 14:23 to 20:07 (5 h 44 min) and ended with exit status 0. It gave
``SIGNOFF PASS acr: 29 passed`` and ``SIGNOFF PASS acr_eco1: 30 passed``, and every own
check and demonstration of both levels passed. Both sign-offs wrote runs/signoff.csv with
``--record``, and the file came out the same byte for byte as the committed one.

Timeline
--------

============================================  ================
Part                                          Time
============================================  ================
Flow to the filled GDS                        14:23 to 16:46
Sign-off of acr                               16:47 to 17:48
Kit's deck on release 1.1's GDS               16:47 to 18:13
ECO 1: start, route, GDS and views            16:47 to 17:42
Sign-off of acr_eco1                          17:49 to 18:40
Kit's deck on ECO 1's GDS                     17:42 to 20:07 (with the retry)
============================================  ================

The flow took 2 h 23 min against run 029's 1 h 47 min: run 031, a trial of ECO 1's script on
run 029's build, ran beside it from 14:26 to 15:53 with its router at eight threads, and global
routing alone took 39 minutes against 24. The thread counts of the make were those of run 029,
so its databases are the same; only the times differ.

Release 1.1 and ECO 1
---------------------

``make eco1-start`` printed ``ok  fingerprint: equal to eco/eco1/release-1.1.fingerprint``.
ECO 1 joined 114 spares and rerouted 277 nets with the same one antenna round on
``g_lane[1].u_lane/u_regs/_0526_``, and its final database has release 1.2's fingerprint
(eco/eco1/release-1.2.fingerprint: ``ok  fingerprint: equal to eco/eco1/release-1.2.fingerprint``, run on the build after the make's sign-offs). The verdicts::

    PASS  equiv        6 of 6 items passed, 148 s
    PASS  electrical   28 of 28 items passed, 1682 s
    PASS  slack        63 of 63 items passed, 1685 s
    PASS  drc          3 of 3 items passed, 3679 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       9 of 9 items passed, 256 s
    PASS  electrical   28 of 28 items passed, 1353 s
    PASS  slack        63 of 63 items passed, 1354 s
    PASS  equiv        6 of 6 items passed, 1480 s
    PASS  bench        17 of 17 items passed, 2051 s
    PASS  coverage     3 of 3 items passed, 2439 s
    PASS  mutants      2 of 2 items passed, 2691 s
    PASS  drc          3 of 3 items passed, 3030 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off of acr gave the figures of runs 023 and 029 (setup +0.16753 ns, hold +0.089838 ns,
118.99 mW, 75,971 synthesized cells), and the kit's whole deck on release 1.1's GDS completed all
39 tables with only the 6,144 allowed off-grid pin markers inside the macros.

The new parts
-------------

ECO 1's sign-off ran the new testbench of commit ``d1c9bca`` from the patched sources in
build/eco1/src: bench 17 of 17 items, coverage 100% of lines (895 of 895) and 99.518% of branches
(413 of 415), mutants 29 of 30 and 17 of 20, as ``make eco1-function`` had given before. The new
bench measures the write and read latencies to the lane apart in its same-cycle sweeps, and it
makes every tracker of every lane lose lock in traffic, with tones the bench makes itself. It
compiles in about 6 minutes, since its LOST monitor runs in one process instead of inside the
APB transfer task, which Verilator inlined at every call. Its own checks in the make::

    scan shift: 40 of 40 chains passed, 7382 of 7382 flops shifted, 450 shifts at 25 MHz
    four-state: 7 outputs checked (6 control and 128 data bits), 0 unknown in 3677 samples, 0 bench errors
    bist netlist: 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after 5330 clk cycles, BIST register 00000002
    lost netlist: 417 of 417 STATUS reads as expected on 3 lanes and 3 trackers, 0 wrong, 0 bench errors, 25 s of simulation

and ``make eco1-demo`` in the make, with the gate-level demonstration among its cases::

    moved_def: failed as expected: FAIL  fingerprint: def_sha256 differs from eco/eco1/release-1.1.fingerprint
    moved_gds: failed as expected: FAIL  fingerprint: gds_sha256 differs from build/eco1/demo/pair.fingerprint
    top_metal1: failed as expected: FAIL  eco1_masks: layers changed outside the allowed list: TopMetal1 126/0
    lost_release: failed as expected: FAIL  a fall of LOCK_k sets LOST_k: 33 of 33 reads wrong
    lost_data_cut: failed as expected: LOST bits read wrong: lane 1 tracker 2
    lost_reset_cut: failed as expected: LOST bits read wrong: lane 2 tracker 0

(the hashes of the first two lines are cut here).

The kit's deck crashed once
---------------------------

The maximal table on ECO 1's GDS logged its completion (4,170 s, no DRC error) at 18:52 and
KLayout 0.30.8 then died with signal 11 in the destructor of its deep shape store, as in runs 024
and 029 (runs/024-drc-kit-crash). The check ran the table again on its own from 18:52 to 20:07
(4,477 s), which completed with exit 0, and passed with ``39 tables of the kit's deck completed
(1 on a retry)`` and only the 6,144 allowed markers. The retry made the make end at 20:07; the
flow slowed by run 031 and the retry together make this run an hour longer than run 029.

Memory
------

A sampler outside the make read MemAvailable every 10 s. The least was 3.8 GB free, at 17:22,
while the sign-off of acr, the kit's deck on release 1.1's GDS and ECO 1's route ran side by side,
as in run 029. Beside the make after 15:53 ran only a fingerprint of ECO 1's database and the release runs below.

Release runs
------------

``make eco1-signoff-release`` ran on the make's build from 18:50 to 19:32, once ECO 1's sign-off
had ended, and ``make signoff-release`` from 18:51 to 19:24, beside it and the retry of the kit's
maximal table::

    PASS  frozen       9 of 9 items passed, 1838 s
    PASS  slack        63 of 63 items passed, 1993 s
    PASS  drc          3 of 3 items passed, 2005 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr_eco1: 31 passed; not applicable: rebuilt, levels, faults

    PASS  slack        63 of 63 items passed, 578 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs leave the kit's extra rules out of their DRC, as in run 029; ``make
check-drc-kit`` runs the kit's whole deck on both GDS files in the make.

What this run does not show
---------------------------

* The findings DR-50 to DR-55 of the design review stand as listed there; run 031 tried the
  script fixes of DR-53 and DR-54 on a branch.
* ECO 1's testbench still assumes that each kind of APB access reaches the lane a fixed number
  of clk edges after an aligned setup edge, and that LOCK_CNT and STATUS writes take the same
  number. Its natural loss of lock on every tracker comes from the bench's own tones, and the NTSC
  cases still lose lock only on lane 0, tracker 0.
* The gate-level simulation of LOST_k is zero-delay and reads well after each event, so the
  cycle-exact rules, LOCK_THR writes, loss of lock on a real carrier and BIST runs are checked on
  the RTL only.
