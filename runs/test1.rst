test1: MBIST with defective macros, the BIST note, scan capture
================================================================

The run checked three things that no earlier run showed: that MBIST reports a failing macro, and only that one,
that the sequence of the BIST note works as written, and that a scan capture goes through the bank logic. The RTL is
the frozen RTL. The gate-level parts ran on the routed netlist of ``route3`` (an earlier layout, of the RTL before its
last two changes, which touch neither the banks, the TAP nor the MBIST controller) and its chain list.

Commands::

    signoff run signoff/pwc.toml -j 3 --only lock,design,bench --out build/signoff/bench
    make bist_defects THREADS=3 CHECKS_NETLIST=<route3>/final.v
    make scan_capture CHECKS_NETLIST=<route3>/final.v CHECKS_CHAINS=<route3>/reports/scan_chains.tsv

Macro defects in the bench
--------------------------

The macro models take a stuck bit, an address fault or a coupling of neighbouring words on a plusarg (Verification,
Macro defects). The new run ``test=bist_defects`` runs BIST 27 times by the steps of the BIST note, with each
kind in each macro in turn.

The first build failed every run. Each macro model counted BIST runs at every write of all ones to word 0, and March
C- makes two such writes a run, in its second and its fourth element. The defect moved to the next macro in the middle
of each run, so every run failed two macros::

    BIST run 2, stuck defect, fail bits 000000011: MBIST_STATUS 1403403, 5123 core cycles
    error: cycle 13123: BIST run 2 with a stuck defect: MBIST_STATUS 1403403, 1403402 expected

Run 1 read 0000000, since the task sent step 3 of the note from Test-Logic-Reset and left out step 2. The models now
count the write only while word 1 is not all ones, which is true only in the second element, and the task sends
step 2 first. Then::

    BIST run 4, stuck defect, fail bits 000001000: MBIST_STATUS 1403408, 5123 core cycles
    BIST run 18, address defect, fail bits 100000000: MBIST_STATUS 1403500, 5123 core cycles
    BIST run 23, coupling defect, fail bits 000010000: MBIST_STATUS 1403410, 5123 core cycles
    BIST runs with the status expected: 27 of 27

=======================  ========================  ========================
defect                   first build               after the fix
=======================  ========================  ========================
stuck, macros 0 to 8     0 of 9 runs exact         9 of 9
address, macros 0 to 8   0 of 9                    9 of 9
coupling, macros 0 to 8  0 of 9                    9 of 9
=======================  ========================  ========================

Every run failed exactly its macro, every other fail bit stayed 0, and every run took 5,123 core cycles, within the
limit of 10,000. The run takes 204 us of simulated time and 1.9 s.

The BIST note
-------------

We measured the wait of step 6 on the bench before writing it into the note. With 290 TCK cycles in Run-Test/Idle the
status still read ``0000800`` (running), with 292 it read the result. Counting the 10 cycles of step 5 and the 3 of
step 7 up to the capture, the result arrives 304 or 305 TCK cycles after the start level rises. The note waits 310
cycles, so step 7 captures 323 cycles after that edge, with 18 cycles to spare. The new run ``test=bist_note`` follows
the note's strings and counts::

    note, first run: MBIST_STATUS 1403600
    note, second run with a coupling defect: MBIST_STATUS 1403500
    note, TAP reset in a run: MBIST_STATUS 1403500 at its end
    note, core reset in a run: MBIST_STATUS 1403100
    note, AHB reset in a run: MBIST_STATUS 1403500

Right after the TAP reset the status read 0x0000800, as the note says. After the core reset running and done read 0,
and the fields still held the previous run's result. Sign-off's bench then passed with both new runs, and coverage and
mutants with all twelve (``signoff run signoff/pwc.toml -j 3 --only coverage,mutants``)::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        17 of 17 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 340 s

Lines and branches were 99.8% covered (99.3% at ``bench2``, on an earlier bench), and the benches caught 29 of 30
mutants and 18 of 20 in control logic. The three survivors are the fill arbitration mutants that ``bench.rst``
explains.

Gate level, through the TAP
---------------------------

