Killifish-ACL plan
==================

Killifish-ACL is the ACL classifier of one 400G pipe. It takes an IPv4 five-tuple
header in each cycle of the 1.0 GHz ``clk``, finds the lowest-numbered of 512 rules
that matches it, and returns the rule index, the rule's 64-bit action and the
header's tag 12 cycles later. The block is a top level, ``acl_top``, around four
placements of one hardened partition, ``field_engine``, in the ASAP7 PDK. Its ports,
registers and tables are given in the interface specification, which this plan does
not repeat.

The engine is signed off (run E6c). The top has been taken to GDS and a whole sign-off
run with its first through-bus (run T4a), and its redesigned through-bus has been placed
and given a clock tree (runs T5 and T5c). The records are in ``runs/``. Each measured
figure below names its run. The top's timing rests on the engine's abstract, and all
SRAM timing on the fakerams' typical-only view, so those figures are estimates. Other
figures that are not read from the kit are estimates too, and are marked so.

RTL freeze is declared at commit 6e72124. From there on an RTL change needs a reason
from a report, a review or a failing test, and the outline below is fixed.

Classification
--------------

We use the bit-vector scheme of Lakshman and Stiliadis (High-Speed Policy-based
Packet Forwarding Using Efficient Multi-dimensional Range Matching, section 4). The
range boundaries of all rules cut each field into elementary intervals. Each interval
stores a 512-bit vector whose bit ``r`` is set when rule ``r`` covers the whole
interval. A lookup finds the interval of each field separately, ANDs the five vectors
and takes the lowest set bit, since a lower index means a higher priority.

- Each address field and each port field has an engine. Ports are zero-extended
  to 32 bits, so the four engines are one design, each with up to 511 boundaries and
  512 intervals (``INTERVALS``).
- The protocol field needs no search. A 256-entry table maps each protocol value to
  one of 16 labels, and each label has a vector. Rule sets use very few
  distinct protocol values (Guerra Pérez, Yang, Scott-Hayward and Sezer, A
  Configurable Packet Classification Architecture for Software-Defined Networking,
  section III.C), so 16 labels are ample.
- All vectors are stored as four 128-bit words. Each interval and each label also
  stores a 4-bit word summary, whose bit ``w`` is set when word ``w`` has any bit set.
- The AND of the five summaries is the mask. Only words whose mask bit is set are
  read, and the others are forced to zero, which does not change the AND. This
  saves SRAM read power wherever some field leaves a whole word empty.

Pipeline
--------

Edges count rising edges of ``clk`` after the edge at which a header is accepted.
Each search level takes one cycle, for seven 32-bit compares, an encode and a select. Each engine port has a register on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Edge
     - Level
     - Registered at the edge
   * - 0
     - top
     - Header in the input registers
   * - 1
     - engine
     - Key register at the engine's inner edge. In the top, the ``LABEL`` table gives the protocol's 4-bit label
   * - 2
     - engine
     - First tree level. Seven compares against the ``ROOT`` boundaries (flops) give child ``c1``
   * - 3
     - engine
     - Second tree level. Node ``c1`` of ``NODE`` (eight nodes in flops) is selected, and seven compares give ``c2``. The ``LEAF`` SRAM latches row ``{c1,c2}``
   * - 4
     - engine
     - Third tree level. Seven compares against the ``LEAF`` row give ``c3``, which selects the child's summary. Interval ``{c1,c2,c3}`` and summary registered. In the top, the label's ``PSUMMARY`` entry is aligned to this edge
   * - 5
     - top
     - Mask, the AND of the four engine summaries and the protocol summary
   * - 6
     - engine
     - Mask register
   * - 7
     - engine
     - ``VECTOR`` SRAMs latch the interval, with one chip enable per word from the mask. The top's ``PVECTOR`` SRAMs latch the label in the same way
   * - 8
     - engine
     - Bank select, unread words forced to zero, 512-bit vector register. The top registers the protocol vector in the same way
   * - 9
     - top
     - AND of the five vectors
   * - 10
     - top
     - Priority encode, first stage (eight groups of 64 rules)
   * - 11
     - top
     - Priority encode, second stage. The ``ACTION`` SRAM latches the rule index
   * - 12
     - top
     - Result, with the ``DEFAULT`` action on a miss, driven on ``res_*``

The latency is exactly 12 cycles for all headers, against the limit of 17. Nothing
in the pipeline stalls, because an update slot only withholds ``hdr_ready`` for one
cycle, so the latency does not depend on traffic, rule set or updates. The RTL keeps
these edges, because the table stages and reset lags of the interface specification
rest on them.

Interval search
---------------

A boundary is the last value of its interval, and a key counts a boundary only when
it is strictly greater than it. The interval index is the number of boundaries below
the key. Unused slots hold 0xFFFFFFFF, which no key passes. For example, with
boundaries 99 and 199 and all other slots padded, key 99 is in interval 0, key 100
in interval 1, and keys 200 to 0xFFFFFFFF in interval 2.

The 511 sorted boundaries form a three-level tree of nodes with seven boundaries
each. The root holds every 64th boundary. Node ``c1`` of level 2 holds every 8th
boundary within its block of 64, and row ``8*c1 + c2`` of the level-3 SRAM holds the
seven in between, with the word summaries of its eight children. Each child number
is the count of compares passed, so the interval is the concatenation ``{c1,c2,c3}``
with no adder. Interval bit 8 selects the rule-vector bank and bits 7:0 the row. The
classification section of the interface specification gives the index of each
boundary in the tree.

At ``INTERVALS`` = 256 the engine has one bank of four rule SRAMs. The root makes
three compares and gives a 2-bit ``c1``, level 2 has four nodes and the level-3 SRAM
uses rows 0 to 31. The pipeline and latency do not change.

We chose the strict compare because the inclusive one fails at the top of the key
range (design review, R2). If a key counted a boundary that it equals, the key
0xFFFFFFFF would pass all the pads. At 256 intervals it would then give ``c1`` = 7,
read level-3 row 63, which is not written, and set a bank bit for which there is
no bank. At 512 intervals it would land in interval 511, whose vector is not written
unless all 511 boundaries are in use. With the strict compare that key stays in the
last real interval, and no key reaches an unwritten row.

Memories
--------

The block contains 40 SRAM macros from the platform.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Size (um)
     - Per engine
     - Top
     - Total
     - IR power (mW each)
   * - Level-3 nodes (``LEAF``)
     - fakeram7_64x256
     - 33.25 x 46.8
     - 1
     -
     - 4
     - 4.5
   * - Rule vectors (``VECTOR``)
     - fakeram_256x128
     - 16.72 x 84.0
     - 8
     -
     - 32
     - 4.0
   * - Protocol vectors (``PVECTOR``)
     - fakeram7_64x256
     - 33.25 x 46.8
     -
     - 2
     - 2
     - 4.5
   * - Actions (``ACTION``)
     - fakeram_256x64
     - 16.72 x 42.0
     -
     - 2
     - 2
     - 2.5

- A level-3 row holds seven 32-bit boundaries and eight 4-bit summaries, which fill
  its 256 bits exactly.
- An engine's eight rule SRAMs are two banks of four words. The SRAM of word ``w``
  in bank ``b`` holds that word for intervals ``256*b`` to ``256*b + 255``, one row
  per interval. The two banks of one word form a pair, which the floorplan places
  face to face.
