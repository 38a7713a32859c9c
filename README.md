# Methone-PWC

Methone-PWC is the ASID-tagged page-walk cache of the application processor's MMU, built as one flat ASAP7 block
(`pwc`) for 850 MHz at the SS corner with scan and MBIST. Four table walkers look up the deepest cached next-table
pointer of a virtual address, fill the cache with the pointers their walks find, and are told to replay a walk when an
invalidation removes a pointer that it used. Level-0 pointers live in a fully associative array in flops, level-1 and
level-2 pointers in eight 64x256 SRAM banks, and per-identifier sharing hints in a 256x32 SRAM written over AHB-Lite.
MBIST for all nine macros runs from an IEEE 1149.1 TAP.

![placed layout, run place4](runs/place4/layout.png)

The block is **not signed off**. It has been carried through placement. The clock tree, scan stitching, routing and
the full sign-off run are the next work.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 3% uncertainty, 5% OCV | setup met by 8.1 ps at SS, ideal clocks, placed | place4 |
| hold | 8 ps uncertainty | +9.0 ps at FF, ideal clocks, placed | place4 |
| lookups per cycle, sustained | at least 2.5 | see below | bench |
| lookups per cycle, peak | at least 4.0 | see below | bench |
| hit latency | at most 6 cycles | see below | bench |
| replay latency | at most 1 cycle | see below | bench |
| invalidation by identifier | at most 136 cycles | see below | bench |
| MBIST | at most 10,000 core cycles | see below | bench |
| cells | about 50,000 | 71,585 after synthesis at `UPPER_ENTRIES` = 10 | place4 |
| outline | 4:1 at 53% | core 426.60 x 106.65 um, 47.9% before scan and the tree | place4 |
| SLVT share | at most 35% | 3.2% | place4 |
| routing layers | M1 to M7 for signals | M2 to M7 set, not routed yet | place4 |
| static IR drop | 3% at 1.25 times the larger workload | not run | |
| scan | twelve balanced chains with lockups | not inserted yet | |
| sign-off | SIGNOFF PASS | not run in full | |

Figures come from the runs recorded in `runs/` (table in `runs/runs.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file, top `pwc` |
| `tb/` | self-checking testbench `pwc_tb`, behavioural models of both SRAM macros and of the ICG cell |
| `model/` | reference model used by the bench as its scoreboard, and the Murphi protocol models |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift`, and the shared port budgets |
| `flow/` | our Tcl flow (Yosys, OpenROAD, KLayout), one database a stage, and the floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review, protocol model, BIST and verification notes |
| `runs/` | run table and records |

## Running

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the `signoff` command (the
project's sign-off) and, for the protocol models only, Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, the floorplan check and `signoff run --early` on the placed database |
| `make place` | synthesis, constraints, floorplan, power grid and placement into `build/pwc/` |
| `make reports` | timing per mode and corner, and the layout picture |
| `make check_floorplan` | the floorplan and scan targets that `signoff` does not measure |
| `make model` | both Murphi models, outside CI |
| `make signoff` | the full sign-off run (the back end is not written yet, so it fails) |

`THREADS` sets the thread count of every tool (default 4). `build/` holds every result and is never committed.

## Open items

Every miss stands in `signoff/pending` with its figure and cause.
