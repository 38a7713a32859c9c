Verification
============

The block is verified at its ports by one self-checking testbench, ``pwc_tb``
(``tb/pwc_tb.sv``), which instantiates ``pwc`` once as ``dut`` with its default
parameters. A reference model, ``pwc_ref`` (``model/pwc_ref.sv``), watches the
same ports and acts as the scoreboard. It is written from the specification
and knows nothing of the units inside the block. The bench drives the walkers,
the fill port, the maintenance port, an AHB-Lite master and a TAP controller,
and checks what only a directed test can know. Each run ends with
``BENCH PASS`` when neither the bench nor the model found an error.

Build and run
-------------

The bench builds with Verilator, with the RTL files of ``design.json`` and the
simulation models of the two SRAM macros and the clock gate cell, and runs once
for each test::

   verilator --binary --timing -Wno-fatal -j 4 -DPWC_COUNT_MACRO_ENABLES -DPWC_MACRO_UPSETS --top-module pwc_tb \
       <rtl files> tb/fakeram7_64x256.v tb/fakeram7_256x32.v \
       tb/ICGx1_ASAP7_75t_R.v model/pwc_ref.sv tb/pwc_tb.sv -o pwc_tb_sim
   obj_dir/pwc_tb_sim +test=workload +period_ns=1.176

