Killifish-ACL integration
=========================

Killifish-ACL (``acl_top``) classifies the IPv4 five-tuple headers of one 400G pipe
against 512 rules at 1.0 GHz in the ASAP7 PDK, and carries the pipe's 576-bit packet bus
past them with two cycles of delay. It is one hard block of 543.24 x 271.62 um that holds
four placements of the hardened partition ``field_engine`` and 40 SRAM macros, and its
ports, registers, tables and reset behaviour are given in the interface specification.

Every figure below names the run that made it. The engine's release of record is run E6c,
which passed sign-off. The top is not signed off. Its last whole sign-off run is T14
(``runs/t14_top_fitted_feeds.rst``), built on E6c's views with the through-bus and pin plan
described here, eight-cut via stacks on a 7.2 um mesh, no stacks where the east engines'
vectors enter the column, and the pins of the SRAMs there carried over the channel's straps
on stripes fitted to the rows' rail stacks. It passes hold, port skew, drop, routing, drc,
gate-level simulation, equivalence and LVS shorts, and fails on setup at one ``pkt_in``
input and on slew at four pins (see Open items). The
block's routed database and GDS exist in a build of T14; its LEF, Liberty and SDC views have
not been written (``make handoff`` has not run). Every figure that involves an SRAM is an
estimate, because the
fakerams have typical-only views (0.7 V, 25 C), and so is every power figure.

The block routes its signals on layers up to M7 and carries its power mesh on M8 and M9
over the whole die, fed from flip-chip bumps over its own area. No chip wire can cross it.
The outline was fixed at RTL freeze (commit 6e72124) and is a locked limit of 147,555 um2.

Ports and budgets
-----------------

