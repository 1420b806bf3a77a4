Killifish-ACL interface
=======================

Killifish-ACL takes one IPv4 five-tuple header per ``clk`` cycle and returns the
lowest-numbered of 512 rules that matches it, with the rule's 64-bit action and the
header's tag. Tables are written and read over a 32-bit AXI4-Lite slave on
``axi_clk``. This note gives what is seen at the ports and registers of ``acl_top``
and of the hardened partition ``field_engine``.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two, with rising edges aligned, so the two
domains are timed together and no signal between them is synchronized. Cycle and
edge numbers below count rising edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Pipe clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - AXI clock, 500 MHz, ``clk`` divided by two
   * - ``rst_n``
     - in
     - Synchronous reset of the ``clk`` domain, active low
   * - ``axi_rst_n``
     - in
     - Synchronous reset of the ``axi_clk`` domain, active low

Both resets are registered in their own domain before they act. Once the block is
running, neither has a shortest width: ``rst_n`` acts once it is sampled low at one
``clk`` edge, and ``axi_rst_n`` once it is sampled low at one ``axi_clk`` edge. The
first ``rst_n`` register holds its value low for at least four ``clk`` cycles, and
every other copy of ``rst_n`` on either clock is taken from it, so a one-cycle pulse
resets the block exactly as a four-cycle pulse does. The state of that register is
unknown at power-up, so the first ``rst_n`` after power-up must be sampled low at
four edges or more. ``rst_n`` is also registered on ``axi_clk`` for the AXI slave,
and the ``clk`` side of the command handshake is cleared by a ``clk`` register fed
from the AXI slave's internal reset. Tables, staging registers and the through-bus
are never reset.

.. list-table::
   :header-rows: 1

   * - State
     - ``rst_n``
     - ``axi_rst_n``
   * - Valid bits, ``res_valid``, slot tokens, slot spacing
     - Cleared
     - Not cleared. A token in flight finishes
   * - ``clk`` side of the command handshake
     - Cleared
     - Cleared
   * - AXI transaction in progress
     - Answered, with SLVERR where it needs the ``clk`` domain
     - Dropped without a response
   * - ``bvalid``, ``rvalid``
     - Never cleared. A response waits until it is taken
     - Low from edge G until a new access is answered
   * - ``ENTRY``
     - Kept
     - Cleared to 0

Header and result
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hdr_valid``
     - in
     - 1
     - Header present
   * - ``hdr_data``
     - in
     - 112
     - ``{src_addr[31:0], dst_addr[31:0], src_port[15:0], dst_port[15:0], protocol[7:0], tag[7:0]}``, source address in bits 111:80
   * - ``hdr_ready``
     - out
     - 1
     - Register. A header is accepted at a rising edge where ``hdr_valid`` and ``hdr_ready`` are both high
   * - ``res_valid``
     - out
     - 1
     - Result present, for exactly one cycle per accepted header
   * - ``res_hit``
     - out
     - 1
     - A rule matched
   * - ``res_rule``
     - out
     - 9
     - Index of the lowest-numbered matching rule, 0 on a miss
   * - ``res_action``
     - out
     - 64
     - That rule's action, or the default action on a miss
   * - ``res_tag``
     - out
     - 8
     - The header's tag

All ``res_*`` outputs are registers and hold their value between results. Only
``res_valid`` is reset, so the others are unknown until the first result.

A header accepted at edge 0 gives its result in the cycle after edge 12, with
``res_valid`` high. The latency is exactly 12 cycles for every header, whatever the
traffic, the rule set or the update activity. Results leave in the order in which
the headers were accepted.

``hdr_ready`` is high in every cycle except:

- the cycle of an update slot, which is at most one cycle in any eight, and only
  while a commit or a table read is waiting;
- while the ``clk`` domain is in reset (see below).

Classification
--------------

Each rule ``r`` (0 to 511) holds an inclusive range for each of the four address and
port fields, a set of protocol values, and a 64-bit action. A header matches rule
``r`` when every field lies in the rule's range and the protocol is in its set. The
result is the lowest-numbered matching rule. A rule whose ranges are empty (low
above high) matches nothing.

