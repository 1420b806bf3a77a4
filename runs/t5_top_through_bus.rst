T5: top with the through-bus redesigned
=======================================

Run T5 takes the top from synthesis through global route with the through-bus and edge
ports redesigned (plan, "Through-bus and edge ports"). It ran in worktrees of its own, with
6 threads a stage beside the engine's run E6, and against the views of engine run E5b, whose
final GDS it merges. Its flow is that of commit 8ad289d.

Cause
-----

In run T4a each ``pkt_in`` bit ran about 237 um from its west pin to a first-stage register
beside the column, driven only by the port's ``BUFx4_ASAP7_75t_R``. Sign-off read 450 slew
misses. Of the bus port nets, 75 were among them: 67 routed straight on M6 and 8 routed on
M2 or M4 through the middle channel, the worst of which (``pkt_in[292]``, 229.8 um of M2,
7.5 kohm) gave 0.90 ns at ``input376/A``. A straight M6 bus wire extracts to 12.3 ohm and
0.09 to 0.18 fF per um, so even the straight ones sat at 0.32 ns. The remaining 375 were
inside the column and at the bus registers. ``pkt_out[298]`` routed 231 um on M4 and missed
setup by 93.4 ps.

::

    input376/A      0.320000    0.901689   -0.581689 (VIOLATED)
    pkt_in[292]: M2 229.8 um, M3 9.1, M4 2.9, M5 8.7, M6 0.1   (pin at 0.0, 150.656)
    pkt_out[298]: M4 231.0 um, M5 14.6, M6 0.4                   (pin at 542.74, 152.32)

Change
------

The west and east pins moved onto the free M6 tracks nearest the middle channel (west 690
pins from 90.58 to 179.47 um, east 659 from 92.37 to 179.28 um). The first-stage registers
and every west port buffer are fenced into the channel's west 80 um, the second stage with
its inverters and output buffers and every east port buffer into its east 80 um. Each wire
between the stages has a ``BUFx6f_ASAP7_75t_R`` at its first-stage register and one in each
12 um channel beside the column, spread over 180 um in bit order, and the net between those
two is held. The via stacks onto the engines are full. A reviewer who had only the
requirements and the changed plan found one high and one medium fault (R15 and R16 in
``doc/design_review.rst``), whose fixes are the drive buffer and the crossing buffers.

Placement
---------

The first placement had the drive buffer but no crossing buffers. The flow's repair put
567 buffers in the column within 45 um of mid-height, the band of the AND and the priority
encoder, and the stage wires carried ``BUFx3`` repeaters every 100 um along the channel and
across the column, as R16 predicted. With the crossing buffers the bus left no repeater in
that band: the 652 repair buffers there serve the protocol path, the update controller and
other nets of the column. Setup after placement was +26.9 ps with the 25 ps margin
(``res_action[4]``), and the placer's routability estimate fell from 1.59 (T4) to 1.13.

.. list-table::
   :header-rows: 1

   * - Region (run T5, placed)
     - Cells
     - Area
     - Pins
   * - West end of the middle channel, 80 x 9.72 um
     - 1,714
     - 302.2 um2 (39%)
     - 8,584
   * - East end
     - 1,962
     - 338.4 um2 (44%)
     - 9,555
   * - Rest of the channel, west and east
     - 2,275 and 1,939
     - 18% and 16%
     - 9,803 and 8,165

Clock tree and hold
-------------------

The first tree stage stopped in hold repair (RSZ-0060, maximum buffer count) after 6,165
buffers, on the ``pkt_in`` inputs at -144 to -126 ps. The top's register mean lies 638 ps
after the port at SS, because the top's tree is held back to meet the engines' 428 ps of
insertion, so OCV alone costs about 64 ps of input hold, and the short port wires now add
little delay. The tree builder reached the west end over unbuffered wires of 164 and 147 um
from a branch point at (226, 232) um, so the first-stage registers came about 128 ps after
the mean's reference register at FF.

Hold is now repaired with the kit's ``HB*xp67`` delay cells, freed only for that repair.
That repaired SS and left -12.3 ps at FF with 1,338 delay cells in the west end, whose cells
then took 59% of its area and 14,484 pins. Global route of that database ran 12 of its 30
congestion iterations in 40 minutes and was stopped.

