T14: the top rebuilt with feed stripes fitted at the floorplan and result registers led
=======================================================================================

Run T14 rebuilds the top from its floorplan on T12's synthesis (RTL of commit aa2318a) and on
E6c's views, with the flow of commit a635ed2, 8 threads a stage, and then runs its ECO and
final stage again with the ECO of commit 6593dcc. It answers two of T13's misses at their
causes:

- Routing (119 M4 markers) and drc (2 M4 bends) at the boxed SRAMs' feed stripes: T13's final
  stage grew the stripes over the channel rows' rail stacks after the route, beside wires that
  the router had laid. The stripes are now fitted to those stacks where they are drawn, at the
  floorplan (``acl_top_feed_boxed_srams``, ``flow/acl_top/stack_free.tcl``), and a row at the
  SRAM's edge stays flush with the edge, where T13's two bends stood. The final-stage clip is
  retired (``flow/retired/sram_feed_clip.tcl``; it ran at commits 5d2b322 to 3772be0).
  ``acl_top_check_feeds`` fails on T13's floorplan (360 faults: stripes within 24 nm of rail
  shapes that they do not cover) and passes on a probe that refitted T13's final database,
  where sign-off's drop script read ``VDD`` 1.95% and ``VSS`` 1.99%, as on T13.
- Flat timing at the top (-24.8 ps at ``res_rule[2]``): the result registers came 24 to 37 ps
  after the clk mean on T13, and flat timing's reference register, an engine's, about 50 ps
  earlier than sign-off's. The tree stage now aims the result registers' units 40 ps ahead of
  the mean (``ACL_TOP_RESULT_CLOCK_LEAD``).

The third open item of T13, slew on held ``pkt_in`` port wires, was read on T13's database and
not changed: the detour is already in the global route's guides (``pkt_in[134]``: 79 um of M6
for the 85 um east-west run, 209 um of M7 for 53 um north), taken while the router cleared
horizontal overflow over the engine (220 cells at x under 110 um in its fifth report), and no
repair or incremental route touches these held nets afterwards. Slew follows routed length
(correlation 0.92 over the 576 port buffers, 0.80 with straight distance).

Floorplan to route
------------------

Stage times at 8 threads: floorplan 2 min, placement 7, tree 8, global route 29, detailed
route 24, ECO 20 to 22, final stage 4. At the floorplan::

    acl_top_feed_boxed_srams: 2 SRAMs, 143 M4 pin stripes carried over the channel's straps with 72 vias and 320 joining stacks, 77 pin rows left on the SRAMs' own grid

At the tree stage::

    after_cts: 9 units of the result registers aimed 40 ps ahead of the mean
    after_cts: gates balanced with 6 taps and +48 trim buffers, worst -18.7 ps on the mean
    after_cts: leaves balanced with 10 taps and +267 trim buffers, worst -51.7 ps on the mean

Global route ended with no overflow; after its balance and repair::

    5_grt: slow        -27.3      -62.7      -11.3      -24.6
    5_grt: fast        131.5        0.0       -8.9     -154.5

The detailed route went 11,759, 2,259, 1,587, 59, 7, 5, 5 and 0 violations.

First ECO and its sign-off
--------------------------

