T2: top on the routed engine's outline, through the clock tree
==============================================================

Run T2 took the RTL frozen at commit 6e72124 and the top's flow of the next landing
from synthesis through the clock tree, against views of the routed engine of run E3
(before its ECO, written with the engine's SPEF read back). All top figures rest on
those views and on the fakerams' typical-only views, so they are estimates.

The die was derived again from the engine's outline of run E3 (225.18 x 129.87 um)::

    engine outline            225.18 x 129.87 um
    top standard cells          2130 um2
    top SRAM macros             4517 um2
    column for 52%             47.06 um
    column for 2:1             68.88 um
    column                     68.88 um, 35.5% used
    north-south channel        11.88 um
    die                       543.24 x 271.62 um, 2.000:1

The top's clock script feeds each engine's clock pin early by the engine's own insertion
delay, read from its view (430.1 ps at SS), and hangs the top's SRAM clock pins on the
register tree after the tree is built. At SS the top's register mean is 667.3 ps, the
engines' registers land 2.9 to 5.4 ps ahead of it, and ``axi_clk``'s registers 14.4 ps
behind ``clk``'s.

The first views of the routed engine had been taken straight from the extractor, and
gave the engine an insertion 110 to 210 ps lower than its SPEF does. Earlier passes of
this run, on older views, missed setup by 79 to 88 ps after the tree. With the SPEF
views:

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - SS
     - FF
   * - Setup WNS, TNS
     - -5.3 ps, -5.3 ps
     - +139.4 ps, 0
   * - Hold WNS
     - +27.3 ps
     - +5.0 ps
   * - Standard cells
     - 23,162 (3,706 um2)
     -

Global route, detailed route, fill and GDS of the top had not run when this record was
written, and no sign-off run, flat timing or top clock report has been made. The
engine's views will change again with its next ECO.
