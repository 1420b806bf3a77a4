E1: first engine placement and global route
===========================================

The first full-size engine (RTL of commit 5567702, flow as landed in commit 3fa8858)
placed well and then failed global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 11,487 cells, 3,046 flops, 78 clock gates, 78 s
   * - Floorplan
     - core 223.02 x 125.82 um, 51.91% utilization, escape check 306 of 341 tracks in each pair channel and 521 of 555 in the level-3 channel
   * - Placement
     - 13,794 logic cells, WNS -20.6 ps and TNS -23.1 ps at SS, 438 s
   * - Level-2 stage
     - +91 ps (arrival 829 ps against 920 ps)
   * - Clock tree
     - skew 200 to 325 ps; after setup repair WNS -68.6 ps, TNS -900 ps, hold -220 ps
   * - Global route
     - overflow 19,170 after 29 congestion iterations, still falling slowly; stopped

Of the overflow, 72% was horizontal and 78% lay on gcells of zero capacity over the
macros, where M2 and M4 are blocked. It gathered at x 160 to 180 um (the last pair and
the level-3 SRAM) at every height, and over pairs 2 and 3. The nets named most often in
the congestion report were the rule words' read data (128 nets from the pairs to the
read register), the staging data to the level-2 node flops, the level-3 SRAM's read
data, the vector outputs and the nets inside the rule words::

    violation type: Horizontal congestion
        srcs: net:g_node\[0\].g_word\[0\].u_word.data\[14\] net:net4157
        comment: capacity:0 usage:2 overflow:2
        bbox = (159.6000, 103.1700) - (160.1700, 103.7400) on Layer -

The strip below the band is about 42 um high and carries every east-west net, since
nothing horizontal can cross a fakeram below M5. At its east end it had to carry the
512 vector nets, 128 read-data nets and 128 write-data nets to every pair, while the
pins above the strip could be reached only through the 16 um level-3 channel.

The fixes that followed (commit 3fa8858 and the next engine run):

- Each rule word keeps its own copy of staging words 0 to 3, so 32 write-data nets
  cross the strip instead of 128, and the rule SRAMs' write data stays in the pair
  channel.
- Vector reads return through the word's vector register, so the 128 read-data nets
  are gone.
- Pins only where logic faces them, and the word logic kept at its pair through
  detailed placement.

The clock tree's skew came from the tree builder putting the clock gates on branches
of their own and the ungated flops on a slower tree. Hold was not repaired in this run.