The second tree stage (T5b) hangs each end's 25 leaf buffers on a driver of its own, fed
from the column over repeaters, with the first stage 35 ps ahead of the mean. The west end
came -8.0 ps off its target and the east end +6.8 ps. Hold then met at both corners with
1,714 delay cells, 604 of them in the west end (50% of its area, 11,632 pins).

::

    after_cts: west end of the middle channel fed from the column, -8.0 ps on its target
    after_cts: east end of the middle channel fed from the column, +6.8 ps on its target
    4_cts: corner  setup_wns  setup_tns   hold_wns   hold_tns
    4_cts: slow        -27.7      -27.7        6.8        0.0
    4_cts: fast        136.0        0.0        4.9        0.0
    4_clocks_repaired: slow: clk register mean 661.6 ps, axi_clk register mean 677.9 ps (+16.4)

The one setup miss is a shift path into ``u_through_bus.stage_one[317]/SI``, timed at the
functional period because the flow leaves ``scan_en`` free; sign-off times shift at 100 MHz.
The feeds moved the tree's balance, though: the worst clock gate ended +71.7 ps and the
worst leaf buffer +165.7 ps on the mean (T4: +25.6 and +65.6 ps), and ``axi_clk`` 16.4 ps
after ``clk``. Which units these are was not read in this run.

Global route
------------

