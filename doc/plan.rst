Methone-PWC specification
=========================

Methone-PWC is the page-walk cache of the application processor's MMU. Four table walkers ask it for the deepest cached
next-table pointer of a virtual address, fill it with the pointers that their walks find, and are told to replay a walk
when an invalidation removes a pointer that the walk used. The block is ``pwc``, one flat ASAP7 block closed at 850 MHz
at the SS corner (0.63 V, 100 C) with scan and MBIST. The chip carries twelve copies, one in each core's MMU.

The ports and registers are specified in the interface note (Methone-PWC interface). This note gives the
micro-architecture, the budgets, the workload, the clocking and the floorplan. The protocol model note (Methone-PWC
protocol model) records what the Murphi models check and what they leave out.

Pointer levels and entries
--------------------------

Pointer levels follow a four-level walk with a 4 KB granule. A level-L pointer is the table address held in a level-L
descriptor, so it covers a region of the VA space:

======  ===============  ==============  =========================
level   region           VA tag bits     held in
======  ===============  ==============  =========================
0       512 GB           VA[47:39]       upper array (flops)
1       1 GB             VA[47:30]       banks
2       2 MB             VA[47:21]       banks
======  ===============  ==============  =========================

Every entry is 128 bits in the format of the interface note (valid, level, VA tag, ASID, VMID, shared, pointer,
attributes, parity). Tag bits below the level's granule are stored as zero. An entry hits a lookup when it is valid, its
level matches, its VA tag matches at that level's granule, its VMID is equal, it is shared or its ASID is equal, and its
parity is good. A parity error reads as a miss and is counted.

A lookup names the level whose pointer it wants. It always searches the upper array, and for level 1 or 2 it also reads
one bank row at that level. The response carries the bank entry if it hits, else the upper entry if it hits, else a miss.

Units
-----

The plan's estimates and the synthesis of run ``place4`` (ASAP7 cells mapped by Yosys at the SS corner, before scan
and repair) compare as follows.

=================  ============================================================================  ============  ===========
unit               job                                                                           plan          synthesis
=================  ============================================================================  ============  ===========
``pwc_upper``      ``UPPER_ENTRIES`` level-0 entries in flops, four search ports, fill, clear    14,000 (16)   9,310 (10)
``pwc_bank`` x8    SRAM wrapper with BIST mux and comparator, tag register, two-way compare,     2,300 each    4,549 each
                   parity, fill unit with a second fill register, sweep
``pwc_port`` x4    request queue, bank hash, response merge and register, kill bits              1,100 each    1,690 each
``pwc_sched``      eight bank arbiters, round-robin lookups                                      1,200         1,637
``pwc_walks``      128 walk slots (32 per walker), stale bits, reduced keys, replay compare      8,000         13,289
``pwc_fill``       fill queue, stale sample, hint read and apply, parity, dispatch               1,500         1,666
``pwc_hint``       256x32 hint SRAM wrapper, arbitration, clear, status registers                700           550
``pwc_inval``      maintenance port, sweep and init sequencer, port opening after reset          600           520
``pwc_ahb``        AHB-Lite slave in ``ahb_clk``, four-phase crossing into the core              700           647
``pwc_tap``        IEEE 1149.1 TAP in ``tck``                                                    500           336
``pwc_mbist``      March C- controller in ``core_clk`` for all nine macros                       1,000         281
top level          reset synchronizers and glue                                                                197
total                                                                                            51,000        71,585
=================  ============================================================================  ============  ===========

The requirements estimate about 50,000 cells. At 16 upper entries the first synthesis gave 70,528 cells (run
``synth1``), so ``UPPER_ENTRIES`` is set to 10, the value nearest 50,000 in the accepted range of 10 to 18. The total is
still well above the estimate (65,641 in run ``synth2``, 71,585 in run ``place4`` after the fixes that placement called
for), and the planned size of the block is corrected to about 72,000 cells before scan and repair. Two things the plan did not cost make up most of the difference. The banks carry a 256-bit row merge, a held
way and a second fill register, and the walk slots grew fourfold after the second review (S1).

Release 1.1 adds the replacement bits and the spread of the bank hash. With the synthesis of the flow (run ``hash3``)
the block has 75,436 cells against 72,026 for release 1.0:

==================================  ===========  ===========  ==========================================================
unit                                release 1.0  release 1.1  change
==================================  ===========  ===========  ==========================================================
``pwc_bank`` (without its wrapper)  4,106 each   4,501 each   64 replacement bits with their write and read, the lookup
                                                              row kept to the result stage, the sweep's write data and
                                                              enables (4,470 in run ``hash1``)
``pwc_bank_hash`` in each port      in the port  67 each      the spread, now in its own module
and in ``pwc_fill``
``pwc_port`` with its hash          1,689 avg.   1,738 avg.
``pwc_fill`` with its hash          1,666        1,718
total                               72,026       75,436       +3,410, of which +3,160 in the banks
==================================  ===========  ===========  ==========================================================

