E4: engine ECO for the sign-off misses of run E3
================================================

Run E4 reruns only the engine's ECO stage (``flow/field_engine/eco.tcl`` and
``eco_edits.tcl``) on the routed database of run E3, to clear the misses of E3's sign-off
run: setup at SS, port-register skew, slew, the spare cells' supply pins, the unbuffered
``scan_out[7]`` and the router markers. Synthesis, placement, tree, global and detailed
route are E3's. Slacks are from the stage's own report, on its extraction written and read
back as SPEF, both corners in one session, with the flow's constraints.

Causes and fixes
----------------

- The ECO session sets no dont-use list of its own, unlike the flow's steps. The third
  ECO of run E3 had repaired slew with ``HB1xp67`` delay cells as repeaters (874 ps of slew
  at ``output381``, setup -298 ps). The stage now calls ``set_dont_use`` first.
- The engine's constraints give no transition limit, and the cells' limits bind only
  their outputs, so 641 input pins stayed over sign-off's 320 ps. The worst were four
  ``INVx2`` that each drive 133 AND gates in a rule word (825 ps at their inputs). The ECO
  sets the limit.
- The tree builder clocks the free port registers (stage tokens, intervals, configuration)
  up to 106 ps before the registers' mean and the vector registers of rule word 0 up to 67
  ps after it. The ECO puts a line of ``BUFx2`` at each early port register's clock pin
  until it is within 15 ps of the mean (411 buffers), and moves each port register more
  than 40 ps late to the input of its leaf buffer (120 registers).
- The spares are made after the flow's global connection; ``global_connect`` now runs in
  the ECO. The chain ending at ``scan_out[7]`` gets a port buffer, and ``test_mode`` an
  input buffer, since its 14 loads stayed over the slew limit.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS / FF after the reroute (ps)
     - Hold SS / FF (ps)
     - Result
   * - E4a
     - clock balance, ``repair_design`` for slew
     - stopped
     - stopped
     - The balance procedure released ``test_mode`` from the case analysis that the
       flow's constraints hold it at, and setup repair stopped at -425.9 ps on
       ``test_mode`` paths. The procedure now releases only what it held.
   * - E4b
     - as E4a, fixed
     - -300.1 / -93.0
     - +11.6 / -7.5
     - ``repair_design`` put repeaters on the long nets from the rule words to the
       vector outputs. Their new nets carry no parasitics in a session that read SPEF,
       so it chose ``BUFx2`` for 59 fF. Port skew came to -25.6 / +30.3 ps around the
       port registers' mean.
   * - E4c
     - slew by driver size (121 drivers), no ``repair_design``
     - -360.7 / -183.0
     - +12.3 / -6.9
     - The new global route put the same nets on M2 and M3 (16.1 kohm and 74 fF for
       ``word1_logic_channel_90``, 707 ps of wire). The first route had placed them
       higher and repaired them at global route.
   * - E4d
     - as E4c, with the global route stage's repair run again on the new global route
     - stopped
     - stopped
     - On the new global route setup read -541.1 ps (SS) and hold -78.3 ps (FF) before
       the repair, and ``repair_design`` then stopped with RSZ-0074 (no global route
       tree for a net whose wires had been destroyed). The stage was put back to E4c.

E4c is the engine's database for this pass: its final stage, views and sign-off run are
from it, and the committed ECO stage is the one that made it. Its reroute leaves setup far
from met, on the vector outputs and the read-data select that take the rule words' long
nets. The next ECO should keep the routed wires of untouched nets, or run the global route
stage's repair before any reroute; neither has been tried on this database.

Sign-off on E4c
---------------

The final stage was run again once it joined the spare cells' supply pins (148 gate
spares, 296 pins, left on no net by ``global_connect``, which passes over dont_touch
cells). The whole sign-off run on that database, with ``--record``, gave::

    SIGNOFF FAIL field_engine (not signed off): 24 passed; failed: ir; open: slack, electrical
    FAIL  ir           drop/VDD: 0.89143 % (at most 0.8), 6.24 mV at delaybuf_16_clk (63.18, 63.45)
    OPEN  slack        output_setup/func/SS: -0.38104 ns, g_word[1].u_rule_word/u_vector.value[31] to vector[159]
    OPEN  electrical   slew/func/SS: 355 pins over; worst output202/A 1.484 ns (at most 0.32)

Against E3's sign-off run, port skew (96.5 ps), the router and DRC markers, the GDS's
missing wires, the unbuffered ``scan_out[7]`` and the spares' supply pins all pass now.
The drop could not be computed on E3. Own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make scan-shift-field_engine``)
     - pass, 8 chains, longest 445 flops, 645 cycles
   * - Vt mix (``scripts/vt_mix.py``)
     - pass, SLVT 16.1% of 17,953 cells
   * - False-path proof, engine part
     - pass, 8 scan inputs reach only SI pins of scan flops whose SE comes from ``scan_en``
   * - SRAM clock report (``make field_engine-final-clock-report``, SS)
     - register mean 441.0 ps; rule SRAMs 55.8 to 83.9 ps ahead of it, slew up to 49.6 ps;
       945 hold cells
