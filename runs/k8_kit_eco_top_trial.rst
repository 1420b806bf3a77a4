K8: the kit update's first ECO on a routed top (T11), stopped in its detailed route
===================================================================================

K8 ran ``make acl_top-kit-check ACL_TOP_KIT_THREADS=8 ACL_TOP_KIT_BASE=`` with the kit
stage of commit 849f41c on run T11's routed database (``5_route.odb``, after T11's ECO), timed
against the engine's kit ECO views of run K7. ``ACL_TOP_KIT_BASE`` was left empty so that
make did not rebuild T11 (a comment of ``route.mk`` had changed after T11). T11's final
netlist clocks five result registers from the ungated tree (``t11_top_grid_and_ends.rst``),
which no step of this ECO touches, so this run tries the stage's mechanics, not a build to
sign off. It was stopped in the seventh iteration of its detailed route, at 09:25, to end
the session's runs; it wrote no database, GDS or change-check report.

The stage
---------

Its steps, with the flow's slacks (ps) on the kit update's extraction rules (10% more
capacitance on M1 to M7)::

    5_kit_before:    slow -32.4 setup, hold +5.1; fast hold -4.3   (T11 under the new RC)
    kit: 264 banned library cells set dont_use
    kit: 4963 banned instances in the base
    kit: 4312 swapped in place, 651 rebuilt with 617 added cells and 37 spares
    5_kit_swapped:   slow -32.8, hold -4.6; fast hold -7.6
    kit: 0 free drivers sized up for slew; 62 drivers and 16 ports still over 320 ps
    kit_sized: 4963 swaps; beyond them 617 added, 0 removed, 23 resized: 640 of 23603 standard cells (2.71%); 327 moved
    5_kit_repaired:  slow -32.8, hold +5.6; fast hold +5.2
    kit_eco: 4963 swaps; beyond them 656 added, 0 removed, 23 resized: 679 of 23603 standard cells (2.88%); 333 moved
    kit: 5679 cells new, swapped, resized or moved; 11764 nets to route again
    kit: 11764 changed nets; wires of 15501 nets removed for the detailed route

The swaps: all 4,312 ``SDFHx1_ASAP7_75t_R`` scan flops to ``SDFHx2_ASAP7_75t_R`` in place,
and 651 three-high AOI, OAI, AO and OA cells rebuilt as pairs (270 ``OA211x2_ASAP7_75t_L`` and
210 ``OA211x2_ASAP7_75t_R`` as ``AND3x2`` and ``OR2x2``, 53 ``AO221x1_ASAP7_75t_L`` as two
``AO21x1``, and 18 other kinds). The setup repair (sizing and pin swaps) left one failing
path at SS: ``scan_in[3]`` to the scan input of ``data_out[280]``, which the flow's
constraints time at 1 GHz with ``scan_en`` free (the same endpoint as T11's own ECO). The
hold repair found 26 endpoints and ended at +5.2 ps. Beyond the swaps 679 cells were added
or resized (2.88%) and 333 moved; together 1,012 cells, 4.3% of 23,603, within the 5%
limit if moved cells count as the change check counts them (the check itself did not run).

The detailed route (at most 20 iterations, ``KIT_ROUTE_ITERATIONS``) had 11,763, 2,179,
1,752, 218, 77, 75 and 75 violations after its first seven iterations, at about 4 minutes
an iteration after the first. T11's own routed database has 37 markers at the column's via
stacks, so the stage's mending rounds would have started from at least those.

Open
----

- The top's kit ECO on a base that is functionally sound (T11 rebuilt with commit fc688f1's
  tree stage), with its route, mending rounds, change check and sign-off
  (``signoff/acl_top_eco.toml``).
- The route takes most of the stage: it reroutes 15,501 nets, since the 4,312 flop swaps
  and 651 rebuilt cells touch most of the top's signal nets.
- The slew of 62 drivers and 16 ports over 320 ps under the new RC is left by the stage's
  slew step, which sizes only swapped, rebuilt and new cells.
