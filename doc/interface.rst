Zealandia-DVU interface
=======================

Zealandia-DVU takes CXL.cache snoops on doorbell lines from the coherence agent
and hands the transmit scheduler a fair stream of pending queue IDs. For every
queue it grants it first sends the agent a refetch that re-arms the doorbell
line. This page specifies what is seen at the ports and registers of the top
(``dvu``) and of the slice (``dvu_slice``). It is written so that a testbench
and a reference model can be built from it alone.

All times are in cycles of ``clk`` (952 ps) unless ``pclk`` is named. A
transfer on a valid/ready interface happens at a rising edge of its clock at
which both valid and ready are high. A source never drops valid, or changes the
payload, before its transfer. Line addresses are byte address bits 45:6.

Mapping
-------

The doorbell window is 131,072 lines aligned to its size. Its base
``BASE.base`` gives line address bits 39:17.

============== =========================== =======================================
Item           Derived from                Meaning
============== =========================== =======================================
queue          ``snoop_addr[16:0]``        transmit queue, 0 to 131,071
slice          ``queue[1:0]``              slice that holds the queue
local          ``queue[16:2]``             index inside the slice, 0 to 32,767
word           ``local[14:6]``             pending word in the slice, 0 to 511
bank           ``word[1:0]``               pending bank, 0 to 3
row            ``word[8:2]``               row inside the bank, 0 to 127
bit            ``local[5:0]``              bit inside the pending word
group          ``queue[16:9]``             group of 512 queues, 0 to 255
watch row      ``local[14:7]``             row of the slice's watch bitmap
watch bit      ``local[6:0]``              bit inside that row
============== =========================== =======================================

A snoop is *in the window* when ``snoop_addr[39:17] == BASE.base``. The refetch
address of queue ``q`` is ``{BASE.base, q}``. The group table gives each group a
tenant. The tenant table gives each tenant its first and last group; in every
slice the tenant's range is then exactly the words ``2*first`` to
``2*last + 1``, so no pending word is shared between tenants.

Top ports
---------

Every top port is registered next to its pin, and no output depends
combinationally on an input.

=================== ===== ===== ======= ================================================
Port                Dir   Width Clock   Description
=================== ===== ===== ======= ================================================
``clk``             in    1             core clock, 1.05 GHz
``rst_n``           in    1     async   core reset, low active
``snoop_valid``     in    1     clk     snoop from the coherence agent
``snoop_ready``     out   1     clk     snoop accepted at this edge when valid
``snoop_addr``      in    40    clk     line address of the snooped line
``refetch_valid``   out   1     clk     refetch to the coherence agent
``refetch_ready``   in    1     clk     agent takes the refetch
``refetch_addr``    out   40    clk     line address to re-arm
``grant_valid``     out   1     clk     grant to the transmit scheduler
``grant_ready``     in    1     clk     scheduler takes the grant
``grant_queue``     out   17    clk     granted queue
``grant_tenant``    out   8     clk     tenant of the granted queue
``pclk``            in    1             APB clock, 200 MHz, asynchronous to ``clk``
``presetn``         in    1     async   APB reset, low active
``apb_psel``        in    1     pclk    APB3 select
``apb_penable``     in    1     pclk    APB3 enable
``apb_pwrite``      in    1     pclk    APB3 write
``apb_paddr``       in    16    pclk    APB3 byte address; bits 1:0 are ignored
``apb_pwdata``      in    32    pclk    APB3 write data
``apb_prdata``      out   32    pclk    APB3 read data, valid with ``apb_pready``
``apb_pready``      out   1     pclk    APB3 ready
``apb_pslverr``     out   1     pclk    APB3 error, valid with ``apb_pready``
``test_mode``       in    1     static  1 in scan shift and capture, else 0
``scan_en``         in    1     clk     scan shift enable
``scan_in``         in    46    clk     scan chain inputs
``scan_out``        out   46    clk     scan chain outputs
=================== ===== ===== ======= ================================================

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored.

Snoop input
-----------

``snoop_ready`` comes from a flop. A snoop taken at the port goes through these
checks in order, and the first that fails drops it and increments its counter:

1. outside the window: ``DROP_WINDOW``;
2. its group's ``valid`` bit is 0: ``DROP_GROUP``;
3. its watch bit in the slice is 0: ``DROP_WATCH[slice]``.