The synthesized area grows by 568 um2, from 21,701 to 22,270 um2 with the macros, about 6% of the standard cells. Of
that, 125 um2 came with the sweep's enables of run ``hash3``, where ABC maps each bank's data path into
different cells, although the change removes logic.

Lookup pipeline
---------------

Cycle 0 is the acceptance cycle. The bank hash is computed from the port's inputs ahead of the queue, inside the input
budget, so the long cycle carries only arbitration, transport and the BIST mux.

=====  =====================  ================================================================================
cycle  where                  work
=====  =====================  ================================================================================
0      port (south edge)      handshake, hash, write into the two-entry queue (its head is the request register)
1      port, scheduler, bank  bank arbitration, grant back to the port, row and tag to the bank through the
                              BIST mux, SRAM address sampled, upper array search of the granted head
2      bank                   SRAM read, two-way compare, parity, way select, bank result register
3      bank to port           bank result crosses back, upper result moves to the port
4      port                   deepest-hit select, response register
5                             ``wlkW_rsp_valid`` high
=====  =====================  ================================================================================

A conflict-free hit returns in 5 cycles against the limit of 6. A head that loses arbitration stays in its request
register and searches the upper array again in the cycle it is granted, so responses stay in order per walker and
never carry an upper entry cleared while the request waited. Level-0 lookups and killed lookups need no bank and are
granted at once, in order behind the head. The spare cycle is kept for a transport register if placed timing needs it.

Bank hash
---------

The bank hash maps the region of an entry to one of the 512 rows of the eight banks. Its low three bits pick the bank
and the upper six the row.

=======  ===================================================================================================
level    hash
=======  ===================================================================================================
1        ``VA[38:30] ^ VA[47:39] ^ 0x1A5``
2        ``VA[29:21] ^ VA[38:30] ^ VA[47:39] ^ (s << 6)``, where the spread ``s`` is the XOR over i = 0 to 5 of
         ``VA[30+3i+2:30+3i]`` for every i with ``VA[21+i]`` set
=======  ===================================================================================================

One module computes it for the four lookup ports and for the fill pipeline, so a lookup and a fill of one entry always
reach the same bank and row. The sweep visits every row of every bank and compares the stored tags, so an invalidation,
by VA included, does not depend on the hash.

The XOR fold alone is linear in the VA. A hot set of 64 consecutive 2 MB regions from a 1 GB boundary then fills one
row in each bank for eight rows, and two such sets share all of their rows or none (release 1.0). The spread adds to the
row group a product of the six low 2 MB index bits with the 18 bits above them, so each set places its row groups by a
linear map that its own base selects. Over random pairs of bases, two sets share exactly 8 of their 64 rows in 89% of
pairs, 0 or 16 in about 5% each and 32 in 0.08%, and all 64 only when their 1 GB regions are the same. For a fixed 1 GB
region the hash is still a one-to-one map of its 512 2 MB regions onto the 512 rows, so within one set the 64 regions
take 64 different rows, eight in each bank, and consecutive regions never meet in a row. Level 1 keeps the fold. Its
hot entries are few (one for each hot set of the workload), so all-or-none sharing there costs nothing measurable.

The spread adds an AND and three XOR levels to the hash ahead of the request register. In the synthesized netlist the
walker VA inputs reach the head registers 846 ps after the clock edge against 717 ps without the spread, with 530 ps of
the 1,176 ps taken outside. On the release 1.0 layout the same path had 188 ps of slack at SS (run ``hash1``), so about
60 ps should remain once placed. The row leaves the head register as before, so the cycle-1 path across the block does
not change.

Fills, invalidation and replay
------------------------------

These rules are the block's protocol. They were model-checked in Murphi before the RTL of ``pwc_walks``, ``pwc_fill``
and ``pwc_inval`` was written, and several of them were settled by that check (Methone-PWC protocol model).

Fills

- A fill is accepted on ``fill_valid`` and ``fill_ready``. In the next cycle the block reads the stale bit of the walk
  slot that made it, through the fill's registered walker and walk fields, wherever the fill then sits, and carries
  that bit with the fill through every buffer. A stale fill is dropped. Reading the bit later, when the fill reaches
  the hint read, lets a reused slot make an old fill look fresh.
- The fill reads the hint word at the hash of its VMID and ASID. A fill whose identifier is marked shared at its level
  is written with the shared flag set and its ASID field cleared. An AHB access to the hint SRAM wins a cycle against a
  fill, which then waits one cycle.
- Level 0 goes to the upper array at the end of the cycle after the hint read. It rewrites the entry with the same key
  (tag, VMID, ASID field, shared), else the lowest free entry, else the round-robin victim, so concurrent walks of one
  region leave one copy. The victim starts at entry 0 after a core reset and moves on by one entry after each fill
  that replaces it. When a search hits two entries (a shared and a private entry of one region), the lower index
  wins.
