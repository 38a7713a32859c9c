# Methone-PWC

Methone-PWC is the ASID-tagged page-walk cache of the application processor's MMU, built as one flat ASAP7 block
(`pwc`) for 850 MHz at the SS corner with scan and MBIST. Four table walkers look up the deepest cached next-table
pointer of a virtual address, fill the cache with the pointers their walks find, and are told to replay a walk when an
invalidation removes a pointer that it used. Level-0 pointers live in a fully associative array in flops, level-1 and
level-2 pointers in eight 64x256 SRAM banks, and per-identifier sharing hints in a 256x32 SRAM written over AHB-Lite.
MBIST for all nine macros runs from an IEEE 1149.1 TAP.

<img src="runs/release2/layout.png" alt="placed cells and macros of the final layout, run release2" width="640">

This commit is **release 1.0.3**: release 1.0.1's RTL and flow with the MBIST crossing fix of release 1.0.2 and the
TAP's `done_seen` mend. The TAP decides whether a start counts and sends the controller one run level, the controller
reads abort only from the fourth cycle of a run, and the TAP holds its result copy in Test-Logic-Reset, where
`done_seen` may fall but never rise (BIST note, MBIST_CTRL and resets). Five proofs in `tb/formal` (`make formal`,
part of `make test`) cover these cases, each failing on a copy with the old logic. The layout is release 1.0.2's with
metal ECO `m1` (`flow/eco/m1.tcl`), which moves one input of the gate before `done_seen`; the floorplan reads the
synthesis of a copy of the RTL with release 1.0.2's TAP (`flow/eco/m1_base.patch`), and sign-off compares the final
netlist with the synthesis of the RTL itself. Its runs and figures are recorded in the README of the commits that
follow it on main. The text below is release 1.0.1's.

The block is **signed off**. Release 1.0 is the layout of run `release2`, one uninterrupted `make signoff` in a
clean checkout, and its sign-off run `signoff8` ends **SIGNOFF PASS** with 29 checks passed. Every own check of
`make signoff` passes on the same layout. The `make signoff` itself ended with status 1, because its own sign-off
run `signoff6` compared the timing models of the earlier layout under `views/` with the new ones. We committed the
new views and ran sign-off again on the same build. One pending row stays: the design has 72,026 cells after synthesis
against the requirements' estimate of about 50,000, which no check fails.

## Targets and results

Figures are from run `release2` and its sign-off run `signoff8`, unless the row names another run. `release2` is one
uninterrupted `make signoff THREADS=8` in a clean checkout of commit `940ef77`. Its views were committed at `3d40817`,
and `signoff8` ran at `be074a9`, after the pending rows that its first sign-off runs no longer needed were removed.
Later commits change only documents and records.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 3% uncertainty, 5% OCV | func and mbist: +2.5 ps at SS, +216.6 ps at FF; shift: +457.3 ps at SS; TNS 0 | signoff8 |
| hold | 8 ps uncertainty | func and mbist: +31.9 ps at SS, +9.9 ps at FF; shift: +9.8 ps at SS, +9.9 ps at FF | signoff8 |
| slew, capacitance | Liberty's limits | no pin over its limit at SS, TT or FF | signoff8 |
| lookups per cycle, sustained | at least 2.5 on average over random bases | 2.714 over 128 draws, worst draw 1.149 | bench3, signoff8 |
| lookups per cycle, peak | at least 4.0 | 4.0 | signoff8 |
| hit latency | at most 6 cycles | 5 | signoff8 |
| replay latency | at most 1 cycle | 1 | signoff8 |
| invalidation by identifier | at most 136 cycles | 129 | signoff8 |
| MBIST | at most 10,000 core cycles, pass/fail per macro | 5,123; each of 27 defects sets only its macro's bit on the RTL, and nine of them on the routed netlist | signoff8, test1, release2 (`bist_defects`) |
| cells | about 50,000 | 72,026 after synthesis at `UPPER_ENTRIES` = 10 (over the estimate) | release2 |
| outline | 4:1 at 53% | core 420.12 x 105.03 um, 53.3% after routing; die 46,413 um2 | release2, signoff8 |
| SLVT share | at most 35% | 3.7% of 75,198 cells | release2 |
| scan | twelve chains within 2%, lockups | 12 chains of 890 or 891 flops (spread 0.11%), 6 lockups, shift simulation through all chains passes; scan capture through banks 0, 3, 4 and 7 passes | release2 |
| routing | M2 to M7, clean | no overflow; sign-off finds no short or open, but the router's report keeps 181 violations after the ECO | release2, signoff8 |
| static IR drop | 3% at 1.25 times the larger workload (2.4% at the workload) | VDD 1.83% (12.8 mV), VSS 1.40% (9.8 mV) at the lookup workload; VDD 1.83%, VSS 1.42% with all macros under BIST (own check `ir_bist`, 77.2 mW) | signoff8, release2 |
| clock leads of the macros | within 15 ps of each macro's aim | 45.9 to 93.2 ps, widest drift 13.9 ps (own check `final_clocks`) | release2 |
| power | | 84.9 mW on the workload run | signoff8 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass | signoff8 |

