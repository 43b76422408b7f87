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
the scheduler, the egress FIFOs and configuration. The slice (``dvu_slice``)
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
snoop. A snoop that passes goes into the FIFO of its slice and leaves it while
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
the queue into a refetch FIFO and a grant FIFO. The refetch leaves first, west
through the channel to the refetch port. A grant is offered only after the
agent has accepted its refetch, and grants leave in refetch order (DR-9). The
grant crosses the east channel to the grant port.

Configuration
~~~~~~~~~~~~~

``dvu_apb`` is the APB3 slave on ``pclk``. Each access crosses into the core
domain by a request and acknowledge handshake, and a busy level comes back
through a ``pclk`` synchronizer (DR-6). ``dvu_regs`` holds the registers and
counters and reaches the two tables directly. Watch rows are read and written
through each slice's ``cfg_`` port, which ``dvu_slice_cfg`` turns into a
read-modify-write of a 128-bit row. Resync and BIST start from ``CTRL``.

Levels and units
----------------

======================= ======== =====================================================
Unit                    Level    Job
======================= ======== =====================================================
``dvu_ingress``         top      snoop register and skid buffer, window check, group
                                 table read, one FIFO per slice
``dvu_drr``             top      pending vector (256 x 4), deficits, up to 16 open
                                 visits, tenant table, engine credits
``dvu_egress``          top      result registers, refetch and grant FIFOs
``dvu_apb``             top      APB3 slave on ``pclk`` and the crossing
``dvu_regs``            top      registers, counters, table and watch access, resync
                                 and BIST control
``dvu_slice_ingress``   slice    watch read, unwatched drop
``dvu_bank``            slice    read-modify-write of one pending bank, set buffer,
                                 row reservation, forwarding
``dvu_summary``         slice    512-bit nonempty vector
``dvu_cursor``          slice    one 15-bit cursor per tenant
``dvu_scan_engine``     slice    ``ENGINES`` copies, one scan each per loop
``dvu_slice_cfg``       slice    watch access, clear after reset or BIST, resync copy
``dvu_bist_march``      both     one March C- controller beside each macro
======================= ======== =====================================================

The SRAMs, clock gates and synchronizers sit behind the wrappers in
``rtl/common``. ``ENGINES`` is set in ``rtl/dvu_config.vh`` (planned 4,
accepted 1 to 5).

Scheduling in the DRR
~~~~~~~~~~~~~~~~~~~~~

The DRR keeps up to 16 tenant visits open in round-robin order, which is more
than the loop is long. It opens at most one visit a cycle, because opening
reads the tenant table for the range and quantum. It sends at most one scan a
cycle, from the oldest open visit that has an eligible slice. A pair is
eligible when it is pending and its slice has a free engine credit. A pair
that already has a scan in flight gets another only when no open visit has an
eligible pair without one (DR-11). A visit with nothing eligible does not
block the others.

A scan charges one unit of deficit and an empty result refunds it. A visit
closes when its tenant's deficit is spent or the tenant has no pending slice.
Unspent deficit stays with the tenant while it is pending. When one tenant is
the only one pending, the pointer reopens it behind its current visit.

A result with ``more`` clear clears the pair's pending bit. If a pend event
for the same pair arrives in the same cycle, the clear is applied first, so
the pair stays pending.

Scan engine and bank
~~~~~~~~~~~~~~~~~~~~

A scan searches the summary for the first nonempty, unreserved word from the
cursor's word upward through the tenant's range, with wrap-around. It reserves
that word in the slice's 512-bit reserved-word mask. The selection stage also
compares against the word reserved in the cycle before, which the search has
not seen yet. No two scans ever hold one word, so no queue is granted twice.
The bit pick and cursor rules are those of Zealandia-DVU interface,
Scheduling (DR-1, DR-10).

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
We carry them at SS with a 10% derate (240 ps and 55 ps), so the macro
timing figures here are estimates. The bank read cycle then leaves 952 - 30 -
240 - 45 = 637 ps for the wire from the macro pins and the bit search, where
45 ps is the scan flop's setup at SS. Each macro input also needs 55 ps of hold,
so we leave room beside the pins for the delay cells that hold repair adds.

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
9     top     FIFO writes, pending update, engine credit returned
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

