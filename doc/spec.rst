Zealandia-DVU specification
===========================

Zealandia-DVU is the doorbell virtualization unit of the multi-tenant CXL NIC.
Each of the NIC's 131,072 transmit queues has a 64-byte doorbell line that the
NIC caches over CXL.cache. A user store invalidates the line, the coherence
agent passes the snoop to us, and we mark the queue pending. Deficit round
robin over 256 tenants then grants pending queues to the transmit scheduler.
For each queue we take, we first send the agent a refetch of the same line,
which re-arms it. Stores that land between the snoop and the refetch cause no
new snoop, so they fold into the grant that is already on its way.

The unit is built as two levels. The top (``dvu``) holds the snoop ingress,
the scheduler, the egress queues and configuration. The slice (``dvu_slice``)
holds the watch and pending bitmaps and the scan engines for 32,768 queues. It
is hardened once and placed four times. Behaviour at the ports and registers
is defined in Zealandia-DVU interface and is not repeated here. Review
findings are cited as DR-1 to DR-11 (Zealandia-DVU review findings).

Data flow
---------

A queue number splits into fixed fields (Zealandia-DVU interface, Mapping).
For example, queue 4100 lives in slice 0 (``queue[1:0]``) at local index
1025. Its pending bit is bit 1 of word 16, which is row 4 of bank 0. Its group
is 8, and its watch bit is bit 1 of watch row 8.

Snoop path
~~~~~~~~~~

The snoop port registers sit at the west channel mouth. One more register
stage carries the snoop through the channel to ``dvu_ingress`` in the spine.
The ingress checks the window, reads the group table and drops or counts the
snoop. A snoop that passes goes into the queue of its slice and leaves it while
the top holds one of that slice's 8 snoop credits. In the slice,
``dvu_slice_ingress`` reads the watch row and drops unwatched snoops.
Watched ones go to the set buffer of their bank. ``dvu_bank`` merges the set
into the pending word by read-modify-write, sets the word's summary bit and
sends a pend event with the tenant to the top. The DRR then sets the pending
bit of that (tenant, slice) pair.

Grant loop
~~~~~~~~~~

``dvu_drr`` picks a (tenant, slice) pair and sends a scan request with the
tenant's group range. A ``dvu_scan_engine`` in that slice searches the summary
from the tenant's cursor, reserves the word it finds, reads it from the bank,
takes one bit, writes the word back and returns the queue with its ``more``
flag. The loop is timed cycle by cycle in the grant loop section below.

Egress
~~~~~~

``dvu_egress`` registers each slice's result, adds ``queue[1:0]`` and writes
a found queue into the egress queue of that slice. One entry a cycle is picked
round robin into the refetch port, west through the channel. When the agent
takes the refetch, the queue enters the grant FIFO, so a grant is offered only
after the agent has accepted its refetch and grants leave in refetch order
(DR-9). The grant crosses the east channel to the grant port.

Configuration
~~~~~~~~~~~~~

``dvu_apb`` is the APB3 slave on ``pclk``. Each access crosses into the core
domain by a request and acknowledge handshake, and a busy level comes back
through a ``pclk`` synchronizer (DR-6). ``dvu_regs`` holds the registers and
counters and reaches the two tables directly. Watch rows are read and written
through each slice's ``cfg_`` port, which ``dvu_slice_cfg`` turns into a
read-modify-write of a 128-bit row. Resync and BIST start from ``CTRL``.

Two kinds of table write mark queues pending, because no snoop will come for
them (DR-12, DR-13). A watch write first reads its group's row, since watch
row ``r`` of every slice holds group ``r``. The slice ORs the bits that the
write raises from 0 to 1 into the pending bank through the set port that
resync's copy uses, ahead of snoop sets, and answers only once the bank has
taken the set. ``dvu_regs`` then marks the group's tenant in that slice, if
the group is valid. The mark reaches the DRR one cycle after a pend event for
the same set would, so no scan can find the pair pending before its word. A
``TENANT_LO`` write that leaves the tenant eligible marks all four of its
pairs when the tenant was not eligible before or its range moved. The old row
comes from the write's own read-modify-write of the 64-bit tenant row.

Levels and units
----------------

======================= ======== =====================================================
Unit                    Level    Job
======================= ======== =====================================================
``dvu_ingress``         top      snoop register and skid buffer, window check, group
                                 table read, one queue per slice
``dvu_drr``             top      pending vector (256 x 4), deficits, up to 16 open
                                 visits, tenant table, engine and egress credits
``dvu_egress``          top      result registers, slice queues, refetch and grant
                                 ports
``dvu_apb``             top      APB3 slave on ``pclk`` and the crossing
``dvu_regs``            top      registers, counters, table and watch access, resync
                                 and BIST control
``dvu_slice_ingress``   slice    watch read, unwatched drop
``dvu_bank``            slice    read-modify-write of one pending bank, set buffer,
                                 row reservation, forwarding
``dvu_summary``         slice    512-bit nonempty vector and reserved-word mask
``dvu_cursor``          slice    one 15-bit cursor per tenant
``dvu_scan_engine``     slice    ``ENGINES`` copies, one scan each per loop
``dvu_slice_cfg``       slice    watch access, clear after reset or BIST, resync copy
``dvu_bist_march``      both     one March C- controller beside each macro
======================= ======== =====================================================

The SRAMs, clock gates and synchronizers sit behind the wrappers in
``rtl/common``. ``ENGINES`` is set in ``rtl/dvu_config.vh`` to 4, and the RTL
accepts 1 to 5.

Scheduling in the DRR
~~~~~~~~~~~~~~~~~~~~~

The DRR keeps up to 16 tenant visits open in round-robin order, which is more
than the loop is long. It opens at most one visit a cycle, because opening
reads the tenant table for the range and quantum. It sends at most one scan a
cycle, from the oldest open visit that has an eligible slice. A pair is
eligible when it is pending and its slice has a free engine credit and a free
egress credit. A pair that already has a scan in flight gets another only when
no open visit has an eligible pair without one (DR-11). A visit with nothing
eligible does not block the others.

A scan charges one unit of deficit and an empty result refunds it to an open
visit of its tenant. A visit closes when its tenant has no pending slice, or
when its deficit is spent and no scan of the tenant is still out. Unspent
deficit stays with the tenant while it is pending.

Two rules keep the quanta exact:

* A tenant picked by the pointer while its visit is still open waits until
  that visit closes, so no tenant gets two quanta in one round. Only a tenant
  that is alone is reopened behind its open visit, and it is then served back
  to back. It is reopened only while at most one of its visits has deficit
  left (three for a quantum of 1 or 2, which a table read outlasts), and a
  pick made while it was alone is dropped and searched again when it cannot
  open. A tenant that becomes pending meanwhile is therefore picked next, and
  waits behind the lone tenant's open visit and the one reopened behind it,
  with the scans in flight.