Each budget is the chip's share of the period outside the pin, counted from the mean clock
arrival at the block's port registers. The constraints take the port register nearest that
mean as the reference (``at_mean_arrival`` in the installed ``signoff`` package's
``sdc.tcl``). Minimum delays are 0. The block assumes a ``BUFx4_ASAP7_75t_R`` driving
every input and 10 fF on every output, and the chip must drive each input at least as
strongly as that buffer. These are the specification's locked limits
(``signoff/acl_top.limits.toml``, ``constraints/acl_top/func.sdc`` and ``shift.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 28 38 12 11 11

   * - Ports
     - Edge, layer and place
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``hdr_valid``, ``hdr_data``
     - West, M6, on the tracks nearest mid-height
     - ``clk``
     - 400
     -
   * - ``hdr_ready``
     - West, M6, just above ``hdr_valid``
     - ``clk``
     -
     - 400
   * - ``pkt_in``
     - West, M6, bits 287:0 below the header pins and 575:288 above, rising northward
     - ``clk``
     - 450
     -
   * - ``pkt_out``
     - East, M6, bits 287:0 below the result pins and 575:288 above, rising northward
     - ``clk``
     -
     - 450
   * - ``res_valid``, ``res_hit``, ``res_rule``, ``res_tag``, ``res_action``
     - East, M6, on the tracks nearest mid-height, in this order northward
     - ``clk``
     -
     - 500
   * - ``s_axi_*``
     - South, M7, spread over the column between 239.2 and 304.1 um
     - ``axi_clk``
     - 900
     - 900
   * - ``clk``, ``axi_clk``
     - North, M7, within 0.5 um of the column's centre at 271.62 um
     -
     -
     -
   * - ``scan_in``, ``scan_en``
     - North, M7, west of the clocks
     - ``clk``
     - 500
     -
   * - ``rst_n``
     - North, M7, west of the clocks, next to them
     - ``clk``
     - 400
     -
   * - ``axi_rst_n``
     - North, M7, east of the clocks, next to them
     - ``axi_clk``
     - 900
     -
   * - ``test_mode``, ``scan_out``
     - North, M7, east of ``axi_rst_n``
     - ``clk``
     - 500
     - 500
   * - Every port in shift mode
     -
     - shift, 100 MHz
     - 2,000
     - 2,000

West and east pins take every other M6 track that the via stacks of the mesh leave free,
and of those the ones nearest the middle of the die's height (135.81 um). In run T5c the
690 west pins spread from 44.11 to 227.47 um and the 659 east pins from 48.78 to 222.61
um. The committed pin script (``flow/acl_top/pins.tcl``) places them by the same rule and
stops when the mesh leaves too few tracks. Because the east edge has 83 result pins in its
middle against 114 header pins on the west, ``pkt_out`` bit ``i`` does not lie level with
``pkt_in`` bit ``i``. The north and south pins are spread evenly over M7 tracks inside the
column, which runs from 237.18 to 306.06 um, with a 2 um margin at each side. West and
east pins are 0.5 x 0.032 um, north and south pins 0.032 x 0.5 um, all on the die
boundary. Run T4a has the older pin plan, and its layout does not show these positions.

The budgets hold only while every port register lies within 50 ps of its clock's mean.
Run T4a missed that (111.9 ps at SS on 115 of 1,388 port registers, with
``u_protocol_path.protocol_low[12]`` latest). The redesigned top has not been measured
after routing.

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz and must come from the same source,
divided by two, with each of its rising edges on a rising edge of ``clk``. Which ``clk``
edges it rises on does not matter to the block. There is no synchronizer between the two
domains. The constraints define ``axi_clk`` as a generated clock of the ``clk`` port, so
the block's timing takes the rising edges at the two pins as coincident and gives every
path between the domains one ``clk`` period. Skew between the two pins is not in the
block's timing, and the constraints give no allowance for it. The chip's clock tree must
deliver both pins with the same insertion delay and count what skew remains in its own
budget.

Both clock pins are on M7 at the middle of the north edge, above the column where the
block's tree starts. Inside, the tree balances the ``axi_clk`` registers and the engines'
registers to the mean of the top's ``clk`` registers, within 50 ps (our clock report).
In run T4a ``axi_clk`` landed 20.2 ps ahead of ``clk`` at SS, and the engines' registers
-14.9 to -1.2 ps off the mean at SS and +16.3 to +37.5 ps at FF. After the redesigned
top's tree (run T5b, flow report) ``axi_clk`` was 16.4 ps behind.

The top's tree is held back so that the engines' clock pins lead its registers by the
engines' own insertion delay, 429.1 to 432.8 ps at SS in the engine views read by runs T2
to T4. The insertion delay from the pins to the mean of the top's ``clk`` registers was
640.7 ps at SS after the tree of run T4 and 661.6 ps after that of run T5b (flow reports),
and 704.8 ps on the routed and extracted top of run T3. On a routed redesigned top with
E6c's engine it is not yet known. It will come with the block's Liberty (``make
handoff``).

In scan shift both clock pins carry the same 100 MHz clock, and the chains need no lockup
latches. The chip's test clock selection must switch ``axi_clk`` to that clock as well,
not to a divided copy.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous and active low, and each is registered in its
own domain before it acts. They are timed as ordinary inputs with no exception, ``rst_n``
on ``clk`` (400 ps) and ``axi_rst_n`` on ``axi_clk`` (900 ps), and the chip must drive
each from a register on that clock. Both clocks must run while either reset is low,
because ``rst_n`` also reaches the AXI slave through a register on ``axi_clk``. No table,
staging register or through-bus register is reset.

At power-up we assert both. The first ``rst_n`` after power-up must be sampled low at four
``clk`` edges or more, since the register that stretches it starts unknown. After that one
low sample is enough, and a pulse shorter than four cycles acts as one of exactly four.
``axi_rst_n`` needs one ``axi_clk`` edge low. Every table entry that a lookup can reach
must then be written over AXI before the first header is sent.

``rst_n`` alone stops lookups and leaves the AXI slave up:

- ``hdr_ready`` falls at the edge after ``rst_n`` is first sampled low. Headers accepted
  from eight edges before that first low sample up to the edge after it are dropped
  without a result, and the pipe must allow for them. ``res_valid`` is low from four edges
  after the first low sample, and ``hdr_ready`` rises four edges after release.
- A ``STAGE``, ``COMMIT`` or ``DATA`` access that has not been answered gets SLVERR. Every
  other response is held until the master takes it, and ``ENTRY`` is kept. A commit cut off
  by the reset is written whole or not at all. The AXI readies return at the first
  ``axi_clk`` edge at least five ``clk`` edges after release with no response waiting.
- The through-bus keeps passing data.

``axi_rst_n`` alone recovers the AXI slave without stopping lookups:

- ``bvalid`` and ``rvalid`` are low from the first ``axi_clk`` edge at which the pin is
  sampled low, at power-up too, so a response not yet taken is withdrawn there. An access
  taken up to the next ``axi_clk`` edge gets no response, even where its token finishes.
  ``ENTRY`` is cleared, and a commit or read still waiting for its slot is abandoned. A
  token already in flight finishes and its read data is discarded. A slot that was already
  granted still holds ``hdr_ready`` low for its one cycle.
- The readies rise at the first ``axi_clk`` edge at least six ``clk`` edges after release
  and 14 after the last token's slot. The master must write ``ENTRY`` again first.

The interface specification gives every edge.

AXI master
----------

The tables are loaded and read by one AXI4-Lite master on ``axi_clk``, through the
``ENTRY``, ``STAGE``, ``COMMIT`` and ``DATA`` registers. The master must keep to these
rules:

- One transaction at a time. The slave takes the write address and data in either order
  and drops the other readies until its response has been taken.
- ``s_axi_wstrb`` must be 0xF. Any other value gives SLVERR with no effect. Address bits
  1:0 are ignored, and responses are OKAY or SLVERR only.
- A ``COMMIT`` response or ``DATA`` read data comes only after its token has left the
  pipeline, at least 12 ``clk`` cycles after its slot. The master must not assume a
  fixed response time.
- ``STAGE`` writes need no slot. Each ``COMMIT`` and ``DATA`` read borrows one header slot,
  and slots are at least eight cycles apart, so lookups never fall below 875 M per second
  while tables are updated. The bench's workload run, with commits and SRAM reads back to
  back, gives 961.5 lookups per microsecond (sign-off runs of T4a and E6c).
- A response waits, unchanged, until it is taken. Only ``axi_rst_n`` withdraws it.

Through-bus
-----------

The pipe's 576-bit packet bus enters on the west edge (``pkt_in``) and leaves on the east
edge (``pkt_out``) exactly two ``clk`` cycles later. The parser lies to the west of the
block and the bus's consumer to the east. The bus has no valid and no reset, and it passes
data in every cycle, through either reset.

In the redesigned top each ``pkt_in`` port net has exactly one cell, a port buffer in the
west 100 um end of the middle channel between the north and south engines, with the
first-stage registers beside it. The second-stage registers and their
``BUFx6f_ASAP7_75t_R`` output drivers stand in the east end, again one cell on each
``pkt_out`` port net. A wire from a pin to its cell runs over the engines, where the top
has no rows, for at most about 100 um of M6 and 87 um of M7. Over 190 um the wire model
(``make wire-model``, a distributed M6 line at SS) gives the ``BUFx4_ASAP7_75t_R`` that the
budget assumes 256 ps of slew and 142 ps of delay at 0.25 fF per um, and 286 and 155 ps at
the kit update's 0.28 fF per um (estimates without OCV).

In run T4a, with the older bus, each ``pkt_in`` bit ran about 237 um from its pin to a
register beside the column with only the port's driver. Sign-off read -93.4 ps of setup on
``pkt_out[298]``, hold misses of 87.7 ps at SS and 64.5 ps at FF on ``pkt_in``, and 450
pins over the slew limit (worst 0.90 ns). After the redesign's tree, run T5c met hold at
both corners (+17.0 ps at SS, +5.1 ps at FF, flow report), and its one setup miss was a
scan shift path timed at the functional period. Its global route stopped with 6 overflow
in one gcell of the west end. Run T5d widens both ends from 80 to 100 um and reads E6c's
views, and its global route converged without overflow, but at global route the flow read
-187.1 ps of setup on the stage paths, whose drive buffers the flow had removed (now held).
With them held (runs T5f and T5g), global route reads the clock's spread as the main miss:
on the router's parasitics the top's register tree runs about 60 ps later than the
placement estimate it was balanced on, and the channel-end feeds detour over the engines,
so the channel ends' registers come up to 125 ps after the register mean (T5f: -179.2 ps of
setup and -115.1 ps of hold at SS after repair). Routed resistance-aware (run T10), the
channel ends' clock feeds run straight and the stage path between the two register stages
meets setup at sign-off, as do the ``pkt_out`` outputs; the ``pkt_in`` inputs miss hold by
29.4 ps at FF, and the held bus wires over the engines reach 524.7 ps of slew.

