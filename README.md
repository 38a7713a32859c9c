# Methone-PWC

Methone-PWC is the ASID-tagged page-walk cache of the application processor's MMU, built as one flat ASAP7 block
(`pwc`) for 850 MHz at the SS corner with scan and MBIST. Four table walkers look up the deepest cached next-table
pointer of a virtual address, fill the cache with the pointers their walks find, and are told to replay a walk when an
invalidation removes a pointer that it used. Level-0 pointers live in a fully associative array in flops, level-1 and
level-2 pointers in eight 64x256 SRAM banks, and per-identifier sharing hints in a 256x32 SRAM written over AHB-Lite.
MBIST for all nine macros runs from an IEEE 1149.1 TAP.

<img src="runs/a103/layout.png" alt="placed cells and macros of the final layout of release 1.0.3, run a103" width="640">

Release 1.0.3 is release 1.0.2 with the TAP's `done_seen` mended: in Test-Logic-Reset it may fall, never rise, so a
run whose done falls after a reset of the TAP by TMS is copied at its end (BIST note, resets). Proof `tap_done` in
`tb/formal` covers it, beside the four proofs of release 1.0.2's MBIST crossing fix. Its layout is release 1.0.2's
(run `a102`) with metal ECO `m1`, which moves one input of the gate before `done_seen` and adds, moves or resizes
no cell. The sign-off command on it, run `a103` inside `make signoff THREADS=8` at commit `31f1166` with the earlier
stages kept, ends **SIGNOFF PASS** with 30 checks passed, `frozen` among them (`runs/release103.rst`).

- The layout still starts from release 1.0.2's netlist: the flow synthesizes a copy of the RTL with release 1.0.2's
  TAP, which `flow/eco/m1_base.patch` restores, for the floorplan, and the RTL itself for `synth.v`, which sign-off
  compares with the final netlist. `flow/eco/m1.tcl` makes the change on the third ECO round's routed database. On
  main these two files stand outside the build: they run at `b7d1a6c`, release 1.0.3's flow, and a layout of main's
  RTL needs neither.
- `a103` ran in `a102`'s build folder and kept its stages up to the third ECO round (make's `-o`), and `a102` was
  itself built in steps (`runs/release102.rst`). So no uninterrupted clean `make signoff` of release 1.0.3 has run,
  and by the project's rule it is not signed off yet. A clean clone of the release commit (run `c103`) rebuilt every
  stage to the global route byte for byte equal to those in `a102`'s build folder. Every own check passed
  on `a103`, one at a time after the sign-off command, and that make ended with exit status 0.

Releases 1.0 (run `release2`) and 1.0.1 (runs `a101` and `b101`, two clean runs with equal layouts) are signed off,
without either TAP fix. Main carries release 1.1's RTL with both fixes and the same flow, which no layout run has
built yet (Release 1.1 below).

## Targets and results

Figures are from release 1.0.3's run `a103` and its sign-off command at `31f1166`, unless the row names another
run. Release 1.0.1's figures (`a101`, `b101`) are in `runs/release101.rst` and release 1.0's (`release2`,
`signoff8`) in `runs/release2.rst`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 3% uncertainty, 5% OCV | func and mbist: +11.3 ps at SS, +152.3 ps at TT, +213.0 ps at FF; shift: +463.7 ps at SS, +583.7 ps at FF; TNS 0 | a103 |
| hold | 8 ps uncertainty | func and mbist: +27.7 ps at SS, +10.2 ps at FF; shift: +13.6 ps at SS, +10.2 ps at FF | a103 |
| slew, capacitance | Liberty's limits | sign-off's `electrical` passes 19 of 19 | a103 |
| lookups per cycle, sustained | at least 2.5 on average over random bases | 2.714 over 128 draws, worst draw 1.149. Release 1.1's RTL: 3.202, worst 2.979; on a second seed 3.200, worst 3.010 | a103; hash1, hash2 |
| lookups per cycle, peak | at least 4.0 | 4.0 | a103 |
| hit latency | at most 6 cycles | 5 | a103 |
| replay latency | at most 1 cycle | 1 | a103 |
| invalidation by identifier | at most 136 cycles | 129 | a103 |
| MBIST | at most 10,000 core cycles, pass/fail per macro | 5,123; nine defects through the TAP on the routed netlist, each setting only its macro's bit (own check `bist_defects`) | a103 |
| cells | about 50,000 | 72,035 in the RTL's synthesis, as sign-off counts them (over the estimate); the layout's base netlist is release 1.0.2's, 72,089; release 1.1's RTL 75,861 | a103; l14 |
| outline | 4:1 at 53% | core 420.12 x 105.03 um, 53.3% after routing; die 46,413 um2 | a103 |
| routing | M2 to M7, clean | `router_violations` 0, DRC 0; each ECO round's route and the metal ECO's ended at 0 | a103 |
| static IR drop | 3% at 1.25 times the larger workload (2.4% at the workload) | VDD 1.83% (12.8 mV), VSS 1.40% (9.8 mV) at the lookup workload | a103 |
| power | | 84.9 mW on the workload run | a103 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, `frozen` among them | a103 |
| own checks | every one passes | all eight pass, one at a time after the sign-off command; make exits 0 | a103 |
| scan | twelve chains within 2%, lockups | 12 chains of 890 or 891 flops (spread 0.11%), 8 lockups, shift through all chains passes (own check `final_scan`) | a103 |
| clock leads of the macros | within 15 ps of each macro's aim | 62.7 to 103.6 ps, widest drift 14.9 ps, bank 6 (own check `final_clocks`) | a103 |

