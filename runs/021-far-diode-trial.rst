Far diode at an SRAM input: ECO trial
=====================================

Run 020's only own-check miss is one SRAM input whose diode the router joins above Metal4
(design review DR-35). This trial tried to mend it by ECO on a copy of run 020's final
database, in a clone and build folder of its own, with the stages run by hand at 4 threads.

Cause
-----

The net of lane 1 ld2_even A_BIST_ADDR[3] leaves the pin at (1061.87, 1008.06) um on about
14 um of Metal2, jogs 3.4 um west on Metal3 and climbs 30.7 um of Metal4 to y 1053.36 um,
where a Metal3 piece reaches the diode at (1062.72, 1050.84) um. From there Metal3, 60 um of
Metal4 and 111 um of Metal5 run to the driving sg13g2_buf_8. The strict check reads at the
gate::

    Metal1 0.9  Metal2 84.1  Metal3 130.1  Metal4 36.2  Metal5 0
    up to Metal3 215.0 (within 220), up to Metal4 251.2

so most of the ratio is the pin's own Metal2 and Metal3 and the route adds the Metal4 step.
The check counts no diode at Metal4 although a Via3 joins that segment to the diode's Metal3;
why was not found. The diode is 42 um from the pin because the first row above the 10 um halo
(y 1020.60 um) and the rows up to 1035.72 um hold lane 1's comb capture flops, and about 28
other diodes of the same macro edge fill the next rows. Of run 020's 1,858 macro-input
diodes, 790 lie over 30 um and 334 over 40 um from their pins, the farthest 550.4 um
(lane 0 ld2_odd A_CLK). A survey of the route graphs finds about 1,132 that reach their pin
only above Metal3 (approximate, since joins through pin shapes are missed), yet only this pin
fails the check.

ECO
---

flow/eco_antenna.tcl (branch dr35-diode-rows) opens the final database, moves each listed
net's diode to the nearest free site outside every halo if one is nearer, destroys the net's
wire, routes it globally on Metal2 and Metal3 and then in detail on all layers (holding
detailed routing to Metal2 and Metal3 stops with DRT-0415 on another net), fills, and fails if
the diode still joins above Metal3.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 020
     - ECO trial
   * - diode
     - 42 um from the pin
     - not moved, no nearer free site
   * - join layer at the pin
     - Metal4
     - Metal4 (the ECO's own check fails)
   * - strict antenna check
     - 2 gates at 251.2, 8 markers
     - 2 gates at 251.2, 8 markers
   * - router
     - 0 violations
     - 0 violations after the second pass, check_antennas 0
   * - setup, hold (flow extraction)
     - +0.273 ns, +0.065 ns
     - +0.273 ns, +0.065 ns
   * - floorplan and layout checks
     - pass
     - pass

No ECO limited to the diode and its net mends this pin with the present placement.

Placement proposal
------------------

The branch also changes flow/global_route.tcl: each SRAM input diode is put on free sites of
the row nearest its pin and held there while the other cells are legalized. Run only up to
legalization on a copy of run 020's tree database, all 1,872 input diodes land within 18.7 um
of their pins (median 14.4 um), 2,734 cells move by at most 19.4 um, and this pin's diode goes
to (1061.28, 1024.38) um. It was not routed, timed or checked, and pins on a macro's side
edges that find no row keep the old legalization.

The global-route stage of the branch was then run on a copy of run 020's tree database (8
threads, 19:22 to 19:40):

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 020
     - Branch
   * - before repair
     - -0.676 ns, TNS -96.31 ns
     - -0.672 ns, TNS -93.56 ns
   * - after repair
     - -0.104 ns, TNS -0.104 ns, hold -0.017 ns
     - -0.296 ns, TNS -0.298 ns, hold -0.030 ns
   * - antenna repair
     - 207 + 7 diodes, 29 jumpers, 0 nets left
     - 177 diodes, 28 jumpers, 0 nets left

The repair leaves one endpoint 0.19 ns further behind than in run 020, which the ECO stage
may or may not recover (run 020 gained 0.38 ns from global route to the ECO). The stages after
global route, the strict check and the sign-off were not run. The next whole run should read
that endpoint before starting detailed routing.

Later note
----------

The branch dr35-diode-rows, with flow/eco_antenna.tcl, was not carried into the repository
when the work moved to a new machine, and neither file exists in it now. The placement change
was written again on main (commit ``32d27d0``, flow/global_route.tcl) from the description
above, and its figures come from run 022, not from this trial.
