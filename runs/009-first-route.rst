First route to a filled GDS
===========================

This run took the RTL of commit 3cb4af2 (frame controls registered one cycle early in every
unit) from synthesis to a routed, filled GDS with the stages after placement written this
session: spares, the core reset tree, clock trees, repair after the tree, global route with
diodes at the SRAM edges, decap, detailed route, fill and the ECO stage (`make final gds`).
Its routed database is the one the first whole sign-off run read (runs/010).

Synthesis and placement
-----------------------

Synthesis gave 70,801 logic cells (923,156 um2 without buffers, 7,364 flops), against
71,277 at RTL 2ae938c. The early frame controls took the placed slow-corner setup from
-0.297 ns to +0.016 ns (`make timing`, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, run 008
     - Setup WNS, this run
     - Hold WNS, this run
   * - func
     - -0.297 ns
     - +0.016 ns
     - -0.440 ns (before the tree)
   * - bist
     - -0.297 ns
     - +0.016 ns
     - -0.440 ns
   * - shift
     - +12.47 ns
     - +12.675 ns
     - -0.440 ns

Tree and route
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - spares
     - 156 groups on a 140 um grid, 37,079 um2, 3.35% of the cell area
   * - core reset
     - a chain of 1,277 sg13g2_buf_1 replaced by a tree of 1,033 buffers (fanout 8)
   * - repair after the tree
     - setup +0.012 ns, hold +0.075 ns, 1,419 hold buffers, 58% utilization
   * - global route
     - 0 overflow, 7.0 m of wire, 2,256 diodes at the SRAM edges, antennas clear after four rounds;
       setup -0.912 ns and hold -0.368 ns on global-route parasitics
   * - detailed route
     - 0 violations after 18 iterations, two antenna rounds (34 and then 5 nets) routed clean
   * - in-flow extraction
     - setup +0.561 ns, hold -0.832 ns, later found to hold pin capacitances only (below)

The setup figure at global route came from one path class, the tracker's amplitude update
behind the LMS frame control, whose select fans out through a chain of sg13g2_buf_1.

The in-flow extraction was wrong
--------------------------------

The ECO stage ran extract_parasitics and read timing in the same session. The timer never saw
the result: on the sine table's net ``_1410_`` it used 0.005 pF (the two input pins), where the
sign-off extraction of the same database gives 0.113 pF of wire. The flow's "extracted" setup
of +0.561 ns was therefore a figure without wires. Once the flow wrote the SPEF and read it back
(flow/extract.tcl), it gave what the sign-off run gave (runs/010):

.. list-table::
   :header-rows: 1

   * - View of the routed database
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - flow, extraction not read
     - +0.561 ns
     - 0
     - -0.832 ns
   * - flow, SPEF read back, capacitance x1.12 slow and x0.88 fast
     - -1.012 ns
     - -91.884 ns
     - -0.043 ns
   * - sign-off (runs/010)
     - -1.012 ns
     - -91.88 ns
     - -0.038 ns

The hold misses on the SRAM inputs below came from the view without wires, and the setup
misses were hidden by it. The first extraction also dropped the router's patches from the
database that the same session wrote, which gave 80,755 Metal2 minimum-area markers in the GDS.

Hold at the SRAM inputs, as first read
--------------------------------------

Of the 539 hold misses in the view without wires, 480 ended on SRAM pins (A_DIN from line
delay 1 and the comb, A_BIST_DIN and A_BIST_ADDR from the BIST engine). The worst, at the slow
corner:

.. code-block:: text

   1.582 ^ g_lane[1].u_lane/u_ld1_even/rdata[22]$_DFF_PN0_/CLK
   2.223 ^ g_lane[1].u_lane/u_ld2_odd/u_macro/A_DIN[22]
   2.063 ^ g_lane[1].u_lane/u_ld2_odd/u_macro/A_CLK   (after delaybuf_42 to delaybuf_56)
   0.881   library hold time
  -0.772   slack (VIOLATED)

The tree builder had balanced the SRAM clocks against the deepest register branches (behind the
lane clock gates) with chains of up to 15 delay buffers, so each SRAM was clocked about 0.5 ns
after the registers that drive it. With wires counted, sign-off found these paths met.

The ECO stage then tried hold repair on the routed database. It could not reach
A_BIST_ADDR[7] (-0.832 ns, RSZ-0064) and the incremental global route of its 1,165 endpoints
ended in congestion (GRT-0116). The option meant to switch off the delay chains
(`-delay_buffer_derate 0`) changed nothing in this OpenROAD build: 62 delay buffers with and
without it.

Changes that followed
---------------------

* Extraction runs in a session of its own (flow/extract.tcl), which writes the SPEF for each
  corner and reads it back. The ECO stage reads those files and never extracts, so the
  database it writes keeps the router's patches.
* The tree stage takes out the delay-chain buffers that lead only to SRAM clock pins (38 of
  them), so the SRAMs are clocked ahead of their registers. This was decided on the view
  without wires. It costs the SRAM inputs setup, where they have about 5 ns to spare, and
  gives the SRAM read paths time; run 011 shows its effect with wires counted.
* The ECO stage takes decap out and back in around its repair, repairs slew and capacitance
  with the test controls free, and then setup and hold.
* The database of this run was written with `ECO_REPAIR=0` for the whole sign-off run.