The ECO of commit a635ed2 delayed the channel ends with 9 buffers, sized 35 drivers for slew
and changed 737 cells; its route ended clean and needed no mending route. Sign-off
(``signoff run signoff/acl_top.toml -j 10 --record``, signoff 1.6d)::

    SIGNOFF FAIL acl_top (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: lvs, electrical

Routing and drc failed only because their pending rows no longer matched anything (both
clean). Setup missed by 14.0 ps at SS on one endpoint, ``pkt_in[93]`` to
``u_through_bus.stage_one[93]``, through two ``HB4xp67`` cells that the ECO's hold repair had
put there (hold slack 90.3 ps at FF); port skew failed at 54.9 ps, 46 result registers up to
54.9 ps ahead of the mean. Drop read ``VDD`` 1.97% and ``VSS`` 1.99%.

Second ECO
----------

Commit 6593dcc balances the result registers' leaf buffers on the extraction, to 20 ps ahead
of the mean, and steps down delay cells on paths under the setup margin before the repairs.
Its run (same routed database)::

    eco: 9 buffers delay the channel ends on the extraction
    eco: 10 buffers delay the result registers' leaf buffers on the extraction
    eco: 17 endpoints under the setup margin, 0 delay-cell steps down, 17 endpoints left under it
    eco: 747 cells new, resized or moved

The step found no delay cell to step down: the path's cells come from the same session's hold
repair. The route went 2,461, 178, 86, 7, 7 and 0. The flow's slacks (ps)::

    5_eco_after   slow        -17.7      -17.7        8.5        0.0
    5_eco_after   fast        151.2        0.0        1.5        0.0
    6_final       slow        -20.9      -20.9       19.3        0.0
    6_final       fast        167.0        0.0        4.7        0.0

with 23,525 standard cells. A probe of a session of its own after the ECO's extraction, which
stepped the delay cells down on the four endpoints that missed setup there, brought them from
-31.3 to -9.2 ps in its own timing with hold at the margin, and took 17 minutes for its route
of six nets; it was not adopted.

Sign-off
--------

``signoff run signoff/acl_top.toml -j 10 --record`` (signoff 1.6d, about 27 minutes) on the second
ECO's build; it supersedes the first in ``runs/signoff.csv``::

    SIGNOFF FAIL acl_top (not signed off): 26 passed; failed: slack; open: lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - T14
     - T13
   * - setup, hold
     - setup -18.5 ps at SS on 1 of 9,700 endpoints (``pkt_in[93]`` to ``stage_one[93]``),
       hold +4.7 ps
     - +11.3 ps and +0.5 ps
   * - port skew, clock slew
     - pass; in the clock report the 1,385 port registers within 34.8 ps of the mean at SS,
       the result registers -22.6 to -4.2 ps
     - pass, within 42.8 ps
   * - IR drop
     - ``VDD`` 1.97%, ``VSS`` 1.99%: pass
     - 1.95% and 1.99%
   * - slew, SS
     - 4 pins, worst 338.9 ps (``input208/A``, the ``pkt_in[140]`` port buffer), then
       ``input184/A`` (``pkt_in[119]``, 322.9 ps) and two clock-gate enables (322.3 and
       321.2 ps)
     - 3 pins, worst 387.1 ps
   * - routing, drc
     - pass (the deck on 308 of the die's 1,540 windows, as sign-off draws them)
     - 119 router markers and 2 M4 bends at the feed stripes
   * - gatesim, equivalence, RTL, power, LVS shorts
     - pass (317.52 mW with the engines, estimate)
     - pass (317.53 mW)
   * - LVS wells (``tool:``)
     - 2,884, tried again with signoff 1.6d
     - 2,884

Our checks on the same folders: the clock report passes at both corners (engines -36.9 to
-1.3 ps on the mean at SS, ``axi_clk`` -9.2 ps). Flat timing passes the fast corner and fails
at SS: setup -41.7 ps across (``u_src_port``'s chain to ``scan_out[27]``), -5.7 ps at the top
(``u_action_path.u_result.value[79]`` to ``res_rule[7]``, 2 endpoints; T13: -24.8 ps), hold
-11.1 ps at the top (``scan_in[1]`` to ``u_through_bus.stage_one[553]``, 20 endpoints).
Scan shift through all 42 chains (``make scan-shift-acl_top``, 645 cycles at 100 MHz, longest
chain 445 flops), the four-state run (``make fourstate-final``) and the n-well check (``make
wells-check``: 4,321 islands of the flattened GDS, each tapped) pass on T14's final netlist and
GDS.

What the run settled
--------------------

- Fitted at the floorplan, the feed stripes route and pass drc, and the drop stays at T13's.
- Led on the mean, the result registers take flat timing at the top from -24.8 to -5.7 ps;
  the lead is trimmed on the extraction, since 40 ps at the tree stage came out up to
  54.9 ps once extracted.
- Open: setup at ``pkt_in[93]``, where the ECO's hold repair sizes delay cells on nets
  without parasitics; slew on held ``pkt_in`` port wires that the first global route
  detours.
