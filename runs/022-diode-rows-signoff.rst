Whole run with the SRAM input diodes on their nearest rows
==========================================================

Run 022 is one ``make signoff NUM_CORES=12 SIGNOFF="signoff run signoff/acr.toml -j 6 --record"``
of commit ``32d27d0`` from a fresh clone with an empty build folder, beside the locked limits,
with sign-off 1.6d installed. The only change from run 020 is in the global-route stage: each
SRAM input diode goes on the free sites of the row nearest its pin and is held there while the
other cells are legalized (design review DR-35). The flow ran from 20:20 to 22:16 and the views,
power and own checks from 22:16 on.

::

    macro diodes: 2256
    macro input diodes on their nearest rows: 1872, pin to diode median 14.5 um, largest 18.8 um; left to the legalizer: 0

.. list-table::
   :header-rows: 1

   * - Stage or item
     - Run 020
     - This run
   * - placed utilization (``make check-layout``)
     - 53.87%
     - 53.87%
   * - global route, before and after its repair
     - -0.676 ns, -0.104 ns (one endpoint), hold -0.017 ns
     - -0.705 ns, -0.177 ns (one endpoint), hold -0.045 ns; overflow 0
   * - antenna repair at global route
     - 207 + 7 diodes, 29 jumpers
     - 189 + 2 diodes, 23 jumpers, 0 nets left
   * - detailed route, extracted
     - -0.032 ns, hold -0.088 ns
     - +0.206 ns, hold -0.124 ns
   * - ECO, extracted
     - +0.273 ns, hold +0.065 ns, 103 hold buffers
     - +0.277 ns, hold +0.066 ns, 135 hold buffers
   * - sign-off setup and hold (every mode and corner)
     - +0.273 ns, +0.083 ns
     - +0.277 ns, +0.072 ns
   * - traffic and BIST power
     - 119.88 mW, 105.52 mW
     - 119.83 mW, 105.49 mW
   * - static drop at traffic
     - 0.760% (9.12 mV)
     - 0.762% (9.14 mV)
   * - clock slew, port skew
     - 127.6 ps, 0.422 ns
     - 131.3 ps, 0.457 ns
   * - cell area, final utilization
     - 1,324,009 um2, 58.93%
     - 1,324,474 um2, 58.94%
   * - strict antenna check of the GDS
     - 8 markers, 2 gates at 251.2 (fails)
     - 28 markers, worst 214.4, none over 220 (passes)

The one endpoint left at global route is lane 2's comb register ``tap_i[14]``. Its path ends in
a sg13g2_nand3b_1 that drives 0.116 pF at a slew of 1.58 ns (1.35 ns of delay), which the
detailed route and the ECO's repair recovered.

Own checks
----------

The strict antenna check of the filled GDS passes::

    Ant.b_Metal4          6 markers  worst 214.4 at (1470.90, 621.29)  limit 200, 0 over 220
    ok    antenna_strict: 28 markers, none over 1.1 times its limit (31 rules read from antenna.lyrdb)

Scan shift passed on 40 of 40 chains (7,364 flops), four-state found 0 unknown in 3,677 samples,
BIST passed on 12 of 12 macros with IDCODE 32'h10AC5001, every view SDC read back with the
flow's figures, the 426 model arcs agreed at every corner within 0.9 ps, and the grid-current
check passed with the smallest margin 1.58 on Metal5 at 209.90 mW. 
``make check-drc-kit`` ran the kit's whole deck on the filled GDS with the macros' own layouts
from 23:49 to 01:23, most of it in the one-threaded extra rules::

    39 tables of the kit's deck completed, runner exit 1
    metal1_pin_Offgrid           inside a macro         6144  allowed
    ok  drc_kit: 6144 markers, all metal1_pin_Offgrid inside the macros' layouts

Its demonstration failed the abutted pair (201 M1.b) and the GDS cut short. In all, 33
demonstrations failed their bad inputs as they must.

Sign-off
--------

The sign-off of ``make signoff`` comes after ``make check-drc-kit``, which takes about an hour,
so the same command was run by hand on the same build beside the own checks, ``signoff run
signoff/acr.toml -j 6 --record --out build/signoff/acr_hand``, from 23:19 to 00:21. It wrote
runs/signoff.csv. Its verdict::

    OPEN  drc          3 of 6 items passed, 3290 s
            fail rule/NBL.c: 24 of '5.3.NBL.c : Min. PWell width between nBuLay regions
            (different net) is 3.2 um' at (1267.20, 2204.22) in acr_top ...
            fail rule/NBL.d: 24 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell
            (different net) is 2.2 um' ...
            fail rule/NW.b1: 12 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' ...
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    SIGNOFF OPEN acr (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt,
    levels, faults, record

Sign-off 1.6d still reads the macros' wells without their ties and finds the same 60 markers in
the 0.96 um pair gaps as in run 020, so the three 'tool:' rows of signoff/pending stand. A run
with ``--release`` was not made, since it fails on open rows.

The hand-off views' own hold at the fast corner is -0.017 ns, on the eq_* output ports of lane
1 against the reference register that the view SDC names (g_lane[2] cmac ``corner_re[0]``, whose
clock arrives 0.167 ns after the launching register's). The sign-off, which takes the port
budget from the mean arrival of the clock, reports +0.072 ns at the fast corner. Run 020's views
read +0.022 ns there. The view SDC is written from the flow's constraints as they stand, so a
chip team that times the block with it sees the 17 ps.

Trial with a wider pair gap
---------------------------

Since the sign-off still reads the 0.96 um gap as a fault, a clone of ``3119818`` was run from
the floorplan with ``SRAM_PAIR_GAP=3.36`` on the make command line (NBL.c asks 3.2 um, and the
macros' NWell reaches their edges), at 6 threads beside the own checks. The floorplan check
was not run on it, since it expects 0.96 um.

The floorplan placed each west macro at x 847.68 um (run 022: 850.08 um), 3.36 um from its
east neighbour. At global route::

    macro input diodes on their nearest rows: 1872, pin to diode median 14.5 um, largest 19.0 um; left to the legalizer: 0

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 022
     - Gap 3.36 um
   * - before repair
     - -0.705 ns, TNS -93.39 ns
     - -0.760 ns, TNS -40.12 ns
   * - after repair
     - -0.177 ns, hold -0.045 ns
     - +0.048 ns, hold +0.018 ns
   * - overflow
     - 0
     - 0

Its detailed route reached 0 violations in the first pass. Antenna repair, the second
pass and everything after it were still running when the session's runs were stopped.
No GDS of the wider gap was made, so the sign-off's DRC has not seen it.

Not checked
-----------

* The sign-off step of ``make signoff`` itself started at 01:27, after the kit's deck, and was
  stopped, since it would have ended after the session's time. The hand run of the same command
  on the same build stands for it.
* The picture doc/layout_routed.png was drawn from this run's final GDS by flow/gds_image.py.
