Methone-PWC integration notes
=============================

``pwc`` is the page-walk cache of the application processor's MMU, one flat ASAP7 block that the core integrator places
twelve times, once in each core's MMU. These notes give what the integrator needs around it: the outline and pins,
clocks and resets, the port budgets, the power connection, test access and the hand-off views. The ports and their
protocol are in the interface note (Methone-PWC interface), the budgets and floorplan in the specification
(Methone-PWC specification).

Figures come from the routed layout of run ``route3``, its sign-off runs ``signoff1`` and ``signoff2``, and the views
that ``make handoff`` built from that layout. That layout is not signed off and predates the last two RTL changes (see
Known limits), so the views will be built again from the final layout.

Outline and pins
----------------

The block is a 4:1 strip for the row between the table walkers (south) and the L2 TLB (north). The die is
430.92 x 110.97 um (47,820 um2) around a core of 426.60 x 106.65 um. It is placed unrotated and unmirrored only, since
a flip would carry the south pins north or the west pins east. The abstract therefore declares no symmetry.

Every signal pin is a 24 nm wide, 84 nm deep shape on the die edge. The west edge uses M4 and the south and north
edges M5.

==============================  ======  =====  ============================  =====
pins                            edge    layer  span in route3 (um)           count
==============================  ======  =====  ============================  =====
``wlk0_*``                      south   M5     x 93.4 to 107.7               150
``wlk1_*``                      south   M5     x 181.1 to 195.4              150
``fill_*``                      south   M5     x 195.5 to 208.5              137
``wlk2_*``                      south   M5     x 235.5 to 298.8              150
``wlk3_*``                      south   M5     x 323.2 to 337.5              150
``mnt_*``                       north   M5     x 200.6 to 206.6              64
``ahb_h*``                      west    M4     y 47.8 to 59.9                86
``tck tms tdi tdo trst_n``      west    M4     y 29.5 to 38.8                5
``scan_*``, ``test_mode``       west    M4     y 35.7 to 54.8                26
clocks and resets               west    M4     y 29.7 to 54.9                4
==============================  ======  =====  ============================  =====

The specification fixes the edges and leaves the exact positions to the pin placer: walker w stays in the w-th
quarter of the south edge, the fill port in its middle fourth and the maintenance port in the middle fourth of the
north edge. ``make check_views`` holds the abstract to these rules.

Inside the block signals use M2 to M7, and M1 carries the rails. The abstract obstructs M1 to M7 over the whole
block except for a notch of one spacing around each pin, so the top routes no signal across the block and reaches
each pin along its track from outside. M8 and M9 carry only the block's supply straps, which are pins.

Clocks
------

============  =========  =========  =============  =======================  ========================
port          frequency  period     uncertainty    domain                   mean register arrival
                                    setup, hold                             SS / TT / FF
============  =========  =========  =============  =======================  ========================
``core_clk``  850 MHz    1,176 ps   35.3 ps, 8 ps  all but the AHB slave    348.0 / 270.9 / 228.4 ps
                                                   and the TAP, the nine
                                                   macros included
``ahb_clk``   500 MHz    2,000 ps   60 ps, 8 ps    AHB-Lite slave           383.5 / 281.4 / 221.6 ps
``tck``       50 MHz     20,000 ps  600 ps, 8 ps   TAP                      359.9 / 266.5 / 212.0 ps
============  =========  =========  =============  =======================  ========================

- The three clocks are mutually asynchronous. Every crossing is synchronized inside the block, so the top needs no
  relation between them and no clock groups.
- The mean register arrival is the block's insertion delay from its clock pin, taken from the header of each timing
  model (views of ``route3``, no driver on the clock pin). The port budgets count from it. For a rising ``core_clk``
  the model's clock tree arcs span 259 to 375 ps at SS. The macros are clocked 72 to 94 ps ahead of the registers'
  mean at SS (own check ``final_clocks`` on ``route3``), which covers their hold.
- In scan shift the tester drives all three clock pins from one 100 MHz clock in phase. The block delays the roots of
  ``ahb_clk`` and ``tck`` so that their registers meet the mean arrival of ``core_clk``, and the chains' steps between
  domains pass through lockup latches.
- MBIST runs at the core clock, 850 MHz, with ``ahb_clk`` and ``tck`` as in functional use.

