T1: first top placement
=======================

The top (commit 3fa8858) was placed against the engine's views written from run E1's
clock-tree database, so every figure here is an estimate that rests on that abstract.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 535.68 x 267.84 um (2.000:1), engine outline 225.18 x 127.98 um, channel 11.88 um
   * - Column
     - 61.32 um (40.5% utilization; 47.7 um would give 52%, the 2:1 rule sets the width)
   * - Synthesis
     - 14,147 cells, 4,322 flops, 2,128 um2
   * - Placement
     - 18,972 cells, 3,046 um2, 10 chains of 432 to 433 flops, 224 spares
   * - Setup at SS
     - WNS +8.3 ps, TNS 0 (scan flops, clock gates, 5% OCV and 30 ps uncertainty in)
   * - Run time
     - synthesis 1:02, floorplan 1:46, placement 10:42 on 4 threads

The worst paths::

    u_action_path.u_result.value[10]  ->  scan_out[9]         +8.3 ps
    u_update_controller.cfg_sub[1]    ->  read_data[15]       +12.1 ps
    scan_in[39]                       ->  u_dst_port          +26.5 ps

The column is wider than the 52% rule needs, because the die must stay 2:1 with the
engines at its corners. The spare room lies in the column's top and bottom ends.

Not done in this run: the clock tree, hold repair, routing and the top's IR drop. The
flow's own drop estimate modelled each engine as a point load and is not used.
