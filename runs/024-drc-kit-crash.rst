KLayout crash at the end of the kit's maximal table
===================================================

``make check-drc-kit`` runs the kit's DRC runner (run_drc.py) on the filled GDS with the SRAMs'
own layouts. The runner starts one ``klayout -b`` per table, 39 in all, in a pool of ``--mp``
worker processes. In one whole run on another machine of this kind, beside the sign-off at
``-j 4``, the maximal table printed ``Number of DRC errors for maximum rule set: 0`` and KLayout
0.30.8 then died with signal 11 in ``__libc_free``. The runner logged the exception, and the
check failed on it. That was correct, but it cost the whole 1.5 hour run. The check now runs a
table whose klayout crashed once more on its own, and passes only if that retry completes.

How the runner runs a table
---------------------------

Each worker runs one table with ``check_call`` through ``/bin/sh`` (dash here), as::

    klayout -b -r '<deck>' -rd threads='<density_thr>' -rd drc_json_default=... -rd drc_json=...
      -rd run_mode='deep' ... -rd no_feol='true' -rd no_beol='true' -rd no_offgrid='false'
      -rd no_angle='false' ... -rd no_forbidden='true' -rd no_pin='true' -rd topcell='<top>'
      -rd input='<gds>' -rd report='<run_dir>/<stem>_<top>_<table>.lyrdb'
      -rd log='<run_dir>/<stem>_<top>_<table>.log' -rd tables="<table>"

The deck is rule_decks/density.drc or rule_decks/sg13g2_maximal.drc for those two tables and
ihp-sg13g2.drc for the 37 others. Every table is given ``--density_thr`` threads, so the check's
``--threads 8`` allows eight klayout processes of eight threads each. A non-zero exit raises an
exception in the worker, and the runner logs ``<table> generated an exception: Command '...'
returned non-zero exit status N.`` with a traceback, and goes on. At the end it merges the
reports of the tables that returned into ``<stem>_<top>_full.lyrdb`` and deletes them. A crashed
table's report, if klayout wrote one, is left beside the full report and is not merged. The
runner's exit status (0, or 1 for violations) follows the merged report only, so it does not show
a crash.

KLayout catches SIGSEGV itself, writes ``~/.klayout/klayout_crash.log`` (one file for all the
parallel tables) and exits with the signal number, so a crash inside KLayout reads ``exit status
11``. A process killed by the signal reads 139, from the shell.

The runner's ``--table`` option cannot repeat one table of the whole run:

* It sets ``no_offgrid`` and ``no_angle`` to true. These act only on the ``main`` table, so for a
  single table only two log lines differ.
* It runs every named table from ihp-sg13g2.drc. ``--table sg13g2_maximal`` on the SRAM pair ran
  no rule at all, logged ``KLayout DRC run for tables 'sg13g2_maximal' completed in 0.79
  seconds``, wrote an empty report under the name the check reads, and the runner printed ``KLayout
  DRC Check Passed`` with exit 0. ``--table density`` passed the same way with an empty report,
  on the pair that the density deck fails on M5.j, TM1.c and TM2.c.
* Two ``--table`` options merge into ``<stem>_<top>_full.lyrdb`` and delete the table reports. On a
  copy of a whole run's folder this replaced the run's full report.
* Ruby's logger appends to an existing log, so a rerun into the same folder keeps the first
  attempt's completion line in the table's log.

The log and report names of a ``--table`` run are the ones scripts/drc_kit.py reads, and the runner
adds a ``drc_run_<time>.log``.

Retry in the check
------------------

After the runner ends, scripts/drc_kit.py takes every table named in a ``generated an exception``
line as crashed, whatever its log says, since the maximal table had completed its log before it
died. For each one it builds the table's command with the runner's own functions (``parse_args``,
``generate_klayout_switches``, ``build_switches_string``) and the same switches as the whole run,
and fails if that is not exactly the command of the runner's exception line. It moves the first
attempt's log and report aside (``.first.log``, ``.first.lyrdb``), runs the command once through
``/bin/sh``, keeps its output in ``<stem>_<top>_<table>.retry.out`` and writes ``retries.json``
for ``--judge-only``. The retry passes only with exit 0, the completion line in its own log and a
report. Both attempts are printed with their exit status and the last three lines of their logs.

A table that ended with exit 0 but without the completion line fails the check with no retry,
because the runner has already merged its partial report into the full one. Every other table's
log must hold the completion line, as before.

The retried table's report is judged beside the full report rather than merged into it. The full
report holds exactly the tables that returned, and the retry's report holds only that table, so
the two never overlap and their markers add up. The first attempt's report is never read. Each
report's rules must equal the runner's list for it, the printed one for the full report and the
runner's own ``get_rules_with_violations`` for a retry. The judgement of the markers is unchanged.

