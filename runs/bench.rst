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