``+period_ns`` sets the ``core_clk`` period. ``ahb_clk`` runs at 2.0 ns and
``tck`` at 20 ns, with start phases that share no edge with the core clock.
``+seed`` selects the random streams. The bench keeps its own generators, so a
run repeats whatever the simulator does with ``$urandom``. It writes no file,
uses no DPI and never looks inside ``dut``. Its only views past the ports are
the count of enabled cycles that the macro models keep (Macro enables below) and the upsets that it makes in
them (Upsets below). A watchdog ends a run after 250 us
of simulated time, and the workload after 800 us. The workload takes about 14 s and the other eleven runs
about 8 s together. The macro models carry no defect unless a plusarg names one (Macro defects below).

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
   * - ``+test=workload``
     - the sustained workload below over 128 draws of its bases, ``lookups_per_cycle`` (the mean) at least
       2.5, ``lookups_per_cycle_worst_draw``, hit rate and fill rate of each draw
   * - ``+test=peak``
     - four walkers on disjoint banks, ``peak_lookups_per_cycle`` at least 4.0, ``hit_latency_cycles`` at most 6
   * - ``+test=inval``
     - each invalidation kind against entries of two ASIDs, a shared entry and another VMID at all three
       levels; ``invalidate_cycles`` and ``replay_latency_cycles``; an invalidation accepted in each
       cycle from two before to seven after a lookup, matching and not; a lookup accepted in t-1, t and
       t+1 and a fill of its walk after the sweep, dropped for t-1 and t and written for t+1; a level-0
       fill accepted zero to eight cycles ahead of an invalidation of its VMID, looked up around the
       acceptance cycle; fills of another VMID accepted in the acceptance cycle and the one before,
       dropped; entries in the first and last row of every bank removed by the sweep; two entries in the
       two ways of one row of every bank removed by by-ASID and by-VA sweeps while an entry in another row
       stays, with identifiers and tags of mostly ones and of mostly zeros; a fill held at the
       port through a sweep, then the slot reused; a stale fill accepted 2 to 17 cycles after the address
       phase of an AHB hint read, so that in one of them the read holds back the fill's hint read in the
       cycle after its acceptance, with its slot reused in that cycle, dropped; by-ASID and by-VA
       invalidations while 24 slots of every walker hold a hit at level 2, 1 or 0 on the removed entry and
       the other eight keep recording hits on a shared entry of another VMID, with reduced-key folds of all
       zeros and all ones and the VA's folds at the two other levels their complement, every one of the 24
       slots replayed in t+1; shared entries kept by
       by-ASID (also of ASID zero) and removed by by-VMID; in a row of every bank, a way removed by a by-ASID
       match and, in a second round, a way given bad parity by an upset of a pointer bit (a miss and a parity
       error) and removed by a sweep of another VMID, then an upset of the removed way's valid bit, which must
       read as a miss and a parity error while the other way still hits, and ``PARITY_ERRORS`` 8 and 16
   * - ``+test=fills``
     - twelve concurrent level-0 fills of one key leave one copy (the last written is found, nine other
       keys fit beside it, and a rewrite of the key in the then full array leaves all ten); two ASIDs in
       one 2 MB region keep a way each, a rewrite of one leaves the other, and a level-3 fill of the
       region disturbs neither; back-to-back fills to one row and one bank; VA bits below the granule
       ignored; a level-3 lookup read as level 2; a level-3 fill dropped; a stale fill queued behind two
       others while its slot is reused one to four cycles after its acceptance; in each of the eight
       banks, three fills to the bank while all four walkers keep it busy, the first a rewrite of a key
       that one walker looks up every other cycle; ten level-0 keys rewritten in the full upper array and
       looked up from every walker, with identifiers and tags of mostly ones and of mostly zeros, in both
       fill orders; two bank fills of one row from two walkers accepted in consecutive cycles, one
       key into a full row (exactly one of the two older keys stays, the key holds the second pointer)
       and two keys into an empty row (both stay), once with no lookups and once with every walker
       keeping the bank busy from the first one's merge on; two bank fills to one bank accepted in
       consecutive cycles with an invalidation that matches neither accepted 2 to 7 cycles after the
       first, the second never written and the first dropped up to the fourth cycle; hint words applied
       to fills; in each bank a lone fill and two fills in consecutive cycles under a lookup every cycle,
       each read and write leaving exactly one cycle with no response at the planned distances; a lookup
       accepted 14 or more cycles after a fill sees the new row and one 3 or fewer cycles after the old;
       a bank fill under a lookup every cycle and an invalidation that matches nothing accepted 4 to 14
       cycles after it, in every bank in the cycles in which the fill's read and its write reserve the
       bank, the fill dropped up to the 12th cycle and written from the 13th, every lookup answered and a
       second fill under load after the sweep written; in each bank on a row and on its complement, so
       that every row address bit is set in one of them, the way of the last hit kept and the other
       replaced by a fill, two fills without a hit between replacing the same way, a way
       removed by a by-VA sweep taken by the next fill although the row's last hit named it, and two fills
       of new keys accepted in consecutive cycles into a row with one free way, the second replacing the
       older key because it merges into the row that the first wrote; the enabled cycles of every macro over idle
       cycles, lookups of every level in every bank, fills of every level, two fills to one bank, a sweep
       with no match and one with four matching rows, AHB hint and register accesses, and a core reset's
       init
   * - ``+test=mbist``
     - IDCODE after TAP reset and with IDCODE loaded, BYPASS for ``0xF`` and an unused code, March C-
       started and polled through ``MBIST_STATUS`` to done and pass on all nine macros, the status word
       0x1403600 for a run started with the block idle, no replay and no ``mnt_done`` from the BIST and
       its init, banks and hint words cleared, lookups and fills working again, a row whose last hit before
       the BIST was in way 1 replacing way 1 after it (the init cleared its bit), then a second BIST
       aborted, with done, no pass and a partial cycle count; IR and DR scans through Pause-IR and
       Pause-DR, and a DR scan from Capture-DR straight to Exit1-DR; a BIST started as an invalidation is
       accepted and aborted before the sweep ends, with the sweep's ``mnt_done`` in t+129 and done, no
       pass and no cycles; a BIST started while all four walkers look up one bank entry in every cycle,
       every lookup accepted before the readies fell answered with the entry within 40 cycles, and the
       status word 0x1403600; BIST started 5, 30 and 150 cycles into the init after a core reset and in
       each cycle from 244 to 257, with one all-ones replay and ``mnt_done`` after one BIST and one init,
       an invalidation cut short by the reset completed by that ``mnt_done``, and a hint write that waits
       through it all answered only after the clear and read back as written; the enabled cycles of
       every macro over the first run and its init
   * - ``+test=bist_defects +sram_defect=each +sram_defect_macro=each``
     - 27 BIST runs through the TAP, each by the steps of the BIST note, with a stuck bit, an address
       fault and a coupling in each of the nine macros in turn; every run must read exactly that macro's
       status word (done, no pass, its one fail bit, 5,123 cycles)
   * - ``+test=bist_note +sram_defect=coupling +sram_defect_macro=u_hint +sram_defect_after=1``
     - the BIST note's sequence with its TMS and TDI strings and cycle counts: TAP reset by ``trst_n``,
       IDCODE, a run that reads 0x1403600, a run with a coupling in the hint macro that reads
       0x1403500, then a TAP reset, a core reset and an AHB reset each 100 TCK cycles into a run, with
       the status words that the note gives for each
   * - ``+test=ahb``
     - hint words written and read back, a write and a read back to back, STATUS, PARITY_ERRORS and ID,
       writes to read-only and unused addresses, sweep busy in STATUS, ERROR for every size other than
       32 bits and for unaligned words with the hint word unchanged, ERROR during a core reset, an AHB
       reset in each of 14 AHB cycles of a hint write followed by a read in the first cycle after the
       reset window, transfers during an AHB reset and in each cycle of its window, and a core reset in
       each of 24 core cycles of a hint write; an AHB reset 1 to 3 AHB cycles and a core reset 1 to 8
       core cycles ahead of the address phase of a hint write; a hint write, a core reset and then a
       narrow and an unaligned access, after which the word still reads zero; an AHB reset while the core
       side holds a hint write through the clear after a core reset, mid-clear and in each core cycle from
       240 to 273, with the held write performed and the transfer after the window answered with its own
       data
   * - ``+test=resets``
     - core and AHB resets alone in random traffic at their minimum length, a fill of a walk begun before
       a core reset, a core reset 20 and 125 to 128 cycles into a sweep, a row whose last hit was in way 1
       replacing way 1 after a core reset, and the last hit in way 1 kept through an AHB reset and a TAP
       reset, so that the next fill replaces way 0, ``trst_n`` in the middle of a
       scan and with ``tck`` stopped, all three resets together in traffic, ``trst_n`` and a core reset
       in each of four core cycles after the update of the BIST start bit
   * - ``+test=random +seed=1``, ``+seed=2``, ``+seed=3``
     - random lookups, fills and invalidations of every kind over small address pools, with AHB hint
       writes, hint reads, register reads, narrow and unaligned accesses in parallel; odd seeds use a
       wide pool and even seeds a narrow one that keeps more entries certain; the ASIDs, the second VMID
       of odd seeds, and the 512 GB and 1 GB regions of the pool are drawn from the seed