Scan and test
-------------

The block is full scan, with 42 chains on ``scan_in`` and ``scan_out``. In shift mode
``scan_en`` and ``test_mode`` are high and both clock pins run the 100 MHz shift clock.
``scan_en`` also drives the test enable of every clock gate. ``test_mode`` stays high
through the whole scan test and holds every SRAM disabled with its outputs at zero, so the
SRAMs are outside the scan test. There is no memory BIST. The SRAMs can be checked over
AXI with ``STAGE``, ``COMMIT`` and ``DATA``. In functional operation ``scan_en`` and
``test_mode`` must be held low.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Bits of ``scan_in`` and ``scan_out``
     - Flops a chain
   * - Top
     - 10
     - 9:0
     - 432 to 433 (run T4)
   * - ``u_src_addr``
     - 8
     - 17:10
     - 444 to 445 (run E4c, longest 445 in E6c's shift check)
   * - ``u_dst_addr``
     - 8
     - 25:18
     - as above
   * - ``u_src_port``
     - 8
     - 33:26
     - as above
   * - ``u_dst_port``
     - 8
     - 41:34
     - as above

Shift through every chain passes in our scan shift simulation, on the engine of run E6c (8
chains, 645 cycles) and on the top of run T4a (42 chains, longest 445 flops).

Chains are stitched by location after global placement, so their order changes with every
run. Each level's flow writes its chain list (``scan_chains.txt``) in its results folder,
and test patterns must be built from the lists of the delivered run. ``make handoff`` does
not copy these lists.

Sign-off constrains two modes, functional (``scan_en`` and ``test_mode`` held low) and
shift (both held high), and times a transition of either pin in neither. The flow gives
them ten ``clk`` periods, one shift cycle, to settle before the next capture. A capture
cycle with ``test_mode`` high is not a constrained mode.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with no power switch. The bumps
feed the top's mesh of M8 and M9 straps (1.6 um wide, 10.8 um pitch, one strap of each
rail a pitch), which reaches the engines' M5 straps and the SRAMs' supply pins through via
stacks.

