Scan record
===========

Every flop of the block is a scan flop. The flow swaps each sg13g2_dfrbp for
its sg13g2_sdfrbp twin after the floorplan (``flow/scan_swap.tcl``), with SCE
on scan_en, and stitches the 7,364 flops into 40 chains after global
placement (``flow/scan_stitch.tcl``), on the ports scan_in[39:0] and
scan_out[39:0] that the RTL already has. A chain holds at most 300 flops and
stays within one lane or within the shared logic, and within one clock
domain, so a failing chain points to one lane and no lockup latch is needed.

Chains
------

The stitching first gives each group (a lane or the shared logic, in one
clock) enough chains for the length limit and then shares the remaining clk
ports out by size, so the lane chains come out at 194 or 195 flops. The pclk
and tck flops of the shared logic take one chain each, on the last two port
pairs, because the scan port constraints time those two pairs against pclk
and tck. Within a group the flops are cut into slices from south to north,
one a chain, and each slice is ordered in 20 um bands of rows, alternating
east and west, to keep the scan wires short.

A synchronizer's first stage is always followed in its chain by its own
second stage, so that its output still drives nothing but that flop. The
stitching keeps seven such pairs: the five ``acr_sync`` instances and the two
reset synchronizers.

The stitching writes the chain list ``scan_chains.txt`` beside the stage
databases, one line a chain: port, group, clock, length, first flop and last
flop. The list belongs with the netlist at hand-off, and ``make views`` copies
it among the views as ``acr_top_scan_chains.txt`` (Integration notes, section
Modes). The tables below are those of the run 023 database (commit
``8d86426``, from a clean clone). In run 023 the two SRAMs of a row stand
3.36 um apart instead of 0.96 um, which changes the placement, so most chains
start and end at other flops than in run 022. The groups, ports and chain
lengths are the same. The tables
are written from the list by ``scripts/scan_report.py`` and can be redone for
a new run with
``python3 scripts/scan_report.py STAGE_DIR/scan_chains.txt --update doc/scan.rst``.

.. begin of the tables written by scripts/scan_report.py

Written by ``python3 scripts/scan_report.py build/acr/lanes3/scan_chains.txt``.

.. list-table:: Chains by group
   :header-rows: 1
   :widths: 10 8 12 8 8 12

   * - Group
     - Clock
     - Scan ports
     - Chains
     - Flops
     - Flops per chain
   * - lane0
     - clk
     - 0 to 11
     - 12
     - 2,330
     - 194 to 195
   * - lane1
     - clk
     - 12 to 23
     - 12
     - 2,330
     - 194 to 195
   * - lane2
     - clk
     - 24 to 35
     - 12
     - 2,330
     - 194 to 195
   * - shared
     - clk
     - 36 to 37
     - 2
     - 228
     - 114
   * - shared
     - pclk
     - 38
     - 1
     - 84
     - 84
   * - shared
     - tck
     - 39
     - 1
     - 62
     - 62
   * - all
     -
     - 0 to 39
     - 40
     - 7,364
     - 62 to 195

