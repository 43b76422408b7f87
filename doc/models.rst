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

``model/doorbell.m`` holds two queues, each the only queue of its tenant in
one slice. The user can store to either doorbell at any time. A store to an
armed line makes the agent invalidate it and send a snoop; a store to an
invalid line makes no snoop and folds into the grant already on its way. A
snoop to a watched queue marks the queue pending and raises its tenant's
(tenant, slice) pair bit at the top, and a snoop to an unwatched queue is
dropped. A scan serves the tenants whose pair bit is set and whose enable is
1, in round-robin order. It takes the tenant's pending queue into a refetch
FIFO and a grant FIFO, two entries each, and clears the pair bit because the
tenant has nothing left in its range. A scan that finds nothing only clears
the pair bit. The agent accepts a refetch whenever it likes, which re-arms the
line at that point. The scheduler takes a grant whenever it likes and then
reads the doorbell, which shows every store made so far.

Software can clear and set the watch bit of queue 0 and disable and enable
its tenant at any time while the unit runs, as often as it likes. A watch write from 0 to 1 marks the queue and raises the pair bit,
as a snoop does, and a write from 1 to 0 leaves both as they are. Enabling the
tenant raises its pair bit. Queue 1 is always watched and its tenant always
enabled, so its pair bit is simply its pending bit.

One resync can happen in a run, either alone or after a core reset. Resync
copies the watch bits into the pending bits and raises the pair bits of
enabled tenants only, and snoops wait during the copy. A core reset clears the
pending and pair bits and both FIFOs, and snoops wait at the port while the
unit is in reset. Software then writes the tables and watch bits back as they
were, enables the unit and starts resync, all in one step. The rewritten watch
bit of queue 0 goes from 0 to 1 and marks the queue and its pair like any other
watch write.

Three rules of *Zealandia-DVU interface* are constants of the model, so that
each can be switched off in an experiment:

================= ============================================================
Constant          Rule
================= ============================================================
``REFETCH_FIRST`` the grant of a queue is offered only after the agent
                  accepted its refetch, so the scheduler's doorbell read is
                  ordered behind the refetch
``WATCH_MARKS``   a watch write from 0 to 1 marks the queue and its tenant
``ENABLE_MARKS``  a tenant table write that enables the tenant marks its pairs
================= ============================================================

These checks are made in every reachable state:

========================== ====================================================
Check                      Meaning
========================== ====================================================
no lost doorbell           for a watched queue, a store the scheduler has not
                           read is covered by a pending bit, a snoop in flight,
                           a grant in flight or an outstanding resync, and an
                           invalid line by something that will refetch it. A
                           pending queue of an enabled tenant has its pair bit
                           set.
duplicate grant            every grant answers a pending mark of its own queue
order                      with the rule on, no grant leaves before its refetch
refetch finds line invalid until the first resync or watch write that marks a
                           queue, every refetch finds its line invalid
step bound                 a pending mark of queue 1 is granted within 24 unit
                           steps (snoop taken or dropped, scan that takes a
                           queue, refetch or grant transfer)
deadlock                   rumur's stuttering check
eventual grant             liveness: from every state, a state with nothing
                           owed to the scheduler is reachable
========================== ====================================================

An unwatched queue's invalid line is nobody's concern until the queue is
watched again, and the watch write then marks it. A pending queue of a
disabled tenant counts as covered, because the enable will raise its pair bit.
Until a queue is marked by anything other than a snoop, every refetch is a
message the agent does not expect if it finds its line armed. After that such
refetches are normal (see the decisions below).

The step bound of 24 is the largest wait the model reaches. It is not derived
by hand. We found it with a copy of the model whose bound was 40 and which
reported each age it reached, and the run with 23 fails, which shows that the
check bites. Only queue 1 is timed, because the wait of queue 0 has no bound
while its tenant is disabled. Software writes and empty scans are not counted
as steps, because software can repeat them without end.

With an age kept for every mark of queue 1 in flight, the run had 17,846,536
states and came close to the time limit when the machine was busy. The model
therefore times one mark at a time. Which mark is chosen freely when it is
made, so every mark is timed on some path and the bound is the same. A copy
with the software's rules disabled reaches 22 steps, as the model did before
the watch and enable rules, and fails with a bound of 21. The two steps more
come from snoops to queue 0 that are dropped while it is unwatched. Each takes
a turn at the port and gives no grant.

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

A watch write that sets a bit from 0 to 1 now sends a set into the same bank
set port as the snoop sets, ahead of them, with its own pend event. This is
not in the pipeline model. At the set buffer such a set looks like a snoop's,
one a cycle through the one port, and the free snoop input already makes every
pattern of sets there. A snoop set held back for a cycle by a watch set
arrives one cycle later, which the free input also covers, and the cycle bound
starts at the set buffer. The one new case is a set for a queue whose earlier
set is still live, for example a queue unwatched and watched again before its
grant. It either merges into the bit that is already set or, when a scan has
taken the queue, gives one grant more. The doorbell model checks that this
grant is owed, and the pipeline model would need a count of sets for each queue
in its "queue granted twice" check to allow it.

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
``doorbell``, ``pipeline`` and the seven experiments in ``model/model.mk``).
The machine was shared with other jobs, so the times vary. The doorbell run
took between 73 and 96 seconds in our runs. Failing runs stop at the first
error found by either thread, so their counts differ a little from run to run.

