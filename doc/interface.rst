gmunden-acr interface specification
===================================

This document gives what is seen at the ports and registers of ``acr_top``,
fully enough to verify the block from. The arithmetic behind the sample
values is in the gmunden-acr specification (sections Lane datapath and Frame
schedule). The block is built in two configurations from the same RTL, and
they differ only in the figures given under Configurations.

Parameters
----------

acr_top has three parameters. The sources of each configuration set their
defaults to that configuration's values.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Release 1.3
     - acr4
     - Meaning
   * - LANES
     - 3
     - 4
     - number of lanes, 3 or 4
   * - SCAN_CHAINS
     - 40
     - 52
     - number of scan chains (C)
   * - IDCODE
     - 32'h10AC_5001
     - 32'h10AC_4001
     - value of the TAP's IDCODE register (section TAP)

Configurations
~~~~~~~~~~~~~~

Release 1.3 is the released block with three lanes (flow variant lanes3).
Its RTL is release 1.1's with ECO 1's change (STATUS.LOST_k) and two mends,
the comb's sign step at the rail and the BIST result under rst_n, and it is
laid out anew. The derivative acr4 has four lanes (flow variant lanes4). It is
built from the RTL of release 1.3 with only the parameter defaults above
changed. Every register,
field, timing and rule in this document applies to both configurations, and
the figures that follow from the lane count are listed below. ID reads the
same in both, so software tells them apart by CONFIG.LANES or by the part
number in IDCODE.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - acr4
   * - CONFIG (0x004)
     - 0x0000_2803 (SCAN_CHAINS 0x28, LANES 3)
     - 0x0000_3404 (SCAN_CHAINS 0x34, LANES 4)
   * - fe_valid, eq_valid
     - [2:0]
     - [3:0]
   * - fe_i, fe_q, eq_i, eq_q
     - [47:0]
     - [63:0]
   * - scan_in, scan_out
     - [39:0]
     - [51:0]
   * - Lane slices
     - 0x100 to 0x300 (lanes 0 to 2)
     - 0x100 to 0x400 (lanes 0 to 3)
   * - Unmapped slices (PSLVERR)
     - 0x400 to 0xF00
     - 0x500 to 0xF00
   * - Line-delay macros, one BIST fail bit each
     - 12
     - 16
   * - Scan ports of the lane chains
     - 0 to 35
     - 0 to 47
   * - Scan ports of the shared clk chains
     - 36, 37
     - 48, 49
   * - Scan port of the pclk chain
     - 38
     - 50
   * - Scan port of the tck chain
     - 39
     - 51

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 117.93 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - fe_valid
     - in
     - LANES
     - clk
     - sample valid, bit k for lane k
   * - fe_i, fe_q
     - in
     - 16 x LANES
     - clk
     - sample I and Q, bits 16k+15:16k for lane k, two's complement
   * - eq_valid
     - out
     - LANES
     - clk
     - cleaned sample valid
   * - eq_i, eq_q
     - out
     - 16 x LANES
     - clk
     - cleaned sample e, same lane order
   * - pclk
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - preset_n
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid while apb_pready is high
   * - apb_pready, apb_pslverr
     - out
     - 1
     - pclk
     - APB3 completion and error
   * - tck
     - in
     - 1
     -
     - TAP clock, 20 MHz
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - tap_tms, tap_tdi
     - in
     - 1
     - tck
     - IEEE 1149.1 TMS and TDI
   * - tap_tdo
     - out
     - 1
     - tck
     - TDO from a rising-edge register
   * - scan_en, scan_mode
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in operation
   * - scan_in
     - in
     - SCAN_CHAINS
     -
     - scan chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS
     -
     - scan chain outputs, low in the RTL until chains are stitched

Sample ports
------------

There is no ready signal. The front end sends at most one sample per lane
every 11 cycles. A lane accepts the sample on fe_valid when it is running
and at least 11 cycles have passed since its last accepted sample (or none
has been accepted since reset). A valid that comes sooner is dropped and sets
the lane's sticky STATUS.OVERRUN. While a lane is stopped for BIST, fe_valid
is ignored without a flag, and while rst_n is low it is ignored on every lane.