Global route of T5b ran all 30 congestion iterations (2 h 27 min on 6 threads, beside the
engine's run) and stopped with GRT-0116 on 158 overflowing gcell edges. The congestion
reports that the router writes every five iterations show two causes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Overflowing gcells
     - Overflow
     - Of it within 10 um of the west and east edges
   * - 5
     - 3,641
     - 5,003
     - 361
   * - 10
     - 912
     - 1,030
     - 224
   * - 15
     - 225
     - 249
     - 127
   * - 20
     - 91
     - 97
     - 93
   * - 30
     - 123
     - 130
     - 128

- Along the middle channel and on M6 within 50 um of it, horizontal demand first exceeded
  the router's count. Every repeater that repair puts on the stage wires, the header wires
  and the result wires sits in the channel, so each of their segments begins and ends
  there. A probe of three iterations on the same database found 7,749 overflow, all
  horizontal, in the channel and beside it. By iteration 20 no overflow was left there.
  The total wire length, 1,304,227 um against T4's 1,032,682 um, suggests that the
  iterations cleared it by detours.
- What stayed is at the pins. The 690 west and 659 east pins take every free M6 track
  within 45 um of the middle, and the router counts about half of M6's tracks in a gcell,
  so the gcells at the die edge hold five wires for four tracks (``pkt_in[385]`` and its
  neighbours at 2.85, 162.45 um).

A region adjustment of M2 and M4 inside the channel was tried in a probe and made the
count worse (9,167), and is not in the flow.

Next steps, not yet run: pins on every other free track (the band grows to about 90 um
either side, and a pin wire to at most 170 um, 230 ps at the kit update's 0.28 fF per um
from the port's driver), and the stage wires' repeaters placed so that a segment has at
most one end in the channel.

Not run or not read: detailed route, the final stage and sign-off of T5; the units behind
the clock balance's worst figures after the feeds; the flow's own timing at global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - Synthesis, floorplan and placement (second placement)
     - about 23 min
     - 6
   * - Tree with channel-end feeds (T5b)
     - 25 min
     - 4
   * - Global route (T5b, stopped with GRT-0116)
     - 147 min
     - 6

T5c: pins on every other free track
-----------------------------------

T5c ran T5's flow from the floorplan with the west and east pins on every other free M6
track (west 690 pins from 44.11 to 227.47 um, east 659 from 48.78 to 222.61 um), against
E5b's views, with 6 threads. Placement met setup with the 25 ps margin (+25.6 ps, worst
``u_through_bus.data_out[75]``), and the tree left -27.2 ps at SS on the one scan shift path
and hold met at both corners (+17.0 ps at SS, +5.1 ps at FF).

Global route ran all 30 iterations in 1 h 51 min and stopped with GRT-0116 on 6 overflow,
of which the final report lists one gcell, in the west end of the middle channel at
(25.08, 139.08) um, capacity 22 and usage 23. The overflow at the die's edge fell by about
half at every step, and the channel's, which T5's pins did not cause, by little:

.. list-table::
   :header-rows: 1

   * - Iteration
     - T5b overflow (edge, 10 um)
     - T5c overflow (edge, 10 um)
     - T5c overflow in the channel
   * - 5
     - 5,003 (339)
     - 4,533 (202)
     - 2,344
   * - 10
     - 1,030 (221)
     - 970 (108)
     - 732
   * - 15
     - 249 (127)
     - 131 (38)
     - 87
   * - 20
     - 97 (93)
     - 50 (26)
     - 23
   * - 25
     - not read
     - 6 (1)
     - 4
   * - 30
     - 130 (128)
     - 2 (1)
     - 1

The total wire length was 1,367,982 um. The global-route database was not usable, since
the stage writes none after GRT-0116, and the repair after global route did not run.

The channel ends hold the port buffers, the first-stage registers and their hold cells,
which take half of the west end's area after the tree. Run T5d widens both ends from 80 to
100 um and reads E6c's views, the engine's signed-off release.

T5d: channel ends of 100 um, on E6c's views
-------------------------------------------

T5d ran the committed top flow from synthesis against E6c's views and GDS, the engine's
signed-off release, with 6 threads a stage. The pins landed as in T5c. Placement met setup
with the margin (+25.2 ps, worst ``scan_out[27]``), and the placer's routability estimate
was 1.24 (T5c 1.28). After the tree the flow read -44.0 ps at SS (TNS -153.4 ps), on
scan shift paths into ``u_through_bus.stage_one`` that the flow times at the functional
period, and hold +5.6 ps at SS and +5.1 ps at FF. The clock register mean was 649.1 ps at
SS and ``axi_clk`` 8.7 ps behind it. The leaf balance ended with its worst leaf +161.0 ps
on the mean and the worst gate +42.7 ps, as after T5b's feeds, and which units these are
was not read.

Global route converged in 17 of its 30 iterations, in about 50 minutes, with no overflow
and 1,225,073 um of wire (T5c: 1,367,982 um after 30 iterations):

.. list-table::
   :header-rows: 1

   * - Iteration
     - T5c overflow (edge, 10 um)
     - T5d overflow (edge, 10 um)
   * - 5
     - 4,533 (202)
     - 4,150 (179)
   * - 10
     - 970 (108)
     - 816 (80)
   * - 15
     - 131 (38)
     - 83 (22)
   * - 17
     - not read
     - 0

A probe on T5c's tree database with global-route adjustments of 0.15 on M2 and M4, in place
of 0.25, read 2,987 overflow at the fifth iteration and 535 at the tenth (T5c 4,533 and
970). It is not in the flow, since the detailed router would then take more wires in the
channel. A second copy of T5d's tree database with that setting (T5e) was stopped after
its fifth iteration (2,416 against T5d's 4,150) once T5d had converged.

The repair after global route (``after_global_route.tcl``) then ran for over 20 minutes
with 8,856 of 29,856 nets left, having added 216 buffers on 95 nets. A backtrace of the
session showed where the time goes: each repeater that ``repair_design`` makes asks for
its wire's parasitics, which reroutes the dirty nets and recounts the overflow of the
whole three-dimensional grid::

    #1 grt::FastRouteCore::getOverflow3D()
    #2 grt::FastRouteCore::run()
    #4 grt::GlobalRouter::updateDirtyRoutes(bool)
    #5 est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    #6 rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
    #7 rsz::RepairDesign::makeRepeater(...)

The top's grid is about four times the engine's, and this step took a few minutes in T4,
whose repair found less to do. It ended after 2,223 s with 866 buffers on 303 nets that
the router's parasitics had put over the slew limit, and setup repair after it took 467 s.
The stage took 98 minutes in all. At its end the flow read::

    5_grt: slow   -187.1  -6117.1   -23.9   -261.5
    5_grt: fast     78.0      0.0   -70.9  -2251.0
    5_clocks: slow: clk register mean 714.3 ps, axi_clk register mean 645.3 ps (-68.9)

Reading the worst paths showed three causes:

- The 576 drive buffers at the first-stage registers were gone. The flow's
  ``remove_buffers``, which runs right after the hook that makes them, takes every buffer
  on a net that is not held, so since T5 each ``SDFHx1`` first-stage register has driven
  its wire alone: ``stage_one[535]/QN`` gave 434 ps of slew into 27.7 fF and 262 ps of
  delay, and the stage path missed by 187.1 ps through four ``BUFx3`` repeaters. The
  drive buffers are now held (``before_global_place.tcl``). This fault was in T5's change
  and went unseen at placement and after the tree.
- The clock spread widened on the router's parasitics. The ports' reference register
  stood at 897.9 ps against a register mean of 714.3 ps, so ``hdr_data[40]`` to
  ``u_header.value[32]`` missed by 159.7 ps and ``hdr_valid`` to the header's clock gate
  by 156.1 ps, and ``axi_clk`` ended 68.9 ps ahead of ``clk``. Which clock nets detoured
  was not read.
- Hold at FF missed by up to 70.9 ps, on short paths such as ``tag_delay[84]`` to
  ``tag_delay[87]`` and from the AXI slave into the update controller, where the capture
  clock moved later.

Detailed route of T5d was started and stopped at once, since it could not end in this
session. Trial T5e runs the stage again from T5d's tree database with slew repaired on the
placement estimate; it had not reached its repair at this record. Neither run has the
held drive buffers.

T5f: held drive buffers, on views of the engine's tree database
---------------------------------------------------------------

The machine that held T5d's build was replaced. While the engine was rebuilt (E6c, see
``e6_engine_rebuild.rst``), T5f ran the top's flow of commit e6edeb7 to global route against
views written from the rebuilt engine's tree database (``abstract.tcl`` on ``4_cts.odb``),
with 6 threads a stage, to judge the held drive buffers before the engine's final views
existed. Its figures are not the release's: the views' clock latency differs from the
routed engine's.

All 576 drive buffers stood after global placement (the flow's ``remove_buffers`` took
729 other buffers). After the tree the flow read -22.1 ps of setup at SS and hold +7.5 ps
at SS and +5.0 ps at FF (T5d: -44.0, +5.6, +5.1). Global route converged in 17
iterations, as T5d's, with 1,185,225 um of wire (T5d 1,225,073 um).

The repair after global route crashed at its first setup move::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     ...
     7# grt::GlobalRouter::updateDirtyRoutes(bool)
     8# est::EstimateParasitics::updateParasitics()
     9# rsz::RepairSetup::repairSetup_Legacy(...)

Cause: commit 9aef131 had moved the slew repair onto the placement estimate but left it
outside an incremental route, so the router never saw the nets of its 11 new buffers, and
the first update of the router's parasitics after it failed on them. The slew repair now
runs between ``global_route -start_incremental`` and ``-end_incremental`` with a
legalization, and the stage writes ``5_1_grt_unrepaired.odb`` and the worst paths before
the setup repair. The constraints are read again on the router's parasitics, so that the
port budgets count from the register nearest the mean there, as sign-off's do.

The stage then ran to its end (T5f's second run, 43 minutes, the repair 278 s of it)::

    5_grt: slow       -179.2     -316.6     -115.1   -14685.0
    5_grt: fast          6.3        0.0     -110.9   -29137.4
    5_clocks: slow: clk register mean 695.6 ps, axi_clk register mean 623.9 ps (-71.7)

Before the repair the worst path was the through-bus stage path to ``data_out[187]`` at
-300.8 ps: ``stage_one[187]/QN`` drove 39.3 fF at 624 ps of slew, and after the column the
east half ran on two placement repeaters, a ``BUFx2`` driving 40.4 fF. The repair took it to
-179.2 ps at ``u_header.value``, ``scan_out[9]`` and ``protocol_low``, and stopped there.

The new clock report (``5_clock_outliers.txt``: each outlying register's clock path with
every net's span, the router's guide length per layer, and its wire and cell delay) shows
the cause of the clock spread that T5d left unread. The clk register mean moved from
632.5 ps after the tree to 695.6 ps at global route, the engines' lines less, so the
engines' registers ended 31 to 63 ps ahead of the top's and ``axi_clk`` 71.7 ps ahead. The
latest registers are the through-bus registers at the channel ends, up to +124.6 ps at the
east end, and ``u_result.value[16]`` at +139.9 ps; the earliest are ``protocol_high`` at
-80.4 ps. Each 73 um stage of the east end's feed had a straight span of 73.2 um and took
150 to 260 um of the router's guides on M6 and M7::

    clk_east_feed_2_net  span 73.2 um, routed {M4 7, M5 3, M6 92, M7 139}, wire 45.2 ps
    clk_east_feed_1_net  span 73.2 um, routed {M4 7, M5 13, M6 112, M7 146}, wire 50.4 ps
    clk_east_feed_0_net  span 73.2 um, routed {M4 35, M5 29, M6 58, M7 9}, wire 16.2 ps

The channel's M2 and M4 are full of logic and its M6 of the bus, so the router takes each
feed over an engine and back. The first balance, on the placement estimate, had given the
east end's leaf units two trim buffers each (76 ps), which now put them late. The hold
misses follow: ``pkt_in[41]`` to ``stage_one[41]`` missed by 115.1 ps at SS, its register
clocked at 869.0 ps against the reference register's 645.3 ps.

Fix, in the top's committed flow: the leaf units and gates are trimmed again on the
router's parasitics (``trim_units_routed`` in ``clock_tree.tcl``, called by
``after_global_route.tcl``), losing trims where late and gaining them where early, inside an
incremental route; the unit balance's procedures moved to ``clock_tree.tcl`` for that.
The feeds' detour itself is not yet removed.

T5g: on E6c's views
-------------------

T5g runs the committed top flow from synthesis against the rebuilt E6c's views, with 8
threads a stage. Its first tree stage stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  clkbuf_3_7_0_clk_regs
    [ERROR DPL-0036] Detailed placement failed.

The tree builder had put that branch buffer of clk's register tree at (342.4, -0.2) um, at
the die's south edge over the south-east engine, on the way from its driver in the column
to its one load in the middle channel; ``-obstruction_aware`` is obsolete in this version
(CTS-0128) and changes nothing. No row lies within the 27 um that the flow's legalization
searches. Every legalization of the tree stage may now look 110 um across and 140 um up and
down (``before_cts.tcl``), which reaches the column or the channel from anywhere over an
engine. The tree stage then passed::

    4_cts: slow         -1.4       -1.4        5.7        0.0
    4_cts: fast        127.1        0.0        5.0        0.0
    4_clocks_repaired: slow: clk register mean 650.7 ps, axi_clk register mean 661.8 ps (+11.1)

Global route converged in 21 iterations (3,006 overflowing gcells at the fifth, 737 at the
tenth, 72 at the fifteenth and one at the twentieth, at the west edge over the south-west
engine, x 3.4 um, y 126 um), 79 minutes with its repair. The stage's slew
repair added 6 buffers on 3 nets, and the clock figures on the router's parasitics, before
any trim, were::

    5_clocks_routed: slow: clk register mean 713.0 ps, axi_clk register mean 647.7 ps (-65.3)
    5_clocks_routed:   u_dst_port  pin 201.9 ps, insertion 437.8 ps, registers -73.3 ps on the mean
    5_clocks_routed:   u_src_port  pin 220.5 ps, insertion 437.8 ps, registers -54.7 ps on the mean
    5_clocks_routed: fast: clk register mean 425.7 ps, axi_clk register mean 375.8 ps (-49.9)

After the tree the same figures read 650.7 ps and +11.1 ps for ``axi_clk``, with the engines
within 5 ps of the mean: the top's register tree came 62 ps later on the router's
parasitics, and the engines' lines and ``axi_clk``'s tree did not.

The trims on the router's parasitics (T5f's fix) then made the spread worse::

    after_global_route: gates trimmed on the router's parasitics, 0 trims removed and 217 added, worst +278.5 ps on the mean
    after_global_route: leaves trimmed on the router's parasitics, 133 trims removed and 400 added, worst +278.9 ps on the mean
    [ERROR EST-0104] inconsistent parasitics state

