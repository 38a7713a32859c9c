Bench runs
==========

The first two runs are ``signoff run signoff/pwc.toml --only lock,design,bench,mutants`` on the RTL of their time.

bench1
------

Every run passed but ``test=workload``::

    workload hit rate 1.000 (level 2 0.815)
    workload fills per lookup 0.370 (bank fills 0.370), per cycle 0.813 (bank fills 0.813)
    workload fill port offered in 1.000 of cycles, held by a low fill_ready in 0.187, fill wait 129.5 cycles
    workload walks in flight 127.2 of 128
    FIGURE lookups_per_cycle 2.196

The bench had placed the four hot sets at 1 GB regions a + 1, which put two hot sets into each of two row groups of
the bank hash. Every hot row then held two hot entries in its two ways, cold fills evicted them, and the fill port
saturated. The specification's workload had left the bases open. A review of the revised plan showed that the
figure swings from about 0.8 to about 3.0 with that choice, so the specification now requires the hot sets in
distinct row groups and says that the shared case is not claimed.

bench2
------

With the hot sets at 1 GB regions 0, 128, 256 and 384 (row groups 1, 3, 6 and 4)::

    PASS  bench        15 of 15 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 184 s
    figures: bench_lookups_per_cycle=2.647 bench_cycles=10547 bench_peak_lookups_per_cycle=4
      bench_hit_latency_cycles=5 bench_replay_latency_cycles=1 bench_invalidate_cycles=129 bench_mbist_cycles=5123

Three mutants survived, all in the bank's fill arbitration:

- ``~sweep_access`` stuck at 1 in ``fill_slot``. No fill waits in a bank while a sweep or init runs, so the term never
  decides anything that the bench can reach.
- ``fill_age != FILL_AGE_LIMIT`` stuck at 1. At the limit the bank is reserved and the fill operation goes in that
  same cycle, so the age never passes the limit and the saturation is never needed.
- ``fill_do_read`` stuck at 1 in the macro's chip enable. The bank reads its macro in idle cycles too, which no
  output shows, since a lookup's read always comes from its own access.

They have no better test yet and stand as known weaknesses of the bench. Coverage was run once by hand on the bench
as it stood just before this run (``signoff run --only coverage``) and reached 99.3% of lines and 99.3% of branches.
Not run: the gate simulation on the netlists.

bench3
------

``signoff run signoff/pwc.toml -j 4 --only lock,design,bench``, on the RTL of bench2. The workload no longer places the
hot sets. It draws the regions and hot-set bases of the four ASIDs at random, 128 times from the seed, and measures
each draw from an empty cache::

    workload 128 draws of 2000 cycles, worst draw 59, power window from draw 20, 104384 ns to 106736 ns
    workload hit rate 1.000 (level 2 0.867), hot misses 0.075
    workload fills per lookup 0.261 (bank fills 0.261), per cycle 0.709 (bank fills 0.709)
    workload fill port offered in 0.939 of cycles, held by a low fill_ready in 0.230, fill wait 87.0 cycles
    PASS  bench        15 of 15 items passed, 77 s
    figures: bench_lookups_per_cycle=2.714 bench_lookups_per_cycle_worst_draw=1.149 ...

The mean passes the specification's 2.5, with a standard error of 0.044, but 39 of the 128 draws are below it. The
per-draw counters put the spread on the hash and the replacement:

=================================  =====  ==========================  ==========  ============  ============
hot-set pairs in one row group     draws  lookups per cycle            hot misses  bank fills    fill port
                                                                                   per lookup    offered
=================================  =====  ==========================  ==========  ============  ============
0                                  58     3.150 (2.763 to 3.245)       0.048       0.210         0.865
1                                  60     2.494 (2.123 to 2.881)       0.096       0.299         1.000
2                                  4      1.984 (1.657 to 2.233)       0.137       0.383         1.000
3 (three sets in one group)        6      1.195 (1.149 to 1.236)       0.294       0.674         1.000
=================================  =====  ==========================  ==========  ============  ============

