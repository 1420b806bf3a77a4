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

The design is not signed off. The engine has been routed to GDS and signed off once in
full, with the misses listed below. The top has not yet been routed against the routed
engine.

## Targets and results

Figures come from the runs named; runs are recorded in `runs/`. SRAM timing rests on
the fakerams' typical-only views, and top figures on the engine's abstract, so those
are estimates. Function figures are from the sign-off runs at commit 39e899f, engine
layout figures from run E3 and its sign-off run on the database of commit 68cbd37.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Throughput with updates at the worst rate | at least 875 lookups/us | 961.5 | bench `test=workload`, 39e899f |
| Latency, header to result | at most 17 cycles, exactly constant | 12, asserted in every bench run | bench, 39e899f |
| Through-bus | exactly 2 cycles | 2, checked every cycle | bench, 39e899f |
| Bench | all runs pass, under 40 s | 10 of 10, about 31 s | signoff `bench`, 39e899f |
| Mutants, top | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants`, 39e899f |
| Mutants, engine | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | signoff `mutants`, 39e899f |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff `coverage`, 39e899f |
| Gate-level runs of the engine | all pass | 20 of 20 | engine sign-off, 68cbd37 |
| Engine global route | no overflow | 0 | E3 |
| Engine setup at SS, signed off | WNS at least 0 | -10.7 ps, 3 endpoints (open) | engine sign-off, 68cbd37 |
| Engine hold at FF, signed off | WNS at least 0 | met | engine sign-off, 68cbd37 |
| Engine router markers | none | 0 in the flow, about 17,600 in sign-off (open, patches lost) | E3, engine sign-off |
| Engine port-register skew | within 50 ps of the mean | 96.5 ps at SS (open) | engine sign-off, 68cbd37 |
| Engine utilization at the floorplan | 52% start | 51.93% | E3 |
| Top setup and hold after the clock tree (estimate) | WNS at least 0 | -5.3 ps at SS, +5.0 ps hold at FF | T2, 2167d60 |
| Top channels | at most 12 um | 11.88 and 12.0 um | T2 floorplan |
| Die | 2:1, long east-west | 543.24 x 271.62 um | T2 floorplan |
| Scan chains | at most 500 flops (450 planned) | engine 8 x 444 to 445, top 10 x 433 | E3, T1 |
| SLVT share | at most 32% of cells | engine 16.8% of 17,497 cells | E3 final database (`scripts/vt_mix.py`) |
| Size | engine about 21,000, top 19,000, 103,000 placed | engine 12,145 cells at sign-off | E3 (`runs/size.rst`) |
| Macros | 40 | 40 | synthesis |
| Top timing, clocks, IR drop, DRC, LVS, power | per the locked limits | not run yet | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the
review table (`doc/design_review.rst`, rows R1 to R14), the reference model and cases,
the RTL of both levels (frozen at commit 6e72124), the self-checking bench with its
mutant and coverage results (coverage and mutants run in CI), the constraints of both
levels in both modes, the engine's global route without overflow (R6), and the engine
taken to GDS with one whole sign-off run.

Open, each with its figure in `signoff/pending`:

- Engine sign-off misses from run E3: setup -10.7 ps at SS on the read-data select,
  port-register skew 96.5 ps, slew up to 0.97 ns on 641 pins, router markers from
  patches that the ECO's extraction dropped, three wires missing from the GDS, the
  spare cells' supply pins unconnected (which also stops the IR check), and one scan
  output without a buffer. The ECO script in the current commit writes its database
  before extraction, which should keep the router's patches. That version has not been
  run; a run that also repaired slew first ended at -298 ps of setup (`runs/`).
- The top has been re-floorplanned on the new engine outline and is being taken
  through the clock tree and routing against the routed engine's views (run T2);
  no top sign-off run, flat timing or top clock report has been made.
- Five engine mutants act only at engine ports that the top reads at a fixed edge or
  not at all (`cfg_rvalid` drives nothing at the top). The bench may not reach inside
  the design, so they are listed, not caught.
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
| `make signoff` | both levels to GDS, `signoff` on each, then the own checks (hours) |
| `make own-checks` | four-state run, Vt mix, scan shift, flat timing, clock report, floorplan targets |
| `make own-checks-cases` | each own check run on its bad inputs, where it must fail |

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
