E6: engine rebuilt from the floorplan
=====================================

Run E6 takes the engine from synthesis to GDS with the RTL of run E3 and a flow changed for
the misses of E5b's sign-off: the drop in rule word 1's channel, slew, input hold at FF and
setup lost in the ECO's reroute. Slacks marked "flow" are from the stage's own report, with
both corners in one session and input hold taken against 20 ps less delay. Sign-off figures
are from ``signoff run`` on a copy of ``signoff/field_engine.toml`` with absolute paths into
this run, without ``--record``.

Causes and fixes
----------------

Drop
~~~~

E5b's M5 straps stood every 5.4 um from a fixed offset, so the pattern drifted against the
band, whose pair pitch is 43.44 um. Eight straps fell over a halo or across a macro edge,
among them the pair at x = 61.9 and 62.1 um beside rule word 1's channel, where E5b's drop
peaked (5.98 mV at (63.18, 63.45)), so the channel's first rows were fed from the straps
4.4 um away. The new floorplan check fails on E5b's database with these eight straps.

``pdn.tcl`` now reads the band from the database. The pitch is the pair pitch over the
nearest whole number of 5.4 um pitches (43.44 / 8 = 5.43 um), and the offset puts two VSS and
VDD pairs in each pair channel, 1.13 um inside its rows on both sides. The other six straps of
each pair pitch lie over the SRAMs' M4 supply pins, at least 2.5 um inside their edges, and
the level-3 channel gets three. ``floorplan_checks.tcl`` stops the floorplan if any strap lies
over a halo or across a macro edge, or if a channel lacks a strap of either net.

Slew
~~~~

``repair_design`` now runs after global placement and again at global route with a fanout
limit of 32, a wire limit of 100 um and a 20% slew margin, against sign-off's 320 ps.

.. list-table::
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Length at 320 ps (um)
   * - M2
     - 29.7
     - 0.196
     - 168
   * - M3
     - 31.3
     - 0.202
     - 162
   * - M4
     - 18.0
     - 0.224
     - 206
   * - M5
     - 19.0
     - 0.228
     - 200

The resistance is the extraction rules' (``rcx_patterns.rules``) for a minimum-width wire, and
the capacitance their ground and coupling values with neighbours at minimum spacing on both
sides. A BUFx4 (LVT) at SS drives the wire with 10 fF at its far end. Its output slew comes
from the Liberty table at the wire's whole load, the wire's own from 2.2 times its Elmore
delay, and the two add as a root sum of squares. On E5b's routed database the long two-pin
nets ran 1.05 times their pins' span at the median and 1.36 times at the 90th percentile, and
the channel buffers' nets to the vector outputs up to 1.44 times, so the M3 figure over 1.44
gives 112 um, and the limit is 100 um of placed length.

A first pass of this run (E6a) routed with 553 pins over the limit, worst 1.05 ns. All but 13
were on ``test_mode`` and the zero forcing behind it: the flow holds ``test_mode`` at 0 by case
analysis, so ``buffer_ports`` passed over the port and ``repair_design`` over the constant nets,
and each rule word's inverter still drove 133 AND gates. The port now gets a buffer before the
repair, and the case analysis is lifted while ``repair_design`` runs.

Hold
~~~~

Sign-off times one corner a session and takes the register nearest that corner's mean as the
ports' reference, while the flow's two-corner sessions take another. The ECO repaired input
hold against 20 ps less delay, but only after routing, and E5b failed at FF by 6.5 ps on ten
configuration inputs. The same input delay is now set after the tree, where hold is repaired
at both corners with the 5 ps margin, and carried through global route in the stage's
constraints.

ECO
~~~

- The slew-repair ECO of run E3 ended at -298.1 ps because its session set no dont-use list,
  so the repair used HB1xp67 delay cells as repeaters (874 ps at ``output381``), and because a
  repair in a session that has read SPEF prices new nets as bare pins. Every ECO log since
  shows ``EST-0027 no estimated parasitics. Using wire load models`` at the repair (E4b: BUFx2
  chosen for 59 fF). The whole reroute then put long nets on M2 and M3 detours.
- Extraction rewrites every wire in memory and drops the router's patches: on E5b's database
  the wires held 1,550,469 items with 32,440 patches before ``extract_parasitics`` and 646,788
  items with none after it. The route stage extracted in its last hook, ahead of the flow's
  write, so every routed database since E3 had lost its patches. E3's first ECO kept the
  untouched nets' wires from such a database, and the router reported breaks on them
  (``checkConnectivity``) and crashed. We take the lost patches as the cause, since the
  incremental route of this run, from a database written without extraction, converged. The
  route stage no longer extracts, and the ECO reads a SPEF written by an extraction session
  of its own.
