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
