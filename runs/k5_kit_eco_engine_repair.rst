K5 and K6: the kit update's ECO on E6c, repaired on the routed database's extraction
====================================================================================

K5 runs ``make field_engine-kit-eco`` (commit a4d4b3c's engine flow, 7 threads) on E6c's
routed database: the ECO of K4b, its mending rounds, and then, for the first time in the
stage, the repair on the routed database's extraction (``kit_extract.tcl``,
``kit_repair.tcl``) with a route of only the nets whose pins it changed.

K5
--

The stage ran to its GDS in 6,246 s. Its steps, with the flow's slacks at SS and FF (ps)::

    5_kit_swapped:          slow -66.0 setup, hold +24.1; fast hold +2.3
    5_kit_repaired:         slow  +0.1 setup (placement estimate), hold +24.1; fast hold +5.5
    kit_eco: 4258 swaps; beyond them 755 added, 0 removed, 12 resized: 767 of 18989 standard cells (4.04%); 128 moved
    5_kit_after:            slow -35.1 setup, hold +23.8; fast hold +2.2   (every signal net routed again)
    kit: round 1: 1 markers, 206 nets within 2.0 um lose their wires       (the flop short of K4, mended)
    5_kit_routed_free:      slow -30.8 setup   (sizing of the ECO's own cells only)
    5_kit_routed_repaired:  slow  +3.4 setup, hold +23.8; fast hold +5.2
    kit_repair: 4258 swaps; beyond them 756 added, 0 removed, 16 resized: 772 of 18989 standard cells (4.07%); 131 moved
    kit: 120 nets changed by the repair lose their wires
    kit: the route left no DRC markers
    5_kit_repaired_routed:  slow -27.1 setup, hold +23.7; fast hold +5.2

``make field_engine-kit-views field_engine-kit-check`` then wrote the three views, one corner
a session, and the change check passed::

    ECO_CHANGES PASS: no banned instance, 772 of 18989 standard cells changed beyond 4258 swaps (4.1%), limit 5%

The whole sign-off run of the ECO build (``signoff run signoff/field_engine_eco.toml -j 4``,
not recorded, since the next run replaces its database) ended::

    SIGNOFF OPEN field_engine_eco (not signed off): 26 passed; open: slack, clocks, electrical, record

- ``slack``: setup -27.1 ps at SS on 4 of 8,580 endpoints, ``stage2_node_select[4]`` to the
  leaf SRAM's ``addr_in[0]`` (an ``AO21x2`` driving 21.9 fF at 129 ps of slew), against
  -35.0 ps in K4b. Hold passes.
- ``electrical``: 5 pins over the 320 ps slew limit at SS, worst
  ``g_node[0].g_word[0].u_word.u_clock_gate.u_icg/ENA`` at 330.5 ps (K4b: 6 pins).
- ``clocks``: clock slew 62.1 ps at TT against 60 ps on 2 of 3,559 clock pins,
  ``g_word[0].u_rule_word/g_bank1.u_bank1.read_done/CLK``, as in K4b.
- ``lvs``, ``drc`` (in ``corners``), ``frozen``, ``grid``, ``ir``, ``power``, ``gatesim`` and
  the rest pass; ``record`` is open because the run was not recorded.

Why the repair's gain did not survive its route
-----------------------------------------------

A probe ran a second pass on K5's database in a variant of its own: extraction, repair,
route of the changed nets, extraction. The repair's log::

    5_kit_routed_free:     slow -25.7
       Iter | Resized | Pin Swaps |    WNS
          0 |       0 |         0 | -25.686
          5 |       1 |         2 |   1.550
    5_kit_routed_repaired: slow +1.6
    kit: 26 nets changed by the repair lose their wires
    5_kit_repaired_routed: slow -27.5

One resize and two pin swaps gained 27 ps on the extraction and lost all of it once the
changed nets were routed and extracted again. A pin swap reconnects a net to a pin that the
extracted network of that net does not reach, so the timer counts no wire to that pin; the
gain is an artefact of reading a fixed SPEF. K5's first pass (9 pin swaps) had the same
fault.

The fix (K6's flow)
-------------------

- ``kit_repair.tcl`` sizes and swaps thresholds only (``-sequence sizeup,vt_swap``), and
  repairs slew first (``repair_design``), since the ECO's slew misses are in its sign-off.
- The stage repeats extraction and repair in up to three passes while the extraction
  misses setup or hold at either corner or has a pin over the slew limit
  (``kit_extract.tcl`` counts them). A missing report or a line that is not a figure stops
  the stage; the test of that decision on made-up reports gave ``met``, ``miss`` (setup
  -27.5 ps; 3 slew pins), ``unread`` (a slew count of ``x``; a hold slack of ``nan``) and a
  stop on a missing file.

K6
--

K6 runs the stage with the flow of commit 59068df, 7 threads, beside the top's runs T6 and
T6b. Up to the end of the first mending round it repeats K5 to the figure. Then::

    5_kit_routed:           slow -35.0 setup, hold +23.8; fast hold +2.2; 6 pins over the slew limit
    field_engine: kit pass 1 finds the extraction miss
    5_kit_routed_free:      slow -29.3
    5_kit_routed_repaired:  slow  +0.8, hold +23.8; fast hold +5.2
    kit_repair: 4258 swaps; beyond them 758 added, 0 removed, 43 resized: 801 of 18989 standard cells (4.22%); 141 moved
    kit: 160 nets changed by the repair lose their wires
    5_kit_repaired_routed:  slow  -1.3 setup                       (K5: -27.1)
    5_kit_routed:           1 pins over the slew limit
    field_engine: kit pass 2 finds the extraction miss
    5_kit_routed_repaired:  slow  +3.3
    kit: 21 nets changed by the repair lose their wires
    5_kit_repaired_routed:  slow  +3.3 setup, hold +23.7; fast hold +5.2
    5_kit_routed:           1 pins over the slew limit
    field_engine: kit pass 3 finds the extraction miss
    kit: 0 nets changed by the repair lose their wires
    field_engine: kit took 7295 s

Without pin swaps the repair's gain survives its route (+0.8 before, -1.3 after, against
+3.4 and -27.1 in K5), and the second pass ends at +3.3 ps on the flow's extraction. The
slew repair took five of the six pins; the sixth stays, and the third pass changed nothing
and routed again for nothing (about 5 minutes; a pass that changes no net could skip its
route).

``make field_engine-kit-views field_engine-kit-check`` (6 threads)::

    ECO_CHANGES PASS: no banned instance, 801 of 18989 standard cells changed beyond 4258 swaps (4.2%), limit 5%

K6's sign-off
-------------

The whole sign-off run of the ECO build, recorded (``signoff run
signoff/field_engine_eco.toml -j 6 --record``, 1,298 s)::

    SIGNOFF FAIL field_engine_eco (not signed off): 26 passed; failed: slack, record; open: clocks, electrical

- ``slack``: setup +3.3 ps at SS and hold +4.7 ps at FF; the item failed only because
  nothing failed under the pending setup row any more, and the ``record`` item likewise
  on the row that said the build had no recorded sign-off. Both rows are removed, and the
  run is repeated with the list as it now stands (next section).
- ``electrical``: one pin over the 320 ps slew limit at SS, ``output261/A`` at 321.1 ps
  (K5: five pins, worst 330.5 ps).
- ``clocks``: clock slew 62.1 ps at TT against 60 ps on 2 of 3,559 clock pins, as in K4b
  and K5; the ECO does not touch the clock tree.
- ``drc``, ``lvs``, ``frozen``, ``routing``, ``ir``, ``power``, ``gatesim``, ``mutants`` and
  the rest pass. The recorded figures include ``kit_added_removed_pct`` 3.84, power 67.5 mW
  and wire length 364,023 um.

The same run, repeated with the two stale rows removed (``-j 8 --record``, about 22 minutes
beside nothing else)::

    SIGNOFF OPEN field_engine_eco (not signed off): 27 passed; open: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

``slack`` passes (setup +3.3 ps at SS, hold +4.7 ps at FF), and the figures that it wrote to
``runs/signoff.csv`` equal the first run's. The ECO build is one slew pin (1.1 ps over) and
2.1 ps of clock slew at TT away from SIGNOFF PASS.
