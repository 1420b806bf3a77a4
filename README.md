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

![acl_top final database, run T12](doc/images/acl_top_final.png)

The top's final database (run T12, `make picture-final`): the four engines as their
abstracts in the corners, the column of the top's logic and SRAMs between them, and the
through-bus across the middle, between the north and south engines. Its congestion map
after global route, `doc/images/acl_top_congestion.png`, is T10's tree database routed
again in the picture's own session (`make acl_top-congestion-image`).

The design is not signed off. The engine, `field_engine`, passes: run E6c gave SIGNOFF
PASS with 27 checks passing, and its rebuild from the committed files on a new machine gave
SIGNOFF PASS again with 28 (`lock` now applies) and the same figures. The engine's kit-update ECO build
(run K7) gives SIGNOFF PASS with its own configuration, also when rebuilt on this machine. The top, `acl_top`, is not signed
off. Its last build, run T12, rebuilt from synthesis with the AXI reset fix (review row R23),
passes setup, hold, gate-level simulation, equivalence, routing, drc and LVS shorts, but
fails on IR drop at an action SRAM (3.26% on `VDD`, from the stacks left out at the
column's east entry), port skew on two header registers (115.5 ps) and slew on 6 pins; the
misses are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named; runs are recorded in `runs/`. SRAM timing rests on
the fakerams' typical-only views, so every slack through an SRAM is an estimate. Engine
figures are from the whole sign-off run of run E6c, recorded in `runs/signoff.csv` by the
commit that adds this paragraph. Its flow is that of commit f6b62d2 (E6's routed database
from the flow of commit 81f4e55, with the ECO stage of f6b62d2). Top figures are from the
whole sign-off run of run T12 (`runs/t12_top_axi_reset_rebuild.rst`), built from synthesis by
the flow of commit 6b604e0 with the RTL of commit aa2318a on the views of E6c rebuilt on a
new machine, and recorded in
`runs/signoff.csv` by the commit that adds this sentence; figures marked T11 are from run T11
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
| Gate-level runs | all pass | sign-off's gatesim items: engine 22 of 22, top 22 of 22 | sign-off runs, E6c and T12 |
| Engine setup, signed off | WNS at least 0 | +8.0 ps at SS (passes; the 25 ps margin for the kit update is not kept) | engine sign-off, E6c |
| Engine hold, signed off | WNS at least 0 | +4.6 ps at FF (passes) | engine sign-off, E6c |
| Engine clocks (port-register skew, clock slew at TT) | within 50 ps of the mean, 60 ps | pass | engine sign-off, E6c |
| Engine slew | 320 ps | no pin over (passes; 314 in E5b) | engine sign-off, E6c |
| Engine IR drop | 0.8% | 0.50% on VDD, 0.39% on VSS (passes; 0.854% in E5b) | engine sign-off, E6c |
| Engine DRC, LVS, routing, grid | clean | pass | engine sign-off, E6c |
| Engine ECO build (kit update): banned cells, change | none left; at most 5% changed beyond the swaps | none left; 803 of 18,989 (4.2%) beyond 4,258 swaps | `make field_engine-kit-check`, K7 |
| Engine ECO build: setup and hold, signed off | WNS at least 0 | +2.4 ps at SS, +4.8 ps at FF (pass; the 25 ps margin is used up) | ECO sign-off, K7 |
| Engine ECO build: slew and clock slew | 320 ps; 60 ps at TT | 0 pins over, worst 307.9 ps; 49.1 ps (pass) | ECO sign-off, K7 |
| Top ECO build (kit update): banned cells, change | none left; at most 5% changed beyond the swaps | none left; 735 of 23,995 (3.1%) beyond 4,904 swaps | `make acl_top-kit-check`, K9 |
| Top ECO build: setup, hold and slew, signed off | WNS at least 0; 320 ps | setup -2.1 ps at SS on 1 endpoint, hold +0.4 ps, slew 132 pins over at SS (worst 484.2 ps) (open) | ECO sign-off, K9 |
| Engine utilization at the floorplan | 52% start | 51.93% | E3 |
| Top channels | at most 12 um | 11.88 and 12.0 um | T2 floorplan |
| Die | 2:1, long east-west | 543.24 x 271.62 um | T2 floorplan |
| Outline at RTL freeze | die area at most 147,555 um2 at the top and 29,244.2 um2 at the engine | 147,555.0 um2 and 29,244.2 um2 (543.24 x 271.62 um, 225.18 x 129.87 um) | T4a and E5b layouts |
| Scan chains | at most 500 flops (450 planned) | engine 8 x 444 to 445, top 10 x 432 to 433 | E4c, T4 |
| Scan shift through every chain | passes | engine passes (8 chains, 645 cycles); top passes (42 chains, longest 445 flops) | own check, E6c, T4a |
| SLVT share | at most 32% of cells | engine 14.0%, top 0.0% of standard cells | `scripts/vt_mix.py`, E6c, T4a |
| Engine own checks on the final database | pass | four-state run, n-well taps (869 islands, each tapped) and floorplan targets (with T5d's placed top) pass | own checks, E6c |
| Size | engine about 21,000, top 19,000, 103,000 placed | engine 18,989 and top 23,953 placed standard cells, 99,909 in the block | E6c's and T12's final databases |
| Macros | 40 | 40 | synthesis |
| Top setup, signed off | WNS at least 0 | +23.0 ps (passes; T11: -12.2 ps at `scan_out[27]`) | top sign-off, T12 |
| Top hold, signed off | WNS at least 0 | +5.0 ps (passes; T11: -15.8 ps at SS) | top sign-off, T12 |
| Top port-register skew | within 50 ps of the mean | 115.5 ps at SS, 82.8 ps at TT, 60.8 ps at FF on 2 of 1,382 port registers (`u_protocol_path.protocol_low[4]` and the `hdr_valid` register); channel ends -28.4 to +29.5 ps and scan chain ends -11.6 to +43.8 ps at SS (open) | top sign-off and clock report, T12 |
| Top clock slew | 60 ps at TT | passes | top sign-off, T12 |
| Top slew | 320 ps | 6 pins over at SS, worst 467.7 ps on a `pkt_in` port buffer at the end of its held port wire, four gates up to 334.5 ps (open) | top sign-off, T12 |
| Top IR drop, engines at their own power | 2.2% | `VDD` 3.26% at an action SRAM in the stack-free box at the column's east entry, at most 1.92% elsewhere; `VSS` 2.00% (estimate; open) | top sign-off, T12 |
| Top DRC, routing, grid, equivalence, structure | clean | pass (T11: 34 routing markers and drc M6.S.1 and M6.AUX.3 at the column's via stacks) | top sign-off, T12 |
| Top LVS | clean | no shorts; `wells` is a `tool:` row (2,884; `make wells-check` finds all 4,321 islands tapped) | top sign-off and own check, T12 |
| Power at the workload (estimate) | report | engine 67.3 mW, top with engines 317.45 mW | sign-off runs, E6c and T12 |
| Flat timing across both levels | met | FF passes; at SS setup -41.8 ps across (an engine's scan chain to `scan_out[27]`) and -29.8 ps at the top (`scan_out[2]`), hold -17.5 ps at the top (`pkt_in[131]`); every driver annotated (fails on slack) | own check, T12 |
| Engine and port clocks at the top | within 50 ps of the clk mean | engines -41.7 to -14.3 ps at SS and -14.5 to +12.2 ps at FF, `axi_clk` -21.0 ps at SS; two header registers +115.5 and +104.7 ps at SS (fails) | own check, T12 |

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
- Top, run T12 (`runs/t12_top_axi_reset_rebuild.rst`), built from synthesis on a new
  machine, with the RTL of review row R23 and on E6c's rebuilt views. The redesigned
  through-bus (plan, "Through-bus and edge ports", reviewed as rows R15 to R22) is routed
  and meets setup, as since T10. T12 answered T11's misses at their causes: the M5-to-M8
  stacks are left out where the east engines' vectors enter the column, so the top routes
  clean (T11: 34 markers) and drc and LVS shorts pass; the channel ends are balanced on the
  extraction in the ECO and lie within the port-skew window; gated scan chain ends are
  swapped for ungated flops; the fixed tree stage of commit fc688f1 keeps every register's
  clock source, so gate-level simulation, equivalence and the RTL comparison pass. Setup
  (+23.0 ps) and hold (+5.0 ps) pass at every corner. Its sign-off run fails on:
  - IR drop: `VDD` 3.26% at an action SRAM (`VSS` 2.00% passes). Both action SRAMs lie in
    the stack-free box, and their rails hang on M5 straps fed only from stacks outside it;
    elsewhere `VDD` drops at most 1.92%. The box must leave the stacks over the SRAMs.
  - port skew: 115.5 ps at SS on two header port registers (`u_protocol_path.protocol_low[4]`
    and the `hdr_valid` register), not yet traced; the channel ends, scan chain ends and the
    other 1,380 port registers lie within 50 ps.
  - slew: 6 pins at SS, worst 467.7 ps on a `pkt_in` port buffer at the end of its held
    port wire (T11: 46 pins).
- The top's ECO for the kit update, run K9 (`runs/k9_kit_eco_top_t12.rst`) on T12's routed
  database: 4,904 banned cells replaced and 735 of 23,995 cells (3.1%) changed beyond them
  (`make acl_top-kit-check` passes), routed clean; its sign-off (`signoff/acl_top_eco.toml`)
  passes drc, routing and every functional check, and fails on setup by 2.1 ps at one
  endpoint, slew on 132 pins under the new RC (the stage sizes only the cells it changed),
  and its base's drop and port skew. `make handoff` and release 1.0 are not yet run.
- The top's `lvs` wells item names 2,884 n-wells inside the engines without a tap on T12,
  while the engine's own run passes the same GDS and `make wells-check` finds every island
  of the flattened GDS tapped. The row is `tool:`, tried again on T12 with signoff 1.6d,
  and `make wells-check` stands in for the item.
- Flat timing annotates every driver and fails on slack: on T12 the fast corner passes; at
  SS setup -41.8 ps across the boundary (an engine's scan chain to `scan_out[27]`) and
  -29.8 ps at the top (`scan_out[2]`), and hold -17.5 ps at `pkt_in[131]` (T11: -59.1,
  -5.8 and -29.8 ps), on ports whose budgets sign-off meets. The clock report fails on the
  same two header registers (+115.5 and +104.7 ps on the mean at SS).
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
minutes with 10 jobs; the engine's rebuild before it took 54 minutes. The kit update's ECO adds about 1 to 2 hours for the engine (7,295 s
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
