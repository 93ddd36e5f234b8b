ECO 1 buffer trial: BUF8s nearest their drivers, every lane's groups first
==========================================================================

Run 031 is a trial of the script fixes that the design review left open for ECO 1 (DR-53 and
DR-54), made on branch ``eco1-buf8-trial`` (commit ``c874464``), not on main. Release 1.2 keeps
its database; this run changes no release. It ran on this machine (15 cores, 47 GB) from 14:26
to 15:53 beside the flow of run 030, before that run reached its sign-off, on the release 1.1 database
that run 029 rebuilt (its fingerprint equal to eco/eco1/release-1.1.fingerprint), with the
ECO's router at eight threads as make runs it and at lower priority than run 030.

What the trial changes in flow/eco1.tcl:

* every lane's six register groups are chosen, and each lane's reset BUF8 is taken from them at
  the centre of their scan flops, before any other spare is taken, so that no lane's buffers
  come from groups that a later lane needs (DR-54);
* the BUF8 on each tracker's LOCK and on each read data bit is the free BUF8 nearest its driver
  from any group, and the stage stops when that BUF8 lies farther than ``ECO1_BUF8_MAX_UM``
  (DR-53);
* a read data driver within ``ECO1_READ_DIRECT_UM`` (40 um) of its read data register takes no
  buffer, since the A21OI is taken beside that register and the new branch is short.

The stop
--------

With the stop at 120 um the stage stopped before routing: ``the nearest free sg13g2_buf_8 for
LOCK buffer of tracker 1 is 143 um away, over 120 um``. A pass without routing
(``ECO1_ROUTE=0``) with the stop out of reach then listed every choice. The spare grid holds one
BUF8 in each of its 156 groups, so the nearest free BUF8 stands 37 to 213 um from its driver:

============  =========================  ======================================================
Lane          LOCK_0, LOCK_1, LOCK_2     Read data bits 12, 13, 14
============  =========================  ======================================================
0             113, 143, 167 um           driver 8 um from its register, no buffer; 137; 146 um
1             77, 120, 192 um            drivers 15, 8 and 30 um from their registers, no buffer
2             37, 101, 201 um            188, 181, 213 um (drivers 612 to 692 um from the registers)
============  =========================  ======================================================

Release 1.2's BUF8s stand 91 to 369 um from their drivers. The trial sets the stop at 250 um
(scripts/eco1.mk) and routed with it.

Route
-----

The stage joined 110 spares (release 1.2: 114; the four read data bits of lanes 0 and 1 with a
near driver take no BUF8), and lane 1's reset BUF8 came from its own groups. The router's first
pass left two nets over the antenna rule, ``eco1_lane2_read_0`` and ``eco1_lane2_lost_2``; one
round gave both new guides on Metal1 to Metal3, and the router and the antenna check were then
clean. Read from final.def by scripts/net_layers.py, both nets ended on Metal2 and Metal3 only
(278 and 43 um, 283 and 80 um); release 1.2's round net has 219 of its 248 um on Metal4 (DR-50).
scripts/eco1_nets.py against the release's DEF: 110 nets added, none removed, 208 changed, of
which 156 touched by the ECO and 52 moved by the router (release 1.2: 114, 215, 163 and 52).
``make eco1-masks``: only Metal1 to Metal5 and Via1 to Via4 differ from release 1.1, as in
release 1.2.

Timing before and after
-----------------------

flow/extract.tcl and the views' sessions (each corner in a session of its own):

==================================  ==================  ==================  ==================
Figure                              Release 1.1         Release 1.2         Trial
==================================  ==================  ==================  ==================
Setup, slow, flow's session         +0.168 ns           +0.165 ns           +0.167 ns
Hold, flow's session                +0.065 ns           +0.070 ns           +0.070 ns
Views: func slow setup / hold       +0.1675 / +0.2521   +0.1646 / +0.2403   +0.1672 / +0.2360
Views: func fast hold               +0.0630             +0.0633             +0.0643
==================================  ==================  ==================  ==================

scripts/eco1_paths.tcl (branch only; mode func with propagated clocks, setup at the slow corner
and hold at the fast corner with each database's own SPEF and no OCV, so its figures compare
the databases with each other and are not sign-off figures) on release 1.1 and release 1.2 as
run 029 built them and on the trial:

=====================================  ===============  ===============  ===============
Figure                                 Release 1.1      Release 1.2      Trial
=====================================  ===============  ===============  ===============
LOCK net slews, lane 0                 0.56 to 0.66 ns  1.38 to 1.72 ns  1.06 to 1.12 ns
LOCK net slews, lane 1                 0.29 to 0.53 ns  0.92 to 1.09 ns  0.64 to 1.10 ns
LOCK net slews, lane 2                 0.19 to 0.56 ns  0.75 to 1.05 ns  0.63 to 0.79 ns
Setup to read data bits 12 to 14, l.0  4.80 4.25 4.46   3.84 3.25 1.49   4.16 3.61 2.12
Setup to read data bits 12 to 14, l.1  4.91 4.08 4.62   4.10 3.55 3.33   4.31 3.38 3.53
Setup to read data bits 12 to 14, l.2  2.19 2.15 2.15   2.03 1.29 1.96   2.04 1.44 2.13
Worst slew of a new net                (none)           1.13 ns          1.11 ns
New registers' D: setup / hold         (none)           1.29 / 0.33 ns   1.44 / 0.29 ns
=====================================  ===============  ===============  ===============

After the ECO the worst path to a read data bit runs through the new logic: from the tracker's
lock counter through LOCK, its BUF8, the fall detector and the A21OI (lane 0, bit 14 in the
trial), so part of the loss against release 1.1 belongs to the change itself. The trial keeps
more of it than release 1.2 on eight of the nine bits and loses 0.17 ns on lane 1's bit 13.

Own checks on the trial's netlist
---------------------------------

``make eco1-lost-netlist``: 417 of 417 STATUS reads as expected. ``make netlist-checks`` with
ECO 1's variables: scan shift 40 of 40 chains (7,382 flops), four-state with no unknown, BIST
12 of 12 macros. ``make eco1-views`` wrote every view.

Not run
-------

The sign-off of level acr_eco1, the kit's whole deck, power, the grid current, the strict
antenna check and the view checks were not run on the trial, and no whole ``make signoff`` was
made of it. The trial is the basis for a later change of ECO 1, which would need a whole run and
a new release; release 1.2 stays as runs 028 and 029 built it.
