gmunden-acr specification
=========================

gmunden-acr removes NTSC interference from the baseband of a cable QAM
demodulator. It has one lane per downstream tuner. Each lane takes 16-bit I/Q
samples at two samples per symbol (10.72 Msample/s) from the front end,
subtracts three tracked analog carriers and a comb prediction of the
line-periodic video, and hands the cleaned samples to the equalizer. The core
clock is 117.93 MHz, 22 times the 5.36 Msym/s symbol rate, so a lane gets
exactly 11 cycles per sample and its one complex multiply-accumulate (CMAC)
forms 11 products per sample.

The block is implemented flat in IHP SG13G2 as one sign-off level, ``acr``,
with top module ``acr_top``. The parameter ``LANES`` (3 or 4) sets the lane
count. The ports and registers seen by users are specified in the interface
specification. This document covers the datapath,
schedule, clocking, test logic, floorplan and budgets.

Number formats
--------------

Every complex quantity is a pair of two's-complement integers (real part I,
imaginary part Q). Unless stated otherwise a 16-bit value is read as Q1.15,
so the integer ``v`` stands for ``v / 32768``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - input sample x, error e, comb input r, taps y1 and y2
     - 16 + 16
     - Q1.15
   * - carrier phasor φ_k, carrier estimate c_k
     - 16 + 16
     - Q1.15
   * - amplitude a_k, comb weight w_i (state)
     - 24 + 24
     - Q1.23, operand is the top 16 bits
   * - phase θ_k, frequency word FREQ_k, integrator I_k
     - 24
     - one cycle of the carrier is 2^24
   * - phase detector output pd_k
     - 16
     - Q1.15, real
   * - PLL gains KP_k, KI_k
     - 16
     - signed integers
   * - sums Σc and comb
     - 18 + 18
     - Q3.15

The helper functions used below are:

* ``sat16(v)`` clamps to [-32768, 32767], ``sat24(v)`` to [-2^23, 2^23 - 1].
* ``rnd15(v) = floor((v + 2^14) / 2^15)``, rounding half up.
* ``hi16(v) = floor(v / 2^8)`` takes the operand bits of a 24-bit state.
* ``sgn(v)`` is +1 for v >= 0 and -1 otherwise; ``csgn(z) = sgn(I) + j sgn(Q)``.
* ``floor`` on a negative number rounds towards minus infinity (an
  arithmetic shift right).

CMAC
----

The CMAC multiplies two complex 16-bit operands A and B:

* ``re = A_I*B_I - A_Q*B_Q`` and ``im = A_I*B_Q + A_Q*B_I`` at full precision
  (33 bits);
* the rounded result is ``P = sat16(rnd15(re)) + j sat16(rnd15(im))``.

Operand B may be conjugated. The PLL products use the full-precision ``re``
and ``im``. Each product passes four pipeline stages:

#. operand select;
#. partial products: each 16 x 16 product is formed as A times the low byte
   of B (read as signed) plus A times the high byte of B plus bit 7, each by
   four radix-4 Booth rows;
#. one 33-bit sum per component of the partial products, with the
   conjugation applied as a sign flip of the B_Q products and the rounding
   constant 2^14 added except in the PLL slots;
#. saturation and accumulation.

A product issued in cycle t is in its result register, and in the
accumulator, in cycle t + 4. The stage controls are decoded one cycle ahead
and registered inside the CMAC, so the frame tokens drive no adder. The
trackers and the comb take their frame controls in the same way, from the
token one position earlier, and register them beside their own logic. The
sequencer's busy flag is registered too, which keeps the acceptance decision
two gates deep behind ``fe_valid``.

Lane datapath
-------------

Sample n of a lane is x[n]. Its prediction is formed before it arrives:

.. code-block:: text

   Σc[n]   = c_0[n] + c_1[n] + c_2[n]
   comb[n] = P(w_1[n], y_1[n]) + P(w_2[n], y_2[n])
   r[n]    = sat16(x[n] - Σc[n])                    (per component)
   e[n]    = sat16(x[n] - Σc[n] - comb[n])          (per component)

