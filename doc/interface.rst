Methone-PWC interface
=====================

This note specifies what is seen at the ports and registers of ``pwc``, fully enough to verify from. Cycles are
``core_clk`` cycles unless a port belongs to ``ahb_clk`` or ``tck``. A transfer is accepted in the cycle in which valid
and ready are both high. Until it is accepted, a request may be withdrawn or changed. Every ready is a register, so no output depends combinationally on an input of the same port.

Ports
-----

``W`` is 0 to 3. The parameter ``UPPER_ENTRIES`` (10 to 18) sets the number of level-0 entries.

==========================  ===  ========  ==========================================================================
port                        dir  width     meaning
==========================  ===  ========  ==========================================================================
``core_clk``                in   1         core clock, 850 MHz
``ahb_clk``                 in   1         AHB clock, 500 MHz
``tck``                     in   1         TAP clock, 50 MHz
``core_rst_n``              in   1         core reset, active low, asynchronous
``ahb_rst_n``               in   1         AHB reset, active low, asynchronous
``trst_n``                  in   1         TAP reset, active low, asynchronous
``wlkW_req_valid``          in   1         lookup request
``wlkW_req_ready``          out  1         block can accept a lookup
``wlkW_req_va``             in   47:21     virtual address
``wlkW_req_level``          in   1:0       level whose pointer is wanted (0, 1, 2; 3 reads as 2)
``wlkW_req_asid``           in   15:0      ASID
``wlkW_req_vmid``           in   15:0      VMID
``wlkW_req_walk``           in   4:0       walk slot of this walker
``wlkW_rsp_valid``          out  1         response, no backpressure
``wlkW_rsp_walk``           out  4:0       walk slot of the lookup
``wlkW_rsp_hit``            out  1         a pointer is returned
``wlkW_rsp_level``          out  1:0       level of the pointer returned
``wlkW_rsp_ptr``            out  47:12     next-table pointer
``wlkW_rsp_attr``           out  4:0       permission bits of the entry
``wlkW_replay``             out  31:0      one bit per walk slot, one-cycle pulse
``fill_valid``              in   1         fill request
``fill_ready``              out  1         block can accept a fill
``fill_data``               in   127:0     entry, format below
``fill_walker``             in   1:0       walker that made the fill
``fill_walk``               in   4:0       walk slot that made the fill
``mnt_valid``               in   1         invalidation request
``mnt_ready``               out  1         block can accept an invalidation
``mnt_op``                  in   1:0       0 by ASID, 1 by VMID, 2 by VA, 3 all
``mnt_vmid``                in   15:0      VMID (ops 0, 1, 2)
``mnt_asid``                in   15:0      ASID (op 0)
``mnt_va``                  in   47:21     VA (op 2)
``mnt_done``                out  1         one-cycle pulse when the invalidation completes
``ahb_hsel``                in   1         AHB-Lite slave select
``ahb_haddr``               in   11:0      byte address
``ahb_htrans``              in   1:0       transfer type
``ahb_hwrite``              in   1         write
``ahb_hsize``               in   2:0       size, only 2 (32 bits) is legal
``ahb_hwdata``              in   31:0      write data
``ahb_hready``              in   1         previous transfer done
``ahb_hreadyout``           out  1         slave ready
``ahb_hrdata``              out  31:0      read data
``ahb_hresp``               out  1         1 is ERROR
``tck``, ``tms``, ``tdi``   in   1         IEEE 1149.1 TAP
``tdo``                     out  1         changes on the falling edge of ``tck``
``test_mode``               in   1         test mode, 0 in functional use
``scan_en``                 in   1         scan shift enable, 0 in functional use
``scan_in``                 in   11:0      scan chain inputs
``scan_out``                out  11:0      scan chain outputs (driven only once the chains are stitched)
==========================  ===  ========  ==========================================================================

``wlkW_rsp_level``, ``wlkW_rsp_ptr`` and ``wlkW_rsp_attr`` carry no meaning while ``wlkW_rsp_hit`` is 0, and the
response fields carry no meaning while ``wlkW_rsp_valid`` is 0.

Entry format
------------

``fill_data`` and every stored entry use one 128-bit format.

