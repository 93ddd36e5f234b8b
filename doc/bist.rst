Memory BIST record
==================

Each lane has one BIST engine (``acr_bist_engine``) in its channel. It tests
the lane's four 512 x 32 line-delay macros at once through their A_BIST port,
at the core clock of 117.93 MHz. The shared controller (``acr_bist_ctrl``)
starts every lane together when the TAP raises its request, waits until all
of them have finished and holds one fail bit per macro for the TAP and for
the APB BIST register.

Macro m of lane k is numbered 4k + m, with m = 0 for line delay 1 even, 1 for
line delay 1 odd, 2 for line delay 2 even and 3 for line delay 2 odd, as in
the interface specification (section Register map).

Algorithm
---------

The engine runs March C- with solid data backgrounds, one operation a cycle
on all four macros of the lane:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations on each word
     - Data written
     - Data expected
     - Cycles
   * - 0
     - 0 to 511
     - write
     - 32'h0000_0000
     -
     - 512
   * - 1
     - 0 to 511
     - read, write
     - 32'hFFFF_FFFF
     - 32'h0000_0000
     - 1,024
   * - 2
     - 0 to 511
     - read, write
     - 32'h0000_0000
     - 32'hFFFF_FFFF
     - 1,024
   * - 3
     - 511 to 0
     - read, write
     - 32'hFFFF_FFFF
     - 32'h0000_0000
     - 1,024
   * - 4
     - 511 to 0
     - read, write
     - 32'h0000_0000
     - 32'hFFFF_FFFF
     - 1,024
   * - 5
     - 0 to 511
     - read
     -
     - 32'h0000_0000
     - 512

The read and the write of an element go to the same word in two consecutive
cycles, and then the address moves on. A_BIST_BM is tied to all ones, as is
A_BM on the functional port, so every write writes the whole word. Each macro
thus gets 5,120 operations (2,560 writes and 2,560 reads) in 5,120 cycles,
43.4 us at 8.4796 ns.

A read word reaches the comparator through the same capture register
(``rdata`` of ``acr_sram``) that the lane uses in operation. The macro returns
the word two cycles after the engine drives the read, so the read flag and the
expected background follow it down a two-stage pipeline. Every one of the 32
bits is compared, and any difference sets the macro's fail bit, which stays
set until the next start. The engine clears its fail bits at a start, and the
controller loads all twelve once every lane has finished.

Handover and run length
-----------------------

The macro forbids any access in the cycle before and after A_BIST_EN changes,
so the engine wraps the march in the handover of the specification (section
Memory BIST). Counted in clk edges after the TCK edge that leaves Update-DR
with START = 1, and with no frame in flight, a run goes as follows (derived
from the RTL of ``acr_tap``, ``acr_sync``, ``acr_bist_ctrl`` and
``acr_bist_engine``):

.. list-table::
   :header-rows: 1

   * - clk edge
     - Event
   * - 1, 2
     - the request passes the two-flop synchronizer (one edge later if it
       resolves late)
   * - 3
     - the controller pulses start to every lane
   * - 4
     - each engine stops its lane (STATUS.STOPPED)
   * - 5
     - no frame token is active, so the handover begins (with a frame in
       flight it waits up to 17 cycles more)
   * - 7
     - A_BIST_EN rises, after two cycles without access
   * - 9 to 5,128
     - the 5,120 operations of the march, after two more idle cycles
   * - 5,131
     - A_BIST_EN falls, two idle cycles after the last operation
   * - 5,133
     - clear pulse, two idle cycles later: comb weights zeroed, both line
       delays marked empty
   * - 5,134
     - the lanes run again and each engine signals done
   * - 5,135
     - the controller raises done with the twelve fail bits held

A run therefore takes 5,135 clk cycles (43.5 us) from the TCK edge to done,
or 5,136 when the synchronizer takes the extra edge, which is the figure the
interface specification (section TAP) gives. All twelve macros are tested in
this one run, so the run length for the block equals that of one macro plus
the handover. On the TCK side, done passes two flops and the result is copied
into MBIST_STATUS at the third rising TCK edge, which also drops the request.

A core reset clears done and the fail bits at once, while a done edge may
already be in the TAP's synchronizer. The TAP therefore also keeps a
core-ready status of its own, which rst_n clears at once and which rises two
TCK edges after the core's reset is released, as the APB slave does. A done
edge seen while that status is low gives no result: the request stays, VALID
stays 0, and the host shifts START = 0 before the next start. The copy can
thus never take the cleared fail bits as a pass.

