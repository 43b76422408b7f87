Top units
=========

The top (``dvu``) holds everything between the ports and the four slices: the
snoop ingress, the DRR scheduler, the egress with its refetch and grant ports,
the APB slave, the registers, and the group and tenant tables with their BIST
controllers. Both table macros sit behind one clock gate, which opens for any
functional, clear or BIST access of either table. The slices are instantiated
as ``u_slice0`` to ``u_slice3`` and get scan chains 6 to 45. Chains 0 to 5 belong
to the top and are stitched in the layout, so the RTL ties ``scan_out[5:0]`` low.

Ingress
-------

``dvu_ingress`` captures a snoop into a port register, checks the window in the
next cycle and pushes queues that are in the window into a 4-entry skid buffer.
``snoop_ready`` is a flop. It counts the port register and one more transfer as
already on their way, and its next value is gated by the first stage of the
``rst_n`` synchronizer, so the port closes one edge before the ingress enters
reset.

From the skid buffer a snoop reads the group table, provided the table is not
taken by the clear or an APB access in that cycle and its slice queue has a free
slot. The slot is reserved before the read, so nothing stalls after the buffer.
The read data comes out of the macro two cycles later and goes straight into the
slice queue (8 entries of local index and tenant) or is dropped and counted.
Each slice queue feeds the slice's ``snp_`` port registers while the top holds
one of its 8 snoop credits.

======================= ======================================================
Stage                   Work
======================= ======================================================
port                    snoop captured, ``snoop_valid && snoop_ready``
window                  ``addr[39:17] == BASE``, push into the skid buffer
issue                   group-table address into the pin registers
macro                   table access
data                    valid check, push into the slice queue
snp                     pop on a credit into the slice port registers
======================= ======================================================

DRR
---

``dvu_drr`` keeps the pending vector (one bit per tenant and slice), the tenant
enables and up to 16 open visits. A round-robin pointer over tenants that are
enabled and pending picks one tenant a cycle. Its tenant-table row is read, and
in the cycle the row leaves the macro the visit is written into a free slot
with its range, its quantum as deficit and a copy of the tenant's four pending
bits. A slot is reserved when the read is issued, so a row never lacks a slot.
A picked tenant whose visit is still open waits in the search register until
that visit closes, so that no tenant gets a second quantum in one round. Only a
tenant that is the only one pending is picked again at once, and its next visit
opens behind the current one while at most one of its visits has deficit left. A
lone tenant therefore has its current visit and one more ready, which keeps it
served back to back. A visit of quantum 1 or 2 is spent before a table read
ends, so a tenant whose slots were filled with such a quantum may have up to
four visits with deficit left. The search register remembers whether its pick
was made while the tenant was alone. Such a pick is dropped and the search runs
again whenever it cannot open, so a tenant that becomes pending is picked next
and waits behind at most those visits. For example, a newcomer behind a lone
tenant of quantum 31 waits for the scans already in flight and at most 62 more
grants of that tenant (8 for a quantum of 1 or 2), unless empty scans refund
some of its deficit. A pick made among several tenants waits as described above.

Each cycle the oldest visit with an eligible pair issues one scan. A pair is
eligible when its pending bit is set, its slice has a free engine tag and an
egress credit, and the visit's deficit is positive. Pairs that have no scan in
flight are taken first, and only when no open visit has one does a pair with a
scan in flight get another. Inside the winning visit the slice is chosen round
robin after the last slice issued. The age order is a 16 by 16 matrix, so any
free slot can be filled.

The in-flight marks come from a registered comparison of the slot tenants with
the engine tags. The scan issued in the cycle before is added back through a
tenant-equality matrix between slots, and a slot filled in the cycle before
counts as busy in every slice for one cycle. A pair with a stale tag of its
tenant in the slice is not eligible, through a registered comparison like the
busy marks, so a scan can still be sent in the cycle of a mark and the one
after it.

