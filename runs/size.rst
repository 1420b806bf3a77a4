Size and INTERVALS
==================

We counted cells at the first synthesis of each level and at the first placement, with
``INTERVALS`` = 512, and set ``INTERVALS`` from those counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis (cells, flops)
     - Placed (logic cells)
     - Planned
     - Source
   * - ``field_engine``, ``INTERVALS`` = 512
     - 11,487 cells, 3,046 flops, 78 clock gates, 9 macros
     - 13,794 (3,046 scan flops, 168 spares)
     - about 21,000
     - run E1, RTL of commit 5567702
   * - ``field_engine``, ``INTERVALS`` = 256
     - 6,961 cells, 2,008 flops, 5 macros (Yosys and ABC, RVT SS)
     - not placed
     - about 21,000
     - trial synthesis of commit 5567702
   * - ``acl_top``
     - 14,147 cells, 4,322 flops, 4 macros
     - 18,972 (4,322 scan flops, 54 clock gates, 224 spares)
     - about 19,000
     - run T1, commit 3fa8858
   * - Placed total (four engines and the top)
     - 
     - about 74,100
     - about 103,000
     - runs E1 and T1

The rule-vector SRAMs move the engine's area the most, and 512 intervals give the
planned 40 macros (9 in each engine and 4 in the top). ``INTERVALS`` = 256 would halve
the rule SRAMs to 4 per engine (24 macros in all) and take the engine further from its
planned size, so we keep 512, the largest value allowed and the one nearest the plan.

The engine is smaller than planned because its logic is lean: the tables are flops and
SRAMs, and the datapath is three levels of seven comparators. We neither pad the design
nor cut its function to reach the planned count. Later counts after the engine's staging
copies per rule word (commit 3fa8858, about 512 more flops per engine) are in the runs
table.