The testbench confirms the count. Its bist_status run starts six BIST runs
from idle lanes and offers every lane a sample at every edge until it takes
one, and the sign-off step of run 023 (``signoff run signoff/acr.toml -j 6
--record --out build/signoff/acr`` within its ``make signoff``) logged for all
six:

.. code-block:: text

   check BIST after rst_n 5 cycles after the request: all lanes took their first sample 5134 cycles after the request

The first sample is taken at clk edge 5,134, where the table above has the
lanes running again, and all three lanes take it at the same edge.

Starting and reading through the TAP
------------------------------------

The TAP has a 4-bit instruction register. Capture-IR loads 0b0101, and
Test-Logic-Reset selects IDCODE. Registers shift LSB first.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Length
     - Capture
     - Update-DR
   * - 0b0001
     - IDCODE
     - 32
     - 32'h10AC_5001
     - nothing
   * - 0b1000
     - MBIST_CTRL
     - 1
     - the request level
     - START = 1 raises the request and clears the result if the request
       and done (as seen in tck) are both low. START = 0 drops the request,
       which stops a run.
   * - 0b1001
     - MBIST_STATUS
     - 20
     - the fields below
     - nothing
   * - any other
     - BYPASS
     - 1
     - 0
     - nothing

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - VALID
     - the result of the latest start has arrived
   * - 1
     - PENDING
     - the request is high
   * - 2
     - FAIL
     - any fail bit is set
   * - 3
     -
     - zero
   * - 15:4
     - fail bits
     - bit 4 + 4k + m for macro m of lane k
   * - 19:16
     -
     - zero at three lanes

The same fail bits appear in the APB BIST register (0x008) at bit 16 + 4k + m,
beside BUSY (bit 0), DONE (bit 1), ABORTED (bit 2) and FAIL (bit 3).

Starting from Run-Test/Idle, the host runs the sequence below. TMS is listed
per rising TCK edge, and TDI gives the bits shifted in, LSB first.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS
     - TDI
     - Result
   * - Load MBIST_CTRL
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 1 (0b1000)
     - TDO shows 1 0 1 0 (0b0101) while shifting
   * - Set START
     - 1 0 0, 1, 1 0
     - 1
     - the request rises at the last edge, which leaves Update-DR, and TDO
       shows the old request level (0)
   * - Load MBIST_STATUS
     - 1 1 0 0, 0 0 0 1, 1 0
     - 1 0 0 1 (0b1001)
     -
   * - Wait in Run-Test/Idle
     - 0 for about 880 edges
     -
     - 5,136 clk cycles are 43.6 us, 872 TCK periods at 20 MHz, and the
       result needs three more TCK edges
   * - Read MBIST_STATUS
     - 1 0 0, 0 x 19 then 1, 1 0
     - 20 zeros
     - 20 bits on TDO, LSB first, repeated while VALID is 0

A run that passed reads 20'h00001 (VALID alone). A run that found lane 1
macro 2 failing reads 20'h00405 (VALID, FAIL and bit 10). After VALID the TAP
has already dropped the request, so the next start needs no START = 0 first.
Note that START = 1 is ignored for a few TCK edges after VALID, until the
core's done has fallen as seen in tck. The host need not keep TCK running
while it waits, because the result is copied at the first TCK edges after
done.

A run can be stopped by Update-DR with START = 0 or by trst_n. The engines
finish their current operation and go through the handover back, the lanes
resume with their comb weights cleared and line delays empty, VALID never
rises, and the APB BIST register reads ABORTED with the fail bits of the
operations made. An rst_n ends a run without a result and leaves PENDING at
1, so the host must drop the request with START = 0 before the next start
(interface specification, section TAP).

Run on the final netlist
------------------------

``make bist-netlist`` (``scripts/netlist_bist.py``) writes the netlist of the
final database and simulates it in Icarus with the kit's cell models and its
behavioural model of the macro, with the bench ``tb/netlist_top.sv``. The
bench releases the three resets, reads IDCODE, checks that MBIST_STATUS reads
zero, sets START, loads MBIST_STATUS, waits 4,680 clk periods and then polls
MBIST_STATUS until VALID, and finally reads the APB BIST register. The check
requires IDCODE 32'h10AC5001, VALID without PENDING, FAIL equal to the OR of
the fail bits, DONE in the BIST register and the same fail bits on both
paths, and it passes only if no macro fails.