* A visit whose deficit is spent stays open while the tenant has a scan out
  and no other visit of the tenant has deficit left. The refund of an empty
  result then lands in it. Without this rule a refund that finds no open
  visit is lost, and after a resync every light tenant lost a turn for each
  empty pair.

A result with ``more`` clear clears the pair's pending bit. If a pend event
for the same pair arrives in the same cycle, the clear is applied first, so
the pair stays pending.

A tenant-table write can move the tenant's range, and a scan already in flight
still carries the old one. Its result could then clear the new mark while a
queue waits in the new range. The DRR therefore marks the engine tags of the
tenant's scans in flight as stale at every write that moves the range, also
one that leaves the tenant disabled and marks nothing, and open visits of
the tenant take the new range in the same cycle. A result clears its pair only when no
tag of its tenant in that slice is stale. Results carry no tag, so the DRR
frees a fresh tag of the tenant first. A pair with a stale tag is therefore
sent no new scan until its stale tags are freed. Otherwise each new scan would
keep a fresh tag busy, every result would free that one, and the stale tag,
with the pair, would stay busy for as long as the tenant's scans kept coming
(DR-20). The stale tags drain within one scan time of the write, and the pair
then gets one scan with the new range, which comes back empty at worst.

Scan engine and bank
~~~~~~~~~~~~~~~~~~~~

A scan searches the summary for the first nonempty word from the cursor's
word upward through the tenant's range, with wrap-around. If no other scan
holds that word, the scan reserves it in the slice's 512-bit reserved-word
mask, and of two scans that select one word in a cycle the lower engine's
wins. No two scans ever hold one word, so no queue is granted twice. A scan
never passes over a word that another scan holds, wherever that word lies
between the cursor and the next word the scan could take. If that scan is of
its tenant, the new scan follows it: at the holder's write-back, if the
holder's result cursor is still in the word, the follower takes the next
pending bit from the data being written and writes back in the next cycle.
Otherwise it selects in the next cycle from a search that it ran while
following, from the word after the holder's, or searches again from the
holder's cursor if that lies elsewhere. A word held by a scan of
another tenant is waited for. The scans of a tenant in a slice therefore take
its queues in local-index order, one a cycle from a word whose queues are all
pending.

In the cursor's own word the scan takes the first set bit at or above the
cursor's bit, and otherwise the lowest set bit (DR-1). In any other word it
takes the lowest set bit. The cursor then moves to the bit after the one
taken if the word still holds a set bit above it, and otherwise to bit 0 of
the next word of the range (DR-10). For example, with the cursor at word 0,
bit 6 and bits 5 and 40 set, the scan takes bit 40 and the cursor moves to
word 1, bit 0. The rules are those of Zealandia-DVU interface, Scheduling.

A bank makes one macro access a cycle. Write-backs go first, then engine
reads, then set reads. An engine's read reserves its row until the write-back.
Set reads of a reserved row wait, and every set waiting for a row is merged
into each write-back of that row. Any other read of a row with a write in
flight takes the in-flight data. A summary bit is set in the cycle a set
becomes visible to engine reads and is cleared only by a write-back whose
merged data is zero. A set and a clear of one bit in one cycle leave it set
(DR-4).

Memories
--------

All 22 macros are the kit's single-port fakeram with no write mask. Sizes are
from the kit's LEF files.

================= ================== ========= ============== ========== =====
Use               Macro              Words x   Size (um)      Per level  Count
                                     bits
================= ================== ========= ============== ========== =====
Group table       fakeram7_256x32    256 x 32  8.36 x 42.0    top        1
Tenant table      fakeram_256x64     256 x 64  16.72 x 42.0   top        1
Watch bitmap      fakeram_256x128    256 x 128 16.72 x 84.0   slice      4
Pending banks     fakeram7_128x64    128 x 64  16.72 x 21.6   4 a slice  16
================= ================== ========= ============== ========== =====

The signal pins are all on M4 along the west edge of the LEF's R0 view (x = 0 to
0.024 um). The supply pins are horizontal M4 stripes across the macro, and the
obstructions cover M1 to M4, so M5 and M6 can pass over a macro. Macros are
placed R0 or MY and are never rotated.

The Liberty views are typical only (0.70 V, 25 C). They give 218 ps from clock
to read data and 50 ps of setup and hold on each input, for all four types.
At SS we derate the macros' cell delays by 10% (240 ps to read data) and leave
their setup and hold checks at 50 ps, because an early derate on the checks
would lower the hold requirement and flatter hold. The macro timing
figures here are estimates until the views are replaced. The bank read cycle
leaves 952 - 30 - 240 - 45 = 637 ps for the wire from the macro pins and the
bit search, where 45 ps is the scan flop's setup at SS. In the slice placed
from the S3 netlist the read data leaves the bank macro after 239.8 ps, and
the worst path from it into an engine meets the clock with 49 ps to spare.
Each macro input also needs 50 ps of hold, so we leave room beside the pins for
the delay cells that hold repair adds.

The grant loop
--------------

Without bank contention the loop from DRR pick to the result that frees the
engine takes 10 cycles. The requirement allows 12, so two stages can still be
added if timing needs them.

===== ======= ==============================================================
Cycle Level   Work
===== ======= ==============================================================
0     top     DRR pick, deficit charge, engine credit taken, request register
1     slice   request register at the slice edge, engine allocation
2     slice   cursor read, range and cursor masks
3     slice   summary search in 64-bit chunks
4     slice   chunk select, word index, reservation
5     slice   bank arbitration and macro read
6     slice   read data, bit search
7     slice   write-back, cursor update, result register
8     top     result register at the top edge
9     top     queue writes, pending update, engine credit returned
===== ======= ==============================================================

An engine is busy for one loop of L = 10 cycles a scan, so the four slices
complete at most 4E/L scans a cycle with E engines each. The DRR sends at most
one scan a cycle. The rate is therefore min(1, 4E/10) = min(1, 0.4E). The
requirement's min(1, E/3) is the same bound with the 12-cycle limit in place
of L, so it holds with the two cycles of room in use.

======= ============== ================= ==================
ENGINES 4E/10 (L = 10) E/3 (L = 12)      Scans a cycle
======= ============== ================= ==================
1       0.40           0.33              0.40
2       0.80           0.67              0.80
3       1.20           1.00              1.00
4       1.60           1.33              1.00
5       2.00           1.67              1.00
======= ============== ================= ==================

A scan that selects a word always returns a queue, so grants equal scans
except for the empty scans of a pair whose words are all reserved. The
workload minimum of 980 grants per 1,000 cycles (Zealandia-DVU interface,
Scheduling) allows for those and for the start of the run. A pair whose
pending queues all lie in one word gets one scan per loop.

The egress must not throttle this rate. At one grant a cycle about 10 scans
are in flight, about 2.5 per slice, and a grant waits about 4 cycles for its
refetch's acceptance to come back from the west port. Each slice has an
8-entry queue behind its result register, and the DRR holds 8 egress credits
per slice, taken at issue and returned when the entry leaves. The refetch
pick stops while 8 entries are owed to the 8-entry grant FIFO. Eight entries
per slice cover the 2.5 scans in flight and the 4-cycle wait with room for
short stalls of ``grant_ready``.