The table of runs is `runs/runs.rst`. The release run is recorded in `runs/release2.rst` (the earlier `release1` in `runs/release1.rst`), the closure runs and
trials in `runs/closure.rst`, the bench's in `runs/bench.rst` and the production tests' in `runs/test1.rst`. The
sustained figure is the mean over 128 random draws of the hot-set bases; a third of the draws fall below 2.5,
because the bank hash is linear in the region index and the banks replace by a toggle (`runs/bench.rst`, bench3).

## Release 1.0

Delivered, built by `make handoff` from the release layout into `build/pwc/handoff/`:

| view | file | committed |
|---|---|---|
| layout | `pwc.gds` | no |
| netlist | `pwc.v` | no |
| parasitics, one file, since the kit's one set of RC rules serves every corner | `pwc.spef` | no |
| constraints of each mode, plain SDC | `pwc_func.sdc`, `pwc_mbist.sdc`, `pwc_shift.sdc` | no |
| abstract | `pwc.lef` | `views/` |
| timing models at SS, TT and FF | `pwc_SS.lib`, `pwc_TT.lib`, `pwc_FF.lib` | `views/` |

The integration notes (`doc/integration.rst`) and the BIST note (`doc/bist.rst`) go with them. To rebuild, run
`make signoff THREADS=8` in a clean checkout: it builds the layout and the views, runs the sign-off command with
`--record` and then our own checks. At 8 threads `release2` took 3 h 27 min to the views, and then about 25 minutes
for the sign-off command and 50 for our own checks, at a peak of 30 GB. A layout from a changed flow also changes
the timing models by a few percent, so its first sign-off run fails `rebuilt` until `make views` is committed.

## Changes after freeze

The RTL was frozen with the first full pass. Two changes came after it, each called for by a routed run and each
read by a design review (the last section of the design review note):

- Each bank keeps its own registered copy of the invalidation key and of the sweep write cycle, so the sweep compare
  and row merge read only local registers. The path from the central key into the macros' write data missed setup by
  30.0 ps in run `signoff1`.
- Each walker keeps its own registered copy of the invalidation folds, kind and pulse, and the slot terms are decoded
  when the key is recorded. The replay outputs missed by 1.5 ps in run `signoff1`, and had 49.2 ps at placement after
  the change (run `close1`).

The flow changed after `close1` in these places, each with a record in `runs/`:

- M7 straps at the 10.8 um pitch of M8 and M9, so that both rails cross the hint macro (grid1: VDD 2.72% to 1.83%).
- Synthesis keeps every state machine's encoding, so that the AHB slave's state matches the RTL's (rtl1).
- Global route and the ECO legalize up to 60 um, past the rowless gaps between bank pairs (release1).
- `make signoff` records its figures in `runs/signoff.csv`.
- The power grid's macro halo sits 0.2 um inside the rows' halo, so the last row below the macro row keeps its VSS
  vias to M5 (grid2, release2: VSS 3.39% to 1.40%).
- The global router has no M2 or M3 tracks in the rowless band under each macro, where it had run the macro clock
  spine on M2 (spine1, release2: banks 6 and 7 lead by 52.7 and 51.3 ps against aims of 57.9 and 59.5 ps).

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
8 threads the release run took 8 minutes to placement, 16 for the tree, 6 for global routing, 85 for detailed
routing (29.6 GB), 70 for the ECO and its route, 22 for the final reports and the views, and 25 minutes for
the sign-off command (`runs/release2.rst`).

## Open items

Every miss stands in `signoff/pending` with its figure and cause. Beside them:

- The router's report keeps 181 violations after the ECO route (554 in `release1`). About a third are between two nets
  that the ECO did not touch, and a trial found such violations in the routed database before any ECO. This points to the
  router reading violations into wires that its own full route finished clean; we have not found which shapes. Sign-off's routing check finds no short or
  open, and its DRC deck reads only a sample of the die's windows.
- Setup at SS has 2.5 ps left, on bank 7's macro read data into its write data, a path that rests on the macros'
  typical-only timing.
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