Trims alone can only delay an early unit or undo the first balance's trims on a late one.
With the whole top tree later than the mean it was balanced to, each round added trims to
the early units, which moved the mean later, and the units late for want of taps (the
channel ends behind their detoured feeds) stayed late. The setup repair after it then
stopped on the parasitic estimator's state (EST-0104), so T5g has no global-route
database. The trims are taken out of the flow again, which is T5f's second run's stage
(commit 4cd1688).

What the clock needs at global route, from T5f and T5g: the top's register tree runs about
60 ps later on the router's parasitics than on the placement estimate that the tree was
balanced on, the engines' lines and ``axi_clk`` do not, and the channel-end feeds detour over
the engines. The balance after the tree must see the router's wires: either the tree is
balanced again at global route with all its steps (the hold-back at the port, the engine
trims, ``axi_clk`` against ``clk``, and taps as well as trims), each change routed before
the next measure, or the feeds and the hold-back line are given routes that the estimate
describes. Neither is in the flow yet.

T5h: clock nets on M6 and M7 only
---------------------------------

A probe on T5g's tree database, with 4 threads: the global-route stage of T5g (trims
included) with ``set_routing_layers -clock M6-M7`` added before the route, to see whether the
top's tree stays nearer its estimate when its wires may not take the crowded lower layers.
Global route took 20 iterations. Before the trims the clock read::

    5_clocks_routed: slow: clk register mean 709.2 ps, axi_clk register mean 645.1 ps (-64.1)
    5_clocks_routed:   u_dst_port  pin 189.1 ps, insertion 437.8 ps, registers -82.3 ps on the mean
    5_clocks_routed:   u_src_addr  pin 205.3 ps, insertion 437.8 ps, registers -66.1 ps on the mean