The latest bench run on the RTL at ``ENGINES`` = 4 gives these rates, with
``grant_ready`` and ``refetch_ready`` high:

============ ======================== =========================================
Bench run    Grants per 1,000 cycles  Note
============ ======================== =========================================
tenants      1,000                    2,000 grants in a 2,000-cycle window
alone        1,000                    2,000 grants in a 2,000-cycle window
workload     992                      6,016 grants (16 rounds) in 6,063
                                      cycles, every share exact to its quantum
============ ======================== =========================================

Burst, drain and access times
-----------------------------

The interface gives four kinds of timing that the NIC's top needs for its own
buffers and time-outs (Zealandia-DVU interface, Snoop input, Scheduling and
APB). Here is where each comes from.

Burst into one bank
~~~~~~~~~~~~~~~~~~~

A snoop for slice 0 taken in cycle 1 reaches its bank's set buffer in cycle
10. It spends one cycle each in the port register, the skid buffer, the two
cycles of the group table read, the slice's FIFO, the slice port register,
the slice's snoop queue, the watch read, the watch check and the set queue.
From cycle 11 the bank reads and writes one set every two cycles, so every
buffer in front of it fills at half a snoop a cycle. The port stops when the
skid buffer would hold four snoops, which happens once the slice's FIFO has
no free slot, and that needs the slice's 8 snoop credits in use first. We
traced the first burst of bank 0 of slice 0 from idle in the RTL: when
``snoop_ready`` fell after the 37th transfer, 26 snoops were on their way
(4 in the port register and skid buffer, 8 in the table read and the FIFO, 7
under credits in the slice's port register and snoop queue, 4 in the set
queue and 3 in the set buffer) and 11 sets had left for the bank. The same
count holds in every bank of every slice, because their paths are copies.
With the bank's rate of one set in two cycles, the k-th snoop after that is
taken by cycle 2k - 36.

The set buffer's four entries are part of the 37. With two entries the port
stops two snoops sooner.

Drain
~~~~~

Once snoops stop, the DRR serves the pending queues round by round. In one
round each pending tenant gets one visit and up to its quantum of grants.
Visits open one a cycle into 16 slots. A tenant picked while its last visit
is still open waits for it to close, so a round cannot end before its
slowest visit. Inside a visit a pair gets a second scan only when nothing
else is eligible (DR-11), so a visit that needs g grants in one slice takes
up to g loops of at most 12 cycles there. A round of n tenants therefore
lasts at most ceil(n / 16) x (16 + 12 x G) cycles plus the time its scans
take, where G is the most grants that one visit needs in one slice. The DRR
issues one scan a cycle, but a slice completes at most ``ENGINES`` scans in
each loop of at most 12 cycles, so the P pending queues need at most
max(P, 12 x ceil(P(s) / ``ENGINES``)) cycles of scans, where P(s) counts
those of the busiest slice. With R rounds and 40 cycles for the last loops
and the egress, the drain ends within
D = 40 + max(P, 12 x ceil(P(s) / ``ENGINES``)) + R x ceil(n / 16) x
(16 + 12 x G). The figure is a bound, not an estimate. For 115 queues of 15
tenants in slice 0 at ``ENGINES`` = 4, D is 40 + 348 + 112 = 500 cycles. A
tenant that is alone is reopened at once, so its drain is far shorter (the
alone run's 4,096 queues drain in about 4,100 cycles).

One slice alone
~~~~~~~~~~~~~~~

With every pending queue in one slice, the slice's ``ENGINES`` engines are
the only ones at work, and each completes one scan per loop. The loop takes
10 cycles without bank contention and at most 12 with it, so the slice gives
at least ``ENGINES`` grants in 12 cycles, as long as every engine has a scan
that takes a queue. That holds when at least 2 x ``ENGINES`` tenants are
pending there, because the DRR then always has a pair with no scan in flight
and sends no second scan that could come back empty. The bench run on the
RTL gave 781 grants in 2,000 cycles with 24 such tenants, against the bound
of 667.

APB access
~~~~~~~~~~

The slave samples the setup phase at ``pclk`` edge S, moves to its wait
state at S + 1 and raises its request at S + 2. The request passes two
``clk`` stages, which takes between one and two ``clk`` periods, and the core
then spends C cycles before it raises the acknowledge. The acknowledge passes
two ``pclk`` stages, ``apb_pready`` is registered on the next edge and is
sampled high one edge later. The access therefore takes
N = 5 + ceil(A / T\ :sub:`pclk`) cycles with (C + 1) x T\ :sub:`clk` < A
<= (C + 2) x T\ :sub:`clk`. C is 3 for a register (request seen, the
register's answer, the acknowledge), 6 and 7 for a group table write and
read and 7 and 9 for a tenant table read and write, because a table access
waits for its port and the macro's read, and a tenant write is a
read-modify-write of the 64-bit row. A watch access goes through the slice's
configuration port as a read-modify-write of a 128-bit row, 11 cycles for a
read and 16 for a write whose set is taken at once. Under a snoop stream the
write's set waits for a free set buffer entry, and with sets alone in the
bank the entries are freed in pairs every four cycles, so the wait is at most
3 cycles and C at most 19. At 952 ps and 5 ns, (19 + 2) x 0.952 = 19.99 ns is
under four ``pclk`` periods, so N stays 9. The margin is 8 ps, so the figure
holds only at these periods. The cycle counts C were read from the RTL in
simulation for each kind of access.

Targets
-------

These are the targets of Zealandia-DVU requirements that the sizes below are
derived from. Timing targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold
also at FF.

============================== ====================================
Item                           Target
============================== ====================================
Core clock ``clk``             952 ps (1.05 GHz)
APB clock ``pclk``             5 ns, asynchronous
Scan shift and capture         10 ns
Clock uncertainty              30 ps setup, 8 ps hold
Clock insertion, flat          at most 650 ps
Clock skew, flat               at most 120 ps
Size                           about 280,000 cells and 22 SRAMs
Partition utilization          64%
Die                            about 1.5:1
Channels                       at most 12 um
Static IR drop                 3% per rail, both levels together
SLVT cells                     at most 32%
Scan chain length              at most 1,500 flops
BIST run                       at most 20,000 cycles
Grant loop                     at most 12 cycles without contention
============================== ====================================

Size
----

The requirements estimate about 62,000 cells a slice and 280,000 in all. The
number of scan engines is the one free parameter, so we synthesized the slice
at every ``ENGINES`` value (runs F1 to F5 of Trial synthesis) and took the
value whose count comes nearest. The totals use the S5 top (33,327 cells).
Counts are standard cells without SRAMs, as synthesized, before scan and
placement.

======= ============ ============================== ============
ENGINES Slice cells  Total, 4 x slice + top         Registers
======= ============ ============================== ============
1       39,765       4 x 39,765 + 33,327 = 192,387  8,816
2       46,222       4 x 46,222 + 33,327 = 218,215  9,116
3       53,252       4 x 53,252 + 33,327 = 246,335  9,416
4       58,476       4 x 58,476 + 33,327 = 267,231  9,716
5       65,973       4 x 65,973 + 33,327 = 297,219  10,016
======= ============ ============================== ============

``ENGINES`` = 4 is 6% under the 62,000 per slice and 5% under 280,000 in all.
Five engines would be 6% over per slice and 6% over in all, and four already
give one scan a cycle (see The grant loop). We keep 4, which is also the
value the loop was planned with.

The planned size is therefore the measured one. Run S5 of Trial synthesis,
with the slice as in S3, gives:

============ ============== ============ ==================== =================
Level        Planned, first Measured     Planned from now on  Sign-off ceiling
============ ============== ============ ==================== =================
Slice        62,000         58,476       about 58,500         124,000
Top          30,000         33,327       about 33,300         60,000
Whole        280,000        267,231      about 267,000
============ ============== ============ ==================== =================

The mission's figure of about 280,000 cells stays as it is. Both levels sit
well under their sign-off ceilings. The slice has 9,716 registers and the top
6,565 (6,564 flops and the table clock gate). The top's DRR was reworked
between S3 and S5, which took the top from 39,327 cells to 33,327.

The scan engines' followers (see Scan engine and bank) moved the counts
again. Run S8 of Trial synthesis gives 61,135 cells for the slice (9,809
registers) and 34,052 for the top, 278,592 in all, within 0.5% of the
mission's figure, and the planned size from now on is about 61,100 a slice,
34,100 for the top and 278,600 in all. The slice's cells then need 65.6%
utilization of the frozen outline (see Slice outline), whose area is a goal
of the specification.

Floorplan
---------

::

                             north
      +-------------------+---------+-------------------+
      | slice 1   MX      |         | slice 3   R180    |
      |                   |  spine  |                   |
 west +----- channel -----+  (top)  +----- channel -----+ east
      | slice 0   R0      |         | slice 2   MY      |
      |                   |         |                   |
      +-------------------+---------+-------------------+
      clk at the southwest corner    rst_n, APB, test at the spine's south end

Cell area
~~~~~~~~~

Both floorplans size from the synthesized netlist, with every flop counted at
the area of the mux-D scan flop that replaces it after the floorplan. That
gives 8,359.3 um2 for the slice's 58,476 cells (0.143 um2 a cell, 16.6% of
them flops) and 5,063 um2 for the top's 33,327 cells (0.152 um2 a cell,
19.7% flops). The first estimate, made before synthesis, assumed 22% flops
and 0.147 um2 a cell.

