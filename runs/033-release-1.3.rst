Release 1.3: the two mends, laid out anew
=========================================

Run 033 builds release 1.3 from synthesis to the filled GDS and signs it off. Its sources are
the locked rtl/ with ECO 1's patch (STATUS.LOST_k in logic) and the two mends of eco/mend,
which ``make src`` applies in build/src. It ran on a new machine (15 cores, 47 GB, Debian 13,
sign-off 1.6d) in the checkout of commit ``82bf888`` (its files were committed seconds after the
flow started) with an empty build folder: ``make gds`` at
NUM_CORES 12 from 13:22 to 15:46, then ``make signoff SIGNOFF_WHOLE="signoff run
signoff/acr.toml -j 6 --record"`` from 15:45, the views first. ``make build/src/applied`` had
written the sources just before. The commits made while it ran, up to the one that records it,
change documents, CI and one make rule, so every design file of the run is that of ``82bf888``.
That rule (commit ``002e6e9``) gives make the copied RTL by the absolute path that synthesis asks
for. Without it, a clean clone's ``make test`` stopped at once with 'No rule to make target
.../build/src/rtl/acr_apb_slave.sv', which this run did not meet because the sources were
already there.

The two faults
--------------

Both faults were in release 1.2 and in acr4's sources, which share the RTL.

*Comb sign step at the rail.* The weight LMS of ``acr_comb`` formed the correction
csgn(e) * conj(y_i) in 17 bits. A tap at (-32768, -32768) with e negative in both components
gives +65536, which wrapped to -65536, so the weight stepped a full step the wrong way. With
DELAY = 8, STEP = 0x0C0C and CTRL = 0x8, and the samples (-32768, -32768), (-1000, -1000),
(-1000, -1000), W1 read 0x0000_FFF0 where the specification gives 0x0000_0010. The correction is
now 18 bits and the shifted step 26 bits, the width the state adder already had.

*BIST result under rst_n.* The TAP copied the fail bits and set VALID on the synchronized done
edge, two TCK edges after its first stage saw done. A rst_n in that window cleared done and the
fail bits in the core, so a run with failing macros read 0x00001, a pass. The TAP now keeps a
core-ready status of its own, an ``acr_sync`` on tck of the core's synchronized reset, cleared at
once by the raw rst_n, and copies the result only while it is high. Otherwise the request stays
and VALID stays 0, as for a rst_n during the run. The constraints give the new synchronizer's
input a tck period with no hold check, as the done synchronizer has. A first flow without those
two lines read -4.28 ns at placement on ``u_tap/u_ready_sync/sync_stage1/D`` and was stopped. The
reasons of the crossings at levels acr, acr4 and acr_eco1 now say what holds of the mended design.

Every exact sum of the mended datapath was read against its full range. None other wraps. The
tracker's amplitude step has the comb's form in 17 bits and fits only because the sine table
stays within ±32767. The comb's whole_2 sum would wrap at DELAY 4092 to 4095, which the DELAY
clamp to 4088 rules out.

Tests before and after the mends
--------------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Before (three and four lanes)
     - After (three and four lanes)
   * - regs run of the sign-off bench, comb tap at the rail
     - W1 reads 0000fff0 on lane 0 (``make comb-rail-demo``)
     - 17 of 17 bench items pass (``make test-function``, ``make acr4-function``)
   * - ``make bist-reset``, no_reset
     - 0fff5 and ffff5
     - 0fff5 and ffff5
   * - ``make bist-reset``, early
     - 00002
     - 00002
   * - ``make bist-reset``, first_edge, second_edge, tck_stopped
     - 00001, a pass with no fail bit (``make bist-reset-demo``)
     - 00002, PENDING alone

The function checks on release 1.3's sources pass at both levels. At three lanes 27 of 30 mutants
and 17 of 20 in control logic are caught, at four 29 of 30 (one set aside) and 17 of 20, and
both reach 895 of 895 lines and 413 of 415 branches. Two survivors are new to this draw, the
CMAC's negative_b_i without reset and the BIST engine's read enable in the march (verification
document, section Mutants).

Flow
----

