E5: engine ECO that keeps the first route
=========================================

Run E5 reruns only the engine's ECO stage on the routed database of run E3, as E4 did, to
undo E4c's setup loss. Synthesis, placement, tree, global and detailed route are E3's.
Slacks marked "ECO" are from the stage's own report on its extraction, both corners in one
session. Sign-off figures are from ``signoff run signoff/field_engine.toml``.

Cause
-----

E4c lost 360 ps of setup on the vector outputs because its reroute moved the long nets from
the rule words to the output buffers off M4. We loaded E3's routed database and compared
each net's guides before and after the ECO's incremental global route:

- The legalization after the edits moved 1,112 cells, and the incremental route took every
  net of a moved cell afresh. It put ``word1_logic_channel_90_net`` (163 um, mostly M4, 3.5
  kohm and 33 fF after E3's route) on 295 um of M2 and 332 um of M3 guides, which routed as
  479 um with 16.1 kohm and 73 fF.
- With the unchanged cells locked during legalization, that net kept its guides, and 627
  nets got new ones. Nine of the ten that grew most were still channel-buffer nets to the
  vector outputs (for example ``word0_logic_channel_88_net``, 259 um of guides to 519 um):
  their drivers had been sized up, which the incremental route also counts as a change.

Fixes
-----

- Cells that keep their master stay locked while the new and resized cells are legalized.
- After the incremental route, a net that joins the same pins as before, all still inside
  its first guides, gets those guides back.
- Sign-off takes the register nearest the mean of the corner that it times as the ports'
  reference, and the two-corner ECO session another one: E4c's input hold read +5 ps there
  and -11 ps at sign-off. The ECO repairs input hold against 20 ps less delay.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew at SS
     - Result
   * - E5a
     - unchanged cells locked
     - stopped
     - stopped
     - stopped
     - 20 nets had guides over 1.5 times longer, most of them channel-buffer nets to the
       vector outputs. Stopped in detailed route.
   * - E5b
     - first guides kept for nets with the same pins and pins in place
     - -33.2 ECO, -33.2 sign-off
     - -13.8 ECO (with the 20 ps margin), -6.5 sign-off
     - 314 pins over 320 ps, worst 0.62 ns
     - 12 nets kept their guides, 189 took new ones. The ECO took 47 minutes.
   * - E5c
     - as E5b, with guides stretched to pins moved by up to 5 um, the rule words' fanouts
       split into groups of 24, and a second setup and hold repair after the reroute
     - -49.4 ECO after the first reroute
     - -12.0 ECO after the first reroute
     - not reached
     - 36 nets kept their guides. The 24 split buffers cost setup, and the second round's
       ``repair_timing`` crashed (signal 11) on the rerouted database. Set aside.

E5b is the engine's database for this pass. Its ECO stage is the committed one: E5c's
stretch is kept for the top's ECO and set to 0 um on the engine, which gives E5b's rule.

Sign-off of E5b::

    SIGNOFF OPEN field_engine (not signed off): 24 passed; open: ir, slack, electrical
    OPEN  ir      drop/VDD: 0.85414 % (at most 0.8), 5.98 mV at delaybuf_16_clk (63.18, 63.45)
    OPEN  slack   setup/func/SS: -0.033164 ns, cfg_sub_q[1] to u_read_data.value[18]; 5 of 8580 endpoints
                  output_setup/func/SS: -0.024745 ns, u_vector.value[29] to vector[29]; 1 of 558
                  hold/func/FF: -0.006452 ns, cfg_row[3] to cfg_row_q[3]; 10 of 8580 endpoints
    OPEN  electrical  slew/func/SS: 314 pins over; worst word0_logic_channel_58/A 0.6239 ns

The remaining slew misses are of two kinds. The inverters that drive 133 AND gates in a rule
word are at their largest size, and 14 channel buffers drive 110 to 190 um to the vector
output buffers, several of them on the detours that E5b still took.

The drop's hot spot lies in the channel between the two banks of rule word 1. The M5 strap
at x = 62.17 um stands over the bank's halo, where no row and so no rail reaches it, so the
channel's first rows are fed from the strap at 67.57 um, 4.4 um away. A strap offset that
keeps straps off the halos needs a new floorplan and was not tried here.