========  ==========  ============================================================================================
bits      field       notes
========  ==========  ============================================================================================
0         valid       ignored in a fill, which is written valid
2:1       level       0, 1 or 2; a fill at level 3 is dropped
29:3      VA tag      VA[47:21]; only the bits above the level's granule count and are stored, the rest as zero
45:30     ASID        stored as zero when the entry is shared
61:46     VMID
62        shared      the fill's own bit, ORed with the hint
98:63     pointer     PA[47:12] of the next table
103:99    attr        permission bits, returned unchanged
126:104   reserved    written as zero
127       parity      even parity over bits 126:0, computed by the block; ignored in a fill
========  ==========  ============================================================================================

An entry that an invalidation removes stays stored with its valid bit cleared and even parity, so one upset of that
bit reads as a parity error and never brings the entry back.

Lookups and responses
---------------------

- Each walker may offer one lookup per cycle. The response for a lookup accepted in cycle c is delivered in cycle c+5
  when it meets no bank conflict, and later by the cycles it waited. Responses are in acceptance order per walker.
- A level-1 or level-2 lookup returns the bank entry of that level if it hits, else the level-0 entry if it hits, else a
  miss. A level-0 lookup returns the level-0 entry or a miss. The hit rule is in the specification (Pointer levels and
  entries).
- A parity error in a searched entry reads as a miss for that entry and increments ``PARITY_ERRORS``.
- When both ways of a bank row hit a lookup (a private and a shared entry of one region), way 0 wins. In the upper
  array the lower entry index wins.
- The bank and row of a level-1 or level-2 entry come from the bank hash of the specification (Bank hash). A fill
  whose key is in neither way of its row and finds no free way replaces one entry (Requests that meet on one
  resource).
- A level-0 fill accepted in cycle a is written at the end of a+2, and lookups accepted from a+2 on see it, when no
  earlier fill waits in the fill pipeline for a bank whose fill unit already holds two fills.
- A bank fill accepted in cycle a is written at the end of a+5 at the earliest. A lookup accepted up to a+3 that meets
  no bank conflict sees the old row. A lookup that waits reads the row in its grant cycle, four cycles before its
  response. With no other fill waiting for that bank, no AHB access to the hint store, no invalidation and no earlier
  fill waiting in the fill pipeline for a bank whose fill unit already holds two fills, the write comes by the end of
  a+14 and later lookups see the new row. Between those cycles the order of the lookup and the fill is free. An AHB
  access to the hint store adds one cycle.
- A fill unit's read and write each wait at most 4 cycles for a free bank cycle and then reserve the bank, so a unit
  writes a fill at most 12 cycles after taking it, as from a+2 to a+14 above. A fill that waits in the pipeline for a
  bank whose unit holds two fills leaves when that unit writes its first fill. At most two fills (stage F2 and the
  queue head) stand ahead of a fill just accepted, so without AHB access to the hint store and invalidation a level-0
  fill is written by the end of a+26, and a bank fill by the end of a+38 when no other fill is for its bank.

Walker rules
------------

- A walk begins when its lookup is accepted. A walker issues no lookup on a slot until the slot's previous walk has ended
  and every fill of it has been accepted, and at the earliest in the cycle after the last fill's acceptance.
- A replay pulse on bit s of ``wlkW_replay`` means that a pointer which walk s may have used was removed. The walker
  abandons walk s and starts it again from the table base, and it sends no fill of the abandoned walk that it has not
  yet offered. A fill already offered may stay offered, and the block drops it.
- A replay pulse that comes in the same cycle as the slot's response, or while its lookup waits for the response,
  applies to that walk as well.
- After a core reset, every bit of every ``wlkW_replay`` pulses once, in the cycle before the readies rise, and
  ``mnt_done`` pulses in the same cycle. Every walk in flight is abandoned, and a lookup that was accepted before the
  reset gets no response. The walker takes the whole pulse in that one cycle.
- A miss that the kill rule forced looks like any miss, and the walk starts from the table base.

Invalidation
------------

An invalidation accepted in cycle t has these outcomes.

=================================================  ==================================================================
event                                              outcome
=================================================  ==================================================================
response delivered in t or earlier                 as looked up; its slot's replay bit is high in t+1 if it matches
lookup accepted in or before t, response after t   a miss (``rsp_hit`` 0), and its slot is stale
lookup accepted in or after t+1                    never sees a matching entry
fill written by the end of t                       removed by the sweep if it matches
fill accepted in or before t, not yet written      dropped
fill offered from t+1                              waits, ``fill_ready`` is low from t+1 until the sweep ends
second invalidation offered in t+1                 waits, ``mnt_ready`` is low from t+1
fill from a slot stale when accepted               dropped, however long it waited
replay bits                                        high in t+1 for every slot whose used pointer may match
fill offered and bank lookups after the sweep      resume in t+129
``mnt_done``                                       pulses in t+129; ``mnt_ready`` rises in t+130
core reset before ``mnt_done``                     ``mnt_done`` pulses at the end of the init instead
=================================================  ==================================================================