Each rail has a bump every 50 um in both directions, and the other rail's bumps sit at the
centres of its squares. Pads are 16 um, and the lattice is centred on the die. The centres
below follow from ``flow/acl_top/bumps.tcl`` on the present die, and the sources of the
top's sign-off configuration match them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Centres, x (um)
     - Centres, y (um)
   * - ``VDD``
     - 66
     - 9.12 to 509.12, every 50
     - 10.81 to 260.81, every 50
   * - ``VSS``
     - 55
     - 34.12 to 534.12, every 50
     - 35.81 to 235.81, every 50

Static IR drop is limited to 3% per rail from the bumps, shared as 2.2% in the top and
0.8% in each engine. Package and bump drop are not in these figures. The top's IR run
draws each engine's power, from the engine's own sign-off run, at the engine's supply
pins, and has no node inside an engine, so the engine's drop comes on top of the top's.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Drop, ``VDD`` and ``VSS``
     - Run
   * - Engine
     - 0.8%
     - 0.50% and 0.39% (passes)
     - E6c sign-off
   * - Top, engines at their own power
     - 2.2%
     - 1.97% and 1.99% (passes)
     - T14 sign-off with E6c's engine power
   * - Block
     - 3.0%
     - not measured as a whole; at most 2.47% and 2.38% by adding the two levels' worst figures
     -