Slice outline
~~~~~~~~~~~~~

The slice's height moves in steps of 8.64 um, the smallest step that keeps
the rows (0.27 um) and the M4 and M6 tracks (0.048 and 0.064 um) in place
when a copy is mirrored. Its width moves in steps of 1.728 um for the site and
the vertical tracks. The core sits 0.864 um inside the die at the sides and
1.08 um at the top and bottom.

With slices W by H, a spine of 40.014 um and an 11.88 um channel (44 rows, the
most within 12 um), the die is 2W + 40.014 by 2H + 11.88. Setting W = A / H
and the die to 1.5:1 gives 3H\ :sup:`2` - 22.19H - 2A = 0, where A is the core
area. The floorplan script takes the height step nearest the root and the
width from the area. The 40.014 um spine is the planning value. The top then
sets its own spine from its cells (see Spine and die), and the die follows.

The figures below are those the floorplan script printed for the slice
placement of the S3 netlist. Utilization counts cells, taps and macros over
the core.

============================= ========================================= ===========
Quantity                      Arithmetic                                Result
============================= ========================================= ===========
Cell area                     58,476 cells, flops as scan flops         8,359.3 um2
Macro area                    16.72 x 84.0 + 4 x 16.72 x 21.6           2,849.1 um2
Taps                          two end caps and one tap per 25 um a row  99.0 um2
Core area A                   (8,359.3 + 2,849.1 + 99.0) / 0.64         17,667.8 um2
Height for 1.5:1              root of the equation above                112.29 um
Die height H                  13 steps of 8.64 um                       112.32 um
Core width                    A / 110.16 = 160.38, plus margins,        160.704 um
                              rounded up to 94 steps of 1.728 um
Die width W                   160.704 + 2 x 0.864                       162.432 um
Utilization                   11,307.4 / (160.704 x 110.16)             63.9%
============================= ========================================= ===========

After placement the floorplan check reads 63.0% (8,717 um2 of cells and taps
in 13,844 um2 of rows outside the blocked areas), and the placer's own figure
after repair is 65%. Both lie inside the check's band of 60 to 68%.

Note that the width follows the netlist in steps of 1.728 um. Earlier slice
netlists came out between 160.704 and 164.160 um wide, the latter for R9 of
Slice placement runs (8,416.5 um2 of cells, A = 17,758 um2).

Spine and die
~~~~~~~~~~~~~