- E5c's second full repair crashed (signal 11) in a recursion of three unresolved addresses
  of the stripped binary, after 20 ``RSZ-0075 makeBufferedNet failed`` warnings in that round
  (76 in E5b's single round, which did not crash). The cause was not found. A Vt swap tried on
  E5b's database crashed the same way at first, with a readable stack: ``swapMaster`` marks
  the cell's nets for the global router, which had no route loaded (``addDirtyNet``). It ran
  once ``global_route -start_incremental`` came first.
- The ECO now routes again only nets whose pins changed: new nets, nets that gained or lost
  a pin and nets on new, resized or moved cells. Vt swaps count as unchanged, since the
  flavours differ only in their implant layers. If the router stops, the block is routed
  again whole from its guides, as before. A last session, which swapped Vt alone on the new
  extraction, took setup at SS on E5b's database from -33.2 ps to +6.1 ps with 125 swaps, but
  it destroys the swapped cells' wires (Sign-off, below) and is out of the stage again.

In E6a the incremental route took 650 nets (297 of them with wires destroyed, the rest new),
kept the wires of 19,021 and converged from 2,734 markers to none in 15 minutes. Setup at SS
still fell from +25.8 ps after the repair to -21.9 ps after the reroute, on the read-data
select, whose resized drivers moved and took new routes; the Vt swap took it to +1.7 ps. In
E6 the router stopped in pin access on a net that kept its wires::

    [ERROR DRT-1231] Pin g_node\[6\].g_word\[3\].u_word.value\[4\]$_DFF_P_/D does not have access point

and the stage fell back to routing the whole block again. Destroying the wires of the nets
around such a pin and routing again, which keeps the rest, has not been tried.

Corridor
~~~~~~~~

The corridor was a placement blockage below pair 3's bank 1, made after global placement in
run E2 so that the nets between the strip and the east pins kept the tracks there. Run E3's
flow removed it, and no run since has had one, so there is nothing to shrink. The west end of
the strip is empty because every pin is on the east edge and the level-3 SRAM with its channel
is at the east end: at a density of 0.35 the placer keeps the logic near them. In this run
the strip west of x = 60 um holds 423 cells, word 0's channel mouth and a spare cluster, at
0.7 to 4.6% of its area per 20 um, against 21 to 42% further east. The red on E3's map is the
strip below pairs 1 to 3 and the level-3 channel, which carry every net to the pins. Global
route has not overflowed since E3 (this run: M3 at 40.3%, no overflow), so the placement was
left as it is.

Figures
-------

Stage figures at SS and FF in ps, from the flow. Place and tree are on the placement
estimate, global route on the router's parasitics, route and ECO on the extraction read back
as SPEF. Hold includes the 20 ps input margin. The slew column counts pins over 320 ps, or
what ``repair_design`` found over its 256 ps target before it repaired them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF
     - Hold SS / FF
     - Slew
     - Other
   * - Place
     - -234.9 before repair, +32.1 after
     - not repaired (ideal clock)
     - 618 found, 2,275 buffers in 804 nets
     - 44 fanout and 619 wire-length violations found
   * - Tree
     - +25.5 / +164.8
     - +23.2 / +5.1
     -
     - 1,016 hold buffers
   * - Global route
     - -5.1 / +172.5
     - +23.1 / -0.2
     - 34 found, 463 buffers in 431 nets
     - no overflow, M3 40.3%
   * - Route
     - -13.1 (TNS -22.1) / +161.8
     - +20.4 / -1.7
     - 2 pins, worst 329.6
     -
   * - ECO, before the reroute
     - +25.7 (repair's own figure)
     - +5.1 (repair's own figure)
     - 2 drivers sized up
     - 302 clock buffers at early port registers, 54 hold buffers, 94 cells resized
   * - ECO, after the reroute
     - -1.2 (TNS -1.4) / +165.5
     - +9.5 / -5.5
     -
     - whole block routed again (DRT-1231, below)
   * - ECO, after the Vt swap (session since taken out)
     - +23.8 / +166.1
     - +9.5 / -5.5
     - 0 pins
     - 76 cells swapped to a faster Vt

E6a, the first pass, routed with 553 slew pins over the limit (worst 1.05 ns) and setup of
-22.0 ps at SS, and ended its ECO at +1.7 ps after the Vt swap, with 272 pins over the limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 86
   * - Floorplan
     - 125
   * - Place
     - 905
   * - Tree
     - 202
   * - Global route
     - 724
   * - Route
     - 2,700
   * - ECO
     - 4,006, of which 53 minutes the whole reroute
   * - Final
     - 311

Sign-off
--------

The whole sign-off was started on E6's final database (``-j 7``, output in
``/var/cache/killifish/e6_signoff``). At the time of this record it had reported::

    FAIL  lvs         opens: 195 of 19837 nets open: _05707_ (_11816_/B on M1 at 142.047 15.832 um
                      does not reach _14921_/A), ...
    FAIL  parasitics  SS, TT, FF: 195 of 19832 loaded nets have no or partial parasitics
    FAIL  slack       hold/func/FF: -6.3 ps, stage6_interval[3] to stage1_key[0]/SI; 1 of 8580 endpoints
                      hold/func/TT: -1.6 ps on the same path; the same in shift mode
    PASS  electrical  13 of 13 items
    PASS  placement, size, design, structure, grid, crossings, equiv, corners

Every setup item passed, and slew, which E5b failed on 314 pins, passed. The 195 open nets have
no wire at all in the ECO's last database, and the ones read each join a cell that the Vt
swap had changed. The route of ``eco.tcl`` had passed its own check (every net routed, no
marker) before the swap session. Run again on E5b's database, the same swap left 329 nets
without wires before the incremental global route was ended: with the incremental route
open, a swap takes the wires of the cell's nets. The swap session is out of the ECO stage
again, which now ends after ``eco.tcl`` (-1.2 ps at SS on E6). Clock slew at TT also failed
on two pins (70.3 ps against 60, ``g_word[0]`` bank 1's ``read_done`` flop). Sign-off's drop
on VDD is 3.53 mV (0.505%, E5b 0.854%) at ``clkbuf_2_3__f_clk`` (158.60, 42.39), in the strip
just below pair 3, and no longer in rule word 1's channel. DRC, VSS's drop and the remaining
groups had not reported when this record was written.

Not run or not checked
----------------------

- E6's database is not usable as it stands: 195 nets are open (above). The ECO stage, now
  without the swap session, must be run again, then the final stage, the views and sign-off.
  That version of the stage has not been run.
- The incremental reroute converged on E6a but stopped on E6 (DRT-1231), and E6's ECO routed
  the whole block again. A retry that destroys only the wires around the failing pin is not
  written.
- The 25 ps setup margin is passed to every repair, including placement, where the flow's
  environment drops it. After the reroute it is not met (-1.2 ps at SS in the flow).
- VSS's drop and DRC had not reported.
- The fakerams' views are typical-only, so all SRAM timing here is an estimate.

E6b: the ECO stage without the swap
-----------------------------------

The ECO stage of commit 81f4e55 ran again on E6's routed database, then the final stage,
the views and a whole sign-off (``/var/cache/killifish/e6c_signoff``, ``-j 8``). The
incremental detailed route stopped at once on a pin without access point, on a flop that no
edit had touched, and the stage routed every signal wire again::

    [ERROR DRT-1231] Pin g_node\[6\].g_word\[3\].u_word.value\[4\]$_DFF_P_/D does not have access point
    eco: the incremental route stopped (DRT-1231), every signal wire is routed again
    5_eco_after: slow   -1.2   -1.4   9.5   0.0
    5_eco_after: fast  165.5    0.0  -5.5 -12.2

Sign-off gave FAIL with 23 checks passing, DRC, LVS, routing and the grid among them::

    fail setup/func/SS: -0.001227 ns, stage2_node_select[5]$_DFF_P_/QN to u_leaf_sram.u_macro/addr_in[0]; 2 of 8580 endpoints
    fail hold/func/FF: -0.00635 ns, stage6_interval[3]$_DFF_P_/QN to stage1_key[0]$_DFF_P_/SI; 1 of 8580 endpoints
    fail slew/func/TT: 70.263 ps (at most 60), g_word[0].u_rule_word/g_bank1.u_bank1.read_done$_DFF_P_/CLK; 2 of 3559 pins over

The drop was 3.53 mV on VDD (0.50%) and 2.72 mV on VSS (0.39%), and no data pin was over
the slew limit, so the pending rows for drop, slew and output setup no longer had a miss
under them. The hold miss is a shift path into a port register whose clock the ECO had
delayed by two ``BUFx2`` cells to bring it near the mean. The two clock pins share a net
driven by a ``BUFx3_ASAP7_75t_SL`` long-wire buffer at the end of a chain on the rule
words' ``read_done`` clock. At SS they read 82.5 ps, and the next register 52.7 ps.

E6c: two ECO rounds
-------------------

Three changes went into the ECO stage:

- The router's stop on a pin without access (DRT-1231) is caught with its message. The
  nets on that pin's cell and on cells within 2 um of it lose their wires, and the router
  runs again, up to five times, before the whole block is routed again.
- A second round runs in a session of its own on the first round's database and
  extraction, with the same repairs and no edits, and reroutes the nets whose pins changed.
- Drivers of register clock pins over 60 ps at SS are sized up, in both rounds.

.. list-table::
   :header-rows: 1

   * - Step (run E6c, flow's timing)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells changed
   * - Routed database
     - -13.1
     - -1.7
     -
   * - Round 1, repair's own figure
     - +25.7
     - +5.1
     - 393 (302 clock buffers, 55 hold buffers, 94 resized, 4 clock drivers sized up)
   * - Round 1, after the reroute (568 nets, 104 more after one DRT-1231)
     - -9.2
     - -6.4
     -
   * - Round 2, repair's own figure
     - +26.0
     - +5.0
     - 78 (69 hold buffers, 22 resized, 3 clock drivers sized up)
   * - Round 2, after the reroute (174 nets)
     - +8.0
     - +4.6
     -

Each reroute costs 17 to 35 ps of setup, because new nets carry no parasitics while the
repair runs (EST-0027) and their routes are priced only afterwards. The 25 ps margin is
therefore not kept after the reroute. The stage took 2,640 s (E6b: 3,495 s) and the final
stage 281 s.

Sign-off of E6c (``signoff run signoff/field_engine.toml -j 6 --record``, output in
``/var/cache/killifish/e6d_signoff``) gave the engine's first pass::

    SIGNOFF PASS field_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3187.6 wire_length_um=3.6414e+05 power_mw=67.341 period_ns=1
             setup_slack_ns=0.007998 hold_slack_ns=0.004601 timed_endpoints=17737

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - E5b
     - E6b
     - E6c
   * - Setup WNS at SS
     - -33.2 ps
     - -1.2 ps
     - +8.0 ps
   * - Hold WNS
     - -6.5 ps at FF
     - -6.4 ps at FF
     - +4.6 ps at FF
   * - Data pins over 320 ps at SS
     - 314
     - 0
     - 0
   * - Clock pins over 60 ps at TT
     - 0
     - 2 (70.3 ps)
     - 0
   * - Static drop, VDD and VSS
     - 0.854% on VDD, VSS under 0.8%
     - 0.50%, 0.39%
     - 0.50%, 0.39%
   * - Cell area
     - 3,113.8 um2
     - 3,182.1 um2
     - 3,187.6 um2

The engine's own checks on E6c's final database: the Vt mix passes (SLVT 14.0% of
18,989 standard cells), scan shift passes (8 chains, longest 445 flops, 645 cycles), the
four-state run of the final netlist passes (8 outputs checked from their reset edge to
edge 64), every one of the GDS's 869 n-well islands holds a tap (``make wells-check``,
engine part), and the floorplan targets pass with T5d's placed top beside it.
E6c is the engine release that the top's next build (T5d) reads. The pending rows for the
engine's drop, slew, setup, output setup and hold are removed, since nothing fails under
them. The mutants were caught at 27 of 30 and 18 of 20, as in E5b.

E6c's ECO ran with the stage of commit f6b62d2 except that, after five stops on pins
without access, its router retry raised an error where the commit routes the whole block
again. The router stopped once, so that branch was not reached.

Not checked on E6c: the flat timing and the top's clock report, which need a routed top on
E6c's views. The ECO's 25 ps setup margin is not kept after either reroute (+8.0 ps at
sign-off).

E6c rebuilt on a new machine
----------------------------

The machine that held E6c's build was replaced, and every result with it. ``make
field_engine-views`` rebuilt the engine from the committed files of commit e6edeb7 (the
engine's flow of commit f6b62d2, 8 threads a stage) in 66 minutes: synthesis 54 s,
floorplan 73 s, placement 322 s, tree 94 s, global route 361 s, detailed route 1,431 s,
ECO in two rounds 1,447 s, final stage 173 s, and the views about a minute. The ECO's
router stopped once on a pin without access (DRT-1231), as in E6c, and its second round
ended on the same figures::

    5_eco_after_round_2: slow          8.0        0.0       20.7        0.0
    5_eco_after_round_2: fast        166.5        0.0        4.6        0.0

``signoff run signoff/field_engine.toml -j 4 --record`` on the rebuilt database gave::

    SIGNOFF PASS field_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the same 15 figures to ``runs/signoff.csv`` as E6c's run (setup +8.0 ps, hold
+4.6 ps, cell area 3,187.6 um2, wire 364,140 um, power 67.3 mW), so the file did not change.
Here ``lock`` passed where E6c's run had it not applicable, hence 28 checks against 27. The
rebuilt database is E6c: the top's builds and the kit update's run K3 read it.
