cycle1: the cycle-1 path into the bank macros (release 1.1)
===========================================================

Release 1.0's worst path at SS, bank 7's read data into its write data, is gone from release 1.1's RTL (design review
H1 and H2). The first run of release 1.1's flow to the global route, ``l11``, had 5.4 ps of setup over SS and FF, and
six macro inputs under 20 ps, all of them bank addresses. Those paths are the cycle-1 path of design review H4: a port
head's bank, the scheduler's grant, the bank's row select, the bank's address select and the BIST select into
``addr_in``. We aim at 20 ps or more at SS on every macro path, so we took that path apart in three steps,
each measured with the flow to the global route at 4 threads in a build of its own.

The RTL changes are the same cycle for cycle at the ports. The bench's logs of every test match ``0c78a96``'s line for
line, apart from file paths and run times, on each step. Four proofs (``make formal``) show the equivalence inside the
modules (Verification, Proofs).

Steps
-----

- ``l12``: each bank registers ``reserved`` from the next state of its fill unit and of ``bist_mode``, which the BIST
  controller now gives as ``bist_mode_next``. In ``l11`` the worst address paths started at ``fill_read`` and at
  ``bist_mode``, through the reservation's AND-OR and 290 ps of buffers to the scheduler.
- ``l13``: each port head keeps a registered one-hot request per bank, ``a_valid & a_needs_bank`` decoded from the
  head's bank, so the scheduler no longer compares the bank number. In ``l12`` the worst paths started at
  ``head_bank`` and ``head_valid`` and spent about 280 ps in that compare.
- ``l14``: the scheduler selects the bank's row by the priority pick alone, before the bank's availability, and
  ``lookup_valid`` is the availability and any request. In ``l13`` the row select waited on the grant, whose buffer
  drives the 61-bit key select as well (65 loads, 86 ps). In a cycle without a lookup the bank's row input now carries
  the picked head's row. The bank's tag register takes it, and nothing reads it there.

Results
-------

Timing on global routes at SS in ``func`` with propagated clocks, from ``make macro_paths`` (the worst path to each
macro input, ``build/pwc/reports/macro_paths_global_route.txt``). ``l12`` and ``l13`` were read with the same commands
before the target existed, and ``l11``'s database read again by the target gives the same figures. Cells are from
synthesis. Excerpts of ``l11``'s and ``l14``'s reports are in ``runs/cycle1/``.

=====  ========  =============  ==================  ====================  ==============  ========
run    commit    setup, hold    worst macro input   macro inputs < 20 ps  next worst      cells
=====  ========  =============  ==================  ====================  ==============  ========
l11    7a780ad   +5.4, +10.1    +10.1 (bank 6)      6                     +14.0           75,450
l12    resv      +5.4, +10.0    +7.0 (bank 5)       9                     +7.6            75,629
l13    resv      +5.8, +10.0    +8.6 (bank 0)       1                     +21.7           75,787
l14    resv      +6.6, +10.0    +34.8 (bank 1)      0                     +50.3           75,861
=====  ========  =============  ==================  ====================  ==============  ========

Setup and hold are the flow's own figures over SS and FF. The global worst paths in all four runs are the walkers'
registered invalidation folds (``inval_va_fold2``), at 5.4 to 5.8 ps, which no change here touches.

``l12`` moved the worst paths to the port heads, as expected, and did not gain on the whole. ``l13`` took 30 to 40 ps
off most bank address paths. Its one path under 20 ps starts at ``u_port3.head_request[0]``, whose wire to the
scheduler has a ``BUFx2`` with 22 fF and 145 ps of slew, then the grant and its 65-load buffer.

``l14`` has no macro input under 34.8 ps on global routes. Its worst path, into bank 1's ``addr_in[1]``::

    u_port2.head_request[1]_reg/QN      519.5
    BUFx2, wire to the scheduler        586.5
    INVx1 in the port, INVx1            738.6
    OA211, AO21 (priority)              846.5
    AND2 (pick, 4 loads)                922.4
    OR4 (row select)                   1022.0
    BUFx2 (16 loads)                   1102.0
    OA211, INV, OA21 (bank's select)   1284.5
    AO21 (BIST select), BUFx2          1383.4
    addr_in[1]                         1391.1, required 1425.9

The paths out of the macros start at 73.7 ps (the hint macro into the upper array's clock gates). The worst paths of
the block are still the walkers' invalidation folds at 6.6 ps, which are not macro paths.

The step from the global route to sign-off cost release 1.0 up to 5 ps on its worst path (``release2``: +5.4 to
+2.5 ps, ``r0``: +5.4 to +0.5 ps), so the macro inputs should keep well over 20 ps at sign-off. That stays to be shown
by the release 1.1 layout run.

Scan capture
------------

The head's bank bits ``a_hash[2:0]`` have no load left and synthesis removes them, and the new registers must hold
the scan capture check's states. ``flow/scan_capture.tcl`` now loads ``a_request`` with the head's bank, clears it in
the write state, clears the tested bank's ``reserved`` and loads only ``a_hash[8:3]``. With ``l14``'s global route
database written as a netlist without its physical cells, ``make scan_capture`` passed, all four banks (24 min).
A first edit that still loaded ``a_hash[2:0]`` failed there on the twelve missing bits. On the same netlist ``xcheck``
passed (no control output unknown after the resets, 19 of 19), and ``bist_defects`` passed its nine cases, each
macro's defect setting only its own fail bit, with the BIST mode reaching the banks' reservation through
``bist_mode_next``.

Bench
-----

``make bench THREADS=4`` on each step: design, bench (17 of 17), coverage and mutants pass. On ``l14``'s RTL coverage
reads 860 of 862 lines, the same two saturation lines as before, and mutants 28 of 30 and 19 of 20, the three known
survivors and no new one. ``make formal``
passes its four proofs, and each fails on its faulty copy.
