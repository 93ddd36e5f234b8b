scan_en left without a buffer tree
==================================

The first global route of a placed database stopped:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 7194 terminals.
   ...
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (98, 24) usage=65535 limit=2800

The operating-mode constraints hold scan_en at 0, and both buffer_ports and
repair_design leave a net under case analysis alone, so the port had no buffer and
its 7,194 SCE loads hung on one net. scan_mode had the same problem on its few loads.

Fix: the case analysis on scan_en and scan_mode is lifted around buffer_ports and
repair_design, which only look at slew, capacitance and fanout, and set again
before repair_timing (run 003 explains why timing repair keeps it).

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - buffers from repair_design
     - 7,931
     - 9,220
   * - global route
     - GRT-0229
     - no overflow
   * - placed utilization
     - 53.19%
     - 53.46%
   * - WNS (func, slow) after repair
     - -0.005 ns
     - -0.297 ns

The worse slack after the fix is not on the scan enable (it is held in the operating
mode), but on a CMAC partial product that legalization moved; repair_timing ends on
one such endpoint in most runs (see run 008).
