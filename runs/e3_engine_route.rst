E3: engine through global route without overflow, then routed
=============================================================

Run E3 took the engine RTL of commit 3fa8858 (unchanged since run E2) and the flow of
commit ca41ac3 and its successors from synthesis to detailed routing. The flow changes
over run E2 were aimed at the horizontal overflow that E2 left in the east end of the
strip and at the clock slew there:

- The pair channels keep only their word's logic and clock. Repair and tree buffers of
  other nets are moved to the middle of their pins, below the band, before each
  legalization.
- Clock wires over 40 um are buffered after the tree, which took 89 buffers and brought
  every clock pin under 50 ps at the typical corner.
- The level-3 SRAM is clocked with the registers, with no lead, because its address ends
  the level-2 path.
- M2 keeps 70% of its tracks and M4 95% in global routing (E2: 65% and 90%).

Global route then closed with no overflow in 707 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              404484        152177           37.62%             0 /  0 /  0
    M3              562085        219778           39.10%             0 /  0 /  0
    M4              536223        186214           34.73%             0 /  0 /  0
    M5              463239         56509           12.20%             0 /  0 /  0
    Total          1966031        614678           31.26%             0 /  0 /  0

After the tree, setup was +26.1 ps and hold +5.0 ps at both corners on the placement
estimate, with 772 hold buffers. On the router's parasitics, setup fell to -208.4 ps
(TNS -3,063.5 ps) at SS. The worst paths start at the read-data select
(``cfg_sub_q``) and at the level-2 node select (``stage2_node_select``), which fan out
to several hundred mux inputs across the strip through chains of eight to eleven slew
buffers, each driving seven to thirteen loads::

    cfg_sub_q[1]$_DFF_P_/QN     ->  8 buffers in series, 741.6 ps
    wire8733/Y (BUFx16f, 67 loads)          781.7
    load_slew8731/Y (BUFx16f, 46 loads)     967.3
    _12604_/Y (AO21x1)                     1078.6   (111 ps, most of it wire)
    u_read_data.value[4]/D                 1559.9   slack -208.4

The placement estimate priced the long wires of these trees about 230 ps lower than the
routed ones, which detour around the band where the macros block M2 and M4, so the
repair after the tree left them alone. A setup repair on the router's parasitics, tried
on the global-route database outside the flow, took the worst slack from -208 ps to
-10 ps in about five minutes. The flow now repairs slew, setup and then hold on the
router's parasitics after global route, followed by an incremental route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route before the repair
     - Global route with the repair
   * - Setup WNS, TNS at SS
     - -208.4 ps, -3,063.5 ps
     - -12.0 ps, -12.0 ps
   * - Hold WNS at SS, FF
     - -20.6 ps, -41.7 ps
     - +19.3 ps, +5.1 ps
   * - Buffers added
     - 147 (slew)
     - 160 setup, 118 hold, 344 cells resized
   * - Overflow
     - 0
     - 0
   * - Stage time
     - 707 s
     - 1,053 s

Detailed routing converged from 8,824 markers after its first pass to none after
nine passes, in 43.7 minutes on eight threads (2,823 s with the fill cells). On the
extracted parasitics setup was +156.8 ps at SS and +274.6 ps at FF, and hold -49.7 ps
at SS and -49.1 ps at FF (TNS -5,632 ps at FF, 458 endpoints). Nearly all hold misses
are on the level-3 SRAM's write data, which the registers now clock with no lead, so
that its 50 ps hold time is met by data delay alone.

The ECO stage (``flow/field_engine/eco.tcl``) repairs the routed database on its own
extraction. Hold repair at both corners with the flow's 5 ps margin took 458 failing
endpoints to none in 563 s, with 243 cells added or resized (675 cells changed with
legalization). A first version destroyed only the wires of nets on changed cells
(1,099 nets) and routed again: the router reported broken connections on untouched
nets (``checkConnectivity break``, 607 lines) and stopped with signal 11. The stage now
keeps every guide, destroys every signal wire and routes the block again, which
converged from 8,865 markers to none in seven passes and 34.9 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO
   * - Setup WNS at SS, FF
     - +156.8 ps, +274.6 ps
     - +73.1 ps, +194.2 ps
   * - Hold WNS at SS, FF
     - -49.7 ps, -49.1 ps (TNS -5,632 ps at FF)
     - +13.4 ps, +5.1 ps
   * - Router markers
     - 0
     - 0
   * - Stage time
     - 2,823 s
     - 2,802 s

These figures were read straight from the extractor in the session. Written as SPEF
and read back, as sign-off reads it, the same extraction gives clock insertion 110 to
210 ps higher at SS, and the ECO's database failed setup by 183.2 ps: the hold repair had
put a 208 ps delay cell (HB4xp67) on the level-3 SRAM's address for hold misses that the
SPEF does not show. On the SPEF the routed database before the ECO was within 10 ps::

    slow setup  -4.9 ps (TNS -9.3)   hold +16.4 ps
    fast setup +123.4 ps             hold  -8.4 ps (one endpoint)

The ECO now times on the SPEF. Its second run, from the same routed database, resized 57
cells (54 of them to a faster threshold voltage), repaired 21 hold endpoints and changed
94 cells. Routing the whole block again took 8,685 markers to none, but moved the wires
enough that setup ended below where it started:

.. list-table::
   :header-rows: 1

   * - Figure, on the SPEF
     - Routed
     - After the second ECO
   * - Setup WNS at SS, TNS
     - -4.9 ps, -9.3 ps
     - -10.7 ps, -19.9 ps
   * - Setup WNS at FF
     - +123.4 ps
     - +139.3 ps
   * - Hold WNS at SS, FF
     - +16.4 ps, -8.4 ps
     - +22.7 ps, +0.8 ps
   * - Stage time
     - 2,823 s (route)
     - 2,549 s (ECO), 383 s (fill, final report, GDS)

The misses left are on the level-2 path into the level-3 SRAM's address. A whole reroute
after each ECO does not converge on a few picoseconds, so the next round should route
only the nets that the repair touched, and clock the level-3 SRAM with a lead that shares
its 50 ps hold time between the two paths. The flow's timing after detailed routing
(``after_detail_route.tcl``) still reads the extractor directly and is optimistic by the
amounts above. The fakerams' views are typical-only, so every SRAM path here is an
estimate.

After the sign-off run, a third ECO run added a slew repair ahead of the timing repair
(45 buffers on 45 nets) and wrote the database ahead of the extraction. After the whole
reroute, setup read -298.1 ps at SS (TNS -3,459.6 ps) and +52.1 ps at FF, hold +22.0 ps
and +1.3 ps. The cause was not read in this session. The slew repair is out of the ECO
again, the write order stays, and that version has not been run.
