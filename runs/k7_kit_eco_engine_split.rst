K7: the kit update's ECO on the rebuilt E6c, with split wires
=============================================================

The machine that held E6c's build and K6's ECO build was replaced. ``make field_engine-views
field_engine-final-clock-report`` rebuilt E6c from the committed files (flow of commit
4d441b8, 8 threads) in 42 minutes, with the same ECO figures as E6c (setup +8.0 ps at SS,
hold +4.6 ps at FF, on the flow's extraction). K7 then ran ``make field_engine-kit-views
field_engine-kit-check FIELD_ENGINE_KIT_THREADS=6`` on that database with the kit stage of
commit a99c380, beside the top's run T8 (8 threads).

Change since K6
---------------

K6 left one pin over the 320 ps slew limit (``output261/A``, 321.1 ps at sign-off) and two
register clock pins at 62.1 ps at TT (``read_done`` of ``g_word[0].u_rule_word``'s second
bank), and its third pass routed again with no net changed. ``kit_repair.tcl`` now, after the
repair's own slew pass, puts a ``BUFx6f_ASAP7_75t_R`` halfway along a wire whose far pin the
extraction still puts over the limit, and a buffer beside register clock pins over 60 ps at
SS (``KIT_CLOCK_SLEW``); a pass that changes no net ends the loop without a route.

The stage
---------

The stage took 3,177 s. Its steps, with the flow's slacks (ps)::

    5_kit_before:           slow -24.3 setup, hold +20.7; fast hold +4.7   (E6c under the new RC)
    5_kit_swapped:          slow -66.0;                    fast hold +2.3   (banned cells replaced)
    5_kit_repaired:         slow  +0.1
    5_kit_routed:           slow -35.0, hold +23.8; fast hold +2.2; 6 pins over the slew limit
    field_engine: kit pass 1 finds the extraction miss
    kit: output261/A over the slew limit, buffer kit_split_0 halfway from its driver
    kit: 2 register clock pins of net10096 over 60 ps, buffer kit_split_1 beside them
    5_kit_routed_repaired:  slow  +0.8
    kit: 164 nets changed by the repair lose their wires
    5_kit_routed:           slow  -0.4, hold +23.7; fast hold +5.2; 0 pins over the slew limit
    field_engine: kit pass 2 finds the extraction miss
    5_kit_routed_repaired:  slow  +2.4
    kit: 20 nets changed by the repair lose their wires
    5_kit_routed:           slow  +2.4, hold +23.7; fast hold +5.2; 0 pins over the slew limit
    field_engine: kit pass 3 finds the extraction met
    ECO_CHANGES PASS: no banned instance, 803 of 18989 standard cells changed beyond 4258 swaps (4.2%), limit 5%

Every router step left no DRC marker after at most one mending round. The change check
counts 4,258 banned instances swapped, and beyond them 760 cells added, none removed, 43
resized and 141 moved (803 of 18,989, 4.2%, against 5%).

Sign-off
--------

``signoff run signoff/field_engine_eco.toml -j 6 --record`` (about 10 minutes, beside the top's
global route), with K6's two pending rows removed beforehand::

    SIGNOFF PASS field_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against K6's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - K6
     - K7
   * - Setup, SS
     - +3.3 ps
     - +2.4 ps (``cfg_sub_q[0]`` to ``u_read_data.value[18]``)
   * - Hold, FF
     - +4.7 ps
     - +4.8 ps
   * - Slew, SS
     - 1 pin over, 321.1 ps
     - 0 pins over, worst 307.9 ps (``g_word[0].u_rule_word/_0872_/B``)
   * - Clock slew, TT
     - 62.1 ps on 2 pins
     - 49.1 ps, none over 60 ps
   * - Port-register skew, SS
     - within 50 ps
     - 44.1 ps
   * - IR drop, VDD / VSS
     - pass
     - 0.514% / 0.468% (at most 0.8%)
   * - Cells changed beyond the swaps (``kit_added_removed_pct``)
     - 3.84%
     - 3.85%

The ECO build of the engine is signed off. The 25 ps setup margin that the flow keeps for
the kit update is used up: the ECO build ends 2.4 ps above zero at SS. The named risk net
inside the engine, the level-2 node mux's key fan-out to seven comparators, was not read in
this run. The top's ECO,
on these views (``build/field_engine/kit_views``), has not run, since the top is not routed.

Rebuilt with the mending of commit b945b65
------------------------------------------

Commit b945b65 changed ``flow/common/kit_mend.tcl``, an input of the engine's kit stage, so
the stage ran again from E6c's database at commit a635ed2 (6 threads, 3,574 s). Its first
route left one marker; the first mending round took the wires of 206 nets within 2 um of it
and routed clean, and the later routes of the repair passes left none. The stage's last
slacks were +2.4 ps at SS and +5.2 ps at FF, with no pin over the slew limit. Sign-off
(``signoff run signoff/field_engine_eco.toml -j 4 --record``, signoff 1.6d) gave::

    SIGNOFF PASS field_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every figure that it records in ``runs/signoff.csv`` equal to the one above (setup
+2.4 ps, hold +4.8 ps, 3.85% of cells changed beyond the swaps). The top's kit ECO reads
the views that this stage wrote.
