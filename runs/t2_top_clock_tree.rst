T2: first top clock tree and route
==================================

Run T2 takes the top past placement: the clock tree with our own macro clock drivers,
timing repair at both corners after the tree and again on the global router's parasitics,
and global and detailed route. Fill and GDS were not run on it. The die follows the engine outline of run E2
(225.18 x 129.87 um) by query of its LEF and comes out at 543.24 x 271.62 um (2.000:1),
with 12 um channels beside the column, 11.88 um between north and south engines and a
68.88 um column at 35.5% (run T1: 61.32 um at 40.5%). The bump map grows to 66 ``VDD`` and
55 ``VSS`` bumps.

Run T2a read the engine views written from the engine's clock-tree database, so its figures
are estimates. Runs T2b to T2f read the views of the routed engine before its hold ECO,
extracted. All slacks are at SS (slow) or FF (fast) with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, scan flops and clock gates in, with the flow's constraints (``scan_en`` free).

Clock tree
----------

The tree builder makes the register trees of ``clk`` and ``axi_clk``. Our script then hangs
the macro clock pins on ``clk`` and balances the two clocks:

- Each engine pin is fed from the ``clk`` port over a line of its own: a branch buffer at
  the port, two repeaters and a driver at the pin, the same on all four lines. The pin leads
  the top's register mean by the engine's insertion delay, the midpoint of the min and max
  ``clock_tree_path`` of its view (430.1 ps at SS in the routed view, 412.2 ps in the
  estimate). That is more than the top's own tree, so the top's tree is held back behind
  buffers at the port (9 to 12), and early engines get trim buffers.
- Each SRAM gets a driver at its pin, tapped on the tree net that brings it nearest its
  target: 50 ps ahead of the mean for the protocol-vector SRAMs, on the mean for the action
  SRAMs, whose address comes straight from the priority encoder.
- ``axi_clk`` gets buffers at its port (18 to 20) until its register mean meets that of
  ``clk``.

The tree builder treats the 54 clock gates as macro sinks and adds four delay buffers to the
register trunk to match them, so the top's register mean is about 640 ps at SS. Run T2e
after repair::

    4_clocks: slow: clk register mean 640.9 ps, axi_clk register mean 637.5 ps (-3.4)
    4_clocks:   u_src_port   pin 208.0 ps, insertion 430.1 ps, registers -11.9 ps on the mean
    4_clocks:   u_protocol_path.g_bank\[0\].u_sram.u_macro pin 611.1 ps, -38.8 ps on the mean

Causes and fixes
----------------

- ``check_setup`` after the tree reported STA-1062 for ``axi_clk``, a generated clock of the
  ``clk`` port that no path inside the block reaches. The source latency at a port is zero,
  so the flow drops that warning.
- Hold repair after the tree ran out of buffers (4,909 inserted, -8,357 ps at
  ``u_axi_slave.op_row[2]/SE``). The flow constraints gave ``scan_en`` and ``test_mode`` ten
  cycles counted at the capture clock, which at an ``axi_clk`` register moved the hold check
  18 ns. They are now counted in ``clk`` periods (``-start``).
- 2,715 of the 3,187 hold buffers after the tree sat on SI pins, because the chains followed
  location across branches of the tree. Ordered by clock net, as in the engine, the SI
  share fell to 170 (T2b), and the hold buffers after the tree to 316 (T2e).
- The routed engine's scan inputs and ``test_mode`` carry 5 to 75 fF in its view. A port
  buffer drove 44 fF over 70 um to one of them (-122 ps), and the placer's repair stopped on
  a net to them (RSZ-2008). These nets are held through global placement and get a buffer
  at each engine pin (36 buffers).
- A scan input still crosses up to 250 um of the top after its 500 ps budget, while the
  engine keeps 600 ps of the period outside its pin, so these paths missed by up to 79 ps.
  In the functional mode no engine register takes a scan input, and the constraints leave
  their setup out there. Hold is kept, and the shift mode times them.
- Global route overflowed in whole gcell rows over the engines, on the through-bus. The
  router counts about half of M6's tracks in a gcell, four where the gcell holds nine tracks
  and three where it holds eight, and none where it holds part of a via stack of the mesh.
  We shortened the stacks from M5 to M8 to eight cuts (1.6 um before), kept the bus pins a
  gcell clear of them, put each bus register in the row of its pin so that the wires run
  straight, and left M6 without adjustment. Global route then finished with no overflow.
- On the router's parasitics without repair the longest through-bus outputs missed setup by
  109 ps (``pkt_out[296]``) and the bus inputs hold by 31 ps at FF. The flow now repairs
  setup and hold once more at global route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree, WNS / TNS (SS)
     - Hold SS / FF
     - Hold buffers
     - Global route
   * - T2a
     - first tree (estimate views)
     - -47.0 / -136.0 ps
     - +5.2 / +5.0 ps
     - 3,186
     - 2,341 gcells over after 5 passes, stopped
   * - T2b
     - routed views, chains by clock net
     - -87.8 / -339.9 ps
     - +5.4 / +5.0 ps
     - 2,273
     - 369 after 10 passes, stopped
   * - T2c
     - short stacks, engine pin buffers
     - -79.3 / -280.7 ps
     - +21.5 / +5.0 ps
     - 858
     - 871 after 5 passes, stopped
   * - T2d
     - scan-input exception, bus rows
     - -5.3 / -5.3 ps
     - +27.3 / +5.0 ps
     - 902
     - 31 after 10, 111 after 20, stopped
   * - T2e
     - no adjustment on M6, pins clear of stacks
     - +23.1 / 0 ps
     - +27.9 / +5.0 ps
     - 316
     - no overflow; unrepaired -108.8 ps, hold -31.2 ps at FF
   * - T2f
     - repair at global route
     - as T2e
     - as T2e
     - 316 + 593
     - no overflow; +25.0 ps, hold +25.1 / -0.5 ps

Detailed route
--------------

Run T2f's database went through detailed route with six threads in 63 minutes, from 9,520
violations after the first pass to none after the 21st. We then extracted it and read the
SPEF back, one corner a session, with the same engine views::

    slow setup -16.3 ps (TNS -65.7), hold -49.6 ps (TNS -840.4)
    fast setup +142.9 ps, hold -53.6 ps (TNS -3,999.2)

The setup misses are the longest ``pkt_out`` outputs (up to -16.3 ps) and one scan input.
The hold misses are the through-bus input registers ``u_through_bus.stage_one``: their
clock comes out later once extracted than the global router's estimate had it, by about
50 ps. Global route had read hold at +25.1 ps (SS) and -0.5 ps (FF). An ECO stage on the
routed database (``flow/acl_top/eco.tcl``) was added for these, and run T3 takes the top
again against the views of the engine after its ECO.

