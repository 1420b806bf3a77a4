T3: top to GDS
==============

Run T3 takes the top from synthesis to GDS with the flow of this landing, against the
engine views of ECO trial E4b (``build/field_engine/views`` copied aside, so that the
top's stage keys held while the engine was rerun). Its final stage merges the GDS of E4c,
and its sign-off run reads E4c's views. E4b and E4c share the clock tree edits and the
LEF, and differ in the engine's data paths (E4b's worst engine output path read -300.1
ps, E4c's -381.0 ps), so the top's repairs up to route saw other engine output timing than
sign-off does. The top's ECO stage was not run: the
final stage started from the routed database (``ACL_TOP_SKIP_ECO=1``).

Changes from T2
---------------

- The flow's constraints carry sign-off's 320 ps slew limit, which repair at placement
  met with about 3,800 more buffers (21,874 cells after placement, 18,972 in T1).
- Global route repairs setup only. With hold in the repair as well, it had spent 409
  buffers on 675 through-bus input endpoints in 700 passes and gained 3 ps: those
  registers are clocked up to 70 ps after the register mean once the tree's wires are
  estimated from the global route. The stage was stopped and run again without it.
- The spares' supply pins are joined in the final stage (``flow/common/spare_supplies.tcl``).

Figures
-------

The flow's final report, extracted and read back once per corner, with the flow's
constraints (``scan_en`` free)::

    6_final: standard cells 24886, 3918 um2
    6_final: slow       -166.7     -580.3      -85.0   -15599.7
    6_final: fast        127.1        0.0     -115.1   -28623.4
    6_clocks: slow: clk register mean 704.8 ps, axi_clk register mean 669.4 ps (-35.4)
    6_clocks:   u_dst_addr    pin 240.8 ps, insertion 432.8 ps, registers -31.2 ps on the mean
    6_clocks:   u_src_port    pin 268.9 ps, insertion 432.8 ps, registers  -3.2 ps on the mean

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Time (s)
   * - after the tree
     - -145.4 (engine outputs of E4b)
     - +5.7 / +5.0
     - 680 (tree script and repair)
   * - global route, before repair
     - -143.3
     - -57.6 / -93.0
     - 326 (hook with repair)
   * - detailed route
     - not read
     - not read
     - 3,961, 0 violations after the last pass
   * - final
     - -166.7
     - -85.0 / -115.1
     - about 660

Sign-off
--------

The whole sign-off run of the top, with ``--record``, on T3's final database and E4c's
engine (views and GDS)::

    FAIL  structure    undriven: hold12903.A, hold13155.A, scan_in_0_buffer.A and 7 more;
                       drivers: scan_in[0] to scan_in[9]
    FAIL  electrical   slew/func/SS: 237 pins over; worst input324/A 0.5613 ns
    FAIL  slack        setup/func/SS: -0.26558 ns, u_src_port/vector[159] to g_match[1].u_word.value[31]
                       hold/func/FF: -0.11155 ns, pkt_in[40] to u_through_bus.stage_one[40]; 610 of 9733
    FAIL  clocks       port_skew/func/SS/clk: 0.12581 ns, u_action_path.res_valid at 0.8306, mean 0.7048
                       slew/func/TT: 268.98 ps, u_protocol_path.g_word[0].u_word.value[121]/CLK
    FAIL  ir           drop/VDD: 2.5704 %, 18 mV at u_dst_addr; drop/VSS: 2.6611 %, 18.6 mV at u_src_port
    FAIL  lvs          wells: 2788 n-wells reach no tap
    FAIL  levels       field_engine: build/signoff/field_engine/report.json says FAIL
    PASS  drc          3 of 3 items passed, 2890 s
    SIGNOFF FAIL acl_top (not signed off): 22 passed; failed: structure, ir, lvs, slack,
                 clocks, electrical, levels

The run took 53 minutes, most of it in the DRC deck. Power at the workload is 313.1 mW
(estimate, the fakerams' power is what their Liberty gives).

The structure failure is a flow fault found by this run. The place stage had moved each
scan port to a new net and left the chain on the net that carries the port's name, so
the written netlist joins the port to its own buffer's output. Gate-level runs and the
equivalence check passed on the same run; both hold scan_en low. The place stage now renames the chain's net; T3 predates that. The
constant AXI response bits and the unread address bits 1:0, also reported under
structure, are now listed as allowed in ``signoff/acl_top.toml`` with their reason.

Own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through the top and the four engines
     - pass, 42 chains, longest 445 flops, 645 cycles
   * - Four-state run of the final netlists
     - pass
   * - Vt mix
     - pass, SLVT 0.0% of 24,928 top cells
   * - Floorplan targets
     - pass
   * - False-path proof
     - pass, every engine's ``scan_en`` pin comes from the port through buffers only
   * - Flat timing
     - fails: setup at SS -259.6 ps across the boundary, -210.6 ps inside an engine, -39.5
       ps at the top; hold at FF -125.5 ps at the top, -27.2 ps across, -6.3 ps inside an
       engine; 2,496 drivers unannotated (the scan-port nets)
   * - Clock report
     - fails: ``u_action_path.res_valid`` 125.8 ps after the clk register mean (704.8 ps
       at SS); engines' registers 6.6 to 34.7 ps ahead of it, ``axi_clk`` 35.4 ps ahead
