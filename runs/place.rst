Placement runs
==============

Each run is ``make place`` then ``make reports`` and ``make check_floorplan`` at 8 threads, from a clean build folder.
Timing is with ideal clocks and wires estimated from placement, at SS and FF, in every mode.

place1
------

The first placement of the whole RTL (about 10 minutes to the placed database). Setup met at SS by 0.5 ps, and the
worst paths were the replay outputs::

    Startpoint: u_inval.inval_va[32]_reg
    Endpoint: wlk2_replay[13] (output port clocked by core_clk)
       95.0 ^ u_walks.cell_5789/Y (XOR2x2_ASAP7_75t_SL)
      139.7 v u_walks.cell_5790/Y (XNOR2x2_ASAP7_75t_SL)
      610.2   data arrival time
        0.5   slack (MET)

The XOR folds of the registered invalidation key stood between the register and the 128 slot compares. The placement
report also showed 115 slew violations of up to 2,230 ps, all on the nets of the single tie-high and tie-low cells that
synthesis leaves for the whole block (for example ``u_tap.result_fail[7]_reg/SETN``).

Fixes for the next run: the invalidation folds are computed from the maintenance inputs and registered at acceptance
(the maintenance inputs have 491 ps inside the block, and the folds take two XOR levels), and the placement stage
splits the tie cells per load (``repair_tie_fanout``).

place3
------

With those fixes, and bank fills that wait for idle bank cycles with a second fill register per bank::

    func   SS  setup WNS      -2.5 ps TNS        -4.7 ps, hold WNS      36.1 ps TNS         0.0 ps
    func   FF  setup WNS     250.3 ps TNS         0.0 ps, hold WNS       8.4 ps TNS         0.0 ps

    Startpoint: u_hint.u_sram.u_macro
    Endpoint: u_upper.gen_entry[0].u_gate.u_icg
                                  -2.5   slack (VIOLATED)
    Startpoint: u_inval.inval_pulse_reg
    Endpoint: wlk2_replay[24] (output port clocked by core_clk)
                                  -0.7   slack (VIOLATED)

The tie slews were gone. The worst path ran from the hint macro at the west end through the hint tag compare, the
shared flag and the ASID field of a level-0 fill, into the upper array's same-key compare and the clock-gate enable of
the target entry. A clock gate's enable only gets tighter once the tree is built. The replay path now started at the
invalidation pulse, ANDed with the op decode before the compare.

Fixes: the upper array compares both forms of a level-0 fill's key (with and without the hint applied) and the late
hint bit selects, and the invalidation op is registered one-hot at acceptance.

place4
------

Setup met in every mode and corner::

    func   SS  setup WNS       8.1 ps TNS         0.0 ps, hold WNS      35.6 ps TNS         0.0 ps
    func   FF  setup WNS     251.1 ps TNS         0.0 ps, hold WNS       9.0 ps TNS         0.0 ps
    mbist  SS  setup WNS       8.1 ps TNS         0.0 ps, hold WNS      35.6 ps TNS         0.0 ps
    shift  SS  setup WNS     498.5 ps TNS         0.0 ps, hold WNS      35.6 ps TNS         0.0 ps

The worst path is inside the fill queue (``u_fill.stale_walk[1]_reg`` to ``u_fill.q0_data[102]_reg``, the stale read
of the 128 slots steering the queue load) and the replay outputs follow at +9.6 ps. The floorplan check passed all 35
items: core 426.60 x 106.65 um at 4:1, utilization 47.9% before scan and the clock tree, SLVT 3.2% of 68,303 cells,
macros flush north in four mirrored pairs with 20 um channels, pins on their sides, layers M2 to M7. The early
sign-off run on this database gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc passed.

The picture ``place4/layout.png`` shows the logic packed under the middle six banks, with empty rows at both ends of
the south half. The placement density target of 0.62 packs it so, and that is left for the routed runs to judge.

Not run: the clock tree, scan, routing, parasitic extraction and the decks. The timing here has ideal clocks, so the
macros' early clock and the clock-gate latency are not in it.
