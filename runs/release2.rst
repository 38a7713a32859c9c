release2: make signoff from a clean checkout
============================================

``make signoff THREADS=8`` in a fresh clone of commit ``940ef77`` with an empty ``build/``, the thread count pinned,
started at 11:04 and not stopped. It carries three changes over ``release1``:

- The power grid's macro halo sits 0.2 um inside the rows' halo, so the core M5 straps keep their vias to the VSS
  rail of the last row below the macro row (``grid2`` in the closure record). The grid stage now prints no
  ``PDN-0195`` warning, against 56 in ``release1``.
- The global router has no M2 or M3 tracks in the rowless band under each macro (``spine1`` in the closure record).
  The spine's nets now have no M2 guide.
- The ECO route has no rounds. Commit ``7c20e70`` was meant to take them out but left the script as it was.

We stopped two earlier starts: one at ``ad4a758`` after synthesis, when we found the rounds still in the ECO route
script, and one at ``0e7ac60`` in its clock tree stage, when we found the cause of the ``final_clocks`` misses.
Nothing of them was kept.

=================  ==========  =======  =======================================================================
stage              finished    time     notes
=================  ==========  =======  =======================================================================
synthesis          11:05       0.5 min  72,026 cells, as in ``release1``
floorplan, grid    11:07       2 min    core 420.12 x 105.03 um, no ``PDN-0195`` warning
global placement   11:11       4.5 min
placement          11:12       1 min    utilization 51.8%, one slew miss of 5.7 ps left to the tree
clock tree         11:28       16 min   setup +9.5 ps, hold +12.3 ps over SS and FF, as in ``release1``
global route       11:33       6 min    no overflow, setup +5.4 ps, hold +8.4 ps; no M2 guide on the spine
detailed route     12:58       85 min   36,040, 6,343, 5,384, 210, 13, 6, 5, 5, 0 violations; 29.6 GB peak
ECO repair         13:05       7 min    func setup -14.9 to +10.5 ps, hold -5.5 to +10.0 ps, 18 slew misses
                                        to 0; 371 nets on changed cells; nothing to repair in shift
ECO route          14:08       63 min   one restart on ``DRT-1231``, then stuck at 181 violations, see below
final              14:09       1 min    GDS, netlist, parasitics
final reports      14:25       16 min   timing and clock reports of every mode and corner
hand-off views     14:31       6 min
sign-off run       14:56       25 min   ``signoff6``, SIGNOFF FAIL on ``rebuilt`` and a stale pending row, see below
own checks         15:34       38 min   all eight pass; make exits 1 on ``signoff6``'s verdict
=================  ==========  =======  =======================================================================

Times are UTC of the day, from the stages' output files. A clean-checkout CI run (``.ci/run`` at ``22759a6``) shared
the machine from 11:30 to 12:01, during the first two passes of the detailed route.

ECO route
---------

The ECO touched 371 nets in ``func`` and none in ``shift``. The first route went 1,408, then 181 violations, and
stopped on ``DRT-1231`` at ``u_port0.record_asid[4]_reg/SE``. That net lost its wires and the route started again:
1,602, 370, 333, 183, 183, then 181 for 60 passes. The stage's report lists only the passes of the last start.

We sorted the violations of both release runs by their nets, calling a net kept when its wire length is the same
before and after the ECO:

=========================================  ==========  ==========
violation between                          release1    release2
=========================================  ==========  ==========
two kept nets                              118         53
a kept net and a changed one, or a cell    397         91
changed nets only                          39          37
all                                        554         181
=========================================  ==========  ==========

Violations between two kept nets cannot come from the ECO's wires. A trial on ``release1``'s routed database before
its ECO, with the wires of one net taken off, found 63 violations by 60% of the router's first pass, at 26.8 GB and 4
threads. We stopped it there to leave the memory to this run's detailed route. This points to the router reading
violations into wires that its own full route finished clean, which the ECO route cannot clear because it keeps
those wires. We have not found which shapes it reads differently.

Sign-off runs
-------------