The top's floorplan script sets the spine from the top's own cells at 64%. It
adds 12% for the growth from the scan netlist to the placed design, which is
what the first top placement measured, and the macros' keep-out. The channel
mouths (12 um of each channel next to the slices' outer edge) hold rows that
count towards the total.

============== ============================================== =====================
Item           Arithmetic                                     Result
============== ============================================== =====================
Placed cells   5,063 x 1.12                                   5,670 um2
Rows needed    5,670 / 0.64                                   8,859 um2
Macro keep-out (16.72 + 2.16) x 43.08 + (8.36 + 2.16) x 43.08 1,267 um2
Mouth rows     2 x 12 x (11.88 - 1.08)                        259 um2
Die height     2 x 112.32 + 11.88                             236.52 um
Spine          (8,859 + 1,267 - 259) / 236.52 + 2.16 = 43.88, 43.902 um
               rounded up to the 0.054 um site
Die width      2 x 162.432 + 43.902                           368.766 um
Aspect         368.766 / 236.52                               1.56
Die area       368.766 x 236.52                               0.0872 mm2
============== ============================================== =====================

In the top placement of the S5 netlist the floorplan check reads 63.3% for the
top's own rows (5,631 um2 of cells in 8,892 um2 of rows). Both channels are
11.88 um and the spine 43.90 um.

The slices abut the die edges. Coordinates below are in um from the die's
southwest corner.

======== ============= ====================== ===============================
Slice    Orientation   Lower-left corner      Outer edge
======== ============= ====================== ===============================
0        R0            (0, 0)                 west
1        MX            (0, 124.20)            west
2        MY            (206.334, 0)           east
3        R180          (206.334, 124.20)      east
======== ============= ====================== ===============================

The spine runs from x = 162.432 to 206.334 over the full height. The west
channel lies between slices 0 and 1 (y = 112.32 to 124.20) and carries the
snoop and refetch buses, and the east channel lies between slices 2 and 3 at
the same height and carries the grant bus. Only the port registers at the
channel mouths, the trunk repeaters and repair buffers belong in the channels.
A soft blockage keeps global placement out of them and lets legalization use
their rows, which also hold the fixed taps.

The slices' ports cover nearly the whole of their spine edges (3 to 105 um
from the slice's south corner), so a table macro against either spine edge
would block about 40 um of ports. Both table macros therefore stand R0 in the
middle of the spine's north end, with their pins facing west and a lane of
about 13.6 um on each side of the tenant table:

============= ======== ===================== ========================
Macro         Orient   x (um)                y (um)
============= ======== ===================== ========================
Tenant table  R0       176.02 to 192.74      194.50 to 236.50
Group table   R0       180.20 to 188.56      151.44 to 193.44
============= ======== ===================== ========================

Inside the slice
~~~~~~~~~~~~~~~~

In the slice's R0 view the outer edge is west, the spine-facing edge is east,
and the channel-facing edge is north. Positions are from the slice placement
of the S3 netlist.

============= ======== ===================== ======================== ==========
Macro         Orient   x (um)                y (um)                   Pins face
============= ======== ===================== ======================== ==========
Watch bitmap  MY       0.864 to 17.584       15.12 to 99.12           east
Bank 0 to 3   MY       24.192 to 40.912      10.80 to 103.68, a       east
                                             column with 2.16 um gaps
============= ======== ===================== ======================== ==========

The watch macro stands at the outer edge of the core and the four banks in a
column beside it, all with their pins facing the logic. Note that the watch's
pins face the back of the bank column. Its pins leave on M4 into the 6.6 um
channel between the two macro columns and cross the banks on M5 and M6.
Nothing is placed in that channel. Its rows are removed as well as blocked,
so that no tap or end cap lands in rows that short. The bank controllers sit
beside the banks, the engines and summary in the middle, and the 173 port
registers in a 2.16 um strip along the east edge.

Pins
~~~~

=============================== ============== ======== ======= ==============
Pins                            Edge           Layers   Count   Place
=============================== ============== ======== ======= ==============
Snoop and refetch               west           M4       84      channel mouth
Grant                           east           M4       27      channel mouth
``clk``                         south          M7       1       x = 2.5 um
``rst_n``, APB, ``test_mode``,  south          M3       182     spine's south
``scan_en``, scan                                               end
Slice ``req_``, ``res_``,       east (R0)      M4       86      channel side
``snp_``, ``pend_``                                             of ``clk``
Slice ``cfg_``, ``reset_n``,    east (R0)      M4       114     other side of
``bist_``, ``test_mode``,                                       ``clk``
``scan_``
Slice ``clk``                   east (R0)      M4       1       middle,
                                                                y = 56.16
=============================== ============== ======== ======= ==============

The slice's pins sit on every eighth M4 track (0.384 um) with 40 tracks
between groups. After mirroring, the loop pins of all four slices lie near the
die centre. Every top port is registered next to its pin, so the snoop and
refetch registers stand in the west channel mouth and the grant registers in
the east one.

Clocking
--------

The core clock enters at the southwest corner. On this kit M7 runs north and
south and M6 east and west. The slices own M1 to M6 and M8 and M9 carry power
only, so no layer above slice 0 can take the trunk east (DR-7). The trunk
therefore runs north on M7 along slice 0's west edge to the mouth of the west
channel, then east on M6 along the channel's centre line to the spine centre,
which is the root. Taps run up and down the spine on M7, and at each row of
slices one tap buffer drives the two slice clock pins about 22 um to either
side.

=============== ====== =========================== ======================= ========
Segment         Layer  From                        To                      Length
=============== ====== =========================== ======================= ========
Trunk, north    M7     pin (2.5, 0)                (2.5, 118.26)           118 um
Trunk, east     M6     (2.5, 118.26)               root (184.38, 118.26)   182 um
Tap, vertical   M7     root                        y = 56.16 or 180.36     62 um
Tap, across     M6     spine centre line           slice clock pins        22 um
=============== ====== =========================== ======================= ========

The trunk and taps have a non-default rule of double spacing at the default
width, and repair leaves them alone. A double width was tried first, but the
kit's width tables on M6 and M7 jump from 0.032 um to 0.16 um, so the router
turned every double-width wire into tapers (top route record, run T3). No top row lies under slice 0, so the pin's
driver (BUFx2) drives the whole M7 run, about 20 fF. From the kit's SS
Liberty that stage takes about 100 ps, and it is the slowest one. The channel
has four BUFx16f buffers, the first at the channel mouth and the last the
root, three steps of about 61 um apart. A BUFx16f with 20 to 40 ps input slew
takes 28 to 38 ps into 12 to 23 fF, and 61 um of double-spaced M6 adds a few
picoseconds, so we count 35 ps a stage.

Each slice's tree is built to a fixed insertion of 280 ps from its clock pin
to every flop and macro clock pin. We fix it, rather than minimize it, so that
the top can be balanced before the slice is final. The macro clock pins hang
on the register tree and count in the slice's skew. The top balances its own
sinks to the slices' mean arrival. Those are the spine's flops and two macros,
which hang on one buffer beside the root, and the port registers at both
channel mouths. No clock tree has been built yet, so the insertion figures
below are estimates.

=================================== ======= ============= ============
Insertion                           Stages  Estimate (ps) Budget (ps)
=================================== ======= ============= ============
Pin's driver into the M7 run        1       100
Channel buffers, the last the root  4       140
Tap buffer to the slice pins        1       35
Top, pin to slice pin               6       275           300
Slice, clock pin to sinks                   280           300
In hand                                                   50
Flat, pin to slice sinks                    555           650
Top's sinks                                 555 +/- 40
=================================== ======= ============= ============

The top's share has only 25 ps in hand, most of it lost if the pin's stage
is slower than estimated. The first thing to measure after the clock tree is
that stage.

================================================= ============
Skew                                              Budget (ps)
================================================= ============
Inside a slice                                    50
Between the four slice clock pins                 30
Top's sinks against the slices' mean              40
Flat                                              120
================================================= ============

The APB clock has a separate pin on the south edge and a small tree in the
spine's south end. It is asynchronous to ``clk`` and is not balanced against
it. In ``shift`` and ``capture`` both clocks come from the tester on their own
pins.

Power grid
----------

======= ==================================================================
Level   Grid
======= ==================================================================
Slice   M1 and M2 rails, M5 straps north and south at 5.4 um, M6 straps
        east and west at 5.4 um. The M6 straps are the slice's supply
        pins, twenty a rail, 0.288 um wide. Over each bank, 0.216 um M5
        straps every 2.16 um join the macro's M4 supply stripes to the
        pins, each through one row of 0.216 um V4 cuts on a 72 nm M4
        plate inside the stripe (a plate of the stripe's 96 nm, an even
        multiple of M4's minimum width, breaks rule M4.W.3). Over the
        watch bitmap the core's M5 straps join its stripes.
Top     The same rails and M5 and M6 straps in the spine and channels,
        with M7 straps every 10.8 um a rail. Over each slice, M7 straps
        every 2.16 um a rail land on the slice's M6 pins. M8 and M9 carry
        power only, in 2 um straps over the whole die.
======= ==================================================================

Each bank draws about 5 mW (the requirements' 4 mW for each 128x64 macro
and its Liberty power) through M4 stripes 16.7 um long. With only the
core's three 0.12 um M5 straps a rail across it, that current ran up to
5.4 um along a strap to the next pin, and the slice dropped 1.34%. The
banks' own straps and the pins at 5.4 um bring it to 0.44%.

Currents
~~~~~~~~

The top's grid is sized from the currents that sign-off measured at the
typical corner (0.70 V), where the static drop is judged, with each SRAM at
its Liberty power and the requirements' estimate on top. The figures are
those of power and IR run I5 of both levels.

========================== ========== ============
Load                       mW         mA a rail
========================== ========== ============
One slice                  53.2       76.1
Four slices                213.0      304.3
Top's logic                12.8       18.3
Table SRAMs                10.2       14.6
Die                        236.1      337.2
========================== ========== ============

The first sizing assumed 2.5 W/mm2, which is 218 mW over the die. The top's
drop of 1.66% scales with the slices' current, so the grid must be sized
again if a slice's power rises above about 64 mW. The slice of release 1.5
draws 53.5 mW (whole run S36), and its own drop is 0.81%. The top of
release 1.5 drops 1.66% (whole run S37) with the whole block at 237.2 mW.

The drop of the two levels adds, so the 3% limit per rail is split between
them. The limits are in percent of the supply. At 0.70 V they come to the
millivolts below.

========== ======== ======= =============== ================================
Level      Share    mV      Current (mA)    Path
========== ======== ======= =============== ================================
Slice      1.0%     7.0     76.1            M6 pins down to the rails
Top        2.0%     14.0    337.2           bumps down to the slice pins and
                                            the spine's rails
========== ======== ======= =============== ================================

Bumps are modelled on a 50 um pitch for each rail, with VSS offset by 25 um in
both directions. VDD sites are at (25 + 50i, 25 + 50j) and VSS sites at
(50 + 50i, 50 + 50j), which on this die gives 35 VDD and 28 VSS sites, or 5.4
and 6.8 mA a site on average. A slice covers about seven bump cells of a rail.

Note that sign-off draws each slice's current at a single node, joined to
every pin stripe of the rail where it crosses the slice's centre line (x =
81.2 um for slices 0 and 1, 287.6 um for slices 2 and 3). The whole 76.1 mA
of a rail then leaves the top's grid along one north-south line, 3.8 mA on
each stripe. The slice's cells draw it over the whole slice, which is far
easier on the grid. We size for a draw on any north-south line across a
slice, so that the result does not hang on where the centre line falls
against the straps or the bumps.

Layers
~~~~~~

====== ============= =========== ========= ===============================
Layer  Sheet (ohm)   Width (um)  ohm/um    Width limit
====== ============= =========== ========= ===============================
M6     0.38          0.288       1.32      slice's own pins
M7     0.40          0.544       0.74      widest in the width table
M8     0.40          2.0         0.20      widest that the DRC deck allows
M9     0.40          2.0         0.20      widest that the DRC deck allows
====== ============= =========== ========= ===============================

The sheet resistances of M6 and M7 are the extraction rules' resistance per
micron at minimum width times that width (11.9 and 12.5 ohm/um at 0.032 um).
For M8 and M9 the rules give 0.34 and 0.36 ohm a square, and sign-off takes
0.40, which we use. A cut of V6 or V7 is 8.2 ohm and one of V8 6.3 ohm (the
platform's RC settings). Straps of M8 and M9 that are 1 um wide or more need
1 um of spacing, so a VDD and VSS pair of 2 um straps takes 6 um, and a rail
can have at most a third of either layer. M6 and M7 stop at 0.544 um.

Budget
~~~~~~

The path runs from a bump down M9, across M8, down M7 and along the slice's
pin stripes to the draw line. The line is worst placed halfway between two
M7 straps of its rail and halfway between two bump columns. The twenty
stripes of a rail are joined at the draw node, so they act in parallel.

================= ============================ ========== ========= ========
Segment           Design                       ohm        mA        mV
================= ============================ ========== ========= ========
Pin stripes, M6   M7 straps of the rail every  1.43 each  1.90 each 2.7
                  2.16 um, 1.08 um at most to  way        way
                  the nearest
V6                4 x 7 cuts at each crossing  0.29       1.90      0.6
M7, M8 to pin     M8 straps of the rail every  0.74       1.90      1.4
                  6 um, fed from both sides
V7                18 x 5 cuts at each crossing 0.09       2.1       0.2
M8 to the columns about 17 straps of the rail  0.20 per   38.1 per  7.6
                  across the pins, 25 um each  side       side
                  way to a bump column
M9 and bumps      spreading from each site     0.28       19.0      5.3
                  into the M8 and M9 mesh
Worst line                                                          17.8
================= ============================ ========== ========= ========

The M8 segment counts the straps over the pins and half as many again above
and below, since the current fans out north and south as it crosses. The
spreading term takes each site's feed points as a source 4 um across and
the mesh as one sheet, at the geometric mean of 1.2 ohm a square across
(M8) and 0.75 ohm a square along (M9 with the M7 over the slices). About
four sites feed a slice's line. The worst line comes to 2.5%, over the 2%
share, which it reaches at about 60 mA a slice (42 mW). The budget is
pessimistic: sign-off's centre lines read 1.66% at the same current (run
I5). A slice whose current is drawn on a worse-placed line is not held to
2% by this grid, and M8 and M9, which carry most of the drop, are already
at their limits.

Each choice follows from one term of the budget:

- M7 over a slice at 2.16 um a rail (0.544 um straps with 0.536 um gaps).
  At the spine's 10.8 um, the centre line of the slices lies 4.0 and 6.8 um
  from the nearest straps, and the pin stripes alone cost 14 mV. The slice
  grid starts 5.4 um in from each slice's west edge, which keeps the trunk's
  M7 track along slice 0's west edge free. Over a slice the top routes no
  other signal, so the straps take no track that routing needs.
- M7 in the spine and channels stays at 10.8 um a rail, so that the top's
  signals and the clock taps keep their M7 tracks. The top's own cells draw
  18.8 mA in all, spread over the spine.
- M8 at 6 um a rail and M9 at 50/7 = 7.14 um a rail, both 2 um wide, which is
  the most the layers allow. The M9 pitch is an odd fraction of the bump
  pitch, so straps of each rail pass through every site of that rail.
- Via arrays with a 0.078 um cut pitch on V6 and 0.114 um on V7 and V8, as
  the DRC deck's via spacing needs.

Sign-off read 1.52% on VDD and 1.66% on VSS in run I5 (Top power grid runs),
at the slices' centre lines.

Routing layers
--------------

======= ===================== ===================================== ================
Level   Signals               Clock                                 Power
======= ===================== ===================================== ================
Slice   M2 to M6              M4 to M6                              M1, M2, M5, M6
Top     M2 to M7              trunk on M7 and M6, taps on M7 and    adds M7, M8, M9
                              M6, with the non-default rule
======= ===================== ===================================== ================

Over a slice the top can use only M7, north and south. The top's signals
therefore go through the channels and the spine, and nothing else crosses a
slice.

Port budgets
------------

Top ports
~~~~~~~~~

Delays count from the mean clock arrival at the registers. Each port is
driven or loaded by a BUFx2 and 4 fF outside the die. What is left inside
is the period less the budget and the 30 ps setup uncertainty. It covers one
port register, one buffer and a short wire.

=============== ============ ======== ============ ===================
Interface       Edge         Clock    Budget (ps)  Left inside (ps)
=============== ============ ======== ============ ===================
Snoop           west         clk      350          572
Refetch         west         clk      400          522
Grant           east         clk      500          422
Scan            south        clk      238          684
Scan chain 5    south        pclk     1,250        3,720
APB             south        pclk     2,000        2,970
=============== ============ ======== ============ ===================

The scan ports get a quarter of the period in every mode, which is 238 ps in
``func`` and 2.5 ns in ``shift`` and ``capture``. Chain 5 shifts on ``pclk``,
so ``scan_in[5]`` and ``scan_out[5]`` take a quarter of the ``pclk`` period
(1.25 ns in ``func``) and are timed against ``pclk`` with a hold check like
any other port, not as a crossing from ``clk``. They carry no function, but
``scan_out`` stays a timed endpoint. Minimum delays are 0 ps.

Slice ports
~~~~~~~~~~~

Every slice port except ``clk``, ``test_mode``, ``scan_en`` and the scan
chain ports is registered on both sides of the edge, so a crossing is one
register-to-register path over one period, shared by the top and the slice.
The top's share at SS is estimated as follows. A top register can be 40 ps
from the slices' mean arrival, and one slice's pin 30 ps from another's, so
the skew against one slice is up to 70 ps.

======================================= ============== ==============
Top's side (ps)                         Into the slice Out of it
======================================= ============== ==============
Scan flop clock to output, 94 x 1.05    99
One buffer on 40 um of spine wire,      76             76
72 x 1.05
Skew against the slice's mean           70             70
Setup of the top's register                            43
Top's share                             245            189
======================================= ============== ==============

We give the outside 30% of the period each way, 0.30 x 952 = 286 ps, which
covers both shares with room. The slice then keeps 952 - 286 - 30 = 636 ps
after uncertainty for its own side of each crossing. The slice's SDC sets
286 ps as both the maximum input and the maximum output delay on every port
but ``clk`` and ``test_mode``, from the mean clock arrival, and 0 as the
minimum. Hold is left to each side and is repaired after the clock tree. The
slice's inputs are driven by a BUFx2 and its outputs loaded with 4 fF.

Resets and initialization
-------------------------

Each reset pin feeds a ``dvu_reset_sync`` of three stages in its clock domain,
and all other flops use synchronous reset. ``rst_n`` must stay low for at
least 10 ns, which is two ``pclk`` periods, so that the APB side sees every
core reset. Counting edges of ``clk`` from the one after ``rst_n`` falls,
stage 1 is low after edge 1 and stage 2 after edge 2. Stage 2 has settled, and
``snoop_ready``, ``refetch_valid`` and ``grant_valid`` take their next value
from it (``settled_n``), so they are low after edge 3 (DR-8, DR-14). Stage 3
is the internal reset. It is low after edge 3 too, so the logic behind each
port is first reset at edge 4, one edge after its port closed, and it reaches
the slices' logic two edges later through the edge registers. ``apb_pready``
closes the same way on ``pclk``. No port register samples a first stage, whose
output can be metastable, so a port can never disagree with the logic behind
it.

The test-mode bypass (``reset_n`` follows the pin when ``test_mode`` is 1) is
placed as an AO22 cell and an inverter. A plain multiplexer is built by
synthesis with a consensus term, which leaves the pin a timing arc to every
reset flop even with ``test_mode`` at 0.

At power-on ``rst_n`` must stay low until four ``pclk`` periods (20 ns) after
``presetn`` fell. The APB side's ``request`` register is cleared only at
``pclk`` edge 4 of ``presetn``, and a core side that leaves reset earlier
samples its power-up value through ``u_request_sync``. A gate-level run from
X showed this with both pins at 11 ns, where ``apb_pready`` stayed unknown.

After ``rst_n`` rises each slice clears its four banks and its watch bitmap in
parallel, and the top clears both tables. The 256 rows of the watch bitmap set
the time. Zealandia-DVU interface (Initialization, resync and BIST) requires
the clear to end within 300 cycles of the internal reset's release. We need
260, counted from the edge at which the internal reset rises, and the three
synchronizer stages add 3 more when counted from the pin.

================================================ ======
Step                                             Cycles
================================================ ======
Reset through the two edge registers             2
256 watch rows, the first in the first cycle     256
after the slice's reset
``cfg_init_done`` through the edge registers     2
Total, to ``STATUS.init_done``                   260
================================================ ======

``presetn`` resets only the APB slave. The slave then holds ``apb_pready`` low
until the core's busy level reads low, so an access in flight finishes and its
answer is dropped (DR-6). BIST ends with the same clear as a reset.

Modes
-----

========= ============ ============ ============= =========== ===================
Mode      ``clk``      ``pclk``     ``test_mode`` ``scan_en`` Constraint set
========= ============ ============ ============= =========== ===================
func      952 ps       5 ns         0             0           functional
bist      952 ps       5 ns         0             0           functional, BIST
                                                              controllers active
shift     10 ns        10 ns        1             1           scan shift
capture   10 ns        10 ns        1             0           stuck-at capture
========= ============ ============ ============= =========== ===================

All modes use 30 ps of setup and 8 ps of hold uncertainty and 5% derates,
with 10% on the cell delays of the macros' typical-only views. The BIST
select comes from the controller's ``active`` flop, so no case analysis or
exception touches an SRAM path in ``func`` or ``bist``. At-speed transition
test is not in this release.

The ``pclk`` and ``clk`` domains meet only at the APB request, acknowledge and
busy levels and at the data those hold steady. Each crossing is bounded by
set_max_delay with the clock latency ignored (one ``clk`` period) and has no
hold check. In ``func`` and ``bist`` the clocks are asynchronous. In ``shift``
every flop loads its scan input and no chain crosses between them, and in
``capture`` the tester pulses the two clocks in different cycles
(Zealandia-DVU test description, Shift and capture clocking). The reset pins
are bounded the same way to their first synchronizer stage. Each
synchronizer's test bypass is placed as an AO22 cell and an inverter (Resets
and initialization), so with ``test_mode`` at 0 case analysis leaves the pin
no arc through it, and the SDC has no exception for the bypass. A formal
proof shows that with ``test_mode`` at 0 the synchronizer's output is its pin
three clocks late, so only the path to the first stage is real.