A snoop that passes all three marks its queue pending. Marking a queue that is
already pending has no further effect, so any number of snoops to one queue
before it is taken by a scan give one grant. A scan takes a queue when it reads
the queue's pending word, well before the grant. A snoop that arrives after
that makes the queue pending again, so it can give one more grant, which finds
nothing new in the doorbell if the store was already seen.

``snoop_ready`` is low while ``CTRL.enable`` is 0, during initialization after
``rst_n``, during BIST, during the copy phase of resync, and while the unit is
in reset. It can also drop for internal back pressure. With ``CTRL.enable``
at 1, outside initialization, BIST and resync, and with no APB access to the
group table or a watch bitmap in progress, ``snoop_ready`` stays high in every
cycle, so the top takes one snoop a cycle, as long as the snoops that pass the
window and group checks send each pending bank at most one set in any four
cycles. A bank takes at most one set every two cycles, so a stream that sends
one bank more than that fills the set buffers and ``snoop_ready`` drops.

A burst into one bank is absorbed by the buffers on the way to it. Take a
unit that is enabled and idle (no snoop taken and no APB access for 300
cycles), whose scans do not read the bank, and give it snoops that all pass
the three checks and set bits in one pending bank of one slice, one offered
in every cycle. Counting the cycle of the burst's first transfer as 1:

* the first 37 snoops are taken in cycles 1 to 37, so ``snoop_ready`` can
  fall only after the 37th;
* after that the bank's rate of one set every two cycles sets the pace, and
  the k-th snoop of the burst (k > 37) is taken by cycle 2k - 36.

Snoops to rows that already wait in the bank merge there and only make the
burst faster.

Grant and refetch outputs
-------------------------

Every queue taken from the pending bitmap gives one refetch and then one grant,
with the same queue. The refetch is offered first. The grant of that queue is
offered only after the agent has accepted the refetch, and grants leave in the
order of their refetches. With ``refetch_ready`` held low no grant is offered
once the refetches accepted before have been granted.

The agent asserts ``refetch_ready`` only when it has ordered the line fetch
ahead of any later access to the line. The scheduler reads the doorbell only
after the grant, so its read is ordered behind the refetch, and a store that
lands after that read causes a snoop again.

A refetch may find its line already re-armed (after resync, say), and a grant
may find nothing new in the doorbell. A snoop that waits at the port through a
core reset gives one grant more than the resync's. The agent and the scheduler
must accept both.

``grant_tenant`` is the tenant whose scan took the queue. With consistent
tables that is the tenant of the queue's group.
Back pressure on ``grant_ready`` or ``refetch_ready`` stalls the scans in
flight and never loses a queue.

Scheduling
----------

Tenants are served by deficit round robin. A tenant is eligible when its
``enable`` bit is 1, its quantum is not 0 and it has at least one pending queue
in its range. In each round an eligible tenant gets up to ``quantum`` grants,
then the next eligible tenant in round-robin order is served. The deficit that a
tenant leaves unspent while it is still pending carries into its next visit.
When only one tenant is eligible it is served back to back.

Inside one slice the queues of a tenant are served round robin by local index.
Each tenant has one cursor per slice, which holds the next local index to try.
A scan starts at the cursor's word and searches upward through the tenant's
range, wrapping from ``2*last + 1`` to ``2*first``. In the cursor's own word it
takes the first pending bit at or above the cursor's bit, otherwise the lowest
pending bit. After a queue at
word ``w`` and bit ``b`` is taken, the cursor moves to bit ``b + 1`` of word
``w`` if the word still holds a pending bit above ``b``, and otherwise to bit 0
of the next word of the range, with wrap-around. A cursor outside the
tenant's range is treated as ``2*first``, bit 0. Every cursor is 0 after
``rst_n`` and after BIST, and moves only when a scan takes a queue. When several scans of one
tenant run in one slice at once, a scan moves the cursor only if the cursor
still holds the value that the scan read, so a later scan's move is never
overwritten by an earlier one (an overwrite can starve a queue).

A queue in a tenant's group that lies outside its range (possible only when
software programs the two tables inconsistently) stays pending and is never
granted.

Sustained rates, with ``grant_ready`` and ``refetch_ready`` high and no APB
access to a table, counted over 2,000 cycles (16 rounds in the mixed run)
after 4,000 cycles of warm-up. Each figure is 980 x min(1, ``ENGINES`` / 3).