e[n] leaves on the equalizer port. r[n], the carrier-cancelled sample, is
written to line delay 1.

Carrier trackers
~~~~~~~~~~~~~~~~

Each lane has three trackers, k = 0, 1, 2. Tracker k has a numerically
controlled oscillator (NCO) with phase θ_k, a second-order PLL with
integrator I_k, and a complex amplitude a_k adapted by sign-error LMS.

.. code-block:: text

   φ_k[m]   = SIN(θ_k[m] + 2^22) + j SIN(θ_k[m])     (cosine, sine)
   c_k[m]   = P(hi16(a_k[m]), φ_k[m])
   pd_k[n]  = sat16(rnd15(Im(e[n] * conj(c_k[n]))))
   g_k[n]   = csgn(e[n]) * conj(φ_k[n])               (exact, 17 bits)
   a_k[n+1] = sat24(a_k[n] + floor(g_k[n] * 2^(8 - MU_A)))   (per component)
   kp_k[n]  = floor(KP_k * pd_k[n] / 2^8)
   ki_k[n]  = floor(KI_k * pd_k[n] / 2^16)
   I_k[n+1] = sat24(I_k[n] + ki_k[n])
   θ_k[n+2] = (θ_k[n+1] + FREQ_k + I_k[n+1] + kp_k[n]) mod 2^24

``SIN`` is a quarter-wave table in logic. It uses the top 10 bits of the
phase, ``p = floor(θ / 2^14)``, as quadrant ``q = p[9:8]`` and index
``i = p[7:0]``. The table holds ``T[i] = round(32767 * sin(2π (i + 0.5) / 1024))``
for i = 0 to 255, so folding is exact:

.. list-table::
   :header-rows: 1

   * - q
     - 0
     - 1
     - 2
     - 3
   * - SIN
     - T[i]
     - T[255 - i]
     - -T[i]
     - -T[255 - i]

A disabled tracker (its bit of CTRL.TRK_EN is 0) keeps a_k and I_k at zero
and does not adapt, so c_k = 0 and pd_k = 0. Its phase still advances by
FREQ_k each sample. After reset every a_k, I_k and θ_k is zero, so
θ_k[0] = θ_k[1] = 0, and φ_k is the phasor of phase zero, (T[255], T[0]).
Writing CTRL clears nothing at once: AMP_k keeps its value until the next
frame writes zero.

A tracker is locked when two conditions have both held for LOCK_CNT
consecutive samples: the filtered phase error is below LOCK_THR, and the
larger of \|hi16(a_k)\| over the two components is at least AMP_MIN. The
filtered phase error is a first-order average of \|pd_k\|:

.. code-block:: text

   pf_k[n+1] = pf_k[n] + floor((|pd_k[n]| - pf_k[n]) / 16)       (17 bits)
   cond_k[n] = pf_k[n+1] < LOCK_THR  and  max(|hi16(a_k[n+1]).I|, |hi16(a_k[n+1]).Q|) >= AMP_MIN
   cnt_k[n+1] = cond_k[n] ? min(cnt_k[n] + 1, 255) : 0
   LOCK_k   = cnt_k >= LOCK_CNT  and  LOCK_CNT > 0

The amplitude condition keeps a tracker with no carrier unlocked (DR-15):
with a_k near zero, pd_k is near zero for any input. Reset clears pf_k and
cnt_k, so no tracker reports lock before it has seen samples.

Adaptive comb
~~~~~~~~~~~~~

The programmed line delay D is in quarter samples, D = 4a + b with
a = floor(D / 4) and b = D mod 4. D is clamped to 8 to 4088, so a >= 2 and
a + floor(b / 2) <= 1023.

Line delay 1 holds r. Tap 1 interpolates between r[m - a] and r[m - a - 1]:

.. code-block:: text

   A = R1(m - a),  B = R1(m - a - 1)
   y_1[m] = floor(((4 - b) * A + b * B + 2) / 4)            (per component)

Line delay 2 holds s[m] = R1(m - a), which is one of the two line-delay-1
reads, so it costs no extra access. Tap 2 reads it at 2D - 4a quarter samples,
a2 = a + floor(b / 2) whole samples plus b mod 2 halves:

.. code-block:: text

   b even:  y_2[m] = R2(m - a2)
   b odd:   y_2[m] = floor((R2(m - a2) + R2(m - a2 - 1) + 1) / 2)

Tap 2 is thus exactly at 2D, and both taps are two-neighbour interpolations
(DR-7). ``R1(j)`` and ``R2(j)`` are the stored words, or zero where the word
has not been written since the line delay was last marked empty (next
section). The weights adapt by sign-error LMS:

.. code-block:: text

   h_i[n]     = csgn(e[n]) * conj(y_i[n])                       (exact, 18 bits)
   w_i[n+2]   = sat24(w_i[n+1] + floor(h_i[n] * 2^(8 - MU_W)))  (per component)

and the products use ``hi16(w_i)``. With CTRL.COMB_EN = 0 both weights stay
zero and do not adapt. After reset, w_i[0] = w_i[1] = 0.

Line delays and empty marking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line delay holds 1024 samples in two 512 x 32 macros: sample j goes to
the even macro if j is even and the odd one otherwise, at word
floor(j / 2) mod 512, with I in bits 31:16 and Q in bits 15:0. Both
interpolation neighbours are therefore in different macros and are read in the
same cycle, and every macro sees at most one read and one write per sample.

Each line delay counts the samples written since it was last marked empty,
saturating at 1024. A read at distance d behind the newest written word
(d = 0 is the newest) returns the word if d is less than that count, and
zero otherwise. Line delay 1 is read after the frame's write and line delay
2 before it:

.. list-table::
   :header-rows: 1

   * - Read in the frame of x[n]
     - Word
     - Distance
   * - line delay 1, A of y_1[n+2]
     - r[n + 2 - a]
     - a - 2
   * - line delay 1, B of y_1[n+2]
     - r[n + 1 - a]
     - a - 1
   * - line delay 2, first word of y_2[n+2]
     - s[n + 2 - a2]
     - a2 - 1, newest word is s[n+1]
   * - line delay 2, second word of y_2[n+2]
     - s[n + 1 - a2]
     - a2

The value written to line delay 2 in the frame of x[n] is s[n+2], that is
the zeroed-or-valid A read of the same frame.

Both line delays are marked empty by reset, at the end of BIST (DR-3) and
when a new D takes effect. A write to the DELAY register takes effect at the
start of the next frame, and that frame finds both line delays empty, so a
tap never reads at an old delay or reads an unwritten word (DR-14). Because no
unwritten word reaches the datapath, a four-state simulation stays free of
X after reset.

Latency and loops
~~~~~~~~~~~~~~~~~

The prediction of x[n] does not depend on x[n], so it is computed during the
previous frames and only a subtraction is left when x[n] arrives. The
error e[n] updates the amplitudes used for sample n+1, and the comb weights
and carrier phases used for sample n+2.

Corner cases of the arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These follow from the equations above and are fixed here because the model
and the RTL must agree on them bit for bit.

* Conjugates are exact. Where an operand's imaginary part is -32768, its
  conjugate is +32768, so the product is subtracted rather than formed from
  a negated 16-bit operand. The same holds for conj(φ_k) and conj(y_i) in the
  sign steps.
* x - Σc - comb needs 19 bits before sat16.
* A disabled tracker forms pd_k = 0 and a_k[n+1] = I_k[n+1] = 0 in each
  frame. The c_k[n] formed in the frame before still enters Σc[n], so AMP_k
  reads zero from the frame after TRK_EN falls. Its lock detector runs on
  pd_k = 0 and a_k = 0, so it never locks while AMP_MIN is above zero.
