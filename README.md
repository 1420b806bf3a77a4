# Killifish-ACL

Killifish-ACL is a 512-rule five-tuple ACL classifier for one 400G pipe of a security
switch, in the ASAP7 PDK at 1.0 GHz. It takes one IPv4 header per cycle, finds the
lowest-numbered matching rule with the bit-vector scheme of Lakshman and Stiliadis
(section 4), and returns the rule, its 64-bit action and the header's tag exactly 12
cycles later. Tables are written over a 32-bit AXI4-Lite slave on a 500 MHz clock
divided from the pipe clock. The block is a top level, `acl_top`, around four
placements of one hardened partition, `field_engine` (one per address and port field),
with 40 SRAM macros in all.

![field_engine after global route, run E3](doc/images/field_engine_layout.png)

The engine after global route (run E3): the band of eight rule SRAMs in four facing
pairs and the level-3 SRAM along the north edge, each pair's logic in its channel, and
the logic strip below. Its congestion map is `doc/images/field_engine_congestion.png`.
Both are made by `make field_engine-images`.

![acl_top final database, run T3](doc/images/acl_top_final.png)

The top's final database (run T3, `make picture-final`): the four engines as their
abstracts in the corners, the column of the top's logic and SRAMs between them, and the
through-bus across the middle, between the north and south engines.

