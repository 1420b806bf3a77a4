T8: the top's through-bus layers at global route
================================================

Run T8 takes the top from synthesis to global route on the views of the rebuilt E6c (the
machine had been replaced, and the top's build with it), 8 threads a stage, beside the
kit update's run K7. It answers two causes that T7 left on the through-bus stage path: the
capture end tapped 100 ps early while the launch end could not be, and held bus wires of
about 225 um at 424 ps of wire delay each.

Change (commit f78bcce)
-----------------------

- The west channel end is tapped first; the east end, which captures the stage path that
  the west end launches, is tapped no earlier than the west end came plus its 35 ps lead, at
  the tree stage (``after_cts.tcl``) and in the clock balance at global route
  (``routed_end_lags`` in ``clock_rebalance.tcl``). The tap tries twelve candidate nets
  instead of four and logs each.
- Global route takes 0.6 of the tracks off M2 and M4 in the middle channel between its two
  ends, and off M3 and M5 in the two channels beside the column
  (``set_global_routing_region_adjustment``, ``ACL_TOP_CHANNEL_ADJUSTMENT``), so that a held
  bus wire leaves the channel over the engine, where only M6 and M7 are open.

Tree
----

Synthesis to the tree took 17 minutes::

    after_cts: leaves balanced with 4 taps and +816 trim buffers, worst +51.2 ps on the mean
    choose_taps: west on clknet_2_2_0_clk_regs, +97.3 ps on its target   (best of 12 tries, +97.3 to +152.7)
    choose_taps: east on clknet_2_1_0_clk_regs, -14.2 ps on its target   (best of 12 tries)
    after_cts: west end of the middle channel fed from the column, +97.3 ps on its target
    after_cts: east end of the middle channel fed from the column, -14.2 ps on its target (+97.3 ps for the west end)
    after_cts: leaves balanced with 0 taps and +2 trim buffers, worst +169.9 ps on the mean
    4_cts: slow setup -17.1 ps (one endpoint), hold +7.7; fast hold +4.1

So at the tree the west end comes at the mean less 38 ps and the east end 35 ps after it,
as the plan has them. The west end still cannot be tapped 100 ps ahead: none of the twelve
nets tried, level-2 trunk nets among them, brought it nearer than 97 ps late on that target;
the level-1 nets, which brought the east end 72 ps ahead of its own, were not among the
west end's tries. The last leaf pass found a leaf 169.9 ps late (51.2 ps after the first
balance); one of the steps after the balance (the channel ends' taps on trunk nets, the
SRAMs' taps, the engine lines) moved it, but which leaf and which step was not read.

First start of global route: the router's count wrapped round
-------------------------------------------------------------

The first start of global route printed 880 warnings ``GRT-0113``/``GRT-0114`` ('Underflow in
reduce: cap, reducedCap: 0, 65533'), and its resource table gave M2 and M4 thirty times their
tracks (-2,899% and -3,096% reduction). The boxes reached the engines' edges and the die's,
where gcells have no M2 or M4 capacity left, and the reduction wrapped round. It was stopped
at its 20th congestion iteration. In probes on T8's tree database (``global_route
-congestion_iterations 0 -allow_congestion``, 2 threads) the same boxes gave the same 880
warnings, and boxes kept 1 um inside those edges gave none and the expected reductions (M2
32.5%, M4 30.3%, M3 36.1%, M5 36.5%, the stock 0.25 included). The boxes now keep 1 um inside
(commit 05d2872), and the global-route stage stops on either message, or on a missing log;
on the first start's log the check stops with the three first messages, and on a missing log
with 'no global-route log'.

The same probes, on the router's first routes with their congestion left, before any repair:

.. list-table::
   :header-rows: 1

   * - Probe
     - Overflow (M6 of it)
     - Held wire ``bus_drive_*``, guide um a wire
     - Stage path through ``bus_cross_east``
     - Worst setup
   * - no region adjustment
     - 11,865 (9,736)
     - M2 32, M4 35, M6 106, M7 23
     - +109.1 ps
     - -7.9 ps
   * - channel M2/M4 and column-side M3/M5 at 0.6, 1 um inset
     - 14,414 (12,338)
     - M2 17, M4 16, M6 140, M7 39
     - +112.7 ps
     - -2.7 ps
   * - the same, crossing buffers moved into rows clear of the mesh's via stacks
     - 14,450 (12,314)
     - M2 17, M4 15, M6 142, M7 39
     - +96.3 ps
     - -4.0 ps

Guide lengths are sums of guide boxes and so upper bounds. Before the congestion iterations
the held wires are short and mostly on M6, and the stage path meets setup by about 110 ps: the
probes point to the congestion iterations and the repairs after them as the source of T6b's
and T7's slow wires, rather than the first routes (T6b's and T7's own databases were not
probed this way). Moving the crossing buffers off the via stacks' rows changed nothing,
and was not kept.

Second start (commit 05d2872)
-----------------------------

Global route ran its 30 congestion iterations (51 minutes) and stopped with ``GRT-0116`` and
18 overflow (M6 17, M4 1); overflow summed over the congestion reports fell from 1,802 after 5
iterations to 736, 217, 73 and 42 after 25. 14 of the last 16 overflowing gcells lie at the
column's east edge (x 305 um, y 91 to 124 um), beside the column-side box; the others at the
channel ends' inner edges. After 5 and 10 iterations the overflow lay in the rows beside the
middle channel at the ends' inner halves (x 60 to 120 um and 420 to 540 um) and in the column
at y 90 to 150 um.

