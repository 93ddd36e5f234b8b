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

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checks
   * - workload
     - nominal
     - 3000 samples per lane at 11 cycles, final registers, cycles per sample
       and latency; power is taken from this run
   * - spacing
     - nominal
     - 1500 samples with spacings of 11, 12, 14, 15, 40 and 11 to 30 at
       random, different per lane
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
     - IDCODE, BYPASS and the codes that decode to it, Pause states, TMS reset,
       trst_n and an instruction scan from the first TCK after it, with
       traffic running
   * - overrun
     - nominal
     - extra samples 3 to 10 cycles after accepted ones, OVERRUN set, kept by
       a 0 write and cleared by a 1 write
   * - regs
     - nocarrier
     - reset values, read-write and read-only fields, DELAY clamping,
       unmapped addresses and lane slice 3, no lock without carriers
   * - bist_status
     -
     - a plain BIST, one with TCK held through the run, one aborted by rst_n,
       and one stopped inside the march

The twelve runs take about 3.5 s together on the RTL. The testbench was seen
to fail on a changed expected sample, a changed expected register, a missing
case file, a stretched clock (watchdog) and an unknown run name.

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