The table of runs is `runs/runs.rst`. Release 1.0.3's run is recorded in `runs/release103.rst`, release 1.0.2's in
`runs/release102.rst`, release 1.0.1's in
`runs/release101.rst`, release 1.0's
in `runs/release2.rst` (the earlier `release1` in `runs/release1.rst`), the closure runs and trials in
`runs/closure.rst`, the bench's in `runs/bench.rst` and the production tests' in `runs/test1.rst`. The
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

The integration notes (`doc/integration.rst`) and the BIST note (`doc/bist.rst`) go with them. Release 1.0's views
are those of commit `3d40817`, release 1.0.1's those of `05c0bf1` and release 1.0.2's those of `3d3b6f3`; `views/`
now holds those of run `a103` (release 1.0.3).

To rebuild, run `make signoff THREADS=8` in a clean checkout: it builds the layout and the views, then runs the
sign-off command with `--record` and our own checks after it, one at a time. At 8 threads `a101` took 2 h 28 min to the views, 23 min for the sign-off
command and 35 min for our own checks, 3 h 25 min in all, at a peak of 30 GB. A layout from a changed flow also
changes the timing models by a few percent, so its first sign-off run fails `rebuilt` until `make views` is
committed.

| release | commit | command in a clean clone | state |
|---|---|---|---|
| 1.0 | `be074a9` | `git checkout be074a9 && make signoff THREADS=8` | signed off on `release2` (`signoff8`); a clean rebuild gives another layout, see `runs/repeat1.rst` |
| 1.0.1 | `05c0bf1` | `git checkout 05c0bf1 && make signoff THREADS=8` | signed off on `a101` and `b101`, two clean runs with equal layouts, each SIGNOFF PASS with exit status 0 |
| 1.0.2 | `5b697b3` | `git checkout 5b697b3 && make signoff THREADS=8` | SIGNOFF PASS on `a102` at `3d3b6f3`, built in steps; no uninterrupted clean run yet |
| 1.0.3 | `b7d1a6c` | `git checkout b7d1a6c && make signoff THREADS=8` | SIGNOFF PASS on `a103` at `31f1166`, metal ECO `m1` on `a102`'s kept stages; no uninterrupted clean run yet |

## Release 1.1

Release 1.1 takes the sustained workload's worst draw to 2.5 lookups per cycle or more on the 128 draws of each of
two seeds, where release 1.0 met 2.5 only on average. Rarer draws, whose hot sets share 16 or 32 rows, can still fall
below 2.5 (specification, Throughput and the sustained workload); the requirement is the average. Its RTL is merged at
`b33691a`.

- The level-2 row group XORs in, for each set 2 MB index bit `VA[21+i]`, the region bits `VA[32+3i:30+3i]`, so that
  two hot sets share a few rows instead of all or none. One module, `pwc_bank_hash`, serves the four ports and the
  fill unit.
- Each bank row has a replacement bit, in flops, that names the way of its last hit.
- A way that the sweep removes keeps even parity, and the macro's enables come from the bank's registered sweep cycle
  alone (design review H1 and H2), which takes the read data off the enable path and the parity decision off the
  write data's fan-out.