::

    lanes 3, logic_cells 70356, flops_total 7387, clock_gates 3
    floorplan: die 1714.56 x 2400.30 um, core 1654.08 x 2339.82 um, margin 30.24 um
    macro input diodes on their nearest rows: 1872, pin to diode median 14.5 um, largest 18.8 um; left to the legalizer: 0
    eco: setup -0.061 ns, hold 0.056 ns, hold with the ports' 0.15 ns margin -0.070 ns

.. list-table::
   :header-rows: 1

   * - Stage or item
     - Run 023 (release 1.1)
     - Run 033 (release 1.3)
   * - logic cells at synthesis
     - 70,801
     - 70,356
   * - placement, worst setup
     - not in its record
     - +0.221 ns (lane 2 ``u_comb/step[13]``), 54% of the core
   * - after the tree and its repair
     - not in its record
     - +0.295 ns, hold +0.008 ns (1,417 hold buffers)
   * - global route, before and after its repair
     - -0.760 ns (TNS -40.12 ns), +0.048 ns, hold +0.018 ns
     - -0.757 ns (TNS -134.39 ns), -0.137 ns (TNS -0.381 ns), hold +0.053 ns; overflow 0
   * - antenna repair at global route
     - 185 + 1 diodes, 31 + 3 jumpers
     - 175 + 4 diodes, 32 jumpers
   * - detailed route
     - not in its record
     - 27,355 then 11,157 violations in the first iterations, 0 at the end; 20, then 5, then 0 antenna nets in its rounds; 639,532 vias
   * - routed, extracted
     - +0.169 ns, hold +0.003 ns
     - -0.061 ns, hold +0.056 ns
   * - ECO
     - 185 hold buffers
     - 2 cells resized for setup (worst lane 2 ``u_comb/residual_q[9]``), 21 buffers for slew and fanout, 142 hold buffers (first endpoint eq_i[31]), 176 nets rerouted
   * - after the ECO, extracted
     - +0.168 ns, hold +0.065 ns
     - +0.238 ns, hold +0.092 ns
   * - final utilization
     - 58.91%
     - 59%

The wider comb step puts the comb's weight path first at placement and at the routed
extraction, but the ECO's two resizes cleared it. Global route before its repair reads the same
worst slack as release 1.1 with more endpoints behind it; its repair left -0.137 ns, where release
1.1 had met, and the routed extraction (-0.061 ns) is within what the ECO repairs.

Detailed routing and its antenna rounds took 65 minutes (14:09 to 15:14), with a peak of 15.4 GB,
and the ECO 19 minutes. The filled GDS was written at 15:46, 2 h 24 min after the start.

Sign-off
--------

The sign-off step of the make ran from about 15:55 to 17:19 and wrote runs/signoff.csv
(``--record``)::

    PASS  crossings    10 of 10 items passed, 644 s
    PASS  slack        63 of 63 items passed, 2635 s
    PASS  clocks       33 of 33 items passed, 3124 s
    PASS  drc          3 of 3 items passed, 4307 s
    PASS  ir           2 of 2 items passed, 4477 s
    SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 023)
     - Release 1.3 (run 033)
   * - setup, slow corner (func and bist)
     - +0.168 ns
     - +0.238 ns, lane 2 ``u_seq/sample_q[1]`` to ``u_comb/residual_q[9]``
   * - setup, typical and fast
     - +2.553 and +3.052 ns
     - +2.778 and +3.172 ns
   * - hold, every mode and corner
     - +0.090 ns
     - +0.095 ns (fast, lane 1 ``u_cmac/full_re[21]`` to a scan input)
   * - clock slew, port skew on clk (slow)
     - 89.7 ps, 0.470 ns
     - 108.2 ps, 0.354 ns (lane 2 ``u_comb/eq_q[3]``)
   * - traffic and BIST power
     - 118.99 mW, 104.64 mW
     - 119.74 mW, 105.69 mW
   * - static drop at traffic
     - 0.761%
     - 0.981% (11.8 mV on VDD), 0.586% on VSS
   * - cell area
     - 1,323,170 um2
     - 1,326,990 um2
   * - cells at synthesis with buffers (recorded synth_cells)
     - 75,971
     - 75,465
   * - exceptions, excepted endpoints
     - 26, 15,208
     - 28, 15,268

