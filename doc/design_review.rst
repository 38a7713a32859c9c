Methone-PWC design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it, and a second time from the
requirements and the plan alone. Each row gives the failing case, its severity, the fix, and the bench run or flow run
that covers it. Bench runs are named by their plusargs (``test=inval`` and so on), flow runs by their record in the runs
folder.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A fill held at the fill port through a sweep is accepted after ``mnt_done`` from a slot that the walker has
       already reused, and is written.
     - serious
     - A walker issues no lookup on a slot until every fill of its previous walk has been accepted. The bench's walker
       model obeys and checks it.
     - ``test=inval`` (fill held through a sweep, slot reuse)
   * - O2
     - Four slots per walker allow 0.8 lookups per cycle per walker, below the peak of 4.0.
     - serious
     - Eight slots per walker in the plan, 32 after the second review (S1).
     - ``test=peak``
   * - O3
     - The replay pulse came before a response that still carried the removed pointer.
     - serious
     - A lookup accepted before t whose response comes after t returns a miss. The slot records its pointer at the
       edge that loads the response register.
     - ``test=inval`` (invalidation in each cycle of an in-flight lookup)
   * - O4
     - Sixteen walks of one region each fill the same level-0 pointer and evict every other identifier.
     - serious
     - A level-0 fill compares its key with every entry and rewrites the match.
     - ``test=fills`` (concurrent level-0 fills of one key)
   * - O5
     - Two ASIDs in one 2 MB region evict each other's level-2 entry while the other way stays invalid.
     - minor
     - The merge target matches level, tag, VMID, ASID field and shared flag after the hint is applied.
     - ``test=fills`` (merge rule)
   * - L1
     - Staleness is lost on slot reuse or on a core reset, and an old fill is written.
     - serious
     - The slot reuse rule of O1, and a core reset leaves every slot stale.
     - ``test=inval``, ``test=resets``
   * - L2
     - A lookup that waited out the sweep delivered an upper result found before the clear.
     - serious
     - As O3, and a waiting lookup searches the upper array again in the cycle it is granted.
     - ``test=inval``
   * - L3
     - A level-0 fill written at the end of t survived the upper clear, which matched only the entries of cycle t.
     - serious
     - The invalidation is registered at t and the upper array compares and masks in t+1, the fill written at the end
       of t included.
     - ``test=inval`` (level-0 fill in the acceptance cycle)
   * - L4
     - A reset asserted with valid and ready high lost a lookup that the walker counted as accepted, and the TAP did
       not reset with ``tck`` stopped.
     - serious
     - Readies are registers lowered by the synchronized reset a cycle before the logic is reset (S4). TAP flops take
       ``trst_n`` asynchronously.
     - ``test=resets``
   * - L5
     - An AHB reset cleared held hint data that the core was capturing, and the core wrote a mix.
     - serious
     - Held words have no reset and change only when their own side starts a transfer.
     - ``test=ahb`` (reset of either side in each cycle of a hint transfer)
   * - B1
     - The throughput estimate left out fills, which take two bank cycles each ahead of lookups.
     - serious
     - The specification defines the sustained workload with its fills, and the bench measures it.
     - ``test=workload``
   * - B2
     - The maintenance-to-replay path had about 9 ps of margin inside the 491 ps input budget.
     - serious
     - The maintenance inputs go only into the invalidation register. The upper clear, the kill and the replay compare
       run in t+1 from that register, inside the 611 ps output budget.
     - placed timing of the replay outputs, runs ``place1`` to ``place4`` (the folds moved ahead of the register
       after ``place1``; +9.6 ps in ``place4`` with ideal clocks)
   * - B3
     - The unit estimates added to 45,900 cells and left out about 10,800 SRAM hold buffers.
     - serious
     - The table was corrected. The macros' clock is planned about 80 ps early. The first synthesis sets
       ``UPPER_ENTRIES``.
     - runs ``synth1`` and ``synth2``: 70,528 cells at 16 entries, 65,641 at 10; the planned size is corrected to
       about 72,000
   * - B4
     - The path budgets used optimistic cell figures.
     - minor
     - The specification carries the corrected figures (Budgets).
     - placed timing, runs ``place1`` to ``place4``
   * - B5
     - The IR estimate used the block average, while the macro row draws about 50% more.
     - minor
     - Straps sized for the macro row, bumps as several source points, and a BIST-case drop run.
     - not run yet (first full flow pass)
   * - B6
     - The outline gave 54.5%, and the north pins could not be both central and over a channel.
     - minor
     - About 406 x 101.5 um for 53%, maintenance wires cross the macro row on M5 and M7.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A slot is held for the whole walk, so eight slots a walker allow 2.5 lookups per cycle only with walks of under
       13 cycles, while a walk that reads one descriptor takes about 25.
     - serious
     - 32 slots per walker (``walk[4:0]``, ``replay[31:0]``) with reduced keys. The workload's walk latency is specified.
     - ``test=workload``, which is still under the limit (see the runs table)
   * - S2
     - A fill queued behind another is accepted from a stale slot, the slot is reused, and the stale check later sees
       it fresh.
     - serious
     - The stale bit is sampled at acceptance and carried with the fill.
     - ``test=fills`` (stale fill behind another fill)
   * - S3
     - A core reset alone loses responses of lookups in flight and the pointers that later replays need.
     - serious
     - The end of init pulses every replay bit once, and that pulse also cancels every lookup waiting for a response.
     - ``test=resets``
   * - S4
     - An asynchronously asserted reset lowered a ready too late for the walker to see it before the edge.
     - serious
     - Reset is synchronized on assertion as well, readies fall first and the logic is reset a cycle later.
     - ``test=resets``
   * - S5
     - Scan and MBIST both miss the bank logic behind the SRAM outputs.
     - serious
     - Every macro's chip enable is held low while ``scan_en`` is high, so patterns write a row in one capture and read
       it in the next.
     - not run yet (scan insertion and ATPG are later work)