The top's worst nodes need not lie over the engines' worst, so the sum is a bound. Both
action SRAMs stand where the column's M5 straps are fed only from outside a box without via
stacks (the vectors' entry, see the plan's Power grid); their M4 pins are carried over the
channel's straps east of them, fitted to the channel rows' rail stacks.

Power at the workload is an estimate, with the bench's workload activity and the fakerams'
power as their Liberty gives it. An engine draws 67.3 mW (run E6c, and the same in E5b).
The whole block draws 317.52 mW (run T14, with E6c's engines). For the IR run the SRAMs are
given the specification's figures, 36.5 mW in each engine and 14 mW in the top.

Engines
-------

The four engines are one hardened partition with one abstract and one GDS. They sit at
the corners of the die in four orientations, so that every engine's pins face the column
and vector bit ``i`` of a north engine meets bit ``i`` of the south engine near the middle
channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Field
     - ``ENTRY`` target
     - Corner
     - Orientation
   * - ``u_src_addr``
     - Source address
     - 0
     - North-west
     - R0
   * - ``u_dst_addr``
     - Destination address
     - 1
     - North-east
     - MY
   * - ``u_src_port``
     - Source port
     - 2
     - South-west
     - MX
   * - ``u_dst_port``
     - Destination port
     - 3
     - South-east
     - R180

The engine's outline is 225.18 x 129.87 um. Its 658 signal pins are on M4 along the inner
edge, its supply pins are its M5 straps, and it uses M1 to M5. The top crosses it on M6
and above. It runs on ``clk`` alone, and every engine port is a register on both sides of
the boundary. In the functional mode the top keeps 600 ps of the period ahead of an engine
input and 450 ps behind an output. The top reads the engine through its LEF and a Liberty
model at the slow, typical and fast corners, written from the final database with its
extraction. The block's layout holds the engine as a cell of its own, merged from the
engine's GDS in the top's final stage.

Run E6c signed off with +8.0 ps of setup at SS, +4.6 ps of hold at FF, no pin over the
slew limit, clock slew within 60 ps at TT, and DRC, LVS and routing clean. Our Vt mix
check gives 14.0% SLVT cells on it. It does not keep the 25 ps setup margin meant for the
kit update. The top's runs T12 to T14 are timed against E6c's views after routing.

Top sign-off figures
--------------------

Run T14's whole sign-off (``signoff/acl_top.toml``, signoff 1.6d, recorded in
``runs/signoff.csv``), with our own checks on the same folders.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Item
     - Limit
     - Run T14
   * - Setup at SS
     - WNS at least 0
     - -18.5 ps on 1 of 9,700 endpoints (``pkt_in[93]`` to ``u_through_bus.stage_one[93]``,
       through two delay cells of the ECO's hold repair); every other endpoint meets
   * - Hold
     - WNS at least 0
     - +4.7 ps
   * - Port-register skew
     - 50 ps
     - passes; in our clock report the 1,385 port registers lie within 34.8 ps of the
       ``clk`` register mean at SS (the header registers -15.4 to +18.0 ps, ``pkt_in``
       -34.2 to -5.9 ps, ``pkt_out`` -6.8 to +34.8 ps, the result registers -22.6 to
       -4.2 ps, the scan chain ends -15.7 to +27.8 ps) and the engines' registers -36.9 to
       -1.3 ps
   * - Clock slew at TT
     - 60 ps
     - passes
   * - Data slew at SS
     - 320 ps
     - 4 pins over, worst 338.9 ps at the ``pkt_in[140]`` port buffer, whose held port wire
       the first global route detours on M7
   * - IR drop
     - 2.2%
     - ``VDD`` 1.97%, ``VSS`` 1.99% (estimate)
   * - Gate-level simulation, equivalence, RTL comparison
     - pass
     - pass (22 gate-level runs)
   * - DRC, routing, LVS shorts
     - clean
     - pass (drc on the 308 of 1,540 windows that sign-off draws); ``wells`` a tool row,
       for which ``make wells-check`` passes
   * - Global route overflow
     - 0
     - 0

Our flat timing across both levels fails on run T14 with E6c's engine. The fast corner
passes; at SS it reads -41.7 ps of setup across the boundary (an engine's scan chain to
``scan_out[27]``), -5.7 ps at the top (the result register ``u_action_path.u_result.value[79]``
to ``res_rule[7]``, 2 endpoints) and -11.1 ps of hold at the top (``scan_in[1]`` to
``u_through_bus.stage_one[553]``). Flat timing's reference register for the port budgets is
an engine's, whose clock shares no path with the top's registers but the port, so each side
carries its full derate; sign-off, whose reference is a top register, meets the same budgets
but at ``pkt_in[93]``. Inside the engines it reads +8.0 ps of setup and +20.7 ps of hold at
SS. Scan shift through all 42 chains and the four-state run from reset pass on T14's final
netlist.

Building the views
------------------

Every target runs from the root of the checkout and writes under ``build/``. A stage runs
again only when the content of its inputs changes. The top's stages read the engine's views
in ``build/field_engine/views`` and stop when one is missing, so the engine goes first. The
top, its kit ECO and the hand-off take their thread count from ``ACL_TOP_THREADS``,
``ACL_TOP_KIT_THREADS``, ``FIELD_ENGINE_KIT_THREADS`` and ``HANDOFF_THREADS`` (4 by
default), and the engine's own stages use 8.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Result
   * - ``make field_engine-final``
     - Engine from RTL to GDS, with two ECO rounds on the routed database, in
       ``build/field_engine/work/results/asap7/field_engine/base``
   * - ``make field_engine-views``
     - Engine LEF and Liberty (slow, typical, fast) from the final database and its
       extraction, in ``build/field_engine/views``
   * - ``make field_engine-abstract``
     - The same views from the tree database, for early top runs (estimates)
   * - ``make acl_top-place``, ``acl_top-cts``, ``acl_top-grt``, ``acl_top-route``
     - Top stages through detailed route, in ``build/acl_top/results/asap7/acl_top/base``
   * - ``make acl_top-eco``, ``acl_top-final``
     - The top's ECO on the routed database, then fill, netlist, SPEF and GDS with the
       engine's GDS merged (``ACL_TOP_SKIP_ECO=1`` starts from the routed database)
   * - ``make acl_top-bumps``
     - Bump feed points for the ``[power]`` sources of ``signoff/acl_top.toml``, in
       ``build/acl_top/power_sources.toml``
   * - ``make kit-prepare``
     - The kit update's layer RC and extraction rules (10% more capacitance on M1 to M7)
       and the banned cells' replacements, in ``build/kit_update``
   * - ``make field_engine-kit-eco``, ``field_engine-kit-views``, ``field_engine-kit-check``
     - The kit update's ECO on the engine's final database, its views in
       ``build/field_engine/kit_views``, and the check for banned cells and the 5% change
       limit
   * - ``make acl_top-kit-eco``, ``acl_top-kit-check``
     - The same for the top, on the ECO'd engine's views and GDS
   * - ``make handoff``
     - Both levels, base and kit builds, into ``build/handoff/LEVEL/BUILD``
   * - ``make signoff``
     - Every level to GDS, ``signoff`` on the base and kit builds of both levels, then our
       own checks
   * - ``make own-checks``, ``make wells-check``
     - Our own checks, and the n-well tap check that stands in for the top's ``lvs`` wells
       item

The kit ECO moves no macro, pin or outline. The block's pins are therefore the same in the
base and kit builds, and one engine ECO serves all four placements. Its sign-off
configurations (``signoff/field_engine_eco.toml``, ``signoff/acl_top_eco.toml``) hold each
level to its base layout's pins and outline and to the 5% change limit.

``make handoff`` writes, for each level and build, the GDS, final database, netlist, SPEF
per corner, SDC for the functional and shift modes, and LEF and Liberty per corner. ASAP7
has one set of extraction rules, and the three SPEF files of a build are copies of one
extraction. The engine's LEF and Liberty are its own views. The top's are written from its
final database with the functional constraints, clocks propagated, ideal input drive and
the final SPEF, and the top's folder also holds the engine views that it was timed with.
By default the target first makes ``field_engine-views``, ``field_engine-kit-views``,
``acl_top-final`` and ``acl_top-kit-eco``, and ``HANDOFF_BUILD=0`` takes the builds as
they stand.

``make signoff`` goes on past a failing step so that one run shows every miss, and
``SIGNOFF_ARGS=--record`` puts the figures in ``runs/signoff.csv``. Its stages, as last run
separately, add up to about 5.5 hours, and the kit ECO adds about 2 hours for the engine
on 4 threads (run K1).

The SDC files source the installed ``signoff`` package's ``sdc.tcl`` for the reference
register, so the chip's timing setup needs that package. ``make handoff`` writes each
mode's SDC from a session that has read these files on the final database, and no such
file has been written yet.

Open items
----------

- The top is not signed off. Run T14's sign-off fails on setup by 18.5 ps at one endpoint
  at SS (``pkt_in[93]`` to ``u_through_bus.stage_one[93]``, through two delay cells that the
  ECO's hold repair sized on nets without parasitics in its session) and on slew at four
  pins at SS (worst 338.9 ps at the ``pkt_in[140]`` port buffer, a held port wire that the
  first global route detours). ``signoff/pending`` lists them.
- The block's LEF, Liberty, SPEF, netlist and SDC views for the present pin plan have not
  been written: ``make handoff`` has not been run, and ``make signoff`` has not been run
  from a clean checkout in one piece.
- On T14 the clock reaches the top's registers at 718.2 ps at SS (mean).
- The kit update's ECO build of the engine (run K7, on E6c, run again with the mending of
  commit b945b65) passes its own sign-off: setup +2.4 ps at SS, hold +4.8 ps at FF, no slew
  pin over, 803 cells (4.2%) changed beyond 4,258 swaps, no banned cell left. The top's ECO
  for the kit update last ran on T12's routed database (run K9: 4,904 swaps, 735 of 23,995
  cells changed beyond them, routed clean, ``make acl_top-kit-check`` passes); its sign-off
  fails on setup by 2.1 ps at one endpoint, slew on 132 pins, and its base's drop and port
  skew. On T14 the top's kit ECO ran to its GDS (run K10: 4,907 swaps, 758 of 23,567 cells
  changed beyond them, ``make acl_top-kit-check`` passes; its own report +1.7 ps of setup at
  SS and -2.3 ps of hold at FF); its sign-off has not been run.
- The top's ``lvs`` wells item reports 2,884 n-wells without a tap inside the engines on
  T12, T13 and T14, while the engine's own run passes the same GDS and ``make wells-check``
  finds every island of T14's flattened GDS tapped. The row is a tool row.
- Flat timing fails on run T14 at SS (figures above); the clock report passes.
- All SRAM timing and all power are estimates until the SRAMs have slow and fast views.
- Five engine mutants act only at engine ports that the top reads at a fixed edge or not at
  all, and two top mutants (10 and 103) survive. They are listed, not caught.
- The placed size is 98,722 standard cells (E6c's engine four times and T4a's top)
  against the planned 103,000, with ``INTERVALS`` at its largest value (512).