The design is not signed off. Both levels have been taken to GDS and through a whole
`signoff` run once (engine: 24 checks pass, ir fails, slack and electrical open; top: 22
pass, seven fail), with the misses listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named; runs are recorded in `runs/`. SRAM timing rests on
the fakerams' typical-only views, so every slack through an SRAM is an estimate. Function
figures are from the engine's sign-off run of run E4c (commit 42bd936, recorded in
`runs/signoff.csv`), engine layout figures from the same run, top figures from run T3 and its sign-off run (commit 0225915, flow; the
top database was built before that commit's scan-port fix, see `runs/t3_top_to_gds.rst`).

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Throughput with updates at the worst rate | at least 875 lookups/us | 961.5 | engine sign-off, E4c |
| Latency, header to result | at most 17 cycles, exactly constant | 12, asserted in every bench run | bench, E4c sign-off |
| Through-bus | exactly 2 cycles | 2, checked every cycle | bench, E4c sign-off |
| Bench | all runs pass, under 40 s | 13 of 13 items | engine sign-off, E4c |
| Mutants, top | 85% of 30, 70% of 20 in control | 29 of 30 (one more proved equivalent), 18 of 20 | top sign-off, T3 |
| Mutants, engine | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | engine sign-off, E4c |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs, E4c and T3 |
| Gate-level runs of the engine | all pass | 20 of 20 | engine sign-off, E4c |
| Engine setup, signed off | WNS at least 0 | -381 ps at SS on the vector outputs (open) | engine sign-off, E4c |
| Engine hold, signed off | WNS at least 0 | -11.0 ps at FF on the key inputs (open) | engine sign-off, E4c |
| Engine port-register skew | within 50 ps of the mean | passes (96.5 ps in E3) | engine sign-off, E4c |
| Engine slew | 320 ps | 355 pins over at SS, worst 1.48 ns (open) | engine sign-off, E4c |
| Engine IR drop | 0.8% | 0.89% on VDD (fails) | engine sign-off, E4c |
| Engine DRC, LVS, routing, grid | clean | pass | engine sign-off, E4c |
| Engine utilization at the floorplan | 52% start | 51.93% | E3 |
| Top channels | at most 12 um | 11.88 and 12.0 um | T2 floorplan |
| Die | 2:1, long east-west | 543.24 x 271.62 um | T2 floorplan |
| Scan chains | at most 500 flops (450 planned) | engine 8 x 444 to 445, top 10 x 433 | E4c, T1 |
| Scan shift through every chain | passes | engine passes (645 cycles); top passes (42 chains, longest 445 flops) | own check, E4c, T3 |
| SLVT share | at most 32% of cells | engine 16.1% of 17,953 cells; top 0.0% of 24,928 cells | `scripts/vt_mix.py`, E4c, T3 |
| Size | engine about 21,000, top 19,000, 103,000 placed | engine 17,953 cells, top 24,886 standard cells | E4c, T3 |
| Macros | 40 | 40 | synthesis |
| Top setup, signed off | WNS at least 0 | -265.6 ps at SS, engine vector outputs into `g_match` (open) | top sign-off, T3 |
| Top hold, signed off | WNS at least 0 | -111.6 ps at FF on 610 endpoints, through-bus inputs (open) | top sign-off, T3 |
| Top port-register skew | within 50 ps of the mean | 125.8 ps at SS (open) | top sign-off, T3 |
| Top clock slew | 60 ps at TT | 269 ps on 305 of 4,325 clock pins (open) | top sign-off, T3 |
| Top IR drop, engines at their own power | 2.2% | 2.57% on VDD, 2.66% on VSS (open) | top sign-off, T3 |
| Top gate-level runs, bench, coverage, mutants | all pass | 20 of 20, 14 of 14, pass, pass | top sign-off, T3 |
| Top DRC, routing, grid, equivalence | clean | pass | top sign-off, T3 |
| Power at the workload (estimate) | report | engine 67.3 mW, top with engines 313.1 mW | sign-off runs, E4c and T3 |
| Flat timing across both levels | met | setup -259.6 ps across and -210.6 ps inside an engine at SS; hold -125.5 ps at the top at FF (fails) | own check, T3 |
| Engine and port clocks at the top | within 50 ps of the clk mean | engines -34.7 to -6.6 ps, `axi_clk` -35.4 ps; port register `res_valid` +125.8 ps (fails) | own check, T3 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the
review table (`doc/design_review.rst`, rows R1 to R14), the reference model and cases,
the RTL of both levels (frozen at commit 6e72124), the self-checking bench with its
mutant and coverage results, the constraints of both levels in both modes, the
engine's global route without overflow (R6), both levels to GDS with a whole sign-off
run each, and the own checks, each seen to fail on its bad inputs
(`make own-checks-cases`, run in CI).

Open, each with its figure in `signoff/pending`:

- Engine (run E4c): the ECO's reroute put the rule words' long nets to the vector outputs
  on M2 and M3, so setup misses by up to 381 ps there and 355 pins exceed the slew
  limit; hold misses by 11 ps on the key inputs; the static drop is 0.89% against 0.8%.
  The ECO's trials and what the next one should try are in `runs/e4_engine_eco.rst`.
- Top (run T3, sign-off on its final database): setup misses by 265.6 ps where the
  engines' vector outputs reach `g_match`, hold by 111.6 ps on 610 endpoints, the through-bus
  inputs (global route no longer repairs hold, and the top's ECO stage was not run),
  port-register skew is 125.8 ps and clock slew 269 ps on the protocol-path words, the
  static drop is 2.57% and 2.66% against 2.2%, 2,788 n-wells reach no tap, and the
  written netlist joined each `scan_in` port to its own port buffer's output (structure
  fails, and flat timing finds 2,496 drivers it cannot annotate). The last is fixed in
  the place stage, which has not been rerun.
- Five engine mutants act only at engine ports that the top reads at a fixed edge or
  not at all (`cfg_rvalid` drives nothing at the top). The bench may not reach inside
  the design, so they are listed, not caught. The top's run of T3 drew one more control
  survivor, 108 (`~cfg_write_q` stuck at 1 in a rule word's read of `u_dst_addr`), on
  top of 10 and 103 (a rule word's vector register load); no test for it has been
  written yet.
- The placed size is below the planned 103,000 cells, with `INTERVALS` at its largest
  value (512).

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
| `make field_engine-images` | layout picture and congestion map after global route |
| `make acl_top-place` | top from RTL to detailed placement against the engine's views |
| `make acl_top-route`, `acl_top-eco`, `acl_top-final` | top through detailed route, its ECO, and fill and GDS (`ACL_TOP_SKIP_ECO=1` starts the final stage from the routed database) |
| `make signoff` | both levels to GDS, `signoff` on each, then the own checks |
| `make own-checks` | four-state run, Vt mix, scan shift, false-path proof, flat timing, clock report, floorplan targets |
| `make own-checks-cases` | each own check run on its bad inputs, where it must fail |

`make signoff` has not been run from a clean checkout in one piece. Its stages, as run
for E3, E4c and T3, add up to about 5.4 hours on this machine, with 8 threads a stage: engine 2.3 h
(E3 and E4c), top 2.1 h (T3), the two sign-off runs 21 and 53 minutes, and the own
checks about 15 minutes.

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
