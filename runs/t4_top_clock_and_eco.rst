T4: top with the reworked clock script and its first ECO
========================================================

Run T4 takes the top from synthesis to GDS again, to carry the place stage's scan-port fix,
the reworked clock script and the ECO stage. It ran in a worktree of its own, so that edits
on main did not move its stage keys, with 8 threads a stage, and against the engine views of
run E4c (copied aside). Its final stage merges the GDS of E5b, and its sign-off run reads
E5b's views. E4c and E5b share the LEF and the clock tree, and differ in the engine's output
paths: E4c's ``vector[159]`` left the engine 1,342 ps after the clock, which is the top's
worst setup path up to route (-173 ps). The flow is that of commit 78804b7 up to route, and
the ECO that of the landing that added this record.

Clock tree
----------

The tree builder ends each branch in one net to all its leaf buffers, up to 90 um long, so
the through-bus first stage at the column's west edge came 90 ps late and ``res_valid``,
behind a repaired branch out to x = 400 um, 129 ps late (T3). After the tree the script now
splits register nets over 50 ps of slew into groups of 20 um behind buffers, and moves each
clock gate and leaf buffer to an earlier trunk net or trims it with ``BUFx2`` towards the
clk mean. In T4 this took 27 split buffers, 52 gate taps with 22 trims (worst gate +25.6 ps
on the mean) and 93 leaf taps with 399 trims (worst leaf +65.6 ps), in 707 s.

::

    4_clocks: slow: clk register mean 640.7 ps, axi_clk register mean 639.6 ps (-1.1)
    4_clocks:   u_dst_port   pin 205.1 ps, insertion 429.1 ps, registers  -6.5 ps on the mean
    4_clocks:   u_protocol_path.g_bank[1] SRAM pin 602.4 ps, -38.3 ps on the mean
    4_cts: slow       -173.8     -173.8       13.7        0.0
    4_cts: fast         59.7        0.0        5.1        0.0

A ``BUFx2`` trim is slower at SS than the tree is, so leaves balanced at SS drift at FF:
after global route the worst hold paths were register to register in ``tag_delay`` (-57.8
ps at FF), where T3's were the through-bus inputs (-93.0 ps).

ECO
---

The top's ECO stage ran for the first time here and stopped twice before it reached the
router:

- ``eco_repair_slew`` put a buffer at each input port still over the limit. The through-bus
  inputs enter over the engines, where there is no row, and ``insert_buffer`` stopped with
  RSZ-3003 on ``pkt_in[108]``. The top's ECO now buffers no port.
- ``repair_timing -setup`` stopped with RSZ-0074 (no tree from the global route) on nets of
  drivers that the slew repair had sized up, first on the read extraction and then on
  placement parasitics. Its rebuffering builds that tree, so the top's setup repair now only
  sizes and swaps pins.

The third start repaired 708 hold endpoints with 946 buffers and changed 1,861 cells.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Time (min)
   * - synthesis and floorplan
     -
     -
     - 3.4
   * - placement
     - met with the 25 ps margin but one endpoint
     -
     - 15.4
   * - tree
     - -173.8, one endpoint (E4c's engine output)
     - +13.7 / +5.1
     - 13.5
   * - global route, after its repair
     - -173.3, then -19.0
     - -39.5 / -57.8
     - 12.7
   * - detailed route
     - -190.1 (ECO's extraction)
     - -115.3 / -86.9 (ECO's extraction, with 20 ps of input margin)
     - 71.7, 0 violations
   * - final from the routed database (T4a)
     - -190.1
     - -83.0 / -62.2
     - 11

Sign-off of T4a
---------------

The whole run on T4a's final database, with E5b's views::

    SIGNOFF FAIL acl_top (not signed off): 22 passed; failed: structure, clocks; open: ir, lvs, slack, electrical, levels
    FAIL  structure  pending/undriven, pending/drivers: nothing fails under the pending row: remove the row
    FAIL  clocks     pending/slew/*: nothing fails under the pending row: remove the row
                     port_skew/func/SS/clk: 0.11192 ns, u_protocol_path.protocol_low[12]; 115 of 1388 port registers over
    OPEN  slack      setup/func/SS: -0.047318 ns, protocol_low[15] to label_read[3]; 4 of 9700 endpoints
                     output_setup/func/SS: -0.093409 ns, u_through_bus.data_out[298] to pkt_out[298]; 5 of 741
                     hold/func/SS: -0.087679 ns, pkt_in[321] to u_through_bus.stage_one[321]; 116 of 9732
                     hold/func/FF: -0.064454 ns, pkt_in[307] to u_through_bus.stage_one[307]; 267 of 9732
    OPEN  electrical slew/func/SS: 450 pins over; worst input376/A 0.9017 ns
    OPEN  ir         drop/VDD 2.5671 %, drop/VSS 2.658 % (at most 2.2)
    OPEN  lvs        wells: 2784 n-wells reach no tap (pending as tool:)
    PASS  drc        3 of 3 items passed, 4139 s

Against T3, the scan-port naming (structure), the clock slew (269 ps on 305 pins then) and
the engines' vector outputs into ``g_match`` (-265.6 ps then) pass, hold on the through-bus
inputs is 64.5 ps short at FF on 267 endpoints instead of 111.6 ps on 610, and port skew is
111.9 ps instead of 125.8 ps. The three stale pending rows were removed after the run, and
``signoff run --only structure`` then passed. Mutant 108 was proved equivalent this time.

T4b: final from the ECO
-----------------------

The final stage run again from the ECO's database, with ``make acl_top-final`` as
committed. Its own report, on the flow's constraints and E4c's views::

    5_eco_after: slow       -198.5     -281.1        1.1        0.0
    5_eco_after: fast         42.1        0.0      -14.1     -128.7
    6_final: standard cells 24407, 3741 um2
    6_final: slow       -198.5     -376.8       20.1        0.0
    6_final: fast         45.9        0.0      -10.2      -39.1

``signoff run --only slack,clocks,electrical,structure`` on T4b's final database and GDS,
with E5b's views, in a folder of its own (not recorded; DRC, LVS, IR and the rest were not
run on T4b)::

    PASS  structure    7 of 7 items passed
    OPEN  slack        setup/func/SS: -0.026591 ns, hdr_data[10] to u_protocol_path.protocol_low[7]; 7 of 9700 endpoints
                       output_setup/func/SS: -0.042047 ns, u_through_bus.data_out[298] to pkt_out[298]; 1 of 741
                       hold/func/FF: -0.010193 ns, tag_delay[3] to u_protocol_path.protocol_low[11]/SI; 8 of 9732
    OPEN  electrical   slew/func/SS: 126 pins over; worst input376/A 0.9358 ns
    OPEN  clocks       port_skew/func/SS/clk: 0.11687 ns, u_protocol_path.protocol_low[12]; 115 of 1388 port registers over

The ECO's hold repair clears the through-bus inputs at every corner (T4a: -87.7 ps at SS on
116 endpoints), and the slew misses fall from 450 pins to 126. The through-bus inputs that
cross the engines keep their slew. A whole sign-off run of T4b, with DRC, is the next step;
it did not fit in this pass.
