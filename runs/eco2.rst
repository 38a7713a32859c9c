ECO run eco2
============

The ECO stage was rebuilt on a copy of the routed database of ``route3`` (RTL before the last two changes), at 6
threads, after ``eco1`` had lost its routing. The repair rounds ran to the end. The detailed route of the changed nets
did not: on this block the router needs about as much memory as the route stage, and the run had 14 GB.

Why eco1 started over
---------------------

``eco1`` ran in one session: extraction, repair, incremental global route and detailed route. The router read 76,553
routed nets and still found violations everywhere::

    Completing 30% with 1260594 violations.
    Completing 60% with 2002174 violations.
    elapsed time = 00:11:18, memory = 36266.57 (MB).

The cause is the extraction in the same session. ``extract_parasitics`` rewrites every wire of the block in its own
order. On ``route.odb`` the wires went from 4,189,923 shapes to 784,180, and the 139,696 patch rectangles that the
router had written were gone from the DEF afterwards. The router's own checker found 17 markers in a 20 x 20 um box
(190 to 210 um, 40 to 60 um) as routed and 39,720 in the same box after extraction, 10,000 each of them shorts,
rect-only and minimum area.

We reproduced it on the platform's gcd example, routed with the platform's flow, with 23 hold buffers as the edit:

=====================================================  ==================================================
detailed route after the edit                          violations by pass
=====================================================  ==================================================
same session, no extraction                            57, 10, 11, 0
extraction earlier in the same session                 3,885 after the first pass, then DRT-0206 (stop)
extraction, edit and ``write_db``, route in a new one  57, 10, 11, 0
=====================================================  ==================================================

The 478 nets without a wire in ``eco1`` are no fault. ``repair_timing`` removes the wires of every net that it changes:
routed nets went from 76,553 to 76,135 after the setup repair and to 76,103 after 34 hold buffers, so the script's
own removal found nothing left to remove.

What the tools keep
-------------------

- The guides are in the database after ``read_db``: 76,553 nets have them, and the router read 792,049.
- ``global_route -start_incremental`` starts from those guides without a global route of its own, and
  ``-end_incremental`` gives new guides to the changed nets only. All 618 nets that the two rounds left without wires
  had new guides.
- The router keeps no state in the database beyond wires, guides and access points. Every ``detailed_route`` does pin
  access again for all 426 unique instances (3.5 minutes at 6 threads) and track assignment on all guides (31 s). It
  reads the nets with wires as routed and, in its first three passes, routes only the nets without wires. Those three
  passes still visit every clip of the block.
- ``-no_pin_access`` cannot be used once cells are added: the router stopped in 6 s on an assertion in its guide
  processing, since the new cells have no access points.
- A plain ``detailed_route`` after ``global_route -end_incremental`` is the right call. The other nets' guides stay as
  they were.

The stage
---------

``make eco`` now runs these sessions, and ``make finish`` reads ``eco.odb``:

#. ``flow/extract.tcl`` extracts ``route.odb`` into ``route.spef`` and writes no database (42 s, 0.5 GB).
#. ``flow/eco.tcl`` in func, at SS and FF with ``read_spef -corner`` for each: ``remove_fillers``,
   ``global_route -start_incremental``, ``repair_design``, a split of the loads of any net that the extraction still
   shows over the slew limit, setup repair, hold repair, setup repair, legalization with every unchanged cell locked,
   removal of the wires on new, resized and moved cells, ``global_route -end_incremental``.
#. The same in shift, on the result.
#. ``flow/eco_route.tcl``: one ``detailed_route`` in a session without timing data, then fill and ``global_connect``.
   It reports the nets routed again and the router's violations by pass, and on DRT-1231 it removes that net's wires
   and routes again.
#. ``flow/extract.tcl`` on ``eco.odb``, and the timing reports of every mode at SS and FF on that SPEF, one corner a
   session.

Both rounds took 8.5 minutes with the extraction, at 3.5 GB. ``repair_design`` found only 5 nets over the slew limit,
because it judges nets on estimated wires, and left 52 of the 70 violating pins, all on two nets. The split rule put
buffers on them (``net9070``, 104 loads in four groups, and ``net8486``, 70 loads in three groups).

=====================  ==================================  ================================
round                  edit                                nets
=====================  ==================================  ================================
func                   3 + 7 buffers for slew, 140 cells   523 nets on changed cells, 539
                       resized (134 of them to a faster    to route, 180 cells legalized
                       flavour), 34 hold buffers           (at most 25.5 um)
shift                  42 hold buffers                     79 more to route, 42 cells
                                                           legalized (at most 27.1 um)
=====================  ==================================  ================================

Slack in ps, one mode and corner a session on ``route.spef`` as ``flow/report.tcl`` reads it, without the 5% derates
of sign-off. After the rounds the changed nets have no wires yet. New nets are timed without wire parasitics, and a
split net keeps its old parasitics, so the right-hand figures are estimates:

=====  ======  ======================  ======================  ==============================
mode   corner  setup before / after    hold before / after     slew violations before / after
=====  ======  ======================  ======================  ==============================
func   SS      -30.0 / +10.0           -4.5 / +23.3            34 / 0
func   FF      +202.0 / +202.0         -2.4 / +10.3            66 / 0
shift  SS      +472.1 / +472.1         -10.8 / +11.7           34 / 0
shift  FF      +592.0 / +592.0         -9.2 / +10.3            66 / 0
mbist  SS      -30.0 / +10.0           -4.5 / +23.3            34 / 0
mbist  FF      +202.0 / +202.0         -2.4 / +10.3            66 / 0
=====  ======  ======================  ======================  ==============================

The func figures in the table were read after the shift round. The round itself, with SS and FF in one session, read
+5.4 ps of setup where a session of SS alone read +0.1 ps, so the ECO now repairs setup to a 10 ps margin of its own.

``flow/eco_route.tcl`` ran to the end on the gcd example (the hold-buffer edit above): 130 nets routed again,
violations by pass 57, 10, 11 and 0, in 50 s. The 334 nets that no edit touched kept wires of the same encoded
length, and the router's checker found one marker on the result.

What failed or went unchecked
-----------------------------

- The detailed route on this block was stopped each time near 14 GB, in its first pass. The router keeps the checker
  of every clip until a quarter of the block is done, so memory grows with the share of the pass done, whatever the
  thread count:

  ==========================================  ==========================================================
  run                                         first pass
  ==========================================  ==========================================================
  6 threads, in the repair session            14.8 GB before 10%, 2.5 minutes in
  2 threads, own session                      11.2 GB at 10% (4 minutes), 14.7 GB 2 minutes later
  6 threads, a copy cut to 55% of the cells   8.6 GB at 10%, then DRT-1231
  ==========================================  ==========================================================

  At that rate the first quarter alone takes about 25 GB, near the 29.6 GB of ``route3``'s first pass, so the ECO's
  route needs the memory of the route stage. At 2 threads the first tenth of a pass took 4 minutes, and the first
  three passes cover the whole block, so the route may take most of an hour. Neither figure was measured to the end.
- ``eco.odb``, its extraction and the stage's timing reports were not made, and the slack after the ECO is an estimate.
- On the cut copy the router stopped on a net that no round had touched::

      [ERROR DRT-1231] Pin u_fill.q1_data\[3\]_reg/SE does not have access point

  ``net12297`` still had its wires and an access point in the database. The restart in ``flow/eco_route.tcl`` was
  tried only on that log line, never on a route.
- The split rule's effect on the extracted slews is unchecked.
- The router's checker finds 17 markers in the box above on ``route.odb``, where the route stage's router reported
  none. We did not look into them.
