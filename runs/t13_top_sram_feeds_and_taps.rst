T13: the top rebuilt with fed SRAMs in the stack-free box, clean SRAM taps and chain ends at their pins
========================================================================================================

Run T13 rebuilds the top from its floorplan on T12's synthesis (RTL of commit aa2318a) and on
E6c's views, with the flow of commits 3ce0e55 to 29f8eec, 12 threads a stage. It answers
T12's four regressions at their causes, as T12's sign-off and probes on its database found
them:

- ``VDD`` dropped 3.26% at ``u_action_path.g_bank[1].u_sram``: both action SRAMs lie in the
  box at the column's east entry where the M5-to-M8 stacks are left out, and their M4 pin
  stripes hang on M5 straps fed only from outside the box. The stacks cannot come back, since
  the east engines' vectors take 50 to 59 of the 62 M6 tracks in each 4 um of height there
  (T12's DEF, crossing x = 297 um). Each SRAM that the box covers now has its ``VDD`` and
  ``VSS`` pin stripes carried east over the channel's M5 straps within 7 um, which keep their
  stacks (``acl_top_feed_boxed_srams``, ``flow/acl_top/stack_free.tcl``). Probes of
  sign-off's own drop script on T12's database: 3.26% as signed off; M5 straps widened over
  the SRAMs 2.50% (0.48 um a side) and 2.37% (1.2 um); the stripes 1.92% on ``VDD`` (the SRAM
  1.31%) and 1.99% on ``VSS``.
- ``u_protocol_path.protocol_low[4]`` (+115.5 ps on the mean at SS) and ``hdr_valid``'s
  register ``valid[0]`` (+104.7 ps) sat on leaves 25 and 30, each behind five ``BUFx2`` trim
  buffers, and each action SRAM's clock driver hung on the net after the first trim, 35 um
  away: that trim took 85.8 ps at 126 ps of slew. The SRAM taps now skip nets between trims,
  and ``check_trim_loads`` stops the tree, global-route and ECO stages on any trim that drives
  more than one pin; on T12's final database it names the two trims.
- The slew misses were the port buffers of ``pkt_in[98]`` (467.7 ps, 161 um from its pin,
  routed over 313 um) and ``pkt_in[101]`` (325.2 ps, 153 um); no port buffer within 140 um
  of its pin came over 262 ps. A west input's port buffer now stops within 140 um of its pin,
  measured straight.
- Flat timing's -29.8 ps at the top was chain 2's last flop, ``u_through_bus.data_out[260]``
  in the channel's east end, 360 um and 343 ps of wire and repeaters from ``scan_out[2]``.
  Each chain now ends on its ungated flop nearest its ``scan_out`` pin, and a chain whose
  ungated flops all lie over 200 um away takes one from inside another chain on the same
  clock.

Placement, tree and routes
--------------------------

Global placement took 223 s. At the port buffers and chain ends::

    after_global_place: 689 west port buffers moved to their loads, 166 of them held within 140.0 um of their pins
    scan_ends: chain 2 ends on tag_delay\[67\]$_DFF_P_, 157.4 um from scan_out[2], in place of u_through_bus.data_out\[260\]$_DFF_P_
    scan_ends: chain 0 takes u_priority_encoder.group_index\[22\]$_DFF_P_ from chain 1 as its last flop, 107.2 um from scan_out[0], in place of u_through_bus.stage_one\[554\]$_DFF_P_ (327.1 um)
    scan_ends: chain 3 takes u_priority_encoder.group_index\[18\]$_DFF_P_ from chain 1 as its last flop, 119.2 um from scan_out[3], in place of u_through_bus.data_out\[445\]$_DFF_P_ (346.7 um)
    scan_ends: 3 chain ends moved onto the ungated clock within their chain, 5 chains end nearer their scan_out pin, 10 traded with another chain, 0 kept gated

The tree stage (329 s for its hook) balanced the leaves with 7 taps and 299 trims and found
every trim driving one pin. Global route took 1,290 s and ended with no overflow
(1,008,338 um); after its repair::

    5_grt: slow        -36.4      -69.2       -9.1      -19.7
    5_grt: fast        115.6        0.0       -8.4     -103.7

The detailed route took 988 s: 12,006, 1,960, 1,617, 116, 10, 8 and 0 violations.

ECO and final stage
-------------------

The ECO put 5 buffers before each channel end's driver on the extraction (the ends had stood
74.5 and 70.9 ps ahead of their targets; after: -2.9 and +0.8 ps), sized 49 drivers for
slew, added 16 delay cells for 8 hold endpoints, and changed 824 cells. Its route stopped on
a pin without access (DRT-1231) at ``u_through_bus.stage_one[390]``, took the wires of 715
nets around it, and stood at 122 markers from its fourth iteration on, to the sixth in the
first run and to the thirtieth in the second (both stopped the flow). Commit b945b65 takes
such markers up as the kit ECO does, in a session of its own: the first mending round took
the wires of 5,446 nets within 2 um of the markers and routed 11,962, 623, 417, 8 and 0.