``make bist_defects`` ran the nine default cases, one kind in each macro, on the ``route3`` netlist with the kit's
cell models in Icarus, three at a time, 9 minutes in all (3.6 minutes a BIST run)::

    PASS stuck defect in macro 0, 1 runs, fail bit 0 expected: 2 of 2 checks passed, 0 failed, 0 lines not understood
    PASS address defect in macro 4, 1 runs, fail bit 4 expected: 2 of 2 checks passed, 0 failed, 0 lines not understood
    PASS coupling defect in macro u_hint, 1 runs, fail bit 8 expected: 2 of 2 checks passed, 0 failed, 0 lines not understood
    BIST DEFECT CHECK PASSED

==========  ========  ===========  ==========
macro       defect    status       result
==========  ========  ===========  ==========
bank 0      stuck     0x1403401    pass
bank 1      address   0x1403402    pass
bank 2      coupling  0x1403404    pass
bank 3      stuck     0x1403408    pass
bank 4      address   0x1403410    pass
bank 5      coupling  0x1403420    pass
bank 6      stuck     0x1403440    pass
bank 7      address   0x1403480    pass
hint        coupling  0x1403500    pass
==========  ========  ===========  ==========

On a bad input, a coupling in bank 3 with bank 4 expected (``BIST_DEFECT_CASES=coupling:3:4:1``), it failed::

    FAIL run 1 MBIST_STATUS 1403408, 1403410 expected
    BIST DEFECT CHECK FAILED: 1

Scan capture
------------

``make scan_capture`` loaded, captured and unloaded the ``route3`` netlist through its twelve chains of 820 and 821
flops (Verification, Scan tests), 5 loads of 821 shift cycles, 23 minutes on one thread in Icarus. The unloaded
idle state after the resets matched the 58 register values that the RTL fixes there, so the chain list's order and
inversions read as written. Then every register of the write, read and response captures held what the script
computed from the entry format and the hit rule, 103 registers and 278 bits in all::

    PASS read     u_bank3.result_hit           1 (expected 1)
    PASS read     u_bank3.result_ptr           aaaa55555 (expected aaaa55555)
    PASS read     u_bank4.parity_error         1 (expected 1)
    PASS response u_port1.c4_bank_shared       1 (expected 1)
    PASS response u_hint.parity_pulses         10 (expected 10)
    SCAN CAPTURE PASSED

==========  ====  ====  ===================================================  =========  =========
bank        port  row   case                                                 result     response
==========  ====  ====  ===================================================  =========  =========
0           0     13    way 0 hits                                           pass       pass
3           1     42    shared level-1 entry in way 1 hits                   pass       pass
4           2     63    bad parity in way 0: miss and parity error           pass       pass
7           3     0     lowest tag bit and level differ: miss                pass       pass
==========  ====  ====  ===================================================  =========  =========

On a copy of the netlist with bank 3's macro write enable tied low, neither the init nor the capture wrote that macro,
its row read as unknown, and the check failed on bank 3 alone::

    FAIL read     u_bank3.result_hit           unknown (expected 1)
    FAIL response u_port1.c4_bank_hit          unknown (expected 1)
    FAIL response u_hint.parity_pulses         unknown (expected 10)
    SCAN CAPTURE FAILED: 10

The idle state holds 6,138 unknown flops, data registers that nothing has loaded since the simulation began (the walk
slots' keys, the upper array's entries, the banks' fill registers), which the loads set to 0.

What was not run or checked
---------------------------

- The 27 defect cases ran at gate level only as the nine of the table; the others ran on the RTL alone. Sign-off's
  gate simulation, which would run ``test=bist_defects`` on the synthesized and the final netlist, was not run.
- The gate-level tests ran on the netlist of ``route3``, not on a layout of the frozen RTL, which is not routed yet.
- The bench now has twelve runs, the most that sign-off takes, so a new test must go into an existing run.
- No ATPG tool is installed: stuck-at coverage is not measured, and the capture test covers the bank path only.
- ``bist_defects`` and ``scan_capture`` are not part of ``make signoff``.
