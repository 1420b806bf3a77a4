T12: the top rebuilt with the AXI reset fix, stack-free column entry and ends balanced on extraction
=====================================================================================================

Run T12 rebuilds the whole block on a new machine from the committed files: the engine
(``make field_engine-views``, E6c's flow, SIGNOFF PASS again with 29 checks), then the top
from synthesis with the flow of commits aa85a6c to 6b604e0, 12 threads a stage. The RTL
carries review row R23 (commit aa2318a): ``bvalid`` and ``rvalid`` are held low from the
first ``axi_clk`` edge that samples ``axi_rst_n`` low. The flow answers four of T11's
misses at their causes:

- The 34 routing markers at the column's east entry, where the east engines' vectors come
  in on M6 between the M6 pads of the M5-to-M8 stacks: the stacks are left out of a box
  18 um wide, from 44 um below to 30 um above mid-height, at the column's east edge
  (``flow/acl_top/stack_free.tcl``).
- The gated scan chain head at +92.6 ps: each gated chain end is swapped for an ungated
  flop (``flow/acl_top/scan_ends.tcl``).
- The channel ends 39 to 78 ps ahead of the mean at sign-off: the ECO balances them on the
  extraction, toward 17.5 ps before (west) and after (east) the mean.
- ``scan_out[27]`` 12.2 ps short: the engines aim 25 ps after the mean at global route
  instead of 40, and the ECO repairs the scan inputs' hold with the 20 ps allowance for the
  reference register.

Floorplan and placement
-----------------------

The first start, with the stacks' vias and pads both taken out after pdngen, stopped at
detailed placement on the unconnected pads (PSM-0069). The second, with the pads taken out
at the floorplan too, made the global placer diverge (GPL-0305, routability inflation
+163%, overflow stuck near 0.88 after 8,370 iterations). In the run kept, the vias (378,
126 stacks) go after the grid and the 126 pads before detailed placement; global
placement took 895 s.

Four of the ten chains have no ungated flop (the protocol labels and words), so their
ends were traded with other chains::

    scan_ends: chain 7 takes u_priority_encoder.group_index\[19\]$_DFF_P_ from chain 1 for its gated end u_protocol_path.g_word\[1\].u_word.value\[93\]$_SDFF_PN0_, 56.0 um away
    scan_ends: 3 chain ends moved onto the ungated clock within their chain, 8 traded with another chain, 0 kept gated

Tree, global route and detailed route
-------------------------------------

The tree stage (567 s) tapped the west end 3.8 ps and the east end 5.0 ps after their
targets, moved 49 leaves onto the end feeds and ended with ``after_cts: every register
keeps its clock source (4357 registers)``. Global route took 2,218 s, 13 congestion
iterations and 1,007,513 um; its balance added 6 buffers at the engines (+18.2 to +24.9 ps
on the mean at SS, against the 25 ps aim), 3 at the ends and 1 at ``axi_clk``. After
repair::

    5_grt: slow        -29.7      -76.1      -23.0     -724.0
    5_grt: fast        125.2        0.0       -6.3      -21.1

The setup misses are scan hops into the channel ends, which the flow times at 1 GHz. The
route stage took 1,192 s (T11: 3,598 s). Its violations by iteration: 11,612, 1,870,
1,488, 74, 9, 5, 5 and 0 after the eighth; T11 stood at 35 to 39 from the seventh to the
twentieth.

ECO and final stage
-------------------

On the routed database's extraction the ends stood 68.6 ps (west) and 75.6 ps (east)
ahead of their targets. Two rounds put 5 buffers in front of each end's driver::

    clock_rebalance: west 4 buffers in front of its clock driver, registers +3.1 ps on the target (was -54.3)
    clock_rebalance: east 4 buffers in front of its clock driver, registers -7.0 ps on the target (was -61.3)

The register mean moved from 699.0 to 726.7 ps at SS with them, so the engines went from
-12.8 to +13.8 ps on the mean to -40.5 to -13.9 ps, and ``axi_clk`` to -19.8 ps. A probe of
the same step on the global-route database had stopped on a floating-point exception in
the detailed placer (``Opendp::pointOffMacro``) until ``check_placement`` set it up
(commit 6b604e0). The hold repair found 645 endpoints, kept 218 buffers and left 4, which
took 10 delay cells. 907 cells were new, resized or moved and 1,682 nets routed again; the
ECO's route went 2,060, 162, 90, 10, 10 and 0. The ECO took 17 minutes and the final stage 4::

    5_eco_before  slow        -25.5     -101.4        0.3        0.0
    5_eco_before  fast        134.1        0.0      -33.4    -1769.7
    5_eco_after   slow         22.5        0.0        6.6        0.0
    5_eco_after   fast        153.8        0.0        3.8        0.0
    6_final       slow          7.9        0.0        6.6        0.0
    6_final       fast        178.3        0.0        5.0        0.0

with 23,953 standard cells (T11: 23,561).

Sign-off
--------

``signoff run signoff/acl_top.toml -j 10 --record`` (signoff 1.6d, T11's pending list;
1,351 s for drc)::

    SIGNOFF FAIL acl_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, routing, power, ir, drc, lvs, slack; open: clocks, electrical

Gatesim (22 runs), equivalence, the RTL comparison, routing, power, drc, LVS shorts and
slack fail only on T11's pending rows, under which nothing fails any more; those rows are
removed. The RTL comparison passes every item (compared with ``scan_en`` at 0; its list of
differing points, ``rtl/points.txt``, is empty), including every register's next state and
the engines' ``cfg_stage`` inputs, which T11's row had counted among the differences. T11's
sign-off folder went with the machine that held it, so the items that T11 failed were not
read. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - T12
     - T11
   * - setup, hold
     - pass, +23.0 ps and +5.0 ps
     - -12.2 ps (``scan_out[27]``), -15.8 ps
   * - routing, drc, LVS shorts
     - pass
     - 34 markers, M6.S.1 22, M6.AUX.3 6, 2 shorts
   * - gatesim, equivalence, RTL
     - pass
     - fail (five result registers on the ungated tree)
   * - port skew
     - 115.5 ps at SS on 2 of 1,382 port registers (``u_protocol_path.protocol_low[4]``
       and the ``hdr_valid`` register); ends and chain ends within 50 ps
     - 92.6 ps (a gated chain head), ends 39 to 78 ps ahead
   * - slew, SS
     - 6 pins, worst 467.7 ps (``input736/A``, the ``pkt_in[98]`` port buffer)
     - 46 pins, worst 398.2 ps
   * - IR drop
     - ``VDD`` 3.26% at ``u_action_path.g_bank[1].u_sram``; ``VSS`` 2.00%
     - not read
   * - power (estimate)
     - 317.45 mW with the engines
     - not read
   * - LVS wells (``tool:``)
     - 2,884
     - 2,696

The drop fault is the stack-free box's: both action SRAMs lie in it at the column's east
edge, and their M4 rails hang on the column's M5 straps, which there are fed only from the
stacks above and below. Outside the box ``VDD`` drops at most 1.92% (the ``VDD`` voltage
map, ``ir/VDD.voltage.csv``); ``g_bank[0]`` reads 1.23%. The box must leave the stacks over
the SRAMs. ``u_protocol_path.protocol_low[4]``, at the column's west edge, is clocked from
``clknet_leaf_25_clk_regs``, which the tree stage's leaf balance put behind five trim
buffers (``clkbuf_leaf_25_clk_regs_unit_trim_*``); the ``hdr_valid`` register was not
traced.

The clock report (``make clock-report``) at SS: register mean 727.9 ps; ``pkt_in``
-28.4 to -2.4 ps and ``pkt_out`` -3.0 to +29.5 ps on it; scan chain ends -11.6 to +43.8 ps;
``hdr_data`` -24.8 to +115.5 ps and ``hdr_valid`` +104.7 ps; engines -41.7, -41.6, -16.9
and -14.3 ps; ``axi_clk`` -21.0 ps. Flat timing (``make flat-timing``) passes the fast
corner and fails at SS: setup -41.8 ps across (``u_src_port``'s chain to ``scan_out[27]``),
-29.8 ps at the top (``data_out[260]`` to ``scan_out[2]``) and hold -17.5 ps at the top
(``pkt_in[131]``), all on ports whose budgets sign-off meets.

What the run settled
--------------------

- Without stacks at the column's east entry the top routes clean, in a third of T11's
  time, and drc and LVS shorts pass; the box costs the action SRAMs their drop.
- The ECO's balance on the extraction brings both channel ends inside the port-skew window.
- The AXI fix and the clock-source check leave every functional check passing.
- Open: the box around the SRAMs, the two late header registers, six slew pins (the held
  ``pkt_in`` port wires) and flat timing at SS.