========================================================== =====================
Workload                                                   Grants per 1,000 cycles
========================================================== =====================
256 tenants, one active queue each, quantum 4              at least 980
one tenant alone, all 4,096 queues of its 8 groups active  at least 980
256 tenants backlogged, quanta 1 to 16                     at least 980
========================================================== =====================

In the mixed run each tenant's share of grants over the window is within 10%
of its quantum's share.

Two more figures bound the scheduler once snoops have stopped. Both hold with
``refetch_ready`` and ``grant_ready`` high, no APB write, no set reaching a
bank that a scan reads, and every pending queue in the range of an enabled
tenant with a quantum that is not 0. For tenant t let P(t) be its pending
queues, q(t) its quantum and P(t, s) its pending queues in slice s.

* Drain: every pending queue has been refetched and granted within
  D = 40 + max(P, 12 x ceil(P(s) / ``ENGINES``)) + R x ceil(n / 16) x
  (16 + 12 x G) cycles of the last snoop's transfer, where P is the number of
  pending queues, P(s) the pending queues of the slice that has the most, n
  the number of pending tenants, R the largest ceil(P(t) / q(t)) (the number
  of rounds) and G the largest min(q(t), P(t, s)) (the most grants that one
  visit needs in one slice).
* One slice alone: when every pending queue lies in one slice and belongs to
  one of at least 2 x ``ENGINES`` tenants that each have their queues in one
  pending word, the slice gives at least ``ENGINES`` grants in every 12
  cycles (333 per 1,000 cycles at ``ENGINES`` = 4), counted over any window
  of 1,000 cycles in which every tenant still has a queue pending. Every visit
  slot and every engine of the slice then comes into use. The one physical bound is the pending word: a tenant
whose pending queues all lie in one word of one slice gets one grant per scan
loop, at most 12 cycles apart when the tenant is alone, no set reaches that
bank and ``grant_ready`` and ``refetch_ready`` are high.

APB
---

The slave is APB3 on ``pclk``. Every access has at least one wait state.
Configuration lives in the core domain, so each access crosses to ``clk`` and
back.

An access takes N ``pclk`` cycles, counted from the rising edge that samples
its setup phase to the one that samples ``apb_pready`` high. With the core out
of reset and initialized, no BIST or resync running, and the access started
at least four ``pclk`` cycles after the one before it ended,
N = 5 + ceil(A / T\ :sub:`pclk`), where A is at most (C + 2) x T\ :sub:`clk`
and C is the number of ``clk`` cycles that the core needs for the kind of
access:

============================== ============ =========================================
Access                         C (``clk``)  N at 200 MHz and 1.05 GHz
============================== ============ =========================================
Register read or write         3            6
``GROUP`` write                6            7
``GROUP`` read                 7            7
``TENANT_LO`` or ``TENANT_HI`` 7            7
read
``TENANT_LO`` or ``TENANT_HI`` 9            7 or 8
write
``WATCH`` read                 11           8
``WATCH`` write                16 to 19     9
============================== ============ =========================================

Snoops do not lengthen a table access, because the APB side takes a table's
port ahead of the functional reader. A ``WATCH`` write hands the bits it
raises to the pending bank ahead of every snoop set, so a snoop stream into
that bank, with no scan reading it, delays the write's set only until the
bank frees a set buffer entry, at most 3 ``clk`` cycles. The write then
still ends within 9 cycles. A set that had to wait behind the slice's queue of
snoop sets would need C of 24 or more, and N of 10 or more. An access ends with ``apb_pslverr`` high for an unmapped address, a write
to a read-only register, or when the core is in reset; a write that ends with
an error changes nothing. Table and watch accesses wait (``apb_pready`` low)
while the core initializes after reset, during BIST and during resync.

Registers
~~~~~~~~~

============== ==================== ====== =================================================
Offset         Name                 Access Fields
============== ==================== ====== =================================================
0x0000         ``ID``               RO     0x44560001
0x0004         ``CTRL``             RW     bit 0 ``enable``; bit 1 ``resync`` (write 1 to
                                           start, reads 1 until done); bit 2 ``bist`` (write
                                           1 to start, reads 1 until done)
