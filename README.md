# Killifish-ACL

Killifish-ACL is a 512-rule five-tuple ACL classifier for one 400G pipe of a security
switch, in the ASAP7 PDK at 1.0 GHz. It takes one IPv4 header per cycle, finds the
lowest-numbered matching rule with the bit-vector scheme of Lakshman and Stiliadis
(section 4), and returns the rule, its 64-bit action and the header's tag exactly 12
cycles later. Tables are written over a 32-bit AXI4-Lite slave on a 500 MHz clock
divided from the pipe clock. The block is a top level, `acl_top`, around four
placements of one hardened partition, `field_engine` (one per address and port field),
with 40 SRAM macros in all.

![field_engine final layout, run E6c](doc/images/field_engine_layout.png)

The engine's final layout (run E6c, signed off): the band of eight rule SRAMs in four
facing pairs and the level-3 SRAM along the north edge, each pair's logic in its channel,
and the logic strip below. Its congestion map, `doc/images/field_engine_congestion.png`,
is E6's tree database routed again in the picture's own session. Both are made by
`make field_engine-images`.

![acl_top final database, run T14](doc/images/acl_top_final.png)

The top's final database (run T14, `make picture-final`): the four engines as their
abstracts in the corners, the column of the top's logic and SRAMs between them, and the
through-bus across the middle, between the north and south engines. Its congestion map
after global route, `doc/images/acl_top_congestion.png`, is T10's tree database routed
again in the picture's own session (`make acl_top-congestion-image`).

