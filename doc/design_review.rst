Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and were asked to break it with worked cases.
A second reading of the plan against the requirements added DR-12 to DR-17.
Each row gives the failing case, its severity, what was changed (or why
nothing was), and the testbench run or flow check that covers it. Testbench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - At four lanes two macro rows and a 230 um channel per lane (2,451 um)
       do not fit the 2,450 um core.
     - high
     - The column runs the full core height, the channel height is derived
       from the core height and must stay at least 150 um, and the shared
       logic sits beside the column.
     - floorplan check (macros inside the core, channel heights,
       orientation) and a global route without overflow at the chosen LANES
   * - DR-2
     - A write pending across rst_n is performed after release although
       the slave reported it failed, and its late acknowledge completes the
       next read with stale data. Under preset_n reset address and data can
       be written to 0x000.
     - high
     - The core acts only on a request edge seen after its own reset and
       latches address and data on it. The slave requests only while the
       acknowledge is low and the core is ready. preset_n keeps the held
       address and data.
     - reset_core, reset_apb
   * - DR-3
     - A BIST start or stop lands on a functional access next to an
       A_BIST_EN change, and rst_n after a finished BIST can rerun March C-
       in traffic.
     - high
     - The lane is stopped and drained, A_MEN and A_BIST_MEN are idle for
       two cycles on each side of every A_BIST_EN change, and the comb is
       cleared and the line delays marked empty on return.
     - assertion in acr_sram; bist
   * - DR-4
     - A synchronizer on trst_n swallows the first TCK edges, so an IR scan
       right after reset never reaches Shift-IR.
     - medium
     - trst_n resets the TAP directly for assertion and release, with
       recovery and removal timed against tck.
     - tap; sign-off recovery and removal slack on the TAP flops
   * - DR-5
     - A 25 ns output delay on TDO leaves the chip's falling-edge retiming
       no time.
     - medium
     - The SDC puts 40 ns on tap_tdo, so the chip keeps 15 ns.
     - sign-off setup slack on tap_tdo in func and bist
   * - DR-6
     - A sample 15 or more cycles late finds the accumulator holding the
       next comb product.
     - medium
     - Carrier and comb products have separate sums and hold registers.
     - spacing (11, 12, 14, 15, 40 and random)
   * - DR-7
     - Re-interpolating tap 1 gives tap 2 three neighbours (D = 2,725).
     - low
     - Line delay 2 stores r delayed by whole samples, and tap 2 reads it at
       2D - 4a quarter samples with weights 0 or 1/2.
     - delay_a, delay_b (every residue of D mod 4, D = 2,725, 8 and 4,088)
   * - DR-8
     - The plan forbade a two-cycle sine table, although the phase loop has
       two spare cycles.
     - low
     - The specification states the slack of each loop (prediction 0,
       phase 2). A fifth CMAC stage stays forbidden.
     - slot table in the specification; the testbench matches the model
       cycle for cycle (FIGURE latency_cycles)
   * - DR-9
     - The grid was sized below the all-macro BIST power (74 mW for 16
       macros).
     - low
     - The grid is sized for 120 mW, and both workloads are measured on the
       final netlist.
     - sign-off power and IR drop on both workloads
   * - DR-10
     - A 1.4:1 core with a ring outside it is not a 1.4:1 die.
     - low
     - The die is exactly 1.4:1 and the core is inset equally on every side.
     - floorplan check (die aspect ratio, margins, utilization)
   * - DR-11
     - The planned size in the limits (62,000 cells) is twice the estimate.
     - medium
     - No change. The figure is a ceiling for the spread between synthesis
       settings, and LANES is still chosen against 31,000.
     - sign-off size check; first synthesis counts at both lane counts in
       runs/
   * - DR-12
     - The tck-side BIST toggle is left at 1 by a finished run. A later
       rst_n or trst_n alone makes the core see a toggle and start BIST in
       live traffic.
     - high
     - The start is a request level that trst_n clears, and the core starts
       only on a rising request edge seen low since its own reset.
     - bist (rst_n and trst_n after a run), bist_status
   * - DR-13
     - A sample arriving 20 cycles late is corrected with the comb
       prediction of the following sample.
     - high
     - The comb sum of sample n+2 is copied into the hold register only
       after sample n+1 has used the previous one.
     - spacing
   * - DR-14
     - A new line delay in traffic makes tap 2 read at the old delay, or
       read words never written.
     - medium
     - D takes effect at a frame boundary, and both line delays are marked
       empty there.
     - dchange
   * - DR-15
     - A tracker with no carrier reports lock, since a zero amplitude makes
       the phase detector output zero.
     - medium
     - Lock also needs the larger amplitude component above a programmed
       minimum, both conditions for a programmed number of samples, and is
       cleared at reset.
     - regs (nocarrier case)
   * - DR-16
     - With TCK stopped during a second BIST, the tck side never sees done
       fall and returns the first run's pass.
     - medium
     - The tck-side result is cleared at each start, done is held until the
       tck side has copied it and dropped its request, and a new start is
       taken only after done is seen low.
     - bist_status
   * - DR-17
     - A rst_n pulse shorter than a pclk period during an APB access leaves
       the slave waiting for an acknowledge that never comes.
     - high
     - rst_n also clears the pclk-side core-ready synchronizer
       asynchronously, and the slave ends a pending access with PSLVERR
       whenever core-ready is low.
     - reset_core (short pulse)