- The level-2 hash is linear in the VA, so a hot set from a 1 GB-aligned base fills exactly one row group and two hot
  sets share all their rows or none. Some pair shares in about 59% of random draws.
- The bank's replacement is one toggle per bank. A cold fill into a row with one hot entry evicts it half of the time,
  which alone gives the 4.8% of hot misses in draws with no shared group (0.21 bank fills per lookup against the
  0.125 of the cold walks). In a row with two hot entries every cold fill evicts one, and the refill evicts the other
  half of the time.
- The fill port then decides the figure. Once it is offered in every cycle, walks wait about 120 cycles for their
  fills, nearly all 128 slots are busy and the walkers stall.

The power window is now that of one draw, the one nearest the mean, named in the configuration by the bench's figures
``workload_power_from_ns`` and ``workload_power_to_ns``. Not run: mutants, coverage and the gate simulation with the
longer workload, and the power check with the new window.

mut2
----

``signoff run signoff/pwc.toml -j 3 --only lock,design,bench`` and ``--only mutants``, on the RTL with each walker's
own registered copy of the invalidation key. On that RTL the mutant draw left two survivors in the walk slots beside
the three in the banks::

    survivor 21 (all): rtl/pwc_walks.v:182: u_walks.gen_walker[1].gen_slot[31].asid_equal stuck at 1 in 'key_private & by_asid & asid_equal'
    survivor 29 (all): rtl/pwc_walks.v:180: u_walks.gen_walker[2].gen_slot[6].key_level[1] inverted in '{4{key_level[1]}} & inval_va_fold1' (Yosys's $and, pin A, bit 3 of 4)

Survivor 29 ORs bit 3 of the level-1 VA fold into the compare of a level-2 or level-0 key and drops it from a level-1
key. The replay rounds of the inval run held only level-2 pointers, at a VA whose level-1 fold is 0x4, so bit 3 never
differed. The rounds now hold level-2, level-1 and level-0 pointers in every slot of every walker, under by-ASID and
by-VA invalidations, and the VA of each round has the complement of its own level's fold at the two other levels. A
copy of the RTL with the mutant written into walker 2 slot 6 fails ``test=inval`` at all three levels::

    error: cycle 19867: walker 2 walk 6 used a level-2 pointer that the invalidation accepted at 19866 removes, but has no replay in the next cycle
    error: cycle 23941: private hit of every slot, level 1 round 14: replay of walker 2 walk 6 came 99 cycles after acceptance
    error: cycle 26023: private hit of every slot, level 0 round 20: replay of walker 2 walk 6 came 99 cycles after acceptance
    BENCH FAIL (3 bench errors, 3 model errors)

Survivor 21 replays a private slot on a by-ASID invalidation of another ASID in the same VMID. It only adds replays.
The specification allows extra replays without limiting them to slots whose reduced key collides, and it does not
say how the VA bits are grouped into the four-bit folds, so the bench has no fair check that would catch it and the
survivor stays. On the real RTL::

    PASS  bench        15 of 15 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 353 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
mutants caught, all            27 of 30    28 of 30
mutants caught, control        18 of 20    18 of 20
``test=inval`` core cycles     21,773      27,709
``test=inval`` simulation      0.22 s      0.32 s
mutants check                  312 s       353 s
=============================  ==========  ==========

The before column is a mutants run and a hand-built bench of the earlier replay rounds, on the same RTL. The
simulation times are Verilator's own CPU figures for one run. The other figures are unchanged (``lookups_per_cycle``
2.647). The bench's ``lock`` check compared nothing in this checkout. Coverage and the gate simulation were not run,
and the mutant of survivor 21 was not built by hand.

mut1
----

``signoff run signoff/pwc.toml -j 3 --only lock,design,bench`` and ``--only mutants``, on the RTL of ``mut2``. Three
survivors of ``bench2`` sat in the bank's fill arbitration, and the draw still holds them (now numbers 19, 94 and 97).