The design is not signed off. The engine, `field_engine`, passes: run E6c gave SIGNOFF
PASS with 27 checks passing, and its rebuild from the committed files on a new machine gave
SIGNOFF PASS again with 28 (`lock` now applies) and the same figures. The engine's kit-update ECO build
(run K7) gives SIGNOFF PASS with its own configuration, also when rebuilt on this machine. The top, `acl_top`, is not signed
off. Its last build, run T14, rebuilt from the floorplan on T12's synthesis, passes hold,
port skew, IR drop, routing, drc, gate-level simulation, equivalence and LVS shorts, and
fails on setup by 18.5 ps at one input endpoint (`pkt_in[93]`, behind two delay cells of the
ECO's hold repair) and on slew at 4 pins (worst 338.9 ps at a `pkt_in` port buffer whose held
wire the global route detours); the misses are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named; runs are recorded in `runs/`. SRAM timing rests on
the fakerams' typical-only views, so every slack through an SRAM is an estimate. Engine
figures are from the whole sign-off run of run E6c, recorded in `runs/signoff.csv` by the
commit that adds this paragraph. Its flow is that of commit f6b62d2 (E6's routed database
from the flow of commit 81f4e55, with the ECO stage of f6b62d2). Top figures are from the
whole sign-off run of run T14 (`runs/t14_top_fitted_feeds.rst`), built by the flow of
commit a635ed2 from the floorplan (on T12's synthesis of the RTL of commit aa2318a) and the
ECO of commit 6593dcc, on E6c's views, and recorded in `runs/signoff.csv` by the commit that
adds this sentence; figures marked T13 are from run T13
(`runs/t13_top_sram_feeds_and_taps.rst`, commit 5d2b322's flow), figures marked T12 are from run T12 (`runs/t12_top_axi_reset_rebuild.rst`, commit 6b604e0's flow),
figures marked T11 are from run T11
(`runs/t11_top_grid_and_ends.rst`), figures marked T10 are from run T10
(`runs/t10_top_resistance_aware.rst`, commit 8770674's flow), and figures
marked T4a are from the last run before the through-bus redesign (commit 9ae22db,
`runs/t4_top_clock_and_eco.rst`). E6c was rebuilt at commit e6edeb7 after the machine that held
its build was replaced, and signed off again with the same figures (`runs/e6_engine_rebuild.rst`).
Figures of the engine's ECO build (the kit update) are from the whole sign-off run of run K7,
built by the kit stage of commit a99c380 on E6c's database (rebuilt on a new machine from
commit 4d441b8, with E6c's figures) and recorded in `runs/signoff.csv` by the commit that
adds this sentence (`runs/k7_kit_eco_engine_split.rst`). Figures of the top's ECO build are from the whole sign-off run of
run K9 (`runs/k9_kit_eco_top_t12.rst`, the kit stage of commit 6b604e0 on T12), recorded in
`runs/signoff.csv` by the commit that adds this sentence. The engine's ECO build gives SIGNOFF PASS.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput with updates at the worst rate | at least 875 lookups/us | 961.5 | sign-off runs, E5b and T4a |
| Latency, header to result | at most 17 cycles, exactly constant | 12, asserted in every bench run | bench, T4a sign-off |
| Through-bus | exactly 2 cycles | 2, checked every cycle | bench, T4a sign-off |
| Bench | all runs pass, under 40 s | 11 of 11 runs at the top, 27.4 s of simulation | top sign-off, T4a |
| Mutants, top | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 (one more of each proved equivalent) | top sign-off, T4a |
| Mutants, engine | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | engine sign-off, E6c |
| Coverage | 90% of lines and branches | 100% and 100% (407 lines, 166 branches) | sign-off runs, E5b and T4a |
| Gate-level runs | all pass | sign-off's gatesim items: engine 22 of 22, top 22 of 22 | sign-off runs, E6c and T14 |
| Engine setup, signed off | WNS at least 0 | +8.0 ps at SS (passes; the 25 ps margin for the kit update is not kept) | engine sign-off, E6c |
| Engine hold, signed off | WNS at least 0 | +4.6 ps at FF (passes) | engine sign-off, E6c |
| Engine clocks (port-register skew, clock slew at TT) | within 50 ps of the mean, 60 ps | pass | engine sign-off, E6c |
| Engine slew | 320 ps | no pin over (passes; 314 in E5b) | engine sign-off, E6c |
| Engine IR drop | 0.8% | 0.50% on VDD, 0.39% on VSS (passes; 0.854% in E5b) | engine sign-off, E6c |
| Engine DRC, LVS, routing, grid | clean | pass | engine sign-off, E6c |
| Engine ECO build (kit update): banned cells, change | none left; at most 5% changed beyond the swaps | none left; 803 of 18,989 (4.2%) beyond 4,258 swaps | `make field_engine-kit-check`, K7 |
| Engine ECO build: setup and hold, signed off | WNS at least 0 | +2.4 ps at SS, +4.8 ps at FF (pass; the 25 ps margin is used up) | ECO sign-off, K7 |
| Engine ECO build: slew and clock slew | 320 ps; 60 ps at TT | 0 pins over, worst 307.9 ps; 49.1 ps (pass) | ECO sign-off, K7 |
| Top ECO build (kit update): banned cells, change | none left; at most 5% changed beyond the swaps | on T14: none left; 758 of 23,567 (3.2%) beyond 4,907 swaps (K9 on T12: 3.1%) | `make acl_top-kit-check`, K10 |
| Top ECO build: setup, hold and slew, signed off | WNS at least 0; 320 ps | not signed off on T14 (K10: the stage's own report reads +1.7 ps setup at SS and -2.3 ps hold at FF); on T12 (K9) sign-off read setup -2.1 ps at SS on 1 endpoint, hold +0.4 ps, slew 132 pins over | stage report K10, ECO sign-off K9 |
| Engine utilization at the floorplan | 52% start | 51.93% | E3 |
| Top channels | at most 12 um | 11.88 and 12.0 um | T2 floorplan |
| Die | 2:1, long east-west | 543.24 x 271.62 um | T2 floorplan |
| Outline at RTL freeze | die area at most 147,555 um2 at the top and 29,244.2 um2 at the engine | 147,555.0 um2 and 29,244.2 um2 (543.24 x 271.62 um, 225.18 x 129.87 um) | T4a and E5b layouts |
| Scan chains | at most 500 flops (450 planned) | engine 8 x 444 to 445, top 10 x 432 to 433 | E4c, T4 |
| Scan shift through every chain | passes | engine passes (8 chains, 645 cycles); top passes (42 chains, longest 445 flops, 645 cycles) | own check, E6c, T14 |
| SLVT share | at most 32% of cells | engine 14.0%, top 0.0% of standard cells | `scripts/vt_mix.py`, E6c, T4a |
| Engine own checks on the final database | pass | four-state run, n-well taps (869 islands, each tapped) and floorplan targets (with T5d's placed top) pass | own checks, E6c |
| Size | engine about 21,000, top 19,000, 103,000 placed | engine 18,989 and top 23,525 placed standard cells, 99,481 in the block | E6c's and T14's final databases |
| Macros | 40 | 40 | synthesis |
| Top setup, signed off | WNS at least 0 | -18.5 ps at SS on 1 of 9,700 endpoints, `pkt_in[93]` to `stage_one[93]` through two delay cells of the ECO's hold repair (open; T13: +11.3 ps) | top sign-off, T14 |
| Top hold, signed off | WNS at least 0 | +4.7 ps (passes; T13: +0.5 ps) | top sign-off, T14 |
| Top port-register skew | within 50 ps of the mean | passes; all 1,385 port registers within 34.8 ps of the mean at SS, the result registers -22.6 to -4.2 ps (T13: within 42.8 ps) | top sign-off and clock report, T14 |
| Top clock slew | 60 ps at TT | passes | top sign-off, T14 |
| Top slew | 320 ps | 4 pins over at SS, worst 338.9 ps on the `pkt_in[140]` port buffer, a held port wire that the first global route detours on M7 (open; T13: 3 pins, 387.1 ps) | top sign-off, T14 |
| Top IR drop, engines at their own power | 2.2% | `VDD` 1.97%, `VSS` 1.99% (estimate; passes; T13: 1.95% and 1.99%) | top sign-off, T14 |
| Top DRC, routing, grid, equivalence, structure | clean | pass (drc on the 308 of 1,540 windows that sign-off draws; T13: 119 router markers and 2 M4 bends at the feed stripes) | top sign-off, T14 |
| Top LVS | clean | no shorts; `wells` is a `tool:` row (2,884; `make wells-check` finds every island tapped) | top sign-off and own check, T14 |
| Power at the workload (estimate) | report | engine 67.3 mW, top with engines 317.52 mW | sign-off runs, E6c and T14 |
| Flat timing across both levels | met | FF passes; at SS setup -41.7 ps across (an engine's scan chain to `scan_out[27]`) and -5.7 ps at the top (a result register to `res_rule[7]`; T13: -24.8 ps), hold -11.1 ps at the top (`scan_in[1]`); every driver annotated (fails on slack) | own check, T14 |
| Engine and port clocks at the top | within 50 ps of the clk mean | passes: engines -36.9 to -1.3 ps at SS and -11.6 to +20.6 ps at FF, `axi_clk` -9.2 ps at SS, port registers within 34.8 ps | own check, T14 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the
review table (`doc/design_review.rst`, rows R1 to R23: R15 to R22 from the review of the
through-bus change, R23 the AXI valids in reset), the reference model and cases,
the RTL of both levels (frozen at commit 6e72124, and changed since only for review row R23, the AXI valids in reset), the self-checking bench with its
mutant and coverage results, the constraints of both levels in both modes, the
engine's global route without overflow (R6), both levels to GDS with a whole sign-off
run each, and the own checks, each seen to fail on its bad inputs
(`make own-checks-cases`, run in CI).

Open, each with its figure in `signoff/pending`:

- Engine: E6c is signed off (`runs/e6_engine_rebuild.rst`), but the 25 ps setup margin
  for the kit update is not kept after the ECO's reroutes (+8.0 ps), and the top has not
  yet been signed off on E6c's views (runs T5d and T5g read them).
- Top, run T14 (`runs/t14_top_fitted_feeds.rst`), rebuilt from the floorplan on T12's
  synthesis (RTL of review row R23) and on E6c's views. Each SRAM in the box at the column's
  east entry, where the M5-to-M8 stacks are left out for the east engines' vectors, has its
  M4 pins carried over the channel's straps on stripes fitted to the rows' rail stacks at the
  floorplan, so routing and drc pass with the drop at 1.97% on `VDD` and 1.99% on `VSS`
  (T12: 3.26%). No SRAM clock hangs between trim buffers (port skew from T12's 115.5 ps to
  within 34.8 ps). A west input's port buffer stands within 140 um of its pin, each scan chain
  ends near its `scan_out` pin, and the result registers are led on the clk mean, so that
  flat timing at the top reads -5.7 ps (T13: -24.8 ps). Hold, gate-level simulation,
  equivalence, the RTL comparison and LVS shorts pass, and so do our scan shift through all
  42 chains and the four-state run on its netlist. Its sign-off fails on:
  - setup: -18.5 ps at SS at one endpoint, `pkt_in[93]` to `u_through_bus.stage_one[93]`,
    through two `HB4xp67` cells that the ECO's hold repair sized on nets without parasitics
    in its session (90.3 ps of hold slack at FF on the first ECO's build). The ECO's step
    that steps delay cells down runs before that repair and found none on the path.
  - slew: 4 pins at SS, worst 338.9 ps at the `pkt_in[140]` port buffer (T13: 3 pins,
    387.1 ps; T12: 6 pins, 467.7 ps; T11: 46 pins, 398.2 ps). The held port wires' detours
    are in the first global route's guides, taken while it cleared horizontal overflow over
    the west engine.
  Scripts that the layout no longer needs stay in `flow/retired/`, outside the build: the
  final stage's clip of the feed stripes (`flow/retired/sram_feed_clip.tcl`) ran at commits
  5d2b322 to 3772be0 (run T13).
- The top's ECO for the kit update last ran on T12 (run K9, `runs/k9_kit_eco_top_t12.rst`):
  4,904 banned cells replaced and 735 of 23,995 cells (3.1%) changed beyond them
  (`make acl_top-kit-check` passes), routed clean; its sign-off (`signoff/acl_top_eco.toml`)
  passes drc, routing and every functional check, and fails on setup by 2.1 ps at one
  endpoint, slew on 132 pins under the new RC, and its base's drop and port skew. The
  engine's kit ECO ran again with the mending of commit b945b65 and gives SIGNOFF PASS with
  K7's figures (`runs/k7_kit_eco_engine_split.rst`). On T14 the top's kit ECO ran to its
  GDS (run K10, the kit stage of commit 6593dcc, 5 threads, beside other runs):
  4,907 swaps, 758 of 23,567 cells (3.2%) changed beyond them, no banned cell left
  (`make acl_top-kit-check` passes), routed clean; its own report reads +1.7 ps of setup at
  SS and -2.3 ps of hold at FF. Its sign-off (`signoff/acl_top_eco.toml`) has not been run
  on K10, so the `acl_top_eco` rows in `signoff/pending` still give K9's figures. `make
  handoff` and release 1.0 are not yet run.
- The top's `lvs` wells item names 2,884 n-wells inside the engines without a tap on T12,
  T13 and T14, while the engine's own run passes the same GDS and `make wells-check` finds
  every island of the flattened GDS tapped. The row is `tool:`, tried again on T14 with
  signoff 1.6d, and `make wells-check` stands in for the item.
- Flat timing annotates every driver and fails on slack: on T14 the fast corner passes; at
  SS setup -41.7 ps across the boundary (an engine's scan chain to `scan_out[27]`) and
  -5.7 ps at the top (the result register `value[79]` to `res_rule[7]`), and hold -11.1 ps
  at the top (`scan_in[1]` to a through-bus register), on ports whose budgets sign-off meets.
  Flat timing's reference register is an engine's. The clock report passes.
- Five engine mutants act only at engine ports that the top reads at a fixed edge or
  not at all (`cfg_rvalid` drives nothing at the top). The bench may not reach inside
  the design, so they are listed, not caught. At the top, 10 and 103 (a rule word's
  vector register load) survive; `signoff` proved 108 equivalent on T4a.
- The placed size is below the planned 103,000 cells, with `INTERVALS` at its largest
  value (512).
- `make signoff` has not been run from a clean checkout in one piece (see below).
- The kit update's ECO ran to the end once, on E5b's engine (run K1,
  `runs/k1_kit_eco_engine_trial.rst`): no banned instance is left and 5.0% of cells changed
  beyond the swaps, but sign-off of the ECO build is open on setup (-44.2 ps), slew (384
  pins) and drop (0.896%). Its setup repair cannot rebuffer: on a routed design the repair
  builds each net's tree from the global routes, and some of them miss a load (RSZ-0074).
  It does not keep the 25 ps margin. On E6c (run K2, `runs/k2_kit_eco_engine_e6c.rst`) the
  ECO repaired to +0.1 ps before its reroute, and the detailed route was stopped at its 41st
  iteration with one violation left. K3 repeated K2 on the rebuilt E6c with the router held
  to 20 iterations and the nets at each marker routed again (`runs/k3_kit_eco_engine_reroute.rst`):
  the one marker left, a short on M2 between the `D` and `SI` pins of one swapped flop, did
  not clear. In K4 (`runs/k4_kit_eco_engine_mend.rst`) the flop, mirrored in the ECO's
  session, kept the short at the same place, so markers are now mended in sessions of their
  own (`flow/common/kit_mend.tcl`); K4b's first mending round, with the flop mirrored,
  routed clean, and the stage ran to its GDS: 4,258 swaps and 767 other cells changed
  (4.04%), setup -35.0 ps at SS after the route of every signal net. Its sign-off read the
  database but ran without its GDS, since a stage restarted beside it removed the variant's
  results, so it was not recorded and K4b's database is gone. A repair on the routed
  database's extraction (`kit_extract.tcl`, `kit_repair.tcl`) reached +2.3 ps with 800 cells
  (4.21%) in probe K4c before its route. In K5 (`runs/k5_kit_eco_engine_repair.rst`) that
  repair's gain was lost in its route (+3.4 to -27.1 ps): pin swaps reconnect nets to pins
  that the read SPEF does not reach. Without pin swaps, with a slew repair first and in up
  to three passes of extraction and repair, K6 kept it: the ECO build's sign-off (run K6,
  recorded) passes setup (+3.3 ps at SS) and hold (+4.7 ps at FF), with 801 of 18,989 cells
  (4.2%) changed beyond 4,258 swaps and no banned instance; it was open on one slew pin
  (321.1 ps) and on clock slew (62.1 ps at TT on 2 pins). K7 splits such wires and clock
  pins with a buffer (`runs/k7_kit_eco_engine_split.rst`) and gives SIGNOFF PASS for the
  engine's ECO build: setup +2.4 ps at SS, hold +4.8 ps at FF, no slew pin over, clock slew
  49.1 ps at TT, 803 cells (4.2%) changed beyond the swaps. The top's ECO on the ECO'd
  engine's views was stopped in its detailed route on T11 (run K8) and ran to its sign-off
  on T12 (run K9).

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and the case check, `signoff lock`, and then side by side
the functional checks (`signoff run signoff/acl_top.toml --only
lock,design,bench,coverage,mutants`) and the engine's flow through placement with the
floorplan and scan target check and `signoff run --early` on both levels (the placed
engine database and the top's synthesized netlist). It takes about 20 minutes.

Other targets:

| Command | What it does |
|---|---|
| `make field_engine-final` | engine from RTL to GDS, with the ECO on the routed database |
| `make field_engine-views` | engine LEF and Liberty per corner from the final database |
| `make field_engine-check` | floorplan and scan target check on the placed engine |
| `make field_engine-images` | final layout picture, and the congestion map of the tree database routed again |
| `make acl_top-place` | top from RTL to detailed placement against the engine's views |
| `make acl_top-route`, `acl_top-eco`, `acl_top-final` | top through detailed route, its ECO, and fill and GDS (`ACL_TOP_SKIP_ECO=1` starts the final stage from the routed database) |
| `make signoff` | both levels to GDS, `signoff` on each, then the own checks |
| `make own-checks` | four-state run, Vt mix, scan shift, false-path proof, flat timing, clock report, floorplan targets, n-well taps |
| `make own-checks-cases` | each own check run on its bad inputs, where it must fail |
| `make wells-check` | every n-well island of each level's flattened GDS holds a tap |
| `make kit-prepare` | the kit update's layer RC and extraction rules (10% more capacitance on M1 to M7) and the banned cells' replacements, into `build/kit_update` |
| `make field_engine-kit-eco`, `field_engine-kit-views`, `field_engine-kit-check` | the kit update's ECO on the engine's final database, its views, and the change check |
| `make acl_top-kit-eco`, `acl_top-kit-check` | the same for the top, on the ECO'd engine's views |
| `make handoff` | GDS, routed database, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of the base closure and of the ECO build, into `build/handoff` |
| `make wire-model` | the slew and delay table of the plan's through-bus section, from a distributed M6 line at SS |
| `make banned-cells`, `make kit-update-check` | the kit update's banned cells from the installed kit, and an ECO netlist held to them and to the 5% change limit (`KIT_BASE_NETLIST`, `KIT_ECO_NETLIST`) |

`make signoff` has not been run from a clean checkout in one piece. Its stages, as last
run with 8 threads a stage, add up to about 5 hours on this machine: the engine 66
minutes (E6c's rebuild: 1 minute of synthesis, 1 of floorplan, 5 of placement, 2 of tree,
6 of global route, 24 of detailed route, 24 of ECO in two rounds, 3 of final stage, 1 of
views), the
top 2.2 h (T4: 3 minutes of synthesis and floorplan, 15 of placement, 14 of tree, 13 of
global route, 72 of detailed route, 11 of final stage, and the ECO of T4b), the two
sign-off runs 23 minutes (E6c, 6 jobs; its rebuild about 25 with 4) and 69 minutes (T4a, whose DRC took most of it
beside other runs), and the own checks about 20 minutes. The redesigned top (run T10)
took 17 minutes from synthesis to the tree (8 threads), 33 of global route (8), 39 of
detailed route, about 55 of ECO and final stage (12 each), and its sign-off run about 20
minutes with 12 jobs. Run T11 took about 15 minutes from floorplan to the tree, 34 of
global route, 60 of detailed route (20 iterations) and 27 of ECO and final stage (12
threads each), and its sign-off run 18 minutes with 12 jobs. Run T12 (12 threads a stage, on a
new machine) took 3 minutes of synthesis and floorplan, 18 of placement, 9 of tree, 37 of
global route, 20 of detailed route, 17 of ECO and 4 of final stage, and its sign-off run 23
minutes with 10 jobs; the engine's rebuild before it took 54 minutes. Run T13 (12 threads a
stage) took 1 minute of floorplan, 7 of placement, 6 of tree, 25 of global route, 17 of
detailed route, about 35 of ECO with its mending route, and 7 of final stage; its sign-off
run 24 minutes with 10 jobs. Run T14 (8 threads a stage) took 2 minutes of floorplan, 7 of
placement, 8 of tree, 29 of global route, 24 of detailed route, about 22 of ECO and 4 of
final stage; its sign-off run about 27 minutes with 10 jobs. The kit update's ECO adds about 1 to 2 hours for the engine (7,295 s
in run K6, 7 threads; 3,177 s in run K7, 6 threads, on the newer machine), 10 minutes for its
views and change check, and 10 to 15 minutes for its sign-off with 6 jobs; the top's (run K9, 6
threads) took about 41 minutes to its GDS and its sign-off 20 minutes with 12 jobs. On the machine of run K7 the engine's rebuild took 42 minutes.

`build/` holds every result and is never committed. Stages rerun only when the
content of their inputs changes.

## Required tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
  with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick
  (`convert`) and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the three fakeram macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated test cases, and the own checks' bad inputs |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and Tcl hooks of each level, and common hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of both levels for `signoff` |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | run table and run records |