* AMP_MIN is unsigned. A DELAY write takes bits 11:0 and clamps them to 8 to
  4088, and every DELAY write marks the line delays empty, even one that
  writes the value already in use.
* With COMB_EN = 0 the weights are zero, comb = 0 and W1 and W2 read zero,
  while the line delays are still written and FILL still counts. When COMB_EN
  falls, comb[n] and comb[n+1], formed before frame n, the first to use
  COMB_EN = 0, still enter e[n] and e[n+1].
* A new D or a BIST clear before sample K keeps comb[K], comb[K+1] and the
  taps y_i[K] and y_i[K+1] formed before it, and the latter still drive the
  weight steps of frames K and K+1. The BIST clear sets the weight state to
  zero, so w_i[K+2] = 0 + step(e[K]).
* Line delay 2 stores the zeroed A read while line delay 1 is refilling, and
  those zeros count as written words.
* Both line delays share one sample pointer, which runs on through empty
  marks.
* A DELAY write takes effect at the end of the cycle after the register
  request. A frame that starts in that same cycle keeps the old D, and the
  next frame applies the new one and marks the line delays empty. Several
  writes before a frame give one empty mark with the last value.
* After N samples, x[0] to x[N-1], W1 and W2 read w_i[N+1], AMP_k reads a_k[N],
  PERR_k reads pf_k[N], LOCK compares cnt_k[N] with the current LOCK_CNT, and
  FILL includes the last frame's writes.

Frame schedule
--------------

A frame starts (t = 0) when a sample is accepted into the lane's port
register. e[n] and r[n] are registered at t = 1. Products issue in slots
s = t - 2. Frames may start later than 11 cycles apart, and with 11-cycle
spacing the tail of frame n (t = 11 to 16) overlaps the head of frame n+1.

.. list-table:: Slots of the frame of x[n]
   :header-rows: 1

   * - Slot
     - Issue t
     - Product
     - Result at t
     - Used for
   * - 0, 1, 2
     - 2, 3, 4
     - e[n] * conj(c_k[n])
     - 6, 7, 8
     - pd_k[n]
   * - 3, 4, 5
     - 5, 6, 7
     - hi16(a_k[n+1]) * φ_k[n+1]
     - 9, 10, 11
     - c_k[n+1] and Σc[n+1]
   * - 6, 7, 8
     - 8, 9, 10
     - (KP_k + j KI_k) * pd_k[n]
     - 12, 13, 14
     - kp_k, ki_k, θ_k[n+2]
   * - 9, 10
     - 11, 12
     - hi16(w_i[n+2]) * y_i[n+2]
     - 15, 16
     - comb[n+2]

.. list-table:: Other events of the frame of x[n]
   :header-rows: 1

   * - t
     - Event
   * - 0
     - e[n] and r[n] formed from the port register and the hold registers
   * - 1
     - sign of e[n] registered for the LMS steps
   * - 3, 4
     - a_k[n+1] formed, I then Q, ready at t = 5
   * - 3 to 6
     - w_1[n+2] and w_2[n+2] formed, one component a cycle, ready at t = 7
   * - 2
     - line delay 1 writes r[n]
   * - 8
     - line delay 1 reads both neighbours of y_1[n+2]
   * - 9
     - line delay 2 reads both neighbours of y_2[n+2]
   * - 10
     - line delay 2 writes s[n+2]; y_1[n+2] interpolated; the comb hold
       register takes comb[n+1]
   * - 11
     - y_2[n+2] interpolated
   * - 13 + k, 14 + k
     - tracker k looks up the cosine and the sine of θ_k[n+2]

A macro read in cycle c returns its word in the capture register at the
macro's pins in cycle c + 2 (the macro's 6.38 ns clock-to-output leaves no
room for logic), and interpolation takes one more cycle. The capture register
loads A_DOUT every cycle, and the macro's output holds the last word read. A
read whose distance is not below the fill count is not issued to the macro,
nor is the read of a neighbour whose interpolation weight is zero (b = 0 on
line delay 1, b even on line delay 2); the tap takes zero instead. So no
unwritten word is ever read.