- Protocol-vector SRAM ``h`` holds rule words ``2h`` and ``2h+1`` of the 16 labels in
  rows 0 to 15.
- Action SRAM ``h`` holds the actions of rules ``256*h`` to ``256*h + 255``, so rule
  index bit 8 selects the macro.

Each macro sits behind a wrapper (``sram_64x256``, ``sram_256x128``, ``sram_256x64``).
The fakerams have no bit mask, so each write is a whole row taken from a staging
register. A disabled fakeram reads X, and the read path forces the output of a macro
that was not enabled to zero before it reaches a register. In scan test,
``test_mode`` holds all macros disabled.

We write a simulation model of each macro, in which a write replaces the row and a
disabled read gives X, and all configurations name these models. The
platform ships only a blackbox for fakeram7_64x256, and its models of the other two
OR the write data into the old row. Memory starts at X, so with those models a
written row keeps X bits, the five-way AND gives X, and a cleared rule bit does not
take effect (design review, R1). The platform models are never compiled.

The macro timing views are typical-only (0.7 V, 25 C), with 218 ps from clock to
output and 50 ps of setup and of hold on all inputs. All SRAM timing figures in
this plan are therefore estimates.

Table updates
-------------

Tables are written through staging registers, one of 256 bits per target. ``STAGE``
writes fill the staging register directly. A ``COMMIT`` writes a whole row or entry
from it, and a ``DATA`` read returns one. Both are carried by update slots, which
work as follows:

- The update controller lowers ``hdr_ready`` for one cycle, but only while a commit
  or a read is waiting, and one spacing counter keeps any two slots, commits and
  reads alike, at least eight cycles apart.
- A slot token takes the pipeline position of the header that was not accepted. It
  carries the target, entry and direction.
- The stage that reads a table for lookups owns its port, and writes or reads the
  table as the token passes. The pipeline table above shows that stage for each
  table, and the flop tables follow the same rule as the SRAMs.
- Because the token holds a pipeline position, no lookup uses an SRAM port at the
  same edge. A header accepted before the slot sees the old contents at all stages,
  and a header accepted after it sees the new ones.

Two details of the engine follow from its routing in run E1:

- Each rule word keeps its own copy of staging words 0 to 3 beside its SRAM pair,
  loaded by the same ``STAGE`` writes as the engine's staging register. Only the 32-bit
  write data then crosses the logic strip, instead of 128 write-data nets to every
  pair. The copies add about 512 flops to the engine and are not visible at the ports.
- A ``VECTOR`` read returns its word through the word's vector register at edge 8,
  so the pairs need no read-data nets of their own. The engine's ``vector`` output
  shows that word in the token's position, where the top has no lookup. Every engine
  registers its read data by edge 9.

The AXI slave is serial. It handles one transaction at a time and gives a commit's
response, or a read's data, only after the token has passed edge 12. It takes no
new write until then, so single buffering of the staging registers is enough, and
at most one token is ever in flight. In practice slots are therefore well over
eight cycles apart, and the spacing counter sets a floor on throughput rather than
the usual rate.

.. list-table::
   :header-rows: 1

   * - Case
     - Headers per 8 cycles
     - Lookups per second
   * - No commit or read waiting
     - 8
     - 1000 M
   * - Worst case that the spacing counter allows, one slot in eight
     - 7
     - 875 M
   * - Need of 64-byte 400GbE (595 Mpps) times 1.28 for recirculation
     -
     - 762 M
   * - Separate slot limits for commits and reads, rejected (design review, R5)
     - 6
     - 750 M

The worst update rate leaves 15% above the need.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous and active low. Each pin is registered in
its domain before it acts, and ``rst_n`` is also registered on ``axi_clk`` for
the AXI slave. Each side of the command handshake is cleared by the other domain's
registered copy of its reset, never by a pin. Tables, staging registers and the
through-bus are not reset. ``rst_n`` clears valid bits, tokens and the update
controller. ``axi_rst_n`` clears the AXI slave and the ``clk`` side of the handshake.

Once the block is running, neither reset has a shortest width. The first ``rst_n``
register holds its value low for at least four ``clk`` cycles once it samples the pin
low, and every other copy of ``rst_n``, on ``clk`` and on ``axi_clk``, is taken from
that register. A one-cycle pulse therefore reaches the AXI slave on at least two
``axi_clk`` edges and resets the block exactly as a four-cycle pulse does, and a
longer pulse is not lengthened. The register's state is unknown at power-up, so only
the first ``rst_n`` after power-up must last four cycles.
``axi_rst_n`` is sampled on ``axi_clk`` alone, and one edge low is enough.

The ready outputs are registers and cannot follow a reset pin in the same cycle.
The internal reset of the ``clk`` domain is delayed until the readies are low, which
makes the lag of each reset a fixed number of cycles:

.. list-table::
   :header-rows: 1

   * - ``clk`` cycles after the pin is first sampled
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
   * - Readies low
     - 1 (``hdr_ready``), 2 or 3 (AXI, by the phase of ``axi_clk``)
     - 2 (AXI)
   * - Internal reset acts
     - 4
     - 4
   * - Readies high again after release
     - 4 (``hdr_ready``), 5 or 6 (AXI)
     - 6 (AXI), later while a token is in flight

Release counts from the first edge at which the pin is sampled high, and for
``rst_n`` from no earlier than four cycles after it was first sampled low.

- ``rst_n`` alone drops the headers that have no result when its internal reset
  acts, and earlier results are delivered. A token that has not reached its table's
  stage by then is dropped, so a cut-off commit is written whole or not at all.
- ``rst_n`` never clears an AXI response. Every access that the slave has taken is
  answered, with SLVERR where the reset cuts off a ``STAGE``, ``COMMIT`` or ``DATA``
  access, and each response waits until the master takes it.
- ``axi_rst_n`` alone drops the AXI transaction in progress and its response, and
  abandons a commit or read that is still waiting for its slot. The pin and its first
  register hold ``bvalid`` and ``rvalid`` low from the first edge at which the pin is
  sampled low until the internal reset acts, as AXI requires of a slave in reset
  (review row R23). A token already in
  flight finishes. Lookups are not affected, but a slot that was already granted
  still holds ``hdr_ready`` low for its cycle, with no token.
- After ``axi_rst_n`` the AXI readies stay low until no token is in flight. The
  ``clk`` side reports this on a register that ``axi_rst_n`` does not clear, so a
  commit in flight is written whole from the staging register as it stood before
  the reset, and the read data of a token in flight never answers a later read.
- After either reset an access in the first cycle after the reset waits for its
  ready and then runs normally.

The resets section of the interface specification gives the exact edges and
responses.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Mode
     - Source
   * - ``clk``
     - 1.0 GHz
     - ``func``
     - Port, north centre of the die
   * - ``axi_clk``
     - 500 MHz
     - ``func``
     - Port, ``clk`` divided by two with rising edges aligned. A generated clock of ``clk`` in the SDC
   * - Scan shift
     - 100 MHz
     - ``shift``
     - Both clock ports