Sign-off's first start (stopped) found one short, ``VDD`` to ``VSS`` on M4 at (308.03,
90.18) um, where a ``VDD`` feed stripe ran through the M4 of a ``VSS`` rail stack of the
channel's rows, drawn after the floorplan. A first clip (commit 29f8eec) ended each stripe
50 nm short of the other rail; its sign-off (recorded) passed every item but ``drc``, which
found 83 M4 bends (M4.AUX.3), 56 M4 spacings (M4.S.1) and 96 V4 spacings (V4.S.1-2-3) in
the deck's sampled windows, where stripes met stacks of their own rail. Kept 60 nm from
every stack, only 64 stripes survived and sign-off's drop script read ``VDD`` 2.71%. The
clip of commit 5d2b322 grows a stripe 48 nm over a stack of its own rail that it half
covers, so that it covers the stack whole, ends it 60 nm short of any other stack, drops
its via where such a stack joins it to the strap, and stops the stage if any rail shape is
left within 24 nm of a stripe that does not cover it (the same test finds 136 on the first
clip's database)::

    sram_feed_clip: 218 stripes, 131 changed, 76 taken out, 361 vias taken out

A probe of sign-off's drop script on it read ``VDD`` 1.99% and ``VSS`` 1.99% (the action
SRAMs 1.57% and 1.22%). The flow's slacks (ps)::

    5_eco_before  slow        -26.0      -58.4        8.9        0.0
    5_eco_before  fast        151.4        0.0      -18.6     -396.3
    5_eco_after   slow         16.4        0.0        5.2        0.0
    5_eco_after   fast        143.0        0.0       -2.1       -9.0
    6_final       slow          6.9        0.0       13.0        0.0
    6_final       fast        148.8        0.0        0.5        0.0

with 23,608 standard cells (T12: 23,953).

Sign-off
--------

``signoff run signoff/acl_top.toml -j 10 --record`` (signoff 1.6d, about 24 minutes; the
first clip's run, also recorded, is superseded by it)::

    SIGNOFF FAIL acl_top (not signed off): 25 passed; failed: routing, drc; open: lvs, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - T13
     - T12
   * - setup, hold
     - pass, +11.3 ps and +0.5 ps
     - +23.0 ps and +5.0 ps
   * - port skew, clock slew
     - pass; in the clock report every one of the 1,385 port registers within 42.8 ps of
       the mean at SS, the header registers -10.6 to +25.7 ps
     - 115.5 ps on two header registers
   * - IR drop
     - ``VDD`` 1.95% (the worst node at the east edge; the action SRAMs 1.57%), ``VSS``
       1.99%: pass
     - ``VDD`` 3.26% at ``g_bank[1]``
   * - slew, SS
     - 3 pins, worst 387.1 ps (``input201/A``, the ``pkt_in[134]`` port buffer, 139 um from
       its pin and routed over 308 um, 209 of them on M7)
     - 6 pins, worst 467.7 ps
   * - routing
     - 119 markers on M4 (115 Metal_Spacing, 2 Corner_Spacing, 2 Lef58SpacingEndOfLine),
       all between ``VDD`` feed stripes and signal wires at x 306 to 311 um
     - pass
   * - drc
     - 2 M4 bends (M4.AUX.3) at (305.86, 129.82) and (305.86, 141.84) um, at the SRAMs'
       inner edges
     - pass
   * - gatesim, equivalence, RTL, power, LVS shorts
     - pass (317.53 mW with the engines, estimate)
     - pass (317.45 mW)
   * - LVS wells (``tool:``)
     - 2,884
     - 2,884

The routing markers and the bends are the clip's own: it grew stripes 48 nm over rail stacks
on the routed database, beside wires that the router had laid at the stripes' old edges. The
rail stacks stand at the floorplan already, so the stripes are to be fitted to them there,
before the route.

Our checks on the same folders: the clock report passes at both corners (engines -42.1 to
-6.6 ps on the mean at SS, ``axi_clk`` -15.1 ps). Flat timing passes the fast corner and
fails at SS: setup -49.8 ps across (``u_src_port``'s chain to ``scan_out[27]``), -24.8 ps at
the top (``u_action_path.u_result.value[74]`` to ``res_rule[2]``; the result registers come
24 to 37 ps after the mean, and the flat reference register is an engine's, on no common
clock path but the port), hold -16.9 ps at the top (``pkt_in[129]``). Scan shift through all
42 chains (``make scan-shift-acl_top``, 645 cycles at 100 MHz, the top's chains as
``scan_ends.tcl`` left them) and the four-state run (``make fourstate-final``) pass on T13's
final netlist.

What the run settled
--------------------

- Carried over the channel's straps, the boxed SRAMs' pins meet the drop share with the
  stacks left out where the vectors enter; the stripes must be fitted to the rows' rail
  stacks before the route.
- With no SRAM clock between trim buffers, every port register lies within the window.
- A chain end near its pin removes the long ``scan_out`` path; the flat-timing misses that
  remain are the result registers' and the engines' chains.
- The kit update's ECO was not run on T13: commit b945b65 changed the mending script that
  the engine's kit ECO runs too, so ``make acl_top-kit-check`` started the engine's kit ECO
  again, and that run was stopped.