The minimum reset lengths used are 4 core cycles for ``core_rst_n``, 4 AHB
cycles for ``ahb_rst_n`` and one ``tck`` period for ``trst_n``. Every reset
asserts and releases at a random phase of its clock. Traffic runs before each
reset, so the reset meets a random state. The walkers, the fill port and the
maintenance port present a transfer in the cycle in which their readies rise
after a core reset. The AHB master is not reset by ``ahb_rst_n``, so it
presents transfers to the slave in reset. The AHB slave serves transfers from
the fourth ``ahb_clk`` cycle after ``ahb_rst_n`` rises, and the master places
an address phase in that cycle after each AHB reset of the ``ahb`` run. The
TAP starts a scan in its first ``tck`` cycle.

Macro defects
-------------

The macro models ``tb/fakeram7_64x256.v`` and ``tb/fakeram7_256x32.v`` are
also the ones that sign-off's gate simulation uses. They are plain
read-before-write memories unless a plusarg selects a defect:

.. list-table::
   :header-rows: 1

   * - plusarg
     - values
   * - ``+sram_defect``
     - ``stuck``: bit 5 of word 37 reads 0; ``address``: every access to word 37 reaches word 45
       (address bit 3 inverted), so word 37 is never written and word 45 has two addresses;
       ``coupling``: a write that raises bit 5 of word 20 sets bit 5 of word 21; ``each``: stuck for
       BIST runs 1 to 9, address for 10 to 18, coupling for 19 to 27
   * - ``+sram_defect_macro``
     - the macro's fail bit index (0 to 7 for the banks, 8 for the hint macro), a part of its
       instance path (``u_bank3``, ``u_hint``), or ``each``: run n puts the defect into macro
       (n - 1) mod 9
   * - ``+sram_defect_after``
     - the number of BIST runs that stay clean, 0 by default

