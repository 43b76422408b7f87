Protocol models
===============

Zealandia-DVU has two protocols whose ordering rules decide whether a doorbell
is lost. The first is the message protocol between the user, the coherence
agent, the unit and the transmit scheduler. The second is the slice pipeline,
which reads the pending bitmap, the summary and the cursors and writes them
back several cycles later while sets keep arriving. We check one Murphi model
of each with rumur, at the smallest size at which requests collide. Both are
in ``model/``, and ``make model`` runs them outside CI.

Each model is a copy of the rules in *Zealandia-DVU interface* and in the
specification's sections *Levels and units*, *Scan engine and bank* and *The
grant loop*, and no more. Where those left something open we had to decide it, and the
decisions are listed at the end of this page so that they can be carried into
the specification and the RTL.

Doorbell protocol model
-----------------------

``model/doorbell.m`` holds two queues, each the only queue of its tenant. The
user can store to either doorbell at any time. A store to an armed line makes
the agent invalidate it and send a snoop; a store to an invalid line makes no
snoop and folds into the grant already on its way. The unit marks a snooped
queue pending, and a scan takes pending queues in round-robin order into a
refetch FIFO and a grant FIFO, two entries each. The agent accepts a refetch
whenever it likes, which re-arms the line at that point. The scheduler takes a
grant whenever it likes and then reads the doorbell, which shows every store
made so far. One core reset can happen at any point. It clears the pending
bits and both FIFOs, snoops wait at the port while the unit is in reset, and
the software's reprogramming, enable and resync are one step that marks every
queue pending again.

The team's ordering rule is in the model as the constant ``REFETCH_FIRST``:
the grant of a queue is offered only after the agent accepted its refetch, so
the scheduler's doorbell read is ordered behind the refetch.

These checks are made in every reachable state:

========================== ====================================================
Check                      Meaning
========================== ====================================================
no lost doorbell           a store the scheduler has not read is covered by a
                           pending bit, a snoop in flight, a grant in flight or
                           an outstanding resync, and an invalid line by
                           something that will refetch it
duplicate grant            every grant answers a pending mark of its own queue
order                      with the rule on, no grant leaves before its refetch
refetch finds line invalid until the first resync, every refetch finds its line
                           invalid (a message the agent does not expect)
step bound                 a pending mark is granted within 22 unit steps
                           (snoop accepted, scan, refetch or grant transfer)
deadlock                   rumur's stuttering check
eventual grant             liveness: from every state, a state with nothing
                           owed to the scheduler is reachable
========================== ====================================================

The step bound of 22 is the largest wait the model reaches. It is not derived
by hand. We found it by running the model with a bound of 30 and then cutting
it, and the run with 21 fails, which shows that the check bites.

Slice pipeline model
--------------------

``model/pipeline.m`` advances the whole slice by one clock cycle per rule,
with the snoop input as the only free choice. It holds one pending bank with
two words of two bits (one word per row), the per-row set buffer, the set
read, data and write-back cycles, row reservation and in-flight forwarding,
the summary, the reserved-word mask with the check against the word reserved
the cycle before, two engines with stages S2 to S7 of the grant loop, one
cursor per tenant, and the result and pend event registers at the slice and
top edges into the top's pending vector. The top issues one request a cycle,
round robin over pending tenants, while it holds an engine credit. Two start
states cover two range layouts: tenant 0 owning both words (so the search
and the cursor wrap), and each tenant owning one word.

The pipeline follows *The grant loop*. A set read takes the bank in cycle X,
its data is captured in X+1 and it is written back in X+2, and a scan reads
in S5, captures in S6 and writes back in S7. Writes go first, then engine
reads, then set reads. A read takes the data of a write to the same row in its
capture cycle, which is the only cycle in which a write can overtake it. The
summary bit is set with the write that makes the word nonzero, and a set
write-back sends its pend event in the same cycle.

The cycle bound is measured for one queue per start state, and the start
states cover every queue in both range layouts.

A snoop for a queue can arrive only while the queue's line is armed, that is
before its first set or after its grant reached the top. This is what the
doorbell protocol guarantees, and without it one store could ring twice.

========================== ====================================================
Check                      Meaning
========================== ====================================================
two scans hold one word    a word is reserved by one scan at a time
queue granted twice        every grant at the top answers a live set
scan with no set bit       a scan that selects a word always takes a queue
                           (the bit pick wraps, as fixed for DR-1)
two bank writes            at most one write-back per cycle
two results in one cycle   the result port carries one result per cycle
summary matches the bank   each summary bit equals "word nonzero" at every
                           cycle boundary
pending vector coverage    every nonempty word of a tenant's range leaves the
                           tenant pending once the events in flight are
                           applied, clear before set
reserved words             the reserved mask equals the words held by scans
cycle bound                a set is granted at the top within 65 cycles of
                           entering the set buffer
deadlock, eventual grant   as in the doorbell model
========================== ====================================================

As with the doorbell model, the bound of 65 cycles is the largest wait that
the model reaches, and the run with 64 fails. It is far above the 10-cycle
loop because two engines of one tenant can keep a word busy while new sets
ring behind them. The check matters because rumur's deadlock check does not
see a livelock. The cursor starvation below passed the deadlock and liveness
checks and was caught only by this bound.

