Release 1.1 rebuilt and ECO 1 applied in one make
==================================================

Run 028 is one ``make signoff NUM_CORES=12 SIGNOFF_WHOLE="signoff run signoff/acr.toml -j 6
--record" ECO1_SIGNOFF_WHOLE="signoff run signoff/acr_eco1.toml -j 6 --record"`` of commit
``df5ba81`` from a fresh clone with an empty build folder, on the machine of runs 024 to 027,
with sign-off 1.6d. It rebuilds release 1.1, checks its fingerprint, applies ECO 1 to it and
signs off both levels, acr and acr_eco1, beside the own checks of both and the kit's whole DRC
deck on each level's filled GDS.

The make ran from 02:33 to 07:12 (4 h 39 min) and ended with exit status 2. Every part passed
except the make's own sign-off of level acr_eco1, which the kernel's out-of-memory killer
stopped (below). That sign-off was run again alone on the same build and passed.

Timeline
--------

============================================  ================
Part                                          Time
============================================  ================
Flow to the filled GDS                        02:33 to 04:28
Views                                         04:28 to 04:30
Sign-off of acr                               04:34 to 05:44
Kit's deck on release 1.1's GDS               04:34 to 06:27
ECO 1: start, route, GDS and views            04:34 to 05:28
Sign-off of acr_eco1 in the make              about 05:30, killed at 06:00
Kit's deck on ECO 1's GDS                     about 05:30 to 07:12
Sign-off of acr_eco1, run again alone         06:13 to 07:13
============================================  ================

Release 1.1
-----------

Every figure read along the flow equals runs 023 and 024: global route -0.760 ns before its
repair and +0.048 ns after, 185 and 1 diodes, the ECO at setup +0.169 ns and hold +0.003 ns
with 185 hold buffers and 201 nets rerouted. ``make eco1-start`` printed ``ok  fingerprint:
equal to eco/eco1/release-1.1.fingerprint``. The sign-off wrote runs/signoff.csv and its rows
for acr did not change. Its verdict::

    PASS  slack        63 of 63 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 4212 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.16753 ns, hold +0.089838 ns, 118.99 mW, 75,971 synthesized cells. Every own check of the
release and each of its 33 demonstrations passed in the make (utilization 53.82% placed, scan
shift 40 of 40 chains and 7,364 flops, the kit's whole deck with only the 6,144 allowed off-grid
pin markers in the SRAMs, the strict antenna check with 20 markers, none over 220).

ECO 1
-----

flow/eco1.tcl joined 114 spares and rerouted 277 nets. One net,
``g_lane[1].u_lane/u_regs/_0526_``, broke the antenna rule after the first route, and one round
cleared it. The ECO's final DEF is the same byte for byte as run 027's, so the ECO repeats
exactly on the same start. Its GDS differs from run 027's only in the stream's date.

The make's ECO sign-off started at about 05:30, beside the kit's deck on both GDS files, the
strict antenna check, the ECO's own checks and the release's remaining checks. At 05:52 a
``make signoff-release`` of level acr was started outside the make on the same build, to save time. At
06:00:30 the kernel ran out of memory (47 GB) and killed the largest process, the ECO's
sign-off (9.7 GB resident), and at 06:03 the release run. Nine of the ECO's checks had passed by
then. The release run was started a second time at 06:24 with an out-of-memory score of 1000, so
that it would be taken first. It was killed again at 06:42, and nothing else was. Its third start,
at 07:05, ran after the decks had ended.

The ECO's sign-off was then run again alone on the make's build, exactly as the make runs it
(``signoff run signoff/acr_eco1.toml -j 6 --record --out build/signoff/acr_eco1``). It wrote
acr_eco1's rows into runs/signoff.csv, committed as ``dca8be6``::

    PASS  electrical   28 of 28 items passed, 1775 s
    PASS  slack        63 of 63 items passed, 1776 s
    PASS  frozen       9 of 9 items passed, 534 s
    PASS  equiv        6 of 6 items passed, 946 s
    PASS  drc          3 of 3 items passed, 3390 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

============================  ==================  ==================
Figure                        Release 1.1         ECO 1
============================  ==================  ==================
Setup, slow corner            +0.16753 ns         +0.16458 ns
Hold, fast corner             +0.089838 ns        +0.089838 ns
Shift setup, slow corner      +13.632 ns          +13.492 ns
Power, traffic                118.99 mW           119.14 mW
Power, BIST                   104.64 mW           104.78 mW
Static drop, traffic          0.761%              0.761%
Cells added, removed, moved   none                0, 0, 0 (0 resized)
Nets rerouted                 none                329
Scan                          40 chains, 7,364    40 chains, 7,382
Wire length                   5,373,971 um        5,413,288 um
============================  ==================  ==================

Each own check of the ECO passed in the make: power on both workloads, check-layout on the final
and placed databases (the latter against the release's chain list), scan shift 40 of 40 chains
and 7,382 flops, four-state with 0 unknown in 3,677 samples, BIST on the netlist 12 of 12, the
views' checks (each SDC read back alone, the timing models within 0.8 ps of the netlist, the LEF,
the TopMetal fill), port clocks, grid current (smallest margin 1.99 on Metal5 at 209.04 mW), the
strict antenna check (20 markers, none over 220), the masks (only Metal1 to Metal5 and Via1 to
Via4 change) and the kit's whole deck on the ECO's GDS (39 tables, only the 6,144 allowed
markers). ``make eco1-demo`` failed its three bad inputs as it must.

Release runs
------------

``make signoff-release`` ran on the same build from 07:05 to 07:51, after two earlier starts
that the out-of-memory killer stopped (above)::

    PASS  drc          3 of 3 items passed, 1430 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make eco1-signoff-release`` (``signoff run signoff/acr_eco1.toml -j 6 --release``) ran on the
same build from 07:10 to 08:07, once the ECO's sign-off had recorded its rows::

    PASS  frozen       9 of 9 items passed, 200 s
    PASS  drc          3 of 3 items passed, 1969 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  slack        63 of 63 items passed, 2200 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave the kit's extra rules out of their DRC. ``make check-drc-kit`` ran the
kit's whole deck on both GDS files in the make. Release 1.2 is ECO 1 as this run built it from
commit ``df5ba81``.

What this run does not show
---------------------------

* The make did not give SIGNOFF PASS at both levels by itself: its ECO sign-off was killed and
  the pass comes from the same command run again on the same build. Whether the make alone fits
  in this machine's memory was not measured, since the release run was started beside it before
  the kill. The make's own parts peaked at 11.6 GB in one process.
* The release runs ran after the make, not within it.
* The findings DR-50 to DR-55 of the design review stand as listed there.