Review of the revised plan
--------------------------

The specification that came out of the second review, the protocol model and the first placements changed the plan
(32 slots, synchronous reset assertion, fills in idle bank cycles with a second fill register, the late hint select,
the BIST drain, the AHB reset window, ten upper entries, the revised workload). It was reviewed again from the
requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The workload left the hot sets' bases open. With all four hot sets in one row group of the bank hash, each row
       needs four hot entries in two ways and the workload falls to about 0.8 lookups per cycle. The fill rate was
       stated as 0.15 bank fills per lookup, where cold fills evicting hot entries make it about 0.25.
     - serious
     - The specification requires hot sets in distinct row groups, says that the shared-group case is not claimed,
       and states the fill rate as about a quarter per lookup.
     - ``test=workload``
   * - R2
     - An AHB reset while the core side holds a hint access (during the clear after a core reset) could pair the held
       access's acknowledge with the next transfer.
     - serious
     - The core side finishes an orphaned request without an acknowledge and takes the next request only after it,
       with that request's own held words. Now stated in the interface.
     - ``test=ahb``: an AHB reset while the core side holds a hint write through the clear after a core reset, once
       mid-clear and in each core cycle from 240 to 273 after the release
   * - R3
     - Readies fall a cycle before reset, but an AHB data phase in flight needs an ERROR response that a reset slave
       cannot give.
     - serious
     - The AHB response logic has no reset of its own and ends such a transfer with a two-cycle ERROR. Now stated.
     - ``test=ahb`` (AHB reset in each of 14 cycles of a hint write)
   * - R4
     - BIST against a core reset, a BIST start during the post-reset init, and AHB hint accesses during BIST were not
       specified.
     - serious
     - Now stated: a core reset stops BIST with no result, a held start is not a new start, the init after BIST
       gives the replay and ``mnt_done`` that a reset owes, and hint accesses wait.
     - ``test=resets`` (core reset in each of four cycles after the start update); ``test=mbist`` starts BIST 5, 30
       and 150 cycles into the init and in each cycle from 244 to 257, with a hint write waiting through it. That
       test found a fault: BIST left the clear's index running, so the store could read as cleared before the
       clear after BIST, and a waiting write was answered and then cleared. BIST now stops the clear (hint store)
   * - R5
     - The reset windows were given against the internal reset, which a bench cannot see.
     - minor
     - The interface counts them from the first edge that samples the reset pin.
     - ``test=resets``
   * - R6
     - With registered readies, ``fill_ready`` and ``mnt_ready`` looked high in t+1.
     - minor
     - Both are low from t+1 (the RTL gates ``fill_ready`` with the registered invalidation and loads ``mnt_ready``
       low on acceptance). Now stated.
     - ``test=inval`` (ready checks in t+1 to t+130)
   * - R7
     - Which way wins when both ways of a row hit was not specified.
     - minor
     - Way 0 wins. Now stated.
     - not tested
   * - R8
     - Fill write timing was given only at internal cycles.
     - minor
     - The interface gives the window at the ports, with the order free inside it.
     - ``test=fills``, reference model windows
   * - R9
     - The resets table said every AHB access gets ERROR through the init, the interface that registers answer.
     - minor
     - ERROR only while the core logic is in reset.
     - ``test=ahb``
   * - R10
     - The units table did not add up.
     - minor
     - A row for the top level's 197 cells.
     - run ``place4``
   * - R11
     - ``tdo`` launches on the falling edge, so its inside budget is half a period less the outside budget.
     - minor
     - The budgets table gives 5,400 ps.
     - placed timing in ``shift`` and ``func``

