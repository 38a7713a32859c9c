cdc1: the MBIST start and the TAP reset across the crossings
=============================================================

Two faults in the crossing between ``tck`` and ``core_clk`` could make MBIST_STATUS show a result that no run
produced. Neither shows in RTL simulation, where every bit of a crossing moves in one step.

- **A start written as 01 right after an abort could be lost.** Start and abort changed at one Update-DR but reached
  the controller through two synchronizer bits. The controller's trigger needed ``start_sync & ~start_seen &
  ~abort_sync`` in one cycle, and ``start_seen`` followed ``start_sync`` in every cycle. If the start bit arrived a
  cycle before the abort bit fell, the trigger was blocked in that cycle and the rise was masked for good. The status
  then kept the aborted run's word, done 1 and pass 0.
- **A release of trst_n near a tck edge could leave done set over a half-copied result.** ``done_seen`` and the
  result copy reset on ``trst_n`` and loaded on every ``tck`` edge. With done high at the core, each of these 27
  flops had a D input other than its reset value at the first edge after the release, so some could leave reset on
  that edge and others a cycle later. ``done_seen`` could come up 1 over a copy of zeros, and the copy never fired
  again until the next run ended.

Fix
---

- The TAP decides at the update whether a start counts. ``mbist_run`` rises when an update writes start 1 over start
  0 with abort 0, holds while start stays 1, and falls with start. The controller takes ``mbist_run`` and
  ``mbist_abort`` through its synchronizer and triggers on the rise of the run level alone. A start raised together
  with abort, or a later update that clears abort with start still high (11, then 01), starts nothing.
- The abort level that the start's own update cleared can still arrive after the run level. The controller so reads
  abort in its wait phase only from the wait's fourth cycle, with ``idle``, where it already read ``idle``. An abort
  during the march acts as before.
- ``done_seen`` and the result copy hold while the TAP is in Test-Logic-Reset. With ``tms`` high at the release the
  state stays there, so no register but the state changes at the first edge after it. On the first edge out of
  Test-Logic-Reset with done high the copy fires, so MBIST_STATUS shows the last run's result again.
- The sign-off configuration's crossings name ``u_tap.mbist_run_reg`` in place of ``mbist_start_reg``, and the
  ``trst_n`` entry now says which registers its reason covers.

Other crossings and asynchronous resets
---------------------------------------

We read every crossing and every register on an asynchronous reset for the same two patterns. The TAP's flops are the
only ones on an asynchronous reset, and ``tap_reset`` covers all of them but the state.

==========================================  ===================================================================
crossing                                    bits that cross apart, and the outcome
==========================================  ===================================================================
TAP to core, run and abort                  fixed here
core to TAP, running and done               running falls at the edge where done rises and can reach the TAP up
                                            to two ``tck`` cycles earlier, so a capture between them shows
                                            neither. The result is not lost, and the BIST note tells the tester
                                            to poll done.
core to TAP, result words                   held from the end of a run until the next start, and copied two or
                                            more ``tck`` edges after done arrives
core to AHB, reset flag and acknowledge     an acknowledge that a core reset overtakes gives OKAY or ERROR, as
                                            the interface note's phase table says. A write so answered ERROR was
                                            performed and is cleared by the init.
AHB to core, request and held words         one request bit, the words held while it is high
AHB to core after a core reset              one request bit. It must fall within the core's 15-cycle window,
                                            which needs ``ahb_clk`` at a third of ``core_clk`` or faster
                                            (specification, Clocks and crossings).
==========================================  ===================================================================

Proofs
------

``make formal`` runs four new proofs beside the four of release 1.1 (Verification, Proofs). ``mbist_start`` and
``mbist_wait`` take the controller with a synchronizer model whose first stage may keep the old value for up to two
more cycles, bit by bit. ``tap_start`` and ``tap_reset`` take the TAP from ``trst_n`` low with every input free. Each
proof runs again on a copy of the RTL with the old logic put back, and must fail there::

    formal mbist_start: PASS, and the faulty copy fails
    formal mbist_wait: PASS, and the faulty copy fails
    formal tap_start: PASS, and the faulty copy fails
    formal tap_reset: PASS, and the faulty copy fails

=================  ===============================================  =========================================
proof              the faulty copy                                  failing assertion
=================  ===============================================  =========================================
``mbist_start``    trigger blocked while ``abort_sync`` is high     no run within four cycles of a run level
                                                                    that rose with the controller idle
``mbist_wait``     the wait reads abort in every cycle              a run with no abort since its start
                                                                    leaves the wait for the drain
``tap_start``      a start counts whatever abort is                 the run level rises on an update of 11
``tap_reset``      the copy and ``done_seen`` load in               a register other than the state leaves
                   Test-Logic-Reset                                 its reset value, at step 3
=================  ===============================================  =========================================

The controller proofs use k-induction (depth 24) and the TAP proofs ``abc pdr``, since ``tck`` is a free clock there
and k-induction does not close. An earlier draft of the synchronizer model constrained its own registers at the first
step, and under ``abc pdr`` the ``mbist_wait`` copy then passed, although a bounded check failed it at step 5. The
model now leaves its registers free and the harness holds the core reset for five cycles instead, and the copy
fails.

Bench
-----

``signoff run --only lock,design,bench`` (run ``bench22``) passed 17 of 17 with the figures of ``hash3``: 3.202
lookups per cycle, worst draw 2.979, MBIST 5,123 cycles. The bench's run ``test=bist_note`` starts a run after a TAP
reset and after aborts, which both the old and the new RTL pass, since simulation moves both bits together.

Not checked
-----------

- The synchronizer model allows up to two cycles of difference between bits. It does not model a first stage that
  stays unresolved longer.
- The proofs assume TAP updates at least 8 core cycles apart (``tck`` at half the core frequency or slower) and
  ``tms`` high at the release of ``trst_n``. Neither is checked at the block's pins.