Results
-------

``make model`` gave these figures on this machine with two threads (runs
``doorbell``, ``pipeline`` and the five experiments in ``model/model.mk``).

========================================= ========== ============ ======== ==========================
Run                                       States     Rules fired  Time (s) Result
========================================= ========== ============ ======== ==========================
doorbell                                  8,548,909  27,139,926   108      no error
pipeline                                  4,689,537  8,158,999    98       no error
doorbell_grant_before_refetch             122        181          0        no lost doorbell fails
doorbell_bound_21                         8,098,727  25,252,300   36       step bound fails
pipeline_empty_scan_skips_turn            62,240     86,465       0        two results in one cycle
pipeline_cursor_overwrite                 1,781,814  2,992,399    11       cycle bound fails
pipeline_bound_64                         4,675,962  8,131,600    35       cycle bound fails
========================================= ========== ============ ======== ==========================

Each experiment copies the model, changes one constant and must fail with its
own error. ``model/run_model.sh`` treats any other outcome, a missing state
count or a run past 300 seconds as a failure.

Counterexamples
---------------

Each counterexample is kept as a case for the testbench in ``tests/cases/``,
with the trace written out at the ports.

================================== ===========================================
Case                               What goes wrong
================================== ===========================================
model_grant_before_refetch         The grant of queue 0 leaves while its
                                   refetch waits. The scheduler reads the
                                   doorbell, the user stores again to the
                                   still invalid line, and then the refetch
                                   re-arms the line. The second store is never
                                   seen. This is why the rule exists.
model_empty_scan_result_collision  A set write-back delays scan A's bank read
                                   by one cycle. Scan B, one cycle behind,
                                   finds only A's word, needs no bank access
                                   and catches up, so both reach the result
                                   register in one cycle.
model_cursor_overwrite_starvation  Two scans of one tenant read the same
                                   cursor. The one that finishes last writes
                                   the cursor back over the other's move, and
                                   bit 1 of word 0 is passed over for ever
                                   while bit 0 keeps ringing.
================================== ===========================================

Decisions
---------

These points are not settled by the specification. The models use the
simplest safe choice, and the specification and the RTL should follow it.

#. **An empty scan takes its turn in bank arbitration.** A scan that selected
   no word still waits in S5 for a cycle without a write-back and takes that
   cycle's one read turn, as if it read, only without a macro access. Results then leave one per cycle and in
   the order in which scans leave S5. Without this, two results meet in one
   cycle (case ``model_empty_scan_result_collision``).

#. **The cursor moves only if it is unchanged.** A write-back moves the
   tenant's cursor only while the cursor still holds the value that its scan
   read in S2. Otherwise another scan has moved it since, and that move stands.
   Without this, a low bit that keeps ringing starves the bits above it (case
   ``model_cursor_overwrite_starvation``). This costs one 15-bit compare per
   engine.

#. **``res_more`` is sampled at write-back.** It is the OR, over the tenant's
   range, of the summary and reserved bits as they stand in the write-back
   cycle, with the scan's own word taken from its merged write data. A set
   that becomes visible in that same cycle sends its pend event in that cycle,
   so the top clears and then sets. A ``more`` computed at search time would
   miss the sets that land during the scan.

#. **A set merged into an engine write-back sends a pend event** in the cycle
   of that write-back, like any other set.

#. **"A pending bit above b" means above b in the scan's read data.** The
   cursor rule looks at the word as read, not at the sets merged into the
   write-back. Sets merged there are found by the next scan in any case.

#. **Waiting engine reads go in engine number order**, and set reads take the
   lowest row with waiting sets that no scan has read. Both orders are free,
   and the bound above holds with them.

#. **A refetch can find its line already armed.** Until the first resync every
   refetch answers a snoop and finds its line invalid, and the model checks
   this. After a resync it is no longer true, because resync refetches lines
   that never snooped, and because a snoop that waited at the port through a
   core reset is taken after resync has already refetched its line. The agent
   must treat such a refetch as a hit.

#. **The scheduler must accept a grant with nothing new in the doorbell.** A
   store that lands after a queue's refetch was accepted but before the
   scheduler's read makes a snoop, so a second grant of the queue can be in
   flight while the first is unread. After a core reset, a snoop that waited
   at the port through the reset gives one grant more than the resync's.

What the models leave out
-------------------------

The doorbell model leaves out the tenants' deficit round robin (two queues
are served round robin), the slices and the loop's timing, the window, group
and watch drops, APB and ``presetn``, BIST, resync without a reset, and more
than one core reset per run. Reset is one step, so the transfers at the ports
in the two edges after ``rst_n`` falls are not modelled. At most two snoops
wait per line, and stores that would queue a third are not explored. The
scheduler holds one grant at a time.

The pipeline model leaves out the slice ingress and watch bitmap (a snoop
enters the set buffer directly), all but one bank, words wider than two bits,
more than two engines, the deficit round robin and quanta (the top requests
whenever it can), the grant and refetch FIFOs with their back pressure
(results are applied at the top at once), the top's open visits, reset,
resync, BIST and the configuration port. The tenant ranges are fixed per start
state, so a cursor outside its range is never seen. The bounds of 22 steps and
65 cycles hold at these sizes only and are not a latency figure for the unit.