against T5g's 713.0 ps, -65.3 ps and engines -54.7 to -73.3 ps: the top's tree is as late,
and the engines' lines, now also on M6 and M7, earlier still. The layer range is not the
cause, and it is not in the flow. The trims then ended as in T5g (worst +226.6 ps, then
EST-0104), which confirms that they, and not the tree, stop the setup repair.

T5i: the hold-back released on the router's parasitics
------------------------------------------------------

A probe on T5g's tree database, with 4 threads: the committed global-route stage with one
step added before the setup repair. The top's register tree is held back at the clk port
by a chain of ``BUFx12f`` buffers (``clk_hold_back_*``, ``after_cts.tcl``) until the engines'
registers are not later than the top's on the placement estimate. The step took out the
chain's buffers nearest the port while the latest engine stayed within the 5 ps tolerance:
one to learn the step, then as many as the room allowed, each change made on the
placement estimate inside an incremental route (as the slew repair is) and measured again
on the router's parasitics. Global route took 21 iterations, as T5g's. Then::

    5_clocks_routed: slow: clk register mean 713.0 ps, axi_clk register mean 647.7 ps (-65.3)
    after_global_route: 1 hold-back buffers out, latest engine -34.4 ps on the top's mean (was -54.7)
    after_global_route: 1 hold-back buffers out, latest engine -13.6 ps on the top's mean (was -34.4)
    [INFO RSZ-0094] Found 498 endpoints with setup violations.
    [ERROR EST-0104] inconsistent parasitics state