Match by ``mnt_op``: 0 removes entries with that VMID and ASID that are not shared; 1 removes every entry of that VMID;
2 removes entries of that VMID whose region covers ``mnt_va``, shared or not; 3 removes every entry. Entries with bad
parity found by the sweep are removed too. Only one invalidation runs at a time.

Requests that meet on one resource
----------------------------------

======================================  ======================================================================
resource and requests                   outcome or order
======================================  ======================================================================
bank row, lookup and fill read or       the lookup goes first; a fill operation that has waited 4 cycles goes
write                                   first and the lookup waits one cycle at the scheduler
bank row, lookup between fill read      the lookup sees the old row
and fill write
bank row, two fills                     the second waits in the bank until the first is written, and merges
                                        into the written row
bank row, fill and the entries in it    the fill takes the way that holds its key, else a free way (way 0
                                        first), else the way other than that of the row's last hit; every hit
                                        delivered before the fill's acceptance counts, later ones may or may
                                        not; fills do not count as hits; after a core reset or a BIST run,
                                        until the row's first hit, way 1 is replaced
bank row, sweep and replacement         a way that the sweep removed is free and taken first; the sweep does
                                        not change which way was hit last
bank row, sweep and anything            the sweep owns every bank; lookups wait, fills are dropped or wait
bank row, BIST                          BIST starts only after the readies are low and every lookup, fill and
                                        sweep has drained; queued lookups get their responses first
upper entry, search and fill            a search in the fill's write cycle sees the old entry
upper entry, search and clear           a matching entry is masked from searches in t+1 and cleared at its end
upper entry, fill and clear             a fill written at the end of t is cleared in t+1; no fill is written in t+1
two level-0 fills of one key            the second rewrites the first's entry
walk slot, lookup and invalidation      an accept in t+1 leaves its slot fresh; all others are stale from t+2
walk slot, fill and invalidation        a fill accepted in or before t is dropped
walk slot, lookup and fill              not allowed by the walker rules
hint word, fill read and AHB write      the AHB access wins the cycle; the fill reads in the next cycle and sees
                                        the new word
fill pipeline, a fill whose bank's      every later fill waits behind it
unit holds two fills
maintenance and lookups, fills          as the table above, in every pipeline cycle of the lookup or fill
======================================  ======================================================================

Hint store
----------

The hint word of an identifier is at index ``ASID[7:0] ^ ASID[15:8] ^ VMID[7:0] ^ VMID[15:8]``. A hint applies to a fill
when the word is valid, its tag equals ``{VMID, ASID[15:8]}`` and its shared bit for the fill's level is set. The tag
with the index names exactly one identifier. A change of a hint applies to fills that read it afterwards. Entries already
cached keep their form, so software invalidates the identifier after changing its hint.

=========  ==========================================
bits       field
=========  ==========================================
23:0       tag ``{VMID[15:0], ASID[15:8]}``
24         valid
25         shared at level 0
26         shared at level 1
27         shared at level 2
31:28      reserved, read as written
=========  ==========================================

AHB-Lite registers
------------------

Only aligned 32-bit accesses are legal. A transfer with another ``ahb_hsize`` or with ``ahb_haddr[1:0]`` not zero gets
a two-cycle ERROR response and has no effect. While the core domain is in reset every transfer gets ERROR. A hint-word
access waits (``ahb_hreadyout`` low) while the hint store is being cleared after a core reset or a BIST run, and the
other registers answer at once, so that STATUS shows the init. Unmapped addresses read as zero, ignore writes and
answer as the registers do. A hint access takes 8 to 9 ``ahb_clk`` cycles and a register access 7 to 8, because each
crosses into the core domain and back. These counts run from the address phase to the cycle in which
``ahb_hreadyout`` is high. An access whose address phase comes in the cycle in which the previous transfer completes,
or in the next cycle, takes up to two cycles more.

The AHB slave's response logic has no reset of its own, so a transfer that is in its data phase when a reset of either
side acts still ends with a proper two-cycle ERROR. The AHB slave leaves its reset three ``ahb_clk`` cycles after
``ahb_rst_n`` rises (two synchronizer stages and the
stage that lowers the readies). A transfer whose address phase falls in the reset or in those three cycles gets ERROR,
and the first transfer after them completes normally. ``ahb_hreadyout`` is high while the slave is idle, in reset too.
At power-up the slave's state is undefined until the synchronized reset acts, so ``ahb_hreadyout`` and ``ahb_hresp``
may show the end of a two-cycle ERROR up to edge 4 of the AHB reset.