0x0008         ``STATUS``           RO     bit 0 ``init_done``; bit 1 ``idle``; bit 2
                                           ``resync_busy``; bit 3 ``bist_busy``; bit 4
                                           ``bist_pass`` (all 22 done and none failed).
                                           ``init_done`` reads 0 while BIST and its clear
                                           run.
0x000C         ``BASE``             RW     bits 22:0 ``base`` (line address bits 39:17)
0x0010         ``DROP_WINDOW``      RO     snoops outside the window
0x0014         ``DROP_GROUP``       RO     snoops to an invalid group
0x0018         ``GRANT_COUNT``      RO     grants transferred
0x001C         ``REFETCH_COUNT``    RO     refetches transferred
0x0020 + 4s    ``DROP_WATCH``       RO     unwatched snoops in slice ``s`` (0 to 3)
0x0030         ``BIST_DONE``        RO     bits 21:0, one for each macro
0x0034         ``BIST_FAIL``        RO     bits 21:0, one for each macro
0x1000 + 4g    ``GROUP[g]``         RW     bits 7:0 ``tenant``; bit 8 ``valid``; bits 31:9
                                           stored and read back only
0x2000 + 8t    ``TENANT_LO[t]``     RW     bits 7:0 ``first`` group; bits 15:8 ``last``
                                           group; bits 20:16 ``quantum``; bit 31
                                           ``enable``; bits 30:21 stored only
0x2004 + 8t    ``TENANT_HI[t]``     RW     stored and read back only
0x4000 +       ``WATCH[s][r][k]``   RW     watch bits ``32k`` to ``32k + 31`` of row ``r``
0x1000s +                                  of slice ``s``
16r + 4k
============== ==================== ====== =================================================

Bits that the table does not name read 0, and writes to them are ignored.
Counters are 32 bits, start at 0 after ``rst_n`` and wrap. Every other offset
is unmapped. ``CTRL.enable`` is 0 after reset. It gates only the snoop input: queues
that are already pending are still scanned and granted while it is 0. Writing ``CTRL`` with bit 1 or
bit 2 set while that operation runs has no further effect. A write with
``bist`` 1 and ``enable`` 0 starts BIST when ``CTRL.enable`` already reads 0
and the unit is idle. A start otherwise is ignored and ``CTRL.bist`` reads 0.

``STATUS.idle`` reads 1 once initialization is done, no resync or BIST runs,
and no snoop, scan, open visit, refetch or grant is held inside the unit. It
does not depend on ``enable``. Once snoops and configuration writes stop and
``refetch_ready`` and ``grant_ready`` stay high, it rises after the drain of
Scheduling, when the last scans have come back.

The watch bit of queue ``q`` is bit ``local[4:0]`` of ``WATCH[q[1:0]][local[14:7]][local[6:5]]``.
Watch row ``r`` of every slice holds the queues of group ``r``.

A ``WATCH`` write that changes a bit from 0 to 1 also marks that queue
pending. When ``GROUP[r]`` is valid, the tenant in ``GROUP[r].tenant`` is
marked pending in that slice too. A queue that is watched after its snoop was
dropped is therefore granted once and its line re-armed, without a further
snoop. The write's answer comes after the queue is in the pending bitmap. A
write that changes a bit from 1 to 0 leaves the queue's pending bit as it is,
so a queue that was pending is still granted once. Bits that the write leaves
unchanged have no effect.

Software must make a group valid, with its tenant, before it sets the group's
watch bits. A write to the watch bits of an invalid group marks no tenant, so
its queues wait in the pending bitmap until their tenant is next scanned in
that slice. A snoop dropped by ``DROP_GROUP`` is recovered only by resync.

A ``TENANT_LO`` write after which the tenant is eligible by its own fields
(``enable`` 1 and ``quantum`` not 0) marks the tenant pending in all four
slices when the tenant was not eligible before the write or the write changes
``first`` or ``last``. Open visits of the tenant take the written range at
once. Visits of the tenant that are open at the write run on, with the
written range, until their deficit is spent. Scans of the tenant that are in flight at the write carry the old
range, and their results no longer clear a pair of the tenant, so a slice
with nothing pending in the new range answers a later scan empty. Queues that
resync made pending while the tenant was disabled are therefore granted once
each after the tenant is enabled. Snoops and watch writes mark a disabled
tenant's pairs as they do an enabled one's.

