Methone-PWC BIST through the TAP
================================

The block tests its nine SRAM macros with March C-, all at once and at the core clock. They are the eight
64x256 bank macros and the 256x32 hint macro. The controller runs in ``core_clk`` and is started, stopped and read
from the IEEE 1149.1 TAP in ``tck``. A run reports one pass/fail bit for each macro, a pass bit for the whole run and
the number of core cycles it took.

Algorithm
---------

We run March C- twice, first with a solid background and then with a checkerboard:

* up (w0)
* up (r0, w1)
* up (r1, w0)
* down (r0, w1)
* down (r1, w0)
* up (r0)

Every element covers addresses 0 to 255 in its own direction, with one read or write per core cycle for all
macros together. The 64-row bank macros take part only at addresses 0 to 63 of each element, so they see the same
March order on their own rows. In the checkerboard pass, data bit i at address a is the element's value inverted where
i and a differ in their lowest bit. Each macro wrapper compares the word read with the expected word in the next cycle
and keeps a sticky fail bit.

TAP instructions
----------------

The instruction register is 4 bits wide, shifted LSB first, and captures 0001. It holds IDCODE after a TAP reset.
Every code that is not listed selects BYPASS.

======  ============  ==========  ====================================================
code    instruction   DR length   data register
======  ============  ==========  ====================================================
0x1     IDCODE        32          0x0B5C1001
0x8     MBIST_CTRL    2           start and abort levels, read back as written
0x9     MBIST_STATUS  28          result of the last run and the running flag
0xF     BYPASS        1           captures 0
======  ============  ==========  ====================================================

Data registers are shifted LSB first. TDO changes on the falling edge of TCK, so the tester samples it on the rising
edge. The instruction and MBIST_CTRL take their new value on the rising edge of TCK that leaves Update-IR or
Update-DR.

MBIST_CTRL

=====  =======  ====================================================================
bit    name     meaning
=====  =======  ====================================================================
0      start    a run begins when an update raises the level with abort 0
1      abort    stops a run and keeps new runs from starting while set
=====  =======  ====================================================================

Both levels are cleared by ``trst_n`` and in Test-Logic-Reset. A start level that stays high starts one run only, so
start must be written low before the next run. A start raised together with abort starts nothing, and neither does a
later update that clears abort with start still high (11, then 01). The TAP decides at the update whether a start
counts and sends the controller one run level, because start and abort reach the core through separate synchronizer
bits that may arrive a cycle apart.

MBIST_STATUS

=======  ==========  ====================================================================
bits     name        meaning
=======  ==========  ====================================================================
8:0      fail        one bit per macro, bit b for bank b (0 to 7), bit 8 for the hint macro
9        pass_all    the run completed and no macro failed
10       done        a result is held
11       running     a run is in progress; it falls up to two TCK cycles before done rises, so a
                     tester polls done
27:12    cycles      core cycles of the run, counted while the BIST mux is selected
=======  ==========  ====================================================================

The TAP copies fail, pass_all and cycles from the controller when it sees done rise, and holds them until the next
run ends. These fields mean nothing while done reads 0.

Status words
------------

A run started with the block idle keeps the BIST mux for 5,123 core cycles, so a finished run reads as follows.

==================================  ============  ===========================
result                              status        fields
==================================  ============  ===========================
every macro passes                  0x1403600     cycles 5,123, done, pass_all
bank b fails                        0x1403400     cycles 5,123, done, fail bit b
                                    + 2^b         (bank 3 reads 0x1403408)
hint macro fails                    0x1403500     cycles 5,123, done, fail bit 8
run in progress                     0x0000800     running, after a TAP reset
==================================  ============  ===========================

Every failing macro sets its own bit, and pass_all is 0 whenever a fail bit is set. A run started while lookups,
fills or a sweep are in flight waits for them before it takes the macros, and that wait is not counted.

Sequence
--------

The table gives the whole run from a TAP reset, one TCK cycle per character of TMS and TDI, first cycle on the left.
Both change on the falling edge of TCK. The block must be out of its own resets (``core_rst_n`` and the init that
follows it) and idle.

====  =======================================  =====  =====================================  =====================================
step  TAP states                               TCK    TMS                                    TDI
====  =======================================  =====  =====================================  =====================================
1     Test-Logic-Reset                         5      ``11111``, or ``trst_n`` low 10 ns     ``0``
                                                      with TMS high
2     Run-Test/Idle                            1      ``0``                                  ``0``
3     IR scan, MBIST_CTRL (0x8)                10     ``1100000110``                         ``0000000100``
4     DR scan, start 1 and abort 0             7      ``1000110``                            ``0001000``
5     IR scan, MBIST_STATUS (0x9)              10     ``1100000110``                         ``0000100100``
6     Run-Test/Idle                            310    ``0`` in every cycle                   ``0``
7     DR scan, 28 bits of MBIST_STATUS         33     ``100``, 27 times ``0``, ``110``       ``0``
8     IR scan, MBIST_CTRL (0x8)                10     ``1100000110``                         ``0000000100``
9     DR scan, start 0 and abort 0             7      ``1000110``                            ``0000000``
====  =======================================  =====  =====================================  =====================================

