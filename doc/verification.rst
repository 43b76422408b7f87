Verification
============

The top-level testbench drives ``dvu`` at its ports only and checks every
transfer against a reference model. Both are written from the Zealandia-DVU
interface specification and the architecture's sections on the grant loop,
mapping, reset and test. Neither looks inside the design, so the same bench
runs on the RTL and on netlists.

The bench
---------

``tb/dvu_tb.sv`` holds the clocks, the port drivers, the runs and the end-of-run
checks. ``tb/dvu_ref.sv`` is the reference model, instantiated beside ``dut``
and fed the same port signals. The run is chosen with ``+test=NAME``. The
bench is built with the simulator's assertions on, so every assertion of the
RTL (Doorbell slice, Checks) is evaluated in every run, and the first one that
fails stops the run.

``clk`` takes its period from ``+period_ns``. ``pclk`` runs at 5 ns and starts
1.37 ns into the run, so its edges drift against ``clk`` for the whole run.
Resets are asserted and released between clock edges, as an asynchronous pin
would be. Every run powers on with both pins low from time 0. ``presetn``
rises 1 ns after ``pclk`` edge 4 and ``rst_n`` at 20.3 ns, just past the
interface's power-on minimum of four ``pclk`` periods.

Every input is driven 0.1 ns after the edge of its clock, and the drivers read
the outputs at the same point. A decision made there is therefore seen by the
design at the next edge, with no race against the design's own flops. The
drivers are:

* a snoop source that sends addresses from a list, holds each until
  ``snoop_ready`` takes it, and can re-ring a queue as soon as its refetch is
  accepted (this keeps a workload backlogged);
* random back pressure on ``refetch_ready`` and ``grant_ready``, set as a
  percentage per run;
* a hammer that adds snoops to a few chosen queues every few cycles, and a
  timed ring that presents a snoop a given number of cycles from now (the
  counterexample replays use it, and one queue can be set to re-ring at the
  head of the line so that it is pending again before the next scan);
* an APB3 master with back-to-back accesses, which can be cut off by
  ``presetn``.

A run ends with a drain: snoops stop, both ready inputs go high, and the bench
waits until every refetched queue has been granted and the model holds no
queue that must still be granted. It then reads the eight counters and
compares them with the model. The last line is ``BENCH PASS`` when no check
failed, and ``BENCH FAIL`` otherwise. Every run has a cycle watchdog that ends
it with ``BENCH FAIL``. ``+trace=FROM:TO`` prints the ports on every edge in
that window (in ns), which is useful when a run fails.

The reference model
-------------------

The model keeps the group table, tenant table, watch bitmap, ``BASE`` and
``CTRL.enable`` as software wrote them, taking each APB write when it ends
without ``apb_pslverr``. It applies the snoop filters in the order of the
Snoop input section at the edge where a snoop is taken, and counts drops the
same way, so its counters can be compared with the registers at a quiet point.

Pending queues are tracked per queue. The scan that takes a queue from the
bitmap happens at an edge we can't see, some time before the refetch is
offered, and a snoop accepted shortly before the refetch may or may not have
been folded into it. The model therefore keeps, for each queue, the number of
snoops that marked it and the range of how many of them the refetches so far
can have consumed. A refetch must consume at least one snoop that no earlier
refetch consumed, and can consume at most the snoops taken before its own
transfer edge.

For example, queue 8 is snooped at edges 100 and 103 and refetched at edge
110. The refetch has consumed one or both snoops. A second refetch of queue 8
with no further snoop is legal (the scan may have run between the two
snoops), but a third is a duplicate grant and fails. A snoop taken at or after
edge 110 must give another refetch, because the scan ran before the refetch.
Resync counts as one snoop to every watched queue.

A ``WATCH`` write also counts as one snoop to every queue whose bit it changes
from 0 to 1. The mark lands before the write's answer, at a time we can't
see, so the model counts it from the setup phase as a set that may have
happened (a refetch may consume it, but no grant is owed for it) and from
the answer on as a set that did happen. A mark in an invalid group stays in
the first kind, because no tenant is marked and no scan may ever come for
it. A snoop that meets a ``WATCH`` write of its own bit is handled the same
way. The model takes it as a set that may have happened and widens the
range it accepts for ``DROP_WATCH`` of that slice by one. A snoop meets the
write when it is taken while the write is open, or less than 40 cycles
before its setup phase, since it can still be in the unit when the write
lands.

The model checks, at every ``clk`` edge:

========================================= ==========================================
Check                                     Fails when
========================================= ==========================================
Refetch is for a pending queue            no unconsumed snoop is left for the queue
Refetch address                           ``refetch_addr[39:17]`` differs from ``BASE``
Queue inside its tenant's range           the tenant is disabled, has quantum 0, or
                                          its range does not hold the queue's group
Grant after its refetch                   ``grant_valid`` is high with no accepted
                                          refetch waiting for its grant
Grant order and payload                   queue or tenant differ from the oldest
                                          accepted refetch
Valid held until taken                    a refetch or grant drops or changes before
                                          its transfer, which includes ``clk`` edges
                                          2 and 3 after ``rst_n`` fell
Snoop with the unit disabled              a snoop is taken while ``CTRL.enable`` is 0
Ports closed in core reset                ``snoop_ready``, ``refetch_valid`` or
                                          ``grant_valid`` is high at ``clk`` edge 4
                                          or later after ``rst_n`` fell, or a port
                                          made more than three transfers at edges 1
                                          to 3
No queue left behind                      after the drain a queue holds a snoop that
                                          no refetch can have consumed, and its
                                          tenant can be granted
========================================= ==========================================

On the APB side it checks that unmapped offsets and writes to read-only
registers end with ``apb_pslverr``, that accesses which start while the core is
in reset end with it too, that other accesses end without it, that ``ID``,
``BASE``, ``CTRL.enable`` and all table and watch words read back what was
written, and that ``apb_pready`` is low at ``pclk`` edge 4 of ``presetn`` and
later. An access may still end at edges 1 to 3, and one still open at edge 3
counts as cut off.

A tenant table write reaches the core before its APB answer, so while one is
in flight the range check accepts either the old or the new value. A write cut
off by ``presetn`` may or may not have reached the core, so later reads of
that word accept either value. The run that exercises this checks the value
itself.

Runs
----

The runs below are the bench's plusargs entries, in the order the sign-off
bench runs them. All twelve slots are in use.

============== ======================================= ============================================ ===========
Run            Plusargs                                What it checks                               Covers
============== ======================================= ============================================ ===========
tenants        ``+test=tenants``                       256 tenants, one group and one active queue  DR-2,
                                                       each (spread over the slices), quantum 4.    cursors,
                                                       Each queue rings again after its refetch.    set buffer
                                                       The watch words also hold the cursor sweep's back
                                                       queues, and the grants that their writes     pressure
                                                       cause are drained first. Prints ``FIGURE
                                                       grants_per_kcycle`` over a 2,000-cycle
                                                       window after 600 cycles and fails below 980.
                                                       Then the cursor sweep and the set buffer
                                                       flood below.
alone          ``+test=alone``                         The grant loop below for tenants 10 to 13,   DR-3, DR-4,
                                                       each alone with one word in its own slice,   grant loop,
                                                       and tenant 5 alone with one queue in each of snoop rate
                                                       16 words of every slice, held to the         one slice
                                                       sustained rate (one queue a word, below).    alone,
                                                       Then tenant 9 alone with groups 16 to 23,    drain,
                                                       all 4,096 queues watched while the tenant is one queue
                                                       off and rung at one snoop a cycle, which the a word
                                                       port must take without ever dropping
                                                       ``snoop_ready`` (snoop rate, below). The
                                                       tenant is then enabled and kept pending. Two
                                                       words of slice 0 are hammered with extra
                                                       snoops. Prints the figure over 2,000 cycles
                                                       and fails below 980. Then one slice alone
                                                       with 16 tenants of one word each, in every
                                                       slice in turn, and the engine stall sweep
                                                       (both below), each drain held to the drain
                                                       bound.
workload       ``+test=workload``                      All 256 tenants backlogged. Tenants 0 to 15  fairness,
                                                       have quanta 1 to 16 and 64 queues over both  power
                                                       words of every slice, the other 240 have
                                                       quantum 1 and four queues in one word. The
                                                       watch writes mark every queue while the
                                                       tenants are off, the tenants are then
                                                       enabled one by one, and each queue rings
                                                       again after its refetch. Over 16 rounds
                                                       (6,016 grants) after 1,500 cycles it prints
                                                       the figure, fails below 980, checks each
                                                       tenant's share against its quantum share
                                                       (within 10%), and checks that no tenant ran
                                                       short of rung queues. Then the drain bound
                                                       below.
reset_core     ``+test=reset_core``                    ``rst_n`` alone for 120 cycles in mid        DR-8,
                                                       traffic with ``snoop_valid`` held high and   DR-14,
                                                       both ready inputs low across the fall: the   first cycle
                                                       waiting refetch and grant are still offered  after
                                                       at edges 2 and 3 and gone at edge 4, each    ``rst_n``
                                                       port makes at most three transfers, at edges
                                                       1 to 3, and APB accesses from ``pclk`` edge
                                                       5 end with ``apb_pslverr``. Then an APB
                                                       write in the first ``pclk`` cycle after the
                                                       reset, and the snoop held across the reset
                                                       is taken and granted once the tables are
                                                       back.
reset_apb      ``+test=reset_apb``                     A 20-cycle ``rst_n`` and a ``BASE`` write in DR-6,
                                                       the first ``pclk`` cycle after it. A group   DR-14,
                                                       write then waits for initialization while    first cycle
                                                       ``presetn`` pulses alone for six ``pclk``    after
                                                       edges. In the first ``pclk`` cycle after it: ``presetn``
                                                       ``BASE`` must read its own value, a tenant   bursts
                                                       write must read back, and the interrupted
                                                       group write must have taken effect. A second
                                                       ``rst_n``, and a ``presetn`` of 70 edges
                                                       that outlasts the clear, so the waiting
                                                       write is answered in the core while the
                                                       slave is in reset and ``apb_pready`` must
                                                       stay low. A third ``presetn`` pulse during
                                                       traffic must not stop grants. Then the
                                                       bursts below: 64 snoops from idle into each
                                                       of the 16 pending banks, with the drain of
                                                       their 1,024 queues held to the drain bound.
resync         ``+test=resync``                        ``rst_n`` in mid traffic with both ready     DR-5,
                                                       inputs high (no snoop waits at the port      DR-12,
                                                       through it). New tables with tenants 0 to 7  DR-13,
                                                       enabled and a watched group outside every    DR-16
                                                       range: each watched queue in a range is
                                                       granted once by its own watch write. Tenant
                                                       6 is then disabled and tenant 7 set to
                                                       quantum 0, and a resync with no snoops must
                                                       give exactly one refetch and one grant to
                                                       every watched queue in an enabled range and
                                                       none to any other. Enabling tenant 6, giving
                                                       tenant 7 a quantum and moving tenant 6's
                                                       range onto the outside group must each give
                                                       exactly one to every watched queue of the
                                                       new range. Then the invalid group case
                                                       (DR-16) below.
bist           ``+test=bist``                          BIST of all 22 macros with data left in      BIST, clear
                                                       every memory: ends within 20,000 cycles,     after BIST,
                                                       ``BIST_DONE`` all ones, ``BIST_FAIL`` 0,     start while
                                                       ``STATUS.bist_pass`` 1. A table read during  busy, BIST
                                                       BIST waits and reads 0. A second BIST gets   done times
                                                       another start 1,000 cycles in and must take
                                                       at most 200 cycles longer than the first,
                                                       with the same results, and its ``BIST_DONE``
                                                       bits must rise when each macro's March C-
                                                       ends (below). Tables and watch words read 0,
                                                       old pending bits do not come out as grants
                                                       (only one queue of tenant 2 is watched again
                                                       in each slice, because a watch write marks
                                                       its queue), and a queue in each of the 16
                                                       pending banks is granted.
bist_fault     ``+test=bist``                          The first BIST of the bist run with a stuck  BIST fault
               ``+sram_fault=fakeram7_128x64``         bit planted in every pending bank:
                                                       ``BIST_FAIL`` has exactly the 16 bank bits
                                                       and ``bist_pass`` is 0.
apb            ``+test=apb``                           Reset values, read and write of every        registers,
                                                       register and of table and watch words at     errors,
                                                       both ends, all four words of one watch row   counters,
                                                       in every slice in mixed order, ignored       DR-12,
                                                       address bits 1:0, errors on read-only writes DR-18
                                                       and 12 unmapped offsets, a BIST start while  access
                                                       enabled is ignored, and all eight counters   times
                                                       after known drops and grants. Then the watch
                                                       write cases and the watch write under a
                                                       snoop stream (DR-18) below. Every access
                                                       that starts at least four ``pclk`` cycles
                                                       after the one before is held to the
                                                       interface's access time, and the accesses of
                                                       every kind are made spaced on a quiet unit
                                                       (APB access times, below).
ring           ``+test=ring``                          DR-1's ring order (tenant 3 owns group 0,    DR-1, round
                                                       queues 8 and 280, then 8 again), after the   robin,
                                                       grants of the watch writes are drained.      cursor
                                                       ``refetch_ready`` held low for 300 cycles:   rule,
                                                       no grant is offered. Queue 600 lies in a     refetch
                                                       group of tenant 3 outside its range and must before
                                                       never be granted. Then the cursor check and  grant,
                                                       the range ends below.                        range,
                                                                                                    range masks
random         ``+test=random``                        16 tenants over 32 groups, three phases of   all checks,
                                                       random snoops (in and out of the window,     DR-4
                                                       invalid groups, unwatched and watched
                                                       queues), random back pressure and snoop
                                                       gaps, and hammering of words 0 and 1 of
                                                       tenant 0 in slice 0. Between phases the
                                                       bench drains, compares the counters and
                                                       changes quanta, enables and watch bits.
cases          ``+test=cases``                         First the visit slots, then the three        visit
                                                       protocol-model counterexamples replayed at   slots,
                                                       the ports, one queue at a time in every      models'
                                                       group and slice of a 64-group range, the     counter-
                                                       range grow with an old-range scan in flight  examples,
                                                       (DR-15), the newcomer and hand-over cases,   range
                                                       and the empty scans beside word 511, all     masks,
                                                       described below.                             DR-15,
                                                                                                    newcomer,
                                                                                                    hand-over,
                                                                                                    empty scans
