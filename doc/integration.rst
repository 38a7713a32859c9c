Methone-PWC integration notes
=============================

``pwc`` is the page-walk cache of the application processor's MMU, one flat ASAP7 block that the core integrator places
twelve times, once in each core's MMU. These notes give what the integrator needs around it: the outline and pins,
clocks and resets, the port budgets, the power connection, test access and the hand-off views. The ports and their
protocol are in the interface note (Methone-PWC interface), the budgets and floorplan in the specification
(Methone-PWC specification).

The views under ``views/`` are those of run ``a103`` (release 1.0.3). The outline, the pin spans and the clock
arrivals below are read from them, and so are the port timing table and the macro clock leads. The power and scan
figures and the known limits are still those of ``release2`` (release 1.0), which we have not read again on ``a103``. Its sign-off
figures are in the README and its run record (release103). Release 1.0.3 is release 1.0.1 with the MBIST crossing fix
(BIST note, MBIST_CTRL) and the TAP's ``done_seen`` mend (BIST note, resets), and its ports and outline are release
1.0's. Its west-edge pins moved by a few microns in release 1.0.2, since the pin placer follows placement; release
1.0.3 changes wires alone and leaves the abstract as it was. Release 1.0's views are those of commit ``3d40817``,
release 1.0.1's those of ``05c0bf1`` and release 1.0.2's those of ``3d3b6f3``.

Outline and pins
----------------

The block is a 4:1 strip for the row between the table walkers (south) and the L2 TLB (north). The die
is 424.44 x 109.35 um (46,413 um2) around a core of 420.12 x 105.03 um, as in every release so far. It is placed unrotated and unmirrored only,
since a flip would carry the south pins north or the west pins east. The abstract therefore declares no symmetry.

Every signal pin is a 24 nm wide, 84 nm deep shape on the die edge. The west edge uses M4 and the south and north
edges M5. The spans are those of the pin centres in the abstract of ``a103``, equal to ``a102``'s.

==============================  ======  =====  ============================  =====
pins                            edge    layer  span in a103 (um)             count
==============================  ======  =====  ============================  =====
``wlk0_*``                      south   M5     x 91.8 to 106.1               150
``wlk1_*``                      south   M5     x 177.9 to 192.2              150
``fill_*``                      south   M5     x 192.3 to 205.4              137
``wlk2_*``                      south   M5     x 232.2 to 309.5              150
``wlk3_*``                      south   M5     x 318.3 to 332.7              150
``mnt_*``                       north   M5     x 197.3 to 227.1              64
``ahb_h*``                      west    M4     y 43.6 to 58.4                86
``tck tms tdi tdo trst_n``      west    M4     y 25.1 to 34.7                5
``scan_*``, ``test_mode``       west    M4     y 10.9 to 55.1                26
clocks and resets               west    M4     y 32.2 to 55.3                4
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
``core_clk``  850 MHz    1,176 ps   35.3 ps, 8 ps  all but the AHB slave    352.8 / 278.5 / 236.8 ps
                                                   and the TAP, the nine
                                                   macros included
``ahb_clk``   500 MHz    2,000 ps   60 ps, 8 ps    AHB-Lite slave           383.2 / 281.1 / 221.4 ps
``tck``       50 MHz     20,000 ps  600 ps, 8 ps   TAP                      376.6 / 280.6 / 224.5 ps
============  =========  =========  =============  =======================  ========================

- The three clocks are mutually asynchronous, and each runs at most at its rated frequency. Every crossing is
  synchronized inside the block and the top needs no clock groups, but two relations must hold. ``ahb_clk`` runs at a
  third of the ``core_clk`` frequency or faster, so that a request raised before a core reset has fallen before the
  core takes requests again (specification, Clocks and crossings). ``tck`` runs at half the ``core_clk`` frequency or
  slower, which the MBIST start's proof assumes.
- The mean register arrival is the block's insertion delay from its clock pin, taken from the header of each timing
  model (views of ``a103``, no driver on the clock pin). The port budgets count from it. For a rising ``core_clk``
  the model's clock tree arcs span 254.0 to 379.6 ps at SS.
- The tree stage gives each macro its own clock lead, aimed from the macro's paths, and the early clock gives the
  macro's inputs their hold. In ``a103`` the macros are clocked 62.7 to 103.6 ps ahead of the registers' mean at SS
  against aims of 72.8 to 113.9 ps (own check ``final_clocks``). Every lead is within the check's window of 15 ps
  around its aim, the widest drift being 14.9 ps (bank 6).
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
of ``a103``). An input uses its setup time plus the mean arrival, an output its clock-to-output at 5 fF less the mean
arrival. Hold room is what remains when the input changes at the reference, after the 8 ps hold uncertainty.