Resets
------

The three resets are active low and asserted asynchronously. Each is synchronized by two flops in its own domain, which
first lower every ready of the domain and reset its logic one cycle later, so no transfer completes at a reset edge.

===============  ==================  ==============================================================================
reset            minimum length      what the integrator sees
===============  ==================  ==============================================================================
``core_rst_n``   4 ``core_clk``      readies low; after release the block clears its banks and hint store, every
                 cycles              bit of each ``wlkW_replay`` and ``mnt_done`` pulse 262 cycles after the first
                                     edge that samples ``core_rst_n`` high, and the readies rise in the next cycle.
                                     AHB accesses get ERROR while the core logic is in reset
``ahb_rst_n``    4 ``ahb_clk``       AHB slave idle; a transfer in the reset or the three cycles after its release
                 cycles              gets ERROR
``trst_n``       10 ns               TAP in Test-Logic-Reset with IDCODE selected; works with ``tck`` stopped and
                                     does not stop a running BIST
===============  ==================  ==============================================================================

- Each domain may be reset alone, also in the middle of a transfer. The interface note gives the outcome of a reset in
  each phase of an AHB transfer.
- A walker that is not reset with the block abandons every walk in flight on the all-ones replay pulse and expects a
  ``mnt_done`` pulse in the same cycle.
- The reset inputs are timed as asynchronous inputs, with their delay into the block bounded to one core period
  (1,176 ps) and no hold check.

Port timing
-----------

A port budget is the time that the integrator may use outside the block. It counts from the block's mean register
arrival of the port's clock: for a top-level clock edge at the block's ``core_clk`` pin at time t, the reference is
t plus the mean arrival above. Every port is registered inside the block, and no path runs combinationally from an
input to an output.

===============================  ========  ========  ===========================================================
ports                            clock     outside   what the integrator must meet
===============================  ========  ========  ===========================================================
``wlk*`` and ``fill_*`` inputs   core_clk  530 ps    arrive at most 530 ps after the reference and change no
                                                     earlier than the reference
``mnt_*`` inputs                 core_clk  650 ps    as above with 650 ps
``wlk*`` and ``fill_ready``      core_clk  530 ps    valid at most 611 ps after the reference; the path to the
outputs, ``mnt_ready``,                              capturing register may take 530 ps
``mnt_done``
``ahb_h*`` in and out            ahb_clk   1,000 ps  as above at 500 MHz
``tms``, ``tdi``, ``tdo``        tck       4,000 ps  ``tdo`` changes on the falling edge of ``tck``
``scan_in*``, ``scan_out*``      core_clk  530 ps    in functional and MBIST modes; 3,000 ps in shift
===============================  ========  ========  ===========================================================

Every input is assumed driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, as in the specification's
limits and the SDC.

The timing model's arcs compare with the specification's inside budgets as follows (``make check_views`` on the views
of ``route3``). An input uses its setup time plus the mean arrival, an output its clock-to-output at 5 fF less the mean
arrival. Hold room is what remains when the input changes at the reference, after the 8 ps hold uncertainty.

===============================  ======  ======  ========  ==============  =========  =================
ports at SS                      used    budget  margin    worst bit       hold room  worst hold bit
===============================  ======  ======  ========  ==============  =========  =================
walker and fill inputs           468.9   611     142.1     wlk0_req_valid  86.0       wlk3_req_level[0]
walker, fill and replay outputs  589.0   611     22.0      wlk3_replay[9]
maintenance inputs               361.6   491     129.4     mnt_va[39]      54.9       mnt_va[44]
maintenance outputs              205.7   611     405.3     mnt_done
AHB-Lite inputs                  340.7   940     599.3     ahb_hready      103.1      ahb_hwrite
AHB-Lite outputs                 135.0   940     805.0     ahb_hrdata[29]
scan inputs (functional mode)    212.4   611     398.6     scan_in[2]      33.2       scan_in[6]
scan outputs (functional mode)   204.3   611     406.7     scan_out[6]
TAP inputs                       215.3   15,400  15,184.7  tms             44.1       tdi
TAP output                       223.0   5,400   5,177.0   tdo
===============================  ======  ======  ========  ==============  =========  =================

