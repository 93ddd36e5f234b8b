ECO 1: STATUS.LOST_k in metal
=============================

ECO 1 adds the sticky loss-of-lock bits LOST_k (STATUS bits 14:12, see the
interface specification, section STATUS.LOST_k) to the design of release 1.1
without a new cell. Every cell of release 1.1 keeps its place and
orientation, fill and decap cells included, and the logic is built from the
spare groups that the flow placed for this purpose. Release 1.2 carries the
change. The RTL, model and testbench changes are patches in eco/eco1 that
make applies to a copy of the release's sources in build/eco1/src (make
eco1-src), and flow/eco1.tcl makes the change on release 1.1's final
database once its fingerprint matches the one recorded for the release
(make eco1-start).

Release 1.3 has LOST_k in its RTL and is laid out anew, so it needs no ECO.
The ECO's layout targets (make eco1-synth, eco1-start and the stages after
it, eco1-views, eco1-checks, eco1-signoff and eco1-demo) start from release
1.1's database and sources, which the build no longer makes; they stay in the
tree outside make signoff, make test and CI, and run at commit ``c8c7551``.
The patches in eco/eco1 are still applied to every source copy.

.. image:: eco1_routed.png
   :width: 300
   :alt: ECO 1 on the routed die: joined spares in red, changed nets in blue