The two levels drive their clock gates' test enable from different pins. The
slice's BIST clock gate takes ``test_mode``, so it is open in both ``shift``
and ``capture``. The top's table clock gate takes ``scan_en``, so it is open
in ``shift`` and follows its functional enable in ``capture``. Both are open
during shift, which is what the chains need.

Test
----

Scan chains
~~~~~~~~~~~

The design is full scan with mux-D scan flops swapped in after the floorplan
and stitched by location after a first global placement, in bands from south
to north. A chain holds at most 1,500 flops, and no chain ends on a
synchronizer's first stage. The kit's scan flop has only an inverted output,
so a chain with an odd number of flops inverts. The four slices' chains are
identical because the slice is one hardened block. The top's chains are
``scan_in[5:0]``, and slice ``s`` has ``scan_in[6 + 10s]`` to
``scan_in[15 + 10s]``, 46 chains in all. Each ``scan_out[k]`` ends the chain
that starts at ``scan_in[k]``.

The flop counts below are from the synthesized netlists (S5, slice as in S3).

=========================================== ======== ========================
Slice part                                  Flops    Note
=========================================== ======== ========================
Cursor table                                3,864    256 x 15 and control
Summary and reserved-word mask              1,096    2 x 512 and control
Scan engines                                1,160    4 x 290
Bank controllers                            1,468    4 x 367
BIST controllers                            1,299    415 + 4 x 221
Slice ingress                               307
Slice configuration                         335
Port registers and slice control            187
Slice total                                 9,716
=========================================== ======== ========================

