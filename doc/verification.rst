Verification
============

The design is verified against a bit-exact reference model and the two
specifications. The sign-off command judges the testbench, its coverage and
the mutants; the checks below are what the project itself provides.

Reference model
---------------

``model/acr_model.py`` models one lane sample by sample with Python integers,
following the equations and the order of updates of the gmunden-acr
specification (sections Lane datapath and Frame schedule), and the lane's
register slice and sample port. ``model/stimulus.py`` makes a cable
downstream at 10.72 Msample/s: 64-QAM at two samples per symbol with the
spillover of an adjacent NTSC channel (visual carrier at about -1.5 MHz with
line-periodic video, colour carrier 3.58 MHz and aural carrier 4.5 MHz above
it), with a different seed and slightly different carrier offsets on each
lane. ``model/gen_cases.py`` writes the test cases under ``tests/cases``.

``model/check_model.py`` runs the model on the nominal stimulus and requires
every tracker locked from sample 1500 on, at least 15 dB of interference
rejection and 6 dB from the comb, settled error power, and no lock in the
case without carriers. It is shown to fail with ``--wrong-delay``, which
programs a wrong line delay. On the nominal case it gives 21.1 to 22.1 dB of
rejection, 13.0 to 15.9 dB of it from the comb.

The visual carrier sits at -1.5 MHz rather than nearer the band edge. With it
at -3.0 MHz the model showed the colour tracker losing lock for hundreds of
samples on three lanes once the comb was on: the comb passes the trackers'
residual on one line later, and the tap-1 interpolation loss at that offset
drives the comb weights to magnitude one or more. This is a property of the
algorithm as specified, listed as an open point rather than hidden by the
stimulus.

Top-level testbench
-------------------

The top-level testbench (``tb/acr_tb.sv``, module ``acr_tb``) drives
``acr_top`` with its default parameters through its ports only. Every output
sample is compared with the reference model's test cases under
``tests/cases``, and the register map, the APB slave, the TAP, memory BIST
and the three resets are checked against the interface specification. A run
is chosen with ``+test=NAME`` and ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the first mismatch.

clk takes its period from ``+period_ns``, pclk runs at 20 ns and tck at
50 ns, with unrelated phases. Inputs change half a period away from the
capturing edge, and outputs are sampled just before it. All three resets are
asserted from time zero and then released, and CONFIG must report the bench's
three lanes. For every sample the bench applies the acceptance rule itself.
Each accepted sample must give exactly one output four cycles later that
equals the model's e[n]. Any other eq_valid, a missing output, or a change of
eq_i or eq_q between outputs fails the run. TDO must be low outside the shift
states, an APB access fails after 200 pclk cycles, and a watchdog ends a run
at 1 ms of simulated time.

Besides the cases made from the nominal stimulus, the ``saturate`` case
drives the trackers off their carriers on purpose. It programs MU_A = 2 and
KI = -32768 on every tracker, with KP = 0, so that the error, the CMAC
products and the tracker amplitudes all clip, in both directions, on each of
the three lanes. Between 55 and 82 of its 1000 outputs per lane are at full
scale, and the others still carry the exact arithmetic of the datapath.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checks
   * - workload
     - nominal
     - 3000 samples per lane at 11 cycles, final registers, cycles per sample
       and latency. LOCK must read 0 on every tracker while LOCK_CNT is 0 and
       return when LOCK_CNT is written back. Power is taken from this run.
   * - spacing
     - nominal
     - 1500 samples with spacings of 11, 12, 14, 15, 40 and 11 to 30 at
       random, different per lane. LOCK must read 7 after them and 0 after
       ten more samples with LOCK_AMP at FFFF, whose outputs still match.
   * - delay_a, delay_b
     - delay_a, delay_b
     - D of every residue mod 4, 2725, 8 and 4088, with stale words in the
       emptied line delays
   * - dchange
     - dchange
     - traffic paused, a new DELAY on each lane, traffic resumed
   * - bist
     - bist, nominal
     - BIST started through the TAP right after sample K-1, sample K offered
       until the lane takes it, a second run stopped by trst_n, no BIST after
       rst_n, nominal prefix
   * - reset_core
     - nominal
     - rst_n pulses of 60 ns and 10 ns during pending APB writes and reads, the
       first sample and accesses after release, nominal prefix after
       programming again
   * - reset_apb
     - nominal
     - preset_n during pending writes and reads with traffic running, an
       access in the first pclk cycle after release
   * - tap
     - nominal
     - IDCODE, BYPASS and the codes that decode to it, Pause states, empty
       instruction and data scans, TMS reset, trst_n and an instruction scan
       from the first TCK after it, with traffic running
   * - overrun
     - nominal
     - extra samples 3 to 10 cycles after accepted ones, on lane 1 in two
       windows and on lanes 0 and 2 in one window between them. Each lane's
       OVERRUN is set, kept by a 0 write and cleared by a 1 write while the
       other lanes read 0.
   * - regs
     - nocarrier, saturate
     - a comb tap at (-32768, -32768) on every lane (below), reset values,
       read-write and read-only fields, DELAY clamping,
       unmapped addresses and lane slice 3, no lock without carriers, then the
       saturate case from reset
   * - bist_status
     -
     - a plain BIST, one with TCK held through the run, one aborted by rst_n,
       one stopped inside the march, and one stopped by trst_n 10 ns after its
       request, before the lanes have settled into BIST mode. Then rst_n
       lands 5 to 10 cycles after a request, inside the handover, and every
       such reset is followed by a run in which all lanes must take their
       first sample at the same edge.