Each buffer moved the top's tree 20.3 to 20.8 ps, as intended, but the setup repair after
it stopped on the estimator's state, as after T5g's and T5h's trims. The three share one
trait that T5f's stage, which ran through, lacks: instances and nets destroyed through the
database (``odb::dbInst_destroy``, ``odb::dbNet_destroy`` in ``undo_delay``) in a session
whose parasitics come from the router. So the change is not in the flow. Next: take the
buffers out through the resizer, or in a step of its own between the tree and global
route, and run the probe again.

T5j: the clock balance taken up again at global route
-----------------------------------------------------

T5j runs the committed top flow on T5g's tree stage (rebuilt from the same inputs, with
the same figures: 6 hold-back buffers, 4 engine trims, 19 ``axi_clk`` balance buffers,
+11.1 ps for ``axi_clk`` after the tree), with 8 threads a stage, and a step of its own after
the slew repair at global route (``flow/acl_top/clock_rebalance.tcl``): late units lose trim
buffers, the hold-back buffers at the ``clk`` port come out while the latest engine stays
within 5 ps of the register mean, and ``axi_clk`` is balanced to ``clk`` again, each change
inside an incremental route and measured again on the router's parasitics.

Global route took 21 iterations again (1 h 01 min), and the clock on the router's
parasitics read as in T5g::

    5_clocks_routed: slow: clk register mean 713.0 ps, axi_clk register mean 647.7 ps (-65.3)
    5_clocks_routed:   u_dst_port  pin 201.9 ps, insertion 437.8 ps, registers -73.3 ps on the mean
    5_clocks_routed:   u_src_port  pin 220.5 ps, insertion 437.8 ps, registers -54.7 ps on the mean