Loop slack
~~~~~~~~~~

The prediction loop has no spare cycle. The last carrier product of frame n
is accumulated into the carrier hold register in cycle 10, and x[n+1] can be
in the port register in cycle 11, where it is subtracted. A fifth CMAC stage
would break this loop.

The phase loop has two spare cycles (DR-8). The PLL step of tracker k takes
the full-precision products from the CMAC's third stage at t = 11 + k, one
cycle before the result register, and updates I_k there. θ_k[n+2] is in its
register at 13 + k, and the product that uses φ_k[n+2] issues in the next
frame at t >= 16 + k. The sine table takes two cycles (cosine at 13 + k, sine
at 14 + k), so one cycle is left.

The amplitude loop has no spare cycle either: e[n] is registered at t = 1,
its sign at t = 2, the amplitude steps run one component a cycle at t = 3
and 4, and slot 3 issues with the new amplitude at t = 5. The comb weights
are ready at t = 7 for products at t = 11 and 12. Every error thus reaches
the amplitudes within 5 cycles, the comb weights within 7 and the phases
within 15, inside the specification's 22.

Hold registers
~~~~~~~~~~~~~~

The carrier sum and the comb sum have separate accumulators. The carrier
accumulator is itself the carrier hold register: it is loaded with c_0[n+1] at
the end of cycle 8 of frame n and takes c_1 and c_2 in cycles 9 and 10, so it
holds Σc[n+1] from cycle 11. The next sample cannot arrive before cycle 11,
so no sample sees a partial sum. The comb accumulator holds comb[n+2] from
cycle 16 of frame n, and the comb hold register copies
it in cycle 10 of frame n+1, after x[n+1] has used comb[n+1] (DR-6, DR-13). A sample arriving late therefore always meets its own prediction.

Sample port and acceptance
--------------------------

fe_valid, fe_i and fe_q are registered at every clock with no logic in
front. A sample in the port register is accepted, starting a frame, when the
lane is running (not in reset and not stopped for BIST) and either no sample
has been accepted since reset or at least 11 cycles have passed since the
last accepted one. A valid sample that is refused while the lane is running
sets the lane's sticky OVERRUN flag. Samples that arrive while the lane is
stopped for BIST are dropped without a flag.

e[n] leaves on the equalizer port register four cycles after x[n] was in the
input port register: if fe_valid is high at rising edge k, eq_valid is high
after rising edge k + 4, for one cycle, with eq_i and eq_q. eq_i and eq_q
keep their value until the next valid. The latency is the same on every lane
and for every setting.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - clk
     - 117.93 MHz (8.4796 ns)
     - lanes, register slices, BIST, APB core side
   * - pclk
     - 50 MHz
     - APB slave
   * - tck
     - 20 MHz
     - TAP

The three clocks are asynchronous to each other. Each has one tree from its
north pin. The SRAM clock pins are on the core tree. Each lane has one clock
gate (sg13g2_slgcp_1 behind ``acr_clkgate``, test enable from scan_en) that
stops the per-sample state registers of its trackers and comb while no frame
is in flight. Its enable is any frame token, the BIST clear, a DELAY write, or
the core reset being asserted (so that a reset held from time zero reaches
the gated flops).

rst_n and preset_n are asserted asynchronously and released through a
two-flop synchronizer in their own domain (``acr_reset_sync``). trst_n resets
the TAP directly, assertion and release, because IEEE 1149.1 requires the
controller to follow TMS from the first TCK after TRST* rises (DR-4). In
scan_mode the reset pins drive the flops directly.

Crossings
~~~~~~~~~

Every single-bit crossing goes through ``acr_sync``, two flops in the
destination domain. Multi-bit values cross as qualified data: they are held
stable by the source from before the synchronized qualifier rises until it
has been acknowledged.

