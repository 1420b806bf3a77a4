T6: the top's channel ends, clock and port buffers
==================================================

Run T6 takes the top from the floorplan through global route with the flow of commit
37598d5, against the views of engine run E6c, with 8 threads beside the engine's kit runs.
It answers the two causes that T5j4 left on the through-bus stage path (west channel end
clocked late, an ``INVx1`` on the bus wire).

Cause, read on T5j4's tree database
-----------------------------------

The units of T5j4's tree (``4_cts.odb``, placement estimate, slow corner) were listed one by
one with the registers each clocks. Every leaf buffer of the two channel ends carried three
trim buffers, and the west end's leaves hung on the column's tree (``clkbuf_2_1_0_clk_regs``)
rather than on their feed: the unit balance, which ran after the feeds were tapped, had found
them early against a mean that it then moved, trimmed them, and tapped the late ones onto any
trunk net in reach, the feeds' own included. The ends came 60 to 120 ps after the register
mean (650.7 ps), and the stage path's two clocks parted at ``clk_hold_back_0``, 151 ps after
the port, so that with the 5% derate its launch came 125 ps after its capture::

    811.6  clkbuf_leaf_23_clk_regs, after clkbuf_2_1_0_clk_regs and three trims  (launch, stage_one[129])
    687.6  clkbuf_leaf_53_clk_regs, after clk_east_end and three trims            (capture, data_out[129])
    -20.8  slack on the placement estimate; -690.6 at global route in T5j4

The second cause is the inverter in front of each second-stage register: the netlist has
``stage_one``'s ``QN`` inverted before ``data_out``'s ``D``. Left free, the placer put it next to
the east crossing buffer at the column (``_20893_`` at 314.7, 86.7 um), where, as an
``INVx1``, it drove the wire to the east end: 29.2 fF at 461.7 ps of slew at global route.

Change (commit 37598d5)
-----------------------

- The unit balance leaves the channel ends' leaf buffers alone and no other unit is tapped
  onto a feed net. The ends are tapped after the balance, 20 ps ahead of their targets
  (``ACL_TOP_END_ROUTE_MARGIN``), and the global-route stage adds delay in front of each end's
  driver as it does for the engines (``delay_early_ends`` in ``clock_rebalance.tcl``).
- The inverter in front of each second-stage register joins the register's fence at the east
  end (``first_stage_walk`` in ``bus_paths.tcl``): 576 cells.

T6: figures
-----------

Placement and the tree::

    channel ends: 1925 port buffers and inverters fenced, 576 cells in front of the second stage
    after_cts: leaves balanced with 54 taps and +327 trim buffers, worst +147.6 ps on the mean
    after_cts: west end of the middle channel fed from the column, -1.4 ps on its target
    after_cts: east end of the middle channel fed from the column, +3.2 ps on its target
    4_cts: slow setup -34.4 ps (TNS -68.7), hold +11.4; fast hold +5.1

On T6's tree database the inverter stands at the east end (``_20893_`` at 476.3, 132.3 um),
and the worst path from a first-stage register is no longer the stage path but the shift
path to ``scan_out[0]`` (-19.4 ps on the placement estimate).

Global route did not converge. After 30 extra iterations (1 h 58 min) it stopped with
GRT-0116 and 75 overflow (M6 42, M4 20, M2 10, M5 1, M7 2); 57 of the 62 overflowing gcells
lie at x < 25 um, across the whole height of the middle channel's mouth (y 128.8 to 141.9 um)
and on the pins' rows over the engine beside it. T5d and T5j4, with the same pins and ends,
had converged in 17 and 21 iterations. The port buffers show why (read on the failed
database): 406 of the 690 west port buffers stood within 10 um of the die's edge, while their
loads spread evenly over the 100 um end, so that some 400 buffer outputs ran east inside the
channel through its mouth::

    port buffers by x (um, per 10): 0: 406, 10: 65, 20: 34, 30: 20, 40: 31, 50: 37, 60: 26, 70: 32, 80: 29, 90: 10
    their loads by x:               0: 65, 10: 47, 20: 63, 30: 57, 40: 111, 50: 62, 60: 77, 70: 64, 80: 68, 90: 57, 100+: 18