===============================  ======  ======  ========  ===============  =========  =================
ports at SS                      used    budget  margin    worst bit        hold room  worst hold bit
===============================  ======  ======  ========  ===============  =========  =================
walker and fill inputs           439.6   611     171.4     wlk2_req_valid   113.0      wlk3_req_va[22]
walker, fill and replay outputs  535.0   611     76.0      wlk0_replay[8]
maintenance inputs               383.2   491     107.8     mnt_vmid[3]      78.1       mnt_va[27]
maintenance outputs              204.9   611     406.1     mnt_done
AHB-Lite inputs                  336.4   940     603.6     ahb_htrans[1]    125.3      ahb_hready
AHB-Lite outputs                 138.4   940     801.6     ahb_hrdata[8]
scan inputs (functional mode)    256.6   611     354.4     scan_in[8]       89.7       scan_in[11]
scan outputs (functional mode)   202.5   611     408.5     scan_out[10]
TAP inputs                       305.2   15,400  15,094.8  tdi              38.8       tms
TAP output                       229.3   5,400   5,170.7   tdo
===============================  ======  ======  ========  ===============  =========  =================

All figures are in ps. At TT and FF every group has more setup margin: the smallest is 220.2 ps at TT and 266.2 ps
at FF, both at the maintenance input ``mnt_valid``. Hold room shrinks towards FF, and its smallest is 30.7 ps at TT
and 24.2 ps at FF (``tms``).

The model carries no on-chip variation, since OpenSTA sets the derates aside while it writes a model. Sign-off applies
5% early and late, and there ``a103``'s sign-off met every path: the worst setup slack at SS was 11.3 ps (bank 7's
macro read data into its write data), and the block's worst hold was 13.6 ps at SS (shift) and 10.2 ps at FF. The integrator applies the same 5% to the
``pwc`` instance as to any cell.

Power
-----

- ``VDD`` and ``VSS`` are the M8 and M9 straps of the block's grid, 1.6 um wide at a pitch of 10.8 um per rail, the two
  rails 5.4 um apart. In ``release2`` M9 runs north to south from y 2.15 to 107.20 um, VSS from x 4.06 um and VDD from
  x 9.46 um, and M8 runs west to east, VSS from y 4.06 um and VDD from y 9.46 um. The abstract gives them as the
  supply pins.
- Each rail is fed from bumps on a 50 um pitch over the block, VSS offset by 25 um in x and y from VDD, the lattice
  centred on the die. On the block's own origin the VDD bumps of ``release2`` stand at x = 49.72 + 50i um, y = 42.175
  and 92.175 um, and the VSS bumps at x = 24.72 + 50i um, y = 17.175 and 67.175 um (i = 0 to 7), 16 a rail with
  16 um pads. Sign-off feeds each bump as points every 2 um on the M9 straps of its own rail under the pad, 192 points
  a rail (``signoff/pwc.bumps.toml``, written by ``make bumps``).
- The requirement allows 3% static drop per rail at 1.25 times the larger of the lookup workload and all macros under
  BIST, so 2.4% inside the block at the measured power. M7 straps at the 10.8 um pitch of M8 and M9 bring VDD to
  1.83% (12.8 mV) at the lookup workload (``signoff8``, 84.9 mW) and with all nine macros under BIST (own check
  ``ir_bist``, 77.2 mW), which leaves 0.71% of the 3% at 1.25 times to the package, the bumps and anything above
  them. VSS reaches 1.40% (9.8 mV) at the workload and 1.42% under BIST.
- In ``release2`` the grid's macro halo sits 0.2 um inside the rows' halo, so the VSS rail of the row just below the
  macro row keeps its vias to M5. In ``release1`` that rail had none and carried the worst VSS drop (Closure runs,
  section grid2).

Test
----

Scan

- ``test_mode`` and ``scan_en`` are 0 in functional use and in MBIST. The SDC of those modes holds them there by case
  analysis, so the timing model gives them no arcs.
- Twelve chains run from ``scan_in[k]`` to ``scan_out[k]``. In ``release2`` they hold 890 or 891 flops each, 10,687 in all,
  stitched in placement order. ASAP7's scan flop has only an inverted output, so a chain of odd length inverts. The
  placement report ``scan_chains.txt`` lists each chain's length, lockups and inversion.
- Shift runs at up to 100 MHz with ``scan_en`` and ``test_mode`` high and all three clocks from one tester clock. A
  ``DLLx1`` lockup latch stands wherever a chain passes between ``core_clk`` and ``ahb_clk`` (6 in ``release2``).
- Every clock gate's test enable is ``scan_en | test_mode``, and every macro's chip enable is held low while
  ``scan_en`` is high.
