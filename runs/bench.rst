Bench runs
==========

Both runs are ``signoff run signoff/pwc.toml --only lock,design,bench,mutants`` on the RTL of their time.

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
