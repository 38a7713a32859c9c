Closure runs
============

These runs take the design to the outline at 53% utilization and close the violation classes that ``signoff2`` left
open. Every run is at 8 threads.

outline1
--------

The frozen RTL (synthesis of ``next1``) placed at the new outline, with the flow changes of this round: the core sized
from the cell growth that ``route3`` measured (1.15 times the synthesized area, in place of 1.25), the macro lead aimed
per macro, and a global hold margin of 25 ps at the tree. The floorplan gave a core of 417.96 x 104.49 um::

    Cells 9018 um2, macros 12800 um2, core 417.96 x 104.49 um
    wns max 0.00
    Utilization 51.7% (22596 of 43673 um2)
    place11557/A                          320.00  344.45  -24.45 (VIOLATED)

Placement met setup, and the replay outputs had 1.7 ps left. The one slew violation sat on a branch of the fill data
bus, a BUFx2 driving 31 fF of wire over 170 um to two banks. The hold repair at the tree found 10,431 endpoints under
its 25 ps margin, against 3,515 under 15 ps in ``next1``. We stopped the run there.

What followed:

- Repair now splits wires longer than 150 um and keeps a 15 ps slew margin.
- The hold margin stays 15 ps, and only paths from input ports and between clocks get 10 ps more. That is where
  routing took hold away in ``signoff1``.
- The shift-mode hold repair now holds the scan flops' enables, as the reports do. Before, it left 840 gated registers
  untimed.

The aimed leads came out 14 to 42 ps below the 80 ps spine, because the banks' input slack was the short side. The
bound that keeps the inputs' hold added 10 ps for routing.

cts3
----