- The cycle-1 path into the bank macros starts at registers on both sides of the scheduler: a one-hot request per
  bank in each port head and a registered reservation in each bank, and the row select takes the priority pick
  before the bank's availability (`runs/cycle1.rst`). Four proofs, run by `make formal`, show each equal to the logic
  it replaces.

| figure | release 1.0 | release 1.1's RTL | runs |
|---|---|---|---|
| lookups per cycle, seed-1 draws, mean and worst | 2.714, 1.149 | 3.202, 2.979 | bench3, hash1, hash3 |
| the same on seed 4, run once after the choice | 2.707, 1.077 | 3.200, 3.010 | hash2 |
| fill port in the worst draw, offered and held | 1.000, 0.240 | 1.000, 0.292 | bench3, hash1 |
| peak, hit latency, replay, invalidation, MBIST | 4.0, 5, 1, 129, 5,123 | the same | hash3 |
| cells after synthesis | 72,026 | 75,861 | rtl1, l14 |
| worst macro input on global routes, SS | | +34.8 ps (+10.1 ps before the cycle-1 change) | l14, l11 |

The bench, the mutants (the three known survivors, no new one) and coverage pass on it (`runs/hash3.rst`), and the
sign-off configuration has a goal of 2.5 on the worst draw. The review's findings are in the last section of the
design review note. Open before its layout: the floorplan's 53% rule gives a die of 47,819 um2, over the locked
46,500 (pending row `pwc:goals:die_area_um2`). A first run of its flow to the global route (`l11`) had no overflow,
setup +5.4 ps and hold +10.1 ps over SS and FF, and six bank address inputs under 20 ps. With the cycle-1 change
(`l14`) the global route has setup +6.6 ps and hold +10.0 ps, and every macro path 34.8 ps or more at SS; the worst
paths of the block are the walkers' invalidation folds, which are not macro paths. No release 1.1 layout has been
routed yet.

## Changes after freeze

The RTL was frozen with the first full pass. Release 1.1's changes are in its own section above, each with its
record in `runs/`. In release 1.0 two changes came after the freeze, each called for by a routed run and each read by
a design review (the last section of the design review note):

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
- No `optimize_mirroring` after placement or the tree. Its order followed memory addresses, and the next legalization
  undid its orientations anyway (repeat1).
- The ECO's shift session reads an extraction of the func session's output, and the ECO connects the supply pins of
  its new cells before the route. Its route restarts in a new session after `DRT-1231` (repeat1, t1, r0).
- The GDS is written with its dates cleared, so two builds of one layout give equal files.
- Two more ECO rounds run the same sessions, each on the last round's routed database and its own extraction. A
  round times the nets that it changes on their pins alone. In `a102` a hold buffer of the first round on the 12 fF
  net of `mnt_va[21]` cost the walkers' folds 84.2 ps of setup at SS, and a slew buffer of the second round on a
  30 fF net cost an upper entry's clock gate 1.6 ps, which only the routed results showed (release102).
- Release 1.0.3's flow (`b7d1a6c`) synthesizes the RTL twice, once with release 1.0.2's TAP for the floorplan, and
  runs metal ECO `m1` on the third round's routed database before the final stage. The router then also rerouted
  27 nets that the ECO did not touch, clock roots and trunks among them, which moved bank 6's clock lead 1.3 ps
  further from its aim (release103). `make signoff` takes `OWN_CHECK_ARGS`, which passes make's `-o` to the own
  checks when they run on a kept layout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file, top `pwc` |
