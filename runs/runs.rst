Runs
====

One line per flow run that decided something. Slacks are at SS with 5% OCV, 30 ps
setup uncertainty, scan flops and clock gates in. Top figures rest on the engine's
abstract and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - E1
     - ``field_engine``
     - 5567702 RTL, 3fa8858 flow
     - global route (stopped)
     - -20.6 placed, -68.6 after the tree
     - -23.1 placed, -900 after the tree
     - -220 after the tree, not repaired
     - 19,170
     - not run
     - core 223.02 x 125.82 um, 13,794 logic cells placed
     - ``e1_engine_first_route.rst``
   * - E2
     - ``field_engine``
     - 3fa8858 RTL, next commit's flow
     - global route (overflow left)
     - +0.9 placed, -72.2 after the tree
     - 0 placed, -105.3 after the tree
     - -2.7 after repair (478 buffers)
     - 153
     - not run
     - core 223.02 x 127.71 um (2,000 um2 of cells at synthesis)
     - ``e2_engine_second_route.rst``
   * - E3
     - ``field_engine``
     - 3fa8858 RTL, flow of d34de58 and the next commit
     - GDS (ECO on the routed database)
     - -208.4 at global route before its repair, -12.0 after it, -4.9 routed, -10.7 after the ECO (sign-off)
     - -3,063.5 at global route before its repair, -19.9 after the ECO
     - -8.4 routed, met after the ECO (sign-off)
     - 0
     - 0 router markers in the flow; sign-off about 17,600 routing and 8,000 DRC markers from lost patches
     - core 223.02 x 127.71 um, die 225.18 x 129.87 um
     - ``e3_engine_route.rst``
   * - T1
     - ``acl_top``
     - 3fa8858
     - detailed placement
     - +8.3
     - 0
     - not run
     - not run
     - not run
     - die 535.68 x 267.84 um, 18,972 cells placed
     - ``t1_top_first_place.rst``
   * - T2
     - ``acl_top``
     - 6e72124 RTL, flow of the landing that added this row
     - detailed route (no fill or GDS)
     - -5.3 after the tree, -16.3 routed
     - -65.7 routed
     - +5.0 at FF after the tree, -53.6 at FF routed
     - 0
     - 0 router markers
     - die 543.24 x 271.62 um, 23,162 cells after the tree
     - ``t2_top_clock_tree.rst``
   * - E4
     - ``field_engine``
     - 3fa8858 RTL, flow of the landing that added this row
     - GDS (ECO trials on E3's routed database)
     - -381.0 at SS after the ECO (sign-off, E4c)
     - not recorded
     - -11.0 at FF (sign-off, E4c)
     - not recorded
     - 0 router markers; sign-off DRC and routing pass
     - die 225.18 x 129.87 um, 17,953 cells
     - ``e4_engine_eco.rst``
   * - T3
     - ``acl_top``
     - 6e72124 RTL, flow of commit 0225915 before its scan-port fix
     - GDS (final from the routed database, no ECO)
     - -145.4 after the tree, -166.7 final, -265.6 signed off
     - -580.3 final
     - -115.1 at FF final, -111.6 signed off
     - 0
     - 0 router markers; sign-off routing passes
     - die 543.24 x 271.62 um, 24,886 cells
     - ``t3_top_to_gds.rst``
   * - E5
     - ``field_engine``
     - 3fa8858 RTL, ECO of commit 78804b7 (repeated by the committed stage)
     - GDS (ECO trials on E3's routed database)
     - -33.2 at SS (sign-off, E5b)
     - -75.0 at SS (sign-off, E5b)
     - -6.5 at FF (sign-off, E5b)
     - not recorded
     - 0 router markers; sign-off DRC, LVS and routing pass
     - die 225.18 x 129.87 um, 18,001 placed cells
     - ``e5_engine_eco.rst``
   * - T4
     - ``acl_top``
     - 6e72124 RTL, flow of commit 78804b7 to route, ECO of commit 6e391d7
     - GDS, final from the routed database (T4a) and from the ECO (T4b)
     - -173.8 after the tree and -190.1 routed (E4c's engine outputs), -47.3 signed off (T4a, E5b's views)
     - -421.4 final (T4a, flow's report)
     - -64.5 at FF signed off (T4a); -10.2 at FF in T4b's final report
     - 0
     - 0 router markers; sign-off DRC and routing pass (T4a)
     - die 543.24 x 271.62 um, 22,766 placed cells (T4a), 24,407 standard cells (T4b)
     - ``t4_top_clock_and_eco.rst``
   * - T5
     - ``acl_top``
     - 6e72124 RTL, flow of commit 8ad289d
     - global route (congestion iterations, no detailed route)
     - +26.9 placed; -27.7 after the tree (one scan shift path, flow timing)
     - -27.7 after the tree
     - +6.8 at SS and +4.9 at FF after the tree (T5b)
     - 158 after 30 iterations (GRT-0116), at the west and east pins
     - not run
     - die 543.24 x 271.62 um, 27,728 standard cells after the tree (T5b)
     - ``t5_top_through_bus.rst``
   * - K1
     - ``field_engine``, kit update
     - ECO scripts of commit 9c700b2 on E5b's final database
     - GDS and views of the ECO build
     - -44.2 at SS (sign-off)
     - not recorded
     - +1.4 at FF (sign-off)
     - not recorded
     - 0 router markers; sign-off DRC, LVS and routing pass
     - 4,328 swaps and 900 of 18,001 cells changed beyond them (5.0%)
     - ``k1_kit_eco_engine_trial.rst``
   * - E6
     - ``field_engine``
     - 3fa8858 RTL, flow of commit 81f4e55 apart from the ECO's last step
     - GDS (ECO with a Vt swap since removed; 195 nets open)
     - -13.1 routed (flow), -1.2 after the ECO's reroute (flow)
     - -22.1 routed (flow)
     - -1.7 at FF routed (flow), -6.3 at FF (partial sign-off)
     - 0
     - sign-off lvs and routing fail on the 195 open nets; DRC not read
     - die 225.18 x 129.87 um
     - ``e6_engine_rebuild.rst``
   * - E6b
     - ``field_engine``
     - E6's routed database, ECO stage of commit 81f4e55
     - GDS, views, whole sign-off (FAIL on setup, hold and clock slew)
     - -1.2 at SS (sign-off)
     - -1.4 (sign-off)
     - -6.4 at FF (sign-off)
     - 0
     - sign-off DRC, LVS and routing pass
     - 3,182.1 um2 of cells
     - ``e6_engine_rebuild.rst``
   * - E6c
     - ``field_engine``
     - E6's routed database, ECO stage of commit f6b62d2 (two rounds)
     - GDS, views, whole sign-off: SIGNOFF PASS, engine release of record
     - +8.0 at SS (sign-off)
     - 0
     - +4.6 at FF (sign-off)
     - 0
     - sign-off DRC, LVS and routing pass
     - 3,187.6 um2 of cells, drop 0.50% on VDD
     - ``e6_engine_rebuild.rst``
   * - T5c
     - ``acl_top``
     - flow of commit 4684155 with 80 um channel ends, E5b's views
     - global route (stopped, GRT-0116)
     - +25.6 placed (with margin), -27.2 after the tree (scan shift path)
     - -27.2 after the tree
     - +17.0 at SS, +5.1 at FF after the tree
     - 6 after 30 iterations
     - not run
     - 25,981 standard cells after the tree
     - ``t5_top_through_bus.rst``
   * - T5d
     - ``acl_top``
     - flow of commit 77e8cd6, E6c's views
     - global route (converged, 98 minutes with its repair)
     - +25.2 placed (with margin), -44.0 after the tree (scan shift paths), -187.1 at global route
     - -153.4 after the tree, -6,117.1 at global route
     - +5.6 at SS and +5.1 at FF after the tree, -23.9 and -70.9 at global route
     - 0 after 17 iterations
     - not run
     - 26,132 standard cells after the tree
     - ``t5_top_through_bus.rst``
   * - K2
     - ``field_engine``, kit update
     - kit ECO stage of commit f6b62d2 on E6c's routed database
     - detailed route (stopped at the 41st iteration with one violation)
     - +0.1 at SS before the reroute (flow)
     - 0 before the reroute (flow)
     - +5.5 at FF before the reroute (flow)
     - not recorded
     - 1 router violation left
     - 4,258 banned instances, 5,061 cells changed in all (change check not run)
     - ``k2_kit_eco_engine_e6c.rst``
   * - E6c rebuilt
     - ``field_engine``
     - committed files of commit e6edeb7 on a new machine
     - views, and a whole sign-off run (SIGNOFF PASS, 28 checks)
     - +8.0 at SS (sign-off), as E6c
     - 0
     - +4.6 at FF (sign-off), as E6c
     - as E6c
     - sign-off DRC, LVS and routing pass
     - the same 15 sign-off figures as E6c
     - ``e6_engine_rebuild.rst``
   * - T5f
     - ``acl_top``
     - flow of commit e6edeb7 with the global-route stage of commit 4cd1688, views of the rebuilt engine's tree database
     - global route (converged; first run crashed in its repair)
     - -22.1 after the tree (scan shift), -300.8 at global route before repair, -179.2 after
     - -316.6 at global route
     - +7.5 at SS and +5.0 at FF after the tree, -115.1 and -110.9 at global route
     - 0 after 17 iterations
     - not run
     - 24,859 standard cells at global route
     - ``t5_top_through_bus.rst``
   * - T5g
     - ``acl_top``
     - flow of commit 6455056 with trims at global route (taken out again), E6c's views
     - global route (converged; stage stopped on EST-0104 after the trims)
     - -1.4 after the tree
     - -1.4 after the tree
     - +5.7 at SS and +5.0 at FF after the tree
     - 0 after 21 iterations
     - not run
     - 26,446 standard cells after the tree
     - ``t5_top_through_bus.rst``
   * - K3
     - ``field_engine``, kit update
     - kit ECO stage with the capped router and marker clearing, on the rebuilt E6c
     - detailed route (one short on M2 at a swapped flop left after three routes; stopped in the fourth)
     - +0.1 at SS before the reroute (flow)
     - 0 before the reroute (flow)
     - +5.5 at FF before the reroute (flow)
     - not recorded
     - 4 router markers left after the third route
     - 4,258 banned instances, 767 cells (4.04%) changed beyond the swaps
     - ``k3_kit_eco_engine_reroute.rst``
   * - T5h
     - ``acl_top``
     - probe on T5g's tree database: clock nets held to M6 and M7
     - global route (converged; stopped on EST-0104 after the trims)
     - not read
     - not read
     - not read
     - 0 after 20 iterations
     - not run
     - engines -66.1 to -83.3 ps and ``axi_clk`` -64.1 ps on the top's register mean
     - ``t5_top_through_bus.rst``
   * - T5i
     - ``acl_top``
     - probe on T5g's tree database: hold-back buffers taken out at global route
     - global route (converged; stopped on EST-0104 at the setup repair)
     - not read
     - not read
     - not read
     - 0 after 21 iterations
     - not run
     - latest engine -54.7 to -13.6 ps on the top's mean with two buffers out
     - ``t5_top_through_bus.rst``
   * - K4
     - ``field_engine``, kit update
     - kit ECO stage with mirroring of own-pin shorts in the ECO's session, 8 threads
     - detailed route (the same short after the cell was mirrored; stopped in the third route)
     - +0.1 at SS before the route (flow)
     - 0 before the route (flow)
     - +5.5 at FF before the route (flow)
     - not recorded
     - 1 router marker after two routes
     - as K3
     - ``k4_kit_eco_engine_mend.rst``
   * - T5j, T5j2, T5j3
     - ``acl_top``
     - global-route stage with clock buffers taken out on the router's parasitics, E6c's views
     - global route (converged in 21 iterations; the stage stopped at the clock step: a router crash, STA-0100, EST-0104)
     - not read
     - not read
     - not read
     - 0 after 21 iterations
     - not run
     - latest engine -54.7 to +3.5 ps on the top's mean with 150 trims and two hold-back buffers out (T5j2, T5j3)
     - ``t5_top_through_bus.rst``
   * - K4b
     - ``field_engine``, kit update
     - kit ECO stage with mending routes in sessions of their own (commit 7d94538), 6 threads
     - final and GDS (stage passed, 5,377 s); sign-off partial, without its GDS
     - -35.0 at SS (sign-off), -35.1 (flow)
     - -128.5 at SS (flow)
     - +2.4 at FF (sign-off)
     - not recorded
     - 0 router markers after one mending round
     - 4,258 swaps, 767 cells (4.04%) changed beyond them
     - ``k4_kit_eco_engine_mend.rst``
   * - K4c
     - ``field_engine``, kit update
     - probe: repair on K4b's routed database's extraction, kept wires
     - repair (+2.3 at SS before its route, 800 cells, 4.21%); the route then crashed on wires broken by extraction in the same session
     - +2.3 at SS before its route (flow)
     - 0 before its route (flow)
     - +5.2 at FF before its route (flow)
     - not recorded
     - not reached
     - 800 cells (4.21%) changed beyond the swaps
     - ``k4_kit_eco_engine_mend.rst``
   * - T5j4
     - ``acl_top``
     - global-route stage adding delay at the early engines and ``axi_clk`` (commit edc9e20), E6c's views
     - global route (converged; the setup repair stopped by hand at -282.8)
     - -690.6 at SS before repair
     - -43,640 at SS before repair
     - not read
     - 0 after 21 iterations
     - not run
     - engines -3.3 to +3.2 ps and ``axi_clk`` -4.8 ps on the top's register mean at SS
     - ``t5_top_through_bus.rst``
   * - K5
     - ``field_engine``, kit update
     - a4d4b3c (E6c's database): ECO, one mending round, one repair on the extraction
     - GDS, views, change check and a whole sign-off run (not recorded)
     - -27.1 at SS (sign-off), 4 endpoints; +3.4 before the repair's route
     - -53.5 at SS (flow)
     - +5.2 at FF (flow)
     - 0 router markers after one mending round
     - pass; open: slack, electrical (5 slew pins), clocks (62.1 ps at TT)
     - 4,258 swaps, 772 cells (4.07%) changed beyond them
     - ``k5_kit_eco_engine_repair.rst``
   * - K6
     - ``field_engine``, kit update
     - 59068df (E6c's database): repair by sizing and threshold swaps in up to three passes of extraction
     - GDS, views, change check and a whole sign-off run (recorded)
     - +3.3 at SS (sign-off)
     - 0 at SS (sign-off)
     - +4.7 at FF (sign-off)
     - 0 router markers after one mending round and each pass
     - pass; open: electrical (1 slew pin, 321.1 ps), clocks (62.1 ps at TT)
     - 4,258 swaps, 801 cells (4.2%) changed beyond them
     - ``k5_kit_eco_engine_repair.rst``
   * - K7
     - ``field_engine``, kit update
     - a99c380 (E6c rebuilt at 4d441b8): long wires and slow clock pins split by a buffer, a pass that changes no net ends the loop
     - GDS, views, change check and a whole sign-off run (recorded)
     - +2.4 at SS (sign-off)
     - 0 at SS (sign-off)
     - +4.8 at FF (sign-off)
     - 0 router markers after one mending round and each pass
     - SIGNOFF PASS (29 passed)
     - 4,258 swaps, 803 cells (4.2%) changed beyond them
     - ``k7_kit_eco_engine_split.rst``
   * - T6
     - ``acl_top``
     - 37598d5: channel-end leaves kept on their feeds, inverters fenced at the east end; E6c's views
     - global route (GRT-0116 after 30 iterations)
     - -34.4 at SS after the tree
     - -68.7 at SS after the tree
     - +5.1 at FF after the tree
     - 75 (57 of 62 gcells at the west mouth of the middle channel)
     - not run
     - 406 of 690 west port buffers within 10 um of the pins
     - ``t6_top_channel_ends.rst``
   * - T6b
     - ``acl_top``
     - ee66bd1: west port buffers moved to their loads; E6c's views
     - global route (converged; setup repaired there)
     - -103.8 at SS after repair (-408.8 before), through-bus stage path
     - -320.6 at SS
     - -135.8 at FF on ``pkt_in``, not repaired at this stage
     - 0 after 24 iterations
     - not run
     - channel ends 80 to 120 ps after the mean; stage path segments with about 200 um of M7 each
     - ``t6_top_channel_ends.rst``
   * - T7
     - ``acl_top``
     - a99c380: held bus wires with drive and landing buffers, ends tapped 100 ps early; E6c's views
     - global route (converged; setup repaired there)
     - -219.0 at SS after repair (-316.8 before), through-bus stage path
     - -2,912.7 at SS
     - -138.3 at FF, -133.3 at SS, not repaired at this stage
     - 0
     - not run
     - held wires 70 to 78 fF, 424 ps each; launch 183 ps after capture
     - ``t6_top_channel_ends.rst``
   * - T8
     - ``acl_top``
     - f78bcce and 05d2872: east end tapped after the west end, middle channel's M2 and M4 at 40% at global route; rebuilt E6c's views
     - global route (GRT-0116 after 30 iterations; first start stopped on wrapped capacities)
     - -17.1 at SS after the tree; none at global route
     - -17.1 at SS after the tree
     - +4.1 at FF after the tree
     - 18 (14 of 16 gcells at the column's east edge)
     - not run
     - held wires 130 to 145 um of M7 each on average after the congestion iterations
     - ``t8_top_bus_layers.rst``
   * - T8c
     - ``acl_top``
     - 36d9b07: middle channel's M2 and M4 at 40%, column sides untouched, 50 iterations; rebuilt E6c's views
     - global route (converged after 30 iterations; setup repair stopped)
     - -815.8 at SS before repair, -464.8 when the repair was stopped, through-bus stage path
     - not read
     - not read
     - 0
     - not run
     - channel ends' clock feed segments 255 to 497 um of guides each; the boxes were dropped
     - ``t8_top_bus_layers.rst``
   * - T9, T9b
     - ``acl_top``
     - 799154a, 911a17a: T8's taps without region adjustment; balance ends on a round that moves nothing
     - global route (converged; T9 stopped in its balance, T9b's repair stopped)
     - -501.2 at SS before repair (T9b), through-bus stage path
     - not read
     - not read
     - 0
     - not run
     - west end 191 ps after the mean at global route (38 ps ahead at the tree); held wires 290 and 489 ps
     - ``t8_top_bus_layers.rst``
   * - T10
     - ``acl_top``
     - 72dfd0c to 8770674: resistance-aware global route, router stopped after 12 iterations, drive buffers sized in the ECO; T8's tree, rebuilt E6c's views
     - sign-off (SIGNOFF FAIL)
     - -1.3 at SS signed off (+17.1 at global route after repair; -33.8 in the flow's final report)
     - -1.3 signed off
     - -29.4 at FF on 271 endpoints (``pkt_in``), signed off
     - 0 at global route (19 iterations)
     - 66 M6 markers at the column's via stacks; drc M6.W.2 on 1,577 stack pads
     - stage path met; slew 229 pins (held wires, 524.7 ps); port skew 54.8 ps; drop not valid (engines drew no power)
     - ``t10_top_resistance_aware.rst``
   * - T11
     - ``acl_top``
     - 650a1a3 to 168bb07: eight-cut via stacks, mesh at 7.2 um, tap choice that learns its error, extraction allowances for ends and engines, held bus wires critical for the first global route, ECO delay cells; E6c's views
     - sign-off (SIGNOFF FAIL)
     - -12.2 at SS signed off (``scan_out[27]``; every register endpoint met); -49.8 at global route after repair (scan hops timed at 1 GHz)
     - -12.2 signed off
     - -15.8 at SS on 2 endpoints, -8.5 at FF, signed off
     - 0 at global route (17 iterations)
     - 34 M6 markers at the column's via stacks; drc M6.S.1 22, M6.AUX.3 6
     - slew 46 pins (398.2 ps); port skew 92.6 ps; five result registers on the ungated tree (gatesim and equivalence fail, fixed in fc688f1, not rebuilt)
     - ``t11_top_grid_and_ends.rst``
   * - T12
     - ``acl_top``
     - aa2318a RTL (review row R23), aa85a6c to 6b604e0 flow: no stacks at the column's east entry, chain ends on the ungated clock, channel ends balanced on the extraction in the ECO, engines aimed 25 ps late; E6c's views rebuilt on a new machine
     - sign-off (SIGNOFF FAIL)
     - +23.0 signed off; -29.7 at global route after repair (scan hops timed at 1 GHz)
     - 0 signed off
     - +5.0 signed off
     - 0 at global route (13 iterations)
     - 0 after the route's eighth iteration and after the ECO; drc and LVS shorts pass
     - IR drop VDD 3.26% at an action SRAM in the stack-free box; port skew 115.5 ps (two header registers); slew 6 pins (467.7 ps, a ``pkt_in`` port buffer)
     - ``t12_top_axi_reset_rebuild.rst``
   * - K8
     - ``acl_top`` (kit update)
     - 849f41c, kit stage on T11's routed database and K7's engine views
     - detailed route of the ECO, stopped in its seventh iteration
     - -32.8 at SS after repair (the flow's scan hop into ``data_out[280]``)
     - -32.8
     - +5.6 at SS, +5.2 at FF after repair
     - not read
     - 75 after the sixth iteration
     - 4,963 swaps; 679 added or resized (2.88%) and 333 moved of 23,603 beyond them; on a base that carries T11's clock-tree fault
     - ``k8_kit_eco_top_trial.rst``
   * - K9
     - ``acl_top`` kit ECO
     - 6b604e0, kit stage on T12's routed database and the rebuilt K7's engine views
     - sign-off (SIGNOFF FAIL)
     - -2.1 at SS signed off (1 endpoint)
     - -2.1 signed off
     - +0.4 signed off
     - none (incremental route)
     - 0 after the eighth iteration; drc passes
     - 4,904 swaps; 735 of 23,995 changed beyond them (3.1%, check passes); slew 132 pins (484.2 ps); port skew and drop of its base
     - ``k9_kit_eco_top_t12.rst``
   * - T13
     - ``acl_top``
     - aa2318a RTL, 3ce0e55 to 5d2b322 flow: the boxed SRAMs' pins carried over the channel's straps and clipped at the rail stacks, SRAM taps off trim nets, port buffers within 140 um of their pins, chain ends at their ``scan_out`` pins, the ECO's markers mended in a session of their own; T12's synthesis and E6c's views
     - sign-off (SIGNOFF FAIL)
     - +11.3 signed off; -36.4 at global route after repair
     - 0 signed off
     - +0.5 signed off
     - 0 at global route
     - 0 after the route's seventh iteration, and after the ECO's first mending route; sign-off: 119 router markers on M4 and 2 M4 bends at the feed stripes grown after the route
     - slew 3 pins (387.1 ps, a ``pkt_in`` port buffer); port skew, IR drop (1.95% and 1.99%) and clock report pass
     - ``t13_top_sram_feeds_and_taps.rst``
   * - T14
     - ``acl_top``
     - aa2318a RTL, a635ed2 flow (feed stripes fitted to the rail stacks at the floorplan, result registers led 40 ps at the tree stage) and 6593dcc ECO (result leaves balanced on the extraction); T12's synthesis and E6c's views
     - sign-off (SIGNOFF FAIL)
     - -18.5 signed off (1 endpoint, ``pkt_in[93]``); -27.3 at global route after repair
     - -18.5 signed off
     - +4.7 signed off
     - 0 at global route
     - 0 after the route's eighth iteration and after the ECO; routing and drc pass
     - slew 4 pins (338.9 ps, a ``pkt_in`` port buffer); port skew (34.8 ps), IR drop (1.97% and 1.99%) and clock report pass; flat timing at the top -5.7 ps
     - ``t14_top_fitted_feeds.rst``
   * - K10
     - ``acl_top`` kit ECO
     - 6593dcc, kit stage on T14's routed database and K7's engine views (run again with b945b65's mending)
     - GDS and change check; sign-off not run
     - +1.7 at SS in the stage's report
     - 0.0
     - -2.3 at FF in the stage's report
     - none (incremental route)
     - 0 after the route; no mending round
     - 4,907 swaps; 758 of 23,567 changed beyond them (3.2%, check passes)
     - this table

``size.rst`` records the cell counts and the choice of ``INTERVALS``.
