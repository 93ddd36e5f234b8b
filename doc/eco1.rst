ECO 1: STATUS.LOST_k in metal
=============================

ECO 1 adds the sticky loss-of-lock bits LOST_k (STATUS bits 14:12, see the
interface specification, section STATUS.LOST_k) to the design of release 1.1
without a new cell. Every cell of release 1.1 keeps its place and
orientation, fill and decap cells included, and the logic is built from the
spare groups that the flow placed for this purpose. Release 1.2 carries the
change. The RTL, model and testbench changes are patches in eco/eco1 that
make applies to a copy of the release's sources in build/eco1/src, and
flow/eco1.tcl makes the change on release 1.1's final database.

Logic
-----

Per lane, the register slice's request, write and word[1] registers decode
a STATUS access, and per tracker two registers hold LOCK of the previous
cycle and the flag. The equations, as the cells build them:

.. code-block:: text

   status_request = request & word[1]                      and2
   status_write   = status_request & write                 and2
   status_read    = status_request & ~write                inv, and2

   locked_previous_k <= locked[k]                          sdfrbpq
   fall_n_k       = ~(locked_previous_k & ~locked[k])      inv, nand2
   clear_n_k      = ~(status_write & data[12 + k])         nand2
   hold_n_k       = ~(lost_k & clear_n_k)                  nand2
   lost_next_k    = ~(fall_n_k & hold_n_k)                 nand2
   lost_k         <= lost_next_k                           sdfrbpq

   reg_rdata[12 + k].D = read_mux[12 + k] | status_read & lost_next_k
                                                           a21oi, inv

``read_mux[12 + k]`` is the net that drove the read data register's D pin
in release 1.1. In a read cycle there is no write, so clear_n is 1 and
lost_next equals lost | fall, which is what the RTL shows in a read. The
equivalence check proves the two forms equal.

Per lane this takes 6 scan flops, 12 NAND2, 7 inverters, 3 AND2, 3 A21OI
and one BUF8 for the reset (below), 32 cells, and 96 over the three lanes.

Spares
------

The flow placed 156 spare groups on a 140 um grid clear of the macros. Each
group holds two each of NAND2, NOR2, AND2 and INV4, one BUF8, MUX2, A21OI and
one scan flop with reset (sg13g2_sdfrbpq_1), and ties every input low.
For each lane the script takes the six free groups nearest the slice's
request, write and word[1] registers, and gives each cell of a tracker the
nearest free spare of its kind among them. Inputs that the change does not
use stay on their ties.

Nets cut and joined
-------------------

Only one existing pin per tracker changes net: the D pin of
``reg_rdata[12 + k]`` leaves the read mux's net and joins the new read
value. The read mux's net keeps its driver and feeds the A21OI instead.
Every other existing net only gains loads: ``locked[k]`` (two), the Q nets
of request, word[1] (one each), write (two) and ``data[12 + k]`` (one), a
clock leaf, a scan enable net and a reset net per new register or lane, and
the scan hop that the new registers join. A net that would exceed the kit's
fanout limit of 8 loads stops the script.

Clock, reset and scan enable
----------------------------

* Clock: each new register joins the nearest leaf net of its lane's
  ungated clock tree that has fewer than 8 loads. A leaf behind the lane's
  clock gate is never taken, since the tracker and comb clock stops between
  frames.
* Reset: every reset net near the register slices carries 8 loads, so one
  spare BUF8 per lane is joined to the nearest net of the core reset tree
  with room and drives the lane's six new registers. The reset is the same
  core reset as the rest of the lane: asserted asynchronously, released
  through the core reset synchronizer, and in scan mode taken from rst_n.
* Scan enable: the nearest net of the scan enable tree with room.

Scan
----

The six new registers of a lane go into one chain of that lane, at the
register-to-register hop nearest them, in the order of a nearest-neighbour
walk from the hop's first register. One chain per lane grows by six, to at
most 201 registers (limit 300), on the clk domain and within its lane.
flow/eco1.tcl traces every chain again and writes the list that the scan
shift simulation reads.

Timing and routing
------------------

No new cell means no new buffer. The new paths start at a register and pass
at least one gate, or a scan hop of tens of um, before the next register.
Hold and setup are checked in every mode at the slow and fast corners with
the ECO's extracted parasitics, and by the sign-off level acr_eco1.

The wires of every touched net are removed and the router joins the pins
again (incremental global route, then detailed route) on Metal2 to Metal5,
with the Metal1 pin access that the cells need. A metal-only change can
add no antenna diode, so an antenna fault stops the stage. The masks that
may change are Metal1 to Metal5 and Via1 to Via4. The GDS is streamed as
the release's, Metal1 to Metal5 are filled again by the flow's own fill
rules, and every other layer keeps the release's fill shapes exactly.
make eco1-masks compares the two GDS files layer by layer.