Review of the changes after freeze
----------------------------------

Two changes reached the RTL after the freeze, both to close timing. Each bank now registers its own copy of the
invalidation key (the operation decoded, VMID, ASID and VA) in every cycle, and its own sweep write cycle from the
sequencer's read cycle. Each walker now registers its own copy of the reduced key, the one-hot kind and the pulse at
acceptance, and the slot terms that do not depend on the invalidation are decoded at record time. We reviewed both
against the requirements, the specification (Fills, invalidation and replay, Walk slots, Budgets) and the interface
note, and worked every case below cycle by cycle through the RTL. We ran the following, none of it committed:

- A proof (SymbiYosys, ``abc pdr``) on the sequencer and one bank, with the macro's read data, reset, the ready hold,
  the init start, the BIST hold and the maintenance port left free and the unreset flops starting from any value. In
  every cycle the bank's write cycle equals the sequencer's, and in every write cycle the bank's key equals the
  sequencer's key. The same check on a copy one cycle later fails at the first write cycle after the init.
- A proof by k-induction (``smtbmc``, yices for walkers 0, 2 and 3, z3 for walker 1, where yices ran past 15 minutes)
  that the sequencer and walk slots after the change give the same replay bits, stale bit, readies, ``mnt_done`` and
  sweep controls as those before it, for every input sequence. A copy that loads the folds in the cycle after
  acceptance fails it at step 69 (bounded check, depth 80).
- A copy of the bench with one more test, built with Verilator 5.046. Two invalidations are queued together, so that
  the second is accepted at t+130, the first cycle in which ``mnt_ready`` is high again. The second removes entries in
  rows 0 and 63 of every bank, whose writes come first and last, and keeps an entry of another VMID in the other way
  of row 0. The kind pairs were by VMID after by VMID, by ASID after by VA, by VA after by ASID and all after by ASID.
  A core reset 0 to 4 cycles after an acceptance is followed by an invalidation of another key as soon as the
  readies rise. It passes on the RTL (22 invalidations, no model error), and a bank copy one cycle later fails it with
  57 errors. The committed bench also fails on that copy (``test=inval``, the edge rows) and on the late walker copy
  (``test=inval`` and ``test=random``), so both changes are already covered there.