Each field engine holds up to 511 sorted boundaries. A boundary is the last value of
its interval. The interval of a key is the number of boundaries that the key is
strictly greater than, so with boundaries ``b0 < b1 < ...`` interval 0 is
``[0, b0]``, interval 1 is ``[b0+1, b1]``, and so on. Unused boundary slots hold
0xFFFFFFFF, which no key passes, so the key 0xFFFFFFFF falls in the last real
interval. Port keys are zero-extended to 32 bits, so their boundaries lie in 0 to
65535 and their unused slots still hold 0xFFFFFFFF.

The 511 boundaries ``s[0] < s[1] < ... < s[510]`` are held as a three-level tree of
nodes with seven boundaries each:

.. list-table::
   :header-rows: 1

   * - Level
     - Storage
     - Boundary ``j`` (0 to 6)
     - Result
   * - 1 (root)
     - flops
     - ``s[64*j + 63]``
     - ``c1`` = number of root boundaries below the key
   * - 2 (node ``c1``)
     - flops, 8 nodes
     - ``s[64*c1 + 8*j + 7]``
     - ``c2``
   * - 3 (row ``8*c1 + c2``)
     - 64x256 SRAM
     - ``s[64*c1 + 8*c2 + j]``
     - ``c3``

The interval is ``64*c1 + 8*c2 + c3``. With ``INTERVALS`` = 256 the root uses
boundaries 0 to 2 only (its other slots hold 0xFFFFFFFF, whatever is written),
level 2 uses nodes 0 to 3 and level 3 uses rows 0 to 31.

The rule vector of interval ``i`` in a field has bit ``r`` set when rule ``r``'s
range in that field covers the whole interval. It is stored as four 128-bit words,
word ``w`` holding rules ``128*w`` to ``128*w + 127``. The word summary of an
interval has bit ``w`` set when word ``w`` has any bit set. Summaries are stored in
the level-3 row of the interval's parent node.

The protocol maps through a 256-entry table to one of 16 labels. A label has a
512-bit rule vector and a 4-bit word summary of its own. The block ANDs the five
word summaries into a mask, reads only the rule-vector words whose mask bit is set,
ANDs the five vectors and returns the lowest set bit. A word outside the mask reads
as zero, which gives the same result as reading it, since its AND is zero. The
tables must therefore keep each summary bit set wherever its word has any bit set.
A summary bit that is set over an all-zero word is allowed and only costs a read.

Through-bus
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pkt_in``
     - in
     - 576
     - Packet data from the parser, sampled at every rising edge of ``clk``
   * - ``pkt_out``
     - out
     - 576
     - ``pkt_in`` delayed by exactly two cycles

The value on ``pkt_in`` before edge ``t`` appears on ``pkt_out`` after edge
``t+1``. The bus has no valid and no reset. It passes data in every cycle, reset
included.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - Byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - Must be 0xF; any other value gives SLVERR and no effect
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - Byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     -
   * - ``s_axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)

All ready and valid outputs are registers. Address bits 1:0 are ignored. The slave
handles one transaction at a time. While idle it holds ``awready``, ``wready`` and
``arready`` high. The write address and data can arrive in either order or together,
and each ready drops once its channel has been taken. Once a write channel has been
taken, ``arready`` drops too, and once a read address has been taken alone,
``awready`` and ``wready`` drop, until the operation is complete. When a write
channel is taken at the same edge as the read address, the other write ready stays
high and the write is carried out first. The B or R response is
given once the operation is complete, and the readies rise again one ``axi_clk``
cycle after the response has been taken.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``INFO``
     - RO
     - Bits 15:0 ``INTERVALS``, bits 31:16 the rule count (512)
   * - 0x010
     - ``ENTRY``
     - RW
     - Table entry for ``COMMIT``, ``STAGE`` and ``DATA``
   * - 0x014
     - ``COMMIT``
     - WO
     - A write of any value commits the staging register of ``ENTRY``'s target into ``ENTRY``
   * - 0x020 + 4k
     - ``STAGE[k]``, k = 0 to 7
     - WO
     - Word ``k`` of the staging register of ``ENTRY``'s target
   * - 0x040 + 4k
     - ``DATA[k]``, k = 0 to 7
     - RO
     - Word ``k`` of the entry that ``ENTRY`` names, read from the table