- Levels 1 and 2 go to the fill unit of bank hash(VA, level), which holds one fill in progress and one waiting. The
  unit reads the row in a cycle in which no lookup uses the bank, merges the entry in the next cycle into the way with
  the same key, else an invalid way or one with bad parity (way 0 first), else the way that the row's replacement bit
  does not name (Replacement below), and writes the whole row in the next free cycle, because the macro has no write
  mask. A read or write that has waited 4 cycles reserves the bank for one cycle, so the scheduler holds that bank's
  lookups back and the fill goes. The waiting fill reads the row after the first one's write, so it merges into the
  written row. A lookup that reads the row between a fill's read and its write sees the old row. The pipeline waits
  only when the target bank already holds two fills, and every later fill then waits behind it, whatever its level or
  bank.

Replacement

- Each bank row has one replacement bit, held in flops beside the bank, that names the way of the row's last hit. A
  hit sets it at the end of the cycle after its compare, cycle 3 of the lookup pipeline for a lookup that meets no
  conflict, so every hit delivered before a fill is accepted counts for that fill. A fill's merge reads the bit and
  replaces the other way when the row holds neither the fill's key nor a free way.
- Fills leave the bit alone. The entry hit last therefore survives any number of fills for walks that do not come
  back, until the other way is hit. A row whose two entries have not been hit since the init replaces way 1.
- A second fill waiting in the bank merges into the row that the first one wrote, with the bit as it then stands. A
  sweep leaves the bit, and a way that it removed is free, so the next fill takes it whatever the bit names.
- The init after a core reset or a BIST run clears each row's bit as it writes the row, so the bits need no reset of
  their own. An AHB or TAP reset alone leaves them. BIST does not touch them, and its init clears them.
- A lookup killed by an invalidation after its row read still sets the bit if it hit. This only affects which way a
  later fill replaces.

Invalidation, accepted in cycle t

- The maintenance inputs go only into the invalidation register and each walker's copy of its reduced key, at the end
  of t. In t+1 the upper array compares every entry, one written at the end of t included, masks the matching entries
  from that cycle's searches and clears them at the end of t+1. The mask cannot be seen at the ports, since every
  lookup that searches in t+1 is killed, but it is kept so that the clear does not depend on the kill.
- Every walk slot becomes stale at the end of t+1, except a slot whose new lookup is accepted in t+1. A lookup accepted
  in t itself counts as begun before the invalidation, so its slot is stale too. In t+1 every slot whose recorded key
  may match the invalidation has its replay bit high. Extra replays are allowed and a missing one is a failure.
- Every lookup accepted in or before t whose response is delivered after t returns a miss. The response delivered in
  t+1 has its hit bit gated off at the output, the response register loaded at the end of t+1 takes a hit already
  gated, and every lookup held in the port in t+1 is marked killed. A lookup accepted in t+1 is not killed.
- Every fill not written by the end of t is dropped. No bank or upper write happens in t+1, the fill pipeline and the
  bank fill registers are flushed, and ``fill_ready`` stays low until the sweep ends.
- The sweep reads each of the 64 rows in all eight banks at once and writes back every row with its matching ways
  removed, two cycles a row from t+1. A removed way has its valid bit cleared and its other bits written back as
  read, except that a way removed by a match with good parity also has its parity bit inverted. A removed way so keeps
  even parity, and one upset of its valid bit reads as a parity error and a miss. Clearing the valid bit of a way
  removed for bad parity already makes its parity even. Bank lookups wait at the scheduler while the sweep runs.
  ``mnt_done`` pulses in t+129, inside the limit of 136. ``fill_ready`` and bank lookups resume in that cycle and
  ``mnt_ready`` rises in t+130.
- Each bank compares the rows that it reads against its own copy of the invalidation key (the operation decoded, VMID,
  ASID and VA), which it registers from the sequencer in every cycle, and it takes its write cycle from its own copy of
  the read cycle. The key is stable from t+1, so the copy holds it in every write cycle from t+2, and the wires across
  the block end at these registers. The path from the row read through the compare and the row merge to the macro's
  write data stays inside the bank, and the cycle counts do not change.
- The match function is the same for the sweep, the upper clear and the slots. By ASID matches VMID and ASID and keeps
  shared entries. By VMID matches the VMID, shared or not. By VA matches entries of that VMID whose region covers the VA,
  shared or not. All matches every entry. The sweep also clears ways with bad parity.

Walk slots

- A walk begins when its lookup is accepted and holds its slot until it ends. A walker issues no lookup on a slot until
  the slot's previous walk has ended and every fill of it has been accepted, and at the earliest in the cycle after the
  last fill's acceptance. The block cannot tell when a walk ends, so a slot has no busy bit of its own.