All figures are in ps. At TT and FF every group has more room: the smallest setup margin is 179.7 ps at TT (replay
outputs) and 260.7 ps at FF (maintenance inputs), the smallest hold room 25.8 ps at TT and 19.6 ps at FF
(``scan_in``).

The model carries no on-chip variation, since OpenSTA sets the derates aside while it writes a model. Sign-off applies
5% early and late, and there ``signoff1`` found two replay outputs 1.5 ps over their budget at SS, and hold 8.1 ps
short at ``scan_in[6]`` at SS and 7.1 ps short on one port path at FF. Both stand in ``signoff/pending``. The
integrator applies the same 5% to the ``pwc`` instance as to any cell.

Power
-----

- ``VDD`` and ``VSS`` are the M8 and M9 straps of the block's grid, 1.6 um wide at a pitch of 10.8 um per rail, the two
  rails 5.4 um apart. M9 runs north to south from y 2.15 to 108.82 um, VSS from x 4.06 um and VDD from x 9.46 um. M8
  runs west to east. The abstract gives them as the supply pins.
- Each rail is fed from bumps on a 50 um pitch over the block, VSS offset by 25 um in x and y from VDD. On the block's
  own origin the VDD bumps stand at x = 2.96 + 50i um, y = 42.985 and 92.985 um, and the VSS bumps at
  x = 27.96 + 50i um, y = 17.985 and 67.985 um (i = 0 to 8), 18 a rail with 16 um pads. Sign-off feeds each bump as
  points every 2 um on the M9 straps of its own rail under the pad (``signoff/pwc.bumps.toml``, written by
  ``make bumps``).
- The requirement allows 3% static drop per rail at 1.25 times the larger of the lookup workload and all macros under
  BIST. Inside the block, from the bumps down, we measured 2.15% (15.0 mV) at the lookup workload (``signoff1``,
  81.0 mW, 56.6 mW of it in the macros) and 2.14% with all nine macros under BIST (own check ``ir_bist``, 75.6 mW).
  At 1.25 times that is 2.69% of the 3%, so the package, the bumps and anything above them may take 0.31% (about
  2.3 mV at 0.7 V).

Test
----

Scan

- ``test_mode`` and ``scan_en`` are 0 in functional use and in MBIST. The SDC of those modes holds them there by case
  analysis, so the timing model gives them no arcs.
- Twelve chains run from ``scan_in[k]`` to ``scan_out[k]``. In ``route3`` they hold 820 or 821 flops each, 9,846 in all,
  stitched in placement order. ASAP7's scan flop has only an inverted output, so a chain of odd length inverts. The
  placement report ``scan_chains.txt`` lists each chain's length, lockups and inversion.
- Shift runs at up to 100 MHz with ``scan_en`` and ``test_mode`` high and all three clocks from one tester clock. A
  ``DLLx1`` lockup latch stands wherever a chain passes between ``core_clk`` and ``ahb_clk`` (8 in ``route3``).
- Every clock gate's test enable is ``scan_en | test_mode``, and every macro's chip enable is held low while
  ``scan_en`` is high.
- The TAP controller and instruction register are not scanned, so a test setup made through the TAP survives shift.
- In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1. Read with OpenSTA, the
  shift SDC leaves the gated registers untimed (840 endpoints on ``route3``). Our flow frees the ports and holds the
  scan flops' enables instead (``flow/shift_case.tcl``).

MBIST

MBIST runs March C- on all nine macros at once from the IEEE 1149.1 TAP and reports one pass/fail bit per macro. The
BIST note (Methone-PWC BIST through the TAP) gives the instructions, the sequence and the expected status. A run takes
5,123 core cycles (bench run ``signoff1``, against the limit of 10,000), about 300 ``tck`` cycles of polling at 50 MHz,
and needs ``core_clk`` running. Every functional ready is low during a run, and the banks and hint store are cleared
after it.

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/pwc/handoff/``, each timing model and each SDC
in an OpenROAD session of its own.

===================  ===============================================================================  =========
file                 contents                                                                         committed
===================  ===============================================================================  =========
``pwc.gds``          layout; the SRAM macros' cells are empty, since the kit's macros ship no layout   no
``pwc.v``            netlist without taps, fill and decaps                                            no
``pwc.spef``         parasitics; ASAP7 has one set of extraction rules, so this one file serves SS,   no
                     TT and FF