============== ======================================= ============================================ ===========

DR-4 (a snoop that lands on a word while a scan holds it) has no port of its
own to aim at. The alone and random runs cover it by hammering a few words of
one tenant with snoops while scans keep taking queues from those words, so
that sets meet reads and write-backs of the same rows. A lost set shows up at
the drain as a queue that is still owed a grant.

DR-7 is a layout finding and is not covered by the bench.

Changed rules
~~~~~~~~~~~~~

DR-12 to DR-14 changed the interface (Initialization, resync and BIST, the
``WATCH`` and ``TENANT_LO`` rules under Registers, and Resets). Each has
directed cases in an existing run:

======= ============= ===============================================================
Finding Run           Case and what it checks
======= ============= ===============================================================
DR-12   apb           Queue 674 is snooped while unwatched and ``DROP_WATCH[2]`` must
                      count it. Its watch bit is then set with no further snoop, and
                      it must get exactly one refetch and one grant.
DR-12   apb           Queue 2085 of disabled tenant 4 is snooped, its watch bit is
                      cleared, and the tenant is enabled. It must get no grant while
                      disabled and exactly one after.
DR-12   apb           Thirteen queues of one watch word, each watched by its own write
                      and snooped from 12 cycles before the write to 36 after it in
                      steps of 4. Each must be granted once or twice.
DR-12   resync        After the new tables every watched queue in a range is granted
                      once by its own watch write, and the group outside every range
                      is not granted.
DR-13   resync        After a resync with tenant 6 disabled and tenant 7 at quantum 0,
                      enabling tenant 6 and giving tenant 7 a quantum give exactly one
                      grant and refetch to each of their seven watched queues.
DR-13   resync        Tenant 6's range moves from group 6 to group 9, whose seven
                      queues have waited since the resync, and each must be granted
                      exactly once.
DR-14   reset_core    Refetch and grant offered and not taken at edges 1 to 3 after
                      ``rst_n`` fell must still be offered at edges 2 and 3. All three
                      ports must be low at ``clk`` edge 4 and later, with at most three
                      transfers at each port.
DR-14   resync        The same edge checks with both ready inputs high, so the
                      transfers at edges 1 to 3 are counted at the pins.
DR-14   reset_apb     ``apb_pready`` must be low at ``pclk`` edges 4 and later of each
                      ``presetn`` pulse (6, 70 and 4 edges long). The 70-edge pulse
                      outlasts the clear, so a waiting write is answered inside it.
======= ============= ===============================================================

The first cycle after each reset keeps its access: an APB write in the first
``pclk`` cycle after ``rst_n`` (reset_core, reset_apb) and after each
``presetn`` pulse (reset_apb), and a snoop held across ``rst_n`` (reset_core).

Every run now sees the watch rule. A watch write with the tenant enabled
grants every queue it marks, so the runs that need a quiet start (tenants,
ring and the cases replays) drain those grants before they measure, and the
workload run writes its watch bits before the tenants are enabled.

Later review cases
~~~~~~~~~~~~~~~~~~

DR-15, DR-16 and DR-18 were found when the changed rules were reviewed. Each
has a directed case in an existing run:

======= ============= ===============================================================
Finding Run           Case and what it checks
======= ============= ===============================================================
DR-15   cases         Tenant 5 owns group 100. Each pair of steps works in one
                      slice, and the slices take turns (slice 0 for steps 0 and
                      1, slice 1 for steps 2 and 3, and so on). Queue 51712 plus
                      the slice (word 202, the first word of group 101, which
                      also names tenant 5) is pending outside the range and must
                      not be granted. In the even steps sixteen queues in both
                      words of group 100 in the step's slice ring, and 0 to 98
                      cycles later a ``TENANT_LO`` write grows the range to
                      groups 100 and 101. In the odd steps queue 51200 plus the
                      slice, the first of group 100, rings alone every 8 cycles
                      for 8 to 57 cycles. After 32 quiet cycles the write is
                      started on a ``pclk`` edge, and the same queue rings once
                      more 6 ``clk`` edges after that edge, so it is taken in
                      the cycle in which the setup phase is driven or in the
                      next one. The new queue must then be granted exactly
                      once, after which the range goes back to group 100. After
                      every step ``STATUS.idle`` must read 1 once the traffic
                      has stopped (DR-20).
DR-16   resync        Group 20 names tenant 20, which is enabled, but is not valid.
                      The snoop of queue 10240 must count in ``DROP_GROUP``. Local
                      2560 is then watched in all four slices. For 400 cycles after
                      the watch writes, and again for 400 cycles after the group is
                      made valid, none of queues 10240 to 10243 may be refetched or
                      granted, and the model must owe none of them. Slice by slice,
                      a watch write to local 2561 (queues 10244 to 10247) must then
                      bring one grant to its own queue and one to the held queue of
                      that slice, while the held queues of the later slices stay
                      quiet for 400 cycles. The resync must then bring exactly one
                      more grant to each of the eight queues.
DR-18   apb           Eight watch writes, each raising one bit in bank 0 of slice
                      0, are made on a quiet unit and again while rows 60 to 67 of
                      that bank are snooped at one a cycle. Each write under the
                      stream must end within N = 9 ``pclk`` cycles, and a
                      ``GROUP`` and a ``TENANT_LO`` write after each are held to
                      their own N.
======= ============= ===============================================================

The bench sees a ``TENANT_LO`` write only at its setup phase and its answer,
not where its mark lands in between. The even steps follow the review's case.
All of a step's work lies in one slice, so the round robin keeps every
engine there busy, and the sweep moves the write across the grants of the old
range one cycle at a time. The open visit must then take the new range. The
run counts the writes during which old-range queues were granted and after
whose answer more were granted, and it fails when there is none.

The tags are taken lowest free first, so a slice's higher tags are used only
while its lower ones are busy, and each slice has tags of its own. The steps
therefore rotate over the slices, so that stale tags are made and freed at
every tag of every slice. A first version of the case ran in slice 0 only,
and sign-off's mutant 31 (the freeing of a stale tag stuck off for tag 2 of
slice 3 alone) passed it. The counts of the case are printed for each slice
as well as summed.

The stale-tag rule needs more: a scan sent with the old range must still be
in flight when the mark lands, come back with ``more`` clear, and be the last
scan of the pair, since any later pend event of the pair would mark it again.
With sixteen queues that happens only at the end of their grants. The odd
steps place one such scan around the mark. The write's request leaves the APB
slave on a ``pclk`` edge, so the mark lands a fixed number of ``clk`` cycles
after the setup phase, to within one cycle, at every phase of ``pclk``. With
no visit of the tenant open, a ring of queue 51200 is refetched 29 cycles
after its transfer, because its scan is sent only after the set, the pend
event, the pick and the tenant-table read (Zealandia-DVU specification, The
grant loop). A ring taken from 4 cycles before to 5 cycles after the setup
phase is driven therefore has its scan in flight at the mark, and the last
ring is timed for the middle of that range from the ``pclk`` edge before the
setup phase. The stream before it stops 32 cycles ahead of that edge, which
is longer than a ring takes to reach its refetch, so its last scan is back
and its visit closed. The stream's length grows by one cycle every two odd
steps, and the ``pclk`` phase shifts with it. The run counts the odd steps
after which queue 51200 was refetched more than 24 cycles after the setup
phase (the earliest the mark can land), and it fails when there is none. The
range only grows, so a result of a scan in flight still passes the model's
range check, and the range is moved back only once queue 51712 has been
granted.

After each step's drain, and once at the end of the case, ``STATUS`` is polled
and ``idle`` must read 1 within 300 cycles of the first poll (DR-20). The
heaviest step leaves 17 queues of tenant 5 pending in its slice, drained in one
round at quantum 31, so the drain bound D of Zealandia-DVU interface,
Scheduling, is 40 + max(17, 12 x 5) + 16 + 12 x 17 = 320 cycles at
``ENGINES`` = 4 (464 at ``ENGINES`` = 1). That drain is not in the poll: the
step's own drain waits up to 1,000 cycles for every pending queue to be granted
and fails otherwise, and the poll starts after it, so its 300 cycles are for
the scans still in flight to return and the visits to close.

For DR-16 the interface lets a queue watched in an invalid group wait until
its tenant is next scanned in that slice. Nothing else marks tenant 20
between the watch writes and the first neighbour's write, so a grant there
can only come from a tenant mark, which the rule forbids. The neighbour's
write is a mark of tenant 20 in its own slice, and the scan it starts must
take the held queue too. Doing this in one slice after the other shows in
every slice that the write to the invalid group set its queue pending, and
that a mark in one slice does not reach the held queues of the others. After
the resync each of the eight queues is granted exactly once more, because
the copy sets every watched queue pending again.

The bound of DR-18 is the interface's access time. Snoop checks wait while a
watch access runs, and the write's set goes to its bank ahead of every snoop
set (Doorbell slice, Configuration, clear, resync and BIST). Tenant 30, which
owns the streamed queues, is off during the stream, so no engine uses the
bank. The set then waits only for a free entry of the set buffer, at most 3
cycles, and the write still ends within N = 9 (Zealandia-DVU interface, APB).
A set that waited behind the four sets of the slice's set queue would need N
of 10 or more. The stream sends the bank twice the sets it can take, and the
run fails unless ``snoop_ready`` was seen low while a snoop waited. The
stream stops after 3,000 cycles, so that a write it holds still ends and is
judged. Tenant 30 is enabled afterwards, and every queue it holds must be
granted exactly once.

Order, newcomer, hand-over and short reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five more cases hold scheduling and reset rules that the cases above do not
reach. Each is in an existing run:

=========== ========== ===============================================================
Case        Run        What it checks
=========== ========== ===============================================================
Order       alone      Tenant 9's 4,096 queues ring again after each refetch from its
                       enable on, so in every slice its 1,024 queues stay pending.
                       Once each slice has given 1,536 grants (one and a half
                       sweeps), every queue must have been granted at least once and
                       at most ceil(G / 1,024) + 1 times, where G is its slice's
                       count. The one grant more than the sweeps give covers the scans
                       in flight at either end (Zealandia-DVU interface, Scheduling).
Empty words alone      Tenant 9 is then disabled, and only bits 0 to 15 of the first
                       word of each of its groups ring, 128 queues in each slice, so
                       every pending word follows an empty one. Once the tenant is
                       enabled they ring again after each refetch. When each slice has
                       given them 448 grants (three and a half sweeps), every queue
                       must have been granted at least once and at most
                       ceil(G / 128) + 1 times, where G is its slice's count. Scans
                       that start while the cursor rests on an empty word must still
                       take the next word's queues in local-index order
                       (Zealandia-DVU interface, Scheduling, and specification, Scan
                       engine and bank).
Newcomer    cases      Tenant 6 (groups 24 to 31, quantum 31) has 384 queues made
                       pending by watch writes while ``refetch_ready`` is low, so it
                       is alone with its visits open and the egress full. Tenant 7
                       (group 110, quantum 8) then rings one queue, and
                       ``refetch_ready`` rises 40 cycles later. At most 102 grants of
                       tenant 6 may come before tenant 7's first: two quanta for the
                       open visit and the one reopened behind it (Zealandia-DVU
                       specification, Scheduling in the DRR) and 40 in flight, from 8
                       egress credits in each slice and 8 entries owed to the grant
                       FIFO (The grant loop).
Hand-over   cases      Tenant 8 (groups 10 to 13, quantum 31) has 768 queues pending in
                       words 23, 26 and 27 of every slice while ``refetch_ready`` is
                       low. ``TENANT_LO[8]`` = 0x001F1514 then disables it and moves
                       its range to groups 20 and 21, group 12 goes to tenant 9, and
                       tenant 9's range becomes group 12. 50 cycles after
                       ``refetch_ready`` rises, bits 0 to 15 of word 24 are watched
                       in every slice, and these 64 queues ring again after each
                       refetch for 1,000 cycles. Open visits take the written range at
                       once (Zealandia-DVU interface, Registers), so every grant of
                       group 12 must carry tenant 9, and each of the 64 must be
                       granted.
Short reset reset_core A 10 ns ``rst_n``, the interface's minimum, crosses 99
                       register writes. Its fall moves in steps of 0.35 ns from 4.77
                       ns before the ``pclk`` edge that samples the setup phase to
                       29.53 ns after it, just before the edge that ends an
                       undisturbed write. The writes take turns between ``CTRL`` = 1 and
                       ``BASE``. Once ``STATUS.init_done`` reads 1 again the written
                       register must read 0, because the reset clears it and a write that ends with
                       ``apb_pslverr`` changes nothing (Zealandia-DVU interface, APB
                       and Resets).
=========== ========== ===============================================================

Scans in flight at a ``TENANT_LO`` write carry the old range, and with
``refetch_ready`` low their refetches come out long after the answer. The
model therefore accepts a tenant's old range for the 40 refetches after the
answer of a write to it, which is as many as can be in flight.

Run B13, on the RTL of commit ``3e8103d`` before the mends, saw all four
fail. In the alone run 1,696 of the
4,096 queues were not granted and 352 were granted more than three times, up
to 26. The newcomer came after all 384 queues of tenant 6. In the hand-over 88
grants of group 12 carried tenant 8, and the model failed the 41st refetch
after the write's answer, which was of tenant 8's old range. In the short
reset 31 of the 99 writes took effect once the core was initialized, all of
them had ended with
``apb_pslverr``, at falls 0.13 to 3.28, 5.03 to 8.53 and 10.28 to 13.43 ns
after the setup edge. Built with ``ENGINES`` = 1 the order check passes (one
or two grants a queue), the newcomer again comes after all 384 queues, 56
grants of group 12 carry tenant 8, and 31 writes take effect.