- A lookup clears its slot's stale bit and recorded key. A cleared key never matches, so a slot that waits for its
  response is replayed only by the pulse at the end of init.
- The slot records a reduced key of the pointer that the walk used at the edge that loads the response register. The
  reduced key holds the hit level, four-bit XOR folds of the VMID, the ASID and the region's VA bits, and the shared
  flag. A fold can only make a slot match more often, so it gives extra replays and never misses one.
- Each walker compares its slots against its own registered copy of the invalidation's reduced key, kind and pulse,
  loaded at acceptance like the central register, so a key recorded at the end of t is compared in t+1.
- A core reset leaves every slot stale. At the end of the init that follows, every replay bit of every walker pulses
  for one cycle, in the cycle before the readies rise. A walker then abandons every walk in flight, including one whose
  lookup was accepted and got no response, and the recorded pointers that the reset lost need no replay of their own.
  The walker takes the whole pulse in one cycle.
- ``mnt_done`` also pulses in that cycle, so an invalidation accepted before the reset completes. A requester with no
  invalidation outstanding ignores it, and one whose sweep ended in the reset's first cycles may see two pulses.
- Responses, replay bits and ``mnt_done`` are still driven from their registers in the cycle after the synchronized
  reset asserts. A lookup accepted in that cycle gets no response, and the all-ones pulse covers it.

BIST start and end

- A BIST start lowers every ready and waits until no lookup is queued or in flight, no fill is in the pipeline or a
  bank fill register, and no sweep runs. Only then does the MBIST controller take the macros. The wait is at most the
  rest of a sweep plus a few cycles.
- The init after BIST clears the banks and the hint store. It gives no replay pulse and no ``mnt_done``, and the upper
  array keeps its entries, since losing a cached entry needs no replay.

Macro enables
-------------

A macro's chip enable is high only in a cycle in which the block reads or writes it for one of the causes below. In
every other cycle, and whenever ``scan_en`` is high, it is low, so an idle block enables no macro.

=====================  ==========================================================  ===================================
macro                  cause                                                       enabled cycles
=====================  ==========================================================  ===================================
bank                   a lookup of level 1 or 2 (3 reads as 2) granted to the      one read of the lookup's row
                       bank; level-0 and killed lookups need no bank
bank                   a bank fill, in cycles that no lookup, sweep or flush       one read and one write of its row
                       takes
bank                   a sweep                                                     a read and then a write of each of
                                                                                   the 64 rows, whatever it matches
bank                   the init after a core reset or BIST                         a write of each of the 64 rows
hint                   a fill at the head of the fill queue, once the store is     one read in each cycle in which it
                       cleared, outside BIST and in a cycle that no AHB access     heads the queue
                       takes
hint                   an AHB read or write of a hint word                         one read or write
hint                   the clear after a core reset or BIST                        a write of each of the 256 words
all nine               MBIST                                                       20 March C- operations on each
                                                                                   address, rows 0 to 63 of the bank
                                                                                   macros and all 256 words of the
                                                                                   hint macro
=====================  ==========================================================  ===================================

A lone bank fill therefore enables its bank for two cycles and the hint macro for one. A fill that heads the queue reads
its hint word even when it is then dropped as stale or as level 3, and reads it again in each cycle it waits there. A
fill flushed by an invalidation may have made its read and not its write. An invalidation enables every bank 128
times, register accesses enable no macro, and a BIST run enables each bank macro 1,280 times and the hint macro 5,120
times before its init. The drop analysis takes every macro as accessed in every cycle (Power and drop), which bounds
this rule from above.

A sweep writes back a row in which nothing matched, unchanged, because a write only where a way matched took the chip
and write enables from the removal decision, after the row read and its parity tree (Budgets). The sweep owns the bank
from the read to the write, so the rewrite changes nothing that a lookup or fill can see. Release 1.0 and the first
text of release 1.1 wrote only the rows with a match, 64 enables plus one for each such row.

Throughput and the sustained workload
-------------------------------------

Four walkers holding their heads against eight banks sustain about 3.26 lookups per cycle in a simple model with no
fills. A bank fill takes two bank cycles, a read and a write. Taken ahead of lookups, as the plan first had it, they cut
the same model to 2.73 at 0.5 bank fills per cycle and below 2.5 near 0.7. Fills therefore take the cycles in which
their bank has no lookup, and go ahead of lookups only after waiting 4 cycles. With 2.5 lookups per cycle over eight
banks a bank is idle in about two cycles of three, so a fill rarely waits that long.

The sustained random-VA workload, run by the bench as ``test=workload``:

- Four walkers. Each starts a walk whenever one of its 32 slots is free, with one lookup per cycle at most.
- Each walk looks up level 2, in VMID 1 with one of four ASIDs. Each ASID has two adjacent 512 GB regions and a hot
  set of 64 consecutive 2 MB regions (a 128 MB heap) at a 1 GB-aligned base in the first of them, 256 regions in all.
  With probability 15/16 the walk's VA lies in a hot region picked uniformly. Otherwise it lies in a 2 MB region
  picked uniformly in the two 512 GB regions of a random ASID.
- The regions and hot-set bases are drawn at random. The run measures 128 draws, fixed by the seed. Each starts from an
  empty cache (an invalidation of all entries), warms up for 2,000 cycles and is measured for 2,000.
- After the response, the walk reads one descriptor for each level below the pointer that it got, down to and
  including the level-3 leaf, 20 cycles each. It then offers a fill for every level-0 to level-2 pointer that it read,
  and ends when all its fills are accepted.
- ``lookups_per_cycle`` is the mean over the draws of the lookups accepted in the draw's window divided by its length.
  ``lookups_per_cycle_worst_draw`` is the lowest of those 128 draws. Release 1.1 aims at 2.5 on each of them as well as
  on average. The requirement is the average.

The hot set stands for the working sets of four processes, whose pages cluster in a few regions as heaps and stacks do.
It needs 256 level-2 entries, four level-1 entries and a few level-0 entries, a quarter of the banks' 1,024 ways. Each
hot set takes 64 different rows, eight in each bank, and two sets share about eight rows (Bank hash). Over random
bases a draw has about 37 rows that hold two hot entries and 3.7 that hold three or more (at most 9 in 99% of draws).
A hot walk that hits reads only the leaf, about 26 cycles in all. A cold walk misses at levels 1 and 2 and brings two
bank fills, 0.125 bank fills per lookup once warm. A cold fill into a row with one hot entry takes the other way, since
the replacement bit names the hot entry's way. Hot entries are lost only where a row holds two or more of them, and
each loss costs another walk and two more fills.

The bound that decides a bad draw is the fill pipeline. With lookups at 2 to 3 per cycle it carries about 0.75 bank
fills per cycle, because each bank's fill unit holds two fills, its read and write wait for cycles free of lookups,
and the pipeline waits behind a bank whose unit is full. Once the fill port is offered in every cycle, walks wait for
their fills, the 128 slots fill up and the figure falls to about 0.75 divided by the bank fills per lookup. In release
1.0 (run ``bench3``) 39 of 128 draws sat on that bound, all of them draws in which hot sets shared a row group, with
bank fills of 0.29 to 0.70 per lookup. In release 1.1 (run ``hash1``, the same draws) hot lookups miss in 3.4% of
cases, bank fills come to 0.19 per lookup, three draws reach the bound at 0.24 per lookup or less, and the lowest draw
is 2.979. The mean is 3.202 and the draws have a standard deviation of 0.038. Run once on the draws of a new seed
(``hash2``, seed 4), the same RTL gives a mean of 3.200 and a worst draw of 3.010. These are the 128 draws of each
seed, and the goal on the worst draw holds for them. Rarer draws, whose hot sets share 16 or 32 rows, can fall below
2.5. The bases (first 512 GB region index : 1 GB index) 1a6:197, 152:049, 148:012 and 0f8:014 are one such draw, with
8 to 32 rows shared between each pair of hot sets.

Bench figures
-------------

============================  ==============================================================================  ========
figure                        what it measures                                                                limit
============================  ==============================================================================  ========
``lookups_per_cycle``         accepted lookups per core cycle in the workload's window                        >= 2.5
``peak_lookups_per_cycle``    accepted lookups per core cycle with every walker aimed at its own banks        >= 4.0
``hit_latency_cycles``        from the acceptance cycle to the ``rsp_valid`` cycle of a conflict-free hit     <= 6
``replay_latency_cycles``     from the acceptance cycle of an invalidation to the matching replay pulse       <= 1
``invalidate_cycles``         from the acceptance cycle of an invalidation by identifier to ``mnt_done``      <= 136
``mbist_cycles``              core cycles of an MBIST run with the BIST mux selected, from the TAP's status           <= 10000
============================  ==============================================================================  ========

Clocks and crossings
--------------------

=============  =========  =======  ==================================================================
clock          period     domain
=============  =========  =======  ==================================================================
``core_clk``   1,176 ps   core     everything but the AHB slave and the TAP, the macros included
``ahb_clk``    2,000 ps   AHB      AHB-Lite slave and its half of the crossing
``tck``        20,000 ps  TAP      TAP controller and its data registers
=============  =========  =======  ==================================================================

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each period and hold uncertainty 8 ps. In
``shift`` every clock runs at 100 MHz. Each clock runs at most at its rated frequency, and two relations hold between
them, which the crossings below need:

- ``ahb_clk`` runs at a third of the ``core_clk`` frequency or faster. After a core reset the core side takes no
  request for 15 core cycles, and a request that the AHB side raised before it saw the reset must have fallen at the
  core by then. The core's reset flag takes one core cycle, one core period of wire, three AHB cycles through the AHB
  synchronizer (a late first stage included), one AHB cycle in the request register and, back in the core, one core
  period of wire and three cycles through its synchronizer, so the request falls at most 6 core and 4 AHB cycles
  after the reset starts. A reset of the minimum 4 cycles and the window give 19 core cycles, so an AHB period may be
  up to 3.25 core periods. We allow 3 (283 MHz at 850 MHz).
- ``tck`` runs at half the ``core_clk`` frequency or slower. TAP updates are then at least 8 core cycles apart, which
  the proof of the MBIST start assumes (Verification, Proofs). At the rated clocks they are 68 apart.

The crossings work as follows.

- AHB to core is a four-phase request and acknowledge, each through a two-flop synchronizer, with held address, data and
  read words. A held word has no reset and changes only when its own side starts a transfer, so a reset on either side
  never changes a word that the other side is capturing.
- TAP to core carries a held run level and a held abort level through synchronizers, and the core returns a
  synchronized done level with held results that the TAP captures only after it has seen done. The TAP decides at the
  update whether a start counts, so the controller never needs the two bits in one cycle, and it reads abort only from
  a run's fourth cycle, when an abort level that the start's update cleared has arrived.
- Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most one core period with its hold check
  cut. No clock groups are used.

Clock tree
----------

The tree is built on M5 wire, with a ``BUFx24`` root and ``BUFx12f`` buffers over clusters of at most 16 registers
within 30 um. Around it we set these targets, which our clock check reads at SS, TT and FF in every mode:

- The ``core_clk`` registers lie within 5% of the period (58.8 ps) of each other, so that registers at the ports stay
  near the mean arrival that the port budgets count from.
- A clock gate whose registers come out early gets delay buffers ahead of it until they are within 10 ps of the free
  registers' mean.
- The macros hang on a spine of their own along the south edge of the macro row. It taps the tree where each macro's
  clock leads the mean arrival at the registers that feed it by 80 ps at SS, which covers the macros' 50 ps of hold
  without delay chains on their inputs.
- The spine runs on M4 to M7. The band under each macro, between the last row and the macro, gives the global
  router no M2 or M3 tracks, since an M2 run of the spine there made banks 6 and 7 late by 26 ps in ``release1``.
- Each macro's lead is then aimed from the paths that it meets. A later macro clock gives the write data, address and
  enables more time and the read path into the registers less, so a macro is delayed by half the difference between
  the worst setup slack at its inputs and at its outputs. The delay stops where the inputs would keep less than 25 ps
  of hold before repair, which is the repair margin of 15 ps and 10 ps more for what routing takes from hold. The
  tree stage writes each aimed lead, measured against the mean of all ``core_clk`` registers, and our clock check
  holds the lead on the final layout to within 15 ps of it at SS.
- ``ahb_clk`` and ``tck`` get delay buffers at their roots until their registers meet the mean arrival of
  ``core_clk``, since ``shift`` runs all three from one tester clock.
- Clock pin slew is at most 60 ps at TT.

Resets
------

Each domain's reset is an asynchronous input that is synchronized on assertion and release by two flops. The
synchronized reset first lowers every ready of that domain (readies are registers), and one cycle later it resets the
domain's logic, so a ready has been low for a whole cycle before the state behind it is cleared and no transfer
completes at a reset edge. ASAP7 scan flops have no asynchronous reset, so core and AHB logic uses this synchronous
reset. The unscanned TAP flops take ``trst_n`` on asynchronous resets, so the TAP resets with ``tck`` stopped.

===============  ===================  ============================================================================
reset            minimum length       effect of this reset alone
===============  ===================  ============================================================================
``core_rst_n``   4 ``core_clk``       readies low, pipelines, upper array and fill queue cleared, slots stale; init
                                      sweep clears all banks and the hint store (256 cycles), then the all-ones
                                      replay pulse, then readies rise. AHB accesses answer ERROR while the core
                                      logic is in reset; during the init hint accesses wait and registers answer
``ahb_rst_n``    4 ``ahb_clk``        AHB slave idle, request dropped; the core finishes or ignores a request it
                                      already saw, and the AHB side waits for the acknowledge to fall. A transfer
                                      during the reset or the three cycles after ``ahb_rst_n`` rises gets ERROR
``trst_n``       10 ns                TAP in Test-Logic-Reset with IDCODE selected, start and abort cleared; a
                                      running BIST goes on to its end
===============  ===================  ============================================================================

The minimum lengths cover the two synchronizer flops, the cycle that lowers the readies and the cycle that resets the
logic. MBIST leaves the macros' contents undefined, so its end also starts the init sweep.

Budgets
-------

Port budgets are the time used outside the block. Inside, at 850 MHz with 35 ps of setup uncertainty:

=============================  ==========  =========  ===================================
path                           outside     inside     notes
=============================  ==========  =========  ===================================
walker and fill inputs         530 ps      611 ps     hash before the queue
walker, fill, replay outputs   530 ps      611 ps     from the launching register
maintenance inputs             650 ps      491 ps     into the invalidation registers only
maintenance outputs            530 ps      611 ps     our own budget, as the walker ports
AHB-Lite in and out            1,000 ps    940 ps     at 500 MHz, 60 ps uncertainty
TAP ``tdi`` and ``tms``        4,000 ps    15,400 ps  our own budget at 50 MHz
TAP ``tdo``                    4,000 ps    5,400 ps   launched on the falling edge
=============================  ==========  =========  ===================================

Estimated slow-corner budgets of the long paths, with the kit's RVT figures:

- Cycle 1 across the full length, scheduler at the centre: launch 100 ps, port to scheduler 110, arbitration 80, select
  to the farthest bank 150, BIST and input mux 60, SRAM setup 55 with its 10% derate, uncertainty 35, OCV 50. About 640
  ps of the 1,176 ps period, plus 80 ps if the macros' clock is not early. In release 1.1 the path starts at
  registers on both sides of the scheduler: each port head holds a one-hot request per bank and each bank a
  registered reservation, and the row select takes the priority pick alone, before the bank's availability. On
  global routes its worst path into a macro address had 34.8 ps of slack at SS, against 10.1 ps before (runs ``l14``
  and ``l11``, ``runs/cycle1.rst``).
- The grant loop back to the port is about 500 ps.
- SRAM read: 240 ps clock to output with derate, two-way compare and a seven-level parity tree, way select and register.
  About 780 ps, less the macros' early clock.
- Sweep write, from a bank's row read back into the same macro's write data: 240 ps clock to output, the seven-level
  parity tree, the removal decision, the BIST mux and 50 ps of setup. Release 1.0 zeroed every bit of a removed way, so
  the decision drove all 128 data bits of its way, through two buffers on the routed layout, and bank 7's write data
  closed at +2.5 ps at SS (run ``signoff8``), 315 ps of it in that fan-out. Release 1.1 clears the valid bit and
  inverts the parity bit of a way removed by a match, so the decision reaches four data bits of a bank, and the
  macro's chip and write enables come from the bank's registers and fill unit alone (Macro enables), with no path from
  the read data. In the synthesized netlist (run ``hash3``, SS with ideal clocks and no wires) the parity bits arrive
  840 ps after the clock edge and the valid bits 808 ps, against 840 ps for the valid bits of release 1.0, which had
  153 to 240 ps of slack at SS on the release 1.0 layout. The other data bits arrive in 408 ps.
- Chip and write enables: their worst paths now come from the port heads through the scheduler's grant (cycle 1) and
  from the BIST select, 53 to 81 ps shorter in synthesis than in release 1.0. On the release 1.0 layout the worst of
  those paths had 55.4 ps of slack (bank 0), so about 108 ps is expected. Bank 0's enable from its read data had 11.1
  ps there, and that path is gone.
- Return of the bank result across the length into the port register: launch 100 ps, wire about 250 ps with repeaters,
  select of the port's bank 60, setup, uncertainty and OCV 100. About 510 ps.
- Replay: each walker's registered invalidation key to its 32 reduced-key compares and its pins. See below.

The replay outputs have the tightest output path. The period of 1,176 ps less 35.3 ps of setup uncertainty and the 530
ps outside leaves 610.7 ps from the clock of the launching register to the pin. The worst placed path of the RTL with
one central key register used it as follows (SS, ideal clocks), and missed by 1.5 ps after routing (run ``signoff1``):

======================================================  ========  ====================================
step                                                    time      cells
======================================================  ========  ====================================
clock to output of the key register                     76 ps     the fold register's QN
fan-out to the 128 slots across the block               218 ps    an inverter and four placement buffers
slot compare                                            262 ps    seven cells
output buffer and wire to the south edge                53 ps
total                                                   609 ps    against 610.7 ps
======================================================  ========  ====================================

Each walker therefore registers its own copy of the reduced key, the one-hot kind and the pulse at acceptance, placed
beside its 32 slots and its quarter of the south edge. Its fan-out is 32 slots within a quarter of the block instead
of 128 across its 420 um, and the maintenance inputs, with 491 ps inside, reach four sets of registers. The slot terms
that do not depend on the invalidation (a pointer is held, it is not shared, its level one-hot) are decoded at record
time, and the OR with the all-ones replay comes last. We expect the path to split as follows, an estimate until the
change is placed:

======================================================  ========
step                                                    time
======================================================  ========
clock to output of the walker's key register            76 ps
fan-out to 32 slots within the quarter                  about 60 ps
slot compare                                            about 260 ps
output buffer and wire to the south edge                about 55 ps
total                                                   about 450 ps of 610.7 ps
======================================================  ========