APB to core. The APB slave passes each access over a four-phase request and
acknowledge. Address, write flag and write data are held in pclk registers
while the request is high. The core acts only on a rising edge of the
synchronized request that it has seen low since its own reset, copies
address and data into clk registers on that edge, performs the access, holds
the read data and raises the acknowledge. The slave completes the access
when the synchronized acknowledge is high, then drops the request. It raises
a request only while the synchronized acknowledge is low and the core-ready
status is high. preset_n does not clear the held address and data (DR-2).

The core-ready status is the released core reset, synchronized into pclk by
flops that rst_n also clears asynchronously (preset_n does not clear them).
The held address and data are reset by that status, not by preset_n. A rst_n pulse of any width
therefore clears it, and while it is low the slave drops a pending request
and completes the access with PSLVERR (DR-17). An rst_n that arrives in the
completion cycle turns the completion into PSLVERR with zero read data,
since the reset undoes the access.

The request is raised from the APB setup phase. An edge detector counts a low
request only once its synchronizer holds a real sample, two cycles after its
own reset, because the synchronizer's reset value is not an observation.
A request withdrawn by preset_n before its acknowledge may still be performed
by the core, but is never acknowledged. The slave has no guard of its own
against an acknowledge left over from before preset_n: the core drops any
acknowledge within four clk cycles (33.9 ns) of the request falling, which is
shorter than the slave's two-pclk reset release (40 ns). This holds while clk
is faster than twice pclk; 117.93 MHz against 50 MHz leaves 18%, and the
integration notes state the bound.

TAP to core. MBIST_CTRL sets a request level in the tck domain. The core
starts BIST only on a rising edge of the synchronized request that it has
seen low since its own reset, so neither rst_n nor trst_n can start a BIST
(DR-12). The core raises done, with the result held stable, when
the run ends. The tck side copies the result on the synchronized done edge,
marks it valid and drops the request, and the core then drops done. The tck
side clears the result and its valid bit at each start and accepts a new
start only while the synchronized done is low (DR-16). A request
that falls while BIST runs (trst_n, or a cancel through MBIST_CTRL) stops
the run.

Memory BIST
-----------

Each lane's BIST engine sits in its channel and runs March C- on its four
macros in parallel through the A_BIST pins at core speed, with solid
all-zero and all-one backgrounds:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is 10 x 512 operations, one a cycle. Each macro has its own fail bit,
set by any read that differs from the expected word.

The macro forbids any access in the cycle before and after A_BIST_EN changes,
and its Liberty has no arc to show it. A run therefore goes through these
steps, which the SRAM wrapper's assertion checks (DR-3):

#. The lane stops accepting samples (STATUS.STOPPED is set) and waits until
   no frame token is active in cycles 1 to 17.
#. A_MEN and A_BIST_MEN are held low for two cycles, A_BIST_EN rises, and
   both stay low for two more cycles.
#. March C- runs. A stop request ends it after the current operation.
#. Two idle cycles, A_BIST_EN falls, two idle cycles.
#. The comb weights are cleared and both line delays are marked empty, since
   they now hold test patterns. The lane accepts samples again.

Trackers keep their state through BIST. Every start, even one stopped before
the first operation, goes through the whole handover, so it leaves the comb
weights at zero and the line delays empty. A stopped run keeps the fail bits
of the operations it made. The shared controller starts every
lane at once, which is the all-macro BIST workload for power, and collects
a pass or fail bit per macro.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. TDO
leaves a rising-edge register, and the chip retimes it on the falling edge
at its pad. The block delivers TDO within 10 ns of the rising edge, so the
chip keeps 15 ns of the half period (DR-5). EXTEST and SAMPLE/PRELOAD need a
boundary register at the chip's pins, which belongs to the chip's TAP, so
they decode to BYPASS here. The instructions and data registers are listed in
the interface specification.