.. list-table:: Chain list
   :header-rows: 1
   :widths: 6 7 6 6 40 40

   * - Chain
     - Group
     - Clock
     - Flops
     - First flop (at scan_in)
     - Last flop (at scan_out)
   * - 0
     - lane0
     - clk
     - 195
     - ``g_lane[0].u_lane/u_regs/reg_rdata[5]$_DFF_PN0_``
     - ``g_lane[0].u_lane/u_trk2/lock_counter[0]$_DFFE_PN0P_``
   * - 1
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_comb/delay_active[6]$_DFFE_PN0P_``
     - ``g_lane[0].u_lane/u_comb/fill_2[4]$_DFFE_PN0P_``
   * - 2
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_trk0/phase[15]$_DFFE_PN0P_``
     - ``g_lane[0].u_lane/u_ld2_odd/rdata[31]$_DFF_PN0_``
   * - 3
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_trk0/phase[20]$_DFFE_PN0P_``
     - ``g_lane[0].u_lane/u_cmac/full_re[12]$_DFF_PN0_``
   * - 4
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_bist/_679_``
     - ``g_lane[0].u_lane/u_trk0/integrator[16]$_DFFE_PN0P_``
   * - 5
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_comb/stage3_i[4]$_DFF_PN0_``
     - ``g_lane[0].u_lane/u_comb/eq_i[11]$_DFFE_PN0P_``
   * - 6
     - lane0
     - clk
     - 195
     - ``g_lane[0].u_lane/u_seq/sample_i[4]$_DFF_PN0_``
     - ``g_lane[0].u_lane/u_comb/eq_q[3]$_DFFE_PN0P_``
   * - 7
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_seq/sample_i[0]$_DFF_PN0_``
     - ``g_lane[0].u_lane/u_cmac/sum_im[5]$_DFF_PN0_``
   * - 8
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_trk2/phase[19]$_DFFE_PN0P_``
     - ``g_lane[0].u_lane/u_trk1/phase[17]$_DFFE_PN0P_``
   * - 9
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_cmac/single_b_q[5]$_DFF_PN0_``
     - ``g_lane[0].u_lane/u_ld1_odd/rdata[31]$_DFF_PN0_``
   * - 10
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_trk0/u_sine/phasor_i[5]$_DFFE_PN1P_``
     - ``g_lane[0].u_lane/u_trk0/state_q[1]$_DFFE_PN0P_``
   * - 11
     - lane0
     - clk
     - 194
     - ``g_lane[0].u_lane/u_comb/comb_hold_q[9]$_DFFE_PN0P_``
     - ``g_lane[0].u_lane/u_comb/comb_hold_q[17]$_DFFE_PN0P_``
   * - 12
     - lane1
     - clk
     - 195
     - ``g_lane[1].u_lane/u_trk2/multiplied_i[5]$_DFFE_PN1P_``
     - ``g_lane[1].u_lane/u_trk1/carrier_q[0]$_DFFE_PN0P_``
   * - 13
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_trk1/phase[20]$_DFFE_PN0P_``
     - ``g_lane[1].u_lane/u_trk0/carrier_q[14]$_DFFE_PN0P_``
   * - 14
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_trk1/phase[15]$_DFFE_PN0P_``
     - ``g_lane[1].u_lane/u_cmac/carry_im[8]$_DFF_PN0_``
   * - 15
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_trk1/phase[14]$_DFFE_PN0P_``
     - ``g_lane[1].u_lane/u_cmac/carry_im[6]$_DFF_PN0_``
   * - 16
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_trk2/lock_counter[7]$_DFFE_PN0P_``
     - ``g_lane[1].u_lane/u_trk2/phase[23]$_DFFE_PN0P_``
   * - 17
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_comb/eq_i[14]$_DFFE_PN0P_``
     - ``g_lane[1].u_lane/u_bist/bist_addr[8]$_DFFE_PN0P_``
   * - 18
     - lane1
     - clk
     - 195
     - ``g_lane[1].u_lane/u_seq/sample_q[5]$_DFF_PN0_``
     - ``g_lane[1].u_lane/u_comb/eq_i[4]$_DFFE_PN0P_``
   * - 19
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_seq/sample_q[0]$_DFF_PN0_``
     - ``g_lane[1].u_lane/u_trk2/integrator[17]$_DFFE_PN0P_``
   * - 20
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_comb/eq_q[2]$_DFFE_PN0P_``
     - ``g_lane[1].u_lane/u_trk2/integrator[19]$_DFFE_PN0P_``
   * - 21
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_comb/eq_i[7]$_DFFE_PN0P_``
     - ``g_lane[1].u_lane/u_regs/frequency[45]$_DFFE_PN0P_``
   * - 22
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_ld1_odd/rdata[31]$_DFF_PN0_``
     - ``g_lane[1].u_lane/u_comb/error_i[6]$_DFFE_PN0P_``
   * - 23
     - lane1
     - clk
     - 194
     - ``g_lane[1].u_lane/u_seq/sample_i[3]$_DFF_PN0_``
     - ``g_lane[1].u_lane/u_comb/state_2i[4]$_DFFE_PN0P_``
   * - 24
     - lane2
     - clk
     - 195
     - ``g_lane[2].u_lane/u_cmac/carry_im[25]$_DFF_PN0_``
     - ``g_lane[2].u_lane/u_comb/previous_q[17]$_DFFE_PN0P_``
   * - 25
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_trk2/multiplied_q[1]$_DFFE_PN0P_``
     - ``g_lane[2].u_lane/u_cmac/double_b_q[7]$_DFF_PN0_``
   * - 26
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_seq/token[12]$_DFF_PN0_``
     - ``g_lane[2].u_lane/u_comb/tap_i[17]$_DFFE_PN0P_``
   * - 27
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_trk0/multiplied_i[10]$_DFFE_PN1P_``
     - ``g_lane[2].u_lane/u_trk0/u_sine/phasor_i[7]$_DFFE_PN1P_``
   * - 28
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_comb/previous_i[0]$_DFFE_PN0P_``
     - ``g_lane[2].u_lane/u_trk1/phase[0]$_DFFE_PN0P_``
   * - 29
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_comb/eq_q[11]$_DFFE_PN0P_``
     - ``g_lane[2].u_lane/u_comb/stage3_q[6]$_DFF_PN0_``
   * - 30
     - lane2
     - clk
     - 195
     - ``g_lane[2].u_lane/u_seq/sample_q[0]$_DFF_PN0_``
     - ``g_lane[2].u_lane/u_regs/gain_i[33]$_DFFE_PN0P_``
   * - 31
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_comb/eq_i[0]$_DFFE_PN0P_``
     - ``g_lane[2].u_lane/u_trk0/phase[14]$_DFFE_PN0P_``
   * - 32
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_comb/stage3_i[10]$_DFF_PN0_``
     - ``g_lane[2].u_lane/u_seq/sample_i[7]$_DFF_PN0_``
   * - 33
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_ld1_odd/rdata[31]$_DFF_PN0_``
     - ``g_lane[2].u_lane/u_comb/error_i[12]$_DFFE_PN0P_``
   * - 34
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_trk0/state_i[11]$_DFFE_PN0P_``
     - ``g_lane[2].u_lane/u_trk0/step[3]$_DFF_PN0_``
   * - 35
     - lane2
     - clk
     - 194
     - ``g_lane[2].u_lane/u_comb/step[1]$_DFF_PN0_``
     - ``g_lane[2].u_lane/u_regs/reg_rdata[19]$_DFF_PN0_``
   * - 36
     - shared
     - clk
     - 114
     - ``u_regs/scratch[29]$_DFFE_PN0P_``
     - ``u_bridge/armed$_DFFE_PN0P_``
   * - 37
     - shared
     - clk
     - 114
     - ``u_regs/reg_rdata[3]$_DFF_PN0_``
     - ``u_rst_core/sync_stage2$_DFF_PN0_``
   * - 38
     - shared
     - pclk
     - 84
     - ``u_apb/req_addr[9]$_DFFE_PN0P_``
     - ``u_apb/u_ready_sync/q$_DFF_PN0_``
   * - 39
     - shared
     - tck
     - 62
     - ``u_tap/dr_shift[24]$_DFFE_PN0P_``
     - ``u_tap/tdo$_DFF_PN0_``

