Whole run with the SRAM pairs 3.36 um apart
============================================

Run 023 is one ``make signoff NUM_CORES=12 SIGNOFF="signoff run signoff/acr.toml -j 6 --record"``
of commit ``8d86426`` from a fresh clone with an empty build folder, beside the locked limits,
with sign-off 1.6d installed. It differs from run 022 in three ways:

* The two SRAMs of each row stand 3.36 um (seven sites) apart instead of 0.96 um. The sign-off's
  DRC reads the macros' NWell and nBuLay without the ties inside them, so in runs 020 and 022 it
  found 24 NBL.c, 24 NBL.d and 12 NW.b1 markers in the 0.96 um gaps. NBL.c asks 3.2 um between
  nBuLay regions. The three 'tool:' rows were taken out of signoff/pending for this run, so that the
  sign-off's own verdict decides them. This was the third whole run with those rows (DR-34).
* The ECO repairs the output ports' hold with 0.15 ns more margin (PORT_HOLD_MARGIN, DR-36), since
  the views' SDC of each corner counts the port budgets from the register nearest that corner's
  mean clock arrival. The ECO now also runs when only the ports fall short of that margin.
* ``make signoff`` starts the sign-off and ``make check-drc-kit`` in the background, beside power on
  both workloads and the other own checks.

The flow ran from 02:03 to 03:57 (filled GDS) and the views to 04:03. The sign-off ran from 04:03
to 05:01.

::

    floorplan: die 1714.56 x 2400.30 um, core 1654.08 x 2339.82 um, margin 30.24 um
    [INFO MPL-0035] Macro g_lane\[0\].u_lane/u_ld1_even/u_macro placed. Bounding box (847.680um, 2178.720um), (1264.320um, 2370.060um). Orientation R0
    macro input diodes on their nearest rows: 1872, pin to diode median 14.5 um, largest 19.0 um; left to the legalizer: 0
    eco: setup 0.169 ns, hold 0.003 ns, hold with the ports' 0.15 ns margin -0.042 ns

.. list-table::
   :header-rows: 1

   * - Stage or item
     - Run 022
     - This run
   * - placed utilization (``make check-layout``)
     - 53.87%
     - 53.82%
   * - global route, before and after its repair
     - -0.705 ns, -0.177 ns (one endpoint), hold -0.045 ns
     - -0.760 ns (TNS -40.12 ns), +0.048 ns, hold +0.018 ns; overflow 0
   * - antenna repair at global route
     - 189 + 2 diodes, 23 jumpers
     - 185 + 1 diodes, 31 + 3 jumpers, 0 nets left
   * - detailed route, extracted
     - +0.206 ns, hold -0.124 ns
     - +0.169 ns, hold +0.003 ns
   * - ECO, extracted
     - +0.277 ns, hold +0.066 ns, 135 hold buffers
     - +0.168 ns, hold +0.065 ns, 185 hold buffers (first endpoint eq_i[9])
   * - sign-off setup and hold (every mode and corner)
     - +0.277 ns, +0.072 ns
     - +0.168 ns, +0.090 ns
   * - views' own hold at the fast corner (func, bist, shift)
     - -0.017 ns (lane 1 eq_* outputs)
     - +0.063 ns
   * - traffic and BIST power
     - 119.83 mW, 105.49 mW
     - 118.99 mW, 104.64 mW
   * - static drop at traffic
     - 0.762% (9.14 mV)
     - 0.761% (9.13 mV)
   * - clock slew, port skew
     - 131.3 ps, 0.457 ns
     - 89.7 ps, 0.470 ns (limit 0.5 ns)
   * - cell area, final utilization
     - 1,324,474 um2, 58.94%
     - 1,323,170 um2, 58.91%
   * - sign-off DRC
     - 60 markers of NBL.c, NBL.d, NW.b1 in the pair gaps
     - passes, 3 of 3 items

Without the port margin the ECO would not have run at all, since the routed database met setup and
hold. With it, the repair began at eq_i[9] (-0.042 ns against the margin) and inserted 185 hold
buffers. Setup at the slow corner is 0.11 ns lower than in run 022. Its worst path is lane 2's
``u_seq/sample_i[1]`` to ``u_comb/residual_i[14]``, inside the lane, and the ECO left setup where
the detailed route had it (+0.169 ns), so the difference arose before the ECO, in the placement
and routing with the wider gap.