The first change after freeze (each bank's own copy of the invalidation key) at the same settings. The core grew to
420.12 x 105.03 um (cells 9,186 um2), and placement met setup with 51.6% utilization. We stopped the run during the
tree's hold repair, when the second change (per-walker replay keys) was ready.

close1
------

Both changes after freeze, with every flow change above. Core 420.12 x 105.03 um in a die of 424.44 x 109.35 um
(46,413 um2, inside the locked goal of 45,200 to 46,500 um2)::

    Cells 9220 um2, macros 12800 um2, core 420.12 x 105.03 um
    wns max 0.00
    Utilization 51.7% (22820 of 44125 um2)
    SLVT share 3.7% of 68548 cells

Placement had no slew violation left, and the replay outputs' slack rose from 1.7 ps to 49.2 ps
(``wlk0_replay[3]``). The write data of bank 1 was the closest macro input, at +43.7 ps.

The tree (``make cts``) met setup at SS by 2.8 ps and hold by 14.9 ps at FF in ``func`` and ``mbist``, and hold by
14.9 ps in ``shift``, one mode and corner a session. The func hold repair inserted 1,078 buffers for 3,878 endpoints,
and the shift repair, now timing the gated registers too, 366 for 210. Each macro came out within 8 ps of its aimed
lead:

==========  ===========  ===============  ===========  ==========  =============
macro       input setup  output setup     delayed by   aimed lead  lead at tree
==========  ===========  ===============  ===========  ==========  =============
bank 0      -47.7        50.8             23.0         72.2        79.0
bank 1      -21.0        42.6             22.1         74.4        76.6
bank 2      -43.0        99.5             42.8         48.7        43.7
bank 3      21.0         80.0             29.5         61.4        59.9
bank 4      57.4         88.6             15.6         82.7        83.5
bank 5      23.8         89.8             33.0         65.0        62.6
bank 6      -47.1        50.4             35.1         62.5        56.5
bank 7      -5.3         59.0             32.1         63.8        71.5
hint        -66.6        -66.6            0.0          88.6        87.3
==========  ===========  ===============  ===========  ==========  =============

Slacks are in ps at SS before the tree's repair, the leads against the mean of all ``core_clk`` registers. The hint
macro's worst input and output paths are one path, from its read data back into its write data, so moving its clock
changes nothing there.

Global routing (``make global_route``) left no overflow on any layer, with 21.1% of the M2 to M7 resource in use
(M2 31.8%, M3 30.1%, M4 28.2%, M5 12.0%, M6 17.9%, M7 3.1%). The repair on global routes found 5 slew violations and 2
long wires, and inserted 78 hold buffers. Worst slack over SS and FF on global routes: setup +5.0 ps, hold +10.3 ps.
Detailed routing started from that database.

Detailed routing (``make route``) read the guides from that database and took 1 h 27 min at a peak of 29.8 GB. The
router's violations by pass::

    35217, 6597, 5421, 227, 22, 0

It left no violation and no antenna violation, at 53.2% utilization (23,483 of 44,125 um2, cells, taps and macros).

The ECO (``make eco``) on that database then extracted it in a session of its own and repaired each mode on the
extracted wires at SS and FF together::

    ECO func before: setup -33.4 ps, hold 6.5 ps over SS and FF, 55 slew violations
    ECO func after repair: setup 10.2 ps, hold 10.2 ps over SS and FF, 0 slew violations
    ECO func: 425 nets on changed cells, 427 more nets to route
    ECO shift before: setup 456.6 ps, hold 1.9 ps over SS and FF, 18 slew violations
    ECO shift after repair: setup 456.6 ps, hold 10.2 ps over SS and FF, 0 slew violations
    ECO shift: 14 nets on changed cells, 13 more nets to route

The worst routed setup path ended at ``u_bank0.u_sram.u_macro/addr_in[4]``, the row address of a granted lookup, 331
endpoints in all. The "after" figures are on estimated wires for the changed nets.

The ECO's detailed route (``flow/eco_route.tcl``, in a session of its own without timing data) routed the 440 changed
nets again and kept every other wire. It needed no restart on a pin without access::

    ECO route: 440 nets routed again, 0 restarts on DRT-1231
    ECO route: router violations by pass 1829, 219, 191, 10, 1, 1, 0

The whole ECO took 57 minutes at a peak of 29.8 GB, about 35 of them in that route. Its reports, one mode and corner a
session on the parasitics extracted from ``eco.odb``, and the final stage's reports read the same:

======  ======  =============  ==========
mode    corner  setup WNS      hold WNS
======  ======  =============  ==========
func    SS      +4.4 ps        +11.4 ps
func    FF      +218.1 ps      +9.8 ps
mbist   SS      +4.4 ps        +11.4 ps
mbist   FF      +218.1 ps      +9.8 ps
shift   SS      +456.7 ps      +13.5 ps
shift   FF      +589.8 ps      +10.1 ps
======  ======  =============  ==========

TNS is zero in every mode and corner. These figures carry the SDC's 5% derates.

The first final netlist did not compile in Icarus (``make xcheck``)::

    build/pwc/final.v:99115: error: 'slew_split17868' has already been declared in this scope.

The ECO's slew splits had named three buffers exactly like their output nets. The final stage now gives such a cell a
suffix before it writes the database and the netlist (3 cells renamed), and it was run again.

signoff3
--------

``signoff run signoff/pwc.toml -j 10 --record`` on the layout of ``close1``, 23 minutes at a peak of 9.9 GB::

    figures: ... synth_cells=72039 die_area_um2=46413 core_area_um2=44125 cell_area_um2=10560
      wire_length_um=6.7688e+05 power_mw=84.898 period_ns=1.176 setup_slack_ns=0.004379 hold_slack_ns=0.009814
    SIGNOFF FAIL pwc (not signed off): 25 passed; failed: rtl, ir, slack, electrical

- ``slack`` and ``electrical`` passed every path and pin. They failed only on their pending rows, which named the
  misses of ``signoff1`` (``nothing fails under the pending row pwc:slack: remove the row``). Both rows are removed.
- ``ir`` read ``drop/VDD: 2.7213 % (at most 2.4), 19 mV at u_hint.u_sram.u_macro (6.34, 86.352)``. The bump lattice is
  centred on the die, and on this die its first VDD column stands 49.7 um in from the west edge, where the hint macro
  sits. On ``route3``'s wider die it stood 3 um in, and the drop was 2.15%. Our BIST-case check read the same 2.72%. A
  lattice with its first VDD column 12.5 um in from the west edge read 2.40% in that check, still just over, so that
  change was not kept. The next step is a denser M9 and M8 feed at the west end.
- ``rtl`` read ``80 of 10760 registers' next states differ from the RTL``, all in the AHB slave. The final netlist
  matches synthesis (``equiv``), and the gate simulation and the AHB bench runs pass. We have not found the cause.
- ``goals`` passed, the die of 46,413 um2 among them. ``rebuilt`` compared the committed abstract and models with
  those that ``make handoff`` built from this layout, and passed.

Our own checks on the same layout:

================  =======  =================================================================================
check             result   figures
================  =======  =================================================================================
final_floorplan   pass     outline 420.12 x 105.03 um (4:1), utilization 53.2%, SLVT 3.8% of 74,902 cells
final_scan        pass     12 chains of 891 flops, 6 lockup latches, shift simulation through all chains
final_clocks      pass     skew 47.1 ps at SS (58.8), macro leads 38.9 to 91.7 ps, each within 15 ps of its aim
xcheck            pass     no control output unknown after the three resets
ir_bist           fail     VDD 2.72% (19.05 mV) at 77.0 mW with every macro under BIST, VSS 1.52%
check_views       pass     abstract, three models and three SDC files against the RTL's ports
bist_defects      pass     nine macros, one defect each, only the macro's own fail bit set
scan_capture      pass     banks 0, 3, 4 and 7, write, read and response captured through the chains
================  =======  =================================================================================

grid1
-----

A trial of the supply grid on the routed database of ``close1``, outside the flow. We removed its grid, built it again
with ``pdngen`` from the flow's settings, gave every instance the power that ``signoff3`` found for it, and solved each
rail with ``analyze_power_grid`` from the same bump points. The routed wires were left in place, so the trial says
nothing about DRC. Rebuilding with unchanged settings gave back ``signoff3``'s 2.72% exactly.

Over the 8.4 um wide hint macro the grid had an M7 strap of VSS but none of VDD. Its VDD came along the M6 straps from
the next VDD strap of M7, about 10 um away, so the macro read 19.0 mV against 13.3 mV in the cells beside it and 7 to
9 mV in the bank macros.

=========================================  ===========  ===========  =====================
grid                                       VDD drop     VSS drop     first VDD bump column
=========================================  ===========  ===========  =====================
as built (M7 every 21.6 um a rail)         2.72%        1.55%        49.7 um in
M7 every 10.8 um a rail                    1.83%        1.42%        49.7 um in
M7 every 10.8 um, lattice centred on VDD   1.11%        1.56%        12.2 um in
=========================================  ===========  ===========  =====================

The flow now has M7 at the 10.8 um pitch of M8 and M9, and the centred lattice stays as the integration notes give
it. We also moved the lattice over the regridded database in steps of 12.5 um in x (a quarter of the pitch) at two
offsets in y, eight positions in all. The worst drop was 1.99% on VDD and 1.93% on VSS, so the 2.4% holds wherever the
block sits under the bumps, as far as those eight positions show:

===========================  ======  ======  ======  ======
lattice shift in x (um)      0       12.5    25      37.5
===========================  ======  ======  ======  ======
VDD, y shift -12.5 um        1.10%   1.21%   1.53%   1.83%
VSS, y shift -12.5 um        1.66%   1.93%   1.33%   1.42%
VDD, y shift +12.5 um        1.32%   1.48%   1.74%   1.99%
VSS, y shift +12.5 um        1.44%   1.76%   1.38%   1.30%
===========================  ======  ======  ======  ======

Shifts are of the VDD lattice from the die's centre, and the sign-off lattice is the shift of (37.5, -12.5), the same
as (-12.5, -12.5). These figures are from the trial, not from a sign-off run.

rtl1
----

``points.txt`` of ``signoff3``'s ``rtl`` check listed ``u_ahb.state[0]`` and ``[1]`` among the registers that differ,
and ``u_ahb.state[2]_reg`` and ``[3]_reg`` as found only in the final netlist. Yosys had extracted the AHB slave's
state register as a state machine and recoded it one-hot (``FSM_RECODE`` in the synthesis log), and every register
that reads the state then differed. The TAP and MBIST state machines were recoded too, and they matched. The AHB state
has no reset value, only a reset branch taken when no transfer is presented, so the check had no common start state
from which to match the two encodings.

Synthesis now runs with ``-nofsm``, and every state register keeps its RTL encoding and name. ``signoff run`` with
``--only rtl``, on a copy of the configuration pointing at the grid database of the new synthesis, passed 6 of 6 items
in 65 s. The cell count after synthesis went from 72,034 to 72,026, and the core stayed at 420.12 x 105.03 um.

grid2
-----

A trial like ``grid1``, on the routed database of ``release1`` with the instance power of its sign-off run. ``ir``
there read ``drop/VSS: 3.3901 % (at most 2.4), 23.7 mV at macro_spine_root (212.706, 58.32)``. VDD passed.

The row just below the macro row has its VSS rail at y = 58.32 um. The core grid's M5 straps stop at the macros'
halo, at y = 58.335 um, which leaves no room for the via from M2, and ``pdngen`` removes those vias along the whole
macro row (56 ``PDN-0195`` warnings, "Removing 7 via(s) between M2 and M5 at (x, 58.3120 um) for VSS"). That rail is
then fed only along M1 and M2 from the channels between bank pairs, up to 36 um away. The cells in the gap between
banks 3 and 4 read 23.7 mV, and the VSS rail of the next row down read at most 3.4 mV. In ``close1`` the same spot
was VSS's worst too, at 10.7 mV, with less power in that gap.

======================================  ===========  ===========
grid on the ``release1`` database       VDD drop     VSS drop
======================================  ===========  ===========
as built (grid halo 2.0 um)             1.83%        3.39%
grid halo 1.8 um, rows still at 2.0     1.83%        1.41%
======================================  ===========  ===========

The fix is a macro-grid halo 0.2 um inside the rows' halo in ``flow/power_grid.tcl``, so that the core straps reach
the top rail. It changes the grid stage and so every stage after it, and it is not in ``release1``.

spine1
------

A trial on the databases of ``release1``, to find why the own check ``final_clocks`` read leads of 26.6 and 25.2 ps
for banks 6 and 7 against aims of 57.9 and 59.5 ps. We ran the clock report on the tree, routed, ECO and ECO-routed
databases with wires estimated from placement, and the report with the extracted wires of the final database.

- On estimated wires the leads do not move from the tree to the ECO's route. Banks 6 and 7 read 56.9 and 53.9 ps
  on every database.
- On extracted wires the registers' mean latency falls by 23 ps and most macros follow it. The two macros behind
  ``macro_spine_1`` get 7 ps later instead.
- The clock path to bank 6 spends 75.5 ps in the step from ``macro_spine_0`` to ``macro_spine_1`` when extracted,
  against 49.1 ps estimated. One segment of that net in the parasitics has 2,134 ohm.
- That net has 72 um of M2, from x = 267.9 to 339.7 um at y = 59.28 um. This is the rowless band between the last
  row and the macro row, inside the macros' halo. The global router's guides already held the M2 run, although
  clock nets are set to M4 and up.

We repeated global routing on the tree database of ``release1`` alone, in a session of its own, and read the guides
longer than 5 um of the spine's nets:

==========================  ===================================  ===============================================
net                         as built                             no M2 or M3 tracks in the band under each macro
==========================  ===================================  ===============================================
``macro_spine_0_clock``     M4 16, **M2 72**, M6 5, M5 7, M7 40  M6 83, M4 6, M5 23, M7 24
``macro_spine_1_clock``     M5 21, M6 5, M7 29                   M7 21, M7 29
``macro_spine_2_clock``     M6 83, M7 49, M6 10, M4 11           M4 17, M4 63, M4 14, M6 6, M7 48, M6 7
``macro_spine_root_clock``  M4 55, M4 20, M4 20                  M6 55, M6 20, M4 20
==========================  ===================================  ===============================================

Lengths are in um. ``flow/settings.tcl`` now gives the global router no M2 or M3 tracks in the band, a halo high,
under each macro, and global route, the ECO and the final stage apply it. The band has no rows and no pins, so
only wires passing along it lose those layers. The change is laid out first in ``release2``.