The failed database's guides (``5_1_grt-failed.odb``; um a wire, summed over the 576 bits)::

    bus_drive       -> bus_cross_west   M2 14  M3 11  M4 17  M5 19  M6 178  M7 130
    bus_cross_west  -> bus_cross_east   M2  9  M3  6  M4 19  M5 11  M6  62  M7   7
    bus_cross_east  -> bus_land         M2 13  M3 12  M4 17  M5 18  M6 179  M7 145
    worst bits: bus_drive_285 295 um of M6 and 499 um of M7; bus_cross_east_278 295 and 648

The congestion iterations took the held wires far up and down M7 in search of free M6
rows: 130 to 145 um of M7 on average where the climb to the crossing height is 45 um on
average and 90 um at most. The low layers now carry about 60 um a wire. T8 has no timing on
the router's parasitics (the stage failed before its repair and reports).

T8c: the middle channel's boxes alone
-------------------------------------

Commit 36d9b07 drops the column-side boxes and allows 50 congestion iterations; the
global-route stage ran again from T8's tree database (8 threads). Global route converged
after 30 iterations (2,682 s) with no overflow and 1,264,413 um of wire. On the router's
parasitics the top's register mean at SS came at 939.8 ps, and the clock balance put 27
buffers in front of the engines (110 to 157 ps early) and 9 at ``axi_clk`` (181 ps early),
none in front of the channel ends. The stage path before the setup repair
(``5_grt_setup_before_repair.rpt``)::

    1298.5   clock network delay at stage_one[333] (launch)
     157.8   clock to QN (SDFHx1)
      80.1   bus_drive_259 (BUFx12f), driving 68.8 fF
     466.8   bus_cross_west_259, at the end of the held west wire
      79.0   bus_cross_east_259 (BUFx12f), driving 101.9 fF
     725.8   bus_land_259, at the end of the held east wire
      88.4   _20578_ (INVx1), into data_out[333]
    1138.5   clock network delay at data_out[333] (capture)
    -815.8   slack

The setup repair was stopped at -464.8 ps, after about 4,150 moves on ``data_out[367]``, to land.
Both channel ends came about 200 to 360 ps after the register mean, and the launch 160 ps after
the capture. The guides of the unrepaired database (``5_1_grt_unrepaired.odb``) show why: each of
the six ``clk_*_feed_*_net`` segments of the ends' clock feeds (about 55 um apart along the
middle channel) took 255 to 497 um of guides,
up to 271 um of it on M7 (``clk_east_feed_2_net``: M6 113, M7 271), and the held bus wires
kept T8's pattern (M6 177, M7 122 and 68 um of M2 to M5 a wire on average; the path's bit
259, 822 um of guides on the east wire). Taking the channel's low layers away pushed the
clock feeds, which run along the channel, out over the engines, and did not straighten the
bus wires. The boxes are dropped (next commit); the stage's stop on a wrapped capacity and
the 50 iterations stay.

What T7, T8 and T8c show together: the router's first routes of the held wires are short and
meet the stage path, and its congestion iterations lengthen them on M7 in search of free M6
rows. Next is to give the bus M6 rows that nothing else takes (the pin wires, the header and
result wires and the engines' crossings share them now), or wires short enough to be
repeated where rows exist; neither was tried here.

T9: main's flow at global route
-------------------------------

Commit 799154a (the channel ends' taps of T8, no region adjustment, 50 congestion
iterations) ran the global-route stage again from T8's tree database. Global route converged
in about 23 minutes (overflow 2,487 after 5 iterations, 457 after 10, 54 after 15). The clock
balance then brought the engines within 2.1 ps of their targets, but one buffer in front of
the east channel end's driver left it further from its target (-92.1 to -118.8 ps); the step,
the largest move seen, fell to its floor of 1 ps, and the next round put 123 buffers in front
of the end. The stage was stopped there. A round that moves no unit toward its target by
1 ps now ends the balance (commit 911a17a), for ``axi_clk`` as well.

T9b (commit 911a17a) ran the stage again from the same tree database. Global route converged
as in T9, and the balance stopped after the east end's one buffer::

    clock_rebalance: east 1 buffers in front of its clock driver, registers -118.8 ps on the target (was -92.1)
    clock_rebalance: no unit moved toward its target (largest move -26.7 ps a buffer), balance ends
    after_global_route: 12 buffers delay the engines, 1 the channel ends, 4 axi_clk

On the router's parasitics the register mean at SS is 851.2 ps. The stage path before the
setup repair (``5_grt_setup_before_repair.rpt``)::

    1042.2   clock network delay at stage_one[315] (launch, 191 ps after the mean)
     189.1   clock to QN (SDFHx1, 248 ps of slew)
      90.2   bus_drive_239 (BUFx12f), driving 60.4 fF
     290.2   bus_cross_west_239, at the end of the held west wire
     177.8   bus_cross_east_239 (BUFx12f), driving 68.7 fF
     489.3   bus_land_239, at the end of the held east wire
      29.2   _20596_ (INVx1)
     817.8   clock network delay at data_out[315] (capture, 33 ps before the mean)
    -501.2   slack

The west end, 38 ps ahead of the mean at the tree, came 191 ps after it at global route, and
its capture end could not be delayed to follow it; the held wires still took 290 and 489 ps.
The setup repair was stopped to land, so T9b has no repaired figures. Main's top flow is
that of T9b: at global route it is worse than T6b's (-408.8 ps before repair) and T7's
(-316.8 ps).
