release103: release 1.0.3, run a103
====================================

Release 1.0.3 is release 1.0.2 with the TAP's ``done_seen`` mended: in Test-Logic-Reset it may fall, never rise, so
a run whose done falls after a reset of the TAP by TMS is copied at its end (BIST note, resets; proof ``tap_done``).
Its layout is release 1.0.2's layout of run ``a102`` with metal ECO ``m1``, a change of wires alone. The commits
stand on a branch from ``5b697b3``, release 1.0.2's last, that main merges.

The fault
---------

Since the TAP held ``done_seen`` and the result copy in Test-Logic-Reset, a start followed at once by a reset through
TMS could leave MBIST_STATUS showing the run before it. The controller lowers done two synchronizer cycles and one
trigger cycle after the update. With ``core_clk`` at 106 MHz and ``tck`` at 50 MHz, both within the specification's
clock relations, the TAP's synchronizer brought the fall to ``done_sync`` only at the third ``tck`` edge after the
update, the edge that enters Test-Logic-Reset. ``done_seen`` loaded 1 there and held it through the run, so the rise
of done at the end never fired the copy, and MBIST_STATUS read 0x00d0400 (the aborted run before) where 0x1403600
was due.

In Test-Logic-Reset ``done_seen`` now takes ``done_seen & done_sync``. Its reset value is 0, so the release of
``trst_n`` still changes no register but the state (proof ``tap_reset``). ``done_seen`` is the only TAP register
that follows a level from the core. The result words load only at done's rise, which now comes at the first edge
out of Test-Logic-Reset or later.

Proof ``tap_done`` (``abc pdr``, the TAP from ``trst_n`` low with every input free): once ``done_sync`` has been low,
``done_seen`` stays low until the next rise outside Test-Logic-Reset, and that rise copies the result. On the old
logic it fails at step 11. ``make formal`` passes its five proofs on release 1.0.3 and its ten on main (with
``mbist_waited``, verification plan), and each faulty copy fails.

Metal ECO m1
------------

In release 1.0.2's netlist the next state of ``u_tap.done_seen_reg`` is ``u_tap.cell_308``, an ``AO21x1`` of
``done_seen`` and the Test-Logic-Reset decode (A1, A2), or ``done_sync`` and not the decode (B). Moving A2 from the
decode to ``done_sync`` gives ``done_sync & (done_seen | ~decode)``, the mended RTL. The decode keeps its five other
loads, so no gate is left without a load.

- ``flow/eco/m1.tcl`` reads the third ECO round's routed database, checks the gate's drivers against the base
  netlist, moves the pin, destroys both nets' wires and gives them guides by an incremental global route. The ECO
  route session of the flow connects them.
- The layout still starts from release 1.0.2's netlist. Synthesis runs twice: on the RTL, for ``synth.v``, which
  sign-off's ``equiv`` compares with the final netlist, and on a copy with release 1.0.2's TAP, which
  ``flow/eco/m1_base.patch`` restores, for ``base/synth.v``, which the floorplan reads. ``base/synth.v`` equals
  ``a102``'s ``synth.v`` byte for byte.
- Sign-off's ``[frozen]`` holds ports, clock tree, placement, base layers, pins, pin order and outline against the
  third round's database.

Run a103
--------

``a103`` ran in ``a102``'s build folder at commit ``a57dfe4``, with make told to keep the third round's database
(``-o build/pwc/eco3/eco.odb``).

======================  ==========  =======  ======================================================================
stage                   ends        time     notes
======================  ==========  =======  ======================================================================
synthesis, twice        22:35       1 min    ``base/synth.v`` equal to ``a102``'s; ``synth.v`` 72,035 cells
ECO m1, edit            22:35       1 min    2 nets to route: ``_41982_`` (the decode) and ``u_tap.done_sync``
ECO m1, route           23:20       45 min   one session, 33, 28, 28, 1, 1, 0 violations, peak 32.8 GB
final database          23:23       3 min
final reports           23:35       12 min   setup +11.3 ps at SS, +213.0 ps at FF, hold +10.2 ps
hand-off views          23:56       21 min   committed at ``53f7f0c``
sign-off command        00:33       36 min   SIGNOFF PASS, 30 passed, at ``31f1166``
own checks              01:33       60 min   all eight pass, make exits 0
======================  ==========  =======  ======================================================================

The detailed router also rerouted nets that the ECO did not touch: sign-off's ``frozen`` counts 29 rerouted nets,
and the wire length changed on 20 of them, 15 clock nets among them (the roots of ``core_clk``, ``ahb_clk`` and
``tck``, the register trunk of ``core_clk`` and the gated clocks of five upper entries). The mean ``core_clk``
register arrival at SS moved from 349.3 to 352.8 ps, and the model's clock tree arcs from 249.3 to 375.9 ps to 254.0
to 379.6 ps. Bank 6's clock lead moved 1.3 ps further from its aim, to 14.9 ps against the own check's window of
15 ps.

Sign-off
--------

``make signoff THREADS=8 -o build/pwc/eco3/eco.odb OWN_CHECK_ARGS="-o build/pwc/final.odb"`` at ``31f1166``, with
the views of ``a103`` committed. The sign-off command ended **SIGNOFF PASS pwc: 30 passed** (29 in ``a102``, and ``frozen`` is new),
with ``antenna``, ``levels``, ``faults`` and ``record`` not applicable.

