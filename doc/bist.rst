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

The instruction register is 4 bits wide and holds IDCODE after a TAP reset. Every code that is not listed selects
BYPASS.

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
0      start    a run begins when the level rises, unless abort is set
1      abort    stops a run and keeps new runs from starting while set
=====  =======  ====================================================================

Both levels are cleared by ``trst_n`` and in Test-Logic-Reset. A start level that stays high starts one run only, so
start must be written low before the next run.

MBIST_STATUS

=======  ==========  ====================================================================
bits     name        meaning
=======  ==========  ====================================================================
8:0      fail        one bit per macro, bit b for bank b (0 to 7), bit 8 for the hint macro
9        pass_all    the run completed and no macro failed
10       done        a result is held
11       running     a run is in progress
27:12    cycles      core cycles of the run, counted while the BIST mux is selected
=======  ==========  ====================================================================

The TAP copies fail, pass_all and cycles from the controller when it sees done rise, and holds them until the next
run ends. These fields mean nothing while done reads 0.

Sequence
--------

1. Reset the TAP with ``trst_n`` low, or with five TCK cycles of TMS high. TCK need not run during ``trst_n``.
2. Optionally shift IDCODE and check 0x0B5C1001.
3. Load MBIST_CTRL and shift 00, then 01. The run starts when the start level reaches the core.
4. Load MBIST_STATUS and shift it until done reads 1. About 300 TCK cycles at 50 MHz cover a run.
5. Read pass_all and the fail bits. A fail bit that is set names the failing macro.
6. Shift 00 into MBIST_CTRL before the next run.

A good part reads MBIST_STATUS as 0x1403600 (cycles 5,123, done 1, pass_all 1, no fail bit).

Duration
--------

=============================================  ================
step                                           core cycles
=============================================  ================
start level synchronized and detected          2 to 3
clear of the fail bits                         1
March C-, two backgrounds of 2,560 operations  5,120
compare of the last read, result taken         2
=============================================  ================

The BIST mux is selected for 5,123 core cycles, which is the cycles field, about 6.0 us at 850 MHz and within the
specification's limit of 10,000 core cycles. Done reaches the TAP 2 to 3 TCK cycles later.

Effect on the block
-------------------

* While a run is in progress every functional ready is low, and STATUS bit 2 reads 1 over AHB-Lite.
* Accesses to hint words wait until the run and the clear that follows it are over. The status, parity and ID
  registers answer during a run.
* A run leaves the macros' contents undefined. Its end, an abort included, starts the init sweep, which writes zero to
  every bank row and hint word (256 cycles) before the ports are ready again.

Abort and resets
----------------

* Shifting 10 into MBIST_CTRL stops a run. No operation is issued from the third core cycle after the abort level
  changes, and the result is held three cycles later. Done then reads 1 with pass_all 0, and the fail bits and
  cycles show how far the run came.
* A core reset stops a run, the BIST mux is released and done stays 0 until the next run. The core reset also runs the
  init sweep.
* ``trst_n`` does not stop a run. The TAP takes the result when done reaches it after the reset.