The twelve runs take about 3 s together on the RTL (Verilator's wall time,
summed over the runs of ``signoff run signoff/acr.toml --only lock,design,bench
-j 4``). bist_status is the longest, at 0.64 ms of simulated time against
the 1 ms watchdog. The testbench was seen to fail on a changed expected sample, a
changed expected register, a missing case file, a stretched clock (watchdog)
and an unknown run name. The LOCK_CNT, LOCK_AMP, per-lane OVERRUN and
equal-resume checks were seen to fail on the mutants they were written for (next
section).

The regs run begins with the comb's sign step at the rail. Each lane gets
DELAY = 8 (a = 2, b = 0), STEP = 0x0C0C and CTRL = 0x8, and then three
samples 11 cycles apart, (-32768, -32768) and twice (-1000, -1000). In the
frame of x[2], y_1 = r[0] = (-32768, -32768) meets e = (-1000, -1000), so the
exact sign step is h_1 = (65536, 0) and W1 must read 0x0000_0010 (w_1 =
(4096, 0) at MU_W = 12) and W2 zero. A step that wraps at 17 bits reads
0x0000_FFF0. ``make comb-rail-demo`` builds the bench alone in Verilator on
the sources without the mends, ECO 1's at three lanes and the same with the
derivative's top at four, and requires the regs run to fail on lane 0's W1
with 0x0000_FFF0.

The bench keeps a queue of pending outputs per lane in an array of queues.
Verilator 5.046 loses the other entries when push_back or delete(0) is
applied to such a queue inside an automatic task, so the bench only assigns
these queues whole. Before the equal-resume check no run had more than one
output pending per lane, so no earlier result depended on it.

Four-lane testbench
-------------------

The four-lane derivative (sign-off level ``acr4``) is simulated with ECO 1's
testbench. ``make acr4-src`` copies ECO 1's sources to ``build/acr4/src`` and
applies the patches under ``eco/acr4``. ``top.patch`` sets the defaults of
``acr_top`` to four lanes, and ``tb.patch`` points the testbench at the cases
that the copied model writes there with ``--lanes 4``. The sign-off reads the
top with its defaults, so the testbench is told the same values through the
defines of ``designs/acr4.json``. Without them it builds for release 1.2.

.. list-table::
   :header-rows: 1

   * - Define
     - Parameter
     - Without the define
     - Level acr4
   * - ACR_LANES
     - LANES
     - 3
     - 4
   * - ACR_SCAN_CHAINS
     - SCAN_CHAINS
     - 40
     - 52
   * - ACR_IDCODE
     - IDCODE
     - 32'h10AC_5001
     - 32'h10AC_4001

