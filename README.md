# Methone-PWC

Methone-PWC is the ASID-tagged page-walk cache of the application processor's MMU, built as one flat ASAP7 block
(`pwc`) for 850 MHz at the SS corner with scan and MBIST. Four table walkers look up the deepest cached next-table
pointer of a virtual address, fill the cache with the pointers their walks find, and are told to replay a walk when an
invalidation removes a pointer that it used. Level-0 pointers live in a fully associative array in flops, level-1 and
level-2 pointers in eight 64x256 SRAM banks, and per-identifier sharing hints in a 256x32 SRAM written over AHB-Lite.
MBIST for all nine macros runs from an IEEE 1149.1 TAP.

![routed layout, run close1](runs/close1/layout.png)

The block is **not signed off**. The sign-off run on the closure layout ends SIGNOFF FAIL (run `signoff3`): 25
checks pass, slack and electrical pass on every path and pin and failed only on their stale pending rows, and two
checks are open. The static drop is 2.72% against 2.4% at the hint macro on the die's west end (`ir`), and the
AHB slave's registers differ from the RTL in the RTL comparison (`rtl`), which is not yet diagnosed. Our own BIST-case
drop check fails at the same macro. Every open item stands in `signoff/pending`.

## Changes after freeze

The RTL was frozen with the first full pass. Two changes came after it, each called for by a routed run and each
read by a design review (the last section of the design review note):

- Each bank keeps its own registered copy of the invalidation key and of the sweep write cycle, so the sweep compare
  and row merge read only local registers. The path from the central key into the macros' write data missed setup by
  30.0 ps in run `signoff1`.
- Each walker keeps its own registered copy of the invalidation folds, kind and pulse, and the slot terms are decoded
  when the key is recorded. The replay outputs missed by 1.5 ps in run `signoff1`, and had 49.2 ps at placement after
  the change (run `close1`).

The outline was laid out at 53% with them: a core of 420.12 x 105.03 um in a die of 424.44 x 109.35 um (46,413 um2,
inside the locked goal of 45,200 to 46,500 um2), 53.2% utilization after routing (run `close1`).

## Targets and results

Figures are from run `close1` (the layout) and `signoff3` (the sign-off run on it), at the commit that carries this
README, unless the row names another run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 3% uncertainty, 5% OCV | func and mbist: +4.4 ps at SS, +218.1 ps at FF; shift: +456.7 ps at SS; TNS 0 | close1, signoff3 |
| hold | 8 ps uncertainty | func and mbist: +11.4 ps at SS, +9.8 ps at FF; shift: +13.5 ps at SS, +10.1 ps at FF | close1, signoff3 |
| slew | Liberty's limits | no pin over its limit at SS or FF | signoff3 |
| lookups per cycle, sustained | at least 2.5 on average over random bases | 2.714 over 128 draws, worst draw 1.149 | bench3, signoff3 |
| lookups per cycle, peak | at least 4.0 | 4.0 | signoff3 |
| hit latency | at most 6 cycles | 5 | signoff3 |
| replay latency | at most 1 cycle | 1 | signoff3 |
| invalidation by identifier | at most 136 cycles | 129 | signoff3 |
| MBIST | at most 10,000 core cycles, pass/fail per macro | 5,123; each of 27 defects (three kinds in each of nine macros) sets only its macro's bit, on the RTL and, for nine of them, on the routed netlist | signoff3, test1, `make bist_defects` on close1 |
| cells | about 50,000 | 72,034 after synthesis at `UPPER_ENTRIES` = 10 (over the estimate) | close1 |
| outline | 4:1 at 53% | core 420.12 x 105.03 um, 53.2% after routing; die 46,413 um2 | close1 |
| SLVT share | at most 35% | 3.8% of 74,902 cells | close1 |
| scan | twelve chains within 2%, lockups | 12 chains of 891 flops, 6 lockups, shift simulation and scan capture through banks 0, 3, 4 and 7 pass | close1 |
| routing | M2 to M7, clean | no overflow, 0 router violations after the route and after the ECO | close1 |
| static IR drop | 3% at 1.25 times the larger workload (2.4% at the workload) | 2.72% (19 mV) at the lookup workload; 2.72% with all macros under BIST (own check, 77.0 mW); both at the hint macro | signoff3 |
| power | | 84.9 mW on the workload run | signoff3 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, rtl; 25 checks pass | signoff3 |