A reset of one side in the middle of a transfer ends it as follows. The held address, data and read words have no
reset, so no side ever captures a mix.

=============================================  ==================================  ==================================
phase when the reset acts                      core reset                          AHB reset
=============================================  ==================================  ==================================
request not yet raised                         ERROR, not performed                ERROR, not performed
request raised, core has not taken it          ERROR, not performed                ERROR, write may be performed later
core working on it                             ERROR, a write is undone by the     ERROR, write performed
                                               init clear
acknowledge raised, AHB side has not seen it   OKAY if the acknowledge arrives     ERROR, write performed
                                               first, else ERROR
acknowledge falling                            already OKAY                        already OKAY
=============================================  ==================================  ==================================

If the AHB side is reset while the core side holds a request, for example a hint access waiting for the clear after
a core reset, the core side finishes that request without an acknowledge and takes no new request until it has. The
next transfer's request is then taken with its own held words. The core side takes no new request for 15 core cycles
after its reset ends, which covers a request raised before the reset as long as ``ahb_clk`` runs at a third of the
``core_clk`` frequency or faster (specification, Clocks and crossings). Without that window a write that the master
was told had failed could land after the init clear of a short core reset. A new request always waits until the core
side has finished the previous one, so a response is never paired with the wrong request.

=============  ======  ====  ==========================================================================
address        name    type  contents
=============  ======  ====  ==========================================================================
0x000-0x3FC    HINT    rw    hint words 0 to 255, word address ``haddr[9:2]``
0x400          STATUS  ro    bit 0 init done, bit 1 sweep running, also while an init writes the bank rows
                             (its first 64 cycles), bit 2 BIST running; bits 31:3 read as zero
0x404          PARERR  rw    bits 15:0 parity errors seen by lookups, saturating; any write clears it; bits
                             31:16 read as zero
0x408          ID      ro    0x50570001
=============  ======  ====  ==========================================================================

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, reset to IDCODE. ``tdo`` is driven on the falling edge
of ``tck``.

============  ======  =========  ===================================================================================
instruction   code    DR length  data register
============  ======  =========  ===================================================================================
IDCODE        0x1     32         0x0B5C1001
MBIST_CTRL    0x8     2          bit 0 start, bit 1 abort (levels held in ``tck``; a run starts when an update
                                 raises start with abort 0)
MBIST_STATUS  0x9     28         bits 8:0 fail per macro (0 to 7 banks, 8 hint), 9 pass, 10 done, 11 running,
                                 27:12 core cycles of the last run with the BIST mux selected
BYPASS        0xF     1          every other code selects BYPASS too
============  ======  =========  ===================================================================================

Resets
------

Each reset's minimum length and effect are in the specification (Resets). No port accepts a transfer while the logic
behind it is in reset. Counting from the first ``core_clk`` edge that samples ``core_rst_n`` low as edge 0, a ready may
still be high up to edge 2, and a transfer accepted at edges 0 to 2 is lost, which the all-ones replay covers.
Responses, replay bits and ``mnt_done`` may still pulse up to edge 3. The AHB side counts the same way in ``ahb_clk``.

MBIST against resets and traffic:

- A core reset stops a running BIST. ``done`` stays low and ``running`` falls, so the status shows no result. A start
  level that is still held high is not a new start. Software writes start 0 and then 1 to run again.
- A BIST started during the init that follows a core reset takes the macros once the init's row writes are done. The
  init runs again after BIST, and the all-ones replay and the ``mnt_done`` that the reset owes come at its end.
- A started run first waits, with every ready low, until traffic and any sweep have drained. STATUS bit 2 and the wait
  of hint accesses begin when it takes the macros. A hint access made before that is performed and then cleared by the
  init after the run. STATUS bit 0 falls when the run takes the macros and rises at the end of that init.
- An AHB hint access during BIST waits until BIST and the clear that follows it end, about 5,400 core cycles. Register
  accesses answer at once.
- A reset of the TAP alone does not stop a running BIST.

After ``core_rst_n`` is released the walker, fill and maintenance readies stay low through the init. The all-ones
replay pulse and ``mnt_done`` come 262 cycles after the first edge that samples ``core_rst_n`` high, and the readies
rise in the next cycle.