The egress FIFOs must not throttle this rate. At one grant a cycle about 10
scans are in flight. A grant also waits about 4 cycles for its refetch's
acceptance to come back from the west port. The DRR stops when scans in flight
plus FIFO entries reach the depth, so each FIFO needs at least 10 + 4 = 14
entries. We use 24, which also rides out short stalls of ``grant_ready``
without stopping the DRR.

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
Partition utilization          64%
Die                            about 1.5:1
Channels                       at most 12 um
Static IR drop                 3% per rail, both levels together
SLVT cells                     at most 32%
Scan chain length              at most 1,500 flops
BIST run                       at most 20,000 cycles
Grant loop                     at most 12 cycles without contention
============================== ====================================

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

We size from synthesized cell counts with scan flops in place. Until the
trial synthesis gives counts we use the requirements' estimates of 62,000
cells a slice and 30,000 at the top. About 22% of the cells are flops (see Test), all mux-D scan
flops after the swap. From the kit's LEF, SDFHx1 is 0.3645 um2, and the mean
of 21 common gates (INVx1, INVx2, BUFx2, BUFx4, NAND2xp5, NOR2xp33, NAND3xp33,
NOR3xp33, AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5, AND2x2, OR2x2, AO21x1,
AO22x1, XOR2xp5, XNOR2xp5, MAJIxp5, AOI211xp5, OAI211xp5) is 0.0854 um2. The
average cell is then 0.22 x 0.3645 + 0.78 x 0.0854 = 0.147 um2.

Slice outline
~~~~~~~~~~~~~

The slice's height moves in steps of 8.64 um, the smallest step that keeps
the rows (0.27 um) and the M4 and M6 tracks (0.048 and 0.064 um) in place
when a copy is mirrored. Its width moves in steps of 1.728 um for the site and
the vertical tracks. With slices W by H, a 40.014 um spine (40 um on the site
grid) and an 11.88 um channel (44 rows, the most within 12 um), the die is
2W + 40.014 by 2H + 11.88. Setting W = A / H and the die to 1.5:1 gives
3H\ :sup:`2` - 22.19H - 2A = 0. We take the height step nearest its root and
the width from the area. Utilization counts cells, taps and macros over the
core. With N = 62,000 cells:

============================= ========================================= ===========
Quantity                      Arithmetic                                Result
============================= ========================================= ===========
Cell area                     N x 0.147                                 9,102 um2
Macro area                    16.72 x 84.0 + 4 x 16.72 x 21.6           2,849 um2
Taps                          416 rows x (2 + W / 25) x 0.0292          106 um2
Core area A                   (9,102 + 2,849 + 106) / 0.64              18,839 um2
Height for 1.5:1              root of the equation above                115.83 um
Height H                      13 steps of 8.64 um                       112.32 um
Width W                       A / 112.32 = 167.72, up to 98 x 1.728     169.344 um
Utilization                   12,057 / (169.344 x 112.32)               63.4%
============================= ========================================= ===========

When the counts change, only N moves, and the rest of the table follows from
it. Note that the height step is coarse. At this count the next step (120.96
um) would give a die of 1.40:1 against the 1.60:1 below, so either is about as
far from 1.5:1.

Spine and die
~~~~~~~~~~~~~

The top's 30,000 cells take 30,000 x 0.147 = 4,404 um2, and its two macros
351 + 702 = 1,053 um2. At 64% that needs 8,527 um2, which over the die's
height is a spine 36.1 um wide. We take 40.014 um (58% full), because the
centre of the spine also carries the wiring to all four slices' ports and the
clock taps.

============== ======================================== =====================
Item           Arithmetic                               Result
============== ======================================== =====================
Die width      2 x 169.344 + 40.014                     378.70 um
Die height     2 x 112.32 + 11.88                       236.52 um
Aspect         378.70 / 236.52                          1.60
Die area       378.70 x 236.52                          0.0896 mm2
============== ======================================== =====================

The slices abut the die edges. Coordinates below are in um from the die's
southwest corner.

======== ============= ====================== ===============================
Slice    Orientation   Lower-left corner      Outer edge
======== ============= ====================== ===============================
0        R0            (0, 0)                 west
1        MX            (0, 124.20)            west
2        MY            (209.358, 0)           east
3        R180          (209.358, 124.20)      east
======== ============= ====================== ===============================

The spine runs from x = 169.344 to 209.358 over the full height. The west
channel lies between slices 0 and 1 (y = 112.32 to 124.20) and carries the
snoop and refetch buses, and the east channel lies between slices 2 and 3 at
the same height and carries the grant bus. Only the port registers at the
channel mouths, the trunk repeaters and repair buffers belong in the channels,
so global placement is kept out of them. The two table macros stand at the
north end of the spine, clear of the slices' ports. The tenant table is placed
MY against the spine's west side and the group table R0 against its east
side, so both pin edges face the lane between them.

