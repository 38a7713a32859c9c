# Methone-PWC

Methone-PWC is the ASID-tagged page-walk cache of the application processor's MMU, built as one flat ASAP7 block
(`pwc`) for 850 MHz at the SS corner with scan and MBIST. Four table walkers look up the deepest cached next-table
pointer of a virtual address, fill the cache with the pointers their walks find, and are told to replay a walk when an
invalidation removes a pointer that it used. Level-0 pointers live in a fully associative array in flops, level-1 and
level-2 pointers in eight 64x256 SRAM banks, and per-identifier sharing hints in a 256x32 SRAM written over AHB-Lite.
MBIST for all nine macros runs from an IEEE 1149.1 TAP.

![placed layout, run place4](runs/place4/layout.png)

The block is **not signed off**. It has been carried through scan insertion, placement and a first clock tree.
Routing, the GDS and the full sign-off run are the next work, and every item that is not yet met stands in
`signoff/pending`.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 3% uncertainty, 5% OCV | setup met by 8.1 ps placed with ideal clocks; -22.6 ps after the clock tree | place4, cts1 |
| hold | 8 ps uncertainty | +13.7 ps at FF in `func` after the clock tree; `shift` -319 ps, not repaired yet | cts1 |
| lookups per cycle, sustained | at least 2.5 | 2.647 | bench2 |
| lookups per cycle, peak | at least 4.0 | 4.0 | bench2 |
| hit latency | at most 6 cycles | 5 | bench2 |
| replay latency | at most 1 cycle | 1 | bench2 |
| invalidation by identifier | at most 136 cycles | 129 | bench2 |
| MBIST | at most 10,000 core cycles | 5,123 | bench2 |
| cells | about 50,000 | 71,585 after synthesis at `UPPER_ENTRIES` = 10 (over the estimate) | place4 |
| outline | 4:1 at 53% | core 426.60 x 106.65 um, 49.7% with scan before the clock tree | place4, scan1 |
| SLVT share | at most 35% | 3.2% | place4 |
| scan | twelve chains within 2%, lockups | 12 chains of 820 to 821 flops, 8 lockups, shift simulation passes | scan1 |
| macro clock lead | about 80 ps | 78 to 100 ps | cts1 |
| routing layers | M1 to M7 for signals | global route on M2 to M7 with no overflow; detailed route not finished | route1 |
| static IR drop | 3% at 1.25 times the larger workload | not run | |
| sign-off | SIGNOFF PASS | not run in full | |

Figures come from the runs recorded in `runs/` (table in `runs/runs.rst`) at the commit that carries this README.
The sustained figure holds for the workload of the specification, whose four hot sets lie in distinct row groups of
the bank hash; with hot sets sharing row groups the bench measured 2.196 (run bench1).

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
| `make test` | the CI test: `signoff run --only lock,design,bench,mutants`, the flow through detailed placement with scan, the floorplan and scan checks and `signoff run --early` on the placed database |
| `make place` | synthesis, constraints, floorplan, power grid and placement into `build/pwc/` |
| `make reports` | timing per mode and corner, and the layout picture |
| `make check_floorplan` | the floorplan targets that `signoff` does not measure |
| `make check_scan` | chain count, balance, lockups and a shift simulation through all twelve chains |
| `make cts`, `make route` | the clock tree and routing stages (routing has not completed a run yet) |
| `make model` | both Murphi models, outside CI |
| `make signoff` | the full sign-off run; it needs the routed database and GDS, which no run has produced yet |

`THREADS` sets the thread count of every tool (default 4). `build/` holds every result and is never committed.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The largest are the back end (no routed database,
so no extraction, drop, DRC or LVS), the `shift` hold after the clock tree, the cell count against the estimate, and
three surviving mutants in the bank's fill arbitration (runs/bench.rst). The protocol models in `model/murphi` run
with `make model` outside CI and are described in `doc/protocol_model.rst`.
