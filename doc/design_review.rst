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
