K2: the kit update's ECO on the engine of run E6c
=================================================

The kit update's ECO stage of commit f6b62d2 (``make field_engine-kit-views``, K1's kit
scripts with the ECO procedures of that commit) ran on the routed database of run E6c, the
engine's signed-off release, with 4 threads, from 11:37 to 13:44.
It started the detailed route and was stopped after the router's 41st iteration, still
with one violation, so it produced no GDS, no views, no change check and no sign-off.

``make kit-prepare`` passed as in K1 (capacitance x1.1 on M1 to M7 over 2,005 rule rows,
198 banned cells, 132 replacements each checked by its truth table).

.. list-table::
   :header-rows: 1

   * - Step (flow's timing, ps)
     - Setup WNS at SS (TNS)
     - Hold WNS at FF
     - K1 on E5b
   * - E6c's database under the new RC
     - -24.3 (-90.2)
     - +4.7
     - -55.0 at SS
   * - After the swaps
     - -66.0 (-165.0)
     - +2.3
     - -48.1
   * - After repair, before the reroute
     - +0.1 (0)
     - +5.5
     - +0.2

The base held 4,258 banned instances. 3,476 were swapped in place, and 782 rebuilt from
753 new cells and 36 spares. With 14,619 unchanged cells held, repair sized and buffered to
0 ps, not to the 25 ps margin, and 4 drivers stayed over 320 ps. 5,061 cells were new,
swapped, resized or moved, 9,177 nets changed, and the wires of 11,136 nets were removed
for the detailed route::

    kit: 3476 swapped in place, 782 rebuilt with 753 added cells and 36 spares
    kit: 5061 cells new, swapped, resized or moved; 9177 nets to route again
    [INFO DRT-0199]   Number of violations = 9499.   (0th iteration)
    [INFO DRT-0199]   Number of violations = 86.     (6th)
    [INFO DRT-0199]   Number of violations = 1.      (from about the 9th to the 41st)

Not run or not read: the marker that the router could not clear, the routed timing, the
change check against the 5% limit, slew and drop after the reroute, the ECO build's
sign-off, and the top's ECO on its views. The setup margin is not kept, as in K1, and
rebuffering is still limited by RSZ-0074 (K1's record).
