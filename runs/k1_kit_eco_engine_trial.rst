K1: first run of the kit update's ECO, on the engine of run E5b
================================================================

The kit update's ECO stage (``make field_engine-kit-eco``) ran once end to end on a copy of
run E5b's final database, with 4 threads, in 6,969 s. E5b has no ``5_route.sdc``, so its
``6_final.sdc`` stood in. Its sign-off ran with ``signoff/field_engine_eco.toml`` (the same
locked limits, extraction rules scaled by ``make kit-prepare``, and E5b's database as the
``[frozen]`` start). The engine's next release replaces E5b, so the run is a trial of the
scripts: its sign-off was not recorded, and the top's ECO has not run on its views.

The kit update
--------------

``make kit-prepare`` writes the flow's layer RC and the sign-off extraction rules with 10%
more capacitance on M1 to M7 and resistance unchanged, and stops on a rules file that lacks
one of those layers (``make kit-rc-cases``). Some entries of ``build/kit_update/rc_table.txt``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow capacitance, fF per um, before
     - After
     - Rules, coupling over substrate at the first spacing, before
     - After
   * - M2
     - 0.184542
     - 0.202996
     - 9.61991e-05 (0.018 um)
     - 1.05819e-04
   * - M4
     - 0.189434
     - 0.208377
     - 4.97431e-05 (0.072 um)
     - 5.47174e-05
   * - M7
     - 0.147030
     - 0.161733
     - 6.19635e-05 (0.072 um)
     - 6.81599e-05

``scripts/kit_update/kit_mapping.py`` maps each banned cell that has an allowed equivalent
and checks each replacement's function against the original by truth table. It maps 132 of
the 198 banned cells. The other 66 (gates of seven to nine inputs and ``DFFASRHQNx1``) occur
in neither design.

Changes
-------

``make field_engine-kit-check`` passes: no banned instance remains, and 900 of 18,001
standard cells (5.0%, the limit) changed beyond the 4,328 swaps.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Swapped in place (``SDFHx1`` to ``SDFHx2``)
     - 3,546
   * - Rebuilt from allowed gates (36 using spare cells inside)
     - 782
   * - Added beyond the swaps (753 inner cells, 128 hold buffers)
     - 881
   * - Resized
     - 19
   * - Removed
     - 0

Sign-off's ``frozen`` check passes, with 126 cells moved and 16,228 nets routed again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Engine, sign-off
     - E5b
     - After the ECO
   * - Setup at SS
     - -33.2 ps (5 endpoints)
     - -44.2 ps (10 endpoints), ``stage2_node_select[7]`` to the leaf SRAM's ``addr_in[0]``
       through two rebuilt ``OA211`` cells
   * - Output setup at SS
     - -24.7 ps
     - -1.3 ps (``vector[29]``)
   * - Hold at FF
     - -6.5 ps (10 endpoints)
     - +1.4 ps, met at every corner
   * - Slew at SS
     - 314 pins over, worst 0.624 ns
     - 384 pins over, worst 0.626 ns
   * - Static drop
     - 0.854% on ``VDD``
     - 0.896% on ``VDD``, 0.801% on ``VSS``
   * - Wire capacitance at SS
     - 65.73 pF
     - 72.43 pF

Sign-off gave FAIL with 25 checks passing (``frozen``, ``equiv``, ``rtl``, ``drc``, ``lvs``,
``routing`` and ``gatesim`` among them), and failing on ``ir``, ``slack``, ``electrical``
and ``record`` (no row in ``runs/signoff.csv``).

What went wrong on the way
--------------------------

- Setup was repaired by sizing, pin swaps and Vt swaps only. Rebuffering stopped with
  RSZ-0074 here as in the top's ECO of run T4. On a copy of T4's routed top the cause was
  narrowed: on a routed database ``repair_timing`` builds a rebuffered net's tree from the
  global route whatever the parasitics source, and on some nets that route misses a load
  (``u_through_bus.data_out[298]`` reaches its far scan input only through M2 guides). Nets
  that no repair had touched failed too, and no change of the incremental router's state
  mended it.
- The 25 ps setup margin was not kept: with it, repair could size only cells already
  counted as swaps, and a second pass to zero slack used the rest of the 5% for sizing and
  hold buffers.
- Keeping the wiring of unchanged nets left the router with 274,644 violations at 30% of
  its first pass (E5b's whole reroute: 2,309 there), because the kept wires cross the sites
  that the wider flops now take. The stage removes every signal wire and keeps the guides.
- The ECO session read setup at +0.2 ps before the reroute and -44.2 ps after it.

The top's ECO script ran once as a trial on T4b's database against E5b's views: under the
new RC the base read -92.7 ps of setup and -14.5 ps of hold, and +6.5 and +3.2 ps after
repair, with 843 of 24,449 cells changed (3.45%). It was stopped in the router's second pass.

Rebuffering probes
------------------

A series of probes on copies of K1's input (E5b's base) traced RSZ-0074 further.
``repair_timing`` sets its parasitics source to the detailed route whenever the design
reads as routed, and rebuffering then builds each net's tree from the global router's
routes, which are loaded from the guides, whatever ``estimate_parasitics`` was told. A net
whose route misses a load's gcell stops the repair (RSZ-0074) or is skipped (RSZ-0075).
With every signal wire and guide removed, ``design_is_routed`` reads 0, the repair builds
Steiner trees, and no RSZ-0074 occurred.

.. list-table::
   :header-rows: 1

   * - Probe (on E5b's base, 2 threads)
     - Result
   * - K1's order, no cells held
     - RSZ-0074 on ``net8768`` (route to 1 of 5 pins) at -18.2 ps
   * - Wires and guides removed, placement estimates on the kit's RC, cells held
     - no RSZ-0074; rebuffering cannot disconnect loads of held cells (ODB-0370)
   * - The same with the repair to the 25 ps margin, hold left out
     - +24.8 ps at 788 counted changes (4.38%)
   * - The whole stage so ordered, then a global route of the whole block and the detailed route
     - repair +25.0 ps at 900 changes; after the reroute -73.6 ps at SS (TNS -625.9) and -27.3 ps
       of hold at FF, against K1's -44.2 and -4.3 ps

The full probe took 11,261 s. The global route of the whole block gave about 2,500 more nets
new guides than K1's incremental route, and the guides of a net whose pin moved are not
restored, so some long nets went from M4 and M5 to M2 and M3 (``net8746``: M4 13 and M5 3
guide boxes before, M4 2 after; its buffer's delay rose from 56.5 to 100.9 ps), as in runs
E4c and E6a. The probes' scripts are not in the flow, since their routed result is worse
than K1's. Not tried: a reach of a few um for the engine's kept guides, or restoring every
first guide before an incremental route.
