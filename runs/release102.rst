release102: release 1.0.2, run a102
====================================

Release 1.0.2 is release 1.0.1's RTL with the MBIST crossing fix (``runs/cdc1.rst``), on release 1.0.1's flow. Its
commits stand on a branch from ``05c0bf1`` that main merges: ``d07ae14`` carries the fix, and two flow commits after
it add ECO rounds. Run ``a102`` is ``make signoff THREADS=8`` in a fresh clone of ``d07ae14`` with ``build/`` linked
to an empty folder of its own. Its first ECO round left setup at -84.2 ps, so we stopped it before the sign-off
command, added the second round (``155c708``), then the third (``ab7e762``), and continued in the same build folder
with ``make finish handoff THREADS=8``. Each stage before the new rounds was kept, since its sources did not change.

Stage times
-----------

Times are UTC of the day, from the stages' output files. A CI run shared the machine with the placement and with the
third round's route, and the paused first stages of a release 1.1 run held about 1 GB.

======================  ==========  =======  ======================================================================
stage                   ends        time     notes
======================  ==========  =======  ======================================================================
start                   14:19:26
synthesis               14:20       1 min    72,098 cells (72,026 in release 1.0.1)
floorplan, grid         14:23       3 min
global placement        14:28       5 min
placement               14:29       1 min    12 chains of 890 or 891 flops, as in release 1.0.1
clock tree              14:45       16 min   setup -3.8 ps, hold +14.2 ps over SS and FF
global route            14:51       5 min    no overflow, setup +5.5 ps, hold +10.0 ps
detailed route          16:11       81 min   34,917, 6,519, 5,373, 150, 15, 1, 1, 0 violations
ECO round 1, repair     16:20       9 min    func setup -32.3 to +10.6 ps, hold +0.7 to +10.2 ps; shift hold -15.0
                                             to +10.2 ps; 176 and 72 nets on changed cells
ECO round 1, route      17:20       60 min   two restarts on DRT-1231, then 1,760, 204, 162, 2, 0 violations
final reports           17:31       11 min   func and mbist setup -84.2 ps at SS, TNS -625.8 ps; stopped
ECO round 2, repair     17:43       9 min    func setup -85.2 to +10.4 ps (28 cells resized, 2 slew buffers); shift
                                             hold +7.4 to +10.1 ps; 40 and 2 nets on changed cells
ECO round 2, route      18:23       40 min   one session, 428, 67, 61, 6, 6, 0 violations
final reports           18:33       10 min   func and mbist setup -1.6 ps at SS, one endpoint
ECO round 3, repair     18:44       10 min   func setup -1.6 to +11.3 ps, 5 nets on changed cells; shift unchanged
ECO round 3, route      19:29       45 min   one session, 50, 30, 30, 4, 4, 0 violations
final reports           19:39       10 min   setup +11.2 ps at SS, hold +10.1 ps over SS and FF
hand-off views          20:02       23 min   with the stage's clock reports
sign-off command        20:35       33 min   SIGNOFF PASS, 29 passed, at ``3d3b6f3``
======================  ==========  =======  ======================================================================

The ECO rounds
--------------

Each ECO round times the nets that it changes on their pins alone, since they have no wires until its route, which
reads optimistic for setup and pessimistic for hold. In round 1 the func session's hold repair put ``hold18271``, a
``BUFx2``, at the port ``mnt_va[21]``, driving the net's 12 fF of wire to the walkers' invalidation folds, and two
more buffers behind it. The routed result read::

    mnt_va[21] (in)                                  1091.9
    hold18271/Y (BUFx2_ASAP7_75t_R)     12.0 fF      1173.4   81.5 ps
    hold15236/Y, hold18272/Y, input183/Y             1263.8
    XOR2, XNOR2, XNOR2 (u_mnt_fold)                  1430.5
    NAND2, BUFx5, OAI21                              1542.4
    u_walks.gen_walker[0].inval_va_fold2[1]_reg/D    slack -84.2 ps

At FF the same input had 71.0 ps of hold left at its worst endpoint, ``u_inval.inval_va[21]_reg``, so the buffers
were not needed there. Seven endpoints missed, all maintenance inputs into the folds.

The second round read the first round's routed database with its own extraction and resized 28 cells (10 up, 18 to a
faster Vt), which the routed result confirmed on the folds. Its electrical repair put ``wire18303``, a ``BUFx2``, on a
net of 30 fF from the fill pipeline to the upper array, and the routed result missed by 1.6 ps at one endpoint, upper
entry 0's clock gate enable (201 ps of slew out of that buffer). The third round read that result and changed 5 nets.

Both misses come from the same cause, so the flow runs the same sessions again, each round in a folder of its own
(``build/pwc/eco2``, ``build/pwc/eco3``), rather than a fix for either buffer. The changed nets fell from 236 to 44
to 5.

Sign-off
--------

