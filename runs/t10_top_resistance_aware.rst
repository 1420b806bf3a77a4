T10: the top with resistance-aware global routing
=================================================

Run T10 takes the top from T8's tree database (commit f78bcce's tree, on the views of the
rebuilt E6c) through global route, detailed route, the ECO and the final stage with the flow
of commit 72dfd0c. It answers what T8, T8c and T9b left on the through-bus stage path: the
congestion iterations of the global router lengthened the held bus wires on M7 and the
channel ends' clock feeds along the middle channel, so that the west end came 191 ps after
the register mean and the held wires took 290 and 489 ps (T9b, -501.2 ps before repair).

Probes on T8's tree database
----------------------------

Each probe routed T8's ``4_cts.odb`` globally with the flow's layers and adjustments and 50
congestion iterations, 4 threads, four probes side by side, then read on the router's
parasitics at SS, before any repair or clock balance: the guides of the held bus wires
(guide boxes summed per layer, so upper bounds), the guides of the channel ends' clock feed
segments (about 55 um each along the middle channel), the channel ends' lateness on their
targets (``routed_end_lags``) and the stage path through ``bus_cross_east``.

.. list-table::
   :header-rows: 1

   * - Probe, router switches
     - Route (s), wire (um)
     - Held wires west / east, M6 and M7 um a wire
     - Feed segments, um of guides
     - Channel ends on their targets (ps)
     - Stage path (ps)
     - Worst setup, TNS (ps)
   * - A, none (main's flow before this run)
     - 763, 1,164,023 at the start
     - 134 and 75 / 131 and 81
     - 98 to 233
     - west +96.3, east -71.2
     - -293.8 (launch 962.2, capture 799.2)
     - -293.8, -10,033.7
   * - B, ``-critical_nets_percentage 10``
     - 761
     - as A
     - as A
     - as A
     - as A
     - as A
   * - C, ``-critical_nets_percentage 30``
     - 843, 1,169,813 at the start
     - 133 and 74 / 131 and 85
     - 100 to 260
     - west +93.8, east -42.3
     - -431.1
     - -431.1, -17,275.5
   * - D, ``-resistance_aware -critical_nets_percentage 10``
     - 1,193, 1,084,501
     - 132 and 56 / 130 and 61
     - 78 to 85, 75 to 80 of it on M6
     - west -14.3, east -34.2
     - +8.0 (launch 767.3, capture 671.8)
     - -8.8, -19.5
   * - E, ``-resistance_aware``
     - 1,282, 1,084,501
     - as D
     - as D
     - as D
     - as D
     - as D

The stock router takes the feeds of the channel ends' clocks up and down M7 round the bus
wires (A: up to 119 um of M7 on a 55 um segment), so that the west end, which launches the
stage path, comes 96 ps after its target, and the east end, which captures it, 71 ps before
its own. Resistance-aware routing keeps each feed segment straight on M6, takes a quarter of
the M7 off the held bus wires and a tenth off the top's total wire, and the register tree
comes 76 ps earlier (register mean 761.6 ps against 837.3). The stage path then meets setup
before any repair. The critical nets changed no route alone (B is A to the last figure) and
nothing beside resistance-aware routing (E is D); the flow carries both, as this run was
made with both, and the 10% could go.

Change (commit 72dfd0c)
-----------------------

- ``grt.mk``: ``ENABLE_RESISTANCE_AWARE = 1`` and ``-critical_nets_percentage 10`` in
  ``GLOBAL_ROUTE_ARGS``.
- The global-route stage's own incremental routes (the repair after the first route, the
  clock balance's changes, the setup repair) take ``-resistance_aware`` too
  (``incremental_route_args`` in ``clock_rebalance.tcl``).

Global route
------------

The stage ran from T8's tree database, 8 threads, in 1,964 s. The router converged after 19
congestion iterations with 1,071,027 um of wire (T9b: 1,184,890). On the router's parasitics
the top's register mean at SS is 759.8 ps (T9b: 851.2). The clock balance::

    clock_rebalance: east 1 buffers in front of its clock driver, registers -15.4 ps on the target (was -32.7)
    clock_rebalance: west 1 buffers in front of its clock driver, registers -1.9 ps on the target (was -16.0)
    clock_rebalance: east 1 buffers in front of its clock driver, registers -0.3 ps on the target (was -15.4)
    clock_rebalance: 1 buffers at the axi_clk port, axi_clk -1.5 ps ahead of clk (was +21.5)
    after_global_route: 0 buffers delay the engines, 3 the channel ends, 1 axi_clk

So both channel ends are on their targets: the west end 35 ps ahead of the mean, the east
end 35 ps after the west end. The engines now come late, which the balance cannot mend,
since it only adds delay: at SS ``u_dst_addr`` and ``u_src_addr`` are +28.9 and +28.1 ps on
the register mean, ``u_dst_port`` and ``u_src_port`` -12.5 and -12.1 ps
(``5_clocks.txt``). The tree stage held the top's tree back for a register tree that the
stock router made about 60 ps slower at global route; with resistance-aware routing it is not.
The SRAM ``u_action_path.g_bank[0]`` is clocked 110.2 ps after the mean at SS.

Before the setup repair the worst paths at SS are inputs: ``pkt_in[228]`` to its first-stage
register -13.7 ps and ``hdr_data[9]`` to ``protocol_low[13]`` -12.0 ps; the stage path is not
among the ten worst. After the repair (``5_grt_corner_slack.txt``)::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow         17.1        0.0        0.3        0.0
    fast        146.8        0.0      -28.2     -426.7

This is the first top since the through-bus redesign (T5) that meets setup at global route.
Hold at FF (-28.2 ps) is left to the ECO, as the flow has it.

Detailed route
--------------

The first start (12 threads, the flow's 64 iterations) went from 15,621 violations after
iteration 0 to 93 after iteration 10 and 81 after 12, then stood at 73 to 131 through
iteration 19, at 3 to 4 minutes an iteration; it was stopped there. Every violation lay on
M6 between x 290 and 305 um and y 93 and 176 um, at the column's centre where the engines'
vectors converge, on the left and right edges of the M5-to-M8 via stacks' M6 pads (their x
positions repeat at the M5 straps' pitch of 2.976 um): signal wires of ``engine_vector``,
the crossing nets and the SRAMs' read data, each against ``VDD`` or ``VSS``. Each stack's
pad there is a ``VIA56_20_1_78_78`` array under a 1.6 um M8 strap, so M6 is closed for the
strap's whole width at every M5 strap across the column, and the wires that end or turn
between the pads cannot all keep their spacing. The route stage now stops after 12
iterations (commit 7fbf299), and the ECO's route after as many, stopping only where it
leaves more markers than the routed database had.

The second start ran the same 12 iterations in 2,335 s (peak 14.2 GB) and ended with the
same 81 violations (65 metal spacing, 16 shorts), all in the same box. Shorter stacks in
the column's centre, or the vectors kept off M6 there, are open: the stacks carry the
column's supply down to M5, so none was taken out here.

ECO and final stage
-------------------

On the routed database's extraction (``5_eco_before``) the top read::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow        -59.0    -1159.3      -53.5     -874.3
    fast        191.4        0.0      -71.9    -9072.9

with 561 pins over the slew limit: the held bus wires' far ends (``bus_cross_west_244/A`` at
543.5 ps, ``bus_land_343/A`` at 490.7 ps) and the ``SE`` pins of ``g_match`` and
``g_default`` words (up to 537.0 ps). The worst setup paths were the protocol path's label
entries (-59.0 ps), configuration rows into the engines (``u_dst_addr/cfg_row[7]``, -53.2
ps) and clock-gate enables (-49.2 ps).

The ECO stage's first start stopped on its slew repair: ``ODB-0368`` ('Attempt to change
master of dont_touch instance bus_drive_55'). The drive buffers are held against buffer
removal; the ECO now frees them for its repair and holds them again after it (commit
8770674). The second start (12 threads) sized 482 drivers up for slew (192 drivers and 10
ports still over 320 ps), repaired setup by sizing and pin swaps to -29.4 ps (145 cells
resized, 8 pin swaps), and its hold repair found 784 endpoints and inserted one buffer
(``RSZ-0064``, -24.0 ps left); why the hold repair inserted nothing more was not read. 944
cells changed; 1,943 nets were routed again, and the router left 66 markers after its 12
iterations against the routed database's 81, so the stage went on. After the ECO, and in
the final stage on its extraction (``6_final_corner_slack.txt``)::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow        -33.8      -35.1      -14.8      -14.8
    fast        177.6        0.0      -29.0      -82.1

The flow's worst setup path is ``hdr_valid`` to the header's clock gate (-33.8 ps), and the
first-stage inputs ``pkt_in`` meet setup by 7.1 ps and more. The ECO's second start and the
final stage took about 55 minutes together on 12 threads (the final report 3 minutes of it).

Sign-off
--------

``signoff run signoff/acl_top.toml -j 12 --record`` on T10's final database (signoff 1.6d,
the pending list of T4a, 1,041 s for its longest check)::

    SIGNOFF FAIL acl_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack; open: clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - T10
     - T4a
   * - setup, SS
     - -1.3 ps on 1 endpoint (``g_match[1]`` to the priority encoder)
     - -47.3 ps on 4
   * - output setup (``pkt_out``)
     - passes
     - -93.4 ps on 5
   * - hold
     - -29.4 ps at FF on 271 endpoints (``pkt_in[198]``), -26.0 at TT, -18.4 at SS
     - -64.5 ps at FF, -87.7 at SS
   * - slew, SS
     - 229 pins, worst 524.7 ps (``bus_cross_west_321/A``)
     - 450 pins, worst 902 ps
   * - port skew, SS
     - 54.8 ps (``data_out[87]``), 70.0 ps at FF
     - 111.9 ps
   * - clock slew, TT
     - 43.5 ps (passes)
     - 52.2 ps
   * - IR drop
     - 1.564%, without the engines' power (not valid, see below)
     - 2.567% VDD, 2.658% VSS
   * - routing and LVS shorts
     - 66 M6 markers and 14 shorts at the column's via stacks; LVS 5 shorts
     - pass
   * - drc
     - M6.W.2 on 1,577 stack pads, V7.M7.EN.1 on 214 vias, M6.S.1 34, M6.AUX.3 22
     - pass
   * - lvs wells (``tool:``)
     - 2,884 n-wells
     - 2,784

