Global-route parasitics fitted to the routed extraction
=======================================================

Runs 014, 017 and 018 all lost about 0.6 ns of setup between global route and the routed
extraction: repair at global route ended at +0.045 ns, and the same paths read -0.566 ns once
routed (run 018), too much for the ECO, which can size but not buffer on extracted parasitics
(RSZ-0075). This run finds the cause in the layer RC that global route estimates with, fixes
it in the global-route stage, and judges the fix on run 018's tree database through the route,
the ECO and a partial sign-off.

Cause
-----

flow/rc_estimate.tcl wrote the global-route estimate of run 018's ``5_1_grt.odb`` as SPEF,
and scripts/rc_correlation.py held it against the route stage's extraction at the slow corner,
net by net (both are now ``make rc-correlation``). Short nets read high in the estimate, and nets of 50
fF and more read 24 to 30% low, which are the nets that decide the long paths::

     estimate C (fF)    nets      C est   C routed  C ratio      R est   R routed  R ratio
                5-20   23788   225740.5   185487.0    0.822    2975782    4138949    1.391
               20-50   10071   315353.0   346301.1    1.098    3245488    4168370    1.284
              50-100    3281   222673.5   290355.2    1.304    1778848    2100222    1.181
             100-200     495    58726.9    72869.6    1.241     373597     371347    0.994

A least-squares fit of each signal net's extracted capacitance and resistance to its routed
length per layer and via count (scripts/rc_fit.py, 34,617 nets of 20 um or more, residual
5.7 fF) shows where. The platform's setRC.tcl gives Metal5 0.086 fF/um, and the routed
extraction of this design reads 0.197, 2.3 times as much, since Metal5 signal wires here run
between the Metal5 straps of the grid and under the TopMetal1 straps over the SRAMs. Metal4 reads
16% above its figure. The platform's resistances are 1.4 to 5.8 times the extraction's 0.44
ohm/um, which is the same on Metal2 to Metal5, and its vias carry 2 ohm against 20.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length
     - Capacitance, platform and fit (slow)
     - Resistance, platform and fit
   * - Metal2
     - 783 mm
     - 0.169 and 0.167 fF/um
     - 2.54 and 0.437 ohm/um
   * - Metal3
     - 1,484 mm
     - 0.183 and 0.189 fF/um
     - 1.54 and 0.441 ohm/um
   * - Metal4
     - 1,350 mm
     - 0.166 and 0.193 fF/um
     - 0.63 and 0.437 ohm/um
   * - Metal5
     - 1,076 mm
     - 0.086 and 0.197 fF/um
     - 0.68 and 0.439 ohm/um

Fix
---

The fitted values are written by ``make rc-fit`` to flow/rc_layers.tcl, for the slow corner
and for the fast corner at 0.88/1.12 of the capacitance as the extraction does, and the
global-route stage sources that file after the platform's. Placement and the tree keep the
platform's figures, so the placed utilization that the layout check holds does not move.

Judged on run 018's tree database
---------------------------------

The stages from global route to the ECO were run by hand on a copy of run 018's
``4_cts.odb`` with the new global-route stage, at 4 threads for global route and 6 for the
rest (build folder ``try_rc``). The routed extraction now reads better than global route,
where it read 0.6 ns worse before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 018
     - Fitted RC
   * - global route, before its repair
     - -0.658 ns, TNS -19.25 ns
     - -0.933 ns, TNS -62.56 ns
   * - global route, after its repair
     - +0.045 ns (513 repeaters, 20 upsized)
     - +0.006 ns (512 repeaters, 24 buffers, 52 upsized)
   * - detailed route, extracted
     - -0.566 ns, TNS -2.761 ns, hold -0.038 ns
     - +0.282 ns, TNS 0, hold -0.062 ns
   * - ECO, extracted
     - -0.077 ns, TNS -0.345 ns, hold +0.048 ns
     - +0.371 ns, TNS 0, hold +0.062 ns (121 hold buffers)
   * - design area after the ECO
     - 2,274,445 um2
     - 2,278,772 um2

A partial sign-off of that database (``signoff run signoff/acr.toml --only
slack,clocks,electrical,antenna,routing,placement,parasitics``, in a clone whose build folder
pointed at the copy) passed every item of those checks: setup +0.371 ns, hold +0.083 ns, and
the only failure was the pending row for setup, under which nothing failed any more::

    FAIL  slack        63 of 64 items passed, 312 s
            fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row
            acr:slack:setup/*/slow_1p08V_125C: remove the row

The row was removed, and the whole ``make signoff`` of the result is below.

Whole run
---------

One ``make signoff NUM_CORES=12 SIGNOFF="signoff run signoff/acr.toml -j 6 --record"`` of
commit ``554885b`` from a fresh clone with an empty build folder ran from 09:12 to 12:10. Its
stages gave the trial's figures exactly (global route -0.933 ns before repair and +0.006 ns
after, routed +0.282 ns, +0.371 ns and hold +0.062 ns after the ECO, 2,278,772 um2). Every own
check passed, and each demonstration failed its bad input (27 of 27): placed utilization
53.84% (58.88% final), scan shift 40 of 40 chains, four-state 0 unknown, BIST 12 of 12 with
IDCODE 32'h10AC5001, the views, the grid current (smallest margin 1.60 on Metal5 at 209.00 mW)
and the strict antenna check (0 markers). The sign-off's last lines::

    PASS  slack        63 of 63 items passed, 747 s
    PASS  drc          3 of 3 items passed, 1662 s
    SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures (runs/signoff.csv, written by the run): setup +0.371 ns, hold +0.083 ns,
traffic power 119.10 mW (BIST 105.14 mW), static drop 0.826% (9.91 mV), clock slew 134.6 ps,
port skew 0.449 ns, cell area 1,322,130 um2.

Not checked
-----------

* The fit is of one database. A change of placement or of the grid should be followed by
  ``make rc-fit`` on its route stage, and ``make rc-correlation`` shows how far the estimate
  has drifted.
* The partial sign-off left out DRC, LVS, power and drop on the trial database; the whole run
  covers them.
* ``signoff run --release`` was not run.
* scripts/rc_fit.py and scripts/rc_correlation.py were seen failing on an empty DEF and on an
  SPEF without nets.

Found later
-----------

The sign-off's DRC reads the SRAMs as black boxes. In this run and in run 018 its own report
held M1.b markers of the abutted SRAMs, and it counted none of them. The kit's whole deck with the
macros' own layouts finds them along the shared edges (design review, DR-34), so release 1.0, the
design of ``554885b`` as this run built it, is not fit for tapeout. Release 1.1 (run 023) replaces
it, and ``make check-drc-kit`` now runs the kit's whole deck on every whole run.