The two new exceptions are the core-ready synchronizer's bound and its hold exemption. Traffic
power rose by 0.75 mW and is now 0.26 mW under the 120 mW that the grid is built for, the least
margin of any figure. The worst static drop rose from 0.761% to 0.981%, at a delay buffer of the
clock (``delaybuf_60_clk``, at 831.6, 1501.2 um, beside the macro column). Its cause was not
studied in this run; it stays under the 1.6% limit.

Own checks
----------

Power on both workloads passed (traffic 119.74 mW with 7.36 mW in the macros and a drop of
0.981%, BIST 105.69 mW with 55.45 mW in the macros and 0.794%). Then, one after another::

    ok    utilization 53.83% within a point of 53%
    scan shift: 40 of 40 chains passed, 7387 of 7387 flops shifted, 440 shifts at 25 MHz
    four-state: 7 outputs checked (6 control and 128 data bits), 0 unknown in 3746 samples, 0 bench errors
    bist netlist: 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after 5330 clk cycles, BIST register 00000002
    model slow: 426 arcs compared, largest difference setup 0.1 ps, hold 0.1 ps, clock_to_output 0.8 ps (ok)
    ok    Metal5      1.0053 mA/um    limit  2.000, margin   1.99 (VDD at 858.61 2360.72 um, 3.00 um wide)
    Ant.b_Metal4          2 markers  worst 201.2 at (399.21, 1811.84)  limit 200, 0 over 220
    ok    antenna_strict: 8 markers, none over 1.1 times its limit (31 rules read from antenna.lyrdb)

The strict antenna check found 8 markers (run 023: 20), on one net west of the macros at a ratio
of 201.2, under the 220 it allows. The views' SDCs read back with the flow's figures (fast hold
+0.1018 ns, run 023 +0.063 ns). ``make port-clocks`` spreads the equalizer's registers over
0.489 ns at the slow corner (run 023: 0.568 ns).

``make check-drc-kit`` ran the kit's whole deck on the filled GDS with the macros' own layouts
beside the rest, and ended at 17:54::

    39 tables of the kit's deck completed, runner exit 1
    metal1_pin_Offgrid           inside a macro         6144  allowed  first at (1632.281, 2212.920) to (1632.281, 2212.920)
    ok  drc_kit: 6144 markers, all metal1_pin_Offgrid inside the macros' layouts

Every demonstration failed its bad input as it must (37 'failed as expected' lines in the make's
log), and ``crash_once`` passed on its retry as it must. No own check failed, and ``make
signoff`` ended at 17:58 with exit status 0, 2 h 12 min after it started and 4 h 36 min after
the flow's start.

The flow's final report counts a fanout of 16 on ``clknet_leaf_0_clk_near`` and 9 on
``clknet_leaf_1_clk_near`` against the limit of 8. The first drives the clock pins of lane 0's
four macros and the 8 antenna diodes beside them (DR-35). The sign-off counts 8 and 5 and passes
them, so it does not count a diode as fanout; the flow's figure was not acted on.

Release run
-----------

``make signoff-release`` (``signoff run signoff/acr.toml -j 6 --release --out
build/signoff/acr_release``) ran on the same build from 17:10 to 18:10, beside the make's own
checks and the kit's deck and, from 17:23, a CI trial on a clean clone::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those it compared with in runs/signoff.csv (setup +0.23813 ns, hold +0.095299
ns, 119.74 mW).

Release 1.3's fingerprint
-------------------------

scripts/fingerprint.py on this run's final DEF and GDS gives the values committed as
eco/mend/release-1.3.fingerprint.

What did not run
----------------

No whole ``make signoff`` has run from a clean clone with the make rule of ``002e6e9``; the CI
trial on a clean clone of that commit (``.ci/run`` with an empty HOME, 2,090 s, beside the release
run) takes the flow through placement at three and four lanes with it.

The four-lane derivative's layout was not run with the mends. Run 032 took its unmended sources
through detailed routing, and its next run takes release 1.3's sources. No simulation places a
rst_n within a few gate delays of the TCK edge that copies a BIST result (verification document,
section Known weaknesses). ECO 1's level acr_eco1 and its layout targets were not run; they start
from release 1.1's database and run at commit ``c8c7551``.