The table of runs is `runs/runs.rst`; this round's runs are recorded in `runs/closure.rst`, the bench's in
`runs/bench.rst` and the production tests' in `runs/test1.rst`. The sustained figure is the mean over 128 random
draws of the hot-set bases; a third of the draws fall below 2.5, because the bank hash is linear in the region index
and the banks replace by a toggle (`runs/bench.rst`, bench3).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file, top `pwc` |
| `tb/` | self-checking testbench `pwc_tb`, models of both SRAM macros and of the ICG cell, and the benches of the own checks |
| `model/` | reference model used by the bench as its scoreboard, and the Murphi protocol models |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift`, and the shared port budgets |
| `flow/` | our Tcl flow (Yosys, OpenROAD, KLayout), one database a stage, and our own checks |
| `signoff/` | sign-off configuration, the locked limits, the bump points and the list of open items |
| `doc/` | specification, interface, design review, integration, protocol model, BIST and verification notes |
| `runs/` | run table and records, `signoff.csv` |

## Running

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the `signoff` command (the
project's sign-off) and, for the protocol models only, Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with scan, the floorplan and scan checks and `signoff run --early` on the placed database |
| `make place`, `make reports` | synthesis to placement into `build/pwc/`, and timing per mode and corner with the layout picture |
| `make cts`, `make global_route`, `make route`, `make finish` | clock tree, global and detailed routing, and the final database, GDS, netlist and parasitics |
| `make eco` | extraction in a session of its own, electrical, setup and hold repair in `func` and `shift` on the extracted wires, and one detailed route of the changed nets; `finish` builds from it |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and plain SDC of each mode |
| `make views` | copies the abstract and the three timing models into `views/`, where sign-off compares them with rebuilt ones |
| `make signoff` | the whole flow, `signoff run`, then our own checks: `final_floorplan`, `final_scan`, `final_clocks`, `xcheck`, `ir_bist`, `check_views`, `bist_defects` and `scan_capture` |
| `make bumps` | rewrites `signoff/pwc.bumps.toml`, the bump feed points of the drop analysis |
| `make model` | both Murphi models, outside CI |

`THREADS` sets the thread count of every tool (default 4). `build/` holds every result and is never committed. Each
stage depends on a stamp of its sources' content, so a kept build folder is rebuilt only where a source changed. At
8 threads the layout took about 3 h 20 min in run `close1`: 25 minutes to placement, 20 for the tree, 15 for global
routing, 87 for detailed routing (29.8 GB), 57 for the ECO and 15 for the final stage and views.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. Beside them:

- `make signoff` was not run end to end from a clean checkout. The closure layout (`close1`) was built stage by stage
  with the committed scripts, and its first final stage was run again after the netlist fix (`runs/closure.rst`).
- The sustained figure is an average. A third of the random draws fall below 2.5 (worst 1.149), because the level-2
  bank hash is linear in the region index and each bank replaces by one toggle. A row-local replacement and a
  non-linear row group gave a mean of 3.196 and a worst draw of 2.217 on a copy of the RTL (`runs/bench.rst`); it is
  not in the design.
- Three mutants survive: two in the bank's fill arbitration that no input sequence reaches, and one in the walk slots
  that only adds replays, which the specification allows (`runs/bench.rst`, mut1 and mut2).
- No ATPG tool is installed, so stuck-at coverage is not measured. The chain shift and the scan capture through four
  banks pass on the routed netlist.
- Every path through a macro rests on the macros' typical-only timing views, so those figures are estimates.
- The design review of the changes after freeze projects that the maintenance inputs into the walkers' key copies
  lose about 13 ps from tree to route. They met timing on the routed layout, but nothing in the floorplan holds those
  copies near the maintenance pins.
