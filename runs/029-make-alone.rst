One make signoff alone, both levels passing
===========================================

Run 029 is one ``make signoff NUM_CORES=12 SIGNOFF_WHOLE="signoff run signoff/acr.toml -j 6
--record" ECO1_SIGNOFF_WHOLE="signoff run signoff/acr_eco1.toml -j 6 --record"`` of commit
``3e5e312`` from a fresh clone with an empty build folder, on the machine of runs 024 to 028
(15 cores, 47 GB, no swap), with sign-off 1.6d. Commit ``3e5e312`` differs from release 1.2's
``df5ba81`` only in the make's order: ECO 1's sign-off now starts once the sign-off of acr has
ended, instead of beside it. In run 028 the two sign-offs, both kit decks and a release run
started by hand beside the make had run the machine out of memory.

The make ran from 08:39 to 13:20 (4 h 41 min) and ended with exit status 0. It gave
``SIGNOFF PASS acr: 29 passed`` and ``SIGNOFF PASS acr_eco1: 30 passed``, and every own check and
demonstration of both levels passed. Both sign-offs wrote runs/signoff.csv with ``--record``, and
the file came out the same byte for byte as the committed one, so every recorded figure equals
run 028's.

Timeline
--------

============================================  ================
Part                                          Time
============================================  ================
Flow to the filled GDS                        08:39 to 10:26
Sign-off of acr                               10:26 to 11:20
Kit's deck on release 1.1's GDS               10:26 to 13:20 (with the retry)
ECO 1: start, route, GDS and views            10:26 to 11:19
Sign-off of acr_eco1                          11:20 to 12:30
Kit's deck on ECO 1's GDS                     11:20 to 12:45
============================================  ================

Release 1.1 and ECO 1
---------------------

``make eco1-start`` printed ``ok  fingerprint: equal to eco/eco1/release-1.1.fingerprint``, and
ECO 1's final DEF is the same byte for byte as runs 027's and 028's (114 spares joined, 277 nets
rerouted, no cell added, removed, moved or resized, the same one antenna round on
``g_lane[1].u_lane/u_regs/_0526_``). The verdicts::

    PASS  drc          3 of 3 items passed, 3241 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       9 of 9 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 2063 s
    PASS  electrical   28 of 28 items passed, 2298 s
    PASS  slack        63 of 63 items passed, 2299 s
    PASS  drc          3 of 3 items passed, 3702 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup, hold, power and the other figures are run 028's (setup +0.16753 and +0.16458 ns, hold
+0.089838 ns at both levels, 118.99 and 119.14 mW). The own checks gave the figures of run 028:
scan shift 40 of 40 chains (7,364 and 7,382 flops), BIST on the netlist 12 of 12, four-state with
no unknown, utilization 53.82% placed, the grid current's least margin 1.99 on Metal5, the strict
antenna check 20 markers and none over 220, only Metal1 to Metal5 and Via1 to Via4 changed by the
ECO, and the kit's whole deck with only the 6,144 allowed off-grid pin markers inside the macros
on both GDS files.

Release 1.2's fingerprint
-------------------------

scripts/fingerprint.py on ECO 1's database of this run gives the values committed as
eco/eco1/release-1.2.fingerprint (a hash of the final DEF from DIEAREA on and of the GDS geometry
without dates). ECO 1's database of run 028 gives the same values, so commits ``df5ba81`` and
``3e5e312`` build release 1.2 exactly.

Memory
------

A sampler outside the make read MemAvailable every 10 s and the largest processes every minute.
The flow to the GDS left 34 GB or more free. The least was 3.8 GB free, at 10:57, while the
sign-off of acr (8.4 GB in its main process, with its DRC's klayout processes of 4.8, 3.0, 1.9 and
1.4 GB), the kit's deck on release 1.1's GDS (6.7 and 4.8 GB), ECO 1's route (5.7 GB) and the
power runs were all running. After 11:20, with ECO 1's sign-off in place of the acr one, the
least was 5.0 GB, at 11:46. In this run the new order cost nothing and changed little: ECO 1's
views were written at 11:19 and the sign-off of acr ended at 11:20. In run 028 the two overlapped
by 14 minutes. The margin left at 10:57 is smaller than ECO 1's sign-off alone at its peak (9.7 GB
in run 028), so the two must not run side by side on this machine, and the make now ensures
that.

Beside the make ran only two small jobs of other commits' checks, both under about 1 GB: a
gate-level simulation on run 028's files (08:45 to 09:00) and ECO 1's function checks at ``-j 2``
on another clone (09:00 to 11:05). ``make eco1-signoff-release`` was started at 12:30, after both
sign-offs had ended, beside the decks' last table.

The kit's deck crashed once
---------------------------

The kit's maximal table on release 1.1's GDS completed (``KLayout DRC run for maximum ruleSet
completed in 5607.21 seconds``) and KLayout 0.30.8 then died with signal 11 in ``__libc_free``,
from the destructor of its deep shape store, at 12:00. This is the crash that runs/024-drc-kit-crash
describes from another machine, seen here for the first time. The check did as it must: it ran the
table again on its own (12:00 to 13:20), and the retry completed with exit 0, so the check
passed with all 39 tables (``39 tables of the kit's deck completed (1 on a retry)``). The retry
added 80 minutes to the make, which would otherwise have ended at about 12:50. The ECO's GDS ran the same table
without a crash. KLayout's crash log is kept outside the repository with the run's logs.

What this run does not show
---------------------------

* The release runs (``signoff run --release``) ran after the make's sign-offs, outside it, on
  the same build (below).
* The gate-level simulation of LOST_k (``make eco1-lost-netlist``) and the new ECO testbench came
  in later commits, so this make did not run them. The gate-level simulation was run on this
  build by hand from commit ``d1c9bca`` (below); the testbench ran in ``make eco1-function`` only.
* The findings DR-50 to DR-55 of the design review stand as listed there.

Release runs
------------

``make eco1-signoff-release`` ran on the make's build from 12:30 to 13:14, started once both
sign-offs had ended, beside the kit's decks::

    PASS  frozen       9 of 9 items passed, 246 s
    PASS  drc          3 of 3 items passed, 1797 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  slack        63 of 63 items passed, 2044 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make signoff-release`` ran on the same build from 13:21 to 13:54, after the make had ended,
beside a CI trial of a later commit::

    PASS  drc          3 of 3 items passed, 1464 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs leave the kit's extra rules out of their DRC; ``make check-drc-kit`` ran the
kit's whole deck on both GDS files in the make.

Gate-level LOST_k on this build
-------------------------------

``make eco1-lost-netlist eco1-lost-netlist-demo`` with ECO1_LOST_ECO_DIR and
ECO1_LOST_RELEASE_DIR set to this build's folders, from commit ``d1c9bca``::

    lost netlist: 417 of 417 STATUS reads as expected on 3 lanes and 3 trackers, 0 wrong, 0 bench errors, 31 s of simulation
    lost_release: failed as expected: FAIL  a fall of LOCK_k sets LOST_k: 33 of 33 reads wrong
    lost_data_cut: failed as expected: LOST bits read wrong: lane 1 tracker 2
    lost_reset_cut: failed as expected: LOST bits read wrong: lane 2 tracker 0
