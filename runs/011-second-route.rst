Second route, with the ECO on extracted parasitics
==================================================

The same netlist and placement as run 009, taken again from the clock tree on with the fixes
that run 009 and run 010 called for: the SRAM delay chains taken out of the tree (38 buffers),
tree nets named apart from their buffers, extraction in a session of its own that reads its
SPEF back, and the ECO stage repairing slew, capacitance, setup and hold on those parasitics.
`make final gds` then the whole sign-off run of runs/012.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Note
   * - repair after the tree (placement estimate)
     - +0.012 ns
     - 0
     - +0.053 ns
     - 1,029 hold buffers (1,419 in run 009)
   * - global route
     - -0.907 ns
     - -232.9 ns
     - -0.219 ns
     - 0 overflow, 2,256 SRAM-edge diodes, antennas clear
   * - detailed route, extracted
     - -0.711 ns
     - -85.14 ns
     - +0.001 ns
     - 0 router markers after three antenna rounds
   * - ECO, extracted (flow/extract.tcl on final.odb)
     - -0.203 ns
     - -2.725 ns
     - +0.054 ns
     - 220 buffers on 201 nets for slew, capacitance and fanout, 63 cells upsized, 122 hold
       buffers, 417 nets routed again with 0 markers

All slack figures are at the slow corner for setup and over both corners for hold, with the
SRAM BIST ports and the scan enable free for hold. With the SRAMs clocked ahead of their
registers the routed setup started at -0.711 ns against run 009's -1.012 ns.

The ECO stage first failed twice: its resized cells were locked with their neighbours, so
detailed placement could not move them and they overlapped (DPL-0033 at the fill), and the fill
placed in the ECO's own session overlapped the decap it had put back. Resized cells now move,
and the fill goes in flow/final.tcl.

The remaining setup misses are the tracker paths of run 010, now 0.2 ns short. The ECO's
estimate for its own changed nets read +0.003 ns, which extraction did not confirm. Repair at
global route, on its parasitics, is the next change to the flow.

Own checks on this database (`make netlist-checks`, `make check-layout`):

.. code-block:: text

   scan shift: 40 of 40 chains passed, 7364 of 7364 flops shifted, 440 shifts at 25 MHz
   four-state: 7 outputs checked (6 control and 128 data bits), 0 unknown in 3677 samples, 0 bench errors
   bist netlist: 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after 5330 clk cycles, BIST register 00000002
   FAIL  utilization 57.78% within a point of 53%
   ok    spare cells 2.98% of the cell area in 156 groups, at least 2%
   ok    every spare group has a neighbour within 150 um (largest gap 138.5 um)
   ok    no run of fill or empty sites as wide as sg13g2_decap_4 (1.92 um), widest 1.44 um, 0 found
   ok    40 chains of 62 to 195 flops, each in one lane or the shared logic and one clock
   ok    signal wires on Metal2, Metal3, Metal4, Metal5 only (0 nets elsewhere)

The GDS fill gave 22,788 to 110,639 squares on Metal1 to Metal5, 17,576 on TopMetal1, 36,400 on
TopMetal2 and 7,359 Activ squares. The picture doc/layout_routed.png is of this GDS.