Macro numbering for ``BIST_DONE`` and ``BIST_FAIL``: bit 0 is the group table,
bit 1 the tenant table, and for slice ``s`` bit ``2 + 5s`` is the watch bitmap
and bits ``3 + 5s`` to ``6 + 5s`` are pending banks 0 to 3.

Initialization, resync and BIST
-------------------------------

After ``rst_n`` each slice clears its pending banks and watch bitmap, and the
top clears both tables. This ends within 300 cycles of the internal reset's
release (about 260 are needed). ``STATUS.init_done``
then reads 1, waiting table accesses proceed, and ``snoop_ready`` can rise
once ``CTRL.enable`` is set.

Resync copies each slice's watch bitmap into its pending bitmap (pending becomes
pending OR watch) and then marks every (enabled tenant, slice) pair as
pending, so that every watched queue in a tenant's range is granted at least
once and its line re-armed. A queue is granted twice when a scan took it
between its own watch write, which marked it already, and the copy. With its
tenant enabled only after resync, every watched queue is granted exactly once. Snoops wait during the copy. ``CTRL.resync``
reads 1 until the copy is done in every slice.

BIST runs a March C- test on all 22 macros at once and ends within 20,000
cycles. It holds every functional port idle, and ends with the same clear as a
reset, so tables, watch and pending bitmaps are 0 afterwards. Registers and
counters keep their values through BIST.
``BIST_DONE`` and ``BIST_FAIL`` keep their values until the next BIST or
``rst_n``.

Resets
------

Each reset is asynchronous at its pin and synchronized inside by two stages.
The ports close from the second stage, and the logic behind them is reset by a
third, one edge later, so a port is low before its logic is in reset. All
other flops use synchronous reset. ``rst_n`` must stay low for at least 10 ns
(two ``pclk`` periods), so that the APB side sees every core reset, and
``presetn`` for at least two ``pclk`` periods. At power-on both pins must be low
from the start, and ``rst_n`` must stay low until at least four ``pclk``
periods (20 ns) after ``presetn`` fell. The APB side's request register is only
cleared at ``pclk`` edge 4 of ``presetn``, and a core side that left reset
earlier could take its power-up value for a register access. Edge 1 below is
the first rising edge of the named clock after the reset pin falls. A port
that is low from edge N takes the value low at edge N, so it can still be high
when sampled at edge N, and a transfer (or the end of an APB access) can take
place at edges 1 to N.

=========== ====================================================================
Reset       Effect
=========== ====================================================================
``rst_n``   Resets every core and slice flop, clears all tables and bitmaps as
            above and loses every pending doorbell; their lines stay invalid, so
            software rewrites the tables and watch bitmaps and starts resync.
            ``snoop_ready``, ``refetch_valid`` and ``grant_valid`` are low from
            edge 3 of ``clk``, one edge before the logic behind them enters
            reset, so at most three transfers take place at each port after
            the pin falls, at edges 1 to 3. A refetch or grant that is offered
            and not taken at edge 1 or 2 is still offered at the next edge.
            An APB access that starts
            from ``pclk`` edge 4 on, or one that is waiting, ends with
            ``apb_pslverr``. An access that is in flight when the pin falls
            ends normally if the core answered it before its reset, and
            otherwise with ``apb_pslverr`` and no effect. An access that
            starts after the pin rises waits until the core has left reset
            and then completes. Counters and ``BASE`` are cleared.
``presetn`` Resets only the APB slave. ``apb_pready`` is low from ``pclk``
            edge 3 until the reset ends and any core access that was in flight
            has finished, and that access's answer is never given to a later
            access. Core state, scheduling and the other ports are unaffected.
=========== ====================================================================

No port accepts a transfer while the logic behind it is in reset. After a reset
ends, a transfer presented in the first cycle completes normally once the port
is ready: a snoop waits for ``snoop_ready``, and an APB access waits for
``apb_pready``.

Where requests meet
-------------------

================================================ =================================================
Case                                             Outcome
================================================ =================================================
A snoop and a scan on one pending word           The scan's write-back merges the set; the queue
                                                 stays pending and is granted in a later scan.
A snoop for a queue in the word a scan has read  Same; the set waits for the write-back and is
                                                 merged into it. No doorbell is lost.