T6 has no global-route database and no timing on the router's parasitics.

T6b: port buffers at their loads (commit ee66bd1)
-------------------------------------------------

After global placement each west input port buffer (``pkt_in`` and ``hdr_*``) moves to the
centre of its loads, inside the west end, so that its port net runs over the engine on M6 and
M7, as the plan's 190 um allows, and comes down to the channel along the whole end.

T6b: figures
------------

T6b ran from placement with the flow of commit ee66bd1 (8 threads)::

    after_global_place: 689 west port buffers moved to their loads
    after_cts: leaves balanced with 140 taps and +420 trim buffers, worst +53.0 ps on the mean
    after_cts: west end of the middle channel fed from the column, +0.5 ps on its target
    after_cts: east end of the middle channel fed from the column, +8.1 ps on its target
    4_cts: slow setup -36.9 ps (TNS -65.6), hold +9.8; fast hold +5.0

Global route converged after 24 extra iterations with no overflow (the stage took
4,872 s). The congestion left after 15 iterations had moved from the channel's mouth to the
east edge of the west end (x 90 to 97 um), where the bus wires leave it, and was gone after
24. On the router's parasitics, before the clock balance, the top's register mean at SS was
847.3 ps, the engines' registers 61.1 to 79.6 ps earlier and ``axi_clk`` 80.6 ps earlier::

    clock_rebalance: u_src_port 1 buffers in front of its clock driver, registers -65.6 ps on the target (was -79.6)
    clock_rebalance: u_src_port 5 buffers in front of its clock driver, registers +42.1 ps on the target (was -65.6)
    clock_rebalance: 2 buffers at the axi_clk port, axi_clk -4.1 ps ahead of clk (was +37.3)
    after_global_route: 18 buffers delay the engines, 0 the channel ends, 4 axi_clk

The engines ended 17.5 to 42.1 ps late at SS: the second round priced each buffer at the
smallest step of the first (14.0 ps), while the others had moved their engines by up to
26.4 ps. The step is now the largest seen, in up to four rounds (next commit). The channel
ends got no buffer, since they were not early: they were late.

The stage path before the setup repair (``5_grt_setup_before_repair.rpt``)::

    975.8   clock network delay at stage_one[488] (launch, late)
     99.2   clock to QN, then bus_drive_430 (BUFx6f) 43.5
     87.1, 167.2, 177.0, 152.2   wire repeaters, each driving 42 to 44 fF
     56.5   bus_cross_east_430, then 217.6 and 152.0 on two more repeaters (41 to 44 fF)
    105.9   _20420_ (INVx1) at the east end, into data_out[488]
    940.4   clock network delay at data_out[488] (capture, early)
   -408.8   slack

Launch and capture now lie 35 ps apart (133 ps in T5j4), about what the derate gives
between two branches that part 151 ps after the port. The inverter sits at its register.
What is left is the wire: 1,225 ps from clock to data against the 622 ps that the plan
estimates, with segments of 37 to 44 fF at 150 to 218 ps each, where the plan's
``BUFx6f`` segments of 160 um on M6 give about 90 ps.

After the setup repair at global route (``5_grt_corner_slack.txt``)::

    slow  setup -103.8 (TNS -320.6)   hold -127.2 (TNS -30,394.7)
    fast  setup  +59.0                hold -135.8 (TNS -56,454.4)

The worst setup is the stage path (-103.8 ps). The worst hold is ``pkt_in`` to the
first-stage registers at FF: the west end's registers are clocked at 618.5 ps, 158.9 ps
after the register that the input budget counts from (459.6 ps), where the plan has them
35 ps ahead of the mean. Hold is not repaired at global route in this flow. The clock
report's outliers list ``u_priority_encoder`` registers 345.7 ps before the mean at SS.