- ``make place`` and ``make cts`` of the changed RTL in a separate build (trial runs, not in the runs table), timed with
  the flow's own constraints at SS, and the same reports on the frozen RTL's database of run ``next1`` and on run
  ``route3``. The four-state check of unknown control outputs (``flow/xcheck.tcl``) passed 19 of 19 on the trial's
  synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case worked, or failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Bank key one cycle behind the sequencer. An invalidation accepted in t is read in t+1, written in t+2, and the
       copy took the key at the end of t+1. The next one is accepted at t+130 at the earliest, since ``mnt_ready`` is
       low from t+1 while the sweep runs, so back-to-back invalidations never see the old key. No fault.
     - none
     - The copy differs from the key only in t+1, which is never a write cycle.
     - bank proof; review test, four kind pairs at t+130; ``test=inval`` edge rows
   * - F2
     - Invalidation during an init sweep, after reset or after BIST. It cannot be accepted, because ``mnt_ready``
       follows ``open``, which stays low from the BIST hold or the reset through the init. The init writes zero rows
       with the bank's write cycle low, and parity clears happen only in sweep write cycles. No fault.
     - none
     - The init does not read the key.
     - bank proof with the init start and the BIST hold free
   * - F3
     - Bank write cycle against the sequencer's. The sequencer gives acceptance priority over its read cycle, the
       bank copies the read cycle unconditionally, but acceptance and a read cycle never coincide. A reset in a read
       cycle clears both at the same edge, and only a reset stops a sweep early. The init that follows rewrites every
       row. No fault.
     - none
     - The two stay equal in every cycle.
     - bank proof with reset free; review test, reset 0 to 4 cycles after acceptance; ``test=resets``
   * - F4
     - Replay in t+1 for a pointer recorded at the end of t, the stale bit, and a core reset between acceptance and
       t+1. Each walker loads its copy and its pulse at the same edge and under the same reset as the central
       registers did, and the stale bit reads the walker's own pulse. An acceptance in the cycle that lowers the
       readies is still replayed in t+1 from the copies, as before. No fault.
     - none
     - The walkers' behaviour at the ports is unchanged.
     - walk proof; ``test=inval``, ``test=resets``
   * - F5
     - Unreset flops after reset. The bank copies load in every cycle and are read only in write cycles. The
       walkers' folds are read only under the kind bits, which are reset, and the slot keys only under the reset
       valid and private bits. Nothing reads them before they are loaded. No fault.
     - none
     - None needed.
     - both proofs start the unreset flops from any value; ``flow/xcheck.tcl`` on the trial netlist
   * - T1
     - Maintenance inputs into the walkers' copies. The trial placement put the copies 66 to 77 um west or east of the
       maintenance pins and 87 um south. The input slack at SS fell from +58.2 ps to +20.2 ps at placement and from
       +12.7 ps to +2.8 ps after the tree, where ``mnt_vmid[15]`` into walker 2's VMID fold is now the block's worst
       path. That path carries a 75 ps hold buffer on the pin's stem, which also feeds the central register through a
       short path. Its capture clock is 51 ps ahead of the input reference, 31 ps from its leaf and 19 ps from the 5%
       derate. In ``route3`` this class lost 13.4 ps between the tree and routing, so the routed slack is projected
       near -10 ps.
     - serious (projected)
     - Route the change before it is accepted. If it misses, the hold delay for the central register is put on that
       branch and not on the pin's stem, and the copies go on a leaf at or after the mean arrival. Loading the walkers'
       folds in every cycle, as the banks do, removes the enable mux. It is proven equivalent at the ports and gave
       +52.9 ps at placement, but only +7.0 ps after the tree, where repair stops near its margin.
     - trial placement and tree; routed timing not run
   * - T2
     - Far-quarter wire. From the north middle to the far end of a walker's quarter is about 210 um across and 50 um
       down. With the kit's placement wire figures (32.3 ohm and 0.173 fF a micron) that is 8.4 kohm and 45 fF. In
       three buffered segments it costs about 170 to 185 ps at SS, against about 66 ps for the 100 um from the fold
       to walker 3's copy in the trial. A copy placed beside the walker's pins at the block's end would therefore miss
       the 491 ps by 80 to 100 ps. The flow holds the copies nowhere, and only the replay side's slack keeps the placer
       near the centre.
     - minor
     - Keep the copies within about 100 um of the maintenance fold, with a placement region between the maintenance
       pins and the slots if a later placement moves them.
     - trial placement (positions); estimate
   * - T3
     - Replay budget in the specification. The table expects a 60 ps fan-out and about 450 ps in all. The trial
       placement spends 146 ps in two buffers for the fan-out to 32 slots and 561.5 ps in all (+49.2 ps, and +44.8 ps
       after the tree). Before the change the figures were +2.5 ps and +11.3 ps.
     - minor
     - The specification's table takes the placed figures once the change is routed. The margin is real but a third
       of the estimate.
     - trial placement and tree
   * - T4
     - Bank key into the macros' write data, the path that failed ``route3`` at -30.0 ps. From the bank copies it has
       +267.7 ps at placement and +146.3 ps after the tree, against +129.2 ps and +13.8 ps from the central key before.
       The worst write-data path now starts at the macro's read data (+43.7 ps, +42.6 ps after the tree). No fault.
     - none
     - None needed.
     - trial placement and tree