Scan
----

Scan replaces every flop with sg13g2_sdfrbp. Chains hold at most 300 flops,
each within one lane or within the shared logic and within one clock domain,
so no lockup latch is needed and a failing chain points to one lane. The
scan ports are in the RTL with outputs tied low, so that RTL, netlist and LEF
agree. In the shift mode scan_en and scan_mode are 1 and the tester drives
clk, pclk and tck at 25 MHz.

Floorplan
---------

The die is a rectangle exactly 1.4:1, taller than wide, with the core inset by
the same margin on every side. Utilization is 53% of the core (standard
cells without fill and decap, plus macros). The die is fixed at RTL freeze
from the measured area; the sizes below are the plan's estimates and are
replaced by measured figures in runs/.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cell area
     - Macro area
     - Core at 53%
     - Core W x H
   * - 3
     - about 0.78 mm2
     - 0.957 mm2
     - 3.3 mm2
     - 1.53 x 2.14 mm
   * - 4
     - about 1.0 mm2
     - 1.275 mm2
     - 4.3 mm2
     - 1.75 x 2.45 mm

The SRAMs form one column at the east side of the core, two macros wide
with 3.36 um (seven sites) between the two macros of a row (836.6 um), running
the core's full height. Abutted, the macros' layouts break the kit's Metal1
and NWell spacing rules at their shared edge (DR-34); 0.96 um clears those,
and 3.36 um also clears the 3.2 um nBuLay spacing (NBL.c) that the
sign-off's DRC checks between the macros' wells, which it reads without
their ties. Lanes are stacked north to south,
lane 0 first. In each lane the top macro row is R0 with its pins facing down,
the bottom row MX with its pins facing up, and the lane's channel lies
between them. Rows of neighbouring lanes meet back to back, 20 um apart. The
channel height is what the core height H leaves:

.. code-block:: text

   channel = (H - 20 * (LANES - 1) - LANES * 382.7) / LANES

This is about 320 um at three lanes and 210 um at four, and it must stay at
least 150 um, which bounds how far the core can shrink (DR-1).

The shared logic (APB slave, TAP, BIST controller, reset synchronizers) sits at
the north end of the region west of the column, under its north-edge pins.
The channel holds the comb, line-delay control, SRAM capture registers,
BIST engine and the output registers at its east end. The trackers,
sequencer and CMAC lie west of the column, with the CMAC at the channel's west
mouth and the input registers at the west edge. Each lane's datapath thus
runs west to east through its own channel on Metal1 to Metal4.

Pins: front-end ports on the west edge at their lane, equalizer ports on the
east edge at their lane's channel, everything else on the north edge. Signal
pins are on Metal3 on the west and east edges and on Metal2 or Metal4 on the
north. Macro halos are 10 um.

Power grid and IR drop
----------------------

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and nothing
is drawn on TopMetal2. TopMetal1 carries a core ring and vertical straps,
Metal5 horizontal straps, and the standard-cell rails are Metal1 followpins
with via stacks. Over the macros, Metal5 straps cross their Metal4 VDD!,
VDDARRAY! and VSS! pins. Each rail has six TopMetal1 pins, three on the north
edge and three on the south edge at 1/6, 1/2 and 5/6 of the width, where the
chip's TopMetal2 straps land.

The limit is 2% static drop at 1.25 times the higher of full-load traffic
and all-macro BIST. Static drop is linear in current, so the limit at the
measured power is 2% / 1.25 = 1.6%, which is 19.2 mV at the typical corner.
In BIST every macro makes one access a cycle at about 39 pJ (typical
Liberty), 4.6 mW a macro, so the macros alone take 55 mW at three lanes and
74 mW at four. The grid is sized for 120 mW (100 mA a rail), with about 5 mV
each in TopMetal1, in Metal5 and its via stacks, and in the Metal1 rails
(DR-9).

Timing budgets
--------------