Each accepted sample produces exactly one output: eq_valid is high for one
cycle four cycles after fe_valid (fe_valid high at rising edge k, eq_valid
high after rising edge k + 4), with the cleaned sample on eq_i and eq_q.
eq_i and eq_q hold their value between outputs. The latency does not depend
on the lane, the register settings or the sample spacing. Lanes are
independent, and one lane's samples never change another lane's outputs.

The output value of a sequence of accepted samples does not depend on their
spacing (11 cycles or more), only on their order, the register settings and
the events listed under Shared resources.

APB3
----

The slave follows APB3. Every access has at least one wait state: the
request crosses to the core clock and back, which takes about 6 pclk cycles.
An access takes at most 10 wait states while clk is faster than twice pclk.
A back-to-back access also waits for the previous acknowledge to fall.
apb_pslverr is high, with apb_pready, when:

* the address is not mapped (an unlisted offset, or a slice above LANES), or
* the core is in reset, or was reset while the access was pending.

A write with PSLVERR has no effect, and a read with PSLVERR returns zero. A
write to a read-only register is ignored without an error. Addresses are
byte addresses of 32-bit registers; bits 1:0 are ignored. The request to the
core is raised in the setup phase, and an error completion comes in the
access phase after at least one wait state.

Register map
------------

Bits 11:8 of the address select the slice: 0 the shared slice, 1 + k lane k
for k from 0 to LANES - 1. The slices above LANES are not mapped.
Every register resets to the value given when rst_n is asserted, and keeps
its value through preset_n and trst_n.

Shared slice (0x000)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4143_5201
     - block identifier
   * - 0x04
     - CONFIG
     - RO
     - constant
     - 3:0 LANES, 15:8 SCAN_CHAINS, other bits zero
   * - 0x08
     - BIST
     - RO
     - 0
     - 0 BUSY, 1 DONE (last run completed the whole march), 2 ABORTED (last
       run was stopped), 3 FAIL (any macro failed in the last run), 31:16
       fail bits, one a macro (table below). DONE and ABORTED exclude each
       other, and both read 0 while BUSY is 1. After a stop the fail bits
       hold the operations made.
   * - 0x0C
     - SCRATCH
     - RW
     - 0
     - 31:0 free for software

Macro m of a lane is 0 line delay 1 even, 1 line delay 1 odd, 2 line delay 2
even, 3 line delay 2 odd. Macro m of lane k is macro 4k + m of the block, and
its fail bit is bit 16 + 4k + m of BIST and bit 4 + 4k + m of the TAP's
MBIST_STATUS. Each lane thus has four adjacent fail bits, with macro m at the
lane's bit m:

.. list-table::
   :header-rows: 1

   * - Lane
     - BIST bits
     - MBIST_STATUS bits
   * - 0
     - 19:16
     - 7:4
   * - 1
     - 23:20
     - 11:8
   * - 2
     - 27:24
     - 15:12
   * - 3 (acr4 only)
     - 31:28
     - 19:16

In release 1.3 the bits of lane 3 read zero. For example, a run on acr4 that
completes with only macro 2 of lane 3 (line delay 2 even) failing leaves BIST
at 0x4000_000A (DONE, FAIL and bit 30) and MBIST_STATUS at 20'h40005 (VALID,
FAIL and bit 18).

