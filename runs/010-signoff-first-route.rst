Whole sign-off run on the first routed database
===============================================

`signoff run signoff/acr.toml -j 4 --out build/signoff/acr_full1` read the database of run 009
(written with `ECO_REPAIR=0`) and its filled GDS, in every mode (func, shift, bist) at the slow,
typical and fast corners. The verdict was SIGNOFF FAIL after 59 minutes: 16 checks passed,
14 failed or could not run, 4 had nothing to judge. The GDS had the Activ and GatPoly fill of
flow/gds_fill.py at its current outline keep-out, but not yet its TopMetal2 fill or its denser
metal motif.

Results by check
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, size, placement, macros, grid, antenna, lvs,
       corners, sdc, constrained, exceptions, goals
     - pass
     - bench 17/17; coverage 100% lines, 99.5% branches; mutants 93.3% and 85.0%; LVS 10/10
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error
     - Yosys refused the final netlist: the own tree procedure of the tree stage gave 1,037
       buffers the names of the nets they drive (`clknet_0_pclk_split_0_1`,
       `core_reset_tree_*`)
   * - parasitics
     - fail
     - 1,036 nets without parasitics, the same nets
   * - slack
     - fail
     - setup -1.012 ns at the slow corner in func and bist, 468 of 15,780 endpoints, TNS
       -91.88 ns; hold -0.038 ns at the fast corner, 7 endpoints; shift setup +14.58 ns
   * - routing
     - fail
     - minimum area on Metal2 to Metal4 (15,921, 1,831 and 623): the router's patches were
       dropped by an extraction in the session that wrote the database; 12 Metal2 spacing
       markers on one net in u_trk0/u_sine
   * - drc
     - fail
     - the same minimum-area faults (M2.d 80,755, M3.d 10,648, M4.d 3,740), 5 M2.b, global
       density of Metal2 to Metal4 at 21.9%, 24.8% and 28.7% against 35%, 800 um window
       coverage (M2Fil.h 14, M3Fil.h 12, M4Fil.h 6), no TopMetal2 at all (TM2.c), and 16,060
       TV1.a faults
   * - electrical
     - fail
     - A_BIST_EN slew 3.89 ns at the slow corner (repair skipped the nets under case analysis),
       45 capacitance faults (BIST state and comb error flops, A_DOUT[16] at 79 fF against
       64 fF), and 58 scan ports with no buffer
   * - clocks
     - fail
     - clock slew 418 ps at the typical corner on 6 flops of lane 2's CMAC (limit 150 ps)
   * - record
     - error
     - runs/signoff.csv did not exist yet

The figures: die 1714.56 x 2400.30 um, core 1654.08 x 2339.82 um, cell area 1,284,432 um2,
macro area 956,639 um2, utilization 57.9% (cells, spares, tree, diodes and macros over the
core), 5.31 m of wire, clock latency 2.57 ns at the slow corner, clock skew 0.60 ns, port skew
0.20 ns.

TopVia1
-------

The 16,060 TV1.a faults are TopVia1 cuts that merge. At (1504, 2131), over the SRAM column,
two arrays of 0.42 um cuts on a 0.84 um pitch lie 0.42 um apart, so the streamed GDS holds 25
cuts that merge into 15 shapes of 0.42 x 0.84 um. The grid has three Metal5 to TopMetal1
connections (core ring, Metal5 mesh and the SRAM grid) that reach the same crossings there.
The fix is in the power grid stage and needs a new run from the floorplan, which this session
did not make.

What followed
-------------

The netlist names, the extraction session and the ECO's design repair are fixed in the flow
(run 009's list); the fill script adds TopMetal2 and packs metal at the filler spacing. The
setup misses are in the tracker's phase and sine logic, behind frame-control flops whose
fanout buffers are sg13g2_buf_1 on 120 fF: the worst path runs from
`u_trk2/pll_token[2]` through `fanout5675` (0.65 ns) and the sine table to `u_sine/phasor_i[12]`.
They are visible at global route (-0.91 ns there), which the placement estimate hides, so the
next step is repair at global route with its parasitics.