The first version took buffers out with the resizer's ``remove_buffers``, which crashed
at the first trim::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     3# odb::dbNet::destroy(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

A fresh session that loads the unrepaired database and reads the router's guides
(``read_guides``) instead of routing again gave other figures (engines +68 to +129 ps on
the mean) and then stopped with GRT-0265 on a clock net, so the step has to run in the
session that routed. A buffer is now taken out by moving its loads onto its input net and
disconnecting its pins; the disconnected buffers and their empty nets are destroyed after
the stage's last timing. On the tree database with placement parasitics the step took out
hold-back, ``axi_clk`` balance and 83 trim buffers, added six buffers at the ``axi_clk``
port in a second check, and left the placement legal.

T5j2 ran the stage again with that change (global route 1 h 03 min, the same 21
iterations). The trims and the hold-back then did what they were meant to::

    clock_rebalance: 150 trim buffers out of 62 late leaves
    clock_rebalance: 1 hold-back buffers out, latest engine -17.2 ps on the top's mean (was -37.6)
    clock_rebalance: 1 hold-back buffers out, latest engine +3.5 ps on the top's mean (was -17.2)
    [ERROR STA-0100] unsupported object type Port.

and the ``axi_clk`` step stopped on ``get_nets -of_objects`` of a port, which the timer does
not take. The first probe of that step had shown the same error on the tree database and
was not read before T5j2 started. The port's net is now found through the database, and
the step then added six buffers at the ``axi_clk`` port on the tree database, from +123.4
to +2.1 ps. T5j3 runs the stage a third time with it.

T5j3 ran the stage a third time (global route 1 h 06 min, 21 iterations, the same figures).
The trims and the hold-back again brought the latest engine to +3.5 ps on the top's mean,
and the next resizer command, the ``insert_buffer`` at the ``axi_clk`` port, stopped::

    clock_rebalance: 150 trim buffers out of 62 late leaves
    clock_rebalance: 1 hold-back buffers out, latest engine -17.2 ps on the top's mean (was -37.6)
    clock_rebalance: 1 hold-back buffers out, latest engine +3.5 ps on the top's mean (was -17.2)
    [ERROR EST-0104] inconsistent parasitics state

So connections changed through the database, with no instance or net destroyed, leave the
parasitic estimator in the state that the resizer refuses, as the destroys of T5g to T5i
did, while the same edits on the placement estimate (the probes on the tree database) did
not. Every way of taking a clock buffer out in the session on the router's parasitics has
now stopped the stage: through the database (EST-0104 at the next resizer command), through
the resizer (signal 11 in the router). The step is taken out of the flow again, which is
T5f's global-route stage; the unit procedures stay in ``clock_tree.tcl``. The step's code is
in commit 95cb6fb.

What T5j shows: on the router's parasitics, taking 150 trims off 62 late leaves moved the
top's register mean 17 ps earlier, and each hold-back buffer 20.4 to 20.7 ps, so two
hold-back buffers bring the engines to the mean. The engines and ``axi_clk`` are early, so
the next attempt adds delay instead, through the resizer only and before any other edit:
buffers in front of each engine's clock driver and at the ``axi_clk`` port with
``insert_buffer``, which ran on the tree database. The late channel ends cannot be mended
that way, since they need less delay. T5j has no global-route database, no detailed route
and no sign-off.