``make check-drc-kit-demo`` shows both outcomes on the pair of SRAM layouts 3.36 um apart. A
``klayout`` script on PATH (scripts/drc_kit_crash.sh, copied to build/drc_kit/demo/shim) lets the
named table run to its end and then kills itself with SIGSEGV on its first calls. The pair alone
fails the global density of Metal5, TopMetal1 and TopMetal2 (M5.j, TM1.c, TM2.c), since the macros
draw nothing above Metal4, so ``--fill`` adds 2.4 um stripes at 4.8 um pitch on those three layers.
With ``DRC_KIT_THREADS=2``::

    table sg13g2_maximal, first attempt: exit 139 (the shell's code for SIGSEGV)
        ... : KLayout DRC run for maximum ruleSet completed in 146.65 seconds
    table sg13g2_maximal, retry: exit 0, completed
        ... : KLayout DRC run for maximum ruleSet completed in 124.53 seconds
    crash_once: passed on the retry: ok  drc_kit: 512 markers, all metal1_pin_Offgrid inside the macros' layouts
    crash_twice: failed as expected: FAIL  drc_kit: table density crashed twice, in the kit's run and on its own (see spaced_PAIR_density.retry.out in ...)

The abutted pair (201 M1.b) and the GDS cut short still fail as before. The whole demonstration
took 9 min 18 s.

Looking for the crash
---------------------

Every run below is the maximal table's klayout command as the runner builds it, run alone on this
machine (KLayout 0.30.8, glibc 2.41, 15 cores) while the rel024 build used most of it. At most four
threads were ours at a time. The clip is a 60 x 60 um piece of the pair across the gap.

.. list-table::
   :header-rows: 1

   * - Input
     - Threads
     - Run under
     - Runs
     - Result
   * - SRAM pair, striped
     - 2
     - nothing
     - 4
     - exit 0, 122 to 132 s
   * - SRAM pair, striped
     - 4
     - nothing
     - 2
     - exit 0, 116 and 132 s
   * - SRAM pair, striped
     - 2
     - glibc's malloc check (``glibc.malloc.check=3``, ``MALLOC_PERTURB_=165``)
     - 3
     - exit 0, 209 to 223 s
   * - clip
     - 2
     - valgrind memcheck
     - 1
     - exit 0 after 1,065 s. No invalid read, write or free. 1,448 contexts of uninitialised
       values, in libruby and in code valgrind could not name, the last of them still inside the
       script.
   * - clip
     - 2
     - gdb
     - 1
     - exited normally
   * - full block, final.gds
     - 4
     - gdb
     - 1
     - stopped after 21 min inside the rules, no result (see below)

The maximal table also exited normally in the eleven other runs on the pair that the demonstration
and its development made (the real klayout under the shim is not counted).

The run on the full block was started at 16:51, when the rel024 build's final.gds had been written
and its sign-off and its own kit deck had begun beside it. At 17:13 our klayout held 3.8 GB, and
with the rel024 run's processes the machine had 3.3 GB of its 48 GB left. The run was stopped
then, so as not to push the rel024 run out of memory. That load, a sign-off and the kit's deck
on one 48 GB machine, is the one the crash came under.

The crash was not reproduced. On the small inputs KLayout freed everything at exit without an
error that glibc or valgrind could see. That does not rule out a heap fault that needs the full
die's data, eight threads per table or the memory pressure of the sign-off beside it. The other
machine's ``klayout_crash.log`` was not available, so the full backtrace of the crash is not known
beyond ``__libc_free``.

Not checked
-----------

* No run used eight threads per table or the runner's eight parallel tables, and no run on the
  full block reached its end. Only the stopped full-size run ran beside a sign-off.
* The rel024 build's own kit deck on the same GDS was not read, since its build folder was not to
  be touched apart from final.gds.
* valgrind ran on the clip only. At the clip's slowdown (26 times) the pair would have taken about
  an hour.
* The retry was shown with a shim that kills the process, not with KLayout's own crash handler
  (exit 11). The check treats every non-zero exit alike.
* A table that ends with exit 0 and no completion line was checked by editing a saved run
  (``--judge-only``), not by a real run.

Seen again in run 029
---------------------

Run 029 (runs/029-make-alone) met the crash on this machine, in ``make signoff`` beside the sign-off
of acr, ECO 1's route and sign-off and the kit's deck on ECO 1's GDS. The maximal table on
release 1.1's GDS logged its completion after 5,607 s and KLayout then exited with 11; its crash
log gives signal 11 in ``__libc_free`` under the destructor of ``db::DeepShapeStore``, at the end
of the script. The check ran the table again on its own, with KLayout's own crash handler now
behind the first exit, and the retry completed with exit 0 in 4,788 s, so the check passed. The
same table on ECO 1's GDS did not crash in that run.

Seen again in run 030
---------------------

Run 030 (runs/030-make-head) met the crash again on this machine, this time on ECO 1's GDS and
not on release 1.1's. The maximal table on ECO 1's GDS, run beside the sign-off of acr_eco1 and
the power runs, logged ``Number of DRC errors for maximum rule set: 0`` and its completion after
4,170 s at 18:52, and KLayout 0.30.8 then died with signal 11 in ``__libc_free``, under
``db::Layout::clear`` in the destructor of ``db::DeepShapeStore``: the same stack as in runs 024
and 029. The check ran the table again on its own from 18:52. The same table on release 1.1's
GDS completed without a crash in that run. The retry completed with exit 0 in 4,477 s, so the
check passed. In runs 029 and 030 the crash came once in each, on a different GDS, and the
retry never crashed.
