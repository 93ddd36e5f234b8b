Placement repair with scan_en free
==================================

The first placement of the real netlist repaired timing with scan_en and scan_mode
released from their case analysis, so that shift paths would be repaired in the same
pass. repair_timing started far off, on scan enable pins of APB flops:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
     0* |       0 |       0 |        0 | ... |  -10.136 |     -139.0 |   -23076.6 |  14303 | u_apb/req_wdata\[5\]$_DFFE_PN0P_/SCE

scan_en carries an input delay of half the clk period. Once free, it reaches every
SCE pin, and for the pclk and tck flops that is a clk to pclk or clk to tck path at
periods that do not divide, timed at the closest pair of edges. Those paths do not
exist in any mode: in operation scan_en is held low, and in shift all three clocks
run at 40 ns. The run was stopped during repair.

Fix: placement repairs in the operating mode, with scan_en and scan_mode held at 0
as in the func constraints. Shift paths have 40 ns and only need hold repair, which
comes after the clock tree.

.. list-table::
   :header-rows: 1

   * - Repair view
     - WNS at start of repair_timing
     - Violating endpoints
     - WNS after repair
   * - scan_en free
     - -10.136 ns
     - 14,303
     - not finished
   * - operating mode
     - -6.031 ns
     - 1,343
     - -0.159 ns