``make signoff THREADS=8`` at ``3d3b6f3``, with the views of ``a102`` committed, ran on the same build folder. Its
sign-off command ended **SIGNOFF PASS pwc: 29 passed**, with ``rebuilt`` passing 4 of 4.

=============================  ===============  ===============  ===============  ===============
mode                           setup at SS      setup at FF      hold at SS       hold at FF
=============================  ===============  ===============  ===============  ===============
func                           +11.2 ps         +214.2 ps        +27.7 ps         +10.1 ps
mbist                          +11.2 ps         +214.2 ps        +27.7 ps         +10.1 ps
shift                          +463.7 ps        +583.7 ps        +10.4 ps         +10.1 ps
=============================  ===============  ===============  ===============  ===============

- TNS is 0 in every mode and corner. At TT setup is +153.1 ps in func.
- The worst setup path at SS is ``u_fill.stale_walk[0]_reg`` into ``u_fill.q1_data[28]_reg``. Release 1.0.1's, bank
  7's macro read data into its write data at +0.5 ps, is not the worst here. The worst hold paths are ``tms`` into
  the TAP state at SS and ``u_upper.entry_ptr[135]_reg`` into a scan input at FF.
- Static drop at the lookup workload: VDD 1.83% (12.8 mV), VSS 1.40% (9.8 mV), both at the hint macro.
- Power 84.9 mW on the workload run. Die 46,412.5 um2, core 44,125.2 um2, wire 674.5 mm, 72,089 cells after
  synthesis. ``router_violations`` 0, DRC 0, LVS, gate simulation, crossings (12 of 12) and mutants pass.

Own checks
----------

``make signoff`` at ``3d3b6f3`` still ran its own checks in parallel makes, each a make of its own, beside the sign-off
command. They raced on the stage stamps: each make rewrote the stamps at once, some saw a stamp change, and four of
them began global placement again, then the tree and the global route, in the same folder. ``bist_defects`` passed
its nine cases first. We stopped the make 27 minutes into its route, so its exit status is not 0. The final
database, GDS, netlist and parasitics were not touched, and the sign-off command had read them before.

The other seven own checks then ran in one make, one at a time, with make told to keep the final database, GDS,
netlist, parasitics and hand-off views (``-o``).

================  =======  ===================================================================================
check             result   figures
================  =======  ===================================================================================
bist_defects      pass     nine macros, one defect each, only the macro's own fail bit set (beside the sign-off
                           command)
final_floorplan   pass     outline 420.12 x 105.03 um (4:1), utilization 53.3%, SLVT 3.6% of 75,218 cells
final_scan        pass     12 chains of 890 or 891 flops (spread 0.11%), 8 lockup latches, shift through all
                           chains at once in 1,147 cycles
final_clocks      pass     skew 43.0 ps at SS (58.8); macro leads 64.0 to 104.9 ps, every one within 15 ps of its
                           aim, the widest bank 6 at 13.6 ps
xcheck            pass     no control output unknown after reset (19 of 19)
ir_bist           pass     77.1 mW with every macro under BIST, VDD 1.83% (12.8 mV), VSS 1.42% (9.9 mV)
check_views       pass     abstract, three models and three SDC files against the RTL's ports
scan_capture      running  still running at this commit
================  =======  ===================================================================================

The Makefile runs the own checks one at a time again, after the sign-off command (``5b697b3``).

Against a101
------------

==================================  ==============================  ==============================
figure                              ``a101`` (release 1.0.1)        ``a102`` (release 1.0.2)
==================================  ==============================  ==============================
cells after synthesis               72,026                          72,089
clock tree, setup and hold          +6.8 ps, +15.0 ps               -3.8 ps, +14.2 ps
global route, setup and hold        +5.3 ps, +10.0 ps               +5.5 ps, +10.0 ps
detailed route                      66 min, six passes              81 min, eight passes
ECO                                 one round, one route session    three rounds, routes of 236, 44
                                                                    and 5 nets
setup at SS and FF (func)           +0.5 ps, +235.3 ps              +11.2 ps, +214.2 ps
hold at SS and FF                   +8.5 ps, +7.9 ps                +10.4 ps, +10.1 ps
static drop, VDD and VSS            1.83%, 1.40%                    1.83%, 1.40%
power                               84.8 mW                         84.9 mW
wire                                673.5 mm                        674.5 mm
sign-off verdict                    PASS, exit 0                    PASS; make stopped, see above
==================================  ==============================  ==============================

Not run
-------

- No clean rebuild of ``5b697b3`` or ``3d3b6f3``. The stages before the second ECO round came from the clean clone of
  ``d07ae14``, and the later stages from ``155c708`` and ``ab7e762`` in the same folder.
- ``scan_capture`` had not ended at this commit.

The layout picture is ``runs/a102/layout.png``, with the worst path of each mode at SS and FF, the summary of the final
reports and each ECO round's report beside it. ``round1_func_SS.txt`` and ``round2_func_SS.txt`` are the worst paths
after the first and the second round.
