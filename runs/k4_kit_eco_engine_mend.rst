K4: the kit update's ECO on E6c, with mending routes
====================================================

K4 runs ``make field_engine-kit-eco`` on E6c's routed database, as K3 did, with the
changes below. Up to the detailed route it repeats K3 exactly: 4,258 banned instances,
3,476 swapped in place and 782 rebuilt from 753 new cells and 36 spares, 5,061 cells new,
swapped, resized or moved, 9,177 changed nets and the wires of 11,136 nets removed.

The ECO now writes its placed and repaired database before the route
(``5_2_kit_placed.odb``), so that markers can be read against it.

The short, read on the placed database
--------------------------------------

K3's one marker lies inside ``g_word[2].u_rule_word/u_vector.value[65]``, an ``SDFHx2``
at (111.888, 40.770) um, mirrored (MX), between its ``D`` net and its ``SI`` net. The x1 cell
that it replaces has both pins on M2 (``D`` 0.284 to 0.436 um, ``SI`` 0.467 to 0.590 um along
the cell); the x2 cell has them on M1 only. A ``VSS`` and a ``VDD`` strap pair stands over
the cell (M5 at 112.239 to 112.359 and 112.431 to 112.551 um), with its M2-to-M5 via stacks
at both rails, so both pins lie between the stacks: ``D`` under the ``VSS`` stack and ``SI``
in the gap.

Of the 3,475 swapped ``SDFHx1_ASAP7_75t_L`` flops, 135 have both pins inside a strap's
span in the same way, and only this one failed, so the geometry alone does not predict it.
A probe that routed a 17 by 12 um window around the cell alone (all other cells and wires
removed) routed clean, as the base's cells and as the ECO placed them, so the fault needs
the whole block's routing to appear.

Reading K3's marker report also showed a fault of the mending step: the sources were read
as a Tcl list, which dropped the escapes of the names, so no named net was ever found, and
only the nets on cells within reach lost their wires. The sources are now split on blanks.

K4, first run: mirroring in the ECO's session
---------------------------------------------

A cell whose own two pins short is mirrored about its vertical axis in place (MX to R180,
R0 to MY), which moves its ``D`` and ``SI`` pins about 0.5 um along the cell and out of the
strap pair. K4's first run, with 8 threads, ended its first route of 20 iterations with
K3's marker, to the nanometre, mirrored the flop, and routed again in the same session.
The second route ended with the same short at the same place::

    kit: g_word\[2\].u_rule_word/u_vector.value\[65\]$_DFF_P_ (SDFHx2_ASAP7_75t_L) mirrored from MX to R180 for a short between its own pins
    kit: marker after route 1: Short on M2 at {112.3510 40.9140 112.4150 40.9320}, sources {... u_vector.data\[65\] net:net12151}

The pins had moved, the short had not, so the router did not take up the change in its
second run in the session. The run was stopped in its third route.

K4b: mending routes in sessions of their own
--------------------------------------------

The ECO now routes once (``kit_detailed_route``) and leaves the markers in its report. Up to
three mending rounds follow, each an OpenROAD session of its own (``flow/common/kit_mend.tcl``)
that reads the routed database, mirrors own-pin shorts in its first round, removes the wires
of the nets that each marker names and of the nets on cells within 2 um a round, routes
again, and writes the database. The stage fails if markers are left after the third round.
K4b runs with 6 threads beside the top's global route.