T5j4: delay added at global route
---------------------------------

T5j4 runs the stage with the clock step of commit edc9e20, which only adds delay
through the resizer (``insert_buffer``): ``BUFx12f`` buffers in front of each early engine's
clock driver, one to learn the step and then as many as bring the engine nearest the
register mean without passing the 5 ps tolerance, then buffers at the ``axi_clk`` port in
the same way, each change inside an incremental route and measured again on the router's
parasitics. Global route took 21 iterations (1 h 01 min), with T5g's clock figures. Then::

    clock_rebalance: u_dst_addr 1 buffers in front of its clock driver, registers -39.3 ps on the top's mean (was -59.4)
    clock_rebalance: u_dst_port 1 buffers in front of its clock driver, registers -44.3 ps on the top's mean (was -73.3)
    clock_rebalance: u_src_addr 1 buffers in front of its clock driver, registers -40.6 ps on the top's mean (was -61.1)
    clock_rebalance: u_src_port 1 buffers in front of its clock driver, registers -37.6 ps on the top's mean (was -54.7)
    clock_rebalance: u_src_port 2 buffers in front of its clock driver, registers +3.2 ps on the top's mean (was -37.6)
    clock_rebalance: 1 buffers at the axi_clk port, axi_clk +45.8 ps ahead of clk (was +65.3)
    clock_rebalance: 1 buffers at the axi_clk port, axi_clk +25.4 ps ahead of clk (was +45.8)
    clock_rebalance: 1 buffers at the axi_clk port, axi_clk +4.8 ps ahead of clk (was +25.4)
    after_global_route: 12 buffers delay the engines, 3 axi_clk
    5_clocks_rebalanced: slow: clk register mean 713.0 ps, axi_clk register mean 708.2 ps (-4.8)
    5_clocks_rebalanced:   u_dst_addr  registers +2.0 ps on the mean
    5_clocks_rebalanced:   u_dst_port  registers -3.3 ps on the mean
    5_clocks_rebalanced:   u_src_addr  registers +0.7 ps on the mean
    5_clocks_rebalanced:   u_src_port  registers +3.2 ps on the mean
    5_clocks_rebalanced: fast: clk register mean 425.7 ps, axi_clk register mean 409.0 ps (-16.7)
    5_clocks_rebalanced:   engines -1.0 to +16.1 ps on the mean

At SS every engine lies within 3.3 ps of the top's register mean and ``axi_clk`` within
4.8 ps, against 54.7 to 73.3 ps and 65.3 ps before, with no EST-0104: resizer commands
alone keep the estimator consistent. At FF the engines spread to +16.1 ps and ``axi_clk``
to -16.7 ps, since a buffer's delay and a wire's differ between the corners. The SRAMs
stand where the tree stage tapped them (the protocol bank 1 SRAM 54.7 ps early, the action
SRAMs 54 to 65 ps late), and the channel ends are not mended.

The setup repair after it started from -690.6 ps at SS on 502 endpoints, and was stopped
at 01:29 after about 1,460 passes at -282.8 ps, to land the session, so T5j4 has no
global-route database. The worst path before repair, ``u_through_bus.stage_one[18]`` to
``data_out[18]``, read::

    891.9   clock network delay at the launch register (west channel end)
     55.9   bus_drive_99 (BUFx6f), then four wire repeaters of 34 to 174 ps each
    181.9   _20893_ (INVx1_ASAP7_75t_R), 29.2 fF at 461.7 ps of slew
    200.7, 169.7, 159.7   place8103, place8102 (BUFx3), wire11120 (BUFx4f)
    758.8   clock network delay at the capture register (east channel end)
   -690.6   slack

So two causes remain on the through-bus stage path: the west channel end is clocked 133 ps
after the east end and 179 ps after the register mean (the late unit that additions cannot
mend), and an ``INVx1`` in the east half drives 29.2 fF. Neither is a clock-balance fault of
the step; both come before the setup repair's reach.