Results come from the egress result registers. A result frees the tag of its
tenant, and a result with ``more`` clear clears the pending bit in the vector
and in every slot of that tenant. A pend event in the same cycle is applied
after the clear. An empty result refunds one unit to the lowest-numbered open
visit of its tenant one cycle later. A visit closes when its pending copy is
empty, or when its deficit is not positive and the tenant has no scan out.
It need not wait for the scans while another visit of the tenant with deficit
left is open, because that visit takes any refund. A refund that found no open
visit would be lost to the tenant, and after a resync, which marks every
enabled tenant pending in every slice, each light tenant would lose a turn for
each slice where it has nothing.

``dvu_regs`` can mark pairs too: one pair after a watch write that raised a bit,
and all four of a tenant after a ``TENANT_LO`` write that enabled it or moved
its range. A ``TENANT_LO`` write that moves the range writes the new range into
every open slot of the tenant and marks each busy tag of the tenant stale,
including a tag taken in the same cycle. It does so also when the write leaves
the tenant disabled or with quantum 0 and marks nothing, because open visits
keep sending scans until their deficit is spent. A stale tag is freed only after
every fresh tag of its tenant, and while a tenant has a stale tag in a slice its
results there do not clear the pending bit and the pair gets no new scan.

Egress
------

``dvu_egress`` registers the slice results, writes found queues into one
8-entry queue per slice and picks one a cycle round robin into the refetch port.
The DRR holds 8 egress credits per slice, taken at issue and returned when the
entry leaves the slice queue or when the result is empty, so results are never
dropped. A pick is made only while fewer than 8 entries are between the pick and
the grant FIFO. When the agent takes a refetch, the queue and tenant enter the
8-entry grant FIFO, which feeds the grant port, so grants leave in refetch order.

Both output ports use a two-entry buffer whose ready pin steers only the two
entries. The valid output is gated by the first reset stage like
``snoop_ready``.

APB and registers
-----------------

``dvu_apb`` registers the APB inputs and runs a four-phase request and
acknowledge into the core. The core side holds ``busy`` from taking a request
until its acknowledge drops, and the slave raises a new request only when the
synchronized ``busy`` reads low. After ``presetn`` the slave waits four ``pclk``
cycles and then until ``busy`` reads low before it answers, because a request
cut short by the reset can still reach the core and raise ``busy`` late. An
access that finds the core in reset (a ``pclk`` synchronizer of the core's
internal reset) ends at once with ``apb_pslverr``, also while it waits.
That synchronizer lags the pin, so the slave can still raise a request just
after ``rst_n`` falls. After a short pulse that request can still be high when
the core leaves reset, although the slave has already answered it with an
error. The core side therefore leaves reset as it does after an acknowledge,
and takes no request until it has seen the request low.

``dvu_regs`` decodes every access in the core domain. Registers answer in the
next cycle. Table and watch accesses wait while ``init_done`` is low, during
BIST and during resync.

=============== ==================================================================
Access          Macro or port use
=============== ==================================================================
GROUP read      one table slot, answer from the read data
GROUP write     one table slot
TENANT read     one slot, the half chosen by address bit 2
TENANT write    read slot, then write slot with the other half as read; a write
                to ``TENANT_LO`` also updates the tenant's enable flop, sends a
                moved range to the open visits, and marks its four pairs when it
                leaves the tenant eligible and enables it or moves its range
WATCH read      one ``cfg_valid`` pulse to the slice, answer on its ``cfg_done``
WATCH write     a group-table slot for the row's tenant, then as a read; on
                ``cfg_done`` the pair of a valid group is marked if a bit rose
=============== ==================================================================

An APB slot is taken one cycle ahead, so the ingress or the DRR sees the table
as busy in the cycle in which the pin registers take the APB access. The clear
after reset and after BIST writes zeros to both tables, one row a cycle
(256 cycles), and goes ahead of both.

Resync closes the snoop port, waits until the ingress has nothing in flight,
pulses ``cfg_resync`` to every slice, waits for a rising edge of every
``cfg_resync_done``, and then sets the pending bit of every enabled tenant in
every slice. BIST starts all 22 controllers with one pulse, waits 15 cycles and
then for all 22 done bits, clears the tables and the DRR, waits 15 cycles and
then for the clear and every slice's ``cfg_init_done``.