Reads of a write-only register return 0 with OKAY, and writes to a read-only
register are ignored with OKAY, where the access is valid as described below. Every
other offset gives SLVERR, with read data 0 and no effect. ``ENTRY`` is cleared by
``axi_rst_n`` and kept through ``rst_n``.

``ENTRY`` fields (other bits read as 0 and are ignored when written):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 8:0
     - ``row``
     - Row, node, interval, protocol, label or rule, by table
   * - 13:12
     - ``word``
     - Rule-vector word (``VECTOR``), or macro half (``PVECTOR``)
   * - 18:16
     - ``table``
     - Table within the target
   * - 22:20
     - ``target``
     - 0 source address, 1 destination address, 2 source port, 3 destination port, 4 top

A ``COMMIT``, ``STAGE`` or ``DATA`` access, read or write, whose target is 5 to 7, or
whose table is not listed below for its target, gives SLVERR with read data 0, has
no effect and takes no update slot. Row bits above a table's size are ignored.
``DATA[k]`` for a word that the entry does not have returns 0.

Tables
~~~~~~

Each target has its own 256-bit staging register of eight words. A commit copies
the words that the table uses, in the layout below, and leaves the staging register
unchanged, so entries that share words need only the words that differ. Reading
``DATA[k]`` returns word ``k`` of the stored entry in the same layout. Bits that the
entry does not hold (bits 31:4 of ``LABEL`` and ``PSUMMARY``) read as 0. The ``word``
field is ignored by every table but ``VECTOR`` and ``PVECTOR``, and ``PVECTOR`` reads
only its bit 0.

.. list-table::
   :header-rows: 1

   * - Target
     - Table
     - Name
     - Row
     - Words
   * - 0 to 3
     - 0
     - ``ROOT``
     - ignored
     - 0 to 6: root boundaries 0 to 6
   * - 0 to 3
     - 1
     - ``NODE``
     - node, bits 2:0
     - 0 to 6: level-2 boundaries 0 to 6
   * - 0 to 3
     - 2
     - ``LEAF``
     - row, bits 5:0
     - 0 to 6: level-3 boundaries 0 to 6; 7: word summaries of children 0 to 7, child ``c`` in bits ``4c+3:4c``
   * - 0 to 3
     - 3
     - ``VECTOR``
     - interval, bits 8:0; ``word`` selects rule word ``w``
     - 0 to 3: rules ``128*w + 32*k`` to ``128*w + 32*k + 31``, lowest rule in bit 0
   * - 4
     - 0
     - ``LABEL``
     - protocol, bits 7:0
     - 0: label in bits 3:0
   * - 4
     - 1
     - ``PSUMMARY``
     - label, bits 3:0
     - 0: the label's word summary in bits 3:0
   * - 4
     - 2
     - ``PVECTOR``
     - label, bits 3:0; ``word`` bit 0 selects half ``h``
     - 0 to 3: rule word ``2h``; 4 to 7: rule word ``2h+1``, each as in ``VECTOR``
   * - 4
     - 3
     - ``ACTION``
     - rule, bits 8:0
     - 0: action bits 31:0; 1: action bits 63:32
   * - 4
     - 4
     - ``DEFAULT``
     - ignored
     - 0: default action bits 31:0; 1: bits 63:32

With ``INTERVALS`` = 256, interval bit 8, ``NODE`` row bit 2 and ``LEAF`` row bit 5
are ignored, and ``ROOT`` words 3 to 6 read as 0xFFFFFFFF.

Nothing is reset, so every entry that lookups can reach must be written before
traffic starts. The order is free.

Updates
~~~~~~~

A ``STAGE`` write reaches the staging register within a few cycles and needs no
update slot. A ``COMMIT`` or a ``DATA`` read is carried by an update slot. The
update controller lowers ``hdr_ready`` for one cycle, and a token takes the place
of a header in the pipeline. Slots are at least eight cycles apart, and one spacing
counter serves commits and reads together.

Each stage that holds the target table writes it, or reads it, as the token passes:

.. list-table::
   :header-rows: 1

   * - Table
     - Edge after the slot
   * - ``LABEL``
     - 1
   * - ``ROOT``
     - 2
   * - ``NODE``, ``LEAF``
     - 3
   * - ``PSUMMARY``
     - 4
   * - ``VECTOR``, ``PVECTOR``
     - 7
   * - ``ACTION``
     - 11
   * - ``DEFAULT``
     - 12

A header accepted before the slot sees the old contents of every table, and one
accepted after it sees the new contents, so every header is classified against one
consistent set of tables. The write response of a ``COMMIT`` and the read data of
``DATA`` are given after the token has passed edge 12.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a commit on the same entry
     - Decided by the order of the header and the slot, as above. Clearing one bit of a ``VECTOR`` row takes effect for every header accepted after the slot.
   * - Two commits to one row
     - Carried out in the order in which their writes were taken; the second one stays.
   * - An AXI read and write to one address
     - Carried out in the order taken; taken at the same edge, the write comes first.
   * - Staging writes while a commit is in flight
     - Cannot happen. The slave takes no new write until the commit's response has been given, so staging stays stable while the token reads it. After ``axi_rst_n``, which drops the response, the readies wait until the token has passed (see Resets).
   * - A ``DATA`` read in flight at ``axi_rst_n`` and the next read
     - The next read returns its own entry. The data of the read in flight is discarded.
   * - A response waiting for its ready at ``rst_n``
     - Held, unchanged, until it is taken. Only ``axi_rst_n`` withdraws a response.
   * - SRAM reads and commits competing for slots
     - The slave holds one operation at a time, so at most one token is in flight. Reads and commits are carried out in the order taken.
   * - Lookups and tokens on one SRAM port
     - A token takes a pipeline position of its own, so no lookup uses the port at that edge.

Resets
~~~~~~

``rst_n`` alone. Let edge E be the first rising edge of ``clk`` at which ``rst_n``
is sampled low, and edge R the first edge at or after E+4 at which ``rst_n`` is
sampled high. A pulse shorter than four cycles therefore acts as one of exactly four
(R = E+4), and a longer pulse is not lengthened. Let S be E+2 when E is an
``axi_clk`` edge, and E+3 otherwise.

- ``hdr_ready`` is low from edge E+1. The header taken at edge E+1, if any, is the
  last one accepted.
- ``awready``, ``wready`` and ``arready`` are low from edge S. A transfer taken at
  S, if any, is the last one taken before the reset.
- The ``clk`` domain's internal reset acts at edges E+4 to R+3. Headers accepted at
  edges E-8 to E+1 are dropped without a result. Results of headers accepted at edge
  E-9 or earlier are delivered. ``res_valid`` is low from edge E+4.
- A token in flight that has not reached its table's stage by edge E+3 is dropped,
  so a commit cut off by ``rst_n`` is written whole or not at all.
- ``rst_n`` clears no AXI response. Every access that has been taken is answered (a
  write is taken once both its address and its data are), and each response is held,
  unchanged, until it is taken. A ``STAGE`` or ``COMMIT`` write or a ``DATA`` read
  that has not been answered before edge S is answered with SLVERR (read data 0) at
  edge S, or at S+2 if it was taken at S. Its commit follows the token rule above, and a
  ``STAGE`` write answered this way may or may not have reached the staging
  register. Other accesses complete normally. A write of which only the address or
  only the data has been taken by edge S waits for the other ready and is then
  carried out normally.
- ``hdr_ready`` rises at edge R+4, so the first header can be taken at edge R+5. The
  AXI readies rise at the first ``axi_clk`` edge at or after R+5 at which no response
  is waiting. The first AXI
  transfer can therefore be taken at edge R+7 at the earliest.

``axi_rst_n`` alone. Let G be the first rising edge of ``axi_clk`` at which
``axi_rst_n`` is sampled low, and H the first ``axi_clk`` edge after G at which it
is sampled high. Edges below are counted in ``clk`` edges, so H is G+2 for a reset
that is sampled low at one ``axi_clk`` edge.

- ``bvalid`` and ``rvalid`` are low after edge G, as AXI requires of a slave in
  reset, and stay low until a new access is answered. A response that has not been
  taken by edge G is withdrawn at G, and an access taken at or before edge G+2 gets
  no response, even where its token is still finishing.
- The AXI readies drop at the next ``axi_clk`` edge, G+2. A transfer taken at that
  edge is dropped.
