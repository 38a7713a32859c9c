release1: make signoff from a clean checkout
============================================

``make signoff THREADS=8`` in a fresh clone of commit ``d733b0f`` with an empty ``build/``, the thread count pinned.
It stopped once on a flow fault in global route. We stopped it three more times: to change the ECO route, to
revert that change, and when its own-check loop began the ECO route again. Each change was a commit of its own,
pulled into the clone, and the command was started again. Make's content stamps kept every stage whose sources had
not changed, so the stages before each change ran once.

=================  ==========  =======  =======================================================================
stage              finished    time     notes
=================  ==========  =======  =======================================================================
synthesis          03:06       0.5 min  72,026 cells, no FSM recoding
floorplan, grid    03:08       2 min    core 420.12 x 105.03 um, M7 straps at 10.8 um
global placement   03:13       5 min
placement          03:14       1 min
clock tree         03:29       15 min   setup +9.5 ps, hold +12.3 ps over SS and FF
global route       stopped     4 min    one wire split left unplaced (``DPL-0036``), see below
global route       03:50       4 min    at ``73a1998``; no overflow, setup +5.3 ps, hold +10.0 ps
detailed route     05:03       73 min   35,502, 6,579, 5,152, 185, 18, 1, 1, 0 violations; 29.6 GB peak
ECO repair         05:10       7 min    func setup -7.5 to +11.0 ps, hold -5.6 to +10.2 ps, 48 slew misses to 0
ECO route          06:24       74 min   stuck at 554 violations, see below
ECO route          stopped     106 min  at ``0e713b8``, with rounds; the first round came back to the same 554
final              06:24       1 min    from the ECO database of 06:23, kept
hand-off views     08:30       7 min    at ``7c20e70``, with ``-o`` for the ECO stages; ``make views`` committed them
final reports      08:48       8 min    at ``339992d``, timing and clock reports of every mode and corner
sign-off run       09:13       25 min   ``signoff5``, SIGNOFF OPEN, ``ir`` open
own checks         10:05       51 min   run one by one with ``-o`` for the ECO stages, see below
=================  ==========  =======  =======================================================================

Times are UTC of the day, from the stages' output files.

Wire split in a gap without rows
--------------------------------

The repair on global routes split a 77 um net from the pair-1 channel to a bank 4 register, and put the buffer
``wire18179`` at (210.65, 107.19), in the 6 um gap between banks 3 and 4. That gap has no rows, and the nearest row
was 37.5 um away, past the legalizer's reach of 27 um::

    [INFO DPL-0035]  wire18179
    [ERROR DPL-0036] Detailed placement failed.

Global route and the ECO now legalize with ``-max_displacement {60 60}`` (microns). The buffer then went to
x = 173.4 um in the pair-1 channel.

ECO route stuck at 554 violations
---------------------------------

The ECO's rounds touched 80 nets on changed cells and 82 more in ``func``, and 42 and 42 in ``shift``. The router stopped twice on ``DRT-1231`` (a kept net's pin
without an access point) and took that net's wires off, then converged to 554 violations and stayed there for 60
passes. They were shorts and spacing violations between rerouted nets and the kept wires of their neighbours (205
shorts, 186 metal spacing, 132 end-of-line keep-outs), 126 of them against the supply rails, mostly around the new
hold buffers at the west edge. The router does not rip up kept wires, so it could not clear them.

``flow/eco_route.tcl`` now runs up to three more rounds. Each takes the wires off every signal net named in a
remaining violation (308 nets after the first round) and routes again.

The rounds did not help. The first one took the wires off all 308 signal nets named in the violations and routed
again: 3,065, 757, 645, 560, then 554 for 61 passes, the same count as before. A violation that survives a reroute
of both of its nets is fixed by the cells, not by the wires, and we have not found which cell shapes cause them.
Commit ``7c20e70`` was meant to revert the rounds but changed only the records, so ``flow/eco_route.tcl`` kept them
until ``0e7ac60``. The release run did not use them after that stop: the flow went on from the ECO database of the first attempt, with make
told to keep the ECO stages (``-o build/pwc/eco.odb -o build/pwc/eco_routed.odb``).

The 554 router violations stay in this layout as a listed weakness. Sign-off's ``routing`` check found no short and
no open, and its DRC deck, on the 95 of the die's 473 windows that it draws, no violation outside the stock classes.
The deck did not read the other windows.