Lane slice (0x100 + 0x100 k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - 2:0 TRK_EN (tracker k enabled), 3 COMB_EN
   * - 0x04
     - STATUS
     - RO, W1C
     - 0
     - 2:0 LOCK of tracker k (RO), 4 STOPPED (lane stopped for BIST, RO),
       8 OVERRUN (sticky, write 1 to clear), 14:12 LOST_k of tracker k
       (sticky, write 1 to clear, see STATUS.LOST_k)
   * - 0x08
     - DELAY
     - RW
     - 2725
     - 11:0 D in quarter samples. A write is clamped to 8 to 4088 and reads
       back clamped. It takes effect at the next frame, which finds both line
       delays empty.
   * - 0x0C
     - STEP
     - RW
     - 0x0C0C
     - 3:0 MU_A, 11:8 MU_W, LMS step shifts
   * - 0x10
     - LOCK_THR
     - RW
     - 0x0400
     - 16:0 threshold on the filtered phase error
   * - 0x14
     - LOCK_AMP
     - RW
     - 0x0100
     - 15:0 AMP_MIN, least amplitude component for lock
   * - 0x18
     - LOCK_CNT
     - RW
     - 64
     - 7:0 samples the lock conditions must hold
   * - 0x20 + 0x10 k
     - FREQ_k
     - RW
     - 0
     - 23:0 nominal frequency word of tracker k, 2^24 is one cycle per sample
   * - 0x24 + 0x10 k
     - GAIN_k
     - RW
     - 0
     - 15:0 KP_k, 31:16 KI_k, signed
   * - 0x28 + 0x10 k
     - AMP_k
     - RO
     - 0
     - 15:0 hi16(a_k) I, 31:16 hi16(a_k) Q
   * - 0x2C + 0x10 k
     - PERR_k
     - RO
     - 0
     - 16:0 filtered phase error pf_k
   * - 0x50
     - W1
     - RO
     - 0
     - 15:0 hi16(w_1) I, 31:16 hi16(w_1) Q
   * - 0x54
     - W2
     - RO
     - 0
     - 15:0 hi16(w_2) I, 31:16 hi16(w_2) Q
   * - 0x58
     - FILL
     - RO
     - 0
     - 10:0 samples in line delay 1, 26:16 samples in line delay 2, since
       they were last marked empty (saturating at 1024)

k runs from 0 to 2 for the trackers. Unlisted offsets are not mapped. Fields
not listed read as zero and ignore writes. Signed fields read back
sign-extended to the field's width only, so FREQ_k bits 31:24 read zero.

STATUS.LOST_k
~~~~~~~~~~~~~

These bits came with ECO 1, in metal on release 1.1's spare cells (release
1.2), and are in the RTL of release 1.3 and acr4. Release 1.1 reads zero at
STATUS bits 14:12 and ignores writes there. LOST_k (bit 12 + k, k = 0 to 2)
tells software that tracker k lost lock at some time since LOST_k was last
cleared, so that a poll of STATUS learns of a loss of lock between two reads.
All times below are rising edges of clk in the lane's core register cycle, the
cycle in which the lane's register slice takes the request (the APB access
crosses to it and back as usual).

* Set: LOST_k is set when LOCK_k falls from 1 to 0, whatever the cause: the
  lock conditions lost in traffic, TRK_EN_k cleared, or a write of LOCK_CNT,
  LOCK_THR or LOCK_AMP that makes LOCK_k fall. A LOCK_CNT write acts at once,
  in the cycle after the write's register cycle: LOCK_CNT = 0, or a value
  above the tracker's count, makes a locked tracker fall, and a value at or
  below the count does not. LOCK_THR, LOCK_AMP and TRK_EN_k act through the
  lock detector, so LOCK_k falls at the frame that first uses the new value
  (Shared resources). A write that leaves LOCK_k at 1 sets nothing. With
  AMP_MIN = 0 even a disabled tracker can report lock (its filtered phase
  error decays to zero), and a later write of a nonzero AMP_MIN then sets
  LOST_k of every tracker that was locked.
* BIST: a BIST run leaves the trackers' state and LOCK_k alone (Shared
  resources), so a BIST run by itself neither sets nor clears LOST_k. The
  trackers' phases do not advance over the samples dropped during the run,
  though, so a tracker locked on a carrier usually loses lock a few frames
  after the lane resumes, which sets LOST_k as any other fall.
* Which read first sees it: a STATUS read shows LOCK_k and LOST_k of the
  same core cycle, and from the first cycle in which LOCK_k is 0 after the
  fall, LOST_k reads 1. A read that shows LOCK_k = 0 therefore shows
  LOST_k = 1 whenever LOCK_k was 1 at any cycle since LOST_k was last cleared
  (or since rst_n). Internally the flag is held from the next rising edge on;
  the read path shows a fall of the current cycle at once.
