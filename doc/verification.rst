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
and fed the same port signals. The run is chosen with ``+test=NAME``.

``clk`` takes its period from ``+period_ns``. ``pclk`` runs at 5 ns and starts
1.37 ns into the run, so its edges drift against ``clk`` for the whole run.
Resets are asserted and released between clock edges, as an asynchronous pin
would be.

Every input is driven 0.1 ns after the edge of its clock, and the drivers read
the outputs at the same point. A decision made there is therefore seen by the
design at the next edge, with no race against the design's own flops. The
drivers are:

* a snoop source that sends addresses from a list, holds each until
  ``snoop_ready`` takes it, and can re-ring a queue as soon as its refetch is
  accepted (this keeps a workload backlogged);
* random back pressure on ``refetch_ready`` and ``grant_ready``, set as a
  percentage per run;
* a hammer that adds snoops to a few chosen queues every few cycles;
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
                                          its transfer
Snoop with the unit disabled              a snoop is taken while ``CTRL.enable`` is 0
Ports closed in core reset                ``snoop_ready``, ``refetch_valid`` or
                                          ``grant_valid`` is high at ``clk`` edge 3
                                          or later after ``rst_n`` fell
No queue left behind                      after the drain a queue holds a snoop that
                                          no refetch can have consumed, and its
                                          tenant can be granted
========================================= ==========================================

On the APB side it checks that unmapped offsets and writes to read-only
registers end with ``apb_pslverr``, that accesses which start while the core is
in reset end with it too, that other accesses end without it, that ``ID``,
``BASE``, ``CTRL.enable`` and all table and watch words read back what was
written, and that ``apb_pready`` is low from ``pclk`` edge 2 of ``presetn``.

A tenant table write reaches the core before its APB answer, so while one is
in flight the range check accepts either the old or the new value. A write cut
off by ``presetn`` may or may not have reached the core, so later reads of
that word accept either value. The run that exercises this checks the value
itself.

Runs
----

The runs below are the bench's plusargs entries, in the order the sign-off
bench runs them. One slot of the twelve is kept free for later counterexample
tests.

============== ======================================= ============================================ ===========
Run            Plusargs                                What it checks                               Covers
============== ======================================= ============================================ ===========
tenants        ``+test=tenants``                       256 tenants, one group and one active queue  DR-2
                                                       each (spread over the slices), quantum 4.
                                                       Each queue rings again after its refetch.
                                                       Prints ``FIGURE grants_per_kcycle`` over a
                                                       2,000-cycle window after 600 cycles.
alone          ``+test=alone``                         Tenant 9 alone with groups 16 to 23, all     DR-3, DR-4
                                                       4,096 queues watched and rung while the
                                                       tenant is off, then enabled and kept
                                                       pending. Two words of slice 0 are hammered
                                                       with extra snoops. Prints the figure over
                                                       2,000 cycles.
workload       ``+test=workload``                      All 256 tenants backlogged. Tenants 0 to 15  fairness,
                                                       have quanta 1 to 16 and 64 queues over both  power
                                                       words of every slice, the other 240 have
                                                       quantum 1 and four queues in one word.
                                                       Prints the figure over 5,000 cycles and
                                                       checks each tenant's share against its
                                                       quantum share (within 10%).
reset_core     ``+test=reset_core``                    ``rst_n`` alone for 120 cycles in mid        DR-8, first
                                                       traffic with ``snoop_valid`` held high:      cycle after
                                                       transfers only at edges 1 and 2, APB         ``rst_n``
                                                       accesses from ``pclk`` edge 5 end with
                                                       ``apb_pslverr``. Then an APB write in the
                                                       first ``pclk`` cycle after the reset, and
                                                       the snoop held across the reset is taken
                                                       and granted once the tables are back.
reset_apb      ``+test=reset_apb``                     A 20-cycle ``rst_n`` and a ``BASE`` write in DR-6, first
                                                       the first ``pclk`` cycle after it. A group   cycle after
                                                       write then waits for initialization while    ``presetn``
                                                       ``presetn`` pulses alone. In the first
                                                       ``pclk`` cycle after it: ``BASE`` must read
                                                       its own value, a tenant write must read
                                                       back, and the interrupted group write must
                                                       have taken effect. A second ``presetn``
                                                       pulse during traffic must not stop grants.
resync         ``+test=resync``                        ``rst_n`` in mid traffic (no snoop waits at  DR-5
                                                       the port through it), new tables (one
                                                       tenant disabled, one with quantum 0, one
                                                       watched group outside every range) and
                                                       watch bits, resync with no snoops. Every
                                                       watched queue in an enabled range gets
                                                       exactly one refetch and one grant, and no
                                                       other queue is granted.
bist           ``+test=bist``                          BIST of all 22 macros with data left in      BIST,
                                                       every memory: ends within 20,000 cycles,     clear after
                                                       ``BIST_DONE`` all ones, ``BIST_FAIL`` 0,     BIST
                                                       ``STATUS.bist_pass`` 1. A table read during
                                                       BIST waits and reads 0. Tables and watch
                                                       words read 0, and old pending bits do not
                                                       come out as grants.
