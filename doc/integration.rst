Zealandia-DVU integration notes
===============================

Zealandia-DVU is delivered as one hard block, ``dvu``, which contains four
placed copies of the hardened slice ``dvu_slice``. The NIC top instantiates
``dvu`` alone. The slice's views come with it because flat timing and LVS read
them. Ports and registers are defined in Zealandia-DVU interface, sizes and
budgets in Zealandia-DVU specification, and the scan chains and memory BIST in
Zealandia-DVU test description.

Both levels are routed to GDS. In release 1.5 the slice passed its whole
sign-off run S36 and the top its whole run S37. Figures below name the run
that measured them.

Views
-----

``make handoff`` writes the views of both levels from the routed layouts in
the build, one folder for each level (``build/handoff/dvu`` and
``build/handoff/dvu_slice``), with a manifest that lists every file with its
level, corner or mode, size, checksum and the command that wrote it.

=================== ==================================== ===================================
View                ``dvu``                              ``dvu_slice``
=================== ==================================== ===================================
GDS                 one, with the four slices merged     one
LEF                 abstract with pins and obstructions  abstract
Liberty             SS 0.63 V 100 C, TT 0.70 V 25 C,     same three corners
                    FF 0.77 V 0 C
Netlist             Verilog with scan, slices as         Verilog with scan
                    instances
SPEF                SS, TT and FF                        SS, TT and FF, read once per copy
SDC                 ``func``, ``shift``, ``capture``,    same four modes
                    ``bist``
=================== ==================================== ===================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics, to the last digit of a few values. Each Liberty view is written in a session with its
corner alone, from the functional SDC without its ``set_driving_cell`` lines,
because the driving cell on ``clk`` would otherwise be counted into every arc
of the model and hide hold at the NIC top. The top's views read the slice
through the slice's own routed views, as the top's layout did.

The committed constraints compute each port budget's reference register from
the built clock tree, with a procedure of the sign-off installation. The
hand-off SDC is instead written out by the timer after it has read them on
the routed layout with the SPEF of all three corners, so every budget names
its reference register by its pin (``-reference_pin``) and the file sources
nothing. ``make handoff`` then reads each SDC in a fresh session with only
that level's netlist and Liberty, and fails on a command that sources or
defines anything, on a name that matches nothing, and on an unconstrained
endpoint. The top's unread inputs ``apb_paddr[1:0]`` are reported as notes,
because no path ends there. ``make handoff-check-selftest`` shows the check
failing on a committed mode file, on an unknown port and on outputs without
their delays.

For flat timing, read both netlists, link ``dvu``, then read the top's SPEF
and the slice's SPEF once for each of the four instances by its path.

Physical
--------

============================ ===============================================
Item                         Value
============================ ===============================================
Die                          368.82 x 236.52 um (1.56:1, 0.0872 mm2), run F3
Layers used                  M2 to M7 for signals and clock, M1 to M9 for
                             power
Routing over the block       none, on any layer
Macros inside                22 SRAMs (2 at the top, 5 in each slice)
Logic cells, synthesized     266,906 (4 x 58,432 in the slices and 33,178
                             at the top), runs S3 and S4
============================ ===============================================

==================================== ============ ===========================
Pins                                 Edge         Position
==================================== ============ ===========================
``snoop_*``, ``refetch_*``           west         mouth of the west channel,
                                                  y = 112.32 to 124.20 um
``grant_*``                          east         mouth of the east channel,
                                                  same height
``clk``                              south        x = 2.5 um, on M7
``rst_n``, ``pclk``, ``presetn``,    south        x = 162.4 to 206.3 um
``apb_*``, ``test_mode``,
``scan_en``, ``scan_in``,
``scan_out``
==================================== ============ ===========================

Port budgets
------------

A budget is the part of the cycle that the NIC top may use outside the
block. An input may arrive that long after the clock edge, and an output is
valid that long before the next edge. Budgets count from the mean clock
arrival at the block's registers, with a BUFx2 driving each input and 4 fF on
each output. Every functional port is registered next to its pin. The
minimum delays are 0 ps, so an input must not change before the clock edge
at the block's registers, and an output may change right after it.

===================== ============ ==================== ==================== =====================
Interface             Clock        ``func``, ``bist``   ``shift``,           Left inside in
                                                        ``capture``          ``func`` (ps)