signoff4
--------

``signoff run signoff/pwc.toml -j 6`` by hand on the final database of 06:24, before the hand-off views existed, to
see the other checks while the ECO route's rounds ran::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.3901 % (at most 2.4), 23.7 mV at macro_spine_root (212.706, 58.32)
    ERROR rebuilt      error run: rebuilt.built: there is no file build/pwc/handoff/pwc.lef
    FAIL  record       fail excepted_endpoints: 912, recorded as 984 (within 0.02)
    SIGNOFF FAIL pwc (not signed off): 27 passed; failed: ir, rebuilt, record

- ``rtl`` passed 6 of 6 items. The AHB slave's registers now match the RTL (``rtl1``).
- ``ir`` passed VDD at 1.83% (12.8 mV, at the hint macro) and failed VSS at 3.39%, in the row below the macros
  (``grid2`` in the closure record).
- ``slack``: setup +6.4 ps at SS (bank 7's macro read data into its write data), hold +9.6 ps (shift, AHB read
  data) and +10.2 ps at FF. ``electrical``: no pin over its limit.
- ``record`` compared with ``signoff3``'s figures, since this run did not record. The excepted endpoints fell from
  984 to 912 with the new synthesis.
- Power 84.8 mW, wire 674.5 mm, die 46,413 um2, 53.3% utilization.

signoff5
--------

``signoff run signoff/pwc.toml -j 8 --record`` from ``make signoff`` on the same layout, after the views of this
layout were committed. It wrote ``runs/signoff.csv``::

    OPEN  ir           1 of 2 items passed, 1358 s
            fail drop/VSS: 3.3901 % (at most 2.4), 23.7 mV at macro_spine_root (212.706, 58.32) [open: ...]
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pwc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

Every figure equals ``signoff4``'s. ``rebuilt`` compared the committed abstract and timing models with the rebuilt
ones and passed 4 of 4.

=====================  ===================================================================================
figure                 value
=====================  ===================================================================================
setup slack            +6.4 ps (func and mbist at SS, bank 7's read data into its write data)
hold slack             +9.6 ps (shift at SS), +10.2 ps at FF, +31.8 ps in func at SS
static drop            VDD 1.83% (12.8 mV, hint macro), VSS 3.39% (23.7 mV, row below the macro row)
power                  84.8 mW on the workload run
die, core              46,413 um2, 44,125 um2, standard cells 10,580 um2, 53.3% after routing
wire                   674.5 mm
cells after synthesis  72,031 (sign-off's count, 72,026 in our synthesis report)
=====================  ===================================================================================

Own checks
----------

``make signoff`` started its own checks with a plain ``make``, which saw the ECO stages as out of date against the
ECO route script, still the one with rounds, and began the ECO route again. We stopped it before it wrote anything, and ran each check
with ``make CHECK THREADS=8 -o build/pwc/eco.odb -o build/pwc/eco_routed.odb``.

================  =======  ===================================================================================
check             result   figures
================  =======  ===================================================================================
final_floorplan   pass     outline 420.12 x 105.03 um (4:1), utilization 53.3%, SLVT 3.6% of 75,149 cells
final_scan        pass     12 chains of 890 or 891 flops (10,687), 6 lockup latches, shift through all chains
final_clocks      fail     skew 52.6 ps at SS (58.8); banks 6 and 7 lead by 26.6 and 25.2 ps against aims of
                           57.9 and 59.5 ps (within 15); the other seven macros within 15 ps of their aims
xcheck            pass     no control output unknown after the three resets
ir_bist           fail     VDD 1.83% (12.8 mV) at 77.2 mW with every macro under BIST, VSS 2.80% (19.6 mV)
                           at the spine root below the macro row
check_views       pass     abstract, three models and three SDC files against the RTL's ports
bist_defects      pass     nine macros, one defect each, only the macro's own fail bit set, 392 s
scan_capture      pass     banks 0, 3, 4 and 7, write, read and response captured through the chains, 31 min
================  =======  ===================================================================================

The leads of banks 6 and 7 were 56.9 and 53.9 ps after the tree, so they moved by about 30 ps in routing or the
ECO. Sign-off met setup and hold on every path into and out of both macros. We have not found the cause.