.. end of the tables written by scripts/scan_report.py

Shift mode
----------

The tester enters shift with the values below and keeps them for the whole
load and unload.

.. list-table::
   :header-rows: 1

   * - Port
     - Value in shift
     - Reason
   * - scan_mode
     - 1
     - The reset pins reach the flops directly, bypassing the two reset
       synchronizers and the reset of the APB slave's held data.
   * - scan_en
     - 1
     - Every flop takes SCD, and the three lane clock gates pass the clock
       through their SCE pin.
   * - rst_n, preset_n, trst_n
     - 1
     - Held released, since in scan_mode they clear the flops directly.
   * - clk, pclk, tck
     - 25 MHz (40 ns)
     - Driven by the tester. The three domains may be pulsed together or one
       at a time.
   * - scan_in[n]
     - shift data
     - Valid by the falling edge before the rising edge that shifts it in
       (20 ns input budget).
   * - scan_out[n]
     - shift data
     - Valid within 20 ns of the rising edge, sampled before the next one.
   * - other inputs
     - any
     - No flop takes D while scan_en is 1.

The shift constraints (``constraints/shift.sdc``) set the same case values,
40 ns on all three clocks and half the period for every port. The longest
chain takes 195 shifts to load, 7.8 us at 25 MHz.

Note that the lane chains run through flops behind the lane clock gate and
flops on the plain clk tree. Both are clk, and shift hold between them is
timed in the shift mode of the sign-off (see the tapeout checklist).

