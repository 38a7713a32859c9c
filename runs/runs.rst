Methone-PWC runs
================

Every run that decided something, in order. Slack is in ps at the SS corner in ``func`` unless a column says
otherwise. Placement runs time with ideal clocks and wires estimated from placement, so their hold figures are only a
first look. Area is the standard-cell area from the run's own report, macros excluded.

=========  ===========  =========  ========  ===========  ========  ======  ===========  ==========================
run        stage        WNS        TNS       hold (FF)    overflow  DRC     area um2     decided
=========  ===========  =========  ========  ===========  ========  ======  ===========  ==========================
synth1     synthesis    not run    not run   not run      n/a       n/a     8,621        ``UPPER_ENTRIES`` = 10
synth2     synthesis    not run    not run   not run      n/a       n/a     7,978        size correction
place1     placement    +0.5       0         not read     n/a       n/a     not read     fold keys at acceptance
place3     placement    -2.5       -4.7      +8.4         n/a       n/a     21,721 (1)   late hint select
place4     placement    +8.1       0         +9.0         n/a       n/a     21,791 (1)   trial netlist accepted
scan1      placement    +2.5       0         +10.1        n/a       n/a     49.7% (2)    scan chains accepted
cts1       clock tree   -22.6      -22.6     +13.7        n/a       n/a     not read     shift hold to repair
route1     groute       +5.4       not read  not read     0         n/a     not read     detailed route started
place5     placement    +2.5       0         +1.2         n/a       n/a     not read     placed with scan
cts2       clock tree   +10.2      0         +15.0        n/a       n/a     23,195 (1)   tree accepted
route2     route        +5.1 (3)   not read  not read     0         lost    not read     fill of every flavour
route3     route        -30.0 (4)  -2,121    -7.1         0         0       23,198 (1)   routed layout
eco1       ECO          +5.4 (3)   not read  +10.3 (3)    0         2.0 M   not read     ECO lost the routing
signoff1   sign-off     -30.0      -2,119    -7.1         n/a       0 (5)   10,266 (6)   first full sign-off run
signoff2   sign-off     -30.0      -2,119    -7.1         n/a       0 (5)   10,266 (6)   SIGNOFF OPEN, recorded
next1      clock tree   +11.3      0         +14.6        n/a       n/a     23,197 (1)   frozen RTL placed
outline1   clock tree   0 (7)      0         not read     n/a       n/a     22,596 (1)   53% outline, hold margins
cts3       clock tree   0 (7)      0         not read     n/a       n/a     22,789 (1)   stopped for the replay change
close1     ECO, final   +4.4       0         +9.8         0         0       23,483 (1)   closure layout
signoff3   sign-off     +4.4       0         +9.8         n/a       0 (5)   10,560 (6)   SIGNOFF FAIL: ir, rtl
eco2       ECO          +10.0 (8)  0         +10.3 (8)    n/a       n/a     not read     route needs ~25 GB
grid1      trial        n/a        n/a       n/a          n/a       n/a     n/a          M7 at 10.8 um: VDD 1.83%
rtl1       synthesis    not run    not run   not run      n/a       n/a     not read     no FSM recoding: rtl pass
grid2      trial        n/a        n/a       n/a          n/a       n/a     n/a          VSS top rail: grid halo 1.8
release1   full flow    +6.4       0         +10.2        0         554     23,504 (1)   release 1.0 layout (9)
signoff4   sign-off     +6.4       0         +10.2        n/a       0 (5)   10,580 (6)   FAIL: VSS drop 3.39%
signoff5   sign-off     +6.4       0         +10.2        n/a       0 (5)   10,580 (6)   SIGNOFF OPEN: ir (VSS)
spine1     trial        n/a        n/a       n/a          n/a       n/a     n/a          spine off M2 under macros
release2   full flow    +2.5       0         +9.9         0         181     23,506 (1)   release layout (9)
signoff6   sign-off     +2.5       0         +9.9         n/a       0 (5)   10,584 (6)   FAIL: rebuilt, stale row
signoff7   sign-off     +2.5       0         +9.9         n/a       0 (5)   10,584 (6)   FAIL: stale pwc:ir row
signoff8   sign-off     +2.5       0         +9.9         n/a       0 (5)   10,584 (6)   SIGNOFF PASS
detA       groute       +5.4       0         +8.4 (3)     0         n/a     not read     runs part at the mirroring
t1         trial        n/a        n/a       n/a          n/a       0 (10)  n/a          ECO route in a new session
r0         full flow    +0.5       0         +7.9         0         0 (9)   23,477 (1)   release 1.0.1 views
r0b        route        +5.3 (3)   0         +10.0 (3)    0         0       not read     equal to r0 to route
fp11       floorplan    not run    not run   not run      n/a       n/a     22,269 (11)  1.1 die over the limit
l11        groute       +5.4 (3)   0         +10.1 (3)    0         n/a     not read     1.1 reaches groute
l12        groute       +5.4 (3)   0         +10.0 (3)    0         n/a     not read     reservation registered
l13        groute       +5.8 (3)   0         +10.0 (3)    0         n/a     not read     one-hot head requests
l14        groute       +6.6 (3)   0         +10.0 (3)    0         n/a     not read     macro inputs from +34.8
a101       full flow    +0.5       0         +7.9         0         0 (9)   23,477 (1)   1.0.1: PASS, exit 0
b101       full flow    +0.5       0         +7.9         0         0 (9)   23,477 (1)   equal to a101: PASS, exit 0
a102       ECO, final   -84.2      -625.8    +10.2        0         0       not read     a second ECO round
a102       ECO, final   -1.6       -1.6      +10.2        0         0       not read     a third ECO round
a102       full flow    +11.2      0         +10.1        0         0 (9)   23,513 (1)   1.0.2: SIGNOFF PASS
a103       metal ECO    +11.3      0         +10.2        0         0 (9)   23,513 (1)   1.0.3: SIGNOFF PASS
c103       groute       +5.5 (3)   0         +10.0 (3)    0         n/a     not read     clean build equals a102
=========  ===========  =========  ========  ===========  ========  ======  ===========  ==========================