The slack figures at SS, read with the same script on each database (placement with ideal clocks, the tree with
propagated clocks, both on wires estimated from placement):

================================================  ==================  ==================  ==================
path group                                        frozen RTL          changed RTL         folds loaded in
                                                  (``next1``)         (trial)             every cycle (trial)
================================================  ==================  ==================  ==================
maintenance inputs, placed / tree                 +58.2 / +12.7       +20.2 / +2.8        +52.9 / +7.0
replay outputs, placed / tree                     +2.5 / +11.3        +49.2 / +44.8       +58.4 / +56.6
invalidation key into write data, placed / tree   +129.2 / +13.8      +267.7 / +146.3     +306.0 / +180.0
block, tree                                       +11.3               +2.8                +7.0
================================================  ==================  ==================  ==================

Neither change needs an RTL fix for function, and the bench needs no new case to cover them. The open item is T1:
the changed RTL has not been routed, so whether the maintenance inputs meet their 491 ps after routing is not known.

Review of the bank hash and replacement (release 1.1)
-----------------------------------------------------

Release 1.1 changes three things in the banks. The level-2 row group takes a spread of the six low 2 MB index bits
times the region bits, computed by one module for the four ports and the fill pipeline. Each bank row has a
replacement bit in flops, set by hits. A sweep clears only the valid bit of a way that it removes. We read the
specification (Bank hash, Fills, Replacement, Invalidation, Macro enables, Budgets, Floorplan), the interface note and
the change to the RTL, the reference model and the bench, and worked each case below through the RTL. We ran the
following, none of it committed:

- A check of the hash with Icarus on 200,000 random VAs at levels 1 to 3. The port's and the fill pipeline's wiring of
  ``pwc_bank_hash``, the reference model's function and the bench's function agree on every one, and the bench's
  ``va_in_bank`` inverts the hash on all of them. In each of 2,000 random 1 GB regions the 512 level-2 regions take 512
  different rows. Over 20,000 random pairs of hot-set bases, two sets share 8 rows in 89.5% of pairs, none in 4.9%, 16
  in 5.5% and 32 in 0.1%, as the specification says.
- Bank simulations with Icarus of ``pwc_bank``, its SRAM wrapper and the bench's macro model, for release 1.0's bank,
  release 1.1's and a copy with the fix of H1: a sweep and then one upset in the macro, and a hit that meets a fill's
  merge in one row.
- OpenSTA at SS on the routed database of ``release2`` with propagated clocks and its parasitics, and on the
  synthesized netlists of release 1.0 and of the chosen RTL (ideal clocks, no wires).
- The outline rule of the floorplan script on both synthesized netlists, and ``flow/xcheck.tcl`` on the chosen RTL's.