The start level rises at the last TCK edge of step 4. In step 7 the register is captured at the third rising edge, and
status bit i is on TDO for the rising edge of the scan's cycle 4 + i. Steps 2 to 7 take 371 TCK cycles from the end of
the TAP reset to the end of the status scan, and step 9 writes start low for the next run, 388 cycles in all. IDCODE can be
checked after step 2 with a DR scan of 37 cycles (TMS ``100``, 31 times ``0``, ``110``), before step 3.

If done reads 0 in step 7, because the core clock is slower or the block was busy, step 7 is repeated until done reads
1. The next run starts with step 3 and can leave out step 8, since the instruction is still MBIST_CTRL after step 9.

Run time
--------

At 850 MHz in ``core_clk`` and 50 MHz in ``tck`` with the block idle:

=============================================  ================  ===========
step                                           core cycles       time
=============================================  ================  ===========
run level synchronized and detected            2 to 3
readies low, wait for an idle block            4
clear of the fail bits                         1
March C-, two backgrounds of 2,560 operations  5,120             6.0 us
compare of the last read, result taken         2
done synchronized into ``tck``                 2 to 3 TCK
=============================================  ================  ===========

The BIST mux is selected for 5,123 core cycles, which is the cycles field, within the specification's limit of 10,000
core cycles. The result reaches MBIST_STATUS 305 TCK cycles (6.1 us) after the start level rises, and step 7 captures
it 323 cycles after that edge (10 of step 5, 310 of step 6, 3 of step 7), which leaves 18 cycles, about 6%, for a
slower core clock. The init after the run clears the banks and the hint store in a further 256 core cycles (0.3 us)
before the ports are ready again.

Effect on the block
-------------------

* A started run first waits, with every ready low, until traffic and any sweep have drained. STATUS bit 2 and the
  wait of hint accesses begin when it takes the macros. A hint access made before that is performed and then cleared
  by the init after the run. STATUS bit 0 falls when the run takes the macros and rises at the end of that init.
* While a run is in progress every functional ready is low, and STATUS bit 2 reads 1 over AHB-Lite.
* Accesses to hint words wait until the run and the clear that follows it are over. The status, parity and ID
  registers answer during a run.
* A run leaves the macros' contents undefined. Its end, an abort included, starts the init sweep, which writes zero to
  every bank row and hint word (256 cycles) before the ports are ready again.

Abort and resets
----------------

* Shifting 10 into MBIST_CTRL stops a run. No operation is issued from the third core cycle after the abort level
  changes, and the result is held three cycles later. Done then reads 1 with pass_all 0, and the fail bits and
  cycles show how far the run came. While a run waits for the block to drain, the controller reads abort only from
  the run's fourth cycle, since an abort level that the start's own update cleared may arrive up to two cycles late.

A reset of one clock domain does this to a running BIST:

=================  ==========================================================================================
reset              effect on a running BIST
=================  ==========================================================================================
``core_rst_n``     the run stops and the BIST mux is released. Running and done read 0, and the result fields
                   still hold the previous run's result, which means nothing while done is 0. The init sweep runs.
                   A start level left high starts nothing, so start is written 0 and then 1 for the next run.
``trst_n``         the run goes on to its end. The TAP clears start, abort and its copy of the result and
                   selects IDCODE, and holds the copy while it stays in Test-Logic-Reset. MBIST_STATUS reads
                   0x0000800 until done arrives and then the run's result, which steps 2, 5 and 7 read. With
                   no run in progress, MBIST_STATUS shows the last run's result again from the first scan after
                   the reset.
``ahb_rst_n``      no effect. The run ends with its normal result, and a hint access made after the reset waits
                   for the run and its init as any other.
=================  ==========================================================================================

A TAP reset by TMS alone clears start and abort and selects IDCODE, but keeps the copy of the result. In
Test-Logic-Reset the TAP still sees done fall, so a run whose start is followed at once by such a reset is copied
when it ends, whatever the ratio of the clocks, and MBIST_STATUS then reads that run's result.

Tests
-----

The bench follows this note in the run ``test=bist_note``: the sequence above after ``trst_n``, IDCODE, a run that
reads 0x1403600, a run with a coupling defect in the hint macro that reads 0x1403500, and a TAP reset, a core reset and
an AHB reset each 100 TCK cycles into a run, with the status words of the table above. The run ``test=bist_defects``
uses the same steps for 27 runs, each with a stuck bit, an address fault or a coupling in one macro, and every run reads
exactly that macro's status word. ``make bist_defects`` does the same through the TAP on the routed netlist. The
defects are those of the macro models, which the plusargs ``+sram_defect`` and ``+sram_defect_macro`` select
(Verification, Macro defects).