The through-bus stage path, open since T5, passes: every setup path that misses is another.
The top's power read 49.2 mW and its drop 1.564%: sign-off takes a hardened block's power
from the block's own run, and in this session the engine's own run had not been made yet
(``build/signoff/field_engine`` did not exist), so the engines drew none. The same cause
left the ``levels`` item open. Both are read again after the engine's run below. The
drop's pending row and the ``pkt_out`` setup row were stale; the pending list now carries
T10's figures.

The drc item shows a fault of the grid itself: ASAP7 allows M6 at most 640 nm wide
across its direction (M6.W.2), and the M5-to-M8 stacks' M6 pads are 1.6 um tall, the M8
strap's width, on every stack of the die. The same pads close M6 at the column's centre
and cause the routing markers. Stacks of at most 640 nm of M6 (``add_pdn_connect
-max_rows`` or several short arrays under each strap) are the next change, and the drop
must then be read again.

After the engine's own run
--------------------------

``signoff run signoff/field_engine.toml -j 6 --record`` on E6c's database gave SIGNOFF PASS
field_engine again (28 passed; setup +8.0 ps, power 67.34 mW). With its folder in place:

- ``signoff run signoff/acl_top.toml --only ir,power`` (its own ``--out``): each engine
  counts with its run's 67.34 mW, the top draws 318.6 mW, and the drop is 2.281% on VDD at
  ``u_dst_addr`` and 2.419% on VSS at ``u_src_port`` against 2.2% (T4a: 2.567% and 2.658%).
  The full stacks took about 0.25 points off the drop, but they break M6.W.2.
