K9: the kit update's ECO on the top of run T12
===============================================

K9 ran ``make acl_top-kit-check ACL_TOP_KIT_THREADS=6`` with the kit stage of commit
6b604e0 on run T12's routed database, timed against the engine's kit ECO views. The
engine's kit ECO build was rebuilt on this machine first (``make field_engine-kit-views
FIELD_ENGINE_KIT_THREADS=3``, K7's stage, 6,620 s beside other runs), and its sign-off
(``signoff/field_engine_eco.toml``, not recorded again) gave SIGNOFF PASS with 30 checks and
K7's figures (setup +2.4 ps at SS, hold +4.8 ps at FF).

The stage
---------

It took about 36 minutes to its routed database and 5 more to its GDS. Its steps, with the
flow's slacks (ps) on the kit update's extraction rules::

    5_kit_before:    slow -20.5 setup, hold +4.3; fast hold -1.9   (T12 under the new RC)
    kit: 4904 banned instances in the base
    kit: 4311 swapped in place, 593 rebuilt with 566 added cells and 33 spares
    5_kit_swapped:   slow  -8.8, hold +1.8; fast hold -13.8
    kit: 0 free drivers sized up for slew; 72 drivers and 2 ports still over 320 ps
    5_kit_repaired:  slow +25.2, hold +9.5; fast hold +5.0
    kit_eco: 4904 swaps; beyond them 676 added, 0 removed, 59 resized: 735 of 23995 standard cells (3.06%); 451 moved
    kit: 11625 changed nets; wires of 16037 nets removed for the detailed route
    5_kit_after:     slow  -2.1, hold +1.9; fast hold -3.5
    6_final:         slow  -2.1, hold +1.9; fast hold +0.4

The detailed route had 11,844, 2,008, 1,360, 75, 7, 6, 6 and 0 violations, so no mending
round ran (K8, on T11's database with its 37 markers at the column's stacks, stood at 75
after seven iterations). The change check::

    ECO_CHANGES PASS: no banned instance, 735 of 23995 standard cells changed beyond 4904 swaps (3.1%), limit 5%

Sign-off
--------

``signoff run signoff/acl_top_eco.toml -j 12 --record`` (about 20 minutes; 319.43 mW with the
engines, estimate)::

    SIGNOFF FAIL acl_top_eco (not signed off): 25 passed; failed: ir, lvs, slack, clocks, electrical

drc, routing, gate-level simulation, equivalence, the RTL comparison and the frozen-cell
check pass.

.. list-table::
   :header-rows: 1

   * - Check
     - K9
     - T12, its base
   * - setup, SS
     - -2.1 ps on 1 of 9,700 endpoints (``g_match[1].u_word.value[67]`` to
       ``u_priority_encoder.group_index[18]``)
     - +23.0 ps
   * - hold
     - passes, +0.4 ps
     - passes, +5.0 ps
   * - slew
     - 132 pins at SS, 17 at TT, 7 at FF; worst 484.2 ps (``input736/A``, a ``pkt_in``
       port buffer), then ``place5620/A`` 369.2 ps and the held bus wires
       (``bus_cross_west_11/A`` 349.9 ps at TT)
     - 6 pins at SS
   * - port skew
     - 123.0 ps at SS on the same 2 header registers
     - 115.5 ps
   * - IR drop, ``VDD``
     - 3.27% at ``u_action_path.g_bank[1].u_sram``
     - 3.26%
   * - LVS wells (``tool:``)
     - 2,884
     - 2,884

The kit update's 10% more capacitance on M1 to M7 takes 126 more pins over the slew limit,
and the stage's slew step sizes only swapped, rebuilt and new cells (72 drivers left over at
SS by its own count). The drop and port skew come from the base.

Open
----

- Slew under the new RC: the stage's slew step is to size every driver over the limit, not
  only the changed cells.
- Setup by 2.1 ps on one endpoint, after the reroute.
- The base's misses (T12): the stack-free box's drop at the action SRAMs and the two late
  header registers.