Run B14, on the RTL of commit ``8d4b55c`` with the scan engines' followers
(``doc/slice.rst``, Followers), passed all twelve runs with the order case in
the alone run: every queue got one or two grants while each slice gave 1,538
or 1,539 grants (one and a half sweeps), the alone rate was 2,000 grants in
2,000 cycles, one slice alone gave 64 grants in at most 187 cycles (bound
189, 172 before the followers), and the cursor sweep saw at most 7 grants of
A after B rang. Grants of one word now come 1 to 7 cycles apart, against 7 to
10 before. An earlier form of the followers, which counted a follower whose
holder had given up its word as holding it, failed the new assertion
``busy_words_are_reserved`` in five runs. Reading the RTL for that failure
also showed that a selection was compared with a holding engine's selection
output instead of its word, which could reserve a word that no engine held;
no run showed that, and it is mended too. Built with ``ENGINES`` = 1, the
alone run's order case passes on the same RTL (one or two grants a queue),
and the alone, tenants and workload runs fail their rate and drain checks,
which count on four engines, as they did on commit ``a7e1740`` before the
followers (the same errors in tenants and workload); cases and random pass.

Run B16 saw the empty words case fail on the RTL of commit ``659142e``, where
a scan looked for a held word only at the cursor's word: all 32 bit-0 queues
were granted 6 to 8 times against the bound of 5, and bit 0 of a word had
6.75 grants on average against 3.28 for the other bits. On the RTL of commit
``a9076bb``, whose scans never pass over a held word, every queue got 3 or 4
grants (3.50 on average for bit 0 and for the other bits), the order case
gave one or two grants a queue, grants of one word came 1 to 7 cycles apart,
one slice alone gave 64 grants in at most 187 cycles, the cursor sweep saw
at most 7 grants of A after B rang, and all twelve runs passed with the
assertions on. Built with ``ENGINES`` = 1, the empty words case passes on
both RTLs (3 or 4 grants a queue), since no two scans of a slice run at once.

Visit slots
~~~~~~~~~~~

The round robin keeps each open visit in one of sixteen slots and fills the
lowest free one, so most runs use only the low slots. The visit slots case,
first in the cases run, puts one tenant's visit into each slot in turn. In
step k (0 to 15), blocker tenants 140 to 139 + k each have four queues in
slice 0, and tenant 156 (quantum 31) has twelve in each of slices 1 and 3.
One ring of tenant 156 makes it the last tenant picked. With
``refetch_ready`` low a resync then makes all of them pending in one cycle
and marks every enabled tenant in every slice, so the round robin opens one
visit for each in its order and tenant 156's visit takes slot k. Its twelve
queues in a slice are more than the slice's eight refetch credits, so the
visit stays open while ``refetch_ready`` is low. The scans of slice 2, where
no tenant has a queue yet, come back empty, and a watch write then makes one
queue of tenant 156 in slice 2 pending, which marks the tenant there again.
Its 25 queues are fewer than its quantum, so the visit can end only by
having nothing left pending. Once ``refetch_ready`` is high, ``STATUS.idle``
must read 1 within 1,000 cycles of the drain, and every queue of tenant 156
must have had exactly the grants that the watch writes, resyncs and rings
give. The case then disables the seventeen tenants and clears their watch
bits, so that the later cases' resyncs neither mark nor grant them.