===================== ============ ==================== ==================== =====================
Snoop (agent)         ``clk``      350 ps               350 ps               572
Refetch (agent)       ``clk``      400 ps               400 ps               522
Grant (scheduler)     ``clk``      500 ps               500 ps               422
Scan ports (tester)   ``clk``      238 ps               2.5 ns               684
Scan chain 5 (tester) ``pclk``     1.25 ns              2.5 ns               3,720
APB3                  ``pclk``     2.0 ns               2.0 ns               2,970
``rst_n``             ``clk``      asynchronous         2.5 ns
``presetn``           ``pclk``     asynchronous         2.5 ns
===================== ============ ==================== ==================== =====================

The scan ports get a quarter of the period of their chain's clock in every
mode. Chain 5 holds the APB slave and shifts on ``pclk``, so ``scan_in[5]``
and ``scan_out[5]`` are budgeted against ``pclk`` and the other scan ports
against ``clk``. In ``func`` and
``bist`` the reset pins are asynchronous and reach only the first stage of
their synchronizers, bounded by one ``clk`` period. In ``shift`` and
``capture`` the synchronizers are bypassed and the tester drives both resets
on their clocks with a quarter of the 10 ns period. What is left inside is
the period less the budget and the 30 ps setup uncertainty. The block meets
every one of these budgets in every mode and corner, with setup +19.5 ps, hold +7.6 ps at
worst in run S37.

Inside the block, each slice port is registered on both sides of the edge,
so a crossing is one register-to-register path shared by the top and the
slice. The top's side needs about 245 ps on the way into a slice and 189 ps
on the way out (Zealandia-DVU specification, Slice ports). The slice's own
constraints give the outside 30% of the period each way, on every port but
``clk`` and ``test_mode``:

============================ ============================= =================
Slice budget                 ``func``, ``bist`` (952 ps)   ``shift``,
                                                           ``capture`` (10 ns)
============================ ============================= =================
Input and output, maximum    286 ps                        3.0 ns
Input and output, minimum    0 ps                          0 ns
Left to the slice            636 ps after uncertainty      6.97 ns
============================ ============================= =================

The slice met these with setup +18.8 ps and hold +7.7 ps in run S8, and flat
timing across both levels met every crossing in all twelve sessions of run
F3.

Clock
-----

``clk`` is 1.05 GHz (952 ps) and enters at the southwest corner. Inside the
block it runs to a root at the spine centre and on to the four slice clock
pins and the top's own sinks. The insertion and skew are split between the
levels as below, at SS. Flat figures count from the ``clk`` pin to every flop
and SRAM clock pin of both levels, with each arrival the midpoint of early and
late.

=================================== ======== ================================================
Share                               Budget   Measured
=================================== ======== ================================================
Top, ``clk`` pin to the slice pins  300 ps   282.9 ps latest, 282.2 ps earliest (top's
                                             routed clock report, layout of release 1.5)