.. list-table::
   :header-rows: 1

   * - Database
     - Command
     - Result
   * - run 023 (commit ``8d86426``, from a clean clone)
     - ``make netlist-checks``, the own checks of ``make signoff`` on its
       final database
     - 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after
       5330 clk cycles, BIST register 00000002
   * - the same database, the BIST part of that target
     - ``python3 scripts/netlist_bist.py --odb build/acr/lanes3/final.odb
       --work build/checks/bist_netlist --lanes 3``
     - the same line
   * - ECO 1, run 026 (commit ``ff050c2``)
     - ``make eco1-checks``: ``make netlist-checks`` with the ECO's
       database
     - 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after
       5330 clk cycles, BIST register 00000002
   * - ECO 1, run 027 (commit ``79e6753``)
     - the same target
     - 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after
       5330 clk cycles, BIST register 00000002
   * - ECO 1, run 028 (commit ``df5ba81``, release 1.2, in ``make signoff``)
     - the same target
     - 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after
       5330 clk cycles, BIST register 00000002
   * - ECO 1, run 029 (commit ``3e5e312``, release 1.2, in ``make signoff``)
     - the same target
     - 12 of 12 macros passed, IDCODE 10ac5001, MBIST_STATUS 00001 after
       5330 clk cycles, BIST register 00000002

The 5,330 cycles are counted from the last TCK step of the START scan to the
poll that saw VALID. A poll takes 25 TCK periods (147 clk cycles), so this
figure only bounds the run and does not measure it. The simulation is zero
delay: it shows the connectivity and function of the netlist, and timing of
the bist mode is left to the sign-off (see the tapeout checklist).

The sign-off's gate-level simulation also runs the testbench's bist and
bist_status runs on the final netlist, from three random starting states
and from all ones. In run 023 both pass from all four (gatesim,
final/test=bist and final/test=bist_status).

Planted faults
--------------

The netlist check is shown failing by ``make bist-netlist-demo``. It replaces
the macro model at run time with a copy whose output has one data bit stuck
at 0 in chosen macros, and requires exactly those macros to be reported
failing. Both cases were run on the run 023 database by ``make
netlist-checks-demo`` in the own checks of that run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Reported
     - MBIST_STATUS
     - BIST register
   * - bit 13 stuck at 0 in macro 6 (lane 1, line delay 2 even)
     - failing macros: 6, 11 of 12 passed
     - 00405
     - 0040000a
   * - bit 31 stuck at 0 in macros 0, 7 and 9 (three lanes and positions)
     - failing macros: 0 7 9, 9 of 12 passed
     - 02815
     - 0281000a

A stuck-at-0 output bit can only be seen by a read that expects ones, in
elements 2 and 4, so these runs show the compare and reporting path of every
lane and position. They do not show the march catching address decoder or
coupling faults, which no model here can plant.

The top-level testbench plants no memory fault. Its bist and bist_status runs
start BIST in mid-traffic, stop it with START = 0, trst_n and rst_n at
different points, hold TCK through a run and check that the lanes resume
together, and every run passes on all twelve macros. The fail path is
therefore only shown on the netlist, which is listed as a known weakness in
Verification (section Known weaknesses).

Not covered by BIST
-------------------

* The functional port of each macro (A_MEN, A_WEN, A_REN, A_ADDR, A_DIN) and
  the wires from the lane's SRAM control registers to it. BIST drives the
  A_BIST port, so these pins are only exercised in operation and in the gate
  level simulations of the sign-off.
* The bit mask, tied to all ones on both ports.
* Coupling between bits of one word, which solid backgrounds do not target,
  and data retention, since the march has no pause.

The A_BIST_EN slew of run 012 (1.024 ns against 1 ns at the slow corner)
passes from run 015 on. The fail bits' long nets to the shared BIST result
logic, whose Q pins drove up to 351.7 fF against 300 fF at the slow corner in
run 015, pass since global route puts repeaters on wires from 800 um. The
sign-off step of run 023 finds no electrical miss (electrical, 28 of 28
items). Its largest load at the slow corner is 279.2 fF against 300 fF on a
comb flop, and its worst slew of any pin is 0.5007 ns against 0.5952 ns, at
A_BIST_ADDR[5] of lane 1's line delay 1 even macro. In run 020 the own
strict antenna check failed at A_BIST_ADDR[3] of lane 1's line delay 2 even
macro, whose diode was legalized 42 um from the pin, with two gates at a
ratio of 251.2 on Metal4 against the check's 220. From run 022 on, global
route places each SRAM input's diode on the free row sites nearest its pin
(design review DR-35), and the check passes. In run 023 its worst gate is at
215.0 in lane 2's line delay 1 odd macro (tapeout checklist).