Shift simulation on the final netlist
-------------------------------------

``make scan-shift`` (``scripts/scan_shift.py`` with ``tb/netlist_scan.sv``)
writes the netlist of the final database and simulates it in Icarus in the
shift mode above, with scan_mode and scan_en at 1 and the resets released.
Each chain gets a header of six ones and its own number framed by zeros,
followed by the pattern 0011. All three clocks are first pulsed together
until every header has come out, then each clock alone for eight shifts, so
that a chain that mixed domains would lose its order, then all three again.
For every shift, scan_out and the first and last flop of each chain are
compared with a model of the chain as the list gives it. The header must
appear after exactly the listed length, and every flop of the netlist but
the spares must be on a listed chain. The check compares the length, the
first and the last flop of each chain, not the order of the flops in between.

.. list-table::
   :header-rows: 1

   * - Database
     - Command
     - Result
   * - run 023 (commit ``8d86426``, from a clean clone)
     - ``make netlist-checks``, the own checks of ``make signoff`` on its
       final database
     - 40 of 40 chains passed, 7364 of 7364 flops shifted, 440 shifts at
       25 MHz
   * - the same database, the scan part of that target
     - ``python3 scripts/scan_shift.py --odb build/acr/lanes3/final.odb
       --chains build/acr/lanes3/scan_chains.txt --chain-count 40 --work
       build/checks/scan_shift --lanes 3``
     - the same line
   * - ECO 1, run 026 (commit ``ff050c2``, 96 spares joined)
     - ``make eco1-checks``: ``make netlist-checks`` with the ECO's
       database, chain list and joined spares (CHECK_JOINED)
     - 40 of 40 chains passed, 7382 of 7382 flops shifted (the 7,364 of
       release 1.1 and 18 joined spare flops), 450 shifts at 25 MHz
   * - ECO 1, run 027 (commit ``79e6753``, 114 spares joined)
     - the same target
     - 40 of 40 chains passed, 7382 of 7382 flops shifted, 450 shifts at
       25 MHz
   * - ECO 1, run 028 (commit ``df5ba81``, release 1.2, in ``make signoff``)
     - the same target
     - 40 of 40 chains passed, 7382 of 7382 flops shifted, 450 shifts at
       25 MHz
   * - ECO 1, run 029 (commit ``3e5e312``, release 1.2, in ``make signoff``)
     - the same target
     - 40 of 40 chains passed, 7382 of 7382 flops shifted, 450 shifts at
       25 MHz

In ECO 1 the new registers of each lane are stitched into chain 1, 21 or 35
of that lane, which grow from 194 to 200 flops, within the limit of 300 and
on the clk domain (doc/eco1.rst). No flop is left unscanned.