=========================================== ======== ========================
Top part                                    Flops    Note
=========================================== ======== ========================
DRR                                         2,865    1,024 pending
Egress                                      1,275
Ingress                                     1,068
Registers and counters                      772
APB slave                                   230
BIST controllers                            350      127 + 223
Reset synchronizers                         4
Top total                                   6,564    6,419 on ``clk``,
                                                     145 on ``pclk``
=========================================== ======== ========================

As stitched in the layout of whole runs S8 and S9 (Zealandia-DVU test
listing):

============ =========== ======= ============================ ======== =========
Level        Ports       Chains  Flops                        Copies   Length
============ =========== ======= ============================ ======== =========
Slice        scan_in     10      9,717, all on ``clk``        4        971 or
             [6+10s ..                                                 972
             15+10s]
Top          scan_in     5       6,476 on ``clk``             1        1,295 or
             [4:0]                                                     1,296
Top          scan_in[5]  1       146 on ``pclk``              1        146
============ =========== ======= ============================ ======== =========

Slice chains 7 to 9 hold 971 flops and invert, and chains 0 to 6 hold 972
and do not. The stitch traces each flop's clock pin back to its port, so the
146 ``pclk`` flops of the APB slave and its reset synchronizer get the last
chain of the top to themselves. The flop counts by part above are those of
the synthesis runs named there, before the changes for DR-12 to DR-19 added
a stage to each reset synchronizer and the stale tags of the DRR. A fifth
engine would add 300 flops to a slice (run F5), giving chains of about
1,002. A shift load of the longest chain takes 1,296 x 10 ns = 13.0 us.