The engines run on ``clk`` alone. ``clk`` and ``axi_clk`` are timed together, with no
synchronizer. A path between them has one ``clk`` period, so ``axi_clk`` must be
balanced to ``clk`` and our clock script builds the two trees to one target. Requests
between the domains use a four-phase level handshake with a register on each side,
which does not depend on the phase of ``axi_clk`` against ``clk``.

- ``clk`` enters at the north centre. The top's tree runs down the column and feeds
  the four engine clock pins and the top's registers. It reaches the engine pins
  earlier than the top's registers by the engine's insertion delay, as given by the
  engine abstract, so top clock figures that rest on it are estimates.
- SRAM clock pins are joined to leaves of the register tree after clock tree
  synthesis, not to a separate macro tree, so that each SRAM is clocked with the
  registers that drive it. No SRAM hangs on a net between trim buffers, whose
  ``BUFx2`` is set for one load (T12: an action SRAM's driver on such a net put a
  leaf's header registers 115.5 ps after the mean at SS).
- Port registers are balanced to the ``clk`` register mean, within the 50 ps that
  port skew allows. The result registers, which drive the ``res_*`` ports, are aimed
  40 ps ahead of it at the tree stage (``ACL_TOP_RESULT_CLOCK_LEAD``): aimed at the mean
  in run T13 they came 24 to 37 ps after it once extracted, and flat timing, whose
  reference register the engines' registers draw about 50 ps earlier, missed
  ``res_rule[2]`` by 24.8 ps. The through-bus registers at the two ends of the middle channel
  are 200 to 270 um from the column, and the tree builder reached them over
  unbuffered wires of up to 160 um, about 130 ps late at FF (run T5). Their leaf
  buffers therefore hang on a driver at each end's centre, fed along the channel by
  repeaters at most 70 um apart from the tree net near the column that brings them
  nearest their target. The first-stage registers at the west end lead the mean by
  35 ps, so that the ``pkt_in`` inputs need 35 ps less hold delay at both corners in
  the crowded west end. The unit balance of the tree stage leaves the ends' leaf
  buffers on their feeds, with no trim buffers, and each end is tapped once the
  balance has settled the mean, 20 ps ahead of its target
  (``ACL_TOP_END_ROUTE_MARGIN``, now 100 ps). On the stock router's parasitics in run
  T6b the ends came about 80 ps (SS) to 120 ps (FF) after the mean instead, and in run
  T9b the west end 191 ps after it, because the feeds detoured over the engines. Routed
  resistance-aware (run T10), the feeds run straight, the east end came 33 ps ahead of
  its target, and three buffers at global route put both ends within 2 ps of theirs.
  Extracted, T10's ends came later on the mean than at global route: the west end
  19.2 ps after the mean instead of 36.9 ps ahead (+56.1 ps), the east end 44.5 ps after
  it instead of 2.2 ps ahead (+46.7 ps), since their feeds run about 220 um on the
  through-bus's M6 band and carry three times as much coupling as ground capacitance.
  The global-route balance therefore aims both ends 50 ps further ahead
  (``ACL_TOP_END_EXTRACTION_ALLOWANCE``). In T11 this did not carry over: its ends came
  out 39 to 78 ps ahead of the mean at sign-off (the west end +26 ps on the mean from
  global route, the east end -5 ps), and port skew failed on them. From run T12 the ECO
  therefore balances the ends on the extraction itself, with the same buffers in front
  of their drivers, toward targets 17.5 ps before (west) and after (east) the mean, which
  keep the west end's 35 ps lead and leave room for the 38 ps over which each end's
  registers spread. Global route still aims them 50 ps ahead, because the ECO can only
  add delay. In T10 the tree stage had tapped the west end
  97.3 ps after its target, nearly all of the 100 ps margin: it ranked the nets near
  the column once by their arrival plus the stage from the nearest net, a prediction
  about 100 ps early on every net, and tried only the twelve nets it ranked best. Each
  try now corrects the prediction by the mean error of the end's earlier tries (run
  T11: the west end tapped 1.8 ps after its target and the east end 4.7 ps ahead of
  its own, against +97.3 ps and -14.2 ps in T10).
  In run T5j4 the balance had moved the west end's
  leaves onto the column's tree and given every end leaf three trim buffers: the ends
  came 60 to 120 ps after the mean, and the two ends' clocks parted 151 ps after the
  port, so that with the 5% derate the stage path's launch came 125 ps after its
  capture at SS. The clock report gives every port register group's arrival against
  the mean.
- The tree stage balances on the placement estimate. On the stock global router's
  parasitics the top's register tree came about 60 ps later, while the engine lines and
  ``axi_clk``'s tree did not (runs T5f, T5g and T5j), so the engines' registers lead
  the top's by 55 to 73 ps and ``axi_clk``'s by 65 ps there. Routed resistance-aware
  (run T10) the register tree is not slower, and the tree stage's hold-back of the top's
  tree leaves ``u_dst_addr`` and ``u_src_addr`` 28 ps after the mean at SS; the hold-back's
  allowance for the router is open. Taking hold-back and trim
  buffers out of the tree at global route moved the engines as intended (latest engine
  +3.5 ps on the mean, run T5j3), but every way of taking a buffer out in the router's
  session stopped the stage (the parasitic estimator's EST-0104, or a crash in the
  router). The global-route stage therefore only adds delay, through the resizer
  (``flow/acl_top/clock_rebalance.tcl``): buffers in front of each early engine's clock
  driver until it lies within 5 ps of the register mean, and at the ``axi_clk`` port
  until ``axi_clk``'s mean does, each change routed before the next is measured. The
  channel ends get buffers in front of their drivers in the same way, which is why
  the tree stage taps them early. Units that come late for want of a nearer tap are
  not mended there. The ends are balanced first, since their 1,152 registers move the
  mean (six buffers there took it from 663.7 to 680.7 ps at SS in T11's first global
  route, after the engines had been balanced to the earlier figure), then the engines,
  then ``axi_clk``. Extracted, the engines of T10 came 17.4 to 56.2 ps earlier on the
  mean than at global route (38.9 ps on average), since the engine lines run straight
  from the port while the top's register tree came 48.4 ps later; the balance aims
  each engine 40 ps after the mean (``ACL_TOP_ENGINE_EXTRACTION_ALLOWANCE``). T11's
  engines, balanced 26 to 33 ps after the mean at global route, stood -0.4 to +40.2 ps on
  it at sign-off.
- Clock gates sit behind a ``clock_gate`` wrapper around the kit's ``ICGx2`` cell,
  with ``scan_en`` on its test enable. We use x2 rather than x1 because the kit update
  bans ``ICGx1``, and a swap inside a built clock tree is an ECO we want to avoid.
  Table registers (per 32-bit word), staging registers and wide pipeline registers
  (gated by valid) are gated.
- The design has no asynchronous reset. The only asynchronous flop in the kit
  (``DFFASRHQNx1``) is x1, which the kit update bans, and has no scan equivalent.

Scan
----

The design is full scan. Both clock ports run at 100 MHz in shift mode as one clock,
so chains need no lockup latches. An odb script of ours replaces ``DFFHQN`` flops by
``SDFH`` after the floorplan and stitches the chains by location after global
placement. Chains may hold 500 flops, and we plan at most 450.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops at 450 a chain
     - Scan flops
     - Flops a chain
   * - Engine
     - 8
     - 3,600
     - 3,046 (run E1), about 3,560 with the staging copies
     - 380 to 381, then about 445
   * - Top
     - 10
     - 4,500
     - 4,322 (run T1)
     - 432 to 433
   * - Top ports ``scan_in``, ``scan_out``
     - 42 (10 + 4 x 8)
     -
     -
     -