========================================= ========== ============ ======== ==========================
Run (constant changed)                    States     Rules fired  Time (s) Result
========================================= ========== ============ ======== ==========================
doorbell                                  4,064,523  29,347,393   73       no error
pipeline                                  4,689,537  8,158,999    115      no error
doorbell_grant_before_refetch             1,677      4,397        0        no lost doorbell fails
(``REFETCH_FIRST=false``)
doorbell_watch_unmarked                   165        309          0        no lost doorbell fails
(``WATCH_MARKS=false``)
doorbell_enable_unmarked                  102        177          0        no lost doorbell fails
(``ENABLE_MARKS=false``)
doorbell_bound_23 (``STEP_BOUND=23``)     3,834,213  27,139,035   35       step bound fails
pipeline_empty_scan_skips_turn            60,309     84,023       0        two results in one cycle
(``EMPTY_SCAN_TAKES_TURN=false``)
pipeline_cursor_overwrite                 2,006,588  3,424,413    15       cycle bound fails
(``CURSOR_COMPARE=false``)
pipeline_bound_64 (``CYCLE_BOUND=64``)    4,576,230  7,921,424    40       cycle bound fails
========================================= ========== ============ ======== ==========================

Each experiment copies the model, changes one constant and must fail with its
own error. ``model/run_model.sh`` treats any other outcome, a missing state
count or a run past 300 seconds as a failure.

Counterexamples
---------------

The first three counterexamples are kept as cases for the testbench in
``tests/cases/``, with the trace written out at the ports. The two from the
watch and enable rules are not written out as cases. The bench runs the same
sequences at the ports instead: ``test=apb`` watches queue 674 after its snoop
was dropped, and ``test=resync`` enables tenant 6 after a resync that found
it disabled (Verification, DR-12 and DR-13).

================================== ===========================================
Case, or run without a case        What goes wrong
================================== ===========================================
model_grant_before_refetch         The grant of queue 0 leaves while its
                                   refetch waits. The scheduler reads the
                                   doorbell, the user stores again to the
                                   still invalid line, and then the refetch
                                   re-arms the line. The second store is never
                                   seen. This is why the rule exists.
doorbell_watch_unmarked (no case)  The user stores to queue 0 and the agent
                                   sends a snoop. Software clears the watch bit
                                   and the snoop is dropped. Software sets the
                                   bit again, and without the mark the queue is
                                   watched with its line invalid, a store
                                   unread and nothing pending. No snoop will
                                   come, because the line stays invalid.
doorbell_enable_unmarked (no case) Software disables tenant 0 and starts
                                   resync. The copy marks queue 0 pending but
                                   not the pair of the disabled tenant.
                                   Software enables the tenant, and without the
                                   mark the queue is pending with no pair bit,
                                   so no scan is ever issued for it. In the
                                   unit this loses a doorbell when the line is
                                   invalid, for example after a snoop dropped
                                   for an invalid group, which only resync
                                   recovers.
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

#. **A refetch can find its line already armed.** Until the first resync or
   watch write that marks a queue, every refetch answers a snoop and finds its
   line invalid, and the model checks this. After that it is no longer true.
   Resync and watch writes refetch lines that never snooped, and watching a
   queue whose line is armed does so in normal use. When a resync or watch
   write marks a queue whose snoop is still in flight, one invalidation gives
   two refetches and the second finds the line armed. The same happens to a
   snoop that waited at the port through a core reset. The agent must treat
   such a refetch as a hit.

#. **The scheduler must accept a grant with nothing new in the doorbell.** A
   store that lands after a queue's refetch was accepted but before the
   scheduler's read makes a snoop, so a second grant of the queue can be in
   flight while the first is unread. After a core reset, a snoop that waited
   at the port through the reset gives one grant more than the resync's. A
   watch write or resync that marks a queue a scan has already taken gives one
   grant more in the same way.

#. **Only resync needs the enable's mark.** A snoop or a watch write raises the
   pair bit whether or not the tenant is enabled, and a disabled tenant is not
   scanned, so nothing clears that bit before the enable. The queues that are
   pending without a pair bit are those marked by resync's copy while their
   tenant was disabled (experiment ``doorbell_enable_unmarked``), by a watch
   write to an invalid group, or left outside a scan's old range. The
   specification names snoops among the reasons for the mark, which they are
   not, though the mark does no harm there.

#. **After a core reset the rewritten watch bits already mark every watched
   queue.** The reset clears the watch bitmap, so each bit that software writes
   back goes from 0 to 1 and marks its queue and, with its group valid, its
   tenant. The resync that follows adds nothing for these queues in the model.
   It still covers watch bits written before their group was made valid, and
   the specification should say whether software must start it after every
   reset.

What the models leave out
-------------------------

The doorbell model leaves out the tenants' deficit round robin and quanta
(two tenants of one queue each are served round robin), the slices and the
loop's timing, the window and group drops, the group table (every group is
valid, so a watch write always marks its tenant), APB and ``presetn``, BIST,
and more than one resync per run. Software writes only the watch bit of queue
0 and the enable of its tenant, and only while the unit runs. After a core
reset it writes back what it had before. At most two snoops wait per line, and
stores that would queue a third are not explored. The scheduler holds one
grant at a time.

Reset is one step, so the transfers at the ports in the three edges after
``rst_n`` falls, and the third synchronizer stage that closes the ports one
edge before the logic enters reset, are not modelled. Nor is a change of a
tenant's range, where open visits take the new range at once and scans in
flight with the old range can no longer clear the tenant's pairs. Both are
rules about single cycles, and the testbench checks them at the ports.

The pipeline model leaves out the slice ingress and watch bitmap (a snoop
enters the set buffer directly), the sets from watch writes (see above), all but one bank, words wider than two bits,
more than two engines, the deficit round robin and quanta (the top requests
whenever it can), the grant and refetch FIFOs with their back pressure
(results are applied at the top at once), the top's open visits, reset,
resync, BIST and the configuration port. The tenant ranges are fixed per start
state, so a cursor outside its range is never seen. The bounds of 24 steps and
65 cycles hold at these sizes only and are not a latency figure for the unit.