- The slave's internal reset acts at ``axi_clk`` edges G+4 to H+2. It clears
  ``ENTRY`` and drops every transaction in progress. A dropped ``STAGE`` write may
  or may not have reached the staging register.
- The ``clk`` side of the handshake is cleared at edges G+4 to H+3. A commit or read
  still waiting for its slot is abandoned and not carried out. A slot at edge G+4,
  if one was already granted, holds ``hdr_ready`` low for its cycle but carries no
  token. A token sent at edge G+3 or earlier finishes, and a commit that it carries
  is written whole, from the staging register as it stood before the reset. The read
  data of such a token is discarded and never answers a later read.
- ``axi_rst_n`` alone does not stop lookups.
- The AXI readies rise at the first ``axi_clk`` edge that is at or after H+6 and at
  or after T+14, where T is the slot edge of the last token sent. No transfer is
  taken while a token is in flight, so no staging register changes under a commit.
  An access presented in the first cycle after the reset ends waits for its ready
  and is then carried out normally. ``ENTRY`` must be written again first, since
  ``STAGE``, ``COMMIT`` and ``DATA`` act on the entry that it names.

Both resets together, and at power-up. The AXI readies rise at the first
``axi_clk`` edge that the release rules of both resets allow. A token that
``rst_n`` has cleared is not waited for, so T+14 does not apply to it.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also drives the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - High throughout scan test. Holds every SRAM disabled, so no SRAM table is written and every SRAM output is forced to zero
   * - ``scan_in``
     - in
     - 42
     - Chain inputs, ten top chains then eight for each engine in target order
   * - ``scan_out``
     - out
     - 42
     - Chain outputs

Both are held low in functional operation. In shift mode both clock ports run at
100 MHz. Scan flops are inserted after synthesis, so the RTL ties ``scan_out``
low.

Field engine ports
------------------

The partition ``field_engine`` runs on ``clk`` alone. Every port is a register on
both sides of the boundary. Edges are counted from the header's acceptance at the
top, as above.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - Internal reset from the top, active low. The engine registers it once, so its logic is reset at the same edge as the top's. Let X be the edge at which the pin is sampled low. ``summary_valid`` is low from edge X+1. A token that reaches its table at edge X or earlier is carried out, and a later one is dropped
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Chains
   * - ``key_valid``, ``key_value``
     - in
     - 1, 32
     - Lookup key, taken into the key register at edge 1
   * - ``summary_valid``, ``summary``
     - out
     - 1, 4
     - Word summary of the key's interval, registered at edge 4. ``summary_valid`` is low in a token's position
   * - ``mask``
     - in
     - 4
     - AND of the five summaries, from the top's register at edge 5, taken into the mask register at edge 6
   * - ``vector``
     - out
     - 512
     - The interval's rule vector, registered at edge 8. In a cycle with a lookup, words outside the mask are zero. In other cycles the vector is not defined, and a ``VECTOR`` read shows its word there
   * - ``cfg_token``
     - in
     - 1
     - Token for this engine, in the pipeline position of ``key_valid``
   * - ``cfg_write``
     - in
     - 1
     - 1 for a commit, 0 for a read
   * - ``cfg_table``, ``cfg_row``, ``cfg_word``
     - in
     - 2, 9, 2
     - Entry, as in ``ENTRY``. Held steady while a token is in flight
   * - ``cfg_sub``
     - in
     - 3
     - Word ``k`` for a read, or the staging word for ``cfg_stage``
   * - ``cfg_stage``, ``cfg_wdata``
     - in
     - 1, 32
     - Staging word write. A token commits the staging words whose ``cfg_stage`` came at least one cycle before ``cfg_token``. ``cfg_stage`` is low, with ``cfg_sub`` held, from the cycle of ``cfg_token`` until edge 9
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - Read data. ``cfg_rdata`` is loaded at edge 2 (``ROOT``), 3 (``NODE``), 4 (``LEAF``) or 9 (``VECTOR``) and held until the next read. ``cfg_rvalid`` is high for the one cycle after that edge

The level-3 SRAM latches its address at edge 3 and the rule SRAMs at edge 7, so the
engine's SRAM ports see at most one access per edge.