Two scans of one tenant in one slice             They take different words; no queue is granted
                                                 twice. Order between them is free.
A pend event and a result for one (tenant,       The result's clear is applied before the set,
slice) in one cycle                              so the pair stays pending.
Two snoops to one queue                          One grant.
APB access during BIST or resync                 Table and watch accesses wait; registers answer.
APB ``CTRL`` write during resync or BIST         ``enable`` is written; a start of either
                                                 operation is ignored.
Table write while the unit is enabled            Takes effect for later snoops and visits; order
                                                 against traffic in flight is free.
A ``WATCH`` write and a snoop to one queue       The snoop's watch check reads the bit either
                                                 before the write or after it. A snoop that reads
                                                 0 is dropped and counted; a write from 0 to 1
                                                 marks the queue. The queue is granted at least
                                                 once after both; a second grant comes only if a
                                                 scan takes it between the two sets. A snoop
                                                 taken at least 40 cycles before the write's
                                                 setup phase, with ``snoop_ready`` high in those
                                                 cycles, reads the bit as it was before.
A ``WATCH`` write from 1 to 0 on a pending queue The queue stays pending and is granted once.
A ``TENANT_LO`` write that enables a tenant or   Its four (tenant, slice) pairs are marked
changes its range, with its queues pending       pending; each of its pending queues in the range
                                                 is granted once. Scans in flight with the old
                                                 range leave the pairs pending.
A ``WATCH`` write to an invalid group            The queue is set pending and no tenant is
                                                 marked.
================================================ =================================================

Slice ports
-----------

The slice (``dvu_slice``) holds 32,768 queues. It does not know its own
number; the top adds ``queue[1:0]``. Every slice port is registered at the
slice edge, and the top registers its side too, so a crossing costs one cycle.

==================== ===== ===== ===================================================
Port                 Dir   Width Description
==================== ===== ===== ===================================================
``clk``              in    1     core clock
``reset_n``          in    1     synchronous reset from the top, low active
``test_mode``        in    1     scan test
``snp_valid``        in    1     snoop for a watched candidate
``snp_local``        in    15    local index
``snp_tenant``       in    8     tenant of the queue's group
``snp_credit``       out   1     one snoop entry freed (the top holds 8 credits)
``snp_dropped``      out   1     one snoop dropped as unwatched
``pend_valid``       out   1     a set made a (tenant, slice) pending
``pend_tenant``      out   8     its tenant
``req_valid``        in    1     scan request; the top holds ``ENGINES`` credits
``req_tenant``       in    8     tenant to scan
``req_first``        in    8     first group of the tenant
``req_last``         in    8     last group of the tenant
``res_valid``        out   1     scan result; frees one engine credit
``res_tenant``       out   8     tenant of the scan
``res_found``        out   1     a queue was taken
``res_local``        out   15    local index of the queue taken
``res_more``         out   1     the tenant still has pending queues here
``cfg_valid``        in    1     watch access, one at a time
``cfg_write``        in    1     write
``cfg_row``          in    8     watch row
``cfg_word``         in    2     32-bit word of the row
``cfg_wdata``        in    32    write data
``cfg_done``         out   1     access done; for a write, after the bits it set
                                 from 0 to 1 are in the pending bitmap
``cfg_rdata``        out   32    the word as it was before the access, with
                                 ``cfg_done``
``cfg_resync``       in    1     start the copy of watch into pending
``cfg_resync_done``  out   1     copy done
``cfg_init_done``    out   1     clear after reset or BIST done
``bist_start``       in    1     start BIST
``bist_done``        out   5     watch, then banks 0 to 3
``bist_fail``        out   5     same order
``scan_en``          in    1     scan shift enable
``scan_in``          in    10    scan chain inputs
``scan_out``         out   10    scan chain outputs
==================== ===== ===== ===================================================

Results leave one a cycle, and a scan that finds no word waits for its turn
like the others. A result with ``res_more`` clear tells the top that
the tenant has no pending queue left in this slice, counting words that other
scans hold as pending. ``res_more`` is taken one cycle before the result
register is loaded, and a pend event leaves the slice one cycle after its
set's summary bit is visible, so a set that ``res_more`` did not count always
reaches the top in the result's cycle or later. A pend event for a set that the scan did not see leaves
the slice in the same cycle as the result or later.