| `tb/` | self-checking testbench `pwc_tb`, models of both SRAM macros and of the ICG cell, the benches of the own checks, and the proofs in `tb/formal/` |
| `model/` | reference model used by the bench as its scoreboard, and the Murphi protocol models |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift`, and the shared port budgets |
| `flow/` | our Tcl flow (Yosys, OpenROAD, KLayout), one database a stage, and our own checks; `flow/eco/` holds release 1.0.3's metal ECO, outside main's build |
| `signoff/` | sign-off configuration, the locked limits, the bump points and the list of open items |
| `doc/` | specification, interface, design review, integration, protocol model, BIST and verification notes |
| `runs/` | run table and records, `signoff.csv` |

## Running

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout
with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the `signoff` command (the
project's sign-off) and, for the protocol models only, Debian's `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the proofs, the flow through placement with scan, the floorplan and scan checks and `signoff run --early` on the placed database |
| `make formal` | the SymbiYosys proofs of `tb/formal/`, each also on a copy of the RTL or of its harness with one fault, where it must fail |
| `make place`, `make reports` | synthesis to placement into `build/pwc/`, and timing per mode and corner with the layout picture |
| `make cts`, `make global_route`, `make route`, `make finish` | clock tree, global and detailed routing, and the final database, GDS, netlist and parasitics |
| `make macro_paths` | the worst paths into and out of the macros at SS on global routes |
| `make eco` | extraction in a session of its own, electrical, setup and hold repair in `func` and `shift` on the extracted wires, and one detailed route of the changed nets; `finish` then runs the same round twice more, each on the last routed result, in `build/pwc/eco2/` and `build/pwc/eco3/`, and builds from the third |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and plain SDC of each mode |
| `make views` | copies the abstract and the three timing models into `views/`, where sign-off compares them with rebuilt ones |
| `make signoff` | the whole flow, then `signoff run` and our own checks one at a time: `final_floorplan`, `final_scan`, `final_clocks`, `xcheck`, `ir_bist`, `check_views`, `bist_defects` and `scan_capture` |
| `make bumps` | rewrites `signoff/pwc.bumps.toml`, the bump feed points of the drop analysis |
| `make model` | both Murphi models, outside CI |

`THREADS` sets the thread count of every tool (default 4). `build/` holds every result and is never committed. Each
stage depends on a stamp of its sources' content, so a kept build folder is rebuilt only where a source changed. At
8 threads the release run took 8 minutes to placement, 16 for the tree, 6 for global routing, 85 for detailed
routing (29.6 GB), 70 for the ECO and its route, 22 for the final reports and the views, and 25 minutes for
the sign-off command (`runs/release2.rst`).

## Open items

Every miss stands in `signoff/pending` with its figure and cause. Beside them:

- The router's checker, run afresh on a routed database, reports a few markers where the router's own run ended
  clean: 7 in a 60 by 20 um box of `release2`'s routed database and 3 in `r0`'s, mostly end-of-line keep-out on M3
  (`runs/repeat1.rst`). We have not found where its reader and the database disagree. Sign-off's routing check reads
  the nets through DEF and counts none.
- Setup at SS had 2.5 ps left in release 1.0 and 0.5 ps in release 1.0.1, on bank 7's macro read data into its write
  data, a path that rests on the macros' typical-only timing. Release 1.0.2 has 11.2 ps, on a fill pipeline path, and
  release 1.0.3 11.3 ps, on that bank 7 path and the fill path alike.
- Each ECO round times the nets that it changes on their pins alone, so the flow needs later rounds to catch what a
  round's own buffers cost on their real wires (release102).
- Release 1.0's sustained figure is an average. A third of the random draws fall below 2.5 (worst 1.149), because the
  level-2 bank hash is linear in the region index and each bank replaces by one toggle. Release 1.1's RTL fixes both
  (worst draw 2.979) but has no layout yet.
- Four mutants survive the current draw: two in the bank's fill arbitration that no input sequence reaches, one in
  the walk slots that only adds replays, which the specification allows (`runs/bench.rst`, mut1 and mut2), and one in
  the MBIST controller's wait that changes no output the block uses (proof `mbist_waited`). A fifth, a bank's row
  register bit stuck at 0, was caught once the replacement check ran on every row bit (verification plan, mutants).
  Release 1.0.3's bench lacks that check; its sign-off draw left survivors 19, 21, 94 and 100, the same four kinds.
- Metal ECO `m1` rerouted 27 nets beside its own two, clock roots and trunks among them. Bank 6's clock lead now
  drifts 14.9 ps from its aim, against the own check's window of 15 ps (release103).
- No ATPG tool is installed, so stuck-at coverage is not measured. The chain shift and the scan capture through four
  banks pass on the routed netlist.
- Every path through a macro rests on the macros' typical-only timing views, so those figures are estimates.
- The design review of the changes after freeze projects that the maintenance inputs into the walkers' key copies
  lose about 13 ps from tree to route. They met timing on the routed layout, but nothing in the floorplan holds those
  copies near the maintenance pins.
