ECO 1 trials on release 1.1's database
======================================

Run 025 is a set of trials of flow/eco1.tcl on run 024's databases, each run by hand in a scratch
folder outside the repository. Trials 1 to 7 gave no database that the stage accepts; trial 8
found the antenna round that the stage now runs, and run 026 ran the whole of ECO 1 by make on
that script. Trial 9 tried the fix of run 026's slew misses.

The script joins 96 spares over the three lanes (per lane 6 scan flops, 12 NAND2, 7 inverters,
3 AND2, 3 A21OI and a BUF8 for the reset), cuts the D pin of each ``reg_rdata[12 + k]`` and the scan
input of one register per lane, and removes the wires of 237 to 244 nets for the router. Every
trial from the tree database on chose a free clock-leaf load within 300 um for each new register,
and lengthened chains 1, 21 and 35 from 194 to 200 registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Change from the one before
     - Result
   * - 1
     - 4_2_cts.odb and 4_cts.odb
     - edits only, no routing
     - the reset leaves near the slices all carry 8 loads, and lane 2's nearest free clock leaf
       lay 375 um from a new register; the group choice, clock reservation and reset rules of
       doc/eco1.rst came from these runs
   * - 3
     - final.odb
     - whole script, all gates from the lane's six groups, 4 threads
     - routed clean in 20 min, then 4 nets over the antenna rule (cumulative ratios 237 to 469
       against 200): lane 1 lost_next_1 and lost_2, lane 2 locked_previous_0 (a scan hop) and
       read_0 (466 um to the read data register)
   * - 4
     - final.odb
     - each gate from the free spare nearest the cells it joins, in any group; layer jumpers
       (repair_antennas -jumper_only) before the router
     - stopped by the router: ``[ERROR DRT-1231] Pin clkbuf_7_79__f_clk_regs/X does not have
       access point``, the driver of a touched clock leaf
   * - 5
     - final.odb
     - jumpers only after the router, over every touched net, 8 threads
     - 2 nets over the rule after each round; the jumper pass found them but the router kept
       their wires
   * - 6
     - final.odb
     - each round removes the wires of the nets over the rule, routes them globally again,
       puts in jumpers and runs the router
     - ``eco1_lane0_lost_2`` and ``eco1_lane1_reset`` over the rule after rounds 0 and 1; the
       global router still found one fault after its jumpers
   * - 7
     - final.odb
     - each round joins a pin of each faulty net again, so that the incremental global router
       takes it, and lowers the top layer to Metal3 for that route; no jumpers
     - the same two nets over the rule after round 1, still with their Metal4 wires (cumulative
       ratios 226.9 and 241.5 on Metal4); stopped by hand. The same steps in a session of its own
       on trial 6's database printed that the incremental global router rerouted 0 nets
   * - 8
     - trial 6's database with its two faults
     - the two nets' wires removed, then a whole global route on Metal2 to Metal3, which takes
       only nets without wires (2 nets, 1,814 um, guides on Metal1 to Metal3 only, every other
       net's guides kept), then the router, 8 threads
     - router clean (0 violations after its iterations), 0 antenna faults; flow/eco1.tcl's rounds
       now do this. The layers of the wires that the router then drew were not read
   * - 9
     - final.odb
     - commit 4c1e89c: a spare BUF8 near the driver of each tracker's LOCK and of each read
       data bit, the read path's inverter beside its A21OI (114 spares, 277 nets), after run 026
       found slews over the limit on those nets
     - routed clean; one net (``g_lane[1].u_lane/u_regs/_0526_``) over the antenna rule after
       the first pass, clean after one round (guides on Metal2 and Metal3; the router, with Metal5
       as its top layer, was not held to them, and its wires' layers were not read). flow/extract.tcl: setup
       +0.165 ns, hold +0.070 ns, no slew or capacitance miss, only the release's two clk_near
       fanout lines. Not run further: no GDS, views or sign-off of this database
   
The two nets left after trials 3 to 7 are long ones: lane 1's reset net runs from its BUF8 to six
registers spread over six spare groups, and lane 0's lost_2 joins a flag register to a NAND2 and to
the next register of its scan chain, 420 um away. Their faults lay on Metal4, whose long vertical
runs hung on a gate until Metal5 joined the driver. No diode can be added, since ECO 1 adds no
cell. Neither the placement of the gates (trial 5 against trial 3) nor jumpers on the faulty nets
(trials 5 and 6) cleared them. Trial 8 gave them new guides below Metal4, and both passed the
antenna check after the router. Its wires' layers were not read, and run 027's database later
showed that the router, whose top layer is Metal5 again, can put a round's net back on Metal4
(doc/eco1.rst, Timing and routing); the splitting of long nets with unused spare BUF8s, which was
the other plan, was not needed and not tried.

Checks of level acr_eco1 on trial 6's database
----------------------------------------------

Trial 6 wrote its database as it stood with the two antenna faults, and three logic checks of
level acr_eco1 ran on it (``signoff run signoff/acr_eco1.toml --only frozen,equiv,structure``):

::

    PASS  structure    7 of 7 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 39 s
            note: compared only with scan_en = 0, scan_mode = 0
    FAIL  frozen       5 of 14 items passed, 76 s
            fail layer/Metal1: 208 changes: bus_rdata[99] (Via1_XY new at 464.64 913.5), ...

The equivalence check paired the spare-named registers with the patched RTL's lost[k] and
locked_previous[k] by itself (DR-43). The frozen table then listed Metal1 to Metal5 and Via1 to
Via4 under ``layers``, which names the layers that must keep their wires, so it failed on exactly
the layers the ECO changes. With ``layers`` set to TopVia1, TopMetal1, TopVia2 and TopMetal2 and the
changed layers named in its reason, the check passed 9 of 9 items: base_layers, pins, pin_order,
outline, ports and the four top layers. Its figures were cells_added, cells_removed,
cells_resized and cells_moved 0, and nets_rerouted 293 (244 touched by the ECO, the rest moved by
the router).

Not checked: no trial reached extraction, timing, the GDS, the mask comparison or any check of
the acr_eco1 level but its function checks and the three logic checks above. Trial 2 was a routed run from 5_3_fill.odb, stopped
once the final database existed.
