Release 1.1 rebuilt on a new machine, and the start of ECO 1
============================================================

Run 024 is one ``make signoff`` of commit ``4d0bd8b`` from a fresh clone with an empty build
folder, on a new machine of the same kind, with sign-off 1.6d. Commit ``4d0bd8b`` is release 1.1's
design (``8d86426``) with two settings written down that run 023 gave on make's command line:
NUM_CORES = 12 in flow/config.mk and the sign-off at ``-j 6`` in the Makefile. The thread count
is pinned because the placer and the routers repeat a database exactly only at a fixed thread
count. The run was made to rebuild release 1.1's final database for ECO 1, whose start it is, and
to see whether the database repeats exactly on another machine at the same thread count. It ran
without ``--record``.

The flow ran from 14:35 to 16:44 (filled GDS) and the views to 16:50. The sign-off ran from 16:50
to 17:43, beside power on both workloads, the own checks and the kit's whole DRC deck.

Every figure read along the flow equals run 023's:

.. list-table::
   :header-rows: 1

   * - Stage or item
     - Run 023
     - Run 024
   * - global route, before and after its repair
     - -0.760 ns (TNS -40.12 ns), +0.048 ns, hold +0.018 ns
     - -0.760 ns (TNS -40.120 ns), +0.048 ns, hold +0.018 ns
   * - ECO
     - setup 0.169, hold 0.003, with the ports' margin -0.042 ns; 185 hold buffers
     - setup 0.169, hold 0.003, with the ports' margin -0.042 ns; 185 hold buffers, 3 diodes
   * - after the ECO, extracted
     - +0.168 ns, hold +0.065 ns
     - +0.168 ns, hold +0.065 ns
   * - sign-off setup and hold
     - +0.16753 ns, +0.0898 ns
     - +0.16753 ns, +0.089838 ns
   * - synthesized cells, power
     - 75,971, 118.99 mW
     - 75,971, 118.99 mW
   * - placed utilization (``make check-layout``)
     - 53.82%
     - 53.82%
   * - scan shift
     - 40 of 40 chains, 7,364 flops
     - 40 of 40 chains, 7,364 flops

The sign-off's verdict was ``SIGNOFF FAIL acr (not signed off): 29 passed; failed: lock``. The lock
has held signoff/acr_eco1.limits.toml since ECO 1 began, and commit ``4d0bd8b`` predates it:

::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 21 locked files are missing or changed: signoff/acr_eco1.limits.toml

Every other check passed, the record check included (18 of 18 items against runs/signoff.csv
of run 023). The verdict is therefore no finding on the design. The same commit with the
ECO's limits file copied in would have passed the lock as main does (``signoff lock``: LOCK PASS).

Fingerprint of release 1.1
--------------------------

scripts/fingerprint.py hashes the final DEF from its DIEAREA line on and the final GDS written
again by KLayout without its dates. On run 024's database it gives the values committed as
eco/eco1/release-1.1.fingerprint. Run 023's own files are not on this machine, so the fingerprint
is that of the rebuild; the table above is the evidence that the rebuild is release 1.1. The same
DEF, streamed and filled again in another folder about twenty minutes later, gives the same GDS
fingerprint, so it depends on neither the date nor the path. ``make eco1-start`` compares a
rebuilt start with it, and ``make eco1-demo`` shows it failing on a DEF with one placement
moved and on a GDS pair moved by 0.04 um.

The kit's deck
--------------

``make check-drc-kit`` ran the kit's whole deck on the filled GDS with the SRAMs' own layouts from
16:50 to 18:19 (5,336 s), at eight threads beside the sign-off at ``-j 6``, power, the own checks
and the trials of ECO 1 (runs/025). All 39 tables completed, none crashed, and it found only the
6,144 off-grid pin markers inside the macros, which the check allows::

    39 tables of the kit's deck completed, runner exit 1
    metal1_pin_Offgrid           inside a macro         6144  allowed
    ok  drc_kit: 6144 markers, all metal1_pin_Offgrid inside the macros' layouts

This run used the check as it was before the retry of a crashed table (runs/024-drc-kit-crash),
since its commit predates it. The crash seen on another machine did not repeat here. Every own
check and each demonstration passed, and ``make signoff`` ended at 18:20 with status 2, from the
lock check alone. The whole make took 3 h 45 min.

The picture doc/layout_placed.png shows this run's placement by lane.