``signoff6`` is the run inside ``make signoff``, ``signoff run signoff/pwc.toml -j 8 --record``::

    FAIL  rebuilt      1 of 4 items passed, 1 s
            fail views/pwc_SS.lib: 2868 entries differ from build/pwc/handoff/pwc_SS.lib: pwc/ahb_clk/capacitance (1.3787 against 1.3449), ...
    FAIL  ir           2 of 3 items passed, 1247 s
            fail pending/*: nothing fails under the pending row pwc:ir: remove the row
    SIGNOFF FAIL pwc (not signed off): 27 passed; failed: ir, rebuilt; not applicable: frozen, antenna, levels, faults, record

- ``rebuilt`` compared the timing models of ``release1`` under ``views/`` with this layout's. The abstract is the
  same, and the models moved by a few percent, over the 1% that the check allows. We copied this run's four views
  into ``views/`` as ``make views`` does (``3d40817``).
- ``ir`` passed both rails, VDD 1.83% (12.8 mV, at the hint macro) and VSS 1.40% (9.8 mV), and failed only because
  the pending row of the old VSS drop had nothing left to cover.
- Every other check passed: setup +2.5 ps at SS, hold +9.8 ps (shift at SS) and +9.9 ps at FF, no slew or
  capacitance over its limit, DRC on 95 of 473 windows, LVS and routing.

``signoff7`` ran by hand in a clone of ``3d40817`` on the same build, ``-j 6``, from 14:32 to 15:04, beside
``signoff6`` and the start of the own checks. ``rebuilt`` passed 4 of 4, and the verdict was SIGNOFF FAIL on the
same stale ``pwc:ir`` row alone, with the same figures. We removed that row, and the rows ``ir_bist`` and
``final_clocks``, whose own checks had passed on this layout (``be074a9``).

``signoff8`` ran in a clone of ``be074a9`` on the same build, ``-j 6``, from 15:07::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        63 of 63 items passed, ...
    PASS  ir           2 of 2 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 1655 s
    PASS  mutants      2 of 2 items passed, 1753 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``, which equals ``signoff7``'s.

=====================  ===================================================================================
figure                 value
=====================  ===================================================================================
setup slack            +2.5 ps (func and mbist at SS, bank 7's read data into its write data), +216.6 ps at FF
hold slack             +9.8 ps (shift at SS), +9.9 ps at FF, +31.9 ps in func at SS
static drop            VDD 1.83% (12.8 mV, hint macro), VSS 1.40% (9.8 mV)
power                  84.9 mW on the workload run
die, core              46,413 um2, 44,125 um2, standard cells 10,584 um2, 53.3% after routing
wire                   674.3 mm
cells after synthesis  72,031 (sign-off's count, 72,026 in our synthesis report)
=====================  ===================================================================================

Own checks
----------

``make signoff`` ran its own checks after ``signoff6``, each with a plain ``make`` that found every stage up to date.

================  =======  ===================================================================================
check             result   figures
================  =======  ===================================================================================
final_floorplan   pass     outline 420.12 x 105.03 um (4:1), utilization 53.3%, SLVT 3.7% of 75,198 cells
final_scan        pass     12 chains from ``scan_in`` to ``scan_out`` of the same index, 6 lockup latches, shift
                           through all chains at once in 1,147 cycles
final_clocks      pass     skew 52.2 ps at SS (58.8); every macro within 15 ps of its aim, banks 6 and 7 at 52.7
                           and 51.3 ps against 57.9 and 59.5 ps, widest drift 13.9 ps (bank 5)
xcheck            pass     no control output unknown after the three resets (19 of 19)
ir_bist           pass     77.2 mW with every macro under BIST, VDD 1.83% (12.8 mV), VSS 1.42% (9.9 mV), both at
                           the hint macro
check_views       pass     abstract, three models and three SDC files against the RTL's ports
bist_defects      pass     nine macros, one defect each, only the macro's own fail bit set
scan_capture      pass     banks 0, 3, 4 and 7, write, read and response captured through the chains
================  =======  ===================================================================================

``make signoff`` ended with status 1, from ``signoff6`` alone. ``signoff8`` ran beside the last two own checks.