The first and last flop of each chain are port registers in shift mode, and port skew
holds their clock within 50 ps of the mean. The top's stitch orders the flops of a chain
by clock net, so a chain can begin or end behind a clock gate, whose registers come later
(run T11: a chain head in ``u_protocol_path.g_word[0]`` 92.6 ps after the mean at SS).
Each gated end is swapped for the nearest flop of its chain on the ungated clock, or,
where a chain has none, for the nearest ungated flop inside another chain
(``flow/acl_top/scan_ends.tcl``). The last flop drives its ``scan_out`` pin, at the
column's north edge, in the functional mode too, so each chain then ends on its ungated
flop nearest that pin, the rest of the chain from there running in reverse, and a chain
whose ungated flops all lie over 200 um from the pin (those of the channel ends) takes
the nearest ungated flop on the same clock from inside another chain and gives it its
old last flop (T12: chain 2 ended 360 um from ``scan_out[2]``, 343 ps of wire and
repeaters).

The synthesized flop counts must fit these chains, and both levels do. With the
staging copies the engine's chains come within about 5 flops of the planned 450,
which still leaves about 55 below the limit of 500, so the chain counts and the 42
scan ports stay as planned.

Floorplan
---------

The die is a 2:1 rectangle, long east-west. The four engines sit at its corners, and
the top's logic is a column in the middle, so that the 2,064 vector and summary wires
from the engines are short and the AND sits at the centre.

::

              north: clk, axi_clk, rst_n, axi_rst_n, scan, test
   +----------------+---------+----------------+
   | engine 0       |         | engine 1       |
   | src address R0 |   top   | dst address MY |
   +----------------+  column +----------------+  <- 11.88 um channel
   | engine 2       |         | engine 3       |
   | src port MX    |         | dst port R180  |
   +----------------+---------+----------------+
   west: hdr, pkt_in      south: s_axi      east: res, pkt_out

Sizes
~~~~~

The outline is derived from the synthesized areas of the RTL frozen at commit 6e72124
(runs E3 and T2), and is fixed from that commit on.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Engine macros
     - 12,791.9 um2
     - 8 x 16.72 x 84.0 + 33.25 x 46.8
   * - Engine cells
     - 1,999.9 um2
     - The synthesized netlist with scan flops, at the floorplan
   * - Engine core
     - 223.02 x 127.71 um at 51.93%
     - The band sets the width, 8 x 16.72 + 33.25 + 4 x 10 + 16 = 223.01 um on the site grid. The height is (1,999.9 + 12,791.9) / 0.52 = 28,445.9 um2 over that width, rounded up to 473 rows of 0.27 um
   * - Engine outline
     - 225.18 x 129.87 um
     - The core and a 1.08 um margin on each side
   * - Top macros
     - 4,517 um2
     - 2 x 33.25 x 46.8 + 2 x 16.72 x 42.0
   * - Top cells
     - 2,130 um2 at the floorplan
     - 14,180 cells at synthesis
   * - Channels
     - 12 um between each engine and the column, 11.88 um between north and south engines
     - 12 um at most. The die height is rounded down to whole rows
   * - Die
     - 543.24 x 271.62 um, 2.000:1
     - 2 x 129.87 + 11.88 high, and twice that wide
   * - Top column
     - 68.88 um wide at 35.5%
     - 543.24 - 2 x (225.18 + 12). A 52% start would need 47.06 um

Utilization is (standard cells + macros) / core, as OpenROAD counts it, measured at
the floorplan on the synthesized netlist. The engine starts at 51.93%, just under 52%
because its height is rounded up to whole rows. The column cannot start at 52%,
because the die must stay 2:1 with the engines at its corners. It starts at 35.5%,
and its spare room lies at its north and south ends.

Cell counts
~~~~~~~~~~~

The requirements plan about 21,000 cells for each engine and 19,000 for the top, 103,000
placed cells in the block. We count standard cells after placement and repair, fillers and
taps aside. Sign-off's figure ``all_levels_cells`` counts something else: the synthesized
logic cells (buffers and ties aside) of the top and of each engine copy.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed
     - Planned
   * - ``field_engine``
     - 13,014 cells, 12,145 of them logic (runs E5b and E6c)
     - 18,989 (run E6c)
     - about 21,000
   * - ``acl_top``
     - 14,172 cells, 13,430 of them logic (run T4a)
     - 22,766 (run T4a)
     - about 19,000
   * - Block, four engines and the top
     - 62,010 logic cells (``all_levels_cells``, runs E5b and T4a)
     - 98,722 (E6c's engine four times and T4a's top)
     - about 103,000

The engine is 10% under its plan because its tables are flops and SRAMs and its datapath
is three levels of seven compares. The top is 20% over. Its placed count holds
about 1,350 port buffers, the clock tree, and the repair and hold cells added after
synthesis. We keep ``INTERVALS`` at 512, which gives
the planned 40 macros and the size nearest the plan (the size record in ``runs/``
gives the trial at 256).

Engines
~~~~~~~

- Engine 0 (source address) is placed R0, engine 1 (destination address) MY, engine
  2 (source port) MX and engine 3 (destination port) R180. Each engine has its
  inner edge toward the column and its macro band along the die edge.
- The 658 engine signal pins are on M4 along the inner edge. Vector bits are ordered
  from the channel outward, so bit ``i`` of a north engine and bit ``i`` of the south
  engine below it meet near the channel. One engine abstract serves all four
  placements.
- The eight rule SRAMs and the level-3 SRAM form a band along the outer edge. Their
  widths add up to 167 um. Four 10 um pair channels and a 16 um channel at the
  level-3 SRAM complete the band, which sets the engine's width.
- Rule SRAMs go in facing pairs about a common pin channel. A pair holds bank 0 and
  bank 1 of one word, and that word's staging copy, bank select, zero forcing and
  128-bit vector register sit in the pair's channel. In run E1 the floorplan's escape
  check counted 306 of 341 tracks in each pair channel and 521 of 555 in the level-3
  channel (design review, R6). These counts predate the staging copies and the reads
  through the vector register.
- Fakeram blocks M1 to M4 and has its pins on its left edge, so nets leave a pin
  channel along it on M3 and M5. The floorplan script checks this escape before
  placement.
- The clock, enable, write and address pins sit at one end of the macro's pin edge.
  All macros are flipped so that this end faces the logic strip (design review, R7).
  In engine coordinates, which match the north-west placement, bank 0 of each pair is
  R180 and bank 1 is MX, and the level-3 SRAM is R180 with its pins toward the 16 um
  channel at the east end.