Placed (run ``close1``), the worst replay output took 561.5 ps with ideal clocks, 49.2 ps inside the budget. The
fan-out took 146 ps rather than 60, because the placer kept each walker's copies 66 to 77 um from its slots, between
them and the maintenance pins. Nothing in the floorplan holds them there, so a later placement may spread them
further. After routing and the ECO no replay output is among the five worst ``core_clk`` paths of ``func`` at SS
in run ``signoff3``, whose fifth path has +9.9 ps.

Sizes
-----

The upper array's entry count moves area most, by about 810 cells an entry (runs ``synth1`` and ``synth2``).
``UPPER_ENTRIES`` is 10 (see Units). The standard cells take about 8,700 um2 after synthesis and the macros 12,803 um2.
The floorplan sizes the core for 1.25 times the synthesized cell area, the allowance for scan, the clock tree and
repair, plus the macros, at 53%. That gives a core of 426.60 x 106.65 um (run ``place4``), where placement reads 47.9%
before scan and the clock tree.

Test
----

- Scan: every ``core_clk`` and ``ahb_clk`` flop is a scan flop. The TAP controller and instruction register are not
  scanned, since shifting them would lose the test setup. Twelve chains are stitched in placement order after global
  placement, balanced within 2%, with a ``DLLx1`` lockup latch wherever a chain passes between clock domains, and no
  chain ends on a synchronizer's first stage.
- Clock gates are ICG cells whose test enable is ``scan_en | test_mode``.
- Every macro's chip enable is held low while ``scan_en`` is high, so a pattern can write a row in one capture and read
  it through the bank logic (compare, way select, parity, merge, sweep) in the next.
- MBIST runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) with a solid and then a checkerboard
  background on all nine macros at once, one operation a cycle. The 256-word hint macro sets the length, 5,120 cycles
  plus start and finish, against the limit of 10,000. The 64-row macros take part for addresses 0 to 63. The BIST note
  (Methone-PWC BIST through the TAP) gives the sequence.

Floorplan
---------

The height is set by the row between the walkers (south) and the L2 TLB (north), and the outline is 4:1. The plan's
estimate of about 9,000 um2 of standard cells after scan and repair plus 12,800 um2 of macros at 53% gives a core of
41,100 um2, near 406 x 101.5 um. With the synthesized area of run ``place4`` the core is 426.60 x 106.65 um
(45,497 um2) inside a die of 430.92 x 110.97 um.

- The eight 64x256 macros (33.25 x 46.8 um, pins on one side on M4) stand in one row flush with the north core edge,
  in four pairs. The left macro of each pair is mirrored (MY) so that each pair's pin edges face a 20 um logic channel.
  Pairs are 6 um apart. The 256x32 hint macro (8.36 x 42 um) sits at the west end of the row with its pins facing east.
- The south half holds, west to east, the AHB slave, TAP and MBIST controller, walker port 0, walker port 1, the fill
  pipeline, the scheduler, upper array and walk slots at the centre, walker port 2 and walker port 3. The invalidation
  engine and walk slots sit below the maintenance pins.
- Walker w's lookup, response and replay pins lie in the w-th quarter of the south edge, the fill port at the middle of
  the south edge, the maintenance port at the middle of the north edge, and AHB-Lite, TAP, scan, clocks and resets on
  the west edge.
- Over the macro row only M5 to M7 carry signals. The upper array is placed at reduced density because its four search
  ports are the worst congestion.
- Power: M1 and M2 rails along the rows, M5 and M6 straps, M7 straps at the 10.8 um pitch of M8 (horizontal) and M9
  (vertical) to carry them down, and a macro grid joining each macro's M4 pins from M5. No signal is routed above M7.
  Each rail has an M7 strap over the 8.4 um wide hint macro. With M7 at twice that pitch the hint macro's VDD came
  along M6 from the next strap, and it read 2.72% of drop against 1.83% with the denser M7 (run ``grid1``).
  The macro grid's halo is 0.2 um narrower than the rows' halo, so that the core straps reach the VSS rail of the
  last row below the macro row (VSS 3.39% in ``release1``, 1.40% in ``release2``).
- Bumps: each rail has bumps on a 50 um pitch over the block, VSS offset by 25 um from VDD. Each bump is given to the
  drop analysis as several points on the M9 straps under its pad.

Power and drop
--------------

The macros draw 4 mW each (64x256) and 1.5 mW (hint), 33.5 mW in all, each accessed every cycle, on top of about
25 mW of logic. The requirement is a 3% static drop at 1.25 times the larger of the lookup workload and all macros under
BIST. The drop is linear in current, so the limit is 2.4% at the workload's own power, with the macro figures added. The
drop is also run once with the BIST workload, whose current sits in the channels beside the macros.