Every run starts by comparing CONFIG with LANES and SCAN_CHAINS, and the tap
run reads IDCODE, so a define that does not match the patched top fails at
once. The traffic, the register and STATUS loops, the case memories, the fail
bits (four a lane) and the unmapped slices follow LANES. The first slice
above the lanes (0x500 at four lanes) and every slice up to 0xF00 must give
PSLVERR. MBIST_STATUS keeps its 20 bits, which the 16 fail bits fill at four
lanes (bits 4 to 19). The tap run shifts a pattern through it and requires it
to come out after exactly 20 captured zeros. Checks that named lane 2 as the
last lane now name LANES - 1, which is lane 2 at three lanes and lane 3 at
four: the 10 ns rst_n pulse during a GAIN_0 write, the STATUS write that
follows an rst_n in mid-traffic, and two of the preset_n trials on LOST.

Several LOST checks clear one bit per lane, the bit of tracker k on lane k.
ECO 1's testbench formed it as ``3'b001 << k``, which is zero on lane 3, so
those checks cleared nothing there and expected nothing (design review,
DR-60). The bit is now that of tracker k mod 3 (``lane_tracker``), so lane 3
clears LOST_0 on its own. At three lanes the bit is the same as before, and
the three-lane levels run unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - At four lanes
   * - workload
     - 3000 nominal samples on each of the four lanes. LOCK_CNT = 0 sets every
       LOST bit, then LOST_0 of lane 3 is cleared alone.
   * - spacing
     - lane 3 takes lane 0's pattern of spacings
   * - delay_a, delay_b
     - D = 2727 and 1001 on lane 3
   * - dchange
     - DELAY 2725 to 2403 on lane 3, STATUS of all four lanes polled
   * - bist
     - BIST over the 16 macros in mid-traffic, LOST kept through it on every
       lane
   * - reset_core
     - rst_n during writes to lane 3 (FREQ_0, and GAIN_0 with the 10 ns
       pulse), a STATUS write to lane 3 in the first pclk cycle after an rst_n
       in mid-traffic
   * - reset_apb
     - preset_n with traffic on four lanes, LOST trials on lanes 0, 1 and 3
   * - tap
     - IDCODE 32'h10AC_4001, the length of MBIST_STATUS, trst_n in traffic,
       lane 3's LOST read after trst_n
   * - overrun
     - OVERRUN set and cleared on every lane, the cycle rules of LOST swept on
       all four lanes
   * - regs
     - reset values and read-write fields of the slices 0x100 to 0x4FF,
       unmapped offsets in lane 3's slice and the slices from 0x500 up, LOST
       set and cleared on each tracker of lane 3
   * - bist_status
     - 16 fail bits read as zero after every run, all four lanes resuming at
       the same edge

The runs take 3.2 s together at four lanes against 2.5 s for the release and
3.3 s for ECO 1 at three (Verilator's wall time, summed over the runs of
``signoff run ... --only lock,design,bench -j 4``). bist_status stays the
longest, at 0.64 ms of simulated time. The bench figures are the same at both
lane counts (11 cycles a sample, latency 4). The simulated time of each run
is given below.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 (us)
     - ECO 1 (us)
     - Four lanes (us)
   * - workload
     - 298
     - 302
     - 309
   * - spacing
     - 272
     - 272
     - 275
   * - delay_a
     - 403
     - 403
     - 407
   * - delay_b
     - 459
     - 459
     - 463
   * - dchange
     - 246
     - 246
     - 251
   * - bist
     - 379
     - 382
     - 389
   * - reset_core
     - 309
     - 316
     - 322
   * - reset_apb
     - 119
     - 119
     - 121
   * - tap
     - 97
     - 101
     - 107
   * - overrun
     - 63
     - 156
     - 184
   * - regs
     - 307
     - 368
     - 425
   * - bist_status
     - 636
     - 636
     - 638

The testbench cannot put a fault into a macro, so a stuck bit at four lanes
is shown by ``scripts/netlist_bist.py``, the script behind ``make
bist-netlist``. It takes the lane count, the scan chain count and IDCODE from
make's LANES, SCAN_CHAINS and IDCODE, and finds the macros in a netlist
written from a database or in the synthesis netlist, which keeps the
hierarchy. Its demo sticks bit 31 in macro 1 of the last lane (macro 9 at
three lanes, 13 at four) beside macros 0 and 7. On the four-lane synthesis
netlist the results were:

.. list-table::
   :header-rows: 1

   * - Macro models
     - Result
   * - the kit's
     - 16 of 16 macros passed, IDCODE 10ac4001, MBIST_STATUS 00001 after 5330
       clk cycles, BIST register 00000002
   * - bit 13 stuck at 0 in macro 13 (lane 3, line delay 1 odd)
     - failing macros: 13, MBIST_STATUS 20005, BIST register 2000000a
   * - bit 31 stuck at 0 in macros 0, 7 and 13
     - failing macros: 0 7 13, MBIST_STATUS 20815, BIST register 2081000a

The new checks were each seen to fail on a bad input, in builds of the
four-lane testbench outside the sign-off: CONFIG with ACR_SCAN_CHAINS = 51,
IDCODE with ACR_IDCODE = 32'h10AC_5001, the length of MBIST_STATUS with the
TAP shifting TDI into bit 18, PSLVERR at 0x500 with the bridge mapping slice 5,
lane 3's LOST_0 with bit 12 of its STATUS writes held at 0, and the outputs of
lane 3 with bit 0 of its fe_i inverted.

With mutants and coverage (``signoff run signoff/acr4.toml --only
lock,design,bench,mutants,coverage -j 4``) the four-lane level catches 29 of
30 mutants and 17 of 20 in control logic, and reaches 100 % of lines (895 of
895) and 99.5 % of branches (413 of 415), missing the same two scan_mode
arms as the release. ``make acr4-function`` gives the same figures on
release 1.3's sources. The survivors there are the kinds argued
equivalent in the section Mutants below: the CMAC's negative_b_i
without reset (as mutant 19), the load enables of pair_1 and first_1 (as 90
and 94) and the sine load of tracker 0 (as 104). The odd read select of line
delay 2 (as 20) is set aside by rule at four lanes but counted as a survivor
at three. ECO 1's level with the changed testbench gave the figures of run
030 (29 of 30, 17 of 20, 895 of 895 lines and 413 of 415
branches).

BIST result under a core reset
------------------------------

The sign-off testbench can't make a macro fail, so ``tb/bist_reset_tb.sv``, an
Icarus bench of the RTL run by ``scripts/bist_reset.py``, does it with every
macro's model given data bit 13 stuck at 0. Each case starts a run through the
TAP (tck at 20 MHz), watches the BIST controller's done, and reads
MBIST_STATUS at the end. The bench also checks that each reset landed where
the case wants it, with done still high and the two stages of the TAP's done
synchronizer as expected.

.. list-table::
   :header-rows: 1

   * - Case
     - rst_n (200 ns)
     - Must read
   * - no_reset
     - none
     - the run's own result, VALID, FAIL and every fail bit
   * - early
     - 1 ns after done, before the first TCK edge
     - PENDING alone
   * - first_edge
     - 10 ns after the first rising TCK edge after done
     - the run's own result or PENDING alone, never anything else
   * - second_edge
     - 10 ns after the second edge
     - the same
   * - tck_stopped
     - TCK stopped 10 ns after the first edge, rst_n 5 us later, TCK again
       1 us after rst_n rises
     - the same

``make bist-reset`` runs the cases on the block's sources at three lanes and
on the derivative's at four. The TAP takes no result after such a reset, so
each of the three reset cases reads PENDING alone (0x00002). ``make
bist-reset-demo`` runs them on the sources without the mends, where the three
reset cases read 0x00001, a pass with no fail bit, at both lane counts. The
demo passes only if exactly those three cases fail.

Checks on the final database and netlist
----------------------------------------