Run B15 passed it: every step was idle within 42 cycles of the drain. It was
seen to fail on a copy of the RTL with the top's mutant 1 of the current
draw (visit slot 10 keeps its copy of slice 2's pending bit when a result of
its own tenant clears that pair, and drops it when another tenant's does):
at k = 10 the visit kept sending empty scans to slice 2, ``STATUS.idle``
still read 0 after 1,030 cycles, and the cases run failed. With that change
in every slot and every slice instead, each of the eleven other runs tried
(all but the BIST fault run) failed too. A copy with top mutant 30 (slot
14's slice pick among pairs with scans in flight) passed the visit slots
case; with that change in every slot, the random run failed its drain and
the other ten runs tried passed. The copies were kept outside the repository
and built with this bench as the bench target builds it, with the compiler's
optimisation off.

Empty scans and one queue a word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases hold the scan engines where several of them work in one slice. A
scan that finds nothing is legal and common, and it may search while another
engine holds word 511, which is the index that a find-first tree gives for an
empty input. A tenant whose queues lie one to a word must still get the
sustained rate, since the pending word bounds only a tenant whose queues
share one word.

================ ========== ===============================================================
Case             Run        What it checks
================ ========== ===============================================================
Empty scans      cases      Tenant 7 (group 255, quantum 31) keeps all 64 queues of word
                            511 pending in every slice, each ringing again after its
                            refetch. Tenant 8 (groups 20 and 21, quantum 8) has nothing
                            pending, and ``TENANT_LO[8]`` is written with ``enable`` 1
                            and then 0, 16 times each, 4 cycles after each answer. Each
                            enable marks tenant 8 in all four slices, and its scans come
                            back empty (Zealandia-DVU interface, Registers). No assertion
                            may fail, tenant 8 must get no grant, and each of tenant 7's
                            256 queues must be granted while the writes go on.
One queue a word alone      Tenant 5 (groups 216 to 223, quantum 25) is alone, with one
                            queue in each of words 432 to 447 of every slice (bit
                            (7w + 19s) mod 64 of word 432 + w in slice s), each ringing
                            again after its refetch. Over 2,000 cycles from 300 cycles
                            after the last of its 64 watch writes it must get 980 x
                            min(1, ``ENGINES`` / 3) grants per 1,000 cycles, which is 980
                            at ``ENGINES`` = 4. That is the sustained rate of
                            Zealandia-DVU interface, Scheduling, which the specification
                            derives from engines that are each busy one loop a scan (The
                            grant loop). No two of the queues share a word.
================ ========== ===============================================================

The empty scans case needs only 64 grants of tenant 7 in each slice during
the writes (about 1,600 cycles) to grant every queue once. A tenant whose
queues lie in one word gets one grant per loop of at most 12 cycles
(Zealandia-DVU interface, Scheduling), so the bound leaves room for the loops
that tenant 8's empty scans take. The one queue a word case prints its window
but no ``FIGURE`` line, since sign-off keeps the last value of a figure that a
run prints twice and the alone run's figure is tenant 9's.

Run B17 saw both fail on the RTL of commit ``72ff56e``. The first enable write stops the
cases run with "Assertion failed in
dvu_tb.dut.u_slice1.engines[2].u_engine.busy_words_are_reserved". With the run
let past its errors (``+verilator+error+limit+100000``), 14 of the 16 enable
writes failed the assertion 33 times in all, in every slice, while tenant 8
got no grant and tenant 7 got 376 to 379 grants in each slice, so the case's
own checks passed. The one queue a word window gave 1,562 grants in 2,000
cycles ("781 grants per 1,000 cycles, at least 980 required"). Built with
``ENGINES`` = 2 the window gave 1,142 grants against the bound of 653, and the
assertion failed too. Built with ``ENGINES`` = 1 both cases pass, with 800
grants in the window against 326 and 138 grants of tenant 7 in each slice, as
they should, because no two scans of a slice run at once. These builds were
kept outside the repository and built with this bench, with the compiler's
optimisation off.

Run B18 passed all twelve runs with ``make bench`` on the RTL of commit
``845c0e7``, whose followers search from the word after their holder's while
they wait and select in the cycle after its write-back. The one queue a word
window gave 2,000 grants in 2,000 cycles, and in the empty scans case tenant
7 got 376 to 379 grants in each slice and tenant 8 none. The other figures
held: grants of one word 1 to 7 cycles apart, one slice alone 64 grants in
at most 173 cycles (bound 189), 400 grants per 1,000 cycles in each slice
with 16 one-word tenants, the alone window 1,998 of 2,000, the local-index
order one or two grants a queue, the empty words case 3 or 4, and the cursor
sweep at most 7 grants of A after B rang. In the same run, with the same
bench and the compiler's optimisation off, the RTL of release 1.4 (commit
``afeeedd``) failed both cases as in B17 (781 grants per 1,000 cycles, and
the assertion in slice 1). Built with ``ENGINES`` = 3 the window gives 869
grants per 1,000 cycles and at ``ENGINES`` = 2 it gives 571, against bounds
of 980 and 653, and the RTL of release 1.3 (commit ``064d58f``) gives 761 and
618 there, so the case fails at those engine counts with either RTL (Known
misses).

Interface timing
~~~~~~~~~~~~~~~~

The interface gives four kinds of timing, derived in the specification's
Burst, drain and access times. Each is checked in an existing run, in every
slice, bank or engine that it names:

=================== ============ ============================================ ============================
Check               Run          Bound                                        Source (Zealandia-DVU
                                                                              interface)
=================== ============ ============================================ ============================
Burst into one bank reset_apb    from idle, snoops 1 to 37 taken in cycles 1  Snoop input
                                 to 37 and snoop k > 37 by cycle 2k - 36
Drain               reset_apb,   every listed queue refetched and granted     Scheduling
                    alone        within D = 40 + max(P, 12 x ceil(P(s) /
                                 ``ENGINES``)) + R x ceil(n / 16) x
                                 (16 + 12 x G) cycles
One slice alone     alone        at least ``ENGINES`` x 1,000 / 12 = 333      Scheduling
                                 grants in a 1,000-cycle window
APB access time     apb          N of the access's kind: 6 for a register, 7  APB
                                 for a ``GROUP`` access and a ``TENANT``
                                 read, 7 or 8 for a ``TENANT`` write, 8 for a
                                 ``WATCH`` read and 9 for a ``WATCH`` write
Access under a      apb          a ``WATCH`` write within N = 9, ``GROUP``    APB
snoop stream                     and ``TENANT`` writes at their own N
=================== ============ ============================================ ============================

Bursts (reset_apb run). Tenant 201 owns groups 128 to 255, and every queue of
the bursts is first watched with the tenant on, so the watch writes' marks are
granted at once. The tenant is then turned off, and each of the 16 banks in
turn gets 64 snoops, one to bit ``r mod 32`` of each of its rows 64 to 127,
offered one a cycle after 300 cycles with no snoop and no APB access. The
bench notes the cycle of every transfer and counts the first as cycle 1.
Banks 0 and 1 lie in the even groups and banks 2 and 3 in the odd ones, so
each burst uses its own 64 watch words. Once all 16 bursts are in, the tenant
is turned on and the 1,024 queues are drained against the drain bound.

Drain (reset_apb and alone runs). The bench lists the queues of a drain before
they ring and counts each one as pending, which can only make D larger. P, n,
P(s), R and G are computed from that list and from the quanta the bench wrote. The
interface counts from the last snoop's transfer and assumes no APB write, so
the bench counts from the later of the last snoop transfer and the last APB
answer. The check is made on 21 drains: the bursts' 1,024 queues of one
tenant, the four one-slice drains, and the 16 trials of the engine stall
sweep.

One slice alone (alone run). Tenants 128 to 143 own one group each and are on
with quantum 2, and each has 64 queues in one pending word of every slice,
the word chosen so that the 16 tenants spread over the four banks. The watch
writes' marks are drained first. One slice at a time then rings its 1,024
queues, bit by bit across the tenants, so each bank gets one snoop in four
cycles. The window opens 40 cycles after the last snoop, when every set is in
its bank, and lasts 1,000 cycles. Every tenant must still hold a queue that
was not refetched when the window closes, otherwise the window does not meet
the interface's condition and the run fails. Sixteen tenants fill every visit
slot of the round robin.

Engine stall sweep (alone run). Tenant 60 has 5 or 8 queues in one word of
slice 3 and quantum 4 or 5, and tenant 61 has 96 queues in slices 0 to 2 and
quantum 31. Tenant 60's queues ring first, and tenant 61's 0, 6, 12 or 24
cycles later. The aim is a visit of tenant 60 whose back-to-back scans fill
the slice's four engines, so that its last scan runs on engine 3 on the word
that engine 0 selected last while the visit is spent. Each of the 16 trials
is one drain of the drain check. The sweep was made for top mutant 2 and does
not show it (Known misses).

APB access times (apb run). A monitor on ``pclk`` counts the edges from the
one that samples an access's setup phase to the one that samples
``apb_pready`` high. It judges every access of the apb run that starts at
least four ``pclk`` cycles after the one before ended and ends without
``apb_pslverr``, so accesses made back to back and the error cases are not
judged. Besides the accesses of the other cases, six of each kind are made
spaced 22 to 40 ``clk`` cycles apart on a quiet unit, which moves ``pclk``
against ``clk``. Their watch writes raise one bit each of tenant 1's word 4 in
slice 1, and the last clears a bit again. The run fails if any kind was not
judged. The earlier figure of the DR-18 case, taken from the realtime of the
setup phase and rounded up by adding half a period, read 11 for what is
N = 9.

On the RTL (B9) every figure held:

================================= ===================================== ======================
Check                             Measured                              Bound
================================= ===================================== ======================
Bursts, all 16 banks              38 snoops taken back to back, the     37, then 2k - 36
                                  64th in cycle 90
Drain of the bursts (1 tenant)    1,026 cycles                          D = 14,256
Drain of one slice alone          1,607 cycles in each slice            D = 2,344
Drains of the engine stall sweep  63 to 108 cycles                      D = 1,693 to 1,696
One slice alone, every slice      400 grants in 1,000 cycles            333
APB register read and write       N = 6                                 6
``GROUP`` read and write          N = 7                                 7
``TENANT`` read                   N = 7                                 7
``TENANT`` write                  N = 7 to 8                            7 or 8
``WATCH`` read                    N = 8                                 8
``WATCH`` write, quiet and under  N = 9                                 9
the stream
================================= ===================================== ======================

Every bank took 38 snoops back to back, one more than the 37 the interface
states, and the 64th came two cycles before its bound. A set buffer of two
entries (top mutant 3) takes 36. The drain bounds are loose because a tenant that is alone, or
one of a few, is reopened at once, while D allows for every visit slot.

Grant loop
~~~~~~~~~~

The specification's grant loop takes 10 cycles without bank contention and
must take at most 12 (The grant loop). The bench does not reach inside
``dut``, since sign-off's mutant and gate-level runs replace it by a
netlist in which the slice ports are not there by name, so the loop is
measured at the grant port.

In the alone run tenants 10 to 13 each get 16 queues in one word of slices 3
to 0, made pending by watch writes while the tenants are off. The tenants are
then enabled one at a time. Only one scan can hold the word, and the scans
that search while it is held come back empty. The next scan to find the word
is therefore at the latest the one picked with the engine credit that the
found scan returns. In the table's numbering the found scan is picked in
cycle 0 and returns its credit in cycle 9, and the pick that takes it is in
cycle 10, which is cycle 0 of the next found scan. A scan picked a few cycles
after the found one can also find the word, when its search comes after the
write-back, and then the gap is shorter. With no sets in the window there is
no bank contention, and ``grant_ready`` and ``refetch_ready`` are high, so the
grants of the word follow the scans one for one. Consecutive grants may
therefore be at most 12 cycles apart. The RTL gave 7 to 10 cycles in run B3
(Run times).

The same run then checks a whole slice. Tenants 14 to 17 each own four groups
and have 64 queues spread over eight words of one slice (slices 3 to 0),
enabled one at a time. Several scans of one pair run at once on different
words (DR-3), so a tenant alone in a slice keeps all four engines busy and
gets at least four grants in 12 cycles. The 64 grants may take at most
63 x 12 / 4 = 189 cycles from the first to the last, and the RTL took at most
172. The bound follows ``ENGINES`` in the configuration header.

Snoop rate
~~~~~~~~~~

The requirements have the top take one snoop a cycle, but the interface gives
no rate. The bench uses this condition: with the unit enabled and no table
access, BIST or resync in progress, ``snoop_ready`` stays high as long as each
pending bank gets at most one set in four cycles. The alone run rings its
4,096 queues while tenant 9 is off, sixteen in a row to one slice with the
word, and so the bank, changing with every snoop. Every bank then gets one
set in four cycles, and all 4,096 snoops must be taken in 4,096 cycles with
``snoop_ready`` never low while a snoop waits. The tenants run's set buffer
flood breaks the condition on purpose, and there ``snoop_ready`` was low in
1,021 of 1,532 cycles.

Workload fairness
~~~~~~~~~~~~~~~~~

The quanta of the workload run are chosen so that a round is short. With
quanta 1 to 16 spread evenly a round is 2,176 grants, and a quantum-1 tenant
needs ten rounds before its share can be judged to 10%. Here a round is 376
grants (16 tenants with quanta 1 to 16 and 240 with quantum 1).

The window is counted in grants, not cycles: it opens 1,500 cycles after the
last tenant is enabled and closes at the 6,016th grant, which is exactly 16 rounds. With every
tenant backlogged each round gives each tenant its quantum, so a window of
whole rounds holds exactly 16 quanta per tenant whatever its phase. Grants of
several open visits interleave at the ends, which can move a quantum-1
tenant by one grant at each end (6.25%). The figure is the window's grants
per 1,000 of its cycles.

An earlier version of this run rang the 1,984 active queues through the snoop
port at one a cycle, the same rate as the grants. The tenants then ran dry and
the shares followed the order of the snoops rather than the quanta. The run
now writes the watch bitmaps while every tenant is still off, and each watch
write marks its queues pending, so the snoop port only carries the re-rings.
The tenants are then enabled one after the other.

To show that the stimulus is really backlogged, the bench counts for each
tenant the queues that have rung and are not yet refetched. A visit has at
most about its quantum of these in flight, so the count must stay above the
quantum through the window, or the run fails. A tenant with four queues and
quantum 1 must keep at least two rung, and the heavy tenants 17 and more.

Drain bound
~~~~~~~~~~~

Once snoops stop, with ``refetch_ready`` and ``grant_ready`` high and no APB
write, every pending queue of an enabled tenant is refetched and granted
within the bound D of Zealandia-DVU interface, Scheduling. The specification
derives it (Burst, drain and access times, Drain). After its own drain the
workload run checks it on a layout that ends in a rare state of slice 3,
where engine 3 makes the last scans of the slice on the word that engine 0
selected last.

Tenants 60 to 62 each own one group (50 to 52) and have their queues in
slice 3 only, in both words of the group. Tenant 63 owns groups 54 to 56 and
has its queues in the first word of group 54 + s in slice s, for slices 0 to
2. Every queue is marked by a watch write while its tenant is off. Tenant 63
is enabled first and then tenants 60 to 62, with no snoops, and the drain is
timed from the start of the last enable write. The bench computes D from the
queues it marked and fails the run when any of them is still unrefetched or
ungranted after D cycles. It prints P, n, R, G, D and the drain time of
every drain. The run makes four drains:

=== ================= ============== =========== ===== ========
Set Tenants 60 to 62  Tenant 63      Start edges P     D
=== ================= ============== =========== ===== ========
0   3, quantum 3,     quantum 2,     0 and 2     180   3,652
    8 queues a word   44 a slice
1   3, quantum 3,     quantum 12,    0           120   1,120
    8 queues a word   24 a slice
2   2 (60 and 61),    quantum 10,    0           195   2,683
    quantum 3,        57 a slice
    6 queues a word
=== ================= ============== =========== ===== ========

The start edges are ``pclk`` edges waited after the watch writes. Each edge
moves the enables by a quarter of a ``clk`` period against the core clock,
and the state depends on that alignment. The watch bits are cleared before
they are written, because group 51 shares watch words with the workload's
own tenant 51, and so every drain marks all its queues.

On the RTL the four drains took 383, 383, 242 and 380 cycles, against D of
3,652, 3,652, 1,120 and 2,683 (the workload run of M13's tree, also with
``+verilator+seed+1 +verilator+rand+reset+1``). The bound is loose for these
layouts, so the check fails only on a drain that stalls, not on one that is
somewhat slow. The four drains and their watch writes add about 7,400 cycles
(0.4 s) to the run.

Cursor rule in the ring run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Busy queue A (word 0, bit 5) rings again at the head of the snoop line right
after every refetch, so it is pending whenever tenant 3 is scanned. Queue D
(word 0, bit 40) and queue B (word 1, bit 0) ring once, after A's first
grant. The cursor is first set to word 0, bit 0 by taking the top bit of
word 1 (queue 508). By the cursor rule the grants are A, D, B or A, B, A, D,
so both D and B must come before A's third grant, each within 600 cycles.
A, B, D and queue 508 are watched before the resync, so the resync grants
each of them once, and the check starts only after those grants.

Two scans of one tenant in one slice may run at once, and a second scan that
finds word 0 reserved takes word 1 whatever the cursor says. To take that
path away, tenant 3 drops to quantum 1 and 24 other tenants (100 to 123, 16
queues each in slices 1 to 3) are kept backlogged by a resync and re-rings.
Tenant 3 then gets one scan per round of about 25, which is longer than the
scan loop. A design that always takes the lowest set bit never reaches D, and
one whose cursor stays in its word never reaches B.

Every cursor, engine and bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most runs load slice 0 and the lowest engines hardest, because a slice hands
a scan to its lowest idle engine. Four parts of the bench reach the rest,
and two more reach every BIST controller and every group of a range.

Cursor sweep (tenants run). Each of the 1,024 (tenant, slice) pairs gets four
A queues from bit ``(t + 3s) mod 13`` and one B queue in bits 16 to 31 of the
tenant's first word, so one watch word per pair covers them. That word holds
only these queues (and in slice ``t mod 4`` the tenant's active queue), and
the grants that its write causes are drained before the sweep. The A queues ring
at once and again after each of their refetches, at the head of the line, and
B rings after the pair's first grant. B's snoop takes some cycles from the
port to its bank, and the scans of a tenant that follow one another in a word
take one bit a cycle, so until B is pending they may take each A queue once
more (an A queue rings again only after its refetch, which takes longer than
the snoop's way in). Once B is pending the cursor rule takes it after at most
the four A queues, the first of them by wrapping to the lowest bit. So A may
be granted at most eight times after B rang, and every B must be granted
within 15,000 cycles. A cursor that
is stuck, never written back, or written with another tenant's value falls
back to the start of the range and keeps taking A. Four A queues keep one of
them pending even when a visit scans the pair once a loop. A single A did not,
because the second scan of a visit came before A rang again and took B, so a
stuck cursor passed.

Set buffer flood (tenants run). 512 snoops go to the B queues of the odd
tenants, which lie in 128 different rows of bank 2, in each slice in turn, one a cycle, while scans run. A bank takes at most one
set every two cycles, so its set buffer, the slice's set FIFO and the top's
slice queue fill. In the runs listed under Run times ``snoop_ready`` was low
in 1,021 of the flood's 1,532 cycles. Every queue must then be granted at the
drain.

Range ends (ring run). Tenants 129 to 253 own groups ``2k + 1`` and ``2k + 2``,
so every group from 3 to 252 is once the first and once the last group of a
range. Each has one queue per slice, in its last group in slices 0 and 1 and
in its first group in slices 2 and 3, ringing again after every refetch. The
slices are loaded one at a time for 3,000 cycles each, because only a slice
that gets a scan every cycle has all four engines busy at once. With two
slices loaded at a time, a probe of the RTL outside the bench counted 8 of
slice 3's 1,766 scans in the ring run on engine 3. The odd number of
tenants moves each one to another engine from round to round. A scan whose
range mask misses the queue's group comes back empty without ``more``, the
top stops treating the pair as pending, and the queue is left at the drain.

Every bank after BIST (bist run). After the clear, one queue in each of words
0 to 3 of tenants 0 and 1 (pending banks 0 to 3) is rung in every slice and
must be granted. A BIST controller left selecting its macro would lose these.

BIST done times (bist run). Each macro's March C- makes 20 accesses a word
at one a cycle, so a done bit can't rise before 5,120 cycles for a 256-word
macro or 2,560 for a pending bank, and the pending banks, which start with
the others, are done after 20 x 128 + 5 = 2,565 cycles (Zealandia-DVU
specification, Memory BIST). Through the second BIST the bench reads
``BIST_DONE`` back to back for the first 1,000 cycles, writes the ignored
second start, and reads it again from cycle 2,300 until all 22 bits are set.
Every bit must first be seen no earlier than its March C- can end, and each
pending bank's bit no later than 2,565 cycles, both within 100 cycles. The
slack covers the start, which reaches the core before its APB answer, and
the 30 or so cycles of one read. On the RTL bank 0 of slice 0 was first
seen at 2,594 cycles and the watch bitmap of slice 0 at 5,131. A controller
that skips reads or ends an element early sets its bit too soon, and one
that makes an extra pass over a bank sets it too late, while the total BIST
time, which the 256-word macros set, stays the same.

Wide range (cases run). Tenant 2 owns groups 32 to 95 as one range, with
one watched queue in each group and slice, in word 0 of even groups and
word 1 of odd ones. The four queues of a group ring together and must be
granted within 200 cycles before the next group rings. Each scan then runs
on its slice's first engine with a single pending word, so a group that the
engine's range mask drops comes back empty without ``more``, the top stops
treating the pair as pending and the queue is never granted. The range ends
in the ring run test only the groups next to the ends of two-group ranges,
so they cannot see a mask bit for a group deep inside a range.

Counterexample replays
~~~~~~~~~~~~~~~~~~~~~~

The cases run replays the protocol models' counterexamples one after the
other on one set of tables, with ``BASE`` at 0 as in the doorbell case.

* Grant before refetch (doorbell protocol model). Queue 0 is armed by its
  watch write and a resync, which give it one or two grants, then rung with
  ``refetch_ready`` low and ``grant_ready`` high. The refetch of queue 0
  (address 0) must be offered, and ``grant_valid`` must stay low from the
  snoop until ``refetch_ready`` rises 200 cycles after the refetch appeared.
  Then the grant must follow within 100 cycles, for exactly one refetch and
  one grant more than the arming gave.
* Cursor overwrite (slice pipeline model). Tenant 0 owns group 0 with quantum
  16, so two scans of it run in slice 0 at once. Local 0 (queue 0) rings at
  the model's cycles and again at the head of the line after every refetch,
  locals 64 and 65 (queues 256 and 260) ring on the model's repeating pattern,
  and local 1 (queue 4) rings once at cycle 26. The pattern runs for 400
  cycles, ten times with local 1 shifted by 0 to 9 cycles. Local 1 must be
  granted each time, and no wait from its ring to its grant may exceed 120
  cycles (twelve scan loops). The model bound of 65 cycles is at the model's
  size and does not carry over to the ports.
* Empty scan beside a stalled scan (slice pipeline model). Tenant 0 (group 0,
  quantum 2) rings locals 0 and 1 of slice 0 on consecutive cycles, so its
  second scan finds word 0 reserved and comes back empty, and tenant 1 (group
  2) rings locals 256 and 257, which sit in bank 0 with word 0. The scans
  start when the design chooses, so the gap between the two pairs is swept
  from 0 to 19 cycles. Each time all four queues must be granted within 300
  cycles. A lost result shows as a queue never granted, and a lost engine
  credit, repeated over the sweep, as a run that stops granting.

The top ports cannot show whether two results really met in the slice, so the
last replay checks only the outcome. It is a sweep over the likely timing, not
a proof that the collision was reached.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The bench's own checks were each seen to fail on a behavioural stand-in of
the unit with a planted fault (a queue left pending after its scan, a dropped
set, ``snoop_ready`` taken from the second reset stage, swapped grant payloads
and a read-only write without an error).

The checks added with the backlogged workload, the cursor check and the
replays were run on a second behavioural stand-in of ``dvu`` at its ports.
It has a DRR with open visits, four engines per slice, a cursor per tenant
and slice and a scan loop of nine cycles, and it is not part of the
repository. In its first version a scan read the cursor as it was issued.
That version passes the workload, ring and cases runs without a fault (1000
grants per 1,000 cycles, largest share deviation 0.0%). For the cursor
replay the cursor read was moved two cycles after the issue, as in the grant
loop. The second version passes the ring and cases runs without a fault, and
reaches 979 grants per 1,000 cycles in the workload run, so that run fails
on the figure alone. The workload faults below were planted in the first
version, the others in the second.

=============================================== ======== ==================================================
Planted fault                                   Run      Check that failed
=============================================== ======== ==================================================
every tenant served with quantum 4              workload share within 10% (tenant 15 off by 90.6%)
snoop input ready one cycle in four             workload rung queues above the quantum (tenant 15
                                                         fell to 0), grants per 1,000 cycles (321)
always the lowest set bit of a word             ring     D before A's third grant (A 24 times first)
cursor kept in its word after the last bit      ring     B before A's third grant (A 25 times first)
grant queued with its refetch, not after it     cases    ``grant_valid`` low until the refetch transfers,
                                                         and the model's grant after its refetch
cursor written back without the compare         cases    none: local 1 waited at most 39 cycles (29
                                                         without the fault), within the bound
found result lost beside an empty one           cases    queue 0 of the first replay never refetched,
                                                         while the empty-scan sweep itself passed
=============================================== ======== ==================================================

The checks added for the mutant survivors were seen to fail on mutants of the
sign-off draw and on one fault planted in a copy of the RTL outside the
repository:

=============================================== ========== ==================================================
Bad input                                       Run        Check that failed
=============================================== ========== ==================================================
mutant 15, ``rst_n`` synchronizer bypassed      reset_core refetch and grant dropped at ``clk`` edge 2
(before DR-14)                                             after ``rst_n`` fell
mutant 12, a cursor bit of tenant 203 stuck at  tenants    cursor sweep, B of tenant 203 in slice 0 not
1 in slice 0                                               granted (A granted 706 times after B rang)
mutants 102 and 109, cursor write-back          tenants    cursor sweep, tenants 212 (mutant 102) and 114
condition inverted in slice 3                              (mutant 109) in slice 3 granted A 145 and 429
                                                           times after B rang
mutant 99, write slot compare of slice 3's set  tenants    set buffer flood, with the cursor sweep taken
FIFO inverted                                              out of a copy of the bench (it fails the sweep
                                                           first in the real one)
mutants 4 and 29, a range mask bit of one       ring       range ends, queue 36475 of tenant 163 (mutant
engine                                                     4) and queue 106849 of tenant 231 (mutant 29)
                                                           still pending after the drain
mutant 98, a bank BIST controller restarting    bist       every bank after BIST, refetch of queue 1021
                                                           (slice 1, bank 3), which is not pending
top mutant 2, engine 3 of slice 3 treats        workload   drain bound, set 0 at start edge 2, 72 of 180
engine 0's last selection as live (M13)                    queues still pending after D = 3,652 cycles
second BIST start kept and run after the first  bist       BIST with a second start took 10,782 cycles,
(planted in the register block)                            5,431 without it
=============================================== ========== ==================================================

The BIST done times and the wide range were added for survivors of the slice
draw, whose mutant numbers follow. Each was seen to fail on sign-off's mutated
slice netlist, built with this bench as the mutant check builds it and run
with ``+signoff_mutant=N``, and to pass with no mutant on:

=============================================== ========== ==================================================
Bad input                                       Run        Check that failed
=============================================== ========== ==================================================
slice mutant 29, the watch bitmap's BIST        bist       BIST done times, four errors, the last "BIST_DONE
controller ends its last element at its first              bit 17 set after 36 cycles, before its March C- of
word                                                       256 words can end"
slice mutant 1, bank 0's BIST controller        bist       BIST done times, "BIST_DONE bit 18 of a pending
writes in the read-only last element                       bank set after 2852 cycles, 2565 expected"
slice mutants 98 and 104 (control draw), the    bist       BIST done times, "BIST_DONE bit 17 set after 3109
watch bitmap's controller makes no reads                   cycles"
slice mutant 13, engine 0's range mask drops    cases      wide range, "queue 31489 granted 0 times,
group 61 when the range starts below group 48              expected 1" (group 61, slice 1)
=============================================== ========== ==================================================

The checks for DR-12 to DR-14, the grant loop, the slice rate, the snoop rate
and the sustained rates were seen to fail on two bad inputs. The first is the
RTL from before the changed rules, run with this bench as run B4 (Run
times). The second is a copy of the changed RTL outside the repository with
four faults planted at once: ``ENGINES`` set to 2, each slice's results held
three cycles longer at the top, ``snoop_ready`` forced low one cycle in four,
and the APB slave's reset inputs tied high. Its runs are F1.

=============================================== ========== ==================================================
Bad input                                       Run        Check that failed
=============================================== ========== ==================================================
RTL before the changed rules (B4)               apb        DR-12, "watch set after a dropped snoop: queue 674
                                                           granted 0 times, expected 1", and the queues
                                                           snooped 12 cycles before to 12 cycles after their
                                                           watch write granted 0 times
RTL before the changed rules (B4)               resync     DR-12, "after its watch write: queue 0 has 0
                                                           grants", and DR-13, "tenant 6 enabled, 0 grants
                                                           for 7 watched queues" (the same for tenant 7 and
                                                           for group 9)
RTL before the changed rules (B4)               reset_core DR-14, "refetch dropped or changed before its
                                                           transfer at clk edge 3 after rst_n fell", and the
                                                           same for the grant
four planted faults (F1)                        alone      grant loop, grants of one word 13 cycles apart
                                                           in every slice, slice rate (64 grants in 407
                                                           cycles against 378 at two engines), snoop rate
                                                           (``snoop_ready`` low in 1,365 cycles) and the
                                                           figure (612)
four planted faults (F1)                        tenants    figure, "608 grants per 1,000 cycles, at least
                                                           980 required"
four planted faults (F1)                        workload   figure, 607 grants per 1,000 cycles
four planted faults (F1)                        reset_apb  DR-14, "apb_pready high at pclk edge 51 after
                                                           presetn fell", in the 70-edge pulse
=============================================== ========== ==================================================

In F1 the grant loop check still reported every long gap on its own, so the
model's first 40 error lines were all grant-loop lines. The slice-rate,
snoop-rate and alone figure errors were counted (66 errors in all, 60 of them
the loop's) but not printed. The check now reports once per tenant. The
other runs of F1 were not made.

On the RTL before the changed rules the runs that program watch bits with
their tenants enabled also fail, because the model expects every watch write
to mark its queues (tenants, alone, workload, random, ring and cases, with
"still pending after the drain"). bist and reset_apb pass there. The old RTL
kept a queue pending while its watch bit was cleared, so the case of queue
2085 passed, and its ``apb_pready`` closed one edge earlier than the
interface now allows, so the ``presetn`` check passed too. ``DROP_WATCH``
counted the unwatched snoop of queue 674 on both RTLs, and no bad input was
tried for that count.

The cases of DR-15, DR-16 and DR-18 were seen to fail on faults planted in a
copy of the changed RTL outside the repository, one at a time, each switched
on by a plusarg of its own. With none switched on the copy passes the three
runs. Its runs with this bench are B6.

=============================================== ========== ==================================================
Bad input                                       Run        Check that failed
=============================================== ========== ==================================================
range mark leaves open visits and scans in      cases      range grow, "range grow at delay 0: queue 51712
flight alone (the fault of DR-15)                          granted 0 times, expected 1", at every delay
results clear their pair while a tag of the     cases      range grow, "range grow at delay 75: queue 51712
tenant is stale                                            granted 75 times, expected 76", at delays 75 and
                                                           77 only
open visits keep the old range at a range mark  cases      range grow, "range grow at delay 0: queue 51712
                                                           granted 0 times, expected 1", and grants of queue
                                                           51712 outside the range moved back
watch write to an invalid group marks the       resync     invalid group, "held queue 10240 watched in an
group's tenant (the fault of DR-16)                        invalid group: 1 refetches and 1 grants before
                                                           the resync, expected none", for all four queues
set of every watch write to row 20 dropped in   resync     invalid group, "held queue taken by the scan in
the slice                                                  slice 3: queue 10243 granted 0 times, expected 1"
watch write's set behind every snoop set, with  apb        watch write under a snoop stream, "watch write 2
snoop checks going on while it waits (the fault            under a snoop stream to its bank took 520 pclk
of DR-18)                                                  periods, at most 12 (quiet 11)"
watch write's set behind every snoop set only   apb        none: the writes under the stream took 11 to 12
                                                           ``pclk`` periods, within the bound of 12
=============================================== ========== ==================================================

The second DR-18 fault passes because snoop checks already wait while the
access runs, so at most the four sets of the slice's set queue can go ahead
of the write's set. That costs less than one ``pclk`` period, which the bound
allows (Known misses).

The invalid group case now checks each slice on its own. The same copy was
given one more fault, switched on by a plusarg with a slice number, which
drops the set of the first watch write to row 20 in that slice only. Its
runs of the resync run are B8. With no fault switched on the resync run
passes, and each fault fails it:

=============================================== ========== ==================================================
Bad input                                       Run        Check that failed
=============================================== ========== ==================================================
set of the first watch write to row 20 dropped  resync     invalid group, "held queue taken by the scan in
in slice 0                                                 slice 0: queue 10240 granted 0 times, expected 1",
                                                           and after the resync "1 grants and 1 refetches,
                                                           expected two each"
the same in slice 1                             resync     the same for queue 10241 in slice 1
the same in slice 2                             resync     the same for queue 10242 in slice 2
the same in slice 3                             resync     the same for queue 10243 in slice 3
set of every watch write to row 20 dropped in   resync     invalid group, "neighbour watched in slice 0:
the slice                                                  queue 10244 granted 0 times, expected 1", then the
                                                           held queue of slice 0 (20 errors in all)
watch write to an invalid group marks the       resync     invalid group, "held queue 10240 watched in an
group's tenant (the fault of DR-16)                        invalid group: 1 refetches and 1 grants before
                                                           the resync, expected none", for all four queues
=============================================== ========== ==================================================

The cases of DR-15 and DR-18 were changed since B6, and the same copy was
built with this bench and run again (B10). With no fault switched on it
passes the apb and cases runs. The DR-15 faults are counted over the 50 steps
of each kind:

=============================================== ========== ==================================================
Bad input                                       Run        Check that failed
=============================================== ========== ==================================================
watch write's set behind every snoop set only   apb        watch write under a snoop stream, "APB WATCH write
                                                           at 47e0 took N = 10 pclk cycles, the interface
                                                           gives 9 to 9" and "watch write 3 under a snoop
                                                           stream to its bank took N = 10 pclk cycles, at
                                                           most 9 (quiet 9)", for writes 3 and 5 of 8
watch write's set behind every snoop set, with  apb        "watch write 1 under a snoop stream to its bank
snoop checks going on while it waits (the fault            took N = 510 pclk cycles, at most 9 (quiet 9)"
of DR-18)
results clear their pair while a tag of the     cases      range grow, "range grow at delay 3: queue 51712
tenant is stale                                            granted 3 times, expected 4", at 19 of the 50
                                                           single-ring steps (delays 3 to 17, 37 to 47 and 69
                                                           to 77, odd) and at none of the others
open visits keep the old range at a range mark  cases      range grow, "range grow at delay 0: queue 51712
                                                           granted 0 times, expected 1", at 29 of the
                                                           first 41 steps (every one of steps 0 to 9), then
                                                           grants outside the range moved back
range mark leaves open visits and scans in      cases      the same line, at 40 of the first 53 steps
flight alone (the fault of DR-15)
=============================================== ========== ==================================================

The first fault of that table is the one that passed in B6, because the old
bound allowed one ``pclk`` period over the quiet writes. The stale-tag fault
was lost at two delays in B6. The model prints only its first 40 errors, and
the last two runs of the table printed all 40 and then ended on the cycle
watchdog, because every lost queue costs its step a 1,000-cycle wait. Their
step counts are therefore from the printed lines only.

These faults are now kept with the project. ``make bench-faults`` copies the
RTL, plants each fault behind a plusarg of its own (``tests/faults/plant.py``,
which stops if an edit no longer matches the RTL exactly once), builds the
bench on the copy and runs the run named with each fault: with no fault every
such run must pass, and with each fault its run must fail with an ``ERROR``
line that holds the text named in ``tb/faults.mk``. The
fault ``stale_issue`` is the round robin from before DR-20, which keeps
sending scans to a pair with a stale tag. The cases run's watchdog is 200,000
cycles, so that a faulted run, whose lost steps each wait 1,000 cycles, ends
every step and prints its counts. Run B11 is ``make bench-faults`` and
``make bench``, each with ``THREADS=4``, on commit ``2b82fd8``:

=============== ========================== ==================================================
Fault           Steps that failed          First failing line
=============== ========================== ==================================================
none            none, the run passes       ``BENCH PASS``
stale_clear     50 of 50 single-ring, 8 of ``range grow at delay 1: queue 51712 granted 1
                50 sixteen-queue           times, expected 2``
visit_range     50 of 50 single-ring, 26   ``range grow at delay 0: queue 51712 granted 0
                of 50 sixteen-queue        times, expected 1``
mark_alone      50 of 50 single-ring, 28   the same line
                of 50 sixteen-queue
stale_issue     79 of 100, and the end of  ``range grow at delay 0: STATUS.idle still 0
                the case                   after 333 cycles with no traffic``
=============== ========================== ==================================================

On the design the cases run printed, among its lines, "queue 51712 lost at 0
of 50 sixteen-queue steps and 0 of 50 single-ring steps", "50 of 50 writes
with queue 51200 refetched more than 24 cycles after the setup phase" and
"STATUS.idle read 1 after 100 of 100 steps, at most 40 cycles after the
first poll". All twelve runs of ``make bench`` passed, in 46.8 s in all on a
machine loaded by layout and equivalence runs (tenants 8,479 ms, reset_apb
7,229 ms, cases 6,245 ms). The 21 steps at which ``stale_issue`` went idle
again were all single-ring steps, where later traffic can clear the held
pair.

Since B11 the faults of DR-16 and DR-18 are planted by ``plant.py`` too, so
every bad input of the tables above is kept with the project. The row 20
faults need the slice's number, which the copy passes down as a parameter,
and ``behind_checks`` relaxes the slice's own ``watch_port_free`` assertion in
the copy, which would otherwise stop the run before the bench's check is
reached. The range grow case now rotates over the slices. Run B12 is
``make bench-faults`` and ``make bench``, each with ``THREADS=4``, on the
bench and fault files of commit ``15d124b``:

=============== ======== =========================================================
Fault           Run      Result
=============== ======== =========================================================
none            apb,     all three pass
                cases,
                resync
stale_clear     cases    lost at 5 of 50 sixteen-queue steps (delays 72 to 80)
                         and 50 of 50 single-ring steps, 13, 13, 12 and 12 in
                         slices 0 to 3
visit_range     cases    35 of 50 and 50 of 50
mark_alone      cases    38 of 50 and 50 of 50
stale_issue     cases    ``STATUS.idle`` read 1 after 0 of 100 steps
invalid_mark    resync   "held queue 10240 watched in an invalid group: 1
                         refetches and 1 grants before the resync, expected
                         none", for all four queues
row20_slice0    resync   "held queue taken by the scan in slice 0: queue 10240
to row20_slice3          granted 0 times, expected 1", each in its own slice
row20_every     resync   "neighbour watched in slice 0: queue 10244 granted 0
                         times, expected 1"
behind_snoops   apb      "watch write 3 under a snoop stream to its bank took N
                         = 10 pclk cycles, at most 9 (quiet 9)", and write 5
behind_checks   apb      "watch write 1 under a snoop stream to its bank took N
                         = 510 pclk cycles, at most 9 (quiet 9)"
=============== ======== =========================================================

All twelve runs of ``make bench`` passed, in 44.5 s in all on a machine
loaded by sign-off runs (cases 7,207 ms, tenants 7,208 ms).

The stale-tag fault now loses 5 sixteen-queue steps against 8 in B11,
because those steps are spread over four slices. It still loses every
single-ring step. The target itself was seen to fail on bad entries of its
list: a text that the run never prints, a text that only an information line
holds, and a fault name that plants nothing each gave "NOT CAUGHT", and the
target exited with an error.

On sign-off's mutated netlist of M14, built with this bench as the mutant
check builds it, ``+signoff_mutant=31`` fails the cases run at its first
sixteen-queue step in slice 3 ("range grow at delay 6 in slice 3: queue
51715 granted 1 times, expected 2"), after which that slice's queues stay
owed and the run ends on its watchdog. With no mutant the run passes.
Mutants 0, 21 and 30 still pass the cases run. A copy of the RTL with the
stale-tag free stuck off at one tag of one slice, tried at each of the 16
tags in turn and kept outside the repository, failed the cases run every
time, and on the design stale tags were freed 18 to 24 times at every tag.

Reading of the interface
------------------------

Where the interface specification leaves a point open, the bench reads it as
follows.

* A port that is low "from edge 3" takes the value low at edge 3. For
  ``snoop_ready``, ``refetch_valid`` and ``grant_valid`` the interface says so
  itself, since transfers still take place at edges 1 to 3, so all three must
  be low when sampled at ``clk`` edge 4 and later. The ``presetn`` row uses
  the same words for ``apb_pready``, which the bench therefore judges from
  ``pclk`` edge 4 as well. An earlier bench judged ``apb_pready`` one edge
  sooner than the core ports.
* A snoop taken at the port less than 40 cycles before a ``WATCH`` write's
  setup phase, or while the write is open, may be checked against either
  value of a bit that the write changes. The interface bounds neither, and
  the runs that make a snoop meet a watch write have no back pressure.
* The old range of a ``TENANT_LO`` write is accepted for the 40 refetches
  after the write's answer, as many as can be in flight, although the
  interface bounds the scans in flight with the old range by no count.
* A queue watched in an invalid group waits "until their tenant is next
  scanned in that slice". The bench takes the tenant to be scanned there only
  after a mark of that (tenant, slice) pair, and judges a grant before the
  resync as a fault only while no such mark was made.
* An APB access "started at least four ``pclk`` cycles after the one before
  it ended" is one whose setup phase is sampled at least four edges after the
  edge that sampled the previous ``apb_pready`` high. Accesses that end with
  ``apb_pslverr`` are not judged, because the table gives no C for them.
* The drain bound counts from the last snoop's transfer with no APB write.
  Where an APB write (a tenant enable) comes after the last snoop, the bench
  counts from that write's answer.
* The order of a resync written during initialization and a watch write that
  waits for the end of initialization is not stated. The model takes the
  resync first, because its ``CTRL`` write ended first, and no run makes the
  two meet.
* An APB access that "starts from ``pclk`` edge 4 on" is one whose setup phase
  is driven after edge 4, so it is first sampled at edge 5 or later. Accesses
  that start earlier may end either way.
* The unused bits of ``BASE`` (31:23), ``CTRL`` (31:3) and ``STATUS`` (31:5)
  are not checked.
* ``CTRL.enable`` at 0 gates only the snoop input, so the model expects a
  pending queue to be granted whatever ``CTRL.enable`` reads.
* The clear at the end of BIST covers tables and bitmaps. Counters and
  ``BASE`` are not checked after BIST.
* The bench's ``rst_n`` pulses of 20, 30 and 120 ``clk`` cycles all meet
  the 10 ns minimum.
* The cursor value after reset is not stated. The ring run takes the top
  queue of word 1 before the cursor check, which puts the cursor at word 0,
  bit 0 by the cursor rule.

Gate-level start-up
-------------------

Sign-off's gate-level check runs every bench run on the synthesized and the
final netlist of each level, from three random start states and from all
ones. The random fill also reaches the bench's variables that have no initial
value, so the bench clears its own records at time 0.

Both resets are held low from time 0, and nothing the design shows before the
power-on reset has acted is judged. The two resets are synchronized inside by
stages that act only at clock edges, so at the first edges the ports still
follow the state the design powered up in. The ports take their reset value
at edge 3, so the model starts on the core side at ``clk`` edge 4 of the first
``rst_n`` and on the APB side at ``pclk`` edge 4 of the first ``presetn``:

================================ ============================================ =================================
Check                            First reset                                  Every later reset
================================ ============================================ =================================
Ports closed in core reset       from ``clk`` edge 4                          from ``clk`` edge 4
Valid held until taken           not judged at edges 1 to 3                   judged at edges 1 to 3
Transfers (model and bench)      not counted before edge 4                    counted at edges 1 to 3
``apb_pready`` low in            from ``pclk`` edge 4                         from ``pclk`` edge 4
``presetn``
================================ ============================================ =================================

At edge 3 of the first reset the model clears its state as for any core
reset, so every check after that point is the same as on the RTL. A run whose
power-on reset never reaches edge 4 of both clocks fails. The power-on
``presetn`` of every run stays low through ``pclk`` edge 4 for that reason. The design's own
assertions are armed by the first reset, so the bench leaves them on.

The first gate-level run of this bench (G1 below) judged the APB side from
edge 2 of the first reset, as for any other. It failed only from random start
2, where ``apb_pready`` was high at ``pclk`` edge 2 of the power-on
``presetn`` in all 24 runs:

::

    ERROR 8.870 ns: apb_pready high at pclk edge 2 after presetn fell

The answer register takes its value at edge 1, before the reset has reached
it, so the APB side is now judged from edge 3 of the first reset only. The
runs, each made with ``signoff run CONFIG --only gatesim`` on the netlists of
commit acc7ade:

===== ====== ================================= ================================================
Run   Level  Bench                             Result
===== ====== ================================= ================================================
G1    slice  APB judged from edge 2            0 of 24 items passed. Every run failed from
                                               random start 2 on both netlists and passed
                                               from the other three starts.
G2    top    APB judged from edge 3            24 of 24 items passed (12 runs on the
                                               synthesized and the final netlist, four starts
                                               each)
G3    slice  same as G2                        24 of 24 items passed
===== ====== ================================= ================================================

The check itself fails in G2 and G3 on the pending list's ``dvu:gatesim`` and
``dvu_slice:gatesim`` rows, under which nothing fails any more. A gate-level run of ``tenants`` took about 21 s
on the final top netlist and 14 s on the synthesized one.

G1 to G3 ran the bench before DR-14, which moved every start-up edge above one
edge later. The bench that judges from edge 4 passed at gate level in whole
runs S8 and S9 on the netlists of the changed RTL, and again in S10 and S11
(24 of 24 items at each level).

Test-structure checks
---------------------

Four checks look at the test structures of the final netlists, the slice's
and the top's with its four slices. Two are simulations of the netlists with
the kit's cell models and the SRAM models, zero-delay and in four states, so
every flop starts at X. The other two read the netlists. The targets are
``dft-scan``, ``dft-reset``, ``dft-bist`` and ``dft-sram-select``, and ``dft``
runs all four. Each ends by settling its result against its row in
``signoff/pending`` (``dft_scan``, ``dft_reset``, ``dft_bist`` and
``dft_sram_select``): a failure without a row fails, and so does a pass that
still has one.

================ ====================================================================
Check            What it does
================ ====================================================================
Scan shift       Traces every chain from ``scan_in`` to ``scan_out`` through the
                 netlist, checks the chain count and the 1,500-flop limit, then
                 shifts a pseudo-random pattern through all chains at once in
                 shift mode (10 ns) from X. Every chain must return at least 200
                 bits as shifted in, with its inversion, and must still show X
                 one shift before the pattern arrives.
Reset from X     Holds both resets low from time 0 and releases them. From the
                 release on, no control output may be unknown at any falling edge
                 of its clock, every data output must be known while its valid or
                 ready is high, and a read of ``ID`` must return 0x44560001.
Memory BIST      Runs BIST on all 22 macros from ``CTRL`` and polls until
                 ``CTRL.bist`` reads 0. It must end within 20,000 cycles with
                 every ``BIST_DONE`` bit set and ``BIST_FAIL`` at 0. A second run
                 plants a stuck bit in the group table's model and then in pending
                 bank 3 of slice 2, and ``BIST_FAIL`` must name exactly that macro.
SRAM test select Counts the test-select cells on every functional path to and
                 from every SRAM pin. No path may carry more than one, and every
                 macro input must have one.
================ ====================================================================

The reset check treats these top outputs as control outputs: ``snoop_ready``,
``refetch_valid`` and ``grant_valid`` on ``clk``, and ``apb_pready`` and
``apb_pslverr`` on ``pclk``. The interface makes ``apb_pslverr`` valid with
``apb_pready`` only, but the slave resets it, so we hold it known in every
cycle. The data outputs (``refetch_addr``, ``grant_queue``, ``grant_tenant``
and ``apb_prdata``) carry a payload that is defined only with its valid or
ready, so they are judged only then. ``scan_out`` is left out, because in
functional use it shows the last flop of each chain, and some of those flops
have no reset.

Test-select cells
~~~~~~~~~~~~~~~~~

In the RTL each macro wrapper has one select per input pin,
``bist_sel ? bist_x : x``, driven by its BIST controller's ``active`` flop,
and each scan flop has its own multiplexer on ``scan_en``. Synthesis seldom
keeps the wrapper's select as one cell. It gates the functional leg with the
inverse of ``active`` in one cell, often merged with the bank's own address
decode, and ORs in the leg ``active`` AND ``bist_x`` in another cell further
on. For example, ``banks[0]`` ``addr_in[0]`` gates the functional address in
``_080842_`` (AND3, with ``active`` inverted on C) and takes the BIST address
in ``_080844_`` (AO332, with ``active`` on A1).

The first version of the check counted every cell with a test control on any
other input, so it counted both halves of one select, and sometimes a third
cell where a sibling functional term was gated as well. It now counts a cell
only where a test control takes the path away. Constants are propagated in
three values through the netlist, with every flop, port and macro output
unknown, once with all controls at their functional values and once for each
control alone at its test value. A cell counts on a path when, with one
control at its test value, its output no longer depends on the path's input,
while it does with all controls functional. Pins of one cell tied to one net
toggle together. A cell that only merges the test data into the path does not
count, because the path still passes it in test mode. The controls are
``test_mode``, ``scan_en`` and every ``active`` flop (5 in the slice, 2 in the
top), and the cell functions come from the kit's Liberty files.

======================================= ====================== ======================
Slice pins by most select cells on a    Old rule (any control  Current rule
path (814 pins)                         on another input)
======================================= ====================== ======================
1                                       390                    814
2                                       420                    0
3                                       4                      0
Result                                  fail                   pass
======================================= ====================== ======================

Both rules ran on the same slice netlist. With the current rule the top's 212
pins also have exactly one select cell each. No finding is left for the RTL.

Results
~~~~~~~

All figures below come from run D1, one run of ``make dft`` with
``DFT_THREADS=3`` on the final netlists rebuilt from commit ``fd6cab2``. The same
figures came from the netlists one commit earlier.

================ ====== ==============================================================
Check            Result Figures
================ ====== ==============================================================
Scan shift       pass   Slice 10 chains (6 x 972, 4 x 971), 9,716 flops, 1,172 shifts.
                        Top 46 chains (2 x 1,285, 3 x 1,284, 24 x 972, 16 x 971,
                        1 x 146), 45,432 flops, 1,485 shifts.
Reset from X     pass   0 unknown samples in each of the three runs below.
Memory BIST      pass   5,420 cycles, ``BIST_FAIL`` 000000. Planted faults give
                        000001 (group table) and 010000 (slice 2, pending bank 3).
SRAM test select pass   Slice 814 pins and top 212 pins, each with exactly 1 select
                        cell.
================ ====== ==============================================================

Reset at power-on
~~~~~~~~~~~~~~~~~

The reset check runs three times, from X each time.

=============================== ========= ========= ================ ======
Run                             presetn   rst_n     Unknown samples  Result
=============================== ========= ========= ================ ======
Both at the power-on minimum    11 ns     15.45 ns  0                pass
presetn alone at its shortest   11 ns     31.45 ns  0                pass
As the RTL bench powers on      31 ns     31.45 ns  0                pass
=============================== ========= ========= ================ ======

The first version of this check released ``rst_n`` at 11.45 ns, which the
interface then allowed, and failed with 12,964 unknown samples. The APB
slave's ``request`` flop is reset only by the APB reset, which first acts at
``pclk`` edge 3 after ``presetn`` falls (13.87 ns in that run). The core side
of the slave left its own reset earlier, at the ``clk`` edge at 13.854 ns, and
sampled ``request`` through ``u_request_sync`` before it was reset. ``busy``
became unknown, the slave waited in its drain state, and ``apb_pready`` and
``apb_pslverr`` were unknown from 48.87 ns to the end of the run. In silicon
``request`` powers up as 0 or 1, and a 1 starts a register access with the
slave's unreset address, data and write flag. A probe with random start
values (seeds 1 to 30) showed such a ``cfg_req`` for seed 2.

No cheap change to the RTL removes this, because nothing on the core side can
tell a power-up value of ``request`` from a real one before the APB reset has
acted. The interface (Resets) therefore now requires ``rst_n`` to stay low at
power-on until three ``pclk`` periods after ``presetn`` fell, and the first run
uses that minimum. A reset of either domain alone later on is not affected,
because the other domain's flops are then known. The bench refuses shorter
pulses.

Seen to fail
~~~~~~~~~~~~

``dft-selftest`` makes faulty copies of the netlists, each with one edit, and
runs every check on them. Each must fail with the line given.

=============== ========================================================= ==============================
Check           Bad input                                                 Line
=============== ========================================================= ==============================
Scan shift      SE of one slice flop tied low                             ``SCAN SHIFT FAIL``
Scan shift      SE of one top flop tied low                               ``SCAN SHIFT FAIL``
Reset from X    The flop behind ``snoop_ready`` takes its own output      ``snoop_ready never known``
Memory BIST     ``addr_in[3]`` of pending bank 1 of every slice tied low  ``BIST_FAIL reads 084210``
Memory BIST     Missing netlist                                           the missing file's name
Memory BIST     Watchdog at 2,000 cycles                                  ``watchdog: still running``
SRAM select     A second select on ``test_mode`` before a group table pin ``over 1 at ... 2``
SRAM select     A second select on bank 1's own ``active`` flop before    ``over 1 at ... 2``
                its ``addr_in[3]``
SRAM select     Bank 1's ``addr_in[3]`` driven past its select by a       ``no test select found``
                functional flop
SRAM select     A netlist line it cannot read                             ``cannot read``
SRAM select     A cell function it cannot read                            ``cannot read the function``
SRAM select     Missing Liberty file                                      ``No such file``
Chain trace     Missing netlist                                           ``No such file``
=============== ========================================================= ==============================

Every simulation has a 600 s time-out, and a run that ends without its
pass line fails.

Run times
~~~~~~~~~

Wall times of the first version of the checks with ``DFT_THREADS=3``, run one
after the other from an empty build folder, so the cell models and chain tables made by ``dft-scan`` were
reused by the targets after it. The machine was shared, with a load of 2.3 to
3.8.

=================== ========
Target              Seconds
=================== ========
``dft-scan``        18.2
``dft-reset``       7.8
``dft-bist``        7.6
``dft-sram-select`` 31.6
``dft``             51.8
``dft-selftest``    71.3
=================== ========

Not checked
~~~~~~~~~~~

* Every simulation is zero-delay. Shift and BIST run without the netlists'
  delays, so they show connection and function, not timing.
* No capture is simulated and no ATPG is run, so there is no stuck-at
  coverage figure. At-speed transition test is not in this release.
* The reset run keeps ``snoop_valid`` low, so no refetch or grant is offered
  and the payload checks of ``refetch_addr``, ``grant_queue`` and
  ``grant_tenant`` are never exercised. Only ``apb_prdata`` is judged, at the
  ``ID`` read.
* The power-on rule for ``rst_n`` is an obligation on the chip. No check here
  can see it broken, and a spurious register access after a shorter
  ``rst_n`` would not show at the ports.
* The select check sets one control at a time to its test value and does not
  look at combinations. It takes the functions of the LVT and SLVT cells from
  the RVT Liberty file, whose functions are the same.
* The BIST fault runs plant the stuck bit in the SRAM model, not in the
  netlist.

Run times
---------

Simulation wall times of each run from ``make bench THREADS=4`` (run B3) on
the working tree with the RTL that implements the changed rules. The build
is not counted. The machine was loaded by other jobs at the time.

============== ========= ===========
Run            Time (ms) Result
============== ========= ===========
tenants        5,674     pass
alone          1,538     pass
workload       3,133     pass
reset_core     420       pass
reset_apb      388       pass
resync         597       pass
bist           1,254     pass
bist_fault     519       pass
apb            716       pass
ring           4,253     pass
random         1,176     pass
cases          2,051     pass
total          21,719
============== ========= ===========

The bench's limit is 40 s for all twelve runs. The bench is now built with the
C++ compiler at ``-O1``. Built at the default ``-Os``, the same twelve runs
(without the slice rate check) took 32.8 s on the same loaded machine. Run B4
is the same bench, built the same way, on the RTL from before the changed
rules (see Checks seen to fail). The earlier runs B1 and B2 (Coverage) took
32.2 s and 23.4 s of RTL simulation in sign-off, with the bench of commit
6d43b29.

B3 printed ``FIGURE grants_per_kcycle`` 1000 for tenants, 1000 for alone and
999 for workload (6,016 grants in 6,017 cycles). Every workload tenant's share
equalled its quantum's share over the 16 rounds. The cursor sweep finished all
1,024 pairs in 9,290 cycles with at most 5 grants of A after B rang (bound 6),
the flood took 1,532 cycles for its 512 snoops with ``snoop_ready`` low in
1,021, each range-end slice gave 1,210 to 1,217 grants, and both BISTs of the
bist run took about 5,400 cycles. The grants of one word were 7 to 10 cycles
apart, the slowest slice took 172 cycles for 64 grants, and the alone run's
4,096 snoops took 4,096 cycles with no stall. At each ``rst_n`` fall the ports
made at most three transfers (3 snoops in reset_core, and 3 refetches and 3
grants in resync).

Run B5 is the same command on the bench with the later review cases, on the
same RTL. All twelve runs passed in 21,353 ms in all, with cases at 3,977 ms,
apb at 792 ms and resync at 682 ms. In the range grow, old-range queues were
granted both during and after 57 of the 100 writes, and queue 51712 came at
most 15 cycles after each answer. Every watch write of the DR-18 case took 11
``pclk`` periods, quiet and under the stream, and the stream kept
``snoop_ready`` low in 408 of its 950 cycles.

Run B7 is the same command after the invalid group case was extended to all
four slices. All twelve runs passed in 27,759 ms in all, with resync at
1,325 ms and cases at 4,515 ms. The machine was loaded, since the unchanged
runs were also slower than in B5 (ring 5,158 ms, alone 2,404 ms). The
extended case adds about 2,400 cycles to the resync run.

Run B9 is the same command with the interface timing checks and the changed
cases of DR-15 and DR-18. All twelve runs passed:

============== ========= =============== ===========
Run            Time (ms) Simulated (us)  Result
============== ========= =============== ===========
tenants        8,148     87              pass
alone          4,861     48              pass
workload       3,271     50              pass
reset_core     680       7               pass
reset_apb      6,690     70              pass
resync         1,508     14              pass
bist           2,331     19              pass
bist_fault     745       8               pass
apb            2,309     19              pass
ring           8,151     67              pass
random         1,945     19              pass
cases          7,206     71              pass
total          47,845
============== ========= =============== ===========

The machine was loaded by other jobs. The eight runs that did not change took
26,779 ms against 17,026 ms in B3, 1.57 times as long, and at B3's speed the
twelve runs would take about 30.5 s. The bursts took reset_apb from 6 to 70
us of simulated time, most of it in their 1,152 table and watch writes, and
the access times took apb from 14 to 19 us. Timed again with the machine
nearly idle (load about 1), the same bench took 28.3 s for the twelve runs
(tenants 5,219 ms, reset_apb 4,302 ms, cases 3,981 ms), under the limit of
40 s. The drain bound added later to the workload run costs about 0.4 s
more. Sign-off's bench check in MP1, which ran the runs side by side on 14
cores, noted 49 s in all, which slows its gate-level and mutant checks.

Mutants
-------

Sign-off's mutant check runs the bench with one drawn change of the netlist
at a time, at the top level and at the slice level. The slice's draw is
mutated in the slice module and run through the top's bench. The figures
come from these runs of ``signoff run CONFIG --only mutants -j 4``, each with
its own out folder. M1 to M4 ran on commit 6d43b29, before the changed rules
of DR-12 to DR-14. M5 to M7 ran on the working tree with the RTL that
implements them.

===== ====== =========================================================
Run   Level  Bench
===== ====== =========================================================
M1    top    before the BIST done times and the wide range
M2    slice  same as M1
M3    top    with the BIST done times and the wide range
M4    slice  same as M3
M5    top    this bench without the slice rate check
M6    top    this bench
M7    slice  this bench
M13   top    this bench with the drain bound, workload run alone on
             the mutated netlist, mutants 0 to 29 of the all draw
MP1   top    this bench (commit ``8ef04b5``), ``--only
             lock,design,bench,mutants -j 14``
===== ====== =========================================================

============== ================ ================ ================ ================
Draw           Top, M3          Top, M5          Top, M6          Slice, M7
============== ================ ================ ================ ================
all            24 of 30, open   24 of 30, open   24 of 30, open   28 of 30, passed
control        17 of 20, passed 17 of 20, passed 17 of 20, passed 18 of 20, passed
============== ================ ================ ================ ================

Run MP1, sign-off's own mutant check on the bench with the bursts and the
drain bound, gave the top 26 of 30 in the all draw and 17 of 20 in the
control draw, so both bars are met. Its survivors are 0, 21, 24 and 26 of
the all draw and 91, 92 and 103 of the control draw, and the mutant check took 1,399 s on
14 cores. Its only failed item was the pending row for mutants, under which
nothing failed any more, and that row was then removed.

Before MP1, the bar was 26 of 30 for the all draw and 14 of 20 for the
control draw, so the top's all draw was still two short. M1 gave the same figures as M3, and
M2 and M4 gave 25 and 28 of 30 and 14 and 16 of 20 at the slice. At the
slice the changed RTL left the same kinds of survivor as M4. Old slice
mutant 2 is now number 3, and old 93 is now caught by the reset_core run.

The changed RTL moved the top's draw. Mutant 29 of M6 was proved equivalent,
and mutant 24 (the table clock), which M3 set aside as changing only a RAM's
idle pins, is now counted as a survivor because that analysis did not decide
it. Old top mutant 1 is now number 2, old 2 is now 26, and old 30 is no
longer drawn. The new checks of this bench (the changed rules, the grant
loop, the slice rate and the snoop rate) caught no top survivor. Between M5
and M6 only the runs that catch some mutants first moved (for example top 4
and 28 to tenants), and no verdict changed.

Run M12 is the bench with the interface timing checks on sign-off's mutated
netlist of the top, built as the mutant check builds it and run with
``+signoff_mutant=N`` from the worktree. With no mutant switched on, all
twelve runs pass on it. For the three survivors that the new checks aim at:

======= ========== ====================================================================
Mutant  Run        Result
======= ========== ====================================================================
top 3   reset_apb  fails: "burst into bank 2 of slice 0: snoop 37 taken in cycle 41,
                   by cycle 37 required", with 36 snoops taken back to back there and
                   38 in the other 15 banks
top 2   alone      passes: the engine stall sweep's 16 drains took the same 63 to 108
                   cycles as without the mutant (caught in M13, below)
top 26  alone      passes: 399 grants in 1,000 cycles in slice 0 alone, 400 without
                   the mutant, bound 333
======= ========== ====================================================================

M13 is not a run of the mutant check either. The bench was built on the
same mutated netlist, and the workload run, with the drain bound, was run
with ``+signoff_mutant=N`` for N = 0 to 29, with ``+verilator+seed+1
+verilator+rand+reset+1``. The drain bound catches top mutant 2. In the first
drain of set 0 (start edge 0) every queue is granted in 383 cycles, as without
the mutant. In the second (start edge 2) engine 3 of slice 3 keeps retrying on
the word that engine 0 selected last and 72 of 180 queues are still pending
after D = 3,652 cycles. The two later drains then fail too (3 of 4 drains
over D), because the stuck engine is still there when they start. With
``+period_ns`` from 0.948 to 0.956 the first miss moved between start edges 0
and 2 of set 0, and every such run failed, while the same runs without a
mutant passed. The workload run catches these mutants of the draw:

=========================== ===========================================================
Result                      Mutants
=========================== ===========================================================
fails at the drain bound    2, and 8, 15, 23, 25 and 27, which fail earlier checks too
fails at other checks       1 (a refetch outside tenant 63's range in the drain bound's
                            drains), 5, 6, 7, 9, 13, 14, 16, 17, 18, 19, 20 and 28
passes                      0, 3, 4, 10, 11, 12, 21, 22, 24, 26 and 29
=========================== ===========================================================

Every mutant that the list of the draw names as caught by the workload run
(28) is still caught there. All twelve runs pass on the mutated netlist with
no mutant.

The slice's draw changed with the scan engines' search of release 1.4.
Function run M17 (before the empty words case) and whole run S34 (with it)
both catch 28 of 30 and 18 of 20, with survivors 3 and 29 of the all draw
and 94 and 98 of the control draw. Slice 3 is the survivor 3 of the table
below, and slice 94 (the slice configuration leaves BIST without waiting
for the banks) acts as survivor 95 of an earlier draw did, since the bank
controllers finish first. Slice 29 makes engine 0 count one 8-bit group of
its word as holding a pending bit when it looks for bits above the one it
takes, so after a word's last such bit its result cursor can stay in the
word, and a scan that follows it then takes a lower bit of that word ahead
of later words. Slice 98 stops bank 3's set buffer entry 0 from leaving
when an engine read forwards it, so it leaves at the engine's write-back
instead. Neither has a run that shows it at the ports, and neither is
argued to be harmless. They are listed misses (Known misses). Whole run S36
(release 1.5, commit ``170315c``), whose followers select in the cycle after
their holder's write-back, keeps that draw and catches 28 of 30 and 19 of
20: the random run now catches slice 98, and slices 3, 29 and 94 survive.

These survivors remain in the top's draw of the current RTL (whole runs S35
on commit ``afeeedd`` and S37 on commit ``170315c``, with the same draw and
verdicts): top 0, 21 and 30, with 26 of 30 caught, and 91, 92
and 103 of the control draw, with 17 of 20. Sign-off sets top 24 aside and
proves top 28 equivalent. For each of these we could not find a behaviour
that the interface or the specification states and that the change breaks
at the ports. Top 3 of this draw is new with the slice's RTL of release
1.4: engine 3 of slice 3 leaves group 71 out of a range that ends in
groups 71 to 79, so its scans pass over that group's words. It survives
with no test (Known misses). Top 0 changes
only an order that the interface leaves free, top 21 and 24 change only
clock power, and top 30 only the cycle in which a scan is sent (a copy of
the RTL with it passed the visit slots case, Visit slots). Top 1 of this
draw (visit slot 10's copy of slice 2's pending bit) passed every run of the
bench before the visit slots case, which catches it since B15.
Top 3 was in this list until the bursts of the reset_apb run (M12), and top
2 until the drain bound of the workload run (M13). Grant and
cycle counts come from our runs on sign-off's mutated netlists, built with
this bench as the mutant check builds it and run with
``+signoff_mutant=N``, compared with the same runs without a mutant. The
probe named below is a copy of the bench that also reads the round robin's
visit slots, kept outside the repository, and its counts are from M3's RTL.

======= =========================================== =================================================
Mutant  Change                                      Why no run shows it
======= =========================================== =================================================
top 0   slice 1's configuration counts as idle one  The top starts a resync or BIST only from an
        cycle early while a watch access is         idle access state and holds watch accesses
        pending                                     while either runs, so in that cycle only a
                                                    snoop's watch read can go ahead of the access's
                                                    read. The interface leaves that order free (a
                                                    ``WATCH`` write and a snoop to one queue, under
                                                    Where requests meet), and the model accepts
                                                    both outcomes.
top 1   visit slot 10 keeps its copy of slice 2's   Caught since B15 by the visit slots case of the
        pending bit when its own tenant's result    cases run: the visit in slot 10 sends empty scans
        clears the pair, and drops it when another  to slice 2 for as long as it has deficit, and with
        tenant's does                               fewer queues than its quantum it never closes.
                                                    Before that case no run put a visit with nothing
                                                    else pending into slot 10.
top 2   engine 3 of slice 3 treats engine 0's last  Caught since M13 by the drain bound of the
        selection as live                           workload run. Engine 3 retries until engine 0
                                                    selects again, so the alone run's grant gaps
                                                    (7 to 10 cycles) and the engine stall sweep's
                                                    drain times (M12) did not move. It shows only
                                                    when the last scan of slice 3 sits on engine 3
                                                    and no later scan reaches the slice.
top 3   bank 2 of slice 0 finds free set buffer     Sets still merge and wait correctly in two
        entries only in its upper two               entries, which keep up with one set every two
                                                    cycles, the bank's own rate. Within the snoop
                                                    rate condition no snoop waits. Only the flood,
                                                    which breaks that condition, is slower (1,566
                                                    against 1,532 cycles). Caught since M12 by the
                                                    burst into bank 2 of slice 0, which takes 36
                                                    snoops back to back instead of 37.
top 21  slice 2's BIST clock is never gated         The gate is closed only outside reset, BIST and
                                                    the BIST start, where the controllers are not
                                                    running and see no start, so every flop keeps
                                                    its value on the extra edges. Only clock power
                                                    changes. The proof cannot decide this because
                                                    sign-off cuts the gate's latch.
top 24  the group table's BIST ``active`` inverted  Outside BIST the table clock then runs in every
        in the table clock enable                   cycle, and the macros see their chip enable low
                                                    on the extra edges and keep their contents.
                                                    During BIST the tenant table's controller is
                                                    active too and keeps the clock open as before.
                                                    Only clock power changes.
top 26  the DR-11 busy mark misses tag 3 of slice   Only a visit in slot 10 whose one scan in
        0 for visit slot 10                         slice 0 sits on tag 3 is affected. It may then
                                                    send an extra scan, which comes back empty and
                                                    is refunded. The probe saw that state in 264
                                                    cycles of the ring run, 89 of tenants, 48 of
                                                    workload and 20 of random. The tenants run stays
                                                    at 1000 with the mutant, and slice 0 alone
                                                    gives 399 grants in 1,000 cycles against 400
                                                    (M12).
top 30  one visit slot's slice pick among pairs     Where the pair so named is not eligible, the slot
        with a scan in flight takes the third slice picks nothing in that cycle. This pick serves
        after the last one issued for the second,   only a slot with no pair free of scans in flight,
        when the last one is slice 0 or 2           so the stall ends when a result of its tenant
                                                    makes a pair fresh and the fresh pick, which is
                                                    whole, issues. Only the cycle in which a scan is
                                                    sent changes. This is argued from the RTL alone,
                                                    with no probe run.
top 31  the free of a stale tag stuck off for tag 2 Caught since B12 by the range grow case, which
        of slice 3                                  now reaches every tag of every slice.
top 91  the top's slice 3 snoop register loads      The slice reads it only with ``snp_valid``,
        every cycle                                 which still follows the pop.
top 92  slice 3 holds the watch word index in idle  The top holds ``cfg_word`` steady from the
        cycles instead of at the request            request until the next access, so the value
                                                    held when it is used is the same.
top 103 slice 2's set FIFO ignores ``full``         A watch read is requested only while the set
                                                    FIFO has room for every read in flight, so a
                                                    push never meets a full FIFO.
slice   engine 1 never takes word 189 (group 94,    Seen at the ports only when engine 1, which a
0       word 1) as a candidate                      slice uses only while engine 0 is busy, scans a
                                                    tenant whose one pending word in range is word
                                                    189. The scan comes back empty and the queue
                                                    waits for its next snoop. No run makes that
                                                    scan (Known misses).
slice   engine 0's result is taken as accepted in   Engine 0 then writes the cursor again from its
3       cycles when no engine has a result          last result. Right after it starts a scan of
                                                    another tenant, that write lands on the new
                                                    tenant's cursor, and the new scan's own cursor
                                                    write is then held back, so the tenant's next
                                                    scan starts from the start of its range. It
                                                    shows only where engine 0 alternates between
                                                    tenants in a quiet slice (Known misses).
slice   slice configuration leaves BIST without     The bank controllers always finish first (2,565
95      waiting for the banks                       against 5,125 cycles), so the slice leaves BIST
                                                    at the same edge.
slice   engine 0 takes a cursor write of another    Engine 0's scan then keeps its cursor write
99      tenant in its start cycle as a move of its  back, so its tenant's cursor stays where it
        own cursor                                  was. It shows only where another tenant's
                                                    result in the slice lands in exactly that cycle
                                                    and the next scan of the first tenant is
                                                    judged by a cursor check. No run arranges that.
======= =========================================== =================================================

Coverage
--------

Sign-off's coverage check (``signoff run CONFIG --only bench,coverage``) on
the same tree and bench gives, over all twelve runs (B1 for the top, B2 for
the slice):

===== ====== ==================== ==================== =====================================
Run   Level  Lines                Branches             Not reached
===== ====== ==================== ==================== =====================================
B1    top    1,341 of 1,345       565 of 570           ``dvu_scan_engine.v`` 383 and 384,
             (99.7%)              (99.1%)              ``dvu_apb.v`` 156 to 158, the test
                                                       bypass arm of ``dvu_reset_sync.v``
                                                       18 and one more branch
B2    slice  567 of 569           262 of 264           ``dvu_scan_engine.v`` 383 and 384,
             (99.6%)              (99.2%)              the test bypass arm of
                                                       ``dvu_reset_sync.v`` 18
===== ====== ==================== ==================== =====================================

The bar is 90% of each. ``coverage/uncovered.txt`` in each run's out folder
lists every line and branch left. On the RTL with the changed rules, whole
runs S10 and S11 of release 1.0 gave 99.7% of lines and 98.1% of branches
for the slice and 99.4% and 98.3% for the top. With the cases of DR-15,
DR-16 and DR-18 (runs M10 and M11 of commit ``03fc176``) the slice gave
99.7% and 98.5% and the top 99.7% and 98.8%.

Known misses
------------

No run fails on the RTL that implements the changed
rules (B3), also with the later review cases (B5), with the invalid group
case in every slice (B7) and with the interface timing checks (B9). Every
figure that the interface states for bursts, drains, one slice alone and APB
accesses held on the RTL.

Of the top's survivors that change only timing, mutant 3 is now caught by
the bursts of the reset_apb run (M12) and mutant 2 by the drain bound of the
workload run (M13). The drain bound reaches mutant 2's state only at some
alignments of its enables, so it sweeps two start edges for set 0, and a
change of the run before it can move the state out of the sweep. In the
current draw mutant 30 changes only timing and passes every run, and so do
0, 21 and 24 for the reasons in the Mutants table. Mutant 26 of an earlier
draw (the DR-11 busy mark misses tag 3 of slice 0 for visit slot 10) gave
399 grants in the 1,000-cycle window of slice 0 alone, against 400 without
it and the bound of 333. Its extra scan comes back empty and costs one
engine loop, which the interface's rate leaves room for, and the bound is
kept at the interface's figure. The engine stall sweep of the
alone run (tenant 60 in one word of slice 3) never reached mutant 2's state,
which only the drain bound's arrangement does.

Slice mutant 29 (engine 0's cursor can stay in a word after its last bit
above the cursor, so a follower takes a lower bit of the word early) passes
every run (S34, S36), and so does top mutant 3 (engine 3 of slice 3 passes
over group 71 in a range that ends in groups 71 to 79, S35, S37). Slice
mutant 98 (bank 3's set buffer entry 0 leaves at the write-back instead of
at the forwarding read) passed every run in S34 and fails the random run in
S36, on the RTL whose followers select a cycle earlier. No case is aimed at
it, so a later change of timing can hide it again. The empty words case and the order case allow each queue one grant
more than the sweeps give, which may be what lets slice mutant 29 pass
them. No run has checked that, nor why no run shows top mutant 3.

The DR-18 bound is now the interface's access time, and the fault that passed
in B6 (the watch write's set behind every snoop set only) fails the apb run
(B10). The range grow of DR-15 reached the stale tags at only 19 of its 50
single-ring steps in B10. Since its last ring is timed from the write's
``pclk`` edge it reaches them at all 50 (B11), and since its steps rotate
over the slices it reaches them at every tag of every slice (B12). Its
counts fail only when a sum over the slices is zero, and no bad input was
tried for a count of one slice alone.

The grant loop is checked at the grant port, not at the slice ports. The
bench reaches nothing inside ``dut``, because sign-off's bench rules forbid
it and the mutant check flattens the design, so a reference to a slice
instance's ``req_valid`` or ``res_valid`` would not resolve there. The grant
gaps of one word show the loop one for one only while the found scan's
credit is the next one used for that word, as it is with a tenant alone.
A loop that grew in a stage that only some scans take (a retry, say) need not
show.

Two phases were tried for old top mutant 30 before the changed rules and
taken out again, because neither changed a grant count with the mutant on. In the first, tenants 4 and 5 with equal quanta
were pending in slices 0 and 2 and in slices 1 and 3, which the probe showed
puts slots 0 and 15 into the mutant's state 354 and 14 times, but never slot
14. In the second, sixteen tenants of quantum 31 filled every slot, with one
of them in slices 0 and 2 and made pending by a resync so that it opened in
the fifteenth slot, and its first visit had to bring exactly its quantum. It
brought 31 grants with and without the mutant. The changed RTL no longer
draws that mutant.

Slice survivors 0, 3 and 99 (control) can be seen at the ports, but each
needs a scan on a given engine at a given moment that no run makes: engine 1
on a tenant whose one pending word is word 189, engine 0 alternating between
two tenants in a slice with no other result in those cycles, and another
tenant's result landing in the cycle a scan starts. The nearest is mutant 3,
which a cursor check like the ring run's, with a second tenant sharing slice
0's first engine, should show. All twelve run slots are in use, so such a
check has to go into an existing run.

Built with ``ENGINES`` = 2 or 3 the one queue a word case fails (B18): a
tenant whose queues lie one to a word gets 571 or 869 grants per 1,000 cycles
against 980 x min(1, ``ENGINES`` / 3). Its scans in a slice follow one another
and each follower reads only after its holder's write-back, so a slice gives
at most one grant every four cycles, and with fewer than four engines the
engines' own loops add to that. At ``ENGINES`` = 4, the configuration that is
built, the four slices give the full rate. The empty scans case fails only through the assertion. Its checks at the ports
passed on the RTL that fails the assertion, so with assertions off it shows
nothing there. Sign-off's bench check builds the bench without the simulator's
assertions, so sign-off judges the case by those port checks alone. It reaches
an empty search beside a held word 511 only with the timing of its 16 enable
writes, and no other word or tenant. The one queue a word case holds the rate,
not the way the engines reach it. Its warm-up is 300 cycles after the watch
writes, which themselves take about 3,000 cycles with grants running, not the
interface's 4,000 cycles. Built with ``ENGINES`` = 1 the one queue a word case
passes, but the alone run as a whole still fails on its other rate checks and
its 100,000-cycle watchdog, as it did without the case.

The model is loose in three places, each listed because a fault there would
pass:

* A snoop that meets a ``WATCH`` write of its own bit may give a set or not,
  and ``DROP_WATCH`` of its slice may be off by one. The window is 40 cycles
  before the write starts, which covers a snoop in flight only without back
  pressure.
* A ``WATCH`` mark in an invalid group is never owed, since no tenant is
  marked for it, so a design that lost such marks would pass the model. Only
  the invalid group case of the resync run checks such a mark, in each
  slice.
  Every other case makes its groups valid before it writes their watch bits,
  as the interface requires.
* For the 40 refetches after a ``TENANT_LO`` write's answer the model
  accepts the old range too, so a design that sent a few scans with the old
  range after the write would pass it. The hand-over case checks the
  tenant of every grant of the group handed over, which catches such scans
  there.

DR-11 is held only by the tenants
run's figure, which a busy mark lost for one visit slot and one engine tag
does not move (top mutant 26). With every busy mark taken out, in a scratch copy
of the round robin that is not kept, the tenants run falls to 250 grants per
1,000 cycles and fails, so the run holds the rule as a whole. The cursor sweep's bound of eight grants of A after B
(six before the scan engines' followers) was reached at seven on the RTL of
run B14, and at five before the followers.

The workload run failed when it was first made backlogged, at 927 grants per
1,000 cycles with two quantum-1 tenants 12.5% under their share. The cause was in the round robin: the refund of an empty
scan (one to a slice where the tenant had nothing, as every resync makes)
was dropped when its visit had already closed on a spent deficit, so each
such scan cost a light tenant its turn in the round. A spent visit now stays
open while its tenant has a scan out, and the run passes unchanged.

The empty words case allows every queue one grant more than its sweeps
give. A fault that lets a scan pass over a held word but takes the same queue
early less than about once in three and a half sweeps would therefore pass.
The case also tries only pending words with exactly one empty word between
them.

Two replays were not seen to fail on the fault they target, and are listed
here as weaknesses of the bench.

cursor overwrite replay
  With the cursor written back without the compare, the stand-in still
  granted local 1 every time. Its scans finish in issue order, so the stale
  write-back rarely lands between a fresh move and the next cursor read. The
  replay is therefore not shown to catch the overwrite at the ports.

empty scan replay
  The lost result was caught in the same run, by the grant-before-refetch
  replay, but the 20-step sweep alone did not lose a queue on the stand-in.
  The ports cannot show which gap makes the two results meet in the RTL.

