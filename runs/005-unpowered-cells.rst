Cells added after the grid had no supply
========================================

The CI checks on the stitched database found the supply pins of new cells open:

.. code-block:: text

   ok    func constraints read, every endpoint constrained
   ok    12 macros checked
         g_lane\[0\].u_lane/u_ld1_even/u_macro_41/VDD not on a POWER net
         g_lane\[0\].u_lane/u_ld1_even/u_macro_41/VSS not on a GROUND net
   FAIL  2130 supply pins unconnected

These were the tie cells from repair_tie_fanout and the port buffers from
buffer_ports, all created after the power grid stage had run global_connect. The
global connection rules are stored in the database, so each stage that adds cells
now runs global_connect after adding them (global placement after the port buffers,
placement after the repairs).

check_power_grid also listed every cell as unconnected before legalization, since
cells off the rows do not touch the followpins. The CI check on the globally placed
database therefore runs it with -floorplanning, for the grid shapes, and checks the
cells' supply pins by their nets.

.. list-table::
   :header-rows: 1

   * - Database
     - Open supply pins
     - Grid shapes
   * - stitched, before
     - 2,130
     - connected
   * - stitched, with global_connect after each insertion
     - 0
     - connected