Four scripts of our own cover what the sign-off command does not. Each runs in
``make signoff`` and each has a ``-demo`` target that feeds it bad inputs and
requires it to fail with the expected message. They read a netlist written
from a database (``NETLIST_ODB`` or ``LAYOUT_ODB``, by default the final
database), and a missing database fails them.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Bad inputs of its demo
   * - ``make scan-shift``
     - With scan_mode and scan_en at 1, a marker and the chain number are shifted
       through each of the 40 chains in Icarus and must come out after exactly
       the listed length, and every flop but the spares must be on a chain
     - a chain cut at its first flop, a chain list one flop out
   * - ``make four-state``
     - After each reset, eq_valid, apb_pready, apb_pslverr and tap_tdo are never
       X or Z at their clock's sample points, and the data outputs are known
       whenever they are valid, through APB accesses, traffic, IDCODE reads and
       pulses of each reset
     - the reset pin of the TDO flop, then of the PREADY flop, left open
   * - ``make bist-netlist``
     - BIST started through the TAP over all 12 macros must pass with the kit's
       SRAM model, IDCODE must read 32'h10AC5001, and the TAP result must agree
       with the APB BIST register
     - a run-time copy of the SRAM model with a stuck data bit in one macro, then
       in three macros of different lanes, which must be reported failing
   * - ``make check-layout``
     - the floorplan targets again, spare share (at least 2%), spacing (every
       group within 150 um of another) and reach, decap in every gap that fits
       one, chains by length, lane and clock, signal wires on Metal2 to Metal5
     - nine spare groups removed, one decap removed, a TopMetal2 strap, two
       chains of different clocks crossed

The netlist simulations use Icarus with the kit's cell models copied at run
time, with a 10 ps delay on flop outputs. Without it Icarus lets a flop at the
end of a deeper clock-tree branch take its neighbour's new value, and 24 of
the 40 chains failed. The kit's model of sg13g2_slgcp_1 drives GCLK only
through the delayed nets of its timing checks, so ``tb/netlist_slgcp.sv``
replaces it in every simulator. All of these runs are zero-delay: they check
connectivity and function, not timing. The scan check compares each chain's
length, first and last flop with the list, not the order of the flops in
between.

ECO 1's netlist gets one more simulation, ``make eco1-lost-netlist``
(scripts/netlist_lost.py with ``eco/eco1/netlist_lost.sv``). It drives only
the block's ports and reads STATUS of all three lanes after every step, 417
reads in all, each checked bit for bit against the rules of the interface
specification (section STATUS.LOST_k) and the ECO's patched model, which
must agree before the simulation starts. Trackers are locked with
AMP_MIN = 0 and LOCK_CNT = 1 and made to fall by LOCK_CNT = 0, LOCK_CNT = 2,
LOCK_AMP = 1 and TRK_EN_k cleared, on every lane and tracker. The plan
covers a write of 0 that leaves LOST_k, a write of 1 that clears only its
own bit, a rise that leaves it set, rst_n that clears it, and preset_n and
trst_n that leave it. Every read comes well after its event, so the
cycle-exact rules (the read in the cycle of a fall, a fall in the cycle of
a clearing write) are left to the RTL testbench. LOCK_THR writes, loss of
lock on a real carrier and BIST runs are not simulated at gate level either.
Its demo (``make eco1-lost-netlist-demo``) runs the same plan on release
1.1's netlist, which reads LOST as 0, and on the ECO's netlist with the D
pin of lane 1's LOST_2 flop tied to 0 and with the reset pin of lane 2's
LOST_0 flop tied to 1. The simulation takes about 25 s.

``scripts/power_workloads.py`` runs the sign-off power and drop checks once
with full-load traffic (bench run ``workload``, 72.0 to 286.0 us, func mode,
from the first reads of the line delays on) and once with all-macro BIST
(bench run ``bist``, 91.5 to 134.7 us, bist mode), and names the higher one,
which signoff/acr.toml then takes as its workload. The power check charges
the SRAMs' access energy on every clock edge, weighted as if the enables
were independent, so the script adds the access energy that this leaves out
to each macro for the workload it runs (runs/013).

Mutants
-------

We run the mutants with

.. code-block:: none

   signoff run signoff/acr.toml --only lock,design,bench,mutants -j 4

which draws 30 mutants over all modules and 20 more in control logic, with
the default seed. Mutants proved equivalent by the command are replaced and
not counted. The columns before and after are the release's sources, with
the testbench as it stood before the LOCK_CNT and OVERRUN checks were added
and with them. The draw follows the sources. The last column is the draw of
``make test-function`` on release 1.3's sources, with the
current testbench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Caught before
     - Caught after
     - Caught now
   * - all
     - 26 of 30
     - 26 of 30
     - 28 of 30
     - 27 of 30
   * - control
     - 14 of 20
     - 17 of 20
     - 17 of 20
     - 17 of 20

