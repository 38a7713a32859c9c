Synthesis runs
==============

synth1
------

The whole RTL at ``UPPER_ENTRIES`` = 16, synthesized by ``make synth`` (Yosys, ASAP7 LVT, RVT and SLVT at the SS
corner, ABC at a 1,176 ps target). The count by unit from ``build/pwc/reports/synth_cells.txt``::

    70528 2.14E+04 pwc
    14191 1.87E+03 $paramod\pwc_upper\UPPER_ENTRIES=s32'00000000000000000000000000010000
     3451  415.209 pwc_bank
      553  1569.36   pwc_sram_64x256
    12004 1.62E+03 pwc_walks
     1691   249.07 $paramod\pwc_port\PORT=s32'00000000000000000000000000000000

The total is 41% over the requirements' estimate of 50,000 cells. The upper array costs about 810 cells an entry, so
the smallest accepted size, 10 entries, comes nearest the estimate.

synth2
------

The same RTL at ``UPPER_ENTRIES`` = 10 gave 65,641 cells (upper array 9,310). This is still 31% over the estimate,
which was not met by any accepted size. The specification's planned size is corrected (Units and Sizes). The banks
(4,004 cells each with their wrappers) and the 128 walk slots (12,004) are the units that the plan undercounted.

Not checked in these runs: timing (ABC's own estimate was not read) and the SLVT share, which the placement runs report.