* Rise and fall again: LOST_k stays 1 through any number of rises and falls
  of LOCK_k. It records that at least one fall happened, not how many, and a
  later rise does not clear it. LOCK_k always shows the current state.
* Clear: a write of STATUS with bit 12 + k at 1 clears LOST_k at the end of
  the write's register cycle (write 1 to clear, as OVERRUN). A write with
  the bit at 0 leaves it. A fall in the cycle of the clearing write keeps it
  set: LOST_k reads 1 afterwards. Bits 12 + j of the other trackers and
  OVERRUN are cleared only by their own bit.
* Resets: rst_n clears LOST_k, with LOCK_k, which reset also clears (so a
  reset never sets LOST_k). preset_n and trst_n leave it.
* Seen at the ports: every time above is a core register cycle, which the
  APB crossing hides. A clearing write that overlaps a fall may leave
  LOST_k = 1 (the fall came in or after the write's register cycle) or
  LOST_k = 0 with LOCK_k = 0 (the fall came before it); both are correct.
  Software should clear only the LOST bits that it read as 1, and read LOCK
  again after the clear.
* The other bits of STATUS, and every other register, are unchanged by
  ECO 1. ID, CONFIG and the TAP's IDCODE read as in release 1.1, so software
  cannot tell releases 1.1, 1.2 and 1.3 apart through the block; the chip's
  own version register tells it.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0101. Test-Logic-Reset reached through TMS loads IDCODE into the
instruction register and leaves the BIST request and status alone; only trst_n
clears those. trst_n must be asserted after power-up, before MBIST_CTRL or
MBIST_STATUS is used. Update-IR and Update-DR act on the rising edge that
leaves the state. TDO is updated at each rising edge of tck: while the
controller is in Shift-IR or Shift-DR after that edge, it shows bit 0 of the
selected register, and otherwise 0. A host that samples TDO just before each
rising edge reads the registers LSB first as with any 1149.1 device.

IDCODE has the 1149.1 layout. Bits 31:28 hold the version, 1, and bits
27:12 the part number, 16'h0AC5 in release 1.3 and 16'h0AC4 in acr4. The
manufacturer field (bits 11:1) is zero and bit 0 is 1.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE (after Test-Logic-Reset)
     - 32 bits, IDCODE
   * - 0b1000
     - MBIST_CTRL
     - 1 bit START
   * - 0b1001
     - MBIST_STATUS
     - 20 bits, read only
   * - 0b1111
     - BYPASS
     - 1 bit, captures 0
   * - others, EXTEST and SAMPLE/PRELOAD among them
     - BYPASS
     - 1 bit, captures 0

MBIST_CTRL captures the current request level. Update-DR with START = 1
raises the request and clears the status, if the request is low and the
core's done is low as seen in tck; otherwise it is ignored. Update-DR with
START = 0 drops the request, which stops a run in progress.

MBIST_STATUS is 20 bits long in both configurations, because its fail
field holds four lanes. It captures, LSB first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - VALID, the result of the latest start has arrived
   * - 1
     - PENDING, the request is high
   * - 2
     - FAIL, any macro failed (valid only with VALID)
   * - 3
     - zero
   * - 19:4
     - fail bits, one a macro (Register map), zero for a lane the block
       does not have

The result belongs to the latest start. It is cleared at the start and is
only valid once the run it belongs to has finished the whole march, even if
TCK stopped in between. A run stopped by trst_n or by START = 0 never becomes
valid. The lanes stop taking samples at most 10 clk cycles after the rising
TCK edge that leaves Update-DR with START = 1, and a run takes 5,136 clk
cycles (43.6 us) from that edge to done with the lanes idle, plus up to 17
cycles for a frame in flight. Every lane is tested at once, so the figure is
the same at three and four lanes. After START = 0 or trst_n stops a run, the
lanes take samples again within 40 clk cycles.

A rst_n during a run ends it without a result and leaves the tck side
waiting: PENDING stays 1 and VALID 0. The same holds for a rst_n after the
run has ended, until the TAP has taken the result at the third rising TCK
edge after done, even with TCK stopped in between. The host drops the request
with START = 0 before it starts again. MBIST_STATUS reads zero after trst_n.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_n
     - Lanes, registers and BIST return to reset. fe_valid is ignored and
       eq_valid is low. APB accesses, pending or new, complete with PSLVERR
       and no effect, for a rst_n pulse of any width. A BIST run in
       progress, or one whose result the TAP has not yet taken, ends without
       a result, and the TAP's request is not taken as a new start after the
       reset.
   * - preset_n
     - The APB slave returns to idle. An access in flight is dropped, and the
       core side returns to idle. Core registers keep their values.
   * - trst_n
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and the BIST
       request is dropped. A running BIST stops, the macros return to the
       functional port by the normal handover, and the lanes resume. A rst_n
       or trst_n never starts a BIST.

The first access after a reset ends is served as follows:

* Samples: the core reset is released through two synchronizer stages, so a
  sample on fe_valid at the third rising clk edge after rst_n rises is the
  first that can be accepted, and it is. An earlier sample is ignored
  without setting OVERRUN, and eq_i and eq_q are zero until the first
  output.
* APB after rst_n: the core-ready status needs two clk and up to three pclk
  edges to cross, so an access that begins within 100 ns of the release may
  complete with PSLVERR and no effect. Every later access completes
  normally.
* APB after preset_n: an access in the first pclk cycle after the release
  completes normally with its own data.
* An access refused with PSLVERR also has at least one wait state. An access
  counts as finished before a reset if its completing pclk edge (PREADY
  high) came before the reset was asserted.
* TAP after trst_n: the controller follows TMS from the first rising TCK edge
  after trst_n rises. tap_tdo is 0 while trst_n is low.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB write of 1 to STATUS.OVERRUN in the cycle a refused sample sets it
     - the flag stays set
   * - APB write of 1 to STATUS.LOST_k in the cycle LOCK_k falls
     - the flag stays set
   * - APB write to DELAY during traffic
     - applies from the next frame; that frame and the following ones read
       zero from each tap until the line delays have refilled to it
   * - APB write to CTRL, STEP, LOCK_*, FREQ_k or GAIN_k while a frame is
       in flight
     - which sample first uses the new value is free; it is used from the
       second frame after the write at the latest. A frame that the write
       meets may use the old value in its earlier steps and the new one in
       later ones. Writes take effect in the order of their accesses. A write
       made while no frame is in flight is used from the next sample on.
   * - APB read of AMP_k, PERR_k, W1, W2, STATUS or FILL during traffic
     - returns a value that the register held in one cycle of the access
   * - sample closer than 11 cycles to the last accepted one
     - dropped, OVERRUN set, no output
   * - BIST start during traffic
     - samples already accepted complete and are output; later samples are
       dropped until the lane resumes; the comb weights are then zero and the
       line delays empty, and the trackers continue from their state
   * - APB access overlapping rst_n
     - completes with PSLVERR and no effect, or completes normally if it
       finished before the reset, never later with a stale acknowledge
   * - APB access overlapping preset_n
     - the master sees no completion; a write may or may not have taken
       effect, and one that takes effect does so before the next access; the
       next access after release completes normally with its own data

Scan
----

scan_en and scan_mode are 0 in operation. With scan_mode at 1 the reset
pins drive the flops directly. Each chain holds at most 300 flops of one
clock domain, within one lane or within the shared logic. Both configurations
have twelve chains a lane and four in the shared logic (two on clk, one on
pclk and one on tck). The lane chains come first, lane k on ports 12k to
12k + 11, followed by the two shared clk chains. The pclk and tck chains are
on the last two ports, which the scan port constraints time against those
clocks. Configurations gives the port numbers. The chain list delivered with
the netlist names the flops of each chain (Scan record, section Chains).