The bad inputs of ``make scan-shift-demo`` were run on the same database by
``make netlist-checks-demo`` in the own checks of run 023:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - chain 17 cut: SCD of its first flop
       (``g_lane[1].u_lane/u_comb/eq_i[14]$_DFFE_PN0P_``) tied to 0
     - ``FAIL  chain 17 lane1 clk: header never reached scan_out``, 39 of 40
       chains passed
   * - the chain list with chain 5 one flop longer than stitched
     - ``FAIL  chain  5 lane0 clk: 194 flops, the list says 195`` and
       ``FAIL  the chains list 7365 flops, the netlist has 7364 besides the
       spares``

The simulation is zero delay, so it shows that the chains are connected as
listed and shift in this mode. Shift timing is the sign-off's.

What scan does not cover
------------------------

No test patterns have been generated for the block yet, so there is no fault
coverage figure. The shift check above shows only that every chain loads and
unloads. The logic below cannot be reached by scan patterns, or needs care
when they are made.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Logic
     - Why scan misses it
     - Tested instead by
   * - The arrays of the 12 line-delay macros
     - A macro has no scan cells and is a black box to scan.
     - Memory BIST, March C- at 117.93 MHz on every macro (Memory BIST
       record).
   * - The macros' read path, A_DOUT into the 384 capture registers
       (``rdata`` of each ``acr_sram``)
     - The capture registers are on chains, but what they capture comes out
       of the macro.
     - Memory BIST, which compares every read word in these registers.
   * - The functional port inputs of the macros (A_MEN, A_WEN, A_REN,
       A_ADDR, A_DIN) and the logic from the comb's last flops to them,
       among it the write-data select of line delay 2
     - No flop observes a macro input.
     - Nothing in production test yet. BIST drives the A_BIST port, so these
       pins are only exercised in operation and in the gate level
       simulations of the sign-off.
   * - The three lane clock gates (sg13g2_slgcp_1)
     - The gate's latch is not a scan cell. In shift SCE holds it open, which
       the shift check shows, but its enable (a frame in flight, the BIST
       clear, a DELAY write or the core reset) only acts in capture.
     - Patterns that capture into the gated tracker and comb flops can test
       the enable. Until then, the testbench and the gate level simulations.
   * - The reset synchronizers (``u_rst_core``, ``u_rst_apb``) and the
       scan_mode selects behind them and in ``acr_apb_slave``
     - In scan_mode the selects pass the reset pins, so the synchronized
       release never reaches a flop. The synchronizer flops are on chains
       and shift, but their output is not observed.
     - The reset runs of the testbench and the gate level simulations, all
       with scan_mode at 0. The scan_mode arm is exercised only by the shift
       check, which holds scan_mode at 1 and needs every flop out of reset
       to shift.
   * - The first stages of the five ``acr_sync`` synchronizers, and the
       registers that copy held data from another domain (``u_bridge``
       address and data, ``u_apb`` read data, ``u_tap`` result)
     - They are on chains, but in capture they take a signal launched in
       another clock domain, which the crossing constraints bound for setup
       only. Patterns must pulse one domain per capture, or treat these
       captures as unknown.
     - The APB and BIST handshakes of the testbench, and the crossings check
       of the sign-off.
   * - 156 spare groups (sg13g2_sdfrbpq_1 and 11 gates each)
     - Their inputs are tied low and the spare flops are on no chain.
     - Nothing, since they do no work. An ECO that uses a spare flop must
       also stitch it into a chain and update the chain list.
   * - Tie cells, most of them on the macros' A_BM, A_BIST_BM and A_DLY pins
     - A constant output cannot be made to change.
     - Nothing needed. BIST runs with the masks and A_DLY at these values.

The two scan items that the sign-off of run 012 left open pass from run 015
on, and again in the sign-off step of run 023 (``signoff run
signoff/acr.toml -j 6 --record --out build/signoff/acr`` within its ``make
signoff``, see the tapeout checklist). Every scan port has a buffer at its
pin (electrical, port_buffers), and no net breaks the antenna rule (antenna,
0 nets), since the ECO repeats antenna repair after its route.