At the slow corner (1.08 V, 125 C), with 5% OCV, 0.25 ns setup and 0.05 ns
hold uncertainty, and the scan flop's mux, a core stage has about 7 ns of
logic. A 16 x 16 multiplier takes two stages.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Front-end input
     - 3.4 ns outside, port register at the west edge with no logic in front
   * - Equalizer output
     - 3.8 ns outside, port register at the east edge with no logic behind
   * - APB
     - 10 ns in and out of 20 ns
   * - TAP
     - 25 ns in and out of 50 ns, and 40 ns on tap_tdo for the chip's retiming
   * - Scan ports
     - half the period in and out, 20 ns in shift
   * - SRAM read
     - 6.38 ns macro clock-to-output, about 1.1 ns left to the capture register
   * - Crossings
     - set_max_delay of the destination clock's period, with set_false_path -hold

The SRAM read budget is 8.48 ns less 5% derate (0.42 ns), 0.25 ns
uncertainty, 6.38 ns clock-to-output and the capture flop's setup (about
0.3 ns), which leaves about 1.1 ns of wire, so the capture register sits at
the macro's pins.

Units
-----

Each unit is one SystemVerilog module in its own file under rtl/.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - u_rst_core, u_rst_apb
     - acr_reset_sync
     - clk, pclk
     - reset release synchronizers with the scan_mode bypass
   * - u_apb
     - acr_apb_slave
     - pclk
     - APB3 slave, request side of the handshake, core-ready synchronizer
   * - u_bridge
     - acr_reg_bridge
     - clk
     - acknowledge side of the handshake, master of the core register bus
   * - u_regs
     - acr_shared_regs
     - clk
     - shared slice
   * - u_tap
     - acr_tap
     - tck
     - 1149.1 controller, IR, IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
   * - u_bist
     - acr_bist_ctrl
     - clk
     - start and stop handshake with the TAP, starts every lane, collects
       fail bits
   * - g_lane[k].u_lane
     - acr_lane
     - clk
     - one lane
   * - .u_regs
     - acr_lane_regs
     - clk
     - lane register slice
   * - .u_seq
     - acr_sequencer
     - clk
     - acceptance, overrun, frame tokens, CMAC slot control
   * - .u_cmac
     - acr_cmac
     - clk
     - operand select and the four-stage complex multiply-accumulate
   * - .u_trk0 to .u_trk2
     - acr_tracker
     - clk
     - NCO, PLL update, amplitude LMS, lock detector
   * - .u_trkN.u_sine
     - acr_sine
     - clk
     - quarter-wave sine table
   * - .u_comb
     - acr_comb
     - clk
     - line-delay addressing and fill counts, interpolation, weight LMS,
       comb hold registers
   * - .u_ld1_even, .u_ld1_odd, .u_ld2_even, .u_ld2_odd
     - acr_sram
     - clk
     - RM_IHPSG13_1P_512x32_c2_bm_bist (instance u_macro) with its capture
       register and the BIST handover assertion
   * - .u_bist
     - acr_bist_engine
     - clk
     - March C- on the lane's four macros, handover steps
   * - .u_cg
     - acr_clkgate
     - clk
     - sg13g2_slgcp_1 for the lane's per-sample state
   * - (inside the above)
     - acr_sync
     - destination
     - two-flop synchronizer

The core register bus runs from u_bridge to u_regs and every lane's
u_regs. A request is a one-cycle strobe with a 12-bit address, a write flag
and write data. The addressed slice registers it, performs a write at the
end of the next cycle, and returns read data and an error flag exactly two
cycles after the strobe. The fixed latency lets the bus be registered at each
lane's boundary, since the lanes are far apart.

Between u_bist and each lane there is a start pulse, a stop level, a done
pulse and four held fail bits. Inside the lane, the BIST engine stops the
sequencer, waits for it to report no frame in flight, drives the macros'
A_BIST pins and A_BIST_EN, and at the end pulses a clear that zeroes the comb
weights and marks both line delays empty.