Memory BIST
~~~~~~~~~~~

Each macro has a March C- controller beside it (2 at the top, 5 in each
slice). March C- makes 10 operations a word on each of two backgrounds, one
access a cycle, so 20 a word.

================= ======= ============================ ==============
Macro             Words   Cycles                       Count
================= ======= ============================ ==============
256-word macros   256     20 x 256 + 5 = 5,125         6
Pending banks     128     20 x 128 + 5 = 2,565         16
================= ======= ============================ ==============

All 22 start together, so the run is set by the 256-word macros. The top
waits for every done bit, then runs the same clear as after a reset (256
cycles), so we expect 5,125 + 256 = 5,381 cycles plus the edge registers and
the top's short waits. The latest bench run (``bist``) measured about 5,431
cycles from the start write to the first read of ``CTRL.bist`` as 0, which
includes the APB crossings of the polling. That is 27% of the 20,000-cycle
limit.

Threshold voltage
-----------------

Synthesis and repair may use LVT, RVT and SLVT cells. SLVT cells must stay at
or below 32% of the cells at each level, counted on the final netlist. If
each level meets the limit, so does the whole design.

========================================== ======= ====== ====== ======
Netlist                                    Cells   RVT    LVT    SLVT
========================================== ======= ====== ====== ======
Slice, synthesis S3                        58,476  92.5%  4.7%   2.8%
Slice, placed and repaired (S3 netlist)    62,724  88.3%  8.6%   3.1%
Top, synthesis S5                          33,327  88.2%  6.8%   5.0%
========================================== ======= ====== ====== ======

Placement repair added 1,265 buffers to the slice and moved about 4% of its
cells off RVT. SLVT stays far under the limit at both levels.

Measured figures
----------------

Every figure above that is not an estimate comes from one of these runs, all
at ``ENGINES`` = 4.

================================== ============================================
Run                                Figures
================================== ============================================
Trial synthesis, S5 (slice as S3)  cell and register counts, threshold mix
                                   after synthesis, flop counts by unit
Trial synthesis, F1 to F5          cells per slice for each ``ENGINES``
Slice placement of the S3 netlist  slice outline, macro positions, utilization,
                                   WNS +49 ps at SS (TNS 0, ideal clocks),
                                   62,724 cells, scan chains
Top placement of the S5 netlist    spine, die, top utilization, WNS +73 ps at
                                   SS (TNS 0, ideal clocks), scan chains
Latest bench run                   grant rates, BIST cycles
================================== ============================================

Hold before the clock tree is not meaningful and is not given. The figures
that still rest on estimates are the clock stage delays, the power and
currents, and the macro timing.

Open items
----------

The slice is signed off (whole run S8) and the top passes every check but
mutants (whole run S9), so the items left are those in ``signoff/pending``
and the known misses of the bench (Verification). The outlines are held at
their RTL-freeze size since the changes for DR-12 to DR-19 (slice
162.432 x 112.32 um, top spine 43.956 um), and the floorplan scripts report
how far the cells would size them.

The clock gates' test enables differ between the levels, on purpose. The
slice's gate holds only the BIST controllers and opens on ``test_mode``, so
they shift and capture like any flop. The top's gate holds the two table
SRAMs' clock and opens on ``scan_en``, so in ``capture`` the tables are
clocked only when an access asks for it. Both keep every flop on a clock in
shift.

The global router relaxes the tap nets' rule in its last rounds. The
detailed route keeps it, as the top's taper check shows (top route record),
and no DRC deck checks the trunk's double spacing beyond the LEF.
