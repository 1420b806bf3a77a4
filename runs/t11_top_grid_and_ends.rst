T11: the top with eight-cut via stacks, a 7.2 um mesh and the channel ends aimed for extraction
===============================================================================================

Run T11 rebuilds the top from its floorplan on E6c's views with the flow of commits 650a1a3 to 168bb07 (the route stage with 20 iterations from
8c424bc, the ECO with six from 168bb07).
It answers four of T10's sign-off misses at their causes: the M6 pads of the full M5-to-M8
via stacks (drc M6.W.2 on 1,577 pads, and the routing markers at the column's centre), the
drop that shorter stacks bring back, the channel ends' clocks that came 47 to 56 ps later on
the register mean once extracted than at global route (port skew 54.8 ps, input hold
-29.4 ps at FF), and the ECO's hold repair that kept one buffer for 784 endpoints.

Grid probe
----------

Each probe built the top's grid on T11's tapcell database (``2_3_floorplan_tapcell.odb``)
with pdngen and the flow's ``pdn.tcl`` at the given stack rows and mesh pitch, wrote the bump
points with ``flow/acl_top/bumps.tcl``, deleted every standard cell, drew 67.34 mW (E6c's
power) at each engine and solved each rail with ``analyze_power_grid``, with the layer and
via resistances of sign-off's extraction rules and each bump point as a 1.6 um source on M9.
The probe scripts are scratch files and not part of the flow; one probe took about three
minutes on one thread.

.. list-table::
   :header-rows: 1

   * - Probe
     - Stack rows
     - M8 pitch (um)
     - M9 pitch (um)
     - Source points VDD / VSS
     - Drop VDD / VSS
   * - B (T10's grid)
     - full
     - 10.8
     - 10.8
     - 480 / 400
     - 2.24% / 2.40%
   * - A
     - 8
     - 10.8
     - 10.8
     - 480 / 400
     - 2.54% / 2.71%
   * - D
     - 8
     - 10.8
     - 5.4
     - 960 / 825
     - 2.33% / 2.21%
   * - F (M8 2.0 um wide)
     - 8
     - 10.8
     - 5.4
     - 960 / 825
     - 2.29% / 2.15%
   * - G
     - 8
     - 7.2
     - 7.2
     - 780 / 650
     - 1.38% / 1.98%
   * - C
     - 8
     - 5.4
     - 5.4
     - 960 / 825
     - 1.26% / 1.53%

Probe B stands within 0.04 points of T10's sign-off drop (2.281% and 2.419%), so the engines'
terminals, which carry the worst drop, take little from the top's own cells. Eight-cut stacks
add 0.3 points. More M9 alone (D, F) gains little: the drop is in the stacks and the M8
straps over the engines, which a denser mesh doubles (C). At 5.4 um the floorplan stopped:
``690 pins need more than 662 of every other free M6 track`` (the stacks' bands, each with a
global-route cell of margin, leave too few free M6 tracks on the west edge). The mesh is at
7.2 um (G), where the west pins lie from 44.75 to 224.98 um.

Changes
-------

- ``geometry.tcl`` and ``pdn.tcl``: every M5-to-M8 stack has eight rows of cuts
  (``-max_rows``), and the pins' free M6 tracks are counted around the shorter stacks; the
  M8 and M9 mesh is at 7.2 um. The bump points in ``signoff/acl_top.toml`` and
  ``signoff/acl_top_eco.toml`` follow the new straps (``make acl_top-bumps``).
- ``after_cts.tcl`` (``choose_taps``): each try of a tap corrects the predicted arrival by
  the mean error of the end's earlier tries. In T10 the twelve nets ranked once on the bare
  prediction all came 97 to 153 ps late on the west end's target, since the prediction ran
  about 100 ps early on every net, and the earlier nets near the column were never tried.
- ``clock_rebalance.tcl`` and ``cts.mk``: the global-route balance aims both channel ends
  ``ACL_TOP_END_EXTRACTION_ALLOWANCE`` (50 ps) ahead of their targets. In T10 the west end
  stood 36.9 ps ahead of the mean at global route and 19.2 ps after it at sign-off (+56.1),
  the east end 2.2 ps ahead and 44.5 ps after (+46.7); the register mean itself came 48.4 ps
  later (768.2 against 816.6 ps at SS). The extracted feed nets carry about three times as
  much coupling as ground capacitance (``clk_west_feed_2_net``: 4.2 fF to ground, 12.0 fF
  coupled, 1.1 kohm).
- ``eco.tcl``: endpoints that the hold repair leaves under the margin get delay cells
  (``HB1xp67_ASAP7_75t_R``) in front of their data pins, one at a time, up to four, while
  their setup slack at SS stays 40 ps above the setup margin; a cell that takes setup under
  the margin is removed again. The ECO's incremental global routes are resistance-aware, as
  the flow's: in T10 the ECO's route took resized drive buffers' held wires down to M3 and
  M4 (``bus_drive_55_net``: 29.9 um of M6 and 121.8 um of M2 to M4 routed, none on M6 and
  212.5 um on M3 and M4 after the ECO).

A trial of the delay-cell step on T10's final database with placement parasitics (2 threads)
first crashed in the timer (signal 11 in ``Properties::getProperty``), since a buffer
inserted invalidates the timer's paths; the endpoints are now named before the first
insertion. The second trial found 1,438 endpoints under the margin on that estimate and
added 3,027 cells, and held 503 endpoints back for setup.

Tree and global route
---------------------

The floorplan, placement and tree ran on 12 threads in about 15 minutes. The tree stage
tapped the west channel end on ``clknet_1_1_0_clk_regs``, 1.8 ps after its target (the
register mean less the 35 ps lead and the 100 ps margin), and the east end 4.7 ps ahead of
its own; T10's tree stage had tapped the west end 97.3 ps late. Its twelve tries, with the
prediction corrected by the earlier tries' error::

    choose_taps: west on clknet_1_0_0_clk_regs, -3.5 ps on its target (predicted -15.2)
    choose_taps: west on clknet_1_1_0_clk_regs, +1.8 ps on its target (predicted -15.8)
    choose_taps: west on clknet_0_clk_regs, -48.4 ps on its target (predicted -62.6)
    choose_taps: east on delaynet_19_clk, -4.7 ps on its target (predicted +145.7)

Three global routes ran on this tree, 12 threads each:

- T11a (flow of commit 650a1a3, the engines balanced before the ends): 1,168 s, 13
  congestion iterations. Six buffers brought both ends to their targets, and with them the
  register mean from 663.7 to 680.7 ps at SS, which left the engines, balanced first, 15.5
  to 31.9 ps ahead of it; on the extracted T10 they had come 17.4 to 56.2 ps earlier still.
  After repair: setup +25.5 ps at SS, hold -7.7 ps at SS and -15.1 ps at FF. The held bus
  wires' guides: 290 of the 576 drive wires, 287 landing wires and 308 column crossings
  with over 20 um on M2 to M4.
- T11b (the ends first and the engines' 40 ps allowance) was stopped in its 13th congestion
  iteration for the next change.
- A probe on the same tree (3 threads, 1,538 s, 15 iterations, 1,008,862 um) routed with a
  50 ps maximum delay through the held wires' loads: 0, 6 and 157 of those wires kept over
  20 um on M2 to M4.
- T11 (commit 3840e2b's flow, both changes and the held wires' maximum delay for the first
  route): 2,040 s, 17 congestion iterations, 1,012,677 um of wire (T10: 1,071,027). The held
  wires' guides: 0 drive wires, 141 column crossings and 2 landing wires with over 20 um on
  M2 to M4, 166 um of M6 and 43 um of M7 on an average drive wire. The clock balance::

    clock_rebalance: west 2 buffers in front of its clock driver, registers +3.3 ps on the target (was -29.1)
    clock_rebalance: east 1 buffers in front of its clock driver, registers -7.7 ps on the target (was -16.4)
    clock_rebalance: u_dst_addr 1 buffers in front of its clock driver, registers -33.8 ps on the target (was -53.5)
    clock_rebalance: u_dst_addr 1 buffers in front of its clock driver, registers -13.3 ps on the target (was -33.8)
    clock_rebalance: u_dst_port 2 buffers in front of its clock driver, registers -7.0 ps on the target (was -48.4)
    clock_rebalance: 1 buffers at the axi_clk port, axi_clk +2.4 ps ahead of clk (was +21.6)
    after_global_route: 10 buffers delay the engines, 5 the channel ends, 1 axi_clk

  The engines end 26.0 to 33.0 ps after the register mean (678.7 ps at SS), 7 to 14 ps short
  of their allowance, since one more buffer (about 20 ps) would take them past it by more
  than the 5 ps tolerance. After repair
  (``5_grt_corner_slack.txt``)::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow        -49.8      -75.0       -7.3      -46.5
    fast        121.0        0.0      -21.0     -615.5

  Three endpoints miss setup: ``scan_in[3]`` to the scan input of ``data_out[280]`` at the
  east end (-49.8 ps), which the flow's constraints time at 1 GHz with ``scan_en`` free and
  sign-off times only in shift mode, and two engine scan outputs to ``scan_out[26]`` and
  ``scan_out[27]`` (-25.2 ps on ``u_src_port``), whose engines now come 30 ps later at global
  route by the allowance.

Detailed route
--------------

The route stage (12 threads, at most 20 iterations) took 3,598 s, peak 13.0 GB. Its
violations by iteration: 11,923, 2,396, 1,644, 135, 53, 51, 51, then 35 to 39 from the
seventh iteration to the twentieth, which ended with 37 (30 metal spacing, 7 shorts), all on
M6 at x 290 to 306 um and y 99 to 158 um: the edges of the eight-cut stacks' M6 pads at the
column's centre, where the engines' vectors converge (T10: 81 after 12 iterations in the
same box, with full stacks). The shorter pads took the count down but did not clear it.

ECO and final stage
-------------------

On the routed database's extraction (``5_eco_before``)::

    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow        -20.2      -39.9        4.6        0.0
    fast        150.6        0.0      -36.9    -3375.6

The slew repair sized 66 drivers (T10: 482), and left 2 drivers and 8 ports over 320 ps
(T10: 192 drivers and 10 ports). The setup repair (sizing and pin swaps) resized 21 cells
and left one endpoint, ``scan_in[3]`` to the scan input of ``data_out[280]``, which the
flow's constraints time at 1 GHz. The hold repair found 428 endpoints and ended at +5.0 ps
(its log gives no count of the buffers it kept), so the delay-cell step found no endpoint
under the margin. 469 cells were new, resized or moved, and 959 nets were routed again.
The first start of the ECO, with the route stage's 20 iterations, went from 1,617 markers to
34 in six iterations and took 5 to 6 minutes for each later one; it was stopped in its
seventh, and the ECO's routes now stop after six (commit 168bb07). The second start left
34 markers against the routed database's 37, so the stage went on; it and the final stage
took 27 minutes. After the ECO (``5_eco_after``) and in the final stage::

    5_eco_after   slow        -20.2      -20.2        5.4        0.0
    5_eco_after   fast        149.9        0.0        1.1        0.0
    6_final       slow         -4.3       -5.9       -7.1       -7.1
    6_final       fast        136.8        0.0        0.2        0.0

with 23,561 standard cells (T10: 25,276).

Sign-off
--------

``signoff run signoff/acl_top.toml -j 12 --record`` on T11's final database (signoff 1.6d,
T10's pending list, 1,099 s for its longest check, drc)::

    SIGNOFF FAIL acl_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, power, ir, slack; open: routing, drc, lvs, clocks, electrical

The gate-level simulation of the final netlist fails every test (``res_hit, res_rule,
res_action or res_tag changed without a result``), and equivalence names five registers:
``u_action_path.u_result.value[18]``, ``[26]``, ``[51]``, ``[53]`` and ``[59]``. Their clock
comes from the ungated tree through the east channel end's feed: the tree stage's
channel-end step moves every leaf buffer whose registers lie mostly in an end onto the
end's driver, and took ``clkbuf_3_7_0_u_action_path.u_result.gated_clock``, a leaf of the
result registers' gated tree, whose registers stand in the east end; in T10's tree no
gated leaf had most of its registers in an end. The flow of commit fc688f1 takes only
leaves of the ungated tree there, and the tree and global-route stages now stop where a
register's clock source differs from the one the stage began with
(``check_register_gates`` in ``clock_tree.tcl``). That check, run in a scratch session on
T11's final database against T10's, stopped on exactly these five registers, and passed
T10's against itself (4,357 registers). T11 was not rebuilt with the fix. Its tree stage, run from T11's placed database with the
flow of commit fc688f1 in a scratch build (8 threads), moved 51 leaf buffers onto the
channel-end feeds (T11: 52), tapped the west end 2.2 ps after its target and the east end
6.8 ps ahead of its own, and ended with ``after_cts: every register keeps its clock source
(4357 registers)``. Its global route (6 threads, 1,861 s, 16 congestion iterations,
1,010,880 um) ended with ``after_global_route: every register keeps its clock source``; after
repair it read setup -28.5 ps at SS (the flow's scan hop into ``data_out[280]``), hold -7.0 ps
at SS and -15.6 ps at FF, with the engines +27.6 to +43.5 ps on the register mean (683.2 ps).
This scratch build (commit fc688f1's flow) was not routed.
Since the workload fails on the netlist, power and drop were not read.

.. list-table::
   :header-rows: 1

   * - Check
     - T11
     - T10
   * - setup, SS
     - passes on every register endpoint; ``scan_out[27]`` -12.2 ps (an engine's scan
       chain output)
     - -1.3 ps on 1 endpoint
   * - hold
     - -15.8 ps at SS on 2 endpoints, -8.9 at TT, -8.5 at FF on 18 (``scan_in[7]`` to
       ``g_word[0]``)
     - -29.4 ps at FF on 271 (``pkt_in``)
   * - slew, SS
     - 46 pins, worst 398.2 ps (``_14383_/B``); ``pkt_in`` port buffers, scan-enable pins
     - 229 pins, worst 524.7 ps (held bus wires)
   * - port skew, SS
     - 92.6 ps (a scan chain head in ``g_word[0]``), 54.7 at TT
     - 54.8 ps (``data_out[87]``), 70.0 at FF
   * - drc
     - M6.S.1 on 22, M6.AUX.3 on 6, at the column's centre
     - M6.W.2 on 1,577, V7.M7.EN.1 on 214, M6.S.1 on 34, M6.AUX.3 on 22
   * - routing
     - 34 markers on M6 (4 shorts), column's centre
     - 66 markers, 14 shorts
   * - lvs shorts
     - 2
     - 5
   * - lvs wells (``tool:``)
     - 2,696; ``make wells-check`` finds all 4,321 islands tapped
     - 2,884; the same
   * - gatesim, equiv, rtl
     - fail (five result registers on the ungated tree)
     - pass
   * - power, drop
     - not read (the workload fails)
     - 318.6 mW; 2.281% and 2.419% (``--only ir,power``)

The clock report (``make clock-report`` on this run's sign-off folder) at SS: register mean
701.7 ps; engines -0.4, +2.0, +26.3 and +40.2 ps on it (T10: -41.6 to -23.9); ``pkt_in``
registers -77.7 to -39.7 ps and ``pkt_out`` registers -78.3 to -39.2 ps, so both ends came
about 55 ps ahead of the mean, where T10's came 19 and 45 ps after it: the balance at global
route aimed them 50 ps ahead for the extraction, and once extracted the west end moved
+26 ps and the east end -5 ps on the mean, against +56 and +47 in T10. The east end no
longer comes 35 ps after the west end. The allowance does not carry over from T10, and the
ends are to be balanced on the extraction itself. Flat timing (``make flat-timing``) passes
the fast corner and at SS fails setup across the boundary by -59.1 ps (``u_dst_port``'s scan
chain to ``scan_out[40]``), at the top by -5.8 ps (``res_tag[5]``) and hold at the top by
-29.8 ps (``scan_in[7]``), against -49.8, -52.8 and -69.0 ps in T10.

What the run settled
--------------------

- The eight-cut stacks clear M6.W.2 and V7.M7.EN.1, and a mesh at 7.2 um keeps the
  probe's drop within 2.2% (not read at sign-off).
- The held bus wires stay on M6 and M7 when they are the router's critical nets for the
  first global route, and their slew misses are gone.
- The tree stage's tap choice lands the west end on its target.
- Open: the column's centre (34 markers at the stacks' M6 pads), the channel ends' and the
  scan heads' clock arrivals once extracted (port skew), and a rebuild with the fixed
  channel-end step.