(1) Cells, taps and macros together, from the placement report.

(2) Utilization of the core, from the floorplan check.

(3) Over SS and FF together in one session, on global routes (``route2``) or extracted wires (``eco1``).

(4) From the final stage's own reports on extracted wires, one corner a session; ``signoff1`` read the same layout.

(5) The KLayout deck's markers outside the rules that stock blocks also break; LVS, routing and antenna checks found
nothing either.

(6) Standard-cell area without fill, taps or macros, as sign-off counts it.

(7) At placement, with ideal clocks; both runs were stopped in the tree's hold repair.

(8) On the repaired database of ``route3`` before its detailed route, one corner a session on the extraction of the
routed database. The changed nets have no wires yet, so the figures are estimates.

(9) The router's own count after the ECO route; sign-off's routing check found no short or open.

(10) The router's own count after the ECO route of ``release2``'s ECO input, in one session (``runs/repeat1.rst``).

(11) Synthesized area with the macros, release 1.1's RTL: 75,450 cells, a core of 426.60 x 106.65 um at 53%, so a die
of 47,819 um2 (``signoff/pending``).

Bench runs (``signoff run signoff/pwc.toml --only lock,design,bench,mutants``):

=========  =================  ===============================  =========================================
run        lookups per cycle  other figures                    decided
=========  =================  ===============================  =========================================
bench1     2.196 (fail)       all others met                   hot sets must sit in distinct row groups
bench2     2.647              peak 4.0, hit latency 5,         bench and mutants pass (3 survivors)
                              replay 1, invalidate 129,
                              MBIST 5,123
test1      2.647              27 of 27 BIST runs with a        defect and note runs join the bench;
                              defect fail exactly their        gate-level BIST defects and scan
                              macro, as 9 of 9 at gate level   capture pass on ``route3``
mut1       2.714              mutants 28 of 30 and 19 of 20    macro enables specified and counted; two
                              caught                           bank survivors shown redundant
hash1      3.202, worst       mutants 28 of 30 and 19 of 20,   release 1.1: bank hash with a spread of
           2.979 (seed 1)     coverage 99.8% of lines; others  the index bits, a replacement bit per row
                              as ``bench2``
hash2      3.200, worst       the workload alone               the chosen RTL on draws of a new seed
           3.010 (seed 4)
hash3      3.202, worst       mutants 28 of 30 and 19 of 20,   review H1 and H2: removed ways keep even
           2.979 (seed 1)     coverage 99.8% of lines; others  parity, enables off the read data
                              as ``bench2``
=========  =================  ===============================  =========================================

The records of the runs are ``synth.rst`` (runs ``synth1`` and ``synth2``) and ``place.rst`` (runs ``place1`` to
``place4``), ``backend.rst`` (runs ``scan1``, ``cts1`` and ``route1``, where ``groute`` is global routing) and ``bench.rst`` (runs ``bench1``, ``bench2``, ``bench3``, ``mut2`` and ``mut1``) and ``hash1.rst`` (runs ``hash1``
and ``hash2``) and ``hash3.rst`` (run ``hash3``). Run
``place2`` stopped in its placement stage on a script error and decided nothing. Routing and the decks were first reached by ``route3``
and ``signoff1``.

``place5``, ``cts2``, ``route2``, ``route3`` and ``eco1`` are recorded in ``backend.rst``, ``signoff1``, ``signoff2`` and ``next1``
in ``signoff.rst``, ``test1`` in ``test1.rst`` and ``eco2`` in ``eco2.rst``. ``place5`` to ``signoff2`` were built from
the RTL before the last two RTL changes, as was the database that ``eco2`` repaired, and ``next1`` from the frozen
RTL. The closure runs from ``outline1`` on, with the trials ``grid1``, ``rtl1``, ``grid2`` and ``spine1``, are recorded in ``closure.rst``, and ``release1`` with its sign-off
runs ``signoff4`` and ``signoff5`` in ``release1.rst``, and ``release2`` with ``signoff6`` to ``signoff8`` in
``release2.rst``. ``detA``, ``t1``, ``r0`` and ``r0b`` are recorded in ``repeat1.rst``. ``fp11`` is ``make floorplan
THREADS=8`` in a clean clone of release 1.1's merge commit, read for the pending row on the die, and ``l11`` is
``make global_route THREADS=6`` in a clean clone of ``7a780ad`` (release 1.1's RTL): placement at 51.4%, setup -35.7 ps
after the tree's last legalization, and at global route no overflow, setup +5.4 ps and hold +10.1 ps over SS and FF. ``l12`` to
``l14`` are recorded in ``cycle1.rst``, and ``a101`` and ``b101``, the two clean runs of release 1.0.1, in
``release101.rst``. ``a102``, release 1.0.2's layout after one, two and three ECO rounds, is recorded in ``release102.rst``,
and ``cdc1``, the MBIST crossing fix with ``bench22`` and ``bench102`` (the bench on main and on release 1.0.2), in
``cdc1.rst``. ``a103``, release 1.0.3's metal ECO ``m1`` on ``a102``'s third ECO round, and ``c103``, a clean build of
release 1.0.3, are recorded in ``release103.rst``.
