release101: two clean runs of release 1.0.1
=============================================

Release 1.0.1 is release 1.0's RTL on the flow that repeats (``runs/repeat1.rst``), with the views of run ``r0``
committed at ``05c0bf1``. Runs ``a101`` and ``b101`` are each ``make signoff THREADS=8`` in a fresh clone of
``05c0bf1`` with ``build/`` linked to an empty folder of its own, started once and not stopped. They ran one after the
other, overlapped only where the memory allowed it: ``b101`` started five minutes after ``a101``'s sign-off command,
so that its detailed route began after that command had ended. Two detailed routes at once would need about 60 GB.

Stage times
-----------

Times are UTC of the day, from the stages' output files. Trials of release 1.1 to the global route (``l12`` to
``l14``) and a CI run shared the machine with ``a101`` up to its views, at 4 to 8 threads, and two own checks of
release 1.1 on a global-route netlist ran beside ``b101``'s detailed route. The machine's memory peaked at 33.1 GB,
in ``a101``'s detailed route.

=================  ==========  =======  ==========  =======  ==========================================================
stage              ``a101``    time     ``b101``    time     notes
=================  ==========  =======  ==========  =======  ==========================================================
start              02:31:54             05:05:52
synthesis          02:32       0.5 min  05:06       0.5 min  72,026 cells
floorplan, grid    02:34       1.5 min  05:08       1.5 min
global placement   02:38       4 min    05:13       5.5 min
placement          02:38       1 min    05:14       1 min
clock tree         02:51       13 min   05:27       13 min   setup +6.8 ps, hold +15.0 ps over SS and FF
global route       02:55       4 min    05:31       4 min    no overflow, setup +5.3 ps, hold +10.0 ps
detailed route     04:01       66 min   06:36       65 min   36,196, 6,513, 5,376, 153, 7, 0 violations
ECO repair         04:08       7 min    06:43       7 min    func setup -15.5 to +10.9 ps, hold -1.4 to +10.0 ps; shift
                                                             hold -0.3 to +10.1 ps; 137 and 43 nets on changed cells
ECO route          04:38       30 min   07:12       29 min   824, 126, 110, 0 violations, one session
final, GDS         04:39       1.5 min  07:13       1.5 min
final reports      04:53       14 min   07:27       14 min
hand-off views     05:00       7 min    07:34       7 min
sign-off command   05:23       23 min   07:57       23 min   SIGNOFF PASS, 29 passed
own checks         05:57       35 min   08:34       37 min   all eight pass
=================  ==========  =======  ==========  =======  ==========================================================

Equal results
-------------

We compared every file that the two runs wrote into ``build/pwc`` with ``cmp``, and the GDS by its SHA-256.

- Every database is equal byte for byte, from ``synth.v`` through ``floorplan``, ``grid``, ``global_place``,
  ``placed``, ``cts``, ``global_route``, ``routed``, ``route``, ``eco_func``, ``eco_shift``, ``eco_routed`` and
  ``eco`` to ``final.odb``, and so are ``final.def``, ``final.v`` and ``placed.def``. ``a101``'s files also equal
  those of ``r0``, whose ECO was resumed on a later commit with the same scripts.
- The SPEF files differ only in their ``*DATE`` line.
- ``final.odb``: SHA-256 ``21a770c07a426588fea218d86fd75d697d05f451b0ef5d52aacbc4da6e6d7042`` in ``a101``,
  the same in ``b101``.
- ``final.gds`` (dates cleared by the flow): SHA-256
  ``21390bea5b048d0b88007ecac82f5336b72ee56d460cae72dcc1e0ef0ef7bcd4`` in ``a101``, the same in ``b101``.
- The stage reports and the router's pass counts are the same in both, apart from the global router's run time
  line. The hand-off views are equal too, and so is ``runs/signoff.csv`` as each run's sign-off command wrote it. Of
  the sign-off command's figures only the bench's simulation time differs, and the own checks printed the same
  lines.

Sign-off
--------