ECO trial on run 022's database
-------------------------------

Before this run, the changed ECO was run on run 022's routed and extracted database (3 threads,
in a build of its own), followed by the final stage, its extraction and the views' func session at
the slow and fast corners. It inserted 226 hold buffers (run 022: 135), the extraction read setup
+0.277 ns and hold +0.066 ns as before, and the views' func SDC read::

    func fast setup_ns 2.9761 hold_ns 0.0855
    func slow setup_ns 0.2771 hold_ns 0.2571

against ``hold_ns -0.0172`` at the fast corner in run 022's views.

Own checks
----------

Power on both workloads passed (traffic 118.99 mW with 7.36 mW in the macros and a drop of
0.761%, BIST 104.64 mW with 55.45 mW in the macros and 0.553%). Scan shift passed on 40 of 40
chains (7,364 flops), four-state found 0 unknown in 3,677 samples, BIST passed on 12 of 12 macros
with IDCODE 32'h10AC5001, every view SDC read back with the flow's figures, the 426 model arcs
agreed at every corner within 0.8 ps, and the grid-current check passed with the smallest margin
1.99 on Metal5 at 208.85 mW (run 022: 1.58). The strict antenna check of the filled GDS passes::

    Ant.b_Metal4          4 markers  worst 215.0 at (1470.90, 619.48)  limit 200, 0 over 220
    ok    antenna_strict: 20 markers, none over 1.1 times its limit (31 rules read from antenna.lyrdb)

The clock insertion at the port registers (``make port-clocks``) spreads over 0.568 ns on the
equalizer's registers at the slow corner (2.257 to 2.825 ns) and 0.269 ns at the fast corner.

``make check-drc-kit`` ran the kit's whole deck on the filled GDS with the macros' own layouts
from 04:05 to 05:47, beside the other checks::

    39 tables of the kit's deck completed, runner exit 1
    metal1_pin_Offgrid           inside a macro         6144  allowed
    ok  drc_kit: 6144 markers, all metal1_pin_Offgrid inside the macros' layouts

Its demonstration failed the abutted pair and the GDS cut short. In all, 33 demonstrations failed
their bad inputs as they must, no own check failed, and ``make signoff`` ended at 05:47 with exit
status 0.

Sign-off
--------

The sign-off of ``make signoff`` wrote runs/signoff.csv (``--record``). Its verdict::

    PASS  drc          3 of 3 items passed, 3146 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With the pairs 3.36 um apart the sign-off's DRC finds no NBL.c, NBL.d or NW.b1 marker, so the
three 'tool:' rows are closed and signoff/pending is empty.

``make signoff-release`` (``signoff run signoff/acr.toml -j 6 --release``) then ran on the same
build from 05:02 to 05:43, beside the own checks::

    PASS  drc          3 of 3 items passed, 1770 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves the kit's extra rules out of its DRC. ``make check-drc-kit`` ran them on
the same GDS (above). Release 1.1 is the design of ``8d86426`` as this run built it.

Not checked
-----------

* In this run the views' own check compared each SDC read back alone with the flow's figures but
  did not fail on a negative slack, so the views' hold figures above were read from
  build/acr/lanes3/views/logs/timing_*.txt. See below for the check added after the run.
* The picture doc/layout_routed.png was drawn from this run's final GDS by flow/gds_image.py.

After the run
-------------

The SDC part of ``make check-views`` now also fails when a view SDC gives a negative setup or hold,
and ``make check-views-demo`` shows it on the slow func SDC with clk cut to 7.4796 ns. Both ran by
hand from the next commit (``7a29056``) on this run's views (``make check-views-sdc check-views-demo
STAGE_DIR=...``): all 18 mode and corner figures pass, and every demonstration fails as it must::

    ok    func fast hold 0.0630 ns, flow 0.0630 ns (acr_top_func_fast.sdc)
    negative_setup: failed as expected: FAIL  func slow setup -0.8325 ns is negative in the view SDC (negative_setup.sdc)

On run 022's views the same check fails, as it should have then::

    FAIL  func fast hold -0.0172 ns is negative in the view SDC (acr_top_func_fast.sdc)