Spread of the four slice pins       30 ps    0.7 ps (same report)
Slice, clock pin to its sinks       300 ps   233.8 ps (sign-off's clock latency, run S36)
Skew inside a slice                 50 ps    31.5 ps (sign-off, run S36)
Top's sinks against the slices'     40 ps    20.3 ps (top's routed clock report, layout of
mean                                         release 1.5)
Flat insertion                      650 ps   536.1 ps (run F11)
Flat skew                           120 ps   34.5 ps (run F11)
=================================== ======== ================================================

The NIC top should balance its launching and capturing registers to the
block's mean arrival. The top's Liberty views carry the insertion in every
arc. ``pclk`` is 200 MHz and asynchronous to ``clk``. In ``shift`` and
``capture`` both pins take the tester's 10 ns clock. In ``capture`` the
tester must pulse ``clk`` and ``pclk`` in different cycles, never in the same
one, since the paths between them have no hold check.

Power
-----

The supplies are ``VDD`` and ``VSS``, 0.70 V typical. The block's grid ends
in M9 straps and is fed at modelled bump sites on a 50 um pitch for each rail.
VDD sites are at (25 + 50i, 25 + 50j) um and VSS sites at (50 + 50i,
50 + 50j) um from the southwest corner, 35 and 28 sites on this die. The NIC
top must place bumps on these sites, or give a grid that is at least as
stiff.

============ ============================= ===========================================
Level        Power (workload run, TT)      Source
============ ============================= ===========================================
Slice        53.5 mW a copy                whole run S36
Whole block  237.2 mW                      whole run S37, with the slice at 53.5 mW
============ ============================= ===========================================

Each SRAM counts with its Liberty power and the requirement's estimate on
top (4 mW for each bank and table, 7 mW for each watch bitmap). The whole
block's figure counts each slice copy at the slice's own 53.5 mW, so the
top's own logic and table SRAMs draw about 23.3 mW. The block's first
sizing assumed 218 mW (2.5 W/mm2).

The block uses 3% of the supply as static drop inside it, counted from the
bumps, and the drop in the package and bumps comes on top of that.

============ ======== ======= ================================================
Level        Share    mV      Measured
============ ======== ======= ================================================
Slice        1.0%     7.0     0.81% (5.7 mV), whole run S36
Top          2.0%     14.0    1.66% (11.7 mV), whole run S37
============ ======== ======= ================================================

The worst node of the top is a slice's supply node, where the check draws
the slice's whole current at its centre line on its M6 pin stripes. The
grid that holds it is in Zealandia-DVU specification, Power grid.

Reset and bring-up
------------------

``rst_n`` and ``presetn`` are asynchronous and low active. Each is
synchronized inside by two stages of its clock, and a third stage resets
the logic one edge after the ports close. All internal resets are
synchronous. The clocks must therefore run during reset. ``rst_n`` must
stay low for at least 10 ns, so that the APB side sees it, and ``presetn``
for at least two ``pclk`` periods. At power-on both must be low from the
start, and ``rst_n`` must rise no earlier than four ``pclk`` periods (20 ns)
after ``presetn`` fell, so that the APB side is reset before the core side
looks at it. What each reset does at the ports is in
Zealandia-DVU interface, Resets. ``presetn`` alone leaves the core running.

After ``rst_n`` the unit clears its tables and bitmaps, which ends within 300
``clk`` cycles of the internal reset's release (about 262 cycles from the pin
rising). Table and watch accesses wait until then, so software can start at
once. A core reset loses every pending doorbell, and those lines stay
invalid, so software must program the unit again and run a resync:

1. Write ``BASE`` with line address bits 39:17 of the doorbell window.
2. Write ``GROUP[g]`` with the tenant and ``valid`` for each group in use.
3. Write ``TENANT_LO[t]`` with the first and last group, quantum and
   ``enable`` of each tenant, consistent with the group table.
4. Write the ``WATCH`` rows of each slice for the queues that are in use.
5. Write ``CTRL.resync`` and poll until it reads 0.
6. Write ``CTRL.enable``.

For example, with the window at byte address 0x1_0000_0000, ``BASE`` is
0x200. Queue 4100 is in group 8, so ``GROUP[8]`` (offset 0x1020) gets
0x105 for tenant 5. Tenant 5 owns group 8 alone with quantum 4, so
``TENANT_LO[5]`` (offset 0x2028) gets 0x80040808. The queue's watch bit is
bit 1 of offset 0x4080. Its refetches then carry line address 0x4001004.

Resync marks each watched queue pending, so each is granted once and its
line re-armed.

Scan
----

The design is full scan with mux-D scan flops. ``test_mode`` is 1 in shift and
capture and 0 otherwise. ``scan_en`` is 1 during shift. In test mode the reset
synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach the flops
directly from the tester.

========================= ================= ================ ==================
Chains                    Clock             Count            Length
========================= ================= ================ ==================
``scan_in[4:0]``          top, ``clk``      5                1,284 or 1,285
``scan_in[5]``            top, ``pclk``     1                146
``scan_in[10s+15:10s+6]`` slice s, ``clk``  10 a slice, 40   971 or 972
========================= ================= ================ ==================

Each ``scan_out[k]`` ends the chain that starts at ``scan_in[k]``. The kit's
scan flop has only an inverted output, so a chain with an odd number of
flops inverts (top chains 0 and 1, and slice chains 6 to 9). Every chain
holds flops of one clock. Zealandia-DVU test description gives each chain's
length and parity, and Zealandia-DVU test listing the order of its flops.

Memory BIST
-----------

Each SRAM has a March C- controller beside it. To run BIST:

1. Clear ``CTRL.enable`` and wait for ``STATUS.idle``.
2. Write ``CTRL.bist``.
3. Poll until ``CTRL.bist`` reads 0, 5,420 cycles (5.2 us) on the final
   netlists in run D2.
4. Read ``STATUS.bist_pass``, and ``BIST_DONE`` and ``BIST_FAIL`` for each
   macro (Zealandia-DVU interface, Registers).

BIST holds all functional ports idle and ends with the same clear as a
reset, so the tables and bitmaps are 0 afterwards. Software then repeats the
bring-up above.
