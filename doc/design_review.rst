Killifish-ACL design review
===========================

The plan was reviewed against the requirements before any design work. Each finding
below is a fault shown by a concrete failing case, and the plan now carries its fix.
The row marked Note is a remark that needs no change. Nothing had been synthesized or
placed, so the delays, slews, widths and buffer counts in the failing cases are
estimates. The last column gives the state of each covering test or run, from the
sign-off runs at commit 773ad96 and from runs E1 and T1.

Rows R8 to R10 come from a later review of two changes to the engine that followed
run E1 (commit 3fa8858). Rows R11 to R14 come from a second reading of the plan,
worked through on the RTL of commit b16acb0 by directed bench runs. Each rule word now keeps its own copy of staging words 0 to
3, and a ``VECTOR`` read returns through the word's vector register. We checked them
on the current RTL by reading, by simulation of the engine alone and by runs of the
top-level testbench. R8 and R9 are fixed, and R10 records what was checked without a
fault.

Row R23 comes from bench runs of the AXI slave's reset against the AMBA AXI4 rule that
a slave in reset drives ``BVALID`` and ``RVALID`` low (section A3.1.2, Reset), after run
T11.

Rows R15 to R22 come from a review of the through-bus change (run T5), by a reviewer who
had only the requirements and the changed plan. The reviewer recomputed the outline, the
track and pin counts, the M6 resistance, the slew and delay table and the channel-end
areas, which hold, with timing models of the kit's Liberty and extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 24 18 18

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - high
     - The platform models of fakeram_256x128 and fakeram_256x64 OR the write data
       into the old row. Memory starts at X, so a written row keeps X bits, the
       five-way AND is X and the first lookup returns an unknown rule and action.
       A rule bit once set can never be cleared.
     - Project models of all three macros, in which a write replaces the row and
       a disabled read gives X. All configurations name them, and the platform
       models are never compiled.
     - Bench run ``test=same_entry``, which writes a ``VECTOR`` row, clears one bit
       and looks the interval up.
     - Passes.
   * - R2
     - medium
     - The compare rule was open. If a key counted a boundary that it equals,
       no pad would lie above the key 0xFFFFFFFF. At 256 intervals the destination
       255.255.255.255 would give ``c1`` = 7, read the unwritten level-3 row 63 and
       set a bank bit with no bank behind it. At 512 it would land in interval 511,
       which is not written unless all 511 boundaries are in use.
     - A boundary is the last value of its interval, a key counts it only when
       strictly greater, and pads are 0xFFFFFFFF. At 256 intervals the root makes
       three compares and gives a 2-bit ``c1``.
     - Model self-test ``model/selftest.py`` at 512 and 256 intervals. Bench runs
       ``test=edges`` (keys 0, ``b-1``, ``b``, ``b+1`` and 0xFFFFFFFF), ``test=deep``
       (all 511 boundaries in use) and ``test=ports`` (keys 0 and 65535).
     - The self-test passes all 94,473 checks at both sizes. The three bench runs
       pass.
   * - R3
     - high
     - A reset of one domain alone left a toggle handshake unequal. After
       ``axi_rst_n`` alone the ``clk`` side saw a new request and committed stale
       staging into a live row. After ``rst_n`` alone the AXI side saw an
       acknowledge and answered OKAY for a commit that was not written. With a
       plain level handshake, a late acknowledge of a read cut off by ``axi_rst_n``
       completed the next read with the wrong row.
     - Four-phase level handshake, with each side cleared by the other domain's
       registered copy of its reset. The AXI readies stay low after either reset
       until the handshake is idle. A cut-off commit is written whole or not at
       all, with its response given in the interface specification.
     - Bench runs ``test=reset_axi`` (``axi_rst_n`` during a commit, and a read in
       the first cycle after it ends) and ``test=reset_clk`` (``rst_n`` during a
       commit).
     - Both pass.
   * - R4
     - high
     - A combinational ready could not follow ``rst_n`` within the port budgets.
       ``hdr_ready`` would have 170 ps for a route of over 240 um with no buffer
       site over engine 0, and ``s_axi_awready`` would have -330 ps. A registered
       ready takes one more transfer at the edge where the reset is first sampled.
     - All ready outputs are registers. Each reset pin is registered before it
       acts, and the ``clk`` domain's internal reset waits until the readies are
       low. The lag is a fixed number of cycles, and a header accepted before the
       internal reset acts is dropped without a result.
     - Bench run ``test=reset_clk``, with a header and an AXI write at the reset
       edge and in the first cycle after the reset ends. Placed timing of the reset
       paths, with no exception on them.
     - The bench run passes. The reset paths are timed in the placement of run T1
       with no exception.
   * - R5
     - medium
     - Table reads use the slot token, but slots were granted only for waiting
       commits, so a read with no commit behind it did not complete. A separate
       limit for reads would let a read slot and a commit slot fall in the same
       eight cycles, which gives 750 M lookups/s against the need of 762 Mpps.
     - One spacing counter serves commits and reads together, so there is at most
       one slot in any eight cycles (875 M lookups/s at worst).
     - Bench run ``test=workload``, with commits and SRAM reads back to back. Its
       ``FIGURE lookups_per_us`` must be at least 875.
     - Passes with 961.5 lookups per us.
   * - R6
     - medium
     - The engine's macro band (eight 16.72 x 84 um rule SRAMs and one
       33.25 x 46.8 um level-3 SRAM on a 230 um edge) leaves about 63 um between
       macros. With all logic in the strip, each pair channel carries about 396
       nets and the level-3 channel 521, which need 57.9 um of M3 and M5 before
       halos, supply straps and hold buffers.
     - Each facing pair holds bank 0 and bank 1 of one word, with that word's bank
       select, zero forcing and vector register inside the pair's channel, so about
       270 nets leave it. The floorplan script checks the escape before placement.
     - The engine's global route with no overflow, and its congestion map kept in
       ``runs/``.
     - Closed in run E3: no overflow (M2 37.6%, M4 34.7% of their tracks), and
       the congestion map is ``doc/images/field_engine_congestion.png``. Run E1
       overflowed by 19,170 and run E2 by 153, before the staging copies, the reads
       through the vector register and the clearing of the pair channels.
   * - R7
     - medium
     - With the macros unflipped in a north engine, the rule SRAMs' clock pins are
       84 um from the logic strip. Hung on register-tree leaves, they see about
       110 ps of clock slew against the 60 ps limit. Buffered, they are clocked
       about 50 ps late and need about 3,000 more hold buffers per engine.
     - All macros are flipped so that their clock, address, enable and write pins
       face the strip.
     - The engine's clock tree report, with SRAM clock-pin slew, SRAM clock arrival
       against the register mean, and the hold-buffer count.
     - Run on the final database of run E3 with its SPEF, a corner a session
       (``make field_engine-final-clock-report``). At TT the rule SRAMs' clock pins
       slew 34.4 to 36.3 ps and the level-3 SRAM's 18.4 ps, against the 60 ps limit.
       The rule SRAMs are clocked 39 to 65 ps ahead of the register mean (334.3 ps),
       and the level-3 SRAM 27 ps ahead. The engine has 904 hold cells. The
       registers' arrivals spread from 254.7 to 454.7 ps, which is still too wide
       for the port registers (sign-off port skew 96.5 ps at SS, open).
   * - Note
     - not a fault
     - The level-2 stage (node select, seven compares, encode) is estimated at
       about 880 ps at SS, which leaves under 100 ps once the 25 ps kit-update
       margin is kept.
     - No change, because the estimate closes. The path is the first one read at
       the first placement of the engine.
     - Placed timing of the engine's level-2 path.
     - Run E1 placed it at 829 ps against 920 ps, with 91 ps of slack.
   * - R8
     - low
     - The vector register now loads the bank output unmasked, and its clearing load
       after a read is armed by the read flag or by the reset. With ``rst_n`` low for
       one cycle, the engine's reset is high for one cycle. A lookup at edge 6 in that
       cycle still enables its rule SRAMs but sets no read flag, so the reset's own
       clearing load takes the row one edge later and nothing clears it afterwards.
       Every later lookup whose mask leaves that word out then sees the old row on
       ``vector``, against the port rule that such words are zero. In a simulation of
       the engine alone with every vector bit set and mask 0001 after the pulse, words
       1 to 3 are non-zero in all 25 later lookups. The engine before commit 3fa8858,
       or a reset of two cycles, gives none. The top's result is not affected,
       because the protocol vector register forces words outside the mask to zero.
     - Gate each word's lookup enable with the engine's reset (``word_lookup`` AND
       ``engine_rst_n``), so that no SRAM read starts while the reset acts and the
       clearing load takes zero. With that change the same simulation gives no fault.
     - Proposed: a bench check that words outside the mask are zero at each engine's
       ``vector`` port in every cycle with a lookup, and a one-cycle ``rst_n`` pulse
       in run ``test=reset_clk`` while a lookup is at edge 6. The bench checks only
       the top's outputs, and its shortest ``rst_n`` pulse is four cycles.
     - Fixed in the RTL as proposed. The bench cannot see the engine's ports, so the
       proposed port check was not added, and the interface now asks for pulses of at
       least four cycles (R9), with which the case cannot arise at the top.
   * - R9
     - low
     - The interface gives no shortest ``rst_n`` pulse. With a one-cycle pulse first
       sampled at an ``axi_clk`` edge E, a ``COMMIT`` write can be taken at E+2, where
       the AXI readies drop. The slave's registered ``rst_n`` is low only from E to
       E+2, so the write is decoded after the reset and raises its request at E+4,
       the edge at which the ``clk`` side's internal reset acts. The commit is then
       carried out in a slot and answered OKAY at E+20. The bench counts an access
       taken at E+2 as cut off and expects SLVERR, so run ``test=random`` with
       one-cycle pulses fails at seeds 1 and 2 (``access 0x0014 cut off by rst_n got
       no response``), although the written row and the OKAY agree.
     - The interface gives a shortest low time of four ``clk`` cycles for each reset.
       The slave then still sees the reset when it decodes an access taken where the
       readies drop, in either phase of ``axi_clk``, and answers SLVERR. R8 cannot
       arise at the top with such pulses.
     - Runs ``test=random`` (pulses of 4 to 11 cycles) and ``test=reset_clk`` (5 to
       8 cycles) keep to that rule.
     - Fixed in the interface at first, then in the RTL by R13, which removes the
       shortest pulse again.
   * - R10
     - none
     - Checked without a fault. The staging copies take the same data and load
       enable as the engine's staging register, so a ``STAGE`` write cut off by
       either reset loads both or neither. ``VECTOR`` commits and reads keep their
       order against lookups taken just before and after the slot. A pulse of one or
       three cycles on the engine's ``rst_n`` at each of edges 1 to 12 of a
       ``VECTOR`` commit writes the row whole exactly when the reset acts after edge
       7, and a read registers its data exactly when the reset acts after edge 9. In
       ``test_mode`` the wrappers hold the bank outputs at zero, so no SRAM X reaches
       the vector or read registers. The top captures engine read data at edge 12,
       three edges after the engine registers it. The engine has 3,559 flops in
       eight chains of 444 to 445, under the planned 450.
     - No change.
     - Staging copies: runs ``test=table_reads`` (a ``VECTOR`` row of every word and
       bank written and read back), ``test=same_entry`` (a ``VECTOR`` bit cleared
       and restored under traffic) and ``test=reset_clk`` (``VECTOR`` commits cut at
       slot+2 to slot+4, repeated with reused staging). Reads through the vector
       register: ``DATA`` reads next to lookups in runs ``test=table_reads`` and
       ``test=workload``, each compared with the table image. The AND register
       loaded only for lookups: the result check of every run.
     - The four runs pass on the current RTL, with 961.5 lookups per us in the
       workload. A check added at the engine ports found no word outside the mask
       in any of them.
   * - R11
     - none
     - ``axi_rst_n`` alone, sampled low for one ``axi_clk`` edge just after an
       ``ACTION`` commit's token has entered the pipeline. If the ``clk`` side of the
       handshake looked idle once cleared, the slave would raise its readies, take a
       new ``STAGE`` write and change staging before the token writes it at edge 11,
       and the token's read data could answer the next read. It does not happen,
       because ``link_idle`` also waits for the token in flight, which ``axi_rst_n``
       does not clear. With a token at edge 210 the first transfer after the reset
       was taken at edge 227 and the row read back whole from the old staging.
     - No change to the RTL. The interface now gives the edge at which the readies
       rise after ``axi_rst_n``: the first ``axi_clk`` edge at or after both H+6
       and T+14.
     - Run ``test=reset_axi`` (commits and reads of ``VECTOR`` and ``ACTION`` rows
       cut by one-edge resets at twelve distances) and the bench's check that no AXI
       transfer is taken while a token is in flight.
     - Passes on the RTL of commit b16acb0 and on the current RTL.
   * - R12
     - none
     - ``rst_n`` alone while a ``DATA`` read's token is in flight, or while
       ``rvalid`` or ``bvalid`` waits for its ready. If ``rst_n`` reset the slave,
       the read would be dropped, the master would wait forever, and a waiting
       response would be withdrawn. It does not happen, because the slave's reset
       comes from ``axi_rst_n`` alone. ``rst_n`` reaches the slave as a separate
       input that answers a cut-off access with SLVERR and holds the readies low,
       and never clears a response.
     - No change to the RTL. The interface no longer says that ``rst_n`` clears
       the slave, and gives the edge of each SLVERR.
     - Run ``test=reset_clk`` (responses held with the ready low through pulses of
       1 to 12 cycles, and ``DATA`` reads and commits at every distance from the
       take), with assertions in every run that ``rvalid`` and ``bvalid`` fall only
       at a handshake or after ``axi_rst_n`` and that a waiting response is stable.
     - Passes on the RTL of commit b16acb0 and on the current RTL.
   * - R13
     - medium
     - A one-cycle ``rst_n`` pulse, which the requirements allow. The internal reset,
       the engines and the slave's copy each saw the reset on one edge only. A
       ``COMMIT`` taken where the readies drop (E+2, or E+3 between ``axi_clk``
       edges) was decoded after the slave's copy had risen again, carried out and
       answered OKAY about 20 cycles later, where a long pulse answers SLVERR and
       writes nothing. A two-cycle pulse between ``axi_clk`` edges did the same.
     - The first ``rst_n`` register is held low for at least four cycles, and every
       ``clk`` and ``axi_clk`` copy of the reset is taken from it, so that every
       pulse acts as one of four cycles or more. The interface gives the release
       edge as R = max(first high edge, E+4), and the lags of longer pulses are
       unchanged. The shortest pulse of R9 is gone.
     - Run ``test=reset_clk`` (pulses of 1, 2 and 3 cycles in mid-traffic, in both
       phases of ``axi_clk``, with an access as the pulse falls and another in the
       first cycle after it), and the assertions that no header or AXI transfer is
       taken while either internal reset acts.
     - Fails on the RTL of commit b16acb0 (an access cut off by ``rst_n`` got no
       SLVERR, and ``hdr_ready`` rose at E+5). Passes on the current RTL.
   * - R14
     - medium
     - The top's static IR-drop run must load each engine with its own power. Each
       engine's SRAMs alone draw 8 x 4.0 + 4.5 = 36.5 mW at the specification's
       figures, 146 mW for four, against 14 mW for the top's own SRAMs. The top's
       limits give SRAM power for the top's macros only, so a run without the
       engines' power would miss well over 40% of the estimated 0.35 W.
     - The sign-off configuration names the engine as a hardened macro with no
       power figure of its own, so that each instance is loaded with the power of
       the engine's own sign-off run, and the top's run needs that run's result.
       The limits share the drop between the levels, 0.8% in the engine and 2.2% at
       the top.
     - The top's ``ir`` check, in a whole sign-off run of both levels.
     - Run on the top of run T3 with the engine of run E4c (67.3 mW each): the drop
       is 2.57% on VDD and 2.66% on VSS, against 2.2%, so the fix holds and the grid
       does not yet meet the limit. Listed in ``signoff/pending``.
   * - R15
     - high
     - The plan repeated the wire between the through-bus stages only at the flow's
       100 um limit, so a first-stage ``SDFHx1`` drove the first segment. At SS it
       gives 302 ps of slew over 100 um at 0.18 fF per um and 416 ps at the 0.256
       fF per um of neighbours at minimum spacing, while the placement estimate reads
       under 320 ps, so repair would leave it.
     - A ``BUFx6f_ASAP7_75t_R`` follows each first-stage register in the west end,
       and the slew and delay table uses 0.25 and 0.28 fF per um.
     - Top sign-off ``electrical`` slew on the routed top.
     - Buffers in place from run T5. Not yet routed.
   * - R16
     - medium
     - The flow's repeaters on the stage wires landed at fixed distances from the
       loads, so about 350 of them fell inside the column at mid-height among the
       AND and the priority encoder, and the bus took 576 of the 690 free M6 tracks
       there, where the vector wires via down from M7. The first placement of run
       T5 put 567 repair buffers in that band.
     - Two crossing buffers per wire, in the 12 um channels beside the column,
       spread over 180 um in bit order. The net between them is held.
     - Placement and global route of run T5 (buffers by zone, congestion map).
     - See run T5.
   * - R17
     - low
     - An early second-stage register misses hold at ``pkt_out`` at FF by 1 to 3 ps
       with its output buffer next to the pin.
     - Hold repair at both corners covers the path between register and output
       buffer. The port net itself is held.
     - Top sign-off ``timing`` hold at FF.
     - Open until T5 is signed off.
   * - R18
     - low
     - Most ``pkt_in`` bits need one or two delay cells, not some, since a late port
       register needs about 60 ps after the pin at FF.
     - The plan says so, and the cells go between the port buffer and the register
       in the west end, whose area allows them (58 to 63% with R15).
     - Top sign-off ``timing`` hold at SS and FF.
     - Open until T5 is signed off.
   * - R19
     - low
     - The segment table took 60 ps of clock to output and left out the 50 ps of
       port skew. ``SDFHx2`` gives 84 ps at SS, and ``res_*`` loses most of its room.
     - The table uses 84 ps and the skew. ``res_*`` has 7 ps left in the estimate.
     - Top sign-off ``timing`` setup on ``res_*``.
     - Open until T5 is signed off.
   * - R20
     - low
     - The pin wires reach 120 um, above the 100 um that the plan applied to every
       net, and the plan did not say where repair would put buffers on them.
     - The ``pkt_in`` and ``pkt_out`` port nets are held, so they keep one cell at
       the channel end. The header and result port nets are repaired like others.
     - Top sign-off ``electrical`` slew on the port nets.
     - Open until T5 is signed off.
   * - R21
     - low
     - The plan's fence had no tool command behind it in the installed OpenROAD.
     - The plan names the odb regions and groups that the flow uses, and says when
       they are dropped.
     - Placement of run T5 (cells of the channel ends by region).
     - Fixed in the plan.
   * - R22
     - low
     - The 690 west pins fill every free M6 track within 45 um of the middle, which
       holds only at the mesh's present phase. Another phase leaves 650 to 677.
     - The pin script stops when the tracks run short, and the plan says so.
     - Floorplan of run T5.
     - Fixed in the plan.
   * - R23
     - high
     - ``bvalid`` and ``rvalid`` were cleared only by the slave's internal reset, two
       ``axi_clk`` edges after ``axi_rst_n`` is first sampled low (G+4). A response
       waiting for its ready stood after G and H, and a commit or read whose token
       was finishing was answered at G or G+2, so a master leaving reset at H could
       take a response for an access that it never sent.
     - The pin and its first register hold both valids low from G until the internal
       reset acts, so a waiting response is withdrawn at G and an access taken at or
       before G+2 gets no response (``rtl/axi_slave.sv``).
     - Bench run ``test=reset_axi`` (waiting responses and finishing tokens at one-
       and three-cycle resets), and a monitor check on the valids after every
       ``axi_rst_n``.
     - Fixed in the RTL.