The chip-enable survivor (``fill_do_read`` stuck at 1 in the bank macro's ``ce``) reads the macro in every idle cycle.
No output shows that, and the specification did not say when a macro may be enabled. It now does (Macro enables): only
for a lookup, a fill read or write, a sweep read or store, an init write, a hint read or AHB hint access, a hint clear
and BIST. The bench cannot look inside the design, so the macro models count their enabled cycles into a package of
the bench under the define ``PWC_COUNT_MACRO_ENABLES``, and a directed sequence at the end of ``test=fills`` compares the
counts with the rule, as ``test=mbist`` does over a BIST run and its init. The mutant now fails ``test=fills``::

    error: cycle 23031: macro enables for 100 idle cycles: banks 0 0 0 100 0 0 0 0, hint 0, expected banks 0 0 0 0 0 0 0 0, hint 0
    error: cycle 23044: macro enables for a level-2 lookup in bank 0: banks 1 0 0 12 0 0 0 0, hint 0, expected banks 1 0 0 0 0 0 0 0, hint 0

A copy of the RTL in the build folder with the mutant written into ``u_bank3`` failed ``test=fills`` with the same
lines and ``test=mbist`` with ``banks 1344 1344 1344 2229 ...`` for a BIST run and its init.

The other two change nothing that the ports can see, for these reasons:

- ``~sweep_access`` stuck at 1 in ``fill_slot`` (survivor 19) lets a waiting fill read or write while a sweep or init
  owns the bank. No fill waits then. A sweep's first cycle is t+1, the cycle of the flush (``fill_drop``), which
  empties every bank's fill unit, the fill queue and stage F2, and ``fill_ready`` stays low and no bank load happens
  until the sweep's last write. An init follows a core reset, which clears the units, or a BIST run, which takes the
  macros only once every fill unit is idle or is aborted while it waits for a sweep, whose flush emptied them. The fill
  port stays closed until the init ends.
- ``fill_age != FILL_AGE_LIMIT`` stuck at 1 (survivor 94) lets the age pass 4. At 4 the bank reads as reserved, no
  lookup is granted, and the operation goes in that cycle unless a sweep or init owns the bank, which the point above
  rules out, or the flush comes. After a flush the age reads 5 in the mutant and 4 in the design, but the unit is empty
  so ``reserved`` is low either way, and the next fill loads the age with zero as it starts.

A new directed case in ``test=fills`` drives the nearest states that the ports reach: an invalidation accepted 4 to 14
cycles after a bank fill while walker 1 looks up the bank in every cycle, so that in every bank the flush meets the
fill's read and its write in the cycle in which each reserves the bank. It checks that the fill is dropped up to the
12th cycle and written from the 13th, that every lookup is answered and that the next fill under load is written. It
fails on a copy of the RTL with ``FILL_AGE_LIMIT`` at 5 in ``u_bank5`` (``fill to bank 5 under load, invalidation 13
cycles after it``). Copies with survivor 19 in ``u_bank5`` and survivor 94 in ``u_bank0`` passed all twelve runs, and a
probe inside the design, in a scratch copy of the bench, showed the age at 5 in the mutant's bank 0 after the flush and
no cycle in any run with a fill waiting in a bank during a sweep or init. Both stay listed. Survivor 21 in the walk
slots stays as ``mut2`` left it. On the real RTL::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        17 of 17 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 384 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

=============================  ==========  ==========
figure                         mut2        mut1
=============================  ==========  ==========
mutants caught, all            28 of 30    28 of 30
mutants caught, control        18 of 20    19 of 20
``test=fills`` core cycles     14,061      24,022
``test=fills`` simulation      0.24 s      0.41 s
mutants check                  353 s       384 s
=============================  ==========  ==========

The ``test=fills`` figures come from hand-built benches of the two versions, with the median of three of Verilator's
own CPU times for one run. The bench check took 111 s, most of it the build and the workload's 128 draws. The other
figures are those of ``bench3`` (``lookups_per_cycle`` 2.714). The gate simulation was run once with the counting
models, on the synthesized netlist of the RTL before ``mut2`` (``signoff run --only gatesim``): all twelve runs passed
from three random starts and from all ones. The final netlist was not simulated, since this checkout holds no routed
database. Coverage was not run, and the bench's ``lock`` check compared nothing in this checkout.
