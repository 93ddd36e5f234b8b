Integration notes
=================

gmunden-acr is delivered as a hard block with its GDS, LEF, Liberty for the
slow, typical and fast corners, netlist, SPEF and SDC. This page lists what
the chip has to provide around it. Port and register behaviour is in the
interface specification.

``make views`` writes the views into ``build/acr/lanes3/views``: acr_top.gds
(filled), acr_top.lef (abstract), acr_top_slow.lib, acr_top_typ.lib and
acr_top_fast.lib (timing models, each written in an OpenROAD session that holds
only its own corner, so that the fast model cannot take the slow corner's
delays), acr_top_CORNER.spef, acr_top.v and acr_top.sdc. The timing models
come from the block's func constraints, whose port driver is sg13g2_buf_4, so
their arcs include that driver. The block is not signed off (see the README),
so the views are for floorplanning and early timing at the chip level.

Placement and pins
------------------

The block is a rectangle 1.4 times as tall as wide. The front end connects on
the west edge and the equalizer on the east edge, each lane's pins at its own
height, with lane 0 at the north end. APB, TAP, scan, the three clocks and the
three resets are on the north edge, with clk at the centre. Signal pins are on
Metal3 (west and east) and Metal2 or Metal4 (north). The block uses Metal1 to
Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2 holds
only the block's density fill, which the chip may remove where it routes.

Power
-----

VDD and VSS each have six TopMetal1 pins, three on the north edge and three
on the south edge at 1/6, 1/2 and 5/6 of the width. The chip's TopMetal2
straps must land on all twelve. The block's static IR drop is signed off with
these twelve pins as the only sources, at 1.6% of the supply (the
specification's 2% at 1.25 times the measured power). The chip's own drop
down to these pins adds to it, so the chip's budget for its grid is whatever
remains of its total after the block's share. The SRAM array supply
(VDDARRAY!) is joined to VDD inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - clk
     - 117.93 MHz, 22 times the symbol rate, no phase relation to pclk or tck
   * - pclk
     - 50 MHz, asynchronous; clk must stay faster than twice pclk, because
       the APB slave relies on the core dropping a stale acknowledge within
       four clk cycles of a preset_n
   * - tck
     - 20 MHz at most, asynchronous
   * - rst_n, preset_n
     - asynchronous assertion, any width; released inside through two-flop
       synchronizers
   * - trst_n
     - resets the TAP directly; its release must meet recovery and removal
       against tck like a TMS input (25 ns budget)

Each domain may be reset alone. The interface specification lists what each
reset does to the other domains.

Port timing
-----------

The budgets below are the time outside the block, from the launching clock
edge at the neighbour to the block's pin (inputs) or from the block's pin to
the capturing edge (outputs), counted from the mean clock arrival at the
block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
   * - fe_* (front end)
     - 3.4 ns input delay; the port register sits at the west edge
   * - eq_* (equalizer)
     - 3.8 ns output delay; the port register sits at the east edge
   * - apb_*
     - 10 ns in and out of the 20 ns period
   * - tap_tms, tap_tdi, trst_n
     - 25 ns of the 50 ns period
   * - tap_tdo
     - see below

TDO leaves a rising-edge register. IEEE 1149.1 has TDO change on the falling
edge of TCK at the chip's pins, so the chip retimes it with a falling-edge
flop at its pad. The block delivers TDO within 10 ns of the rising edge (it
is constrained with a 40 ns output delay in the 50 ns period), which leaves
the chip 15 ns up to the falling edge for its wiring and the retiming flop's
setup.

Scan and BIST
-------------

In scan shift, scan_en and scan_mode are 1 and clk, pclk and tck are driven
at 25 MHz. Each chain holds at most 300 flops of one clock domain, within one
lane or within the shared logic. The chain list is delivered with the
netlist. Memory BIST is started and read through the TAP instructions
MBIST_CTRL and MBIST_STATUS, and can be read over APB in the shared BIST
register.
