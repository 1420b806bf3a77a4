Killifish-ACL integration
=========================

Killifish-ACL (``acl_top``) classifies the headers of one 400G pipe, and the chip
places four of these blocks, one per pipe. Each block is a hard macro, 535.68 x
267.84 um at its last placement (run T1). It contains four placements of the hardened
``field_engine`` and 40 SRAM macros, routes its signals on M1 to M7 and carries its
power mesh on M8 and M9, fed from flip-chip bumps over its own area. Its ports,
registers, tables and reset behaviour are given in the interface specification.

Clocks
------

The block needs two clocks from the same source:

- ``clk`` at 1.0 GHz.
- ``axi_clk`` at 500 MHz, ``clk`` divided by two, with its rising edges aligned to
  rising edges of ``clk``.

There is no synchronizer between the two domains. The block's constraints define
``axi_clk`` as a generated clock of the ``clk`` port, so they take the rising edges at
the two pins as coincident and time every path between the domains in one ``clk``
period. Skew between the two pins is therefore not covered by the block's timing, and
the chip's clock tree must deliver both with the same insertion delay.

In scan shift both pins carry the same 100 MHz shift clock, so the chip's test clock
selection must switch ``axi_clk`` to that clock as well, not to a divided copy.

Both clock pins are on M7 at the middle of the north edge, above the top's column. The
top's clock tree has not been built yet, so the insertion delay from the pins to the
port registers is not known. It will come with the block's Liberty.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous and active low, and the block does not
synchronize them. Each is timed as an input of its own domain, ``rst_n`` on ``clk``
and ``axi_rst_n`` on ``axi_clk``, so the chip must drive each from a register on that
clock. Both clocks must run while either reset is low.

- At power-up we hold both resets low for 16 ``clk`` cycles and release them at the
  same edge, which is what the testbench does. The order of release is free, and the
  readies show when each side accepts transfers.
- No table is reset. Every entry that a lookup can reach must be loaded over AXI
  before the first header is sent.
- Either reset can be used alone at run time. ``axi_rst_n`` alone recovers the AXI
  slave without stopping lookups. ``rst_n`` alone drops the headers still in the
  pipeline without a result, which the pipe must allow for.

The resets section of the interface specification gives the exact edges.

AXI master
----------

The tables are loaded and read by one AXI4-Lite master on ``axi_clk``, through the
``ENTRY``, ``STAGE``, ``COMMIT`` and ``DATA`` registers. The slave handles one
transaction at a time and answers a ``COMMIT`` or a ``DATA`` read only after its token
has left the pipeline, so the master must not assume a fixed response time.
``s_axi_wstrb`` must be 0xF.

Each commit or table read borrows one header slot, at most one in eight cycles, so
lookups never fall below 875 M per second while tables are updated. The workload run of
the testbench, with commits and SRAM reads back to back, measured 961.5 lookups per
microsecond (commit 773ad96).

Through-bus
-----------

The pipe's 576-bit packet bus enters on the west edge (``pkt_in``) and leaves on the
east edge (``pkt_out``) exactly two ``clk`` cycles later, so the parser sits to the
west of the block and the traffic manager to the east. The bus has no valid and no
reset, and it passes data in every cycle. Its two register stages sit near the west
and east sides of the column, so on each side the route runs about 237 um on M6 over
an engine, where the top has no buffer site.

Pins and port budgets
---------------------

Each budget below is the chip's share of the period, outside the pin, counted from the
mean clock arrival at the block's port registers. These are the locked limits of the
specification. Minimum delays are 0. The block assumes a ``BUFx4_ASAP7_75t_R`` driving
each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 26 40 12 11 11

   * - Ports
     - Edge and layer
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - West, M6, within 12 um of mid-height
     - ``clk``
     - 400
     - 400
   * - ``pkt_in``
     - West, M6, bits 0 to 287 below the header pins and 288 to 575 above, rising northward
     - ``clk``
     - 450
     -
   * - ``pkt_out``
     - East, M6, each bit level with its ``pkt_in`` bit
     - ``clk``
     -
     - 450
   * - ``res_*``
     - East, M6, within 12 um of mid-height
     - ``clk``
     -
     - 500
   * - ``s_axi_*``
     - South, M7, across the column
     - ``axi_clk``
     - 900
     - 900
   * - ``clk``, ``axi_clk``
     - North, M7, middle of the column
     -
     -
     -
   * - ``rst_n``
     - North, M7, west of the clocks
     - ``clk``
     - 400
     -
   * - ``scan_en``, ``scan_in``
     - North, M7, west of the clocks
     - ``clk``
     - 500
     -
   * - ``axi_rst_n``
     - North, M7, east of the clocks
     - ``axi_clk``
     - 900
     -
   * - ``test_mode``, ``scan_out``
     - North, M7, east of the clocks
     - ``clk``
     - 500
     - 500
   * - Every port in shift mode
     -
     - shift, 100 MHz
     - 2,000
     - 2,000

Scan and test
-------------

The block is full scan, with 42 chains on ``scan_in`` and ``scan_out``. Ten are the
top's, and each engine's eight run straight from the top's ports into the engine. In
shift mode ``scan_en`` and ``test_mode`` are high. ``test_mode`` stays high through the
whole scan test and holds every SRAM disabled, so the SRAMs are outside the scan test.
There is no memory BIST, and the SRAMs can be checked over AXI with ``STAGE``,
``COMMIT`` and ``DATA``. In functional operation ``scan_en`` and ``test_mode`` must be
held low.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Bits of ``scan_in`` and ``scan_out``
     - Flops a chain
   * - Top
     - 10
     - 9:0
     - 432 to 433 (run T1)
   * - Source address engine
     - 8
     - 17:10
     - 380 to 381 (run E1), about 445 with the staging copies
   * - Destination address engine
     - 8
     - 25:18
     - as above
   * - Source port engine
     - 8
     - 33:26
     - as above
   * - Destination port engine
     - 8
     - 41:34
     - as above

