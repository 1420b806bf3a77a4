Killifish-ACL design review
===========================

The plan was reviewed against the requirements before any design work. Each finding
below is a fault shown by a concrete failing case, and the plan now carries its fix.
The last row is a remark that needs no change. Nothing had been synthesized or
placed, so the delays, slews, widths and buffer counts in the failing cases are
estimates. The last column gives the state of each covering test or run, from the
sign-off runs at commit 773ad96 and from runs E1 and T1.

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
     - Open. The global route of run E1 overflowed (19,170), mostly over the band.
       Since then each rule word keeps its own staging copy and vector reads return
       through the vector register, so 32 write-data nets cross the strip instead
       of 128 and the 128 read-data nets are gone. The next engine run is pending.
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
     - Not yet run. The engine's clock tree in run E1 had 200 to 325 ps of skew, and
       no SRAM report was taken.
   * - Note
     - not a fault
     - The level-2 stage (node select, seven compares, encode) is estimated at
       about 880 ps at SS, which leaves under 100 ps once the 25 ps kit-update
       margin is kept.
     - No change, because the estimate closes. The path is the first one read at
       the first placement of the engine.
     - Placed timing of the engine's level-2 path.
     - Run E1 placed it at 829 ps against 920 ps, with 91 ps of slack.