On the release's sources mutant 34 (write_status of lane 2's slice stuck at
0) survived because only lane 1 overran, and 35 (lock_count bit 6 stuck at
1 in ``lock_count != 0``) because no run wrote LOCK_CNT = 0. The overrun
and workload runs now catch them. The survivors of the current draw are
these.

.. list-table:: Survivors of the default draw
   :header-rows: 1

   * - Id
     - Mutant
     - Outcome
   * - 19
     - ``acr_cmac``: negative_b_i never reset, lane 1
     - equivalent at the ports
   * - 20
     - ``acr_comb``: valid_2a stuck at 1 in the odd read select of line
       delay 2 (read_odd_2), lane 0
     - equivalent at the ports
   * - 28
     - ``acr_bist_engine``: the MARCH arm never taken in the logic of
       bist_ren, lane 2
     - not caught, no BIST can fail in simulation
   * - 90
     - ``acr_comb``: frame_token[7] stuck at 1 as the load enable of pair_1,
       lane 0
     - equivalent at the ports
   * - 94
     - ``acr_comb``: frame_token[7] inverted as the load enable of first_1,
       lane 0
     - equivalent at the ports
   * - 104
     - ``acr_sine``: the sine load enable (pll_token[3]) of tracker 0 stuck
       at 1, lane 2
     - equivalent at the ports

Five of them change no output of ``acr_top`` under any input, for the
reasons below. The command's proofs, which cut the macro instances out,
gave no result for any of the six within their time limit. The arguments
below take the macros and the rest of the lane into account.

All five arguments use two facts of the sequencer. Frames start at least
11 cycles apart, because a sample is only accepted when no token is in
cycles 1 to 10. And reset clears every register involved at once, so a
frame cut by rst_n leaves nothing behind.

**19.** The CMAC's negative_b_i keeps its value through a core reset, while
the other stage 1 registers clear. Counting the first clk edge after the
release as edge 1, stage 2 takes at that edge the rows of a zero operand
with the old digit signs. The increment in the next row cancels each
negative row except row 7, whose increment is held in corner_re and
corner_im, and these are cleared. Both parts therefore come out 2^14 low,
so pll_proportional and pll_integral are wrong between edges 2 and 3 and
product_i and product_q between edges 3 and 4. Stage 1 holds true digits
from edge 1 on. The sums load only under stage controls taken from the
frame tokens, which reset clears. A sample is accepted at edge 2 at the
earliest, and a tracker reads the first product of its frame at the end
of frame cycle 6 (edge 8) and the PLL terms later still, so the wrong terms
are never read. The same holds for any value the register starts with.

**20.** With the mutant, read_odd_2 is also raised when index_2 is odd and
valid_2a is 0, so the odd macro of line delay 2 is read at a word the
line delay does not hold (possibly never written). valid_2a = 0 implies
valid_2b = 0, so first_2 and second_2 are both 0 in that frame and the tap
takes zero from both words, as without the mutant. The extra word stays in
the capture register until the next read of that macro. The comb only uses
the register's word through first_2 or second_2, and a select is set only in
a frame that reads the macro in the same cycle, so the stale word is never
selected. The BIST engine compares only the words of its own reads. Only
the macro's pins change, and the specification's rule that no unwritten word
is read (section Frame schedule) is broken without any effect at the ports.

**28.** In the netlist that the command mutates, the select of this arm is
the MARCH state itself, so bist_ren of lane 2 keeps the 0 that SETTLE_IN
loads through the whole march. The march still writes every word of the
four macros with the same backgrounds, but never reads them, and the
engine forms no check. With fault-free macro models no read of the march
can differ from its background, so lane 2's fail bits are 0 with or without
the mutant. The missing reads leave each macro's A_DOUT at the last word
the comb read from it rather than the march's last word. As for 20, the
comb only takes a capture register's word in a frame that reads that macro,
so no output changes. The mutant would show only with a faulty macro, which the
testbench cannot reach through the ports (see Known weaknesses). The own
BIST bench does reach one: a hand-made copy of the RTL with no read in any
lane's march fails all five cases of ``scripts/bist_reset.py`` (controller
fail bits 0000 at done, where 0fff is expected), but the command runs its
mutants against the sign-off testbench alone, so 28 stays a survivor.