Chains are stitched by location after placement, so their order changes with each
run. Each level's flow writes its chain list (``scan_chains.txt``) beside its
database, and test patterns must be built from the lists of the delivered run.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with no power switch. The bumps
feed the top's mesh of M8 and M9 straps (1.6 um wide, 10.8 um pitch), which reaches
the engines' M5 straps and the SRAMs' supply pins through via stacks.

- Each rail has a bump every 50 um in both directions, and the other rail's bumps sit
  at the centres of its squares. Pads are 16 um, and the lattice is centred on the die.
  The die of run T1 takes 66 ``VDD`` and 50 ``VSS`` bumps.
- Static IR drop is limited to 3% per rail from the bumps, 2.2% in the top and 0.8% in
  each engine. Drop in the package and the bumps is outside the block's budget.
- The block is estimated at about 0.35 W. For IR analysis the SRAMs draw 160 mW of it,
  36.5 mW in each engine and 14 mW in the top.

Engines
-------

The four engines are one hardened partition, placed at the corners of the die in four
orientations so that every engine's pins face the column and vector bit ``i`` of a
north engine meets bit ``i`` of the south engine near the channel between them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Field
     - Corner
     - Orientation
   * - ``u_src_addr``
     - Source address
     - North-west
     - R0
   * - ``u_dst_addr``
     - Destination address
     - North-east
     - MY
   * - ``u_src_port``
     - Source port
     - South-west
     - MX
   * - ``u_dst_port``
     - Destination port
     - South-east
     - R180

The top reads the engine through its abstract, a LEF and a Liberty timing model at the
slow, typical and fast corners. The abstract of run E1 is 225.18 x 127.98 um, with its
658 signal pins on M4 along the inner edge and its M5 straps as supply pins. The
engine uses M1 to M5, and the top crosses it on M6 and M7. The Liberty is written
from the engine's clock-tree database with placement parasitics, so its clock latency
and arcs will move once the engine is routed. The block's layout holds the engine as a
cell of its own, so a GDS of the block must carry both.

Estimates
---------

These figures will change before the block is delivered:

- The die outline. The engine has grown by about 512 flops since run E1, and the
  outline follows the synthesized areas until RTL freeze, which has not been declared.
  At freeze the outline is fixed and joins the limits.
- All timing of the top, which rests on the engine's abstract from run E1. Placed in
  run T1, the top has a setup WNS of +8.3 ps at SS.
- All SRAM timing, because the fakerams have a typical view only (0.7 V, 25 C). Their
  instances get 10% derate in place of 5%.
- The power, and the bump count, which follows the die.
- The clock insertion delay from the pins to the port registers.

Building the views
------------------

Every target runs from the root of the checkout and writes under ``build/``. The top's
stages read the engine's views, so ``make field_engine-abstract`` must run first, and
a stage stops when a view is missing.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Result
   * - ``make field_engine-synth``
     - Engine netlist, ``1_2_yosys.v`` in the engine's results folder
   * - ``make field_engine-place``
     - Engine floorplan and placement, copied to ``build/field_engine/placed.odb``
   * - ``make field_engine-cts``
     - Engine clock tree
   * - ``make field_engine-grt``
     - Engine global route, copied to ``build/field_engine/grt.odb``
   * - ``make field_engine-abstract``
     - Engine LEF and Liberty (slow, typical, fast) in ``build/field_engine/views``
   * - ``make field_engine-check``
     - Floorplan and scan targets on the placed engine
   * - ``make field_engine-report``
     - Placed timing of the engine at SS
   * - ``make acl_top-netlist``
     - Top netlist alone, which needs no engine view
   * - ``make acl_top-place``
     - Top synthesis, floorplan and placement
   * - ``make acl_top-place-report``
     - Placed timing of the top at SS, and its cell counts
   * - ``make acl_top-bumps``
     - Bump feed points for the power sources of the top's sign-off configuration
   * - ``make all``
     - Both levels through placement, once the engine's views exist
   * - ``make ci``
     - Model self-test, case check, the functional checks of ``signoff``, the engine's target check and the early checks of both levels

The constraints are ``constraints/acl_top/func.sdc`` with ``func_test_off.sdc``, which
holds the test pins low, for the functional mode, and ``constraints/acl_top/shift.sdc``
for scan shift. They source a Tcl file of the installed ``signoff`` package for the
mean clock arrival at the port registers, so the chip's timing setup needs that
package as well.

Not yet delivered
-----------------

- Routing. The engine's global route in run E1 overflowed (19,170), and the next engine
  run is pending. The top has no clock tree, hold repair or routing yet.
- GDS, SPEF and the routed databases of both levels.
- The engine's final abstract. The present one is from run E1, before the staging
  copies.
- The block's own LEF and Liberty, and make targets for the hand-off views. ``make
  signoff``, which is to rebuild every level to GDS and run sign-off, is not written
  yet.
- Sign-off. Neither level has been signed off, the IR drop of neither level has been
  analysed, and the ECO for the kit update has not started.
