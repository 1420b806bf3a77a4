E2: engine with staging copies, pins below the band and spread placement
========================================================================

Run E2 took the RTL of commit 3fa8858 (a staging copy in each rule word, vector reads
through the vector register) and the flow of the next commit through global route.
The flow changes, each aimed at a cause read in run E1's congestion report:

- Pins only where logic faces them, below the level-3 SRAM, instead of up beside the
  band where only the 16 um level-3 channel reached them.
- Each word's staging copy and vector register held at its pair through detailed
  placement, with buffers in the channel for the nets that leave it.
- Placement density 0.35 in place of 0.60, since the strip is only about a sixth full
  and at 0.60 the placer packed the logic into the east end.
- Global-route layer adjustments set before the route, and clock gates clustered
  within 15 um so that neighbouring registers share tree branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - E2
   * - Placed WNS at SS
     - -20.6 ps
     - +0.9 ps
   * - After the tree: WNS, TNS at SS
     - -68.6 ps, -900 ps
     - -72.2 ps, -105.3 ps
   * - Hold after repair
     - -220 ps, not repaired
     - -2.7 ps, 478 hold buffers
   * - Setup skew reported after the tree
     - 200 to 325 ps
     - 229 ps
   * - Global-route overflow
     - 19,170 (stopped)
     - 153 (M2 40, M4 113), 20.7 min

The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              364598        160316           43.97%             1 /  0 / 40
    M4              490627        179506           36.59%             1 /  0 / 113
    Total          1880549        646484           34.38%             2 /  0 / 153
    [ERROR GRT-0116] Global routing finished with congestion.

The remaining overflow is horizontal and lies at x 140 to 180 um from the south edge
up to the band, where the vector nets of all four words and the level-3 search meet
the pins. The SRAM clock pins now hang on the register tree, with the rule SRAMs
clocked 70 ps ahead of the register mean (378.5 ps) and the level-3 SRAM 20 ps ahead::

    word0_sram_clock  on clknet_2_1__leaf_clk   arrival  310.8 ps, target  308.5 ps (lead 70 ps)
    leaf_sram_clock   on delaynet_3_clk         arrival  349.9 ps, target  358.5 ps (lead 20 ps)

The staging copies added 226 um2 of cells at synthesis (2,000 um2 in all), so at 52%
the core is 223.02 x 127.71 um and the die 225.18 x 129.87 um, 1.89 um taller than in
run E1. The top's die of run T1 rests on the older outline and will be derived again
from this one.

Not met yet: zero overflow, setup after the tree within the goal, and the clock-pin slew
report at TT (R7). The next run works on the east end's horizontal demand and on the
tree's skew.