Its first route, the same as K3's and K4's, ended with the one short. The first mending
round, in a new session, mirrored the flop, removed the wires of 206 nets within 2 um, and
routed again: 1,231 violations after its first iteration, 252 after its second, none after
the iterations that followed. The stage then ran filler, the final report and the GDS, and
took 5,377 s in all (90 minutes on 6 threads, beside the top's global route)::

    kit: g_word\[2\].u_rule_word/u_vector.value\[65\]$_DFF_P_ (SDFHx2_ASAP7_75t_L) mirrored from MX to R180 for a short between its own pins
    kit: round 1: 1 markers, 206 nets within 2.0 um lose their wires
    kit: the route left no DRC markers

So the new session took up the mirrored cell where the second route of K4's session had
not. Whether the mirroring or the new session alone cleared the short was not tried apart.

The flow's figures (ps, the kit update's RC and extraction rules):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (TNS)
     - Hold WNS at FF
   * - E6c's database under the new RC
     - -24.3 (-90.2)
     - +4.7
   * - After the swaps
     - -66.0 (-165.0)
     - +2.3
   * - After repair, before the route
     - +0.1 (0)
     - +5.5
   * - After the route (first route's extraction)
     - -35.1 (-121.0)
     - +2.2

4,258 swaps, and beyond them 755 cells added, none removed and 12 resized: 767 of 18,989
standard cells (4.04%), with 128 moved. The route of every signal net, which the ECO needs
because wires kept from the base cross the sites that the x2 flops and new cells take (K1),
lost the 35 ps that the repair had won on the placement estimate.

Sign-off of K4b, not recorded
-----------------------------

``signoff run signoff/field_engine_eco.toml -j 4`` ran on K4b's build from 23:18. While it
ran, a ``make field_engine-kit-check`` started beside it found the kit stage's inputs
changed by the next commit (the repair below) and began the stage again, which removes the
variant's results first, so the run read K4b's database but found no GDS for ``drc`` and
``lvs``. Its figures are K4b's, but it is not a whole sign-off run and was not recorded::

    SIGNOFF FAIL field_engine_eco (not signed off): 23 passed; failed: ir, drc, lvs, slack, clocks; open: electrical, record
    ERROR drc    error run: files.gds: there is no file build/field_engine/work/results/asap7/field_engine/kit/6_final.gds
    FAIL  slack  setup/func/SS: -0.035008 ns, u_stage2_key.value[30]$_DFF_P_/QN to u_leaf_sram.u_macro/addr_in[0]; 11 of 8580 endpoints miss
    FAIL  clocks slew/func/TT: 62.091 ps (at most 60), g_word[0].u_rule_word/g_bank1.u_bank1.read_done$_DFF_P_/CLK; 2 of 3559 pins over
    OPEN  electrical slew/func/SS: 6 pins over; worst g_node[0].g_word[0].u_word.u_clock_gate.u_icg/ENA 0.3302 ns
    FAIL  ir     pending/drop/*: nothing fails under the pending row field_engine_eco:ir:drop/*: remove the row
    FAIL  slack  pending/output_setup/*: nothing fails under the pending row: remove the row
    PASS  frozen, equiv, structure, placement, grid, routing, crossings, gatesim, mutants and the rest

Sign-off's setup figure, -35.0 ps at SS, equals the flow's. The drop and the output setup
now pass, so their pending rows go. The banned-cell and change checks were not run on K4b.

K4c: repair on the routed database, a probe
-------------------------------------------

The setup that the route lost is repaired on the routed database's extraction in a new
step of the stage (``kit_extract.tcl``, ``kit_repair.tcl``): setup by sizing only the cells
that the ECO swapped, rebuilt or added (no change), then by sizing other cells within what is
left of the 5% limit, counted against the base's final DEF (``kit_base_cells.tcl``), then
hold buffers within the limit; only the nets whose pins changed are routed again, the other
wires kept, and markers go to mending rounds as after the ECO's route. K4c runs the step by
its own commands on a copy of K4b's mended routed database (flow variant ``kitc``), not the
stage around it.

The first try stopped on the base's final DEF, whose fill cells carry ``+ SOURCE DIST``
before their placement; the reader named the line and stopped, and now takes that field.
The second ran on K4b's database::

    5_kit_routed:          slow  -35.0  -128.5
    5_kit_routed_free:     slow  -30.8   -67.8    (sizing swapped, rebuilt and new cells only)
    kit_routed_sized: 4258 swaps; beyond them 755 added, 0 removed, 44 resized: 799 of 18989 standard cells (4.21%)
    5_kit_routed_repaired: slow   +2.3     0.0    (hold +5.2 at FF)
    kit_repair: 4258 swaps; beyond them 756 added, 0 removed, 44 resized: 800 of 18989 standard cells (4.21%); 141 moved
    kit: 177 nets changed by the repair lose their wires

Legalization passed, and the router then reported ``checkConnectivity break`` on unchanged
nets (``_00000_`` and on) and crashed (signal 11). That session had extracted the database
itself, and extraction drops the router's patches from the wires in memory, so the kept
wires no longer connected. Extraction now runs in a session of its own
(``kit_extract.tcl``), as in the base's ECO, and the repair reads its SPEF.

Two more tries ran on a copy taken after the variant had been emptied by the restarted
stage (see above), that is on E6c's own database (-24.3 ps, no swaps), so their figures,
and the legalization failure (DPL-0036) of the first of them, say nothing about the ECO
and changed nothing. K4b's routed database was lost with the variant, so the step has
not run with its own extraction, and the stage with it has not run from the start. The
kit stage in the flow now holds it; its next run is the test.