Inside the slice
~~~~~~~~~~~~~~~~

In the slice's R0 view the outer edge is west, the spine-facing edge is east,
and the channel-facing edge is north.

============= ======== ===================== ======================== ==========
Macro         Orient   x (um)                y (um)                   Pins face
============= ======== ===================== ======================== ==========
Watch bitmap  MY       about 0.9 to 17.6     centred, about 14 to 98  east
Bank 0 to 3   MY       about 24.2 to 40.9    a centred column of      east
                                             92.88 um, 2.16 um gaps
============= ======== ===================== ======================== ==========

The watch macro stands at the outer edge of the core and the four banks in a
column beside it, all with their pins facing the logic. Note that the watch's
pins face the back of the bank column. Its 266 data, address and control pins
leave on M4 into the 6.48 um channel between the two macro columns and cross
the banks on M5 and M6. Nothing is placed in that channel. Its rows are
removed as well as blocked, so that no tap or end cap lands in rows that
short. The bank controllers sit beside the banks, the engines and summary in
the middle, and the port registers along the east edge.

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
between groups. The loop and snoop groups take about 41 um on the channel
side of the clock pin and the rest about 53 um on the other side, inside the
56.16 um that each half of the edge offers. After mirroring, the loop pins of
all four slices lie near the die centre. Every top port is registered next to
its pin, so the snoop and refetch registers stand in the west channel mouth
and the grant registers in the east one.

Clocking
--------

The core clock enters at the southwest corner. On this kit M7 runs north and
south and M6 east and west. The slices own M1 to M6 and M8 and M9 carry power
only, so no layer above slice 0 can take the trunk east (DR-7). The trunk
therefore runs north on M7 along slice 0's west edge to the mouth of the west
channel, then east on M6 along the channel's centre line to the spine centre,
which is the root. Taps run up and down the spine on M7, and at each row of
slices one tap buffer drives the two slice clock pins 20 um to either side.

=============== ====== =========================== ===================== ========
Segment         Layer  From                        To                    Length
=============== ====== =========================== ===================== ========
Trunk, north    M7     pin (2.5, 0)                (2.5, 118.26)         118 um
Trunk, east     M6     (2.5, 118.26)               root (189.35, 118.26) 187 um
Tap, vertical   M7     root                        y = 56.16 or 180.36   62 um
Tap, across     M6     spine centre line           slice clock pins      20 um
=============== ====== =========================== ===================== ========

The trunk and taps have a non-default rule of double width and double spacing,
and repair leaves them alone. No top row lies under slice 0, so the pin's
driver (BUFx2) drives the whole M7 run, about 20 fF. From the kit's SS
Liberty that stage takes about 100 ps, and it is the slowest one. The channel
has four BUFx16f repeaters at even steps of about 47 um, the last being the
root. A BUFx16f with 20 to 40 ps input slew takes 28 to 38 ps into 12 to 23
fF, and 47 um of double-width M6 adds under 3 ps, so we count 35 ps a stage.

Each slice's tree is built to a fixed insertion of 280 ps from its clock pin
to every flop and macro clock pin. We fix it, rather than minimize it, so that
the top can be balanced before the slice is final. The macro clock pins hang
on the register tree and count in the slice's skew. The top balances its own
sinks to the slices' mean arrival. Those are the spine's flops and two macros,
which hang on one buffer beside the root, and the port registers at both
channel mouths.

=================================== ======= ============= ============
Insertion                           Stages  Estimate (ps) Budget (ps)
=================================== ======= ============= ============
Pin's driver into the M7 run        1       100
Channel repeaters, the last the     4       140
root
Tap buffer to the slice pins        1       35
Top, pin to slice pin               6       275           300
Slice, clock pin to sinks                   280           300
In hand                                                   50
Flat, pin to slice sinks                    555           650
Top's sinks                                 555 +/- 40
=================================== ======= ============= ============

The top's share has only 25 ps in hand, most of it lost if the pin's stage
is slower than estimated. The first thing to measure at the floorplan is that
stage.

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
Slice   M1 and M2 rails, M5 straps north and south, M6 straps east and
        west. The M6 straps are the slice's supply pins. M5 straps join
        the macros' M4 supply stripes where they cross.
Top     The same rails and M5 and M6 straps in the spine and channels.
        M7 straps over the whole die, joined to the slices' M6 pins.
        M8 and M9 straps for power only, fed at the bump sites.
======= ==================================================================