We did not run the bench, mutants, coverage or any layout step.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case worked, or failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - One upset brings back an entry that a sweep removed. The sweep writes a removed way back with its valid bit
       cleared and its parity bit as read, so the stored way has odd parity, and one upset of that valid bit makes it
       valid with even parity again. On the bank: a level-2 entry (``VA[47:21]`` 0x5a5a5a5, ASID 0x0123, VMID 0x0456,
       pointer 0x987654321) filled into row 5, an invalidation by VMID 0x0456, then bit 0 of that way flipped in the
       macro. The next lookup of that VA, ASID and VMID hits with the removed pointer and no parity error. Release
       1.0's bank, which zeroed the way, reads a miss there. At the ports a level-2 lookup after ``mnt_done`` would
       return ``rsp_hit`` 1 with the removed pointer. The interface's entry format (even parity over every stored
       entry) no longer holds for removed ways either.
     - serious
     - Fixed in ``c29a886``. A way removed by a match with good parity also has its parity bit inverted, so it keeps
       even parity and one upset of its valid bit reads as a parity error and a miss. A way removed for bad parity
       keeps its parity bit, since clearing its valid bit already makes its parity even. Inverting the parity bit of
       every removed way, as first proposed here, would leave such a way with odd parity, and one more upset of its
       valid bit would then hit with the corrupted entry: a copy of the RTL with that proposal fails the bench's
       second round that way in every bank. The decision reaches the valid and parity bits, whose paths take 808 and
       840 ps in the synthesized netlist against 840 ps for the valid bits of release 1.0 (run ``hash3``).
     - ``test=inval``: in a row of every bank the bench inverts, through the macro model, the valid bit of a way
       removed by a by-ASID match, and in a second round of a way removed for bad parity after an upset of a pointer
       bit, and checks the misses, the other way's hits and ``PARITY_ERRORS`` (8 and 16). On the bank before the fix
       the first round hits with the removed pointer in all eight banks and ``PARITY_ERRORS`` reads 0 (run
       ``hash3``); gate simulation of the synthesized netlist in run ``hash3``
   * - H2
     - Chip enable of the sweep write. The removal decision still drives the macro's chip and write enables through
       the store decision. On the ``release2`` layout bank 0's chip enable from its own read data had 11.1 ps at SS,
       less than the 20 ps we would keep on a path into a macro whose timing view is typical only. In the synthesized
       netlists that path is 25 to 30 ps longer after the change (878.2 ps against 903.5 and 907.7 ps: parity tree,
       OA211, OR3, NAND3, OR4 and the wrapper's AOI221 and NOR2), so -14 to -19 ps is projected for bank 0 once
       routed. The specification names the path as the tightest of its kind with 11.1 ps and leaves out the
       synthesized change.
     - serious (projected)
     - Done in ``a539798`` as proposed. ``ce`` and ``we`` come from the bank's registered sweep write cycle, and a
       sweep writes back every row that it reads, so no path leads from the read data to the enables in the
       synthesized netlist (907.7 ps before). Their worst paths now start at the port heads, through the scheduler's
       grant, and at the BIST select, 53 to 81 ps shorter in synthesis than in release 1.0; on the ``release2``
       layout the worst of those paths had 55.4 ps (bank 0), so about 108 ps is expected (run ``hash3``). An
       invalidation enables every bank 128 times, the specification's Macro enables table says so, and the
       invalidation still takes 129 cycles.
     - ``test=fills`` counts 128 enables in every bank for a sweep that matches nothing and for one that clears four
       rows, and fails on the bank before the change (64, and 64 to 66); timing of every macro path at SS in the
       release 1.1 layout run (not run)
   * - H3
     - Outline at 53%. The floorplan script's rule (synthesized cells times 1.15 plus the macros, over 0.53, 4:1 on
       the row grid) gives 9,218 um2 of cells and a die of 424.44 x 109.35 um (46,413 um2) for release 1.0, as built,
       and 9,661 um2 and a die of 428.76 x 110.43 um (47,348 um2) for release 1.1, 848 um2 above the largest die that
       the limits allow (46,500 um2). The next 4:1 outline on the row grid above release 1.0's is already outside it.
       Release 1.0's die kept, with the cells growing by 1.163 to the routed layout as in ``release2``, holds about
       54.5%, over the floorplan check's 54% and 1.5 points past 53%. The specification gives the 75,188 cells and the
       443 um2 but not this, and the pending row of the cell count still gives 72,026.
     - serious
     - Keep the die that 53% gives, list ``die_area_um2`` as pending with this derivation, give the outline in the
       specification (Floorplan), and bring the cell count row to 75,188. Staying inside the window at 54% would need
       about 180 um2 of the 443 um2 back; the banks account for 415 um2 of it.
     - the floorplan check and sign-off's ``die_area_um2`` goal in the release 1.1 layout run (not run); the
       outline rule on both netlists in this review
   * - H4
     - Cycle 1 at the full length. The specification says that the cycle-1 path does not change. On the
       ``release2`` layout the port heads reach bank 0's and bank 5's address pins with 22.6 and 22.3 ps at SS,
       the block's tightest cycle-1 paths. In the synthesized netlists the path into bank 0's address is 9.0 ps
       longer (637.3 against 646.3 ps), since the bank's lookup nets gain loads (the row register for the
       replacement update among them), so about 13 ps would remain, less than the 20 ps we would keep on a macro
       path.
     - minor (projected)
     - The specification gives the figure in place of "does not change". If the layout run finds these paths under
       20 ps, the scheduler registers each bank's granted row and the bank takes its replacement row from there a
       cycle later, so the cycle-1 nets keep release 1.0's loads.
     - none yet: release 1.1 layout run
   * - H5
     - Hash ahead of the queue. The spread adds an AND and three XOR levels: the walker VA inputs reach the head
       registers 846.1 ps after the edge in the synthesized netlist against 716.9 ps, worst from
       ``wlk0_req_va[23]`` into ``head_row[3]``. ``release2`` had 188.0 ps on the worst such path at SS with
       propagated clocks, behind hold buffers on the inputs, so about 59 ps remains inside the 611 ps, as
       the specification says. No fault.
     - none
     - An estimate until placed.
     - OpenSTA on both netlists and on ``release2`` in this review; release 1.1 layout run
   * - H6
     - Lookup, fill, sweep and invalidation by VA on bank and row. The ports and the fill pipeline use the same
       module. A port maps level 3 to level 2 through ``req_level[1]``, the fill pipeline drops level 3 before its
       hash is used, and level 0 needs no bank in either. The scheduler, the bank's address and its replacement row
       only carry the row. The sweep counts through all 64 rows of every bank, the upper array and the walk slots'
       folds do not use the hash, and the hint index depends on VMID and ASID alone. The reference model's set index
       and the bench's placement agree with the RTL on every VA tried. No fault.
     - none
     - None needed.
     - ``test=fills``, ``test=random`` (run ``hash1`` caught a mutant of a spread term with seed 2); the hash check
       of this review
   * - H7
     - Invalidation by VA finds every entry under the new hash. The hash takes only VA bits at the level's granule,
       never the ASID, VMID or shared flag, so a private and a shared entry of one region, or two ASIDs of one region,
       share a row. The sweep reads every row of every bank in any case. By VA compares ``VA[47:30]`` at level 1 and
       ``VA[47:21]`` at level 2 with the VMID, shared or not; by ASID keeps shared ways; by VMID and all remove them.
       The sweep's new write data does not touch the compare. No fault.
     - none
     - None needed.
     - ``test=inval`` (every way of every bank, every row, shared entries kept by ASID)
   * - H8
     - Replacement state through a sweep, an init, BIST, each reset alone and a merge. A sweep writes rows but
       never loads the bits, and the way it removes is free and taken first. The init after a core reset writes each
       row with ``sweep_init``, which loads that row's bit with 0 in the same cycle; a reset during the init restarts
       it, and an init that BIST overlaps is followed by another. BIST drains the lookups first, so no hit loads a bit
       while it runs, and its end, also after an abort or a TAP reset (which lets it finish), starts the init. An AHB
       or TAP reset alone does not reach the core. A waiting fill reads the row after the first one's write and
       merges with the bit as it stands, so two fills without a hit take the same way. No fault.
     - none
     - None needed. The reference model does not model replacement, so random runs cannot catch a fault here; the
       directed cases and run ``hash1``'s three hand-built faults do.
     - ``test=fills`` (replacement in every bank, merge into a written row), ``test=resets`` (core reset, AHB and
       TAP resets), ``test=mbist`` (row after BIST)
   * - H9
     - A hit and a fill meet in one row. A hit loads the bit at the end of its result cycle, and a fill's merge reads
       it in its merge cycle with no bypass. With way 0 hit last, a lookup of way 1's entry that reads the row in
       cycle L and a fill of a new key that reads it in L+1 merge in L+2 with the old bit. The fill replaces way 1,
       the entry hit in that cycle, and the bit then names way 1, which holds the new entry, so the next fill without
       a hit replaces way 0. The interface allows it, since hits delivered after a fill's acceptance may or may not
       count, and every hit delivered up to a+5 does count (the merge comes at a+4 at the earliest). At the macro the
       lookup takes the cycle and the fill waits. No fault.
     - none
     - None needed; it costs only a replacement choice.
     - bank simulation of this review; no bench case
   * - H10
     - Unknown replacement bits. The bits have no reset and are read only in a fill's merge cycle. No fill reaches a
       bank before the init has loaded every bit, since the ports open after it, and an unknown result row or way
       cannot load a bit, because the load is gated by the reset result valid. No fault.
     - none
     - None needed.
     - ``flow/xcheck.tcl`` on the chosen RTL's synthesized netlist in this review (19 of 19 control outputs known);
       gate simulation from random and all-ones starts in run ``hash1``
   * - H11
     - Scan and MBIST with the new flops. The synthesized netlist has 608 more flops (11,299 against 10,691), about
       941 a chain against 891, under the 1,024 that the scan capture check reads and in ``core_clk`` alone, so no new
       lockup. After scan patterns the bits hold pattern values, as every unreset register does, and the core reset
       that ends a test runs the init. BIST neither reads nor writes them, and the scan capture check loads the fill
       unit's way choice directly, so its cases do not depend on them. No fault.
     - none
     - None needed.
     - ``final_scan`` and ``scan_capture`` in the release 1.1 layout run (not run)
   * - H12
     - Specification and interface against the RTL. The hash table, the replacement rule (the key's way, else a free
       way with way 0 first, else the way that the bit does not name), the update cycle, way 0 for a double hit, way 1
       after the init and the sweep leaving the bit match the RTL, apart from H1's parity and H2's enables. After a
       sweep a miss can now carry a removed entry's pointer on ``wlkW_rsp_ptr``, since a bank returns way 1's pointer
       on a miss and a removed way is no longer zero. The interface gives the field no meaning while ``rsp_hit`` is
       0, so no port rule changes.
     - none
     - None needed.
     - reading only

H1 is a fault of the RTL, and its fix is small. H2 and H3 decide whether release 1.1 can meet the aims set for it:
the enable path is projected under zero after routing, and the die that 53% needs lies outside the window of the
limits. H4 and H5 are estimates from synthesized netlists and the release 1.0 layout until release 1.1 is placed.

H1 and H2 are now closed in the RTL (``c29a886`` and ``a539798``, run ``hash3``). The change for H2 added 125 um2 to
the synthesized area, which H3's derivation does not yet include, and it shortened the synthesized cycle-1 path into
bank 0's address from 646.3 to 615.3 ps, which bears on H4. H3 and H4 stay open until the release 1.1 layout run.

For H4, the first flow run of release 1.1 to the global route (``l11``) had six bank address inputs under 20 ps, the
worst at 10.1 ps. The cycle-1 path now starts at registers on both sides of the scheduler, a one-hot request per
bank in each port head and a registered reservation in each bank, and the row select takes the priority pick before
the bank's availability (``runs/cycle1.rst``). On global routes the worst macro input then has 34.8 ps (run ``l14``).
Four proofs show each new register or select equal to the logic it replaces, and the bench's logs are unchanged. H4
stays open until the release 1.1 layout is signed off.