The models count BIST runs themselves, at a write of all ones to word 0 while
word 1 is not all ones. March C- makes that write once a run, at the start of
its second element, since its fourth element writes word 1 before word 0. A
run's defect applies from that write on, so in the first element of a run,
which only writes zeros, the defect of the run before still applies. All three
defects lie in rows 0 to 63, where both macro sizes take part. March C- finds
each in the solid pass: the stuck bit in the third element's read of ones,
the address fault in the second element's read of word 45 after the write
through word 37, and the coupling in the second element's read of word 21.
The bench computes its expected fail bits from the same plusargs. Other
faults (of the macro's data outputs, write enable or clock) are not modelled.

Macro enables
-------------

The specification states when each macro is enabled (Macro enables). The
ports cannot show it, since a read that no unit uses leaves no trace, so the
macro models count the cycles in which their chip enable is high into the
bench's package ``pwc_macro_enables`` when ``PWC_COUNT_MACRO_ENABLES`` is
defined. ``design.json`` defines it for the bench, and sign-off passed it to
the bench, mutant and gate-level builds of run ``mut1``. A bank macro counts under the bank number of its
instance path (``u_bankN``), which the netlists keep, and under entry 8 when
the path has none. The project's own Icarus runs compile the models without
the define, as Verilog-2005.

The bench reads the counts at the falling edge of ``core_clk``, away from the
rising edge at which the models count, and compares their growth over each
step of a directed sequence with the rule:

.. list-table::
   :header-rows: 1

   * - step
     - banks 0 to 7
     - hint
   * - 100 idle cycles
     - 0
     - 0
   * - a level-2 lookup in bank b
     - 1 in bank b
     - 0
   * - lookups of levels 1, 0 and 3
     - 1 in the level-1 bank, 1 in the level-2 bank
     - 0
   * - a lone fill of level 1 or 2
     - 2 in its bank
     - 1
   * - two level-2 fills to one bank in consecutive cycles
     - 4 in that bank
     - 2
   * - a lone fill of level 0 or 3
     - 0
     - 1
   * - a by-ASID sweep that matches nothing
     - 128 in every bank
     - 0
   * - an invalidation of all with four rows filled
     - 128 in every bank
     - 0
   * - an AHB write and read of a hint word, two register reads
     - 0
     - 2
   * - a core reset and its init
     - 64 in every bank
     - 256
   * - a BIST run and its init (``mbist`` run)
     - 1,344 in every bank
     - 5,376

A sign-off bench may not reach inside the design, by a hierarchical name or
a ``bind``, so the count lives in the models, which stand in for the kit's
macros in every simulation of the block, RTL and netlist alike.

Upsets
------

An upset of a stored bit is made the same way. When ``PWC_MACRO_UPSETS`` is
defined, which ``design.json`` does for the bench, a bank's macro model
inverts the bit that the bench names in its package ``pwc_macro_upsets`` (bank,
word and bit) at the next falling edge of its clock, and the bench checks that
the request was taken. The bench also tells the reference model which entry
it changed, so that the model neither expects that entry nor rejects a count
in ``PARITY_ERRORS`` from then on. The ``inval`` run uses it for the removed
ways of a sweep (Runs above).

Figures
-------

Each run prints its figures as ``FIGURE name value`` before its last line.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``lookups_per_cycle``
     - workload
     - lookups accepted on all four walker ports over the measurement window, divided by the core cycles
       of the window
   * - ``peak_lookups_per_cycle``
     - peak
     - the same over 1,000 cycles with every walker aimed at its own two banks
   * - ``hit_latency_cycles``
     - peak
     - largest number of core cycles from the cycle a lookup is accepted to the cycle its
       ``wlkW_rsp_valid`` is high, over a lone hit and every hit of the peak window
   * - ``replay_latency_cycles``
     - inval
     - largest number of cycles from the acceptance of an invalidation to the replay pulse of a slot
       that used a pointer it removes (99 when no pulse came)
   * - ``invalidate_cycles``
     - inval
     - largest number of cycles from the acceptance of a by-ASID or by-VMID invalidation to its
       ``mnt_done`` pulse, walkers idle
   * - ``mbist_cycles``
     - mbist
     - the cycles field (bits 27:12) of ``MBIST_STATUS`` after the first run, the core cycles of the run
       as the block counts them. The bench also prints, as a plain line, the cycles in which
       ``wlk0_req_ready`` is low from the start to the end of the init that follows, which include the
       start synchronizer and the 256-cycle init
   * - ``cycles``
     - every run
     - core cycles simulated

Acceptance, response and pulse cycles are counted in ``core_clk`` cycles as
seen at the ports. A cycle is the one in which valid and ready are both high
for an acceptance, and the one in which the output is high for a response,
replay or ``mnt_done``.

Sustained workload
------------------

The workload is the one of the specification (Throughput and the sustained
workload). The bench fixes what the specification leaves open as follows.

- VMID 1 and the four ASIDs 0x0100, 0x0111, 0x0122 and 0x0133. ASID a
  (0 to 3) owns a 512 GB region drawn at random (``VA[47:39]``) and the one
  above it, so eight level-0 pointers are in use.
- The hot set of ASID a is the 64 consecutive 2 MB regions from the start of a
  1 GB region drawn at random (``VA[38:30]``) in its first 512 GB region.
- The run measures 128 draws of these bases. Draw d takes them from a hash of
  the seed and d, so the list is the same in every run of a seed. Two ASIDs
  may draw the same regions.
- A walk picks a hot region uniformly with probability 15/16. Otherwise it
  picks one of the four ASIDs and a 2 MB region uniformly over that ASID's
  two 512 GB regions.
- A walker starts a walk whenever one of its 32 slots is free and it has no
  lookup waiting at its port, so it presents a lookup in every cycle in which
  it has a free slot, one lookup per cycle at most.
- A walk is one level-2 lookup. After the response it reads one descriptor for
  each level below the pointer that it got, down to and including the
  level-3 leaf, 20 cycles each (one read after a level-2 hit, three after a
  level-0 hit, four after a miss). It then offers one fill for each level-0
  to level-2 pointer that it read, level 0 to the upper array and levels 1
  and 2 to the banks. Pointers come from page tables that the bench computes
  from the translation.
- A level-2 lookup reads no level-1 entry, so a walk that misses at level 2
  reads and fills its level-1 pointer again even when the bank holds it.
- The four walkers share the fill port. Fills are offered in the order in
  which their walks read them, and each stays offered until it is accepted.
- The slot is free again in the cycle after the walk's last fill was accepted.

Each draw starts with an invalidation of all entries while the walkers are
idle, warms the cache for 2,000 cycles, measures for 2,000 and lets every walk
end. ``lookups_per_cycle`` is the mean of the 128 draws and
``lookups_per_cycle_worst_draw`` the lowest. For each draw the bench prints its
bases, the number of bank rows that hold two hot entries and three or more
under the specification's bank hash, and then the figure, the level-2 hit
rate, the share of hot lookups that missed at level 2, bank fills per lookup
and per cycle, the share of cycles in which a fill was offered and in which it
waited on a low ``fill_ready``, the mean cycles from the end of a walk's reads
to the acceptance of its fills, the share of walker cycles in which a lookup
waited on a low ready, and the mean number of walks in flight. The same
counters are printed over all windows at the end.

The activity for power comes from one draw, the one whose figure is nearest
the mean. The bench prints its window as ``workload_power_from_ns`` and
``workload_power_to_ns``, and the sign-off configuration names these two
figures as the power window.

In release 1.0 a 64-region hot set from a 1 GB-aligned base took one row in
each bank for eight rows, the row group given by bits 8:6 of
``VA[47:39] ^ VA[38:30]``. The bank hash was linear in the VA, so two hot sets
shared all of their rows or none.
A shared row held two hot entries in its two ways. A cold fill into it evicted
one of them, and the refill evicted the other half of the time, since the
replacement toggle did not know which way was hot. Even in a row with one hot
entry a cold fill evicted it half of the time. The draws spread accordingly.
Run ``bench3`` (seed 1) measured:

.. list-table::
   :header-rows: 1

   * - hot-set pairs sharing a row group
     - draws
     - ``lookups_per_cycle``, mean (range)
     - hot lookups missing
     - bank fills per lookup
     - fill port offered
     - fill wait (cycles)
   * - 0
     - 58
     - 3.150 (2.763 to 3.245)
     - 0.048
     - 0.210
     - 0.865
     - 29.3
   * - 1
     - 60
     - 2.494 (2.123 to 2.881)
     - 0.096
     - 0.299
     - 1.000
     - 119.2
   * - 2
     - 4
     - 1.984 (1.657 to 2.233)
     - 0.137
     - 0.383
     - 1.000
     - 158.9
   * - 3 (three hot sets in one group)
     - 6
     - 1.195 (1.149 to 1.236)
     - 0.294
     - 0.674
     - 1.000
     - 199.6
   * - all
     - 128
     - 2.714 (1.149 to 3.245)
     - 0.075
     - 0.261
     - 0.939
     - 87.0

The draws have a standard deviation of 0.50, so the mean of 128 is good to
about 0.044 (one standard error). Runs of seeds 2 and 3 by hand over an
80-draw version of the run gave means of 2.670 and 2.591 against 2.713 for
seed 1. Those runs are not part of the bench. Once the fill port is offered in
every cycle, walks wait for their fills, the 128 slots fill up and the
walkers stall, so the figure falls faster than the hit rate.

Release 1.1 spreads each hot set over 64 rows with a hash that is not linear in
the VA, so two sets share about eight rows, and replaces in a full row the way
that was not hit last (specification, Bank hash and Replacement). Run ``hash1``
measured the same draws of seed 1, grouped by the rows that hold three or more
hot entries:

.. list-table::
   :header-rows: 1

   * - rows with three or more hot entries
     - draws
     - ``lookups_per_cycle``, mean (range)
     - hot lookups missing
     - bank fills per lookup
     - fill port offered
     - fill wait (cycles)
   * - 0 to 3
     - 58
     - 3.215 (3.164 to 3.254)
     - 0.027
     - 0.177
     - 0.693
     - 8.8
   * - 4 to 7
     - 68
     - 3.192 (2.979 to 3.264)
     - 0.039
     - 0.203
     - 0.840
     - 21.1
   * - 8
     - 2
     - 3.179 (3.141 to 3.217)
     - 0.050
     - 0.218
     - 0.904
     - 28.3
   * - all
     - 128
     - 3.202 (2.979 to 3.264)
     - 0.034
     - 0.191
     - 0.774
     - 15.6

The draws have a standard deviation of 0.038. Run ``hash2`` then ran the same
RTL once on the 128 draws of seed 4, which no earlier run had used: mean 3.200,
worst draw 3.010, standard deviation 0.040. Release 1.0 gives 2.707 and 1.077
on those draws.

Walker model
------------

The bench's walkers follow the rules that the block relies on, and check
themselves against them:

- A slot takes a new lookup only after its walk has ended, the response of its
  lookup has arrived and every fill of the walk was accepted, and at the
  earliest in the cycle after the last fill's acceptance.
- A replay pulse for a slot abandons its walk. Fills not yet on the port are
  withdrawn; one already presented stays valid until accepted, and the slot is
  freed then.
- A response with ``rsp_hit`` low, killed or not, starts the walk from the
  table base.
- An all-ones pulse on ``wlkW_replay`` abandons every walk of that walker, and
  no response is expected for any lookup still outstanding. The ``mnt_done``
  pulse of the same cycle completes an invalidation that a core reset cut
  short.
- Valid stays high with the same fields until the transfer is accepted.
- Hint words are written only while no fill is in flight, so the hint that
  applies to each fill is known.

The model reports a lookup accepted on a slot while a fill of that slot is
offered, or before its previous lookup was answered, as a bench error.

Scoreboard
----------

The model keeps a record for every fill that may have been written, under the
key that the block stores: level, VA tag masked to the level's granule, VMID,
the ASID (zero when shared) and the shared flag after the hint. A fill is
dropped when its slot is stale at acceptance (no lookup on the slot since the
last core reset, or the slot's last lookup accepted in or before the
acceptance cycle of the last invalidation), when its level is 3, or when an
invalidation is accepted before the fill can have been written.

Each record carries two bounds of its write. The earliest is the end of the
second cycle after acceptance for the upper array and the fifth for a bank
(stale read, hint read, F2, then the bank's read, merge and write). The latest
follows the fill through the pipeline with every wait that the specification
allows at its longest: the queue head behind the fill ahead of it, one cycle
lost to an AHB access of the hint store, F2 until the target bank holds fewer
than two fills, and in the bank a read and a write that each wait 4 cycles.
Fills of one bank are written in acceptance order, so a fill waits for the
write of the one ahead of it. A lone bank fill is written within 14 cycles of
its acceptance. A response may show a record from the earliest write on, and
must show it, or a later fill of its key, from the latest write on.
Invalidations end records by the same bounds: a fill written by the end of t
is removed if it matches, one that cannot have been written is dropped, and
one in between may be either.

The model checks:

- every response comes in acceptance order per walker and carries the walk of
  its lookup;
- a hit is at the lookup's level or, for levels 1 and 2, at level 0, and
  returns a pointer and attributes of a record that matches the lookup, may
  have been written before the lookup read, and has not been overwritten by a
  later fill of the same key surely written before the lookup's acceptance;
  a lookup that overlaps a bank fill may see the old or the new row;
- a lookup accepted in or before the acceptance cycle ``t`` of an invalidation
  and answered after ``t`` is a miss, and a bank lookup accepted from ``t + 1``
  to ``t + 128`` is answered no earlier than ``t + 133``, because it waits for
  the sweep;
- a key is certain when its fill was surely written before the lookup's
  acceptance and no more keys may have entered its bank row (two ways) or the
  upper array (counted as 10 entries, the smallest size the plan allows) than
  fit; a lookup of a certain bank key must hit at its level, and one of a
  certain level-0 key must hit;
- every slot whose last response before or in ``t`` was a hit on a pointer that
  the invalidation matches has its replay bit high in ``t + 1``, for both
  readings of the shared flag when the model cannot tell which entry was hit;
- one invalidation at a time; ``mnt_done`` in ``t + 129`` and only for an
  invalidation in progress; ``mnt_ready`` low from ``t + 1`` and high again in
  ``t + 130``; ``fill_ready`` low from ``t + 1`` to ``t + 128``;
- from the fourth core edge of a core reset every ready is low and nothing is
  accepted; a sweep may still end with ``mnt_done`` in the reset's first
  cycles; after the release no ready rises, no replay bit is set and no
  ``mnt_done`` comes before a cycle in which all four ``wlkW_replay`` are all
  ones together with ``mnt_done``; that pulse lasts one cycle, and all six
  readies are high in the next cycle;
- a BIST run and the init after it give no replay bit and no ``mnt_done``; an
  invalidation accepted as a BIST starts still ends with ``mnt_done`` in
  ``t + 129``; lookups and fills that meet a BIST start are followed in order,
  their contents are not checked, and the model forgets every entry when the
  BIST and its init are over;
- AHB accesses: ERROR in two cycles for every size other than 32 bits and for
  an unaligned word; ERROR for an address phase during an AHB reset or in the
  three ``ahb_clk`` cycles after its release, with nothing written; no OKAY
  from the fourth AHB edge of a reset on; ERROR for an access made during a
  core reset; OKAY otherwise away from resets; ``ahb_hreadyout`` high whenever
  no transfer is in its data phase; hint words read back as written, and a
  word written across a reset of either side reads back as the old or the new
  word (zero or the new word after a core reset, whose init clears the store),
  never a mix; ID, PARITY_ERRORS and STATUS as specified, unused addresses
  read zero;
- no output that the model watches is unknown once the first reset is over.

The bench adds directed checks of the exact outcome in the inval, fills, mbist,
ahb and resets runs, the TAP values and the figures' limits.

Neither the model nor the bench reports a replay that no removed pointer
explains. The specification allows extra replays without limiting them to
slots whose reduced key collides, and it gives the VA folds only as four-bit
XOR folds of the region's VA bits, without saying how the 9, 18 or 27 bits
are grouped. A replay bit that is high too often, for example on a private
slot of another ASID under a by-ASID invalidation, therefore passes. The bench
groups the VA bits in fours from VA bit 20, as the block does, only to choose
identifiers and VAs whose folds are all zeros or all ones. A block that
grouped them otherwise would still have to replay every slot of those rounds.

Mutants
-------

Sign-off's mutants check runs the twelve runs against 30 mutants drawn over
all modules and 20 in control logic. Run ``mut1`` caught 28 of 30 and 19 of
20, and runs ``hash1`` and ``hash3`` the same on release 1.1. The bank macro's chip enable
with ``fill_do_read`` stuck at 1 is caught by the macro enable check of the
``fills`` run.

A later draw (``signoff run signoff/pwc.toml --only bench,mutants``) caught
27 of 30 and 18 of 20. Besides the three survivors below it left two more:

- ``tag_row[4]`` of bank 6 stuck at 0, which records a hit's way in the
  replacement bit of the wrong row. The replacement check of the ``fills``
  run used one row in each bank, and bank 6's row 47 has bit 4 clear. The
  check now runs in each bank on that row and on its complement. A copy of
  the RTL with ``tag_row[4]`` held at 0 in every bank fails the ``fills`` run
  with 32 errors, four in each bank, the first being::

      error: cycle 24186: replaced by key 4, bank 0 row 58 key 0: walker 1 level-2 lookup of va a030d2600000 asid 0d0d vmid 0042 gave hit 1 level 2 ptr 000090000, expected hit 0 level 2 ptr 000000000

- ``phase == PHASE_WAIT`` stuck at 1 in the MBIST controller's ``waited``,
  which changes no output of the controller that the block uses (proof
  ``mbist_waited`` below).

With the new check the draw catches 28 of 30 and 18 of 20, all twelve runs
pass, and the ``fills`` run grows from 31,730 to 39,434 core cycles. Four
survivors stay:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run can catch it
   * - ``~sweep_access`` stuck at 1 in the bank's ``fill_slot``
     - It lets a waiting fill read or write while a sweep or init owns the
       bank, and no fill waits then. A sweep starts in t+1 together with the
       flush, which empties every bank fill unit, the fill queue and F2, and
       ``fill_ready`` and bank loads stay off until its last write. An init
       follows a core reset, which clears the units, or a BIST run, which
       starts only once every fill unit is idle or is aborted while a sweep
       runs, and the fill port stays closed until the init ends.
   * - ``fill_age != FILL_AGE_LIMIT`` stuck at 1 in the bank
     - The age could pass 4 only in a cycle in which the operation at the
       limit does not go. Its bank is reserved, so no lookup takes it, and by
       the row above no sweep or init does, which leaves the flush. The unit
       is then empty, so the age that passed 4 reserves nothing, and the next
       fill loads it with zero as it starts.
   * - ``asid_equal`` stuck at 1 in a walk slot's by-ASID match
     - It only adds replays, which the specification allows without a limit.
   * - ``phase == PHASE_WAIT`` stuck at 1 in the MBIST controller's ``waited``
     - ``waited`` is then also true in the cycle after the wait, where
       ``wait_count`` is still 3. After a start that is the first march
       cycle, and ``bist_clear`` stays high for one more cycle, in which no
       read is in flight, so every sticky fail bit stays 0. After an abort
       read in the wait it is the first drain cycle, and ``bist_mode`` would
       rise only if abort were high in the fourth wait cycle and low in the
       fifth, which the crossing cannot deliver. After a reset of two cycles
       or more it is a reset cycle. Proof ``mbist_waited`` below shows that
       no output changes.

The ``fills`` run drives the nearest state that the ports reach for the two
bank survivors: in every bank the flush meets a fill in the cycle in which
its read or its write reserves the bank. A probe inside the design, in a
scratch copy of the bench, confirmed that state in run ``mut1`` and found no
cycle in any run with a fill waiting in a bank during a sweep or init.

Proofs
------

Four registers and selects of release 1.1 stand in for logic that the scheduler's grant waited on. Each has a proof
by k-induction with SymbiYosys (``make formal``, part of ``make test``) that it equals the form it replaces, and each
proof runs a second time on a copy of the RTL with one fault, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - proof
     - property
     - fault in the copy
   * - ``bank_reserved``
     - a bank's registered ``reserved`` equals ``((fill_read | fill_write) & (fill_age == 4)) | bist_mode`` in every
       cycle after a reset, given that ``bist_mode`` follows ``bist_mode_next``
     - the age's clear term dropped
   * - ``mbist_mode``
     - ``bist_mode`` equals the last cycle's ``bist_mode_next``
     - the finish term dropped
   * - ``port_request``
     - a port's ``head_request`` equals ``a_valid & a_needs_bank``, one-hot in the head's bank, after a reset
     - the invalidation left out of a waiting head's request
   * - ``sched_lookup``
     - a bank's ``lookup_valid`` equals the OR of its grants, and with it the row is the granted port's
     - ``lookup_valid`` without a request

Five more proofs cover the MBIST start and the TAP reset across the crossing between ``tck`` and ``core_clk``. In RTL
simulation both bits of a crossing move in one step, so these cases never show in the bench.

- ``mbist_start`` and ``mbist_wait`` take the controller with a synchronizer model whose first stage may keep the old
  value for up to two more cycles, bit by bit, so that the run and abort levels arrive up to two cycles apart. The
  levels change at most once in 8 cycles (``tck`` at half the core frequency or slower), and a run level rises only
  with abort clear, as ``tap_start`` shows. A run level that rises with the controller idle starts a run within four
  cycles, a run starts only so, and a run stops before the end of its march only for an abort level raised after its
  start.
- ``tap_start``, ``tap_reset`` and ``tap_done`` take the TAP from ``trst_n`` low, with ``tms``, ``tdi`` and the
  core's levels free. The run level rises only on an update that writes start 1 over start 0 with abort 0, so 11 and
  then 01 starts nothing. Until the state leaves Test-Logic-Reset every other TAP register holds its reset value, so
  the release of ``trst_n`` changes no register but the state. Once the synchronized done has been low, ``done_seen``
  stays low until the next rise of done outside Test-Logic-Reset, and that rise copies the result, so a run whose done
  falls only after the TAP has entered Test-Logic-Reset is copied at its end. These three use ``abc pdr``, since
  ``tck`` runs free against the solver's steps and k-induction does not close.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - proof
     - what the faulty copy reverts
     - result on the copy
   * - ``mbist_start``
     - the trigger blocked again while the synchronized abort is high
     - a start written as 01 right after 10 is lost
   * - ``mbist_wait``
     - the wait reads abort in every cycle
     - a stale abort ends a new run
   * - ``tap_start``
     - a start counts whatever abort is
     - 11 raises the run level
   * - ``tap_reset``
     - the result copy and ``done_seen`` load in Test-Logic-Reset
     - ``done_seen`` leaves reset at the first ``tck`` edge
   * - ``tap_done``
     - ``done_seen`` holds in Test-Logic-Reset
     - ``done_seen`` stays high through a run whose done fell in Test-Logic-Reset, and its result is never copied

``mbist_waited`` takes the controller beside a copy of it with the fourth survivor above, which ``make formal`` makes
from the RTL by ``sed``. Both get the same levels through one synchronizer model, under the assumptions of
``mbist_start``, and the reset at the controller lasts two cycles or more (the core reset's minimum gives three there).
Both start from zeros. Every output must be equal in every cycle except ``bist_clear``, which the copy holds high for
a second cycle at the start of every march. In its place the proof compares the sticky fail bit that the clear resets
in an SRAM wrapper's comparator, with the read compare free. It passes with ``abc pdr`` in about 80 s. We also ran
three variants to see it fail:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variant
     - result
   * - levels that may change in any cycle (the faulty copy in ``make formal``)
     - fails at step 10. An abort level that is high for two cycles reaches the controller high in the
       fourth wait cycle and low in the fifth, and the copy raises ``bist_mode_next`` in the first drain cycle.
   * - no minimum reset length
     - fails at step 14. A one-cycle reset in the third wait cycle leaves ``wait_count`` at 3 in the first idle
       cycle, where the copy raises ``bist_mode_next``.
   * - ``bist_clear`` compared as well
     - fails at step 17, the second march cycle of a run started with abort clear.

The bank proof leaves the macro's read data free. Each proof takes one module alone and says nothing about the rest
of the block. A synchronizer model can only stand for the skew and metastability that it allows, here up to two
cycles of difference between bits.

Checks on the netlist and layout
--------------------------------

Beside sign-off's own checks, ``make signoff`` runs these on the final layout.
Each was seen to fail once on a bad input, named in the last column.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen failing on
   * - ``xcheck``
     - a four-state Icarus simulation of the final netlist with the kit's cell
       models: after the three resets at their minimum lengths, with idle
       inputs, every control output (readies, valids, replay bits,
       ``mnt_done``, ``ahb_hreadyout``, ``ahb_hresp``, ``tdo``) is 0 or 1 in
       each of 600 core cycles
     - a netlist with the driver of ``mnt_done`` cut, and every netlist of the
       RTL before the AHB slave settled its state under reset
   * - ``final_scan``
     - twelve chains within 2%, a lockup latch at every domain change, no chain
       end on a synchronizer's first stage, and a shift simulation through all
       chains at once on the routed netlist
     - seven broken copies of the database (run ``scan1``)
   * - ``final_floorplan``
     - 4:1 outline, utilization of 52% to 54% without fill (45% to 54% at
       placement, before the tree and repair), SLVT at most 35%, macro row and
       orientation, pin sides, routing layers
     - a copy of the placed database with one bank macro turned R180, and the
       placed database of ``close1`` judged as a final one (51.7%)
   * - ``final_clocks``
     - skew, insertion delay and clock pin slew from the clock reports of every
       mode at SS, TT and FF, against the limits of the specification's Clock
       tree section, and each macro's lead at SS within 15 ps of the lead that
       the tree stage aimed for it
     - a report with a macro lead outside 60 to 110 ps (the earlier fixed
       range), and the aimed leads of ``close1`` with bank 2's raised by 30 ps
   * - ``ir_bist``
     - the static drop with all nine macros under BIST, from a gate-level run
       of MBIST through the TAP on the final netlist, fed from the bump points
     - a limit of 1.5% in a copy of the limits
   * - ``check_views``
     - the abstract, the three timing models and the SDC of each mode against
       the RTL's ports: names, directions, widths, pin edges and layers,
       supply pins, obstructions, and each model's port timing against the
       inside budgets
     - a walker pin moved into another quarter, a pin on M6, a model without
       ``mnt_done``, a model with a narrowed bus, an SDC exception without its
       reason, and a missing file
   * - ``bumps``
     - writes the bump feed points for sign-off's drop analysis, 50 um pitch
       per rail, VSS offset by 25 um in both directions, points every 2 um on
       the M9 straps of the bump's own net under each 16 um pad
     - a bump file with no VSS points

Two more gate-level tests run on demand with ``make bist_defects`` and ``make
scan_capture``, on ``final.v`` and the chain list of the build, or on another
layout's through ``CHECKS_NETLIST`` and ``CHECKS_CHAINS``. ``make signoff``
runs them after the checks above. Both were first run on the routed netlist of
``route3`` (run ``test1``) and both passed on that of ``close1``.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen failing on
   * - ``bist_defects``
     - MBIST through the TAP by the BIST note's steps, one Icarus simulation
       with the kit's cell models for each case, the macro models carrying a
       defect in one macro. The default cases give every macro one kind:
       stuck in banks 0, 3 and 6, address in banks 1, 4 and 7, coupling in
       banks 2 and 5 and the hint macro. Every run must read exactly the
       status word of its macro's fail bit. ``BIST_DEFECT_CASES`` lists other
       cases as kind:macro:expected:runs. Nine cases take 9 minutes at
       ``THREADS=3``
     - a case that expects bank 4's bit for a coupling in bank 3
   * - ``scan_capture``
     - the directed capture test of Scan tests below, 23 minutes on one
       thread
     - a copy of the netlist with bank 3's macro write enable tied low

Scan tests
----------

No ATPG tool is installed, so the stuck-at coverage of the scan chains is not
measured and the block has no pattern set for a tester. Two scripted tests on
the routed netlist stand in for part of it:

- The shift simulation of ``final_scan`` shifts a random stream through all
  twelve chains at once with ``scan_en`` high. It covers every flop's scan
  input and scan multiplexer in shift mode, the wiring and inversions of each
  chain, the lockup latches, the scan ports, and the clock gates held open by
  their test enable. It captures nothing.
- ``scan_capture`` loads and unloads complete states through the chains, with
  ``test_mode`` high and one tester clock on ``core_clk`` and ``ahb_clk``.
  After the resets and the init it unloads the idle state and checks the
  registers whose values the RTL fixes there (reset synchronizers, arbiter
  pointers, idle flags), which confirms the chain list's order and
  inversions. It then loads that state with a pending row write in the fill
  unit of banks 0, 3, 4 and 7, one bank of each pair, and captures once:
  each macro writes its row. It loads a lookup of that row into the head
  register of one port per bank and captures twice: the scheduler grants the
  lookup, the macro reads the row, and the bank's compare, parity and result
  logic fill its result register. A third load of the same state is captured
  three times, so the port's merge register and the hint store's parity pulse
  register take the result. The expected registers come from the interface's
  entry format and the specification's hit rule, computed in the script:
  a hit in way 0, a hit on a shared level-1 entry in way 1 with VA bits below
  the granule ignored, a miss with a parity error, and a miss on the lowest
  tag bit and on the level. Macro enables are low during every shift, so the
  written rows survive the shift between the two captures.

Together they cover the capture paths of the flops that the capture test
reads and of those that decide the bank path (fill unit, head registers,
scheduler, result and merge registers), the four macros' write and read
paths, and 256-bit row data through the fill merge multiplexers. The rest of
the block's logic, the upper array, the walk slots, the invalidation engine,
the AHB slave and the MBIST controller, is exercised by no capture, so a
stuck-at fault there would go unseen by these two.