- The TAP controller and instruction register are not scanned, so a test setup made through the TAP survives shift.
- In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1. Read with OpenSTA, the
  shift SDC leaves the gated registers untimed (840 registers in ``release2``). Our flow frees the ports and holds the
  scan flops' enables instead (``flow/shift_case.tcl``).

MBIST

MBIST runs March C- on all nine macros at once from the IEEE 1149.1 TAP and reports one pass/fail bit per macro. The
BIST note (Methone-PWC BIST through the TAP) gives the instructions, the sequence and the expected status. A run takes
5,123 core cycles (bench of ``signoff8``, against the limit of 10,000), about 300 ``tck`` cycles of polling at 50 MHz,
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
  they gave the slack of the project's own constraints within 0.6 ps in every mode. We have not repeated that
  comparison on a later layout.
- Each timing model is written with one corner's Liberty loaded and no driving cell or load on the ports. It gives
  setup and hold at every timed input, the late clock-to-output of every output over its load, and the clock tree
  latency. Its header names its corner and the mean register arrival of each clock. The supplies are ``pg_pin``
  groups and the area is the outline.
- ``make views`` copies the abstract and the three models into ``views/``, and sign-off's ``rebuilt`` check compares
  the committed ones with those of the last ``make handoff``.
- ``make check_views`` holds the abstract, the models and the SDC files against the RTL's ports (names, directions,
  widths), the pin edges and layers above, the supply pins and obstructions, and the models' arcs against the inside
  budgets. It passes on the views of ``release2`` and was seen failing on a LEF with one ``wlk2`` pin moved into walker
  0's quarter, a LEF with a pin on M6, a model without ``mnt_done``, a model with a narrowed ``wlk1_req_va`` and an SDC
  with one exception's reason removed.

To rebuild the views from a final database elsewhere, give ``BUILD_DIR`` and keep make from rebuilding the stages
before it, for example ``make handoff check_views BUILD_DIR=build/pwc -o build/pwc/final.odb -o build/pwc/final.gds``.

Release 1.1
-----------

Commits from ``b33691a`` on carry release 1.1's RTL, which no layout run has built yet. For the integrator:

- The ports, their protocol and the pin edges stay as they are.
- The outline grows. At the specification's 53% the floorplan gives a core of 426.60 x 106.65 um and a die of about
  47,819 um2 (run ``fp11``), against 46,413 um2 in release 1.0. The pin spans move with the edges.
- An invalidation enables every bank's macro 128 times, a read and a write of each of its 64 rows, since a sweep now
  writes back every row that it reads. It still takes 129 cycles.
- A way that an invalidation removes keeps even parity, so an upset in it reads as a parity error and a miss.
- The scan chains hold 941 or 942 flops each at placement, in a clean-clone test run of ``0c78a96``, since each bank
  row has a replacement bit in flops.

Known limits
------------

- The SRAM macros have only a typical Liberty view, which every corner uses with a 10% derate. Figures that rest on it
  are estimates: setup into the macros (in ``release2`` the worst path, 2.5 ps at SS with OCV, runs from
  bank 7's macro back into it), their read paths and their 50 ps of hold. No port arc passes through a macro.
- No ATPG was run, so there are no patterns and no fault coverage. Shown in simulation on the routed netlist of
  ``release2`` are the shift through all twelve chains (own check ``final_scan``) and, in banks 0, 3, 4 and 7, a write,
  a read and a response captured through the chains (own check ``scan_capture``).
- The timing models hold the functional mode only, carry no on-chip variation and give the late clock-to-output only,
  so a top-level hold check at our outputs reads the late figure. Their inputs see an ideal slew. Inputs that the
  design leaves unread (``fill_data[0]``, ``fill_data[127:104]``, ``ahb_htrans[0]``) and the held test controls have
  no arcs. Hold at the outputs and the block's OCV are judged flat, on the netlist with its SPEF and SDC.
- The abstract carries no antenna figures, since the kit's LEFs carry none. The abstract of ``close1`` read back into
  OpenROAD without a warning, but it has not been routed to in a top level.
- The block is signed off. ``signoff8`` on ``release2`` ended SIGNOFF PASS with 29 checks passed. The router's report keeps 181
  violations after the ECO route (554 in ``release1``), where sign-off's routing check found no short or open and its
  DRC deck read only a sample of the die's windows. One row stays in ``signoff/pending``:

  =====================  ==================================================================================
  row                    open item
  =====================  ==================================================================================
  ``cells_vs_estimate``  72,026 cells after synthesis against the requirements' estimate of about 50,000, at the
                         smallest accepted ``UPPER_ENTRIES`` (``rtl1``)
  =====================  ==================================================================================