bist_fault     ``+test=bist``                          The same with a stuck bit planted in every   BIST fault
               ``+sram_fault=fakeram7_128x64``         pending bank: ``BIST_FAIL`` has exactly the
                                                       16 bank bits and ``bist_pass`` is 0.
apb            ``+test=apb``                           Reset values, read and write of every        registers,
                                                       register and of table and watch words at     errors,
                                                       both ends, ignored address bits 1:0, errors  counters
                                                       on read-only writes and 12 unmapped
                                                       offsets, a BIST start while enabled is
                                                       ignored, and all eight counters after known
                                                       drops and grants.
ring           ``+test=ring``                          DR-1's ring order (tenant 3 owns group 0,    DR-1, round
                                                       queues 8 and 280, then 8 again). A busy      robin,
                                                       queue A (word 0, bit 5) rings after every    refetch
                                                       refetch while B (word 1, bit 0) waits: B     before
                                                       must come before A's second grant.           grant,
                                                       ``refetch_ready`` held low for 300 cycles:   range
                                                       no grant is offered. Queue 600 lies in a
                                                       group of tenant 3 outside its range and
                                                       must never be granted.
random         ``+test=random``                        16 tenants over 32 groups, three phases of   all checks,
                                                       random snoops (in and out of the window,     DR-4
                                                       invalid groups, unwatched and watched
                                                       queues), random back pressure and snoop
                                                       gaps, and hammering of words 0 and 1 of
                                                       tenant 0 in slice 0. Between phases the
                                                       bench drains, compares the counters and
                                                       changes quanta, enables and watch bits.
============== ======================================= ============================================ ===========

DR-4 (a snoop that lands on a word while a scan holds it) has no port of its
own to aim at. The alone and random runs cover it by hammering a few words of
one tenant with snoops while scans keep taking queues from those words, so
that sets meet reads and write-backs of the same rows. A lost set shows up at
the drain as a queue that is still owed a grant.

DR-7 is a layout finding and is not covered by the bench.

The quanta of the workload run are chosen so that a round is short. With
quanta 1 to 16 spread evenly a round is 2,176 grants, and a quantum-1 tenant
needs ten rounds before its share can be judged to 10%. Here a round is 376
grants, and the 5,000-cycle window holds about 13 of them.

The bench's own checks were each seen to fail on a behavioural stand-in of
the unit with a planted fault (a queue left pending after its scan, a dropped
set, ``snoop_ready`` taken from the second reset stage, swapped grant payloads
and a read-only write without an error).

Reading of the interface
------------------------

Where the interface specification leaves a point open, the bench reads it as
follows.

* ``snoop_ready``, ``refetch_valid`` and ``grant_valid`` being low "from edge 2"
  means that a transfer can still happen at edges 1 and 2, and that all three
  must be low when sampled at edge 3 and later.
* An APB access that "starts from ``pclk`` edge 4 on" is one whose setup phase
  is driven after edge 4, so it is first sampled at edge 5 or later. Accesses
  that start earlier may end either way.
* The unused bits of ``BASE`` (31:23), ``CTRL`` (31:3) and ``STATUS`` (31:5)
  are not checked.
* Whether ``CTRL.enable`` at 0 stops the scheduling of queues that are already
  pending is not stated. The bench only requires grants while it is 1.
* The clear at the end of BIST covers tables and bitmaps. Counters and
  ``BASE`` are not checked after BIST.
* No minimum width is given for ``rst_n``. The bench uses pulses of 20, 30 and
  120 ``clk`` cycles.
* The cursor value after reset is not stated. The ring run first takes the top
  queue of word 1, which puts the cursor at word 0, bit 0 by the cursor rule.

Run times
---------

Wall times of one ``make bench THREADS=4`` run on this machine, against the
RTL as it stood then. The build takes about 2.5 minutes and is not counted.

============== ========= ===========
Run            Time (ms) Result
============== ========= ===========
tenants        3,355     pass
alone          1,507     pass
workload       3,352     fail
reset_core     439       pass
reset_apb      347       fail
resync         584       pass
bist           915       pass
bist_fault     574       pass
apb            433       pass
ring           135       pass
random         1,311     pass
total          12,952
============== ========= ===========

The same run printed ``FIGURE grants_per_kcycle`` 1000 for tenants, 1000 for
alone and 995 for workload.

Known misses
------------

These runs fail on the RTL and stay in the bench as they are.

workload
  The quanta are not honoured. In the 5,000-cycle window of the run above,
  tenants 0 to 15 received between 97 and 192 grants each, nearly the same
  whatever their quantum (tenant 0 with quantum 1 received 97, tenant 13 with
  quantum 14 received 192), while the quantum-1 tenants 16 to 255 received 8
  to 12. A variant of this run in which every tenant had four queues in one
  word (not kept as a run) gave each tenant 17 to 20 grants whatever its
  quantum.

reset_apb
  An APB write that starts in the first ``pclk`` cycle after a 20-cycle
  ``rst_n`` pulse ends with ``apb_pslverr`` (the access ending at 333.87 ns).
  After the 120-cycle pulse of the reset_core run the same access completes
  normally. The rest of the run, including the ``presetn`` checks, passes.