We size the grid for 2.5 W/mm2 over the die (Zealandia-DVU architecture,
Risks). The SRAM powers are those of the requirements, 4 mW for each 128x64,
256x32 or 256x64 macro and 7 mW for each 256x128, and are estimates.

========================== ================================== =========
Power                      Arithmetic                         mW
========================== ================================== =========
Die                        0.0896 mm2 x 2.5 W/mm2             224
All SRAMs                  16 x 4 + 4 x 7 + 4 + 4             100
One slice                  0.01902 mm2 x 2.5 W/mm2            47.6
SRAMs in one slice         4 x 4 + 7                          23
Top's logic and macros     224 - 4 x 47.6                     34
========================== ================================== =========

The banks draw 16 mW over 1,445 um2, about 11 W/mm2, which is four times the
average. The slice's M5 straps therefore keep their pitch across the bank
column and join each macro stripe they cross.

The drop of the two levels adds, so the 3% limit per rail is split between
them. The limits are in percent of the supply. At the typical corner's 0.70 V
they come to the millivolts below. The top's grid carries the current of the
whole die.

========== ======== ======= =============== ================================
Level      Share    mV      Current (mA)    Path
========== ======== ======= =============== ================================
Slice      1.0%     7.0     68              M6 pins down to the rails
Top        2.0%     14.0    320             bumps down to the slice pins and
                                            the spine's rails
========== ======== ======= =============== ================================

Bumps are modelled on a 50 um pitch for each rail, with VSS offset by 25 um in
both directions. VDD sites are at (25 + 50i, 25 + 50j) and VSS sites at
(50 + 50i, 50 + 50j), which on this die gives 40 VDD and 28 VSS sites, or 8.0
and 11.4 mA a site. Each site feeds the M9 straps that cross it.

Routing layers
--------------

======= ===================== ===================================== ================
Level   Signals               Clock                                 Power
======= ===================== ===================================== ================
Slice   M1 to M6              M1 to M6                              M1, M2, M5, M6
Top     M1 to M7              trunk on M7 and M6, taps on M7 and    adds M7, M8, M9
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
APB             south        pclk     2,000        2,970
=============== ============ ======== ============ ===================

Minimum delays are 0 ps.

Slice ports
~~~~~~~~~~~

Every slice port except ``clk``, ``test_mode``, ``scan_en`` and the scan
chain ports is registered on both sides of the edge, so a crossing is a plain
register-to-register path over one period. We split each path into the top's
share and the slice's share, estimate both and give each side half of what is
left over, rounded to 10 ps. The uncertainty is counted once, in the slice.
The clock-to-output figure is SDFHx1 at SS with 40 ps slew into 5.76 fF (125
ps) plus 5% OCV. The wire figures are estimates for up to 60 um and two
buffers on the top's side and one buffer on the slice's. A top register can be
40 ps from the slices' mean and a slice's mean 30 ps from another's, so the
skew against one slice is up to 70 ps.

======================================= ============== ==============
Item (ps)                               Input          Output
======================================= ============== ==============
Top: clock to output                    131
Top: spine wire and buffers             100            100
Top: skew against the slice's mean      70             70
Top: setup                                             45
Top's share                             301            215
Slice: uncertainty                      30             30
Slice: buffer and wire                  50             50
Slice: setup or clock to output         45             131
Slice's share                           125            211
Left over, 952 less both shares         526            526
Delay in the slice's SDC (-max)         560            480
======================================= ============== ==============

