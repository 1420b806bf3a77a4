K3: the kit update's ECO on the rebuilt E6c, with a capped router
==================================================================

K3 ran ``make field_engine-kit-eco`` with 4 threads on E6c's routed database as rebuilt on a
new machine (``e6_engine_rebuild.rst``), from 15:17. Its stage differs from K2's in one
place: the detailed route of the ECO (``kit_detailed_route`` in ``flow/common/kit_eco.tcl``)
ends after ``KIT_ROUTE_ITERATIONS`` (20) iterations, reads the router's markers, removes the
wires of the nets that each marker names and of every net on a cell within 2 um of it (4 um
in the next round), and routes again, up to three times. A line of the marker report that
it cannot read stops the stage; it was seen to stop on a report with a line of another kind.

Up to the reroute K3 repeated K2 exactly: 4,258 banned instances, 3,476 swapped in place
and 782 rebuilt from 753 new cells and 36 spares, setup -24.3 ps under the new RC, -66.0 ps
after the swaps and +0.1 ps after repair, hold +5.5 ps at FF, 767 of 18,989 standard cells
(4.04%) changed beyond the swaps, and the wires of 11,136 nets removed for the detailed
route.

The first route went from 9,499 violations to one by its 12th iteration and ended its 20th
with that one::

    kit: marker after route 0: Short on M2 at {112.3510 40.9140 112.4150 40.9320}, sources {net:g_word\[2\].u_rule_word/u_vector.data\[65\] net:net12151}
    kit: 1 markers left, 206 nets within 2.0 um lose their wires

The second route rose to 1,175 violations in its first iteration (the router takes the
whole block again, not only the cleared nets), fell to 2 by its 13th, and ended with two
markers at the same place between the same nets::

    kit: marker after route 1: Short on M2 at {112.3510 40.9140 112.4150 40.9320}, ...
    kit: marker after route 1: Short on M2 at {112.2880 40.9140 112.4150 40.9320}, ...
    kit: 2 markers left, 770 nets within 4.0 um lose their wires

The place lies inside ``g_word[2].u_rule_word/u_vector.value[65]``, which was an
``SDFHx1_ASAP7_75t_L`` at (111.888, 40.770) um, mirrored, in the base database and is one of
the swapped x1 flops. Read on the base: ``u_vector.data[65]`` is that flop's ``D`` net and
``net12151`` its ``SI`` net, so the short joins two input pins of the one swapped flop.
Clearing the wires around it does not move it, so the cause lies in how the router reaches
those two pins of the new master where it stands, not in the routing order. The ECO's
placement of the flop was not read. The third route, with 770 nets cleared, fell to 4
violations by its 17th iteration and ended with four markers::

    kit: marker after route 2: Short on M2 at {112.2880 40.9140 112.4150 40.9320}, sources {net:g_word\[2\].u_rule_word/u_vector.data\[65\] net:net12151}
    kit: marker after route 2: Short on M4 at {112.2470 39.9480 112.3510 39.9600}, sources {net:VSS net:word2_logic_channel_175_net}
    kit: marker after route 2: Short on M4 at {112.2470 41.0400 112.3510 41.0520}, sources {net:VSS net:word2_logic_channel_166_net}
    kit: 4 markers left, 1059 nets within 6.0 um lose their wires

Wider clearing made it worse, and K3 was stopped at 19:20 in its fourth route, so it has
no routed database, GDS, views, change check or sign-off. Each extra route cost about 80
minutes on 4 threads, since the router takes the whole block again.

Next: read the pin shapes and access points of the swapped flop at its place and
orientation, and move or flip it by a site before the route, instead of clearing wires.
