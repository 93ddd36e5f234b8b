Power grid sizing
=================

The grid is sized for 120 mW, which is 100 mA on each rail at 1.2 V, fed at the six
TopMetal1 pins of each rail (north and south edges, at 1/6, 1/2 and 5/6 of the die
width). The targets were about 5 mV in TopMetal1, 5 mV in Metal5 with its via stacks,
and 5 mV in the Metal1 rails, well inside the 19.2 mV that the 1.6% limit allows.
Figures below are for the LANES = 3 die of 1719.84 x 2407.86 um.

Sheet resistances are the technology LEF's: Metal1 0.135, Metal5 0.103 and TopMetal1
0.021 ohm per square; Via1 to Via4 20 ohm and TopVia1 4 ohm a cut.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch a net
   * - core ring (VSS outside, VDD inside)
     - Metal5 north and south, TopMetal1 east and west
     - 10 um, 2 um apart
     - 
   * - vertical straps, VDD and VSS 16 um apart
     - TopMetal1
     - 10 um
     - a third of the die width over 8 (71.66 um)
   * - horizontal straps, each on a followpin of its net
     - Metal5
     - 4 um
     - 14 rows (52.92 um)
   * - straps over the SRAMs
     - Metal5
     - 3 um
     - 20 um
   * - followpins
     - Metal1
     - 0.44 um
     - every row

The TopMetal1 pitch divides a third of the die width, so a VDD and VSS strap pair is
centred on each feed point, and those straps run on to the die edge as the pins.
The SRAMs' VDD! pins only reach 38.8 um in from their pin edge, so the macro straps
repeat every 20 um to cross them in every macro; VDDARRAY! joins VDD.

Drop estimate
-------------

Metal1 rails are fed from both ends by the via stacks under each TopMetal1 strap of
their net. With all 100 mA in the 3.0 mm2 left beside the SRAMs, a rail carries
0.126 uA/um, so a 71.66 um segment drops i L^2 R / 8 = 0.126 uA/um x 71.66^2 um^2 x
0.307 ohm/um / 8 = 25 uV. The 9 uA through each via stack (about 3.7 ohm for a
10 um by 0.44 um crossing) adds 35 uV.

TopMetal1 and Metal5 form a mesh, fed at the six pins. A resistor model of that mesh,
one node at each crossing of a TopMetal1 and a Metal5 strap, a uniform load of
100 mA and the pins as ideal sources, gives:

.. list-table::
   :header-rows: 1

   * - Case
     - Worst drop
   * - TopMetal1 straps alone (Metal5 ideal)
     - 2.6 mV
   * - Metal5 straps alone (TopMetal1 ideal)
     - 1.6 mV
   * - both
     - 6.2 mV
   * - both, at 125 mA
     - 7.8 mV

Most of the drop is the spread from the three pin straps into the rest of the mesh,
which is why the sum of the parts is less than the whole. The total, about 6.3 mV
with the rails and vias, is a third of the 19.2 mV limit, so the straps were not
widened further. Metal5 straps take 15% of Metal5 over the logic.

Not checked yet: the static drop with the real power per instance. That comes from
the sign-off drop analysis once the layout is routed.
