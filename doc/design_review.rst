Zealandia-DVU review findings
=============================

DR-1 to DR-8 are the findings of Zealandia-DVU design review, and DR-9 to
DR-14 were found in a second review. DR-12 to DR-14 were still open at RTL
freeze, and their changed rules were reviewed against the requirements before
the RTL changed. That review found DR-15 to DR-19. DR-20 was found after
release 1.1, when the DR-15 case's single-ring steps were rearranged and the
unit was seen not to go idle after them. Queue numbers follow the
mapping of Zealandia-DVU interface. Each fix is written into the specification or the
interface. All twelve bench runs named below pass on the current RTL in
whole runs S8 and S9, and with the cases of DR-15, DR-16 and DR-18 in bench
run B5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Tenant 3 owns group 0. Queues 8 (word 0) and 280 (word 1) ring and are
       granted, and the cursor stops at local 70. Queue 8 rings again. The
       scan finds word 1 empty, wraps to word 0 and finds no bit above the
       cursor, so it returns empty with ``more`` set, loop after loop.
     - serious
     - In the cursor's own word the scan takes the first set bit at or above
       the cursor's bit, and otherwise the lowest set bit, so a scan that
       selects a word always returns a queue.
     - Bench run ``test=ring``. The slice assertion that no scan returns
       empty while its range holds a nonempty word.
   * - DR-2
     - 64 or more tenants with one pending queue each, quantum 4, 4 engines.
       With four open visits only four scans are ever in flight, which gives
       0.4 grants a cycle.
     - serious
     - Up to 16 open visits. A visit with nothing eligible does not block the
       others, and unspent deficit stays with a pending tenant. A picked
       tenant whose visit is still open waits until it closes, and a visit
       with its deficit spent stays open while the tenant has a scan out, so
       that refunds keep the quanta exact.
     - Bench runs ``test=tenants`` and ``test=workload``, held by the minimum
       of 980 grants per 1,000 cycles. The latest run gives 1,000 and 992.
   * - DR-3
     - One tenant alone with queues in all four slices. With one scan in flight
       per (tenant, slice), four scans run per 10-cycle loop, so the tenant
       gets 0.4 grants a cycle whatever ``ENGINES`` is.
     - serious
     - Several scans of one pair run at once on different words, kept apart
       by the reserved-word mask and the check against the word reserved in
       the cycle before.
     - Bench runs ``test=alone`` and ``test=workload``. The slice assertion
       that no two scans hold one word.
   * - DR-4
     - Word 10 holds only bit 40. A set read for bit 11 takes the free slot
       between an engine's read and its write-back. The write-back of zero
       clears the summary bit while bit 11 sits in the bank, and queue 2604
       is never granted.
     - serious
     - An engine's read reserves its row until its write-back. Set reads of
       that row wait and are merged into the write-back. A summary bit is
       cleared only by a write-back whose merged data is zero.
     - The slice assertion that each summary bit matches its word, counting
       writes in flight. Bench runs ``test=random`` and ``test=alone``,
       which keep hitting words under scan.
   * - DR-5
     - ``rst_n`` in mid-traffic while queue 4100 (tenant 5, slice 0) is
       pending. Resync copies the watch row into pending, but no pend event
       names tenant 5, so the DRR does not scan the pair and the queue is not
       granted or refetched.
     - serious
     - When every slice reports its copy done, the top sets the pending bit of
       every (enabled tenant, slice) pair. Pairs with nothing return empty.
     - Bench run ``test=resync``.
   * - DR-6
     - ``presetn`` pulses while a table write waits for initialization. The
       next access, a read of ``BASE``, completes with the write's answer
       without being performed.
     - serious
     - A busy level returns through a ``pclk`` synchronizer. After
       ``presetn`` the slave holds ``apb_pready`` low until busy reads low.
     - Bench run ``test=reset_apb``.
   * - DR-7
     - The clock trunk was drawn east over slice 0 on M7. On this kit M7 runs
       north and south, the slices own M1 to M6 and M8 and M9 are for power,
       so no layer can take it and the router leaves it open or detours.
     - serious
     - The trunk runs north on M7 along slice 0's west edge, then east on M6
       through the west channel with repeaters to the spine centre. ``rst_n``
       moves to the south edge.
     - The top's floorplan stage, which routes the trunk globally with its
       layers and rule. The project's floorplan check, which holds each trunk
       segment to its layer's direction. CI fails on an unrouted net.
   * - DR-8
     - ``snoop_ready`` is a flop that still holds 1 in the cycle the internal
       reset asserts, so a snoop is taken while the skid buffer resets and is
       dropped.
     - minor
     - ``snoop_ready`` takes its next value from the first reset
       synchronizer stage. The interface gives the edge after which each port
       is closed. DR-14 moved this to the second stage.
     - Bench run ``test=reset_core``.
   * - DR-9
     - A grant overtakes its refetch. The scheduler reads the doorbell of
       queue 4100, then a store lands before the refetch re-arms the line.
       The line is still invalid, so the store causes no snoop and is lost.
     - serious
     - The grant is offered only after the agent has accepted the refetch, and
       the scheduler's doorbell read is ordered behind that refetch
       (Zealandia-DVU interface, Grant and refetch outputs).
     - Bench run ``test=ring`` with ``refetch_ready`` held low, in which no
       grant may be offered. The doorbell protocol model, which must find the
       lost store when a grant may pass its refetch.
   * - DR-10
     - Queue 20 (word 0) of tenant 3 rings every round. With the cursor on
       the granted bit, each scan starts at word 0 and returns bit 5 again,
       so queue 280 in word 1 waits forever.
     - serious
     - The cursor holds the next index to try. It moves to bit 0 of the next
       word when no set bit is left above the one taken.
     - Bench run ``test=ring``. The slice pipeline model's bound on the time
       from pending to grant.
   * - DR-11
     - 256 tenants with one pending queue each. A visit sends more scans for
       its one pair while the first is in flight, the extra scans find the
       word reserved and return empty, and throughput falls to a quarter.
     - serious
     - A pair with a scan in flight gets another only when no open visit has
       an eligible pair without one.
     - Bench run ``test=tenants``, held by the minimum of 980 grants per
       1,000 cycles. With the busy marks taken out of the round robin in a
       scratch copy of the RTL the run falls to 250 and fails.
   * - DR-12
     - Queue Q is unwatched and its line is held. A store invalidates the
       line and the slice drops the snoop. Software then sets Q's watch bit.
       No snoop follows and nothing marks Q, so its line is never re-armed.
     - serious
     - A watch write that raises a bit from 0 to 1 marks that queue pending
       and marks its (tenant, slice) pair, so Q is granted once and its line
       re-armed. The slice answers the write only once the set is in the
       bank. A write from 1 to 0 leaves the pending bit alone.
     - Bench runs ``test=apb`` (queue 674 watched after its dropped snoop,
       a 1-to-0 write, a write racing a snoop) and ``test=resync``. The
       doorbell protocol model, which loses the store without the mark.
   * - DR-13
     - After a core reset, resync runs with tenant 7 disabled. The slices copy
       its watch bits into pending, but the top marks only enabled tenants.
       When tenant 7 is enabled, nothing marks its pairs and its queues are
       never granted.
     - serious
     - A ``TENANT_LO`` write that makes a tenant eligible, or moves its range,
       marks its four pairs pending. Pairs with nothing come back empty.
     - Bench run ``test=resync`` (tenant 6 enabled after the resync, tenant 7
       given a quantum). The doorbell protocol model, which loses the store
       without the enable's mark.
   * - DR-14
     - ``rst_n`` falls near a ``clk`` edge and stage 1 goes metastable. The
       port register and stage 2 sample it over different paths and can
       disagree, so the logic is in reset while ``snoop_ready`` is 1, and a
       snoop is taken and lost. This is a fault of the fix for DR-8.
     - serious
     - Each synchronizer has three stages. Every port that closes at reset
       takes its next value from the settled second stage, and the third
       resets the logic, so the port is low one edge first. The same holds
       for ``apb_pready`` on ``pclk``.
     - Bench runs ``test=reset_core`` and ``test=reset_apb`` with the
       interface's edge counts. Sign-off's crossing check, with no port
       register on a first stage. The formal proof of the synchronizer.
   * - DR-15
     - Tenant 5's range grows from group 0 to groups 0 and 1 while queue 512
       (word 2) is pending. A scan sent with the old range comes back after
       the DR-13 mark with ``more`` clear and clears the pair again, and an
       open visit keeps issuing scans with the old range. Queue 512 is never
       granted.
     - serious
     - At a tenant mark the DRR writes the new range into every open visit
       of the tenant and marks the tenant's tags in flight as stale. A result
       clears its pair only while no tag of its tenant in that slice is
       stale, and fresh tags are freed first.
     - Bench run ``test=cases`` (range grow). Tenant 5's range grows from
       group 100 to groups 100 and 101 in 100 steps, half across the grants
       of 16 old-range queues and half across a stream of single rings that
       keeps one old-range scan in slice 0 in flight, and queue 51712 in the
       new group must be granted once each time. In the single-ring steps
       the last old-range scan is timed from the write's setup phase, so
       the stale tags are reached at all 50 of them (Verification, Later
       review cases). Bench run ``test=resync`` moves tenant
       6's range onto group 9 with nothing of the tenant in flight.
   * - DR-16
     - Group 20 is not yet valid when queue 10240's snoop is dropped. Its
       watch write then marks the tenant left in ``GROUP[20]``, and the later
       write that makes the group valid marks nothing.
     - serious
     - The interface requires a group to be made valid, with its tenant,
       before its watch bits are set. A watch write to an invalid group sets
       the queue pending and marks no tenant. A snoop dropped by the group
       check is recovered only by resync.
     - Bench run ``test=resync`` (invalid group). Queues watched while group
       20 is invalid get no grant, also after the group is made valid, one
       in each slice when a mark of their pair starts a scan there, and
       exactly one more each after the resync. The reference model never
       owes a grant for such a mark.
   * - DR-17
     - After a core reset every watch bit rises from 0 to 1, so a queue whose
       tenant was enabled first is granted from its watch write and again
       from resync. The interface said exactly once.
     - minor
     - The interface now says at least once, and exactly once when the
       tenant is enabled after resync.
     - Bench run ``test=resync``, bounded at one or two grants a queue.
   * - DR-18
     - The watch write's set took the copy path, which waits while any snoop
       set waits. A steady stream of snoops to one bank held the APB write
       for as long as it lasted.
     - minor
     - The set of a watch write goes ahead of snoop sets. It comes at most
       once an access.
     - Bench run ``test=apb``. Eight watch writes while their bank gets
       twice the sets it can take must each end within N = 9 ``pclk``
       cycles, the interface's access time for a watch write, and a set
       that waited behind the slice's set queue would need 10 (Verification,
       Later review cases).
   * - DR-19
     - With the third stage the APB side's request register is cleared at
       ``pclk`` edge 4, but the power-on rule still let ``rst_n`` rise 15 ns
       after ``presetn`` fell, so the core could sample the register's
       power-up value.
     - serious
     - ``rst_n`` must stay low until four ``pclk`` periods (20 ns) after
       ``presetn`` fell.
     - The gate-level reset run from X at the new minimum (test-structure
       checks).
   * - DR-20
     - Tenant 5's range grows while one old-range scan of slice 0 is in
       flight, and the pair stays pending by the mark. Its visit sends a new
       scan before the old one returns. Results free a fresh tag first, so
       the old result frees the new scan's tag, and the stale tag stays
       busy. Each new scan repeats this, so the pair never clears, the visit
       never closes, and ``STATUS.idle`` stays 0 with no traffic, also after
       ``CTRL.enable`` is written 0.
     - serious
     - A pair with a stale tag of its tenant in the slice gets no new scan
       until its stale tags are freed. The pair then gets one scan with the
       new range.
     - Bench run ``test=cases`` (range grow). After each step ``STATUS.idle``
       must read 1 once the traffic has stopped. The check fails on the RTL
       from before the fix, planted as a fault (``make bench-faults``).