The sign-off command inside ``make signoff`` (``signoff run signoff/pwc.toml -j 8 --record``) ended **SIGNOFF PASS
pwc: 29 passed** in ``a101``, with ``rebuilt`` passing 4 of 4 against the views of ``05c0bf1``. ``b101``'s ended the
same way.

Its figures, the same in both runs:

=============================  ===============  ===============  ===============  ===============
mode                           setup at SS      setup at FF      hold at SS       hold at FF
=============================  ===============  ===============  ===============  ===============
func                           +0.5 ps          +235.3 ps        +8.5 ps          +7.9 ps
mbist                          +0.5 ps          +235.3 ps        +8.5 ps          +7.9 ps
shift                          +466.8 ps        +590.4 ps        +8.5 ps          +7.9 ps
=============================  ===============  ===============  ===============  ===============

- TNS is 0 in every mode and corner, at TT too (setup +159.8 ps in func).
- The worst setup path at SS is bank 7's macro read data into its write data (``rd_out[253]`` to ``wd_in[224]``),
  the path that release 1.1 takes apart. The worst hold paths are ``scan_in[8]`` into a walk slot's scan input.
- Static drop at the lookup workload: VDD 1.83% (12.8 mV), VSS 1.40% (9.8 mV), both at the hint macro.
- Power 84.8 mW on the workload run. Die 46,412.5 um2, core 44,125.2 um2, utilization 53.2%, wire 673.5 mm.
- ``router_violations`` 0, no short, no open. DRC on 95 of 473 windows, LVS and gate simulation pass.

Own checks
----------

``make signoff`` ran its own checks after the sign-off command, one at a time, in both runs.

================  =======  ===================================================================================
check             result   figures in ``a101``
================  =======  ===================================================================================
final_floorplan   pass     outline 420.12 x 105.03 um (4:1), utilization 53.2%, SLVT 3.6% of 74,818 cells
final_scan        pass     12 chains of 890 or 891 flops (spread 0.11%), 6 lockup latches, shift through all
                           chains at once in 1,147 cycles
final_clocks      pass     skew 45.5 ps at SS (58.8); macro leads 31.7 to 91.5 ps, every one within 15 ps of its
                           aim, the widest bank 2 at 14.4 ps
xcheck            pass     no control output unknown after the three resets (19 of 19)
ir_bist           pass     77.2 mW with every macro under BIST, VDD 1.83% (12.8 mV), VSS 1.42% (9.9 mV)
check_views       pass     abstract, three models and three SDC files against the RTL's ports
bist_defects      pass     nine macros, one defect each, only the macro's own fail bit set
scan_capture      pass     banks 0, 3, 4 and 7, write, read and response captured through the chains
================  =======  ===================================================================================

``make signoff`` exited with status 0 in ``a101`` at 05:57:19, 3 h 25 min after its start. In ``b101`` every own
check passed with the same figures, and ``make signoff`` exited with status 0 at 08:34:11, 3 h 28 min after its
start.

Against release2
----------------

``release2`` was the release 1.0 layout, on the flow before the mirroring was taken out.

==================================  ==============================  ==============================
figure                              ``release2`` (``signoff8``)     ``a101`` and ``b101``
==================================  ==============================  ==============================
clock tree, setup and hold          +9.5 ps, +12.3 ps               +6.8 ps, +15.0 ps
global route, setup and hold        +5.4 ps, +8.4 ps                +5.3 ps, +10.0 ps
detailed route, violations by pass  36,040 to 0 in nine passes      36,196 to 0 in six passes
ECO route, router's own count       181, after one restart          0, one session
setup at SS and FF (func)           +2.5 ps, +216.6 ps              +0.5 ps, +235.3 ps
hold at SS (shift) and FF           +9.8 ps, +9.9 ps                +8.5 ps, +7.9 ps
static drop, VDD and VSS            1.83%, 1.40%                    1.83%, 1.40%
power                               84.9 mW                         84.8 mW
wire                                674.3 mm                        673.5 mm
utilization after routing           53.3%                           53.2%
sign-off verdict                    PASS after two fixes            PASS in the run
a clean rebuild gives the same      no                              yes
==================================  ==============================  ==============================