For hold, the top's fastest launch at FF is 33 ps of clock to output plus
about 10 ps of buffer, less the 70 ps of skew, so the minimum input delay is
-30 ps. A top register clocked 70 ps late with a hold time of -5 ps needs the
slice's output to change no earlier than 65 ps after the slice's mean edge, so
the minimum output delay is -70 ps. The slice's outputs are loaded with 11 fF
(60 um of wire at the platform's 0.173 fF/um and one buffer), and its inputs
are driven by a BUFx2.

Resets and initialization
-------------------------

Each reset pin feeds a ``dvu_reset_sync`` of two stages in its clock domain, and
all other flops use synchronous reset. Counting edges of ``clk`` from the one
after ``rst_n`` falls, stage 1 is low after edge 1. ``snoop_ready``,
``refetch_valid`` and ``grant_valid`` take their next value from stage 1 and
are low after edge 2 (DR-8). The internal reset is low after edge 2, and it
reaches the slices' logic two edges later through the edge registers.

After ``rst_n`` rises each slice clears its four banks and its watch bitmap in
parallel, and the top clears both tables. The 256 rows of the watch bitmap set
the time. Counted from the edge at which the internal reset rises, the total
meets the 260 cycles of Zealandia-DVU interface (Initialization, resync and
BIST) with no spare cycle. Counted from the pin, the two synchronizer stages
add 2 more.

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
with 10% on the macros' typical-only views. The BIST select comes from the
controller's ``active`` flop, so no case analysis or exception touches an SRAM
path in ``func`` or ``bist``. At-speed transition test is not in this release.

The ``pclk`` and ``clk`` domains meet only at the APB request, acknowledge and
busy levels and at the data those hold steady. Each crossing is bounded by
set_max_delay with the clock latency ignored (one period of the receiving
clock) and has no hold check. The reset pins are bounded the same way to their
first synchronizer stage.

Test
----

Scan chains
~~~~~~~~~~~

The design is full scan with mux-D scan flops swapped in after the floorplan
and stitched by location. Each chain is on one clock, holds at most 1,500
flops and aims at 1,400. No chain ends on a synchronizer's first stage. The
kit's scan flop has only an inverted output, so chains invert along their
length. The four slices' chains are identical because the slice is one
hardened block. Each clock gate's test enable is high during shift, so
every flop behind a gate sees the shift clock.

The flop counts are estimates from the RTL's structure.

=========================================== ======== ===============
Slice part                                  Flops    Note
=========================================== ======== ===============
Cursor table                                3,840    256 x 15
Summary and reserved-word mask              1,024    2 x 512
Scan engines                                4,400    4 x about 1,100
Bank controllers                            2,400    4 x about 600
Slice ingress, configuration, port          1,150
registers
BIST controllers                            895      283 + 4 x 153
Slice total                                 13,709
=========================================== ======== ===============

=========================================== ======== ===============
Top part                                    Flops    Note
=========================================== ======== ===============
DRR                                         3,150    1,024 pending,
                                                     1,536 deficit
Ingress                                     980
Egress                                      1,250    two FIFOs of 24
Slice-edge registers                        800      4 x about 200
Registers and counters                      450
BIST controllers                            246      91 + 155
APB slave on ``pclk``                       120
Top total                                   6,996
=========================================== ======== ===============

============ ================== =========================== ======== =========
Level        Clock              Chains                      Copies   Length
============ ================== =========================== ======== =========
Slice        ``clk``            ceil(13,709 / 1,400) = 10   4        1,371
Top          ``clk``            ceil(6,876 / 1,400) = 5     1        1,376
Top          ``pclk``           1                           1        120
Total                           46
============ ================== =========================== ======== =========

The top's ``clk`` chains hold its 6,996 flops less the 120 of the APB slave.
A fifth engine adds about 1,100 flops to a slice, which gives chains of
about 1,481. That still meets the 1,500 limit but misses the 1,400 aim. A
shift load of the longest chain takes about 1,400 x 10 ns = 14 us.

Memory BIST
~~~~~~~~~~~

Each macro has a March C- controller beside it (2 at the top, 5 in each
slice). March C- makes 10N operations on each of two backgrounds, one access
a cycle.

================= ======= ============================ ==============
Macro             Words   Cycles                       Count
================= ======= ============================ ==============
256-word macros   256     2 x 10 x 256 + 5 = 5,125     6
Pending banks     128     2 x 10 x 128 + 5 = 2,565     16
================= ======= ============================ ==============

All 22 start together, so the run is set by the 256-word macros. With two
cycles for the start to reach the slices and two for ``bist_done`` to come
back, the test ends after 5,129 cycles, and the clear after it brings the total
to about 5,390 cycles. That is 27% of the 20,000-cycle limit.

Threshold voltage
-----------------

Synthesis and repair may use LVT, RVT and SLVT cells. SLVT cells must stay at
or below 32% of the cells at each level, counted on the final netlist. If
each level meets the limit, so does the whole design.

Status of figures
-----------------

No synthesis, placement or timing run has been made for this version. All
figures above come from the estimated cell counts, the flop estimates, the
kit's LEF and Liberty files and the requirements' SRAM powers. The figures
that follow from a count change with it:

============================== =============================================
Figure                         Depends on
============================== =============================================
Average cell area, 0.147 um2   flop share of the synthesized netlists
Slice outline, die, spine      cells per slice and at the top
Power, currents per bump       the workload's measured power
Chain counts and lengths       counted flops per level and clock
Clock stage delays             the floorplan's measured trunk and taps
Slice port shares              the routed top's wire delays
Macro timing                   typical-only views, estimates until replaced
============================== =============================================