**90 and 94.** first_1 and pair_1 (like single_1 and other_1) only matter
in cycle 10 of a frame. There pair_1 weights the line delay 1
words for y_1 and first_1 selects the word written to line delay 2, which
happens in the same cycle. Mutant 90 loads pair_1 in every cycle and mutant
94 loads first_1 in every cycle except cycle 7. Both therefore hold, in
cycle 10, the value computed in cycle 9 instead of cycle 7. The value
depends only on newest, fill_1 and delay_active. These change at the end of
cycle 0 (accept) and cycle 2 (the line delay 1 write) of a frame, or on a
BIST clear, which only happens with no frame in flight. The next frame starts
in cycle 11 at the earliest, so the three are constant from cycle 3 to
cycle 10 and cycles 7 and 9 give the same value.

**104.** With load_sin stuck at 1, phasor_q of tracker 0 loads the table
output on every gclk edge instead of only in cycle 14 (14 + k for tracker
k). The CMAC reads phasor_q only in cycle 5 + k of a frame (slot 3 + k), and
the tracker copies it for the next amplitude step in the same cycle. The
phase changes at the ends of cycles 5 + k, 11 + k and 12 + k, and the cosine
load in cycle 13 + k is followed by the sine load in 14 + k. From cycle
15 + k of one frame to cycle 5 + k of the next, which starts 11 or more
cycles later, the phase is constant and load_cos is 0, so every extra load
rewrites the sine just loaded. The only cycles where phasor_q differs are
6 + k to 14 + k, and nothing reads it there. After reset the phase is 0 and
the table gives the register's reset value, sin 0.

A second draw with ``--seed 2`` added to the same command left three
survivors on the testbench as it stood before the equal-resume check, with
29 of 30 and 18 of 20 caught. That check then caught one of them, which
gives 29 of 30 and 19 of 20.

.. list-table:: Survivors of the draw with seed 2
   :header-rows: 1

   * - Id
     - Mutant
     - Outcome
   * - 9
     - ``acr_bist_ctrl``: state[1] stuck at 1 in the start condition, in the
       logic of fail
     - not caught, no BIST can fail in simulation
   * - 109
     - ``acr_comb``: frame_token[8] inverted as the load enable of second_2,
       lane 2
     - equivalent at the ports
   * - 111
     - ``acr_bist_engine``: gap_cycle never reset, lane 0
     - caught by bist_status

**9.** The controller's fail bits are no longer cleared at a start. They are
loaded from the lanes when every lane has finished, so the mutant only shows
in the BIST register's fail field during a run that follows a failing one.
The macro models hold what is written to them and the testbench cannot
inject a fault through the ports, so no BIST ever fails and the mutant stays
a survivor (see Known weaknesses).

**109.** second_2 only matters in cycle 11, where it selects the second word
of tap 2. With the mutant it loads in every cycle except cycle 8, so cycle
11 sees the value computed in cycle 10 instead of cycle 8. The value depends
on newest, fill_2 and delay_active. fill_2 is written at the end of cycle 10
(the line delay 2 write), so during cycle 10 it still holds the value of
cycle 8. The other two only change at the end of cycle 0, and a BIST clear
empties the line delays only with no frame in flight. The value is
therefore the same.

**111.** gap_cycle toggles in every cycle of the four two-cycle handover
steps and is 1 in the second cycle of each. An rst_n in such a cycle leaves
it at 1 in the mutant, and the next run on that lane then spends one cycle
in GAP_IN instead of two and resumes one cycle before the other lanes. The
bist_status run places rst_n in each of the first cycles of a handover and
requires the lanes to resume together afterwards.

A third draw with ``--seed 3`` failed the bar for all modules with 25 of 30
(18 of 20 in control logic). The LOCK_AMP check in the spacing run then
caught mutant 20, which gives 26 of 30 and 18 of 20.