- Repair after placement and at global route cuts nets at 100 um and a fanout of 32,
  20% under the 320 ps slew limit. A ``BUFx4_ASAP7_75t_R`` at SS, with neighbours at
  minimum spacing on both tracks and 10 fF at the far end, reaches the limit over
  168 um of M2, 162 of M3, 206 of M4 and 200 of M5 (resistance and capacitance from the
  kit's extraction rules). Routed two-pin nets of run E5b ran up to 1.44 times their
  pin span, and 162 / 1.44 gives 112 um.
- The west end of the logic strip is nearly empty (0.7 to 4.6% of its area west of
  x = 60 um) because every pin and the level-3 SRAM are at the east end. No blockage
  covers it.
- Logic fills the strip, about 42 um high, between the band and the horizontal
  channel. Nothing horizontal can cross a fakeram below M5, so the strip carries every
  east-west net of the engine.
- The engine's global route in run E1 overflowed (19,170), mostly in horizontal
  tracks over the macros, around the last pair and the level-3 SRAM. At its east end
  the strip had to carry the vector nets and the read and write data of every pair.
  Since then only 32 write-data nets cross the strip instead of 128, and the 128
  read-data nets are gone. The next engine run is pending, and the record of run E1
  gives the diagnosis.

Top
~~~

- Header and ``pkt_in`` pins are on the west edge, result and ``pkt_out`` pins on the
  east edge, AXI pins at the column's south end, and clock, reset and test pins at its
  north end. AXI, clock, reset and test pins use M7.
- The vector and summary wires cross the channels and converge vertically on M5 and
  M7 at the centre of the column, where the AND and the priority encoder sit at
  mid-height. The column's four macros sit away from mid-height.
- The top has no row over an engine. Rows lie in the column, in the two 12 um channels
  beside it and in the middle channel between the north and south engines, which runs
  the whole width of the die at mid-height (36 rows, 9.72 um of them).

Through-bus and edge ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The west and east pins are 237 um from the column, all of it over an engine. In run
T4a each ``pkt_in`` bit ran that far on M6 from its pin to a first-stage register
beside the column, driven only by the port's ``BUFx4_ASAP7_75t_R``, and some ran on M2
or M4 through the middle channel. Sign-off counted 450 slew misses (worst 0.90 ns on
an M2 route) and -93.4 ps on ``pkt_out``, and the via stacks onto the engines had been
cut short to leave M6 for the bus. No repeater can stand on such a wire, so the port
cells move to the wire's ends instead:

- Every west and east pin is on M6, on the free tracks nearest the middle channel.
  Header and result bits take the tracks at the channel and the through-bus bits
  those above and below.
- The two ends of the middle channel, 100 um each, are exclusive placement regions
  (odb regions and groups) for the cells that take or drive the edge pins. The west
  end holds the 576 first-stage registers, their port buffers and the port buffers of
  ``hdr_*``. The east end holds the 576 second-stage registers with the inverters in
  front of them and after them, their output buffers (``BUFx6f_ASAP7_75t_R``) and the
  port buffers of ``res_*``. Left free, the inverter in front of a register went next
  to the column's east crossing buffer, where an ``INVx1`` drove the wire to the east
  end (29.2 fF at 461.7 ps of slew on the router's parasitics, run T5j4). The
  regions are dropped after global placement, and hold and repair cells go in next to
  the cells they serve.
- Each wire between the stages gets a ``BUFx6f_ASAP7_75t_R`` at its first-stage
  register and one in each 12 um channel beside the column. The channel buffers are
  spread over 180 um of height in bit order, so the wires cross the column on M6 at
  many heights, 3.2 to the um against 7.5 free tracks, and no repeater of theirs
  lands among the AND and the priority encoder. The 81 um net between the two
  channel buffers is held. Repair puts repeaters on the rest, along the middle
  channel, at most 100 um apart (the flow's limit for every net). Where the
  channel's tracks run out, the wires run on M6 over the engines beside it.
- The router weighs layer resistance only for its critical nets, the 10% with the worst
  slack, and the held wires have setup to spare: in T11's first global route half of
  them ran over 20 um on M2 to M4 along the middle channel and the channels beside the
  column (T10's ``bus_drive_500_net``: 228 um there and none on M6, about 36 to 46 ohm
  per um against M6's 12). For the first global route only, a 50 ps maximum delay
  through the held wires' loads makes them the worst nets; it is taken off before any
  repair or report. In a probe on T11's tree database no drive wire and 6 landing wires
  kept over 20 um on M2 to M4 (290 and 287 without), and 157 of the 576 column
  crossings (308 without).
- The header and result wires between the channel ends and the column are ordinary
  nets and are repeated the same way. The ``pkt_in`` and ``pkt_out`` port nets are
  held through the flow, so they keep exactly one cell, at the channel end.
- The via stacks from the M8 straps down to M5 were as long as the strap is wide
  up to run T10. This was a fault: ASAP7 allows M6 at most 640 nm tall across its
  direction (M6.W.2), and each full stack left a 1.6 um M6 pad. Run T10's sign-off drc
  found 1,577 such pads, and the same pads closed M6 at the column's centre, where the
  detailed router left 66 to 81 markers. From run T11 each stack holds eight rows of
  cuts at 78 nm (about 0.6 um of M6, as in run T4a, whose drc passed), and the mesh
  pitch is 7.2 um instead of 10.8 um to make up the drop (Power grid). The shorter
  pads did not clear the column's centre: T11's detailed router stood at 35 to 36
  markers from its sixth iteration on, all on M6 at x 299 to 306 um and y 99 to 158 um,
  at the edges of the pads there, where the engines' vectors converge on M6 (T10: 81).
  The markers lie where the east engines' vectors enter the column. From run T12 the
  stacks are left out of a box at the column's east edge, 18 um wide and from 44 um
  below to 30 um above mid-height (``flow/acl_top/stack_free.tcl``), so that M6 and M7
  are free there. The column's M5 straps run on through the box and are fed by the
  stacks above and below it, at most 37 um away. The vias go after the grid is built
  and their pads before detailed placement, because with both gone at the floorplan the
  global placer diverged (GPL-0305). Both action SRAMs lie in the box, and their M4 pin
  stripes hang on the M5 straps there (T12: ``VDD`` 3.26% at ``g_bank[1]`` against
  1.92% elsewhere). The stacks cannot come back over them, since the vectors take 50 to
  59 of the 62 M6 tracks in each 4 um of height there (T12, crossing x = 297 um).
  Instead each SRAM that the box covers has its ``VDD`` and ``VSS`` pin stripes carried
  east out of it, 120 nm tall, over the M5 straps of the channel beside the column within
  7 um, which keep their stacks, with a V4 via at each crossing. The channel's rows meet
  those straps in stacks from M1 to M5 with 24 nm M4 pads on every rail, 0.27 um apart
  and alternating between the nets, so each stripe is fitted to them where it is drawn,
  once the grid stands and before anything is placed: it grows 48 nm over a pad of its
  own net that it half covers, ends 60 nm short of any other shape, gives up its via
  where a stack of its own net that it covers whole joins it to the strap, and on a row
  at the SRAM's edge stays flush with that edge (a stripe that stood out of the SRAM
  bent where it left the pin, M4.AUX.3). A row left without a via or a stack over the
  channel gets no stripe (T14: 143 of 220 rows carried, with 72 vias and 320 joining
  pads), and the floorplan stops if any rail shape comes within 24 nm of a stripe that
  does not cover it whole. Fitted after the route instead (T13), the grown stripes met
  the router's wires beside them (119 M4 markers).

Tracks. An eight-cut stack under each M8 strap (0.65 um), with one global-route cell
(0.6 um) of margin on each side, leaves 1.75 um of M6 in each 3.6 um between straps,
or 7.6 tracks per um (run T10's full stacks at 5.4 um left 2.6 um, 7.5 tracks per um). The pins take every other one of these free tracks, because on every
free track (run T5) the gcells at the die's edge held five wires where the router
counts four tracks, and global route ended with 158 overflow there. The 690 west pins
then lie from 44.75 to 224.98 um and the 659 east pins from 50.51 to 221.20 um (run
T11), so no pin is more than 91.1 um from the middle of the die (135.81 um) and 86.2 um
from the channel's edge. The pin script stops if the mesh's phase leaves too few tracks. A wire
from a pin to its cell is at most 87 um of M7 and 100 um of M6 long, about 190 um, and
the chip's driver alone drives it, so a west input's port buffer stands at the centre of
its loads but within 140 um of its pin, measured straight (T12: the two port buffers over
the 320 ps slew limit stood 153 and 161 um away, routed over 313 um). Over
the 100 um of a channel end, M7 has 1,560 tracks for the 690 wires that come down to
it. With ends of 80 um (run T5c), global route still left one gcell over in the west end
after 30 iterations, where the port buffers, the first-stage registers and their hold
cells stand. The channel itself has about 350 horizontal tracks on M4 and M6 for the 690 wires
west of the column, so about half run over the engines, up to 30 um from the channel,
and a 100 um segment can route to about 160 um.

Slew and delay. Sign-off's extraction gives a straight M6 bus wire of run T4a
12.3 ohm per um. Its capacitance is 0.09 fF per um alone and 0.25 fF per um between
neighbours at minimum spacing, as the pins have them, and 0.28 fF per um after the
kit update. A distributed line of that kind, read at SS with the kit's Liberty
(``make wire-model``), gives these slews and delays at its far end,
in ps:

.. list-table::
   :header-rows: 1

   * - Driver, fF per um
     - 100 um
     - 150 um
     - 190 um
     - 237 um
   * - ``BUFx4_ASAP7_75t_R`` (the port's driver), 0.25
     - 118 / 87
     - 189 / 117
     - 256 / 142
     - 347 / 176
   * - ``BUFx4_ASAP7_75t_R``, 0.28
     - 131 / 93
     - 211 / 126
     - 286 / 155
     - 388 / 192
   * - ``BUFx6f_ASAP7_75t_R``, 0.25
     - 86 / 60
     - 146 / 83
     - 205 / 105
     - 290 / 134
   * - ``BUFx6f_ASAP7_75t_R``, 0.28
     - 96 / 64
     - 163 / 90
     - 229 / 114
     - 324 / 147

A routed segment of 160 um from a ``BUFx6f`` stays under about 180 ps of slew after
the kit update, and a port wire of 190 um under 290 ps. Each segment then has this
much of a 1 ns period at SS, with 30 ps of uncertainty and the 50 ps that port skew
allows against the mean clock arrival (estimates before placement, without OCV):

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Wire
     - Estimated path
     - Room
   * - ``pkt_in`` to a first-stage register
     - 450 ps outside
     - at most 190 um from the port's driver
     - 450 + 155 + 25 (port buffer) + 40 (setup) + 50 = 720 ps
     - 250 ps
   * - first stage to second stage
     - one period
     - about 560 um in six segments
     - 84 (clock to output) + 6 x 83 + 40 = 622 ps
     - 348 ps
   * - second stage to ``pkt_out``
     - 450 ps outside
     - at most 190 um from a ``BUFx6f``, and 10 fF
     - 84 + 15 (inverter) + 114 + 450 + 50 = 713 ps
     - 257 ps
   * - ``hdr_*`` to the header registers
     - 400 ps outside
     - 100 um from the port's driver, then about 240 um in three segments
     - 400 + 93 + 25 + 3 x 83 + 40 + 50 = 857 ps
     - 113 ps
   * - result registers to ``res_*``
     - 500 ps outside
     - about 240 um in three segments, then 120 um from a port buffer
     - 84 + 3 x 83 + 80 + 500 + 50 = 963 ps
     - 7 ps

The result outputs are the tightest, so their register sits at the column's east
side and the repair's repeaters are sized up where the path needs it.

Measured at global route (run T6b), the stage path is far slower than the second row
estimates: 1,225 ps from clock to data, and -103.8 ps of setup at SS after repair. The
estimate does not count the climb to the crossing band: each bit's crossing buffers
stand at its own height, up to 90 um from the channel, and four of the path's segments
carried about 200 um of vertical M7 each, at 150 to 218 ps a segment. The crossing
band, the repeaters' places and the bus's layers are open (``runs/t6_top_channel_ends.rst``).

In run T7 each wire got a drive buffer in the west end and a landing buffer in the east end,
and the two long nets over the engines were held: each came out at 70 to 78 fF and 424 ps
of wire delay. In run T8 the router's first routes of the same held wires, before its
congestion iterations, lie mostly on M6 and meet the stage path by about 110 ps; after 30
iterations the wires carried 130 to 145 um of M7 each on average (up to 650 um on the worst
bits), where the climb to the crossing height is 45 um on average, and still about 60 um on
the low layers with the middle channel's M2 and M4 taken down to 40% of their tracks
(``runs/t8_top_bus_layers.rst``). Taking the channel's low layers away also pushed the ends'
clock feeds, which run along the channel, out over the engines (run T8c, 255 to 497 um of
guides a segment), so that adjustment is not kept.

The global router routes resistance-aware (``grt.mk``). On T8's tree database the stock
router's congestion iterations took the ends' clock feeds up and down M7 round the bus wires
(up to 119 um of M7 on a 55 um segment), so that the west end came 96 ps after its target
and the stage path read -293.8 ps before any repair. Routed resistance-aware, every feed
segment ran straight on M6, the held bus wires lost a quarter of their M7, the top's wire
fell by a tenth, and the stage path met setup by 8.0 ps before repair. Run T10 met setup at
global route after repair, +17.1 ps at SS (``runs/t10_top_resistance_aware.rst``).

Hold at an input counts from the mean clock arrival at the port registers. A first-
stage register clocked 50 ps late needs about 60 ps of data delay after its pin at
FF, and the port's driver and buffer give 17 to 56 ps, so hold repair puts one or two
delay cells on most ``pkt_in`` bits, between the port buffer and the register, inside
the west end. An early second-stage register can likewise miss hold at ``pkt_out`` by
a few ps at FF, and gets a delay cell in the east end.

Clocking. The port registers now sit 200 to 270 um from the column, at mid-height.
Their clock comes along the middle channel from a tap on the column's tree. The west end
(the stage path's launch) is tapped first, ahead of its target by a margin for the later
tree at global route; the east end (the capture) is tapped no earlier than the west end
came plus its 35 ps lead, at the tree and at global route, so that the stage path never
captures before it launches (see Clocks).

Power grid
----------

Static IR drop is limited to 3% per rail. The two levels' drops add, so the budget is
split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Fed from
     - IR drop
   * - Engine
     - M1 to M5
     - its M5 straps, which are its supply pins
     - 0.8%
   * - Top
     - mesh on M8 and M9, with via stacks to the cell rows
     - flip-chip bumps
     - 2.2%
   * - Block
     -
     -
     - 3.0%

- The bumps of each rail are on a 50 um grid, with the two rails interleaved and the
  lattice centred on the die. The configuration gives each bump as a source on M9,
  spread over its 16 um pad. The die fixed at RTL freeze takes 66 ``VDD`` and 55 ``VSS`` bumps (``signoff/acl_top.toml``).
- The engine's M5 straps follow the macro band, which the floorplan reads from the
  database. Their pitch is the pair pitch of 43.44 um divided by the nearest whole
  number of 5.4 um pitches, eight, which gives 5.43 um, so every rule SRAM pair sees
  the same pattern. The offset centres two ``VSS`` and ``VDD`` strap pairs on each pair
  channel, 1.13 um inside its rows on either side. The other six straps of each pair
  pitch lie over the two SRAMs' M4 supply pins, at least 2.5 um inside their edges, and
  the level-3 channel gets three pairs. Every strap runs the block's full height, so
  each M8 strap of the top crosses straps of both rails every 5.43 um. The floorplan
  check fails if a strap lies over a halo or across a macro edge, or if a channel lacks
  a strap of either net. With a fixed 5.4 um pitch (run E5b) eight straps fell over
  halos or macro edges, and the drop peaked at 0.854% in rule word 1's channel; E6's
  pattern gave 0.505%.
- The top reaches the engines' M5 straps through via stacks from M8 down through M6,
  each of eight rows of cuts (M6.W.2 allows no taller M6). With them the mesh pitch
  decides the drop: a probe of the grid with each engine drawing 67.34 mW at its pins,
  and the bump points as sources, read 2.54% (``VDD``) and 2.71% (``VSS``) at 10.8 um,
  1.38% and 1.98% at 7.2 um and 1.26% and 1.53% at 5.4 um; T10's full stacks at
  10.8 um read 2.24% and 2.40% there, against 2.281% and 2.419% at sign-off. At 5.4 um
  the stacks leave too few free M6 tracks for the west pins (662 of 690), so the mesh
  is at 7.2 um (run T11).
- For IR analysis the SRAMs draw the powers in the memory table, 36.5 mW per engine
  and 14 mW in the top. The block is estimated at about 0.35 W, so the top mesh on M8
  and M9 must be dense.
- The top's IR run draws each engine's power, from the engine's own sign-off run, at
  the engine's supply pins. Its voltage map has one node for each engine terminal and
  none inside the engine, so the engine's own drop is not part of the top's figure and
  comes on top of it. In run T4a the worst nodes were those engine terminals
  (2.567% on ``VDD``, 2.658% on ``VSS``), against 1.1% in the column's own rows.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF. Scan flops, clock
gates, OCV and uncertainty are in all placed figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - Uncertainty
     - 30 ps
     - 8 ps
   * - OCV derate, cells and nets
     - 5%
     - 5%
   * - OCV derate, SRAM instances (typical-only view)
     - 10%
     - 10%
   * - Margin kept for the kit update, at SS
     - 25 ps
     -

A ``clk`` stage therefore has 945 ps for clock to output, logic, wire and setup. The
level-2 stage (node select, seven compares, encode) was estimated at about 880 ps at
SS. Placed in run E1, it arrives at 829 ps against a required time of 920 ps, which
leaves 91 ps. The level-3 stage begins with about 240 ps of SRAM clock to output,
derate included (estimate).

Timing at SS so far:

- Engine, run E6c. Signed off with +8.0 ps of setup at SS and +4.6 ps of hold at FF,
  short of the 25 ps setup margin that the kit update is to keep.
- Top, run T5c, with the redesigned through-bus and E5b's views. After placement the
  WNS is +25.6 ps, above the 25 ps margin, and after the tree -27.2 ps on one scan shift path
  that the flow times at the functional period (estimate). The top's last sign-off, run
  T4a, is in the runs table.

The port budgets of the top are locked. All are taken against the mean clock arrival
at the port registers, with minimum delays of 0, a ``BUFx4_ASAP7_75t_R`` driver on
each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``hdr_*``, ``rst_n``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``pkt_in``, ``pkt_out``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``res_*``
     - ``clk``
     - 
     - 500 ps
   * - ``s_axi_*``, ``axi_rst_n``
     - ``axi_clk``
     - 900 ps
     - 900 ps
   * - Other ports, functional mode
     - ``clk``
     - 500 ps
     - 500 ps
   * - All ports, shift mode
     - shift
     - 2.0 ns
     - 2.0 ns

The engine's port budgets are set by the project and stand in its configuration.
Since both ends of each engine boundary path are registers placed beside the pins,
each such path is a flop, a short route and a flop. The top's sign-off times the
engines through their abstracts, so our flat timing script checks the assembled
paths across the hierarchy. Both resets and the paths between ``clk`` and
``axi_clk`` are timed as ordinary paths, with no exception.

The SRAM inputs need 50 ps of hold at all corners, on about 1,300 write-data pins
per engine. This is why the SRAM clock pins hang on the register tree's leaves, since
a late SRAM clock would turn into thousands of hold buffers.

Kit update and ECO
------------------

After the first sign-off the kit changes:

- All x1 sequential cells are banned in all Vts: ``DFFHQNx1``, ``DFFLQNx1``,
  ``SDFHx1``, ``SDFLx1``, ``ICGx1``, ``DHLx1``, ``DLLx1`` and ``DFFASRHQNx1``.
- AO, AOI, OA and OAI cells, compound ones included, with three transistors in
  series in either network are banned at all drives and Vts. The stack height is the
  longest prime implicant of the Liberty function or of its complement.
- Capacitance per unit length rises 10% on M1 to M7.

In the installed kit the rule leaves only the two-input families ``AO21``, ``AO22``,
``AOI21``, ``AOI22``, ``OA21``, ``OA22``, ``OAI21`` and ``OAI22``. The other 45
families are banned, which are all remaining AO, AOI, OA and OAI families and the
compound ``A2O1A1I``, ``A2O1A1O1I`` and ``O2A1O1I``.

The banned list (``make banned-cells``) holds 66 cells in each of the three Vts, ``_L``,
``_R`` and ``_SL``, 198 in all. They are the eight sequential cells above and these 58
combinational cells: ``A2O1A1Ixp33``, ``A2O1A1O1Ixp25``, ``AO211x2``, ``AO221x1``,
``AO221x2``, ``AO222x2``, ``AO31x2``, ``AO322x2``, ``AO32x1``, ``AO32x2``, ``AO331x1``,
``AO331x2``, ``AO332x1``, ``AO332x2``, ``AO333x1``, ``AO333x2``, ``AO33x2``,
``AOI211x1``, ``AOI211xp5``, ``AOI221x1``, ``AOI221xp5``, ``AOI222xp33``,
``AOI311xp33``, ``AOI31xp33``, ``AOI31xp67``, ``AOI321xp33``, ``AOI322xp5``,
``AOI32xp33``, ``AOI331xp33``, ``AOI332xp33``, ``AOI333xp33``, ``AOI33xp33``,
``O2A1O1Ixp33``, ``O2A1O1Ixp5``, ``OA211x2``, ``OA221x2``, ``OA222x2``, ``OA31x2``,
``OA331x1``, ``OA331x2``, ``OA332x1``, ``OA332x2``, ``OA333x1``, ``OA333x2``,
``OA33x2``, ``OAI211xp5``, ``OAI221xp5``, ``OAI222xp33``, ``OAI311xp33``, ``OAI31xp33``,
``OAI31xp67``, ``OAI321xp33``, ``OAI322xp33``, ``OAI32xp33``, ``OAI331xp33``,
``OAI332xp33``, ``OAI333xp33``, ``OAI33xp33``.

A script derives both changes from the installed kit into a build folder. The base
design uses the kit as installed, and the ECO is designed in from the start:

- Each sequential cell has one site of placement padding on its right, so an x1 to
  x2 swap (one site wider) fits in place.
- The 52% start leaves room to decompose banned AOI and OAI cells.
- About 1% of cells are spare gates and flops, in tied-off clusters.
- The base design closes with the 25 ps setup margin above.

The ECO runs on the frozen routed database of each level. It swaps banned cells,
repairs timing on the new RC, reroutes incrementally and writes new GDS and views. It
moves no macro, pin or outline, and one engine ECO serves all four placements. A
script of ours requires no banned instance and at most 5% of standard-cell instances
changed beyond the swaps, at each level.

Verification
------------

- A Python reference model (``model/``) compiles a rule set into all tables
  (boundaries, tree, vectors, summaries, labels, actions) and computes the expected
  results. Its self-test (``model/selftest.py``) checks the tables against a
  brute-force first match at both 512 and 256 intervals, and passes all 94,473
  checks.
- The self-checking top-level testbench is written from this specification by an
  author other than the RTL's. It programs all tables over AXI only, checks each
  result against a brute-force first match over the rule list, checks the latency of
  12 cycles on each result, and checks ``pkt_out`` against ``pkt_in`` two cycles
  earlier in each cycle, reset included.
- The engines are tested where they stand, by the top's testbench.
- Assertions in every run check the AXI handshake rules across both resets: a
  waiting ``rvalid`` or ``bvalid`` falls only at its handshake or after
  ``axi_rst_n``, a waiting response is stable, and no header or AXI transfer is taken
  while the internal reset of its domain acts.

The results below are from the sign-off runs of the landing that added rows R11 to
R14 of the design review. The ten runs take about 25 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Covers
     - Result
   * - ``test=workload``
     - Sustained lookups with commits and SRAM reads back to back at the worst slot rate. Prints ``FIGURE lookups_per_us``, which must be at least 875, and gives the activity for power
     - Passes, 961.5 lookups per us
   * - ``test=edges``
     - Keys 0, ``b-1``, ``b``, ``b+1`` and 0xFFFFFFFF at boundaries ``b`` of both address engines
     - Passes
   * - ``test=same_entry``
     - A ``VECTOR`` row written, then one bit cleared, with lookups of that interval just before and after each slot. Each summary bit cleared in turn over a word that holds the header's first match
     - Passes
   * - ``test=reset_clk``
     - ``rst_n`` alone in mid-traffic and during a commit, with a header and an AXI write at the reset edge and in the first cycle after it ends. Pulses of 1 to 3 cycles in both phases of ``axi_clk``, ``DATA`` reads and commits cut at every distance from the take, and responses held with the ready low through the reset
     - Passes
   * - ``test=reset_axi``
     - ``axi_rst_n`` alone during a commit and a read, lookups running, and an access in the first cycle after it ends. One-edge resets at twelve distances after a ``VECTOR`` or ``ACTION`` commit or read is taken, with a ``STAGE`` write as soon as the readies allow and the next read checked against its own row
     - Passes
   * - ``test=table_reads``
     - ``DATA`` reads of each table against what was written, the SLVERR cases and reads of write-only registers
     - Passes
   * - ``test=vector_readback``
     - Each engine's ``VECTOR`` words read back 22 to 30 edges after their commit, the nearest
       that the bus allows, while lookups run on the interval being changed
     - Passes
   * - ``test=deep``
     - All 511 boundaries in use in all four engines, the last intervals, both banks, all four words and rules 255 and 511
     - Passes
   * - ``test=ports``
     - Port keys 0 and 65535, zero extension, and all 256 protocol values
     - Passes
   * - ``test=random``
     - Random rule sets, headers and updates, misses included
     - Passes with seeds 1 and 2

At RTL freeze the bench caught 29 of the 30 mutants drawn over all modules (the last
was proved equivalent) and 18 of the 20 drawn in control logic, and covered 100% of
lines and branches. The two control survivors make a rule word's vector register load
at every edge, or let a ``VECTOR`` commit's token also read the word. Neither changes
a port in any cycle after reset. The register then loads zero where it already holds
zero, because a bank's output is zero after every edge without a read, and a bank is
never read on the edge that writes it. The sign-off run on the top of run T3 drew the
second kind again in ``u_dst_addr`` (mutant 108, ``~cfg_write_q`` stuck at 1 in the
read of word 0). A simulation of all ten bench runs with that mutant built in gave
every output of the top, and the engine's ``vector``, ``cfg_rdata`` and ``summary``,
equal to the design's in every cycle, over 285 edges where the mutant read and the
design did not. That simulation was a scratch build and is not kept in the repository.
``signoff`` listed all three as survivors on T3, and proved 108 equivalent on T4.

A ``DATA`` read can reach a ``VECTOR`` row 22 edges after its commit at the earliest, since
the bus takes nothing new until the commit's response. ``test=vector_readback`` reads at 22
to 30 edges. A copy of the RTL whose ``VECTOR`` reads within 24 edges of a write return the
previous read's data passed the other ten runs and failed this one. In ``test=table_reads``
the AXI delay is set to 40% and then to 0% with nothing between, so the first setting has no
effect.

CI (``make ci``) runs the model self-test, the check of the generated cases and the
lock, design, bench, coverage and mutant checks of ``signoff`` on each landing. Beside
them it runs the engine's flow through placement with its target check, the early check
on each level (the top's on its synthesized netlist), and every own check on its bad
inputs.

Scripts of our own cover what ``signoff`` does not measure:

.. list-table::
   :header-rows: 1

   * - Script
     - Requires
   * - Scan shift simulation
     - A pattern passes through each chain unchanged
   * - Four-state simulation (Icarus)
     - No control output is unknown after reset
   * - Flat timing
     - No setup or hold violation across the hierarchy
   * - Floorplan and scan targets
     - 52% start, channels of at most 12 um, pin sides, macro orientation, routing layers, chains of at most 500 flops
   * - Vt mix
     - SLVT at most 32% of cells
   * - False-path proof
     - Every engine scan input reaches only SI pins of flops whose SE comes from ``scan_en``,
       and each engine's ``scan_en`` pin comes from the port through buffers only
   * - Clock report
     - Port registers within 50 ps of their clock's register mean, engine registers and
       ``axi_clk`` within 50 ps of the ``clk`` mean
   * - N-well taps
     - Every n-well island of each level's flattened GDS holds a tap (``make wells-check``),
       in place of the top's ``lvs`` wells item
   * - Banned cells and ECO changes
     - No banned instance, and at most 5% changed beyond the swaps at each level
       (``make kit-update-check``, which waits for the ECO's netlists)