=============================  ===============  ===============  ===============  ===============
mode                           setup at SS      setup at FF      hold at SS       hold at FF
=============================  ===============  ===============  ===============  ===============
func                           +11.3 ps         +213.0 ps        +27.7 ps         +10.2 ps
mbist                          +11.3 ps         +213.0 ps        +27.7 ps         +10.2 ps
shift                          +463.7 ps        +583.7 ps        +13.6 ps         +10.2 ps
=============================  ===============  ===============  ===============  ===============

- TNS is 0 in every mode and corner. At TT setup is +152.3 ps in func.
- The worst setup path at SS is bank 7's macro read data into its write data (+11.3 ps), level with
  ``u_fill.stale_walk[0]_reg`` into ``u_fill.q1_data[28]_reg``. At FF it is ``mnt_valid`` into walker 0's folds.
- ``equiv`` and ``rtl`` prove the final netlist equal to the RTL's synthesis and to the RTL. ``frozen``: 0 cells added,
  removed, resized or moved.
- Static drop at the lookup workload: VDD 1.83% (12.8 mV), VSS 1.40% (9.8 mV), at the hint macro. Power 84.9 mW.
- Die 46,412.5 um2, core 44,125.2 um2, 53.3%, wire 674.5 mm, 72,035 cells in the RTL's synthesis.
  ``router_violations`` 0, DRC 0, LVS, gate simulation (24 of 24) and crossings (12 of 12) pass.
- Mutants: 28 of 30 and 18 of 20 caught. Survivors 19 and 94 are the bank's fill arbitration mutants, 21 the walk
  slot's known one, and 100 sets ``waited`` in the first cycle after the wait phase, which the crossing's timing
  cannot tell apart (verification plan, mutant survivors).

Own checks
----------

``make signoff`` ran them one at a time after the sign-off command, each in a make of its own with ``-o`` on the
final database, from 00:33 to 01:33. All eight pass, and make ended with exit status 0.

================  =======  ===================================================================================
check             result   figures
================  =======  ===================================================================================
final_floorplan   pass     outline 420.12 x 105.03 um (4:1), utilization 53.3%, SLVT 3.6% of 75,218 cells
final_scan        pass     12 chains of 890 or 891 flops (spread 0.11%), 8 lockup latches, shift through all
                           chains at once in 1,147 cycles
final_clocks      pass     skew 43.3 ps at SS (58.8); macro leads 62.7 to 103.6 ps, every one within 15 ps of its
                           aim, the widest bank 6 at 14.9 ps
xcheck            pass     no control output unknown after reset (19 of 19)
ir_bist           pass     77.1 mW with every macro under BIST, VDD 1.83% (12.8 mV), VSS 1.42% (9.9 mV)
check_views       pass     abstract, three models and three SDC files against the RTL's ports
bist_defects      pass     nine macros, one defect each, only the macro's own fail bit set
scan_capture      pass     banks 0, 3, 4 and 7, write, read and response captured through the chains (38 min of
                           gate-level simulation)
================  =======  ===================================================================================

Against a102
------------

==================================  ==============================  ==============================
figure                              ``a102`` (release 1.0.2)        ``a103`` (release 1.0.3)
==================================  ==============================  ==============================
setup at SS and FF (func)           +11.2 ps, +214.2 ps             +11.3 ps, +213.0 ps
hold at SS and FF                   +10.4 ps, +10.1 ps              +13.6 ps, +10.2 ps
mean core_clk arrival, SS model     349.3 ps                        352.8 ps
widest macro lead drift             13.6 ps (bank 6)                14.9 ps (bank 6)
static drop, VDD and VSS            1.83%, 1.40%                    1.83%, 1.40%
power                               84.9 mW                         84.9 mW
wire                                674.5 mm                        674.5 mm
==================================  ==============================  ==============================

A clean build
-------------

A clean clone of ``e249ec6``, the first commit with ``a103``'s figures, stopped at the constraints stage: the base
synthesis made only its own folders, and the constraints stage writes its log under ``build/pwc/logs``. A clean
``make signoff`` would also have lacked ``synth.v``, since no stage before sign-off needs it once the floorplan reads
the base netlist. ``b7d1a6c`` mends both, in the Makefiles alone, and is release 1.0.3's commit.

Run ``c103`` is ``make global_route THREADS=8`` in a clean clone of ``b7d1a6c`` with ``build/`` linked to an empty
folder, from 01:56 to 02:36 (42 min, on 8 cores of its own). Global route: no overflow, setup +5.5 ps and hold +10.0 ps
over SS and FF, as in ``a102``. Its base netlist and its floorplan, grid, global placement, placement, tree and global
route databases equal those in ``a102``'s build folder byte for byte. The floorplan and grid there are ``a102``'s own;
its placement, tree and global route databases were rebuilt from the same sources by release 1.0.2's racing own-check
makes (release102), so the comparison shows that the flow repeats itself from an empty folder and that the base
synthesis gives the layout ``a102``'s input.

Its detailed route (``make route``) started at 02:43. Its first two passes left 34,917 and 6,519 violations, as
``a102``'s did. We stopped it in its third pass, 82 minutes in, to leave the machine to CI, so its database has not
been compared.

Not run
-------

- No clean rebuild of release 1.0.3 past the stages above. ``a103`` reused ``a102``'s stages up to the third ECO
  round, and ``a102`` itself was built in steps (release102). A clean rebuild runs the whole flow, about 8 hours here
  with the sign-off command and the own checks.
- No bench run of the fault's case. The bench runs the clocks that design.json states, where done falls before the
  first ``tck`` edge after the update, so it cannot reach the case; the proof takes every clock ratio.

The layout picture is ``runs/a103/layout.png``, with the worst path of each mode at SS and FF, the summary of the
final reports and the ECO's report (``m1.txt``) beside it.
