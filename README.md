# Killifish-ACL

Killifish-ACL is a 512-rule five-tuple ACL classifier for one 400G pipe of a security
switch, in the ASAP7 PDK at 1.0 GHz. It takes one IPv4 header per cycle, finds the
lowest-numbered matching rule with the bit-vector scheme of Lakshman and Stiliadis
(section 4), and returns the rule, its 64-bit action and the header's tag exactly 12
cycles later. Tables are written over a 32-bit AXI4-Lite slave on a 500 MHz clock
divided from the pipe clock. The block is a top level, `acl_top`, around four
placements of one hardened partition, `field_engine` (one per address and port field),
with 40 SRAM macros in all.

![acl_top placed, run T1](doc/images/acl_top_placed.png)

The placed top (run T1): four engine abstracts at the corners, the top's column with
its four SRAMs, and the through-bus stages in the channel. Made by `make picture`.

## Targets and results

Figures come from the runs named; runs are recorded in `runs/`. Top figures rest on
the engine's abstract, and SRAM timing on the fakerams' typical-only view, so they are
estimates.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Throughput with updates at the worst rate | at least 875 lookups/us | 961.5 | bench `test=workload`, 773ad96 |
| Latency, header to result | at most 17 cycles, exactly constant | 12, asserted in every bench run | bench, 773ad96 |
| Through-bus | exactly 2 cycles | 2, checked every cycle | bench, 773ad96 |
| Bench | all runs pass, under 40 s | 10 of 10, 36.6 s | signoff `bench`, 773ad96 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff `mutants`, 773ad96 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff `coverage`, 773ad96 |
| Engine placed setup at SS (OCV, 30 ps uncertainty, scan) | WNS at least -50 ps | +0.9 ps (E1: -20.6 ps) | E2, 3fa8858 RTL |
| Top placed setup at SS (estimate) | WNS at least -50 ps | +8.3 ps | T1, 3fa8858 |
| Engine global route | no overflow | 153 (open; E1: 19,170) | E2 |
| Engine utilization at the floorplan | 52% start | 51.93% | E2 |
| Top channels | at most 12 um | 11.88 um | T1 |
| Die | 2:1, long east-west | 535.68 x 267.84 um | T1 |
| Scan chains | at most 500 flops (450 planned) | engine 8 x 381, top 10 x 433 | E1, T1 |
| SLVT share | at most 32% of cells | engine 18.5%, chip 13.6% | E1, T1 (`make vt-mix`) |
| Size | engine about 21,000, top 19,000, 103,000 placed | 13,794, 18,972, about 74,100 | E1, T1 (`runs/size.rst`) |
| Macros | 40 | 40 | synthesis |
| Clocks, IR drop, DRC, LVS, power | per the locked limits | not run yet | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the
review table (`doc/design_review.rst`), the reference model and cases, the RTL of both
levels, the self-checking bench with its mutant and coverage results, the constraints
of both levels in both modes, and both levels placed at full size within the timing
goal.

Open:

- The engine's global route does not close yet (R6): run E2 left 153 overflow,
  against 19,170 in run E1, after the RTL changes (staging copies in each rule word,
  vector reads through the vector register) and the floorplan and placement changes
  recorded in `runs/`. Setup after the engine's clock tree is -72.2 ps at SS (E2).
- Clock trees, routing, GDS and a whole sign-off run at either level have not been
  done, so the design is not signed off. The engine's clock tree still has over
  200 ps of skew, and its SRAM clock-pin slew has not been reported (R7).
- The top was placed (T1) against the engine outline of run E1; the engine is 1.89 um
  taller since its staging copies, so the die must be derived again.
- The placed size is about 74,100 cells against the planned 103,000, with
  `INTERVALS` at its largest value (512).
- RTL freeze has not been declared.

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
| `make field_engine-place` | engine from RTL to detailed placement (`build/field_engine/`) |
| `make field_engine-check` | floorplan and scan target check on the placed engine |
| `make field_engine-abstract` | engine views (LEF, Liberty per corner) for the top |
| `make acl_top-place` | top from RTL to detailed placement against the engine's views |
| `make acl_top-netlist` | top synthesis alone |
| `make all` | engine views, then the top's placement |
| `make own-checks` | four-state run, Vt mix and scan shift simulation |
| `make model-test` | reference model self-test |

`build/` holds every result and is never committed. Stages rerun only when the
content of their inputs changes.

## Required tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys
  with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`) and
  Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the three fakeram macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated test cases (rule sets, table programs, boundaries) |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and Tcl hooks of each level, and common hooks |
| `scripts/` | own checks: four-state run, Vt mix, scan shift simulation |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels for `signoff` |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | run table and run records |