So on the router's parasitics the channel ends come about 80 ps (SS) to 120 ps (FF) after
the mean, against 20 ps early at the tree stage: the 20 ps margin is far too small, and
the ends, which take delay only by added buffers at this stage, should be tapped well ahead
of their targets. The bus wire's segments are much slower than the plan's estimate on M6.
T6b has a global-route database but no detailed route.

The stage path's nets, read from T6b's global-route guides (``5_1_grt.odb``; guide boxes
summed per layer, in um, so lengths are upper bounds)::

    bus_drive_430_net       -> wire10839           M2 53, M3 15
    net10838                -> wire9122            M6 53, M7 216
    net9121                 -> wire10242           M6 66, M7 214
    net10241                -> wire6116            M2 5, M4 12, M6 36, M7 30
    bus_cross_west_430_net  -> bus_cross_east_430  M5 5, M6 79, M7 5
    bus_cross_east_430_net  -> wire2602            M2 6, M3 72, M6 37, M7 112
    net2601                 -> wire5557            M4 9, M6 51, M7 209
    net5556                 -> _20420_             M5 2, M6 65, M7 198

Four of the segments carry about 200 um of vertical M7 each: the bit's crossing buffers
stand at its own height in the crossing band (up to 90 um above or below the channel), and
the wire climbs to them over the west engine and comes back down over the east one, with
repeaters in the channel at each end. The plan's 560 um in six segments does not count
that climb. The crossing band, the repeaters' places and the layers of the bus are the
next run's subject.

T7: held bus wires, ends tapped 100 ps early (uncommitted flow, landed after the run)
-------------------------------------------------------------------------------------

Change: each wire between the through-bus stages gets a drive buffer (``BUFx12f``) in the
west end and a landing buffer in the east end, placed nearer the column the further the wire
crosses from mid-height, and the nets from the drive buffer to the west crossing buffer and
from the east crossing buffer to the landing buffer are held, so that no repair repeater
stands on them in the middle channel (``before_global_place.tcl``); the channel ends are
tapped ``ACL_TOP_END_ROUTE_MARGIN`` = 100 ps ahead of their targets; a last pass after the
tree gives early leaf buffers trim buffers (``after_cts.tcl``).

T7 ran from synthesis to global route with 8 threads (global route 2,042 s, no overflow)::

    column crossing: 576 wires with drive, crossing and landing buffers, 1728 nets held
    after_cts: west end of the middle channel fed from the column, +100.3 ps on its target
    after_cts: east end of the middle channel fed from the column, -0.4 ps on its target
    after_cts: leaves balanced with 0 taps and +0 trim buffers, worst +127.8 ps on the mean
    5_grt_corner_slack: slow setup -219.0 (TNS -2,912.7), hold -133.3; fast setup -2.2, hold -138.3

The worst paths are the stage path again (``stage_one[254]`` to ``data_out[254]``,
-219.0 ps; five bits between -164 and -219 ps). The west end could not be tapped 100 ps
early: no tree net in reach was early enough, and it stayed 100.3 ps late on its target, which
costs the stage path as much. Before the repair (``5_grt_setup_before_repair.rpt``)::

    875.0   clock network delay at stage_one[254] (launch)
    108.2   clock to QN, then bus_drive_171 (BUFx12f) 50.5, driving 78.4 fF
    424.1   bus_cross_west_171, at the end of the held west wire
     67.8   bus_cross_east_171 (BUFx12f), driving 70.5 fF
    423.7   bus_land_171, at the end of the held east wire
    692.3   clock network delay at data_out[254] (capture)
   -316.8   slack

Each held wire carries 70 to 78 fF and 424 ps of wire delay, where the plan's line model gives
about 120 ps for 225 um of M6 and M7: the router did not lay them straight on the upper
layers (300 um or more of wire, or much of it on the channel's high-resistance layers; the
guides were not read). Held wires of that length need their layers fixed, which the router
offers per net only through its resistance-aware mode (``global_route -resistance_aware``,
untried), and the launch came 183 ps after the capture. T7's global-route database has no
detailed route. The held-wire change is not kept in the plan until a run
shows that it gains.