``pwc_func.sdc``,    constraints of each mode as plain SDC                                            no
``pwc_mbist.sdc``,
``pwc_shift.sdc``
``pwc.lef``          abstract: pins, supply straps on M8 and M9, obstructions on M1 to M7             ``views/``
``pwc_SS.lib``,      timing models of functional mode at SS (0.63 V, 100 C), TT and FF                ``views/``
``pwc_TT.lib``,
``pwc_FF.lib``
===================  ===============================================================================  =========

- The SDC files read without this project's files. Each keeps its source's comments, so every exception carries its
  reason, and each port budget names as ``-reference_pin`` the register whose arrival is nearest the clock's mean at
  SS, TT and FF. Times are in ps and loads in fF (``set_units``). Read on the ``route3`` database and SPEF at SS,
  they give the slack of the project's own constraints within 0.6 ps in every mode.
- Each timing model is written with one corner's Liberty loaded and no driving cell or load on the ports. It gives
  setup and hold at every timed input, the late clock-to-output of every output over its load, and the clock tree
  latency. Its header names its corner and the mean register arrival of each clock. The supplies are ``pg_pin``
  groups and the area is the outline.
- ``make views`` copies the abstract and the three models into ``views/``, and sign-off's ``rebuilt`` check compares
  the committed ones with those of the last ``make handoff``.
- ``make check_views`` holds the abstract, the models and the SDC files against the RTL's ports (names, directions,
  widths), the pin edges and layers above, the supply pins and obstructions, and the models' arcs against the inside
  budgets. It passes on the views of ``route3`` and was seen failing on a LEF with one ``wlk2`` pin moved into walker
  0's quarter, a LEF with a pin on M6, a model without ``mnt_done``, a model with a narrowed ``wlk1_req_va`` and an SDC
  with one exception's reason removed.

To rebuild the views from a final database elsewhere, give ``BUILD_DIR`` and keep make from rebuilding the stages
before it, for example ``make handoff check_views BUILD_DIR=build/pwc -o build/pwc/final.odb -o build/pwc/final.gds``.

Known limits
------------

- The SRAM macros have only a typical Liberty view, which every corner uses with a 10% derate. Figures that rest on it
  are estimates: setup into the macros (the worst path of the block), their read paths and their 50 ps of hold. No
  port arc passes through a macro.
- No ATPG was run, so there are no patterns and no fault coverage. Only the shift of all twelve chains is shown, in
  simulation on the routed netlist.
- The timing models hold the functional mode only, carry no on-chip variation and give the late clock-to-output only,
  so a top-level hold check at our outputs reads the late figure. Their inputs see an ideal slew. Inputs that the
  design leaves unread (``fill_data[0]``, ``fill_data[127:104]``, ``ahb_htrans[0]``) and the held test controls have
  no arcs. Hold at the outputs and the block's OCV are judged flat, on the netlist with its SPEF and SDC.
- The abstract carries no antenna figures, since the kit's LEFs carry none. It was read back by OpenROAD but has not
  been routed to in a top level.
- The block is not signed off. Every open item stands in ``signoff/pending``:

  =====================  ==================================================================================
  row                    open item
  =====================  ==================================================================================
  ``pwc:slack``          setup -30.0 ps at SS into the bank macros' write data (208 endpoints), -1.5 ps on two
                         replay outputs; hold -8.1 ps at ``scan_in[6]`` and 17 shift hold endpoints at SS
                         (``signoff1`` on ``route3``); the ECO that repaired them lost its routing
  ``pwc:electrical``     34 pins over the 320 ps slew limit at SS, 66 at FF (``signoff1``)
  ``cells_vs_estimate``  71,599 cells after synthesis against the requirements' estimate of about 50,000
                         (``next1``)
  ``layout_rtl``         ``route3`` and its views are of the RTL before the last two RTL changes; the frozen RTL
                         is placed with its clock tree (``next1``) but not routed
  ``xcheck``             on the ``route3`` netlist ``ahb_hreadyout`` and ``ahb_hresp`` stay unknown after reset;
                         the frozen RTL's synthesized netlist passes
  =====================  ==================================================================================