The picture (``make doc/eco1_routed.png``, from run 027's database) shows the
joined spares in red and the wires of every net whose pins the ECO changed in
blue, both widened to show at the die's scale, over the free spares in grey.
The change stays in the west half, around the three lanes' register slices
(lane 0 to the north, lane 2 to the south).

Logic
-----

Per lane, the register slice's request, write and word[1] registers decode
a STATUS access, and per tracker two registers hold LOCK of the previous
cycle and the flag. The equations, as the cells build them:

.. code-block:: text

   status_request = request & word[1]                      and2
   status_write   = status_request & write                 and2
   status_read    = status_request & ~write                inv, and2

   locked_far_k   = locked[k]                              buf8
   locked_previous_k <= locked_far_k                       sdfrbpq
   fall_n_k       = ~(locked_previous_k & ~locked_far_k)   inv, nand2
   clear_n_k      = ~(status_write & data[12 + k])         nand2
   hold_n_k       = ~(lost_k & clear_n_k)                  nand2
   lost_next_k    = ~(fall_n_k & hold_n_k)                 nand2
   lost_k         <= lost_next_k                           sdfrbpq

   read_far_k     = read_mux[12 + k]                       buf8
   reg_rdata[12 + k].D = read_far_k | status_read & lost_next_k
                                                           a21oi, inv

``read_mux[12 + k]`` is the net that drove the read data register's D pin
in release 1.1. In a read cycle there is no write, so clear_n is 1 and
lost_next equals lost | fall, which is what the RTL shows in a read. The
equivalence check proves the two forms equal.

The tracker's LOCK and the read mux's output come from small cells. Each
gets a BUF8 from the nearest spare group that no lane had taken for its
registers when the BUF8 was chosen, which takes the new, long branch. The
register groups are the ones nearest the drivers, so in run 027 the BUF8s
stand 91 to 369 um from their drivers and the LOCK nets' slews rose from
0.19 to 0.66 ns to 0.75 to 1.72 ns (limit 2.51 ns). In lane 2 the read
mux already drove 610 to 700 um of wire in release 1.1. Without these
buffers run 026 read slews of up to 3.06 ns against the kit's 2.51 ns on
those nets, and setup +0.004 ns on lane 2's read path.

Per lane this takes 6 scan flops, 12 NAND2, 7 inverters, 3 AND2, 3 A21OI,
6 BUF8 for LOCK and the read data and one BUF8 for the reset (below), 38
cells, and 114 over the three lanes.
The unused NOR2 and MUX2 of every group remain for later changes.

Spares
------

The flow placed 156 spare groups on a 140 um grid clear of the macros. Each
group holds two each of NAND2, NOR2, AND2 and INV4, one BUF8, MUX2, A21OI and
one scan flop with reset (sg13g2_sdfrbpq_1), and ties every input low.
Free clock-leaf loads are few near the register slices, so for each lane
the script takes six groups one at a time from the thirty free groups
nearest the slice's request, write and word[1] registers. Each is scored by
its distance to the slice plus three times the clock wire to the nearest
ungated leaf that still has room, and that leaf load is reserved for the
group's scan flop. The two registers of each tracker come from these six
groups. Every gate is the free spare of its kind nearest the cells it joins,
in any group: the lock inverter and fall NAND2 near the tracker's lock
comparator and the new LOCK register, the clear NAND2 near the data
register, the read A21OI at the read data register and its inverter beside
it, and the two BUF8 of a tracker near the drivers of LOCK and of the read
mux, from groups that no lane had taken for its registers at that point.
These are the nearest free cells of their kind, not always near: in lane 2
the A21OIs stand 240 to 280 um from their registers. Inputs
that the change does not use stay on their ties.

Nets cut and joined
-------------------

Two existing pins per tracker change net and one per lane. The D pin of
``reg_rdata[12 + k]`` leaves the read mux's net and joins the new read
value, while the read mux's net keeps its driver and feeds a BUF8 that
drives the A21OI. In
each lane, the scan input of the register that follows the new ones in its
chain leaves the previous register's Q and joins the last new register's Q.
Where a lane's reset buffer takes the place of a register on a full reset
leaf (below), that register's reset pin moves to the buffer's output. Every
other existing net only gains loads: ``locked[k]`` (one BUF8), the Q nets of
request, word[1] (one each), write (two) and ``data[12 + k]`` (one), a clock
leaf and a scan enable net per new register, a reset net per lane, and the
Q net of the register before the new ones in the chain. A net that would
exceed the kit's fanout limit of 8 loads stops the script, and
reports/eco1_changes.txt lists every pin joined.

Clock, reset and scan enable
----------------------------

* Clock: each new register takes the leaf load reserved for its group, on
  its lane's ungated clock tree, with at most 300 um of wire to the leaf's
  nearest pin. A leaf behind the lane's clock gate is never taken, since the
  tracker and comb clock stops between frames.
* Reset: one spare BUF8 per lane drives the lane's six new registers. It
  hangs on the net of the core reset tree with room that adds the least
  wire, up to 600 um. Where none is that near, it takes the place of the
  nearest register on the nearest full reset leaf and drives that register
  too. The reset is the same core reset as the rest of the lane: asserted
  asynchronously, released through the core reset synchronizer, and in scan
  mode taken from rst_n. At release every LOCK_k is 0, so both new registers
  have D = 0 whatever their release order.
* Scan enable: the nearest net of the scan enable tree with room, up to
  400 um.

Scan
----

The six new registers of a lane go into one chain of that lane, at the hop
nearest them between two registers on the ungated clock with nothing
between, in the order of a nearest-neighbour walk from the hop's first
register. Hops between spare groups run over one to a few hundred um. One
chain per lane grows by six, to at most 201 registers (limit 300), on the
clk domain and within its lane. flow/eco1.tcl traces every chain again and
writes the list that the scan shift simulation reads.

Timing and routing
------------------

No cell is added, so the only buffers on the new paths are the spare BUF8s
named above. Every new path starts at a register and
passes at least one gate or a scan hop of tens to hundreds of um before the
next register. Hold and setup are judged in every mode at the slow and fast
corners with the ECO's own extracted parasitics, by the sign-off level
acr_eco1. A hold miss would be mended with unused spare buffers or inverter
pairs on the failing path.

The wires of every touched net are removed and the router joins the pins
again (incremental global route, then detailed route) on Metal2 to Metal5,
with the Metal1 pin access that the cells need. A metal-only change can add
no antenna diode. A net that breaks its antenna rule after the router loses
its wires, whether the ECO touched it or the router only moved it. A
whole global route on Metal2 and Metal3 (ECO1_ANTENNA_MAX_LAYER), which
takes only the nets without wires, gives these nets new guides below
Metal4, and the router then runs with Metal5 as its top layer again. The
router is not held to its guides' layers, so a net can come back on
Metal4: in run 027 the one net of the round (``_0526_`` of lane 1's read
mux, a release net that the first route had moved) ended with 219 of its
248 um on Metal4 and passed the antenna check with short Metal3 pieces.
The antenna check after the router decides each round, not the layers.
The whole global route also lays a new gcell grid (6.3 um in run 027,
7.2 um before), so the router reads every guide again and can move other
nets too. Up to three rounds run, and a fault left after them stops the
stage. In the trials of runs/025, layer jumpers and the incremental global
router left two long new nets over the rule, and the round described here
cleared them.
scripts/eco1_nets.py
lists every net whose routing differs from the release, split into the
touched nets and those the router moved. The masks that may change are
Metal1 to Metal5 and Via1 to Via4. The GDS is streamed as the release's,
Metal1 to Metal5 are filled again by the flow's own fill rules, and every
other layer keeps the release's fill shapes exactly. make eco1-masks
compares the two GDS files layer by layer.