.. list-table:: Survivors of the draw with seed 3
   :header-rows: 1

   * - Id
     - Mutant
     - Outcome
   * - 8
     - ``acr_lane_regs``: ``!write`` stuck at 1 in the read data register,
       lane 0
     - equivalent at the ports
   * - 10
     - ``acr_reset_sync``: rst_n_in stuck at 0 in the scan_mode arm, core
       reset
     - not caught, scan mode is not simulated
   * - 19
     - ``acr_apb_slave``: req_wdata loaded in every pclk cycle
     - open
   * - 20
     - ``acr_tracker``: amplitude_ok never cleared at the start of its check,
       lane 1
     - caught by spacing
   * - 31
     - ``acr_bist_engine``: the clear of the fail bits at a start removed,
       lane 0
     - not caught, no BIST can fail in simulation
   * - 105
     - ``acr_tap``: START = 1 taken while the core's done is still high in
       tck
     - open
   * - 108
     - ``acr_bist_engine``: the SETTLE_IN case match inverted in the logic
       of bist_wen, lane 1
     - open, not analysed

**8.** A lane slice now returns its read value for a write request too. The
bridge ORs it into the response, but the APB slave only loads PRDATA for a
read and drives zero after a write, so no port changes.

**19.** PWDATA is stable from the setup phase to the completion under the
APB rules, so loading it in every cycle gives the word of the start cycle
while the access is pending. The open case is a preset_n that withdraws a
request the core is still taking, followed at once by a new transfer. We
have not reasoned it through, and no run places a transfer there.

**105.** The interface specification (section TAP) requires an
Update-DR with START = 1 to be ignored while the core's done is high as seen
in tck. That is the case for two or three TCK edges after the result is
taken, and no run places an update inside that window.

Coverage
--------

.. code-block:: none

   signoff run signoff/acr.toml --only coverage -j 4

On release 1.3's sources (``make test-function``) the twelve runs together
reach 100 % of the RTL's lines (895 of 895) and 99.5 % of its branches (413
of 415). Release 1.1's sources gave 888 of 888 and 411 of 413. The two
branches not reached are the
scan_mode = 1 arms that bypass the reset synchronizers in ``acr_apb_slave``
and ``acr_reset_sync``. The testbench holds scan_mode low, as in functional
use. No coverage exclusions are configured.

Known weaknesses
----------------

* The SRAM wrapper's handover assertions are disabled only by the lane's
  synchronized reset. From a random start (``+verilator+rand+reset+2``) that
  reset can read high before the first clock edge, and the assertion fires
  at the first edge, before reset has acted. The sign-off runs start from
  zeros and on netlists without assertions, so they do not see it.
* The kit's behavioural model of sg13g2_slgcp_1 drives GCLK from nets that
  only its specify block drives, so a hand-made Verilator build with that
  file freezes the lanes. The sign-off command uses its own cell models.
* A read of a line-delay word that has not been written is invisible at the
  ports (mutant 20), so the testbench cannot check that no such read is
  issued. Only the SRAM pins show it.
* No case saturates the PLL integrator I_k. Its clipping goes through the
  same function as the amplitudes, which the saturate case does clip, but
  the integrator path itself is not compared at the limit.
* The memory BIST is only ever seen to pass in the sign-off testbench. The
  macro models are fault-free and that bench may reach no fault into them,
  so there the fail bits, the FAIL flag and the result capture in the TAP
  only ever carry zeros, and a lane whose march never reads passes as well
  (mutant 28 of the default draw, mutant 9 of the draw with seed 2, mutant 31
  of the draw with seed 3). The own BIST benches (``make bist-reset`` and the
  netlist BIST check) fail every macro or chosen ones, but the mutants are
  not run against them.
* A rst_n asserted within a few gate delays of the TCK edge that copies a
  BIST result races the TAP's core-ready status against that edge. The
  fail bits reach the TAP through the core's whole reset tree and a long
  route, far later than the status, so the copy still sees the run's own
  bits, but VALID and each fail bit may each take the old or the new value
  at that one edge. No simulation covers this window.
* Scan mode is not simulated, so the reset bypass in scan_mode = 1 is
  checked by neither the testbench nor the coverage (mutant 10 of the draw
  with seed 3).
* No run issues START = 1 in the few TCK edges after a result while done is
  still high in tck, so that rule of the interface specification is
  unchecked (mutant 105 of the draw with seed 3).