- ``--only levels`` passes, and its pending row is removed.
- ``make flat-timing`` fails: setup -49.8 ps across the boundary (``u_src_port``'s scan chain
  to ``scan_out[32]``) and -52.8 ps at the top (``hdr_ready``) at SS; hold -69.0 ps at the top
  at SS (``scan_in[4]`` to ``g_match[0]``), -50.2 ps at the top at FF (``pkt_in[198]``, 527
  endpoints) and -5.4 ps across at FF (``u_src_port``'s read data into the update
  controller); inside the engines setup +8.0 and hold +4.6 ps. Every driver is annotated.
- ``make clock-report`` fails on ``u_through_bus.data_out[87]``, 54.8 ps after the clk mean
  at SS and 70.0 ps at FF: the ``pkt_out`` registers lie +24.5 to +54.8 ps and the ``pkt_in``
  registers +0.4 to +34.1 ps on the mean at SS, the engines -41.6 to -23.9 ps, ``axi_clk``
  -9.4 ps.
- ``make wells-check`` passes on T10's GDS: 4,321 n-well islands, each tapped (845 in the
  top's own cells, 869 in each engine placement), while sign-off's ``wells`` item reports
  2,884 untapped; the engine's own run passes the same engine GDS. The item stays ``tool:``.

Probe: stacks of eight cuts
---------------------------

A scratch build of this flow with the M5-to-M8 stacks held to eight cuts along the strap
(``add_pdn_connect -max_rows 8`` in both grids, and the M6 bands that the pins and crossing
buffers avoid narrowed to match, as in T4a) ran from the floorplan to global route, 6
threads, beside the records of this run. Synthesis to the tree took about 15 minutes and
global route 1,647 s: the router converged after 16 iterations with 1,039,565 um of wire
(T10: 19 and 1,071,027), the channel ends took one buffer each and sat within 3 ps of their
targets, and after the repair::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow         13.9        0.0        2.5        0.0
    fast        147.7        0.0      -20.2     -606.7

So the shorter stacks keep T10's timing at global route (T10: +17.1 ps, -28.2 ps at FF).
The probe was not routed in detail, and its drop was not read; the change is not in the
committed flow.
