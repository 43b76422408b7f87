Zealandia-DVU integration notes
===============================

Zealandia-DVU is delivered as one hard block, ``dvu``, which contains four
placed copies of the hardened slice ``dvu_slice``. The NIC top instantiates
``dvu`` alone. The slice's views come with it because flat timing and LVS read
them. Ports and registers are defined in Zealandia-DVU interface, and sizes
and budgets in Zealandia-DVU specification.

Both levels are placed but not yet routed. The die and pins below are those
of the top placement of the S5 netlist. The views are still to come, and the
clock and power figures are estimates until the clock tree, routing and the
workload's power run have been made.

Views
-----

=================== ==================================== ===================
View                ``dvu``                              ``dvu_slice``
=================== ==================================== ===================
GDS                 one, with the four slices merged     one
LEF                 abstract with pins and obstructions  abstract
Liberty             SS 0.63 V 100 C, TT 0.70 V 25 C,     same three corners
                    FF 0.77 V 0 C
Netlist             Verilog, slices as instances         Verilog
SPEF                one for each corner                  one for each corner,
                                                         read once per copy
SDC                 ``func``, ``shift``, ``capture``,    same four modes
                    ``bist``
=================== ==================================== ===================

For flat timing, read both netlists, link ``dvu``, then read the top's SPEF
and the slice's SPEF once for each of the four instances by its path.

Physical
--------

============================ ===============================================
Item                         Value
============================ ===============================================
Die                          368.77 x 236.52 um (1.56:1, 0.0872 mm2)
Layers used                  M2 to M7 for signals and clock, M1 to M9 for
                             power
Routing over the block       none, on any layer
Macros inside                22 SRAMs (2 at the top, 5 in each slice)
Standard cells, synthesized  267,231 (4 x 58,476 in the slices and 33,327
                             at the top)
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
arrival at the block's port registers, with a BUFx2 driving each input and 4
fF on each output. Every functional port is registered next to its pin.

============================ ============ =================
Interface                    Clock        Budget, both ways
============================ ============ =================
Snoop (agent)                ``clk``      350 ps
Refetch (agent)              ``clk``      400 ps
Grant (transmit scheduler)   ``clk``      500 ps
Scan ports (tester)          ``clk``      a quarter of the period
APB3                         ``pclk``     2.0 ns
============================ ============ =================

The minimum delays are 0 ps. An input must therefore not change before the
clock edge at the block's registers, and an output may change right after it.
In the top placement of the S5 netlist every ``clk`` path meets 952 ps at SS
with 73 ps to spare, before the clock tree.

Clock
-----

``clk`` is 1.05 GHz (952 ps) and enters at the southwest corner. Inside the
block it runs to a root at the spine centre and on to the slices. The
estimated insertion from the pin to the registers and SRAM clock pins is about
555 ps, within a limit of 650 ps, and the skew at most 120 ps. The NIC top
should balance its launching and capturing registers to the block's mean
arrival, which the Liberty views will give once the block has its clock tree.
``pclk`` is 200 MHz and asynchronous to ``clk``. In ``shift`` and ``capture``
both pins take the tester's 10 ns clock.

Power
-----

The supplies are ``VDD`` and ``VSS``, 0.70 V typical. The block's grid ends
in M9 straps and is fed at modelled bump sites on a 50 um pitch for each rail.
VDD sites are at (25 + 50i, 25 + 50j) um and VSS sites at (50 + 50i,
50 + 50j) um from the southwest corner, 35 and 28 sites on this die. The NIC
top must place bumps on these sites, or give a grid that is at least as
stiff.

The block's power is about 218 mW (2.5 W/mm2), of which 100 mW is in the
SRAMs. These are estimates until the workload run on the final netlist gives
a figure. The block uses 3% of the supply as static drop inside it (1.0% in
each slice and 2.0% in the top's grid), counted from the bumps. The drop in
the package and bumps comes on top of that.

Reset and bring-up
------------------

``rst_n`` and ``presetn`` are asynchronous and low active. Each is
synchronized inside by two stages of its clock, and all internal resets
are synchronous. The clocks must therefore run during reset. ``rst_n`` must
stay low for at least 10 ns, so that the APB side sees it, and ``presetn``
for at least two ``pclk`` periods. At power-on both must be low from the
start, and ``rst_n`` must rise no earlier than three ``pclk`` periods (15 ns)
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
``scan_in[4:0]``          top, ``clk``      5                1,283 or 1,284
``scan_in[5]``            top, ``pclk``     1                145
``scan_in[10s+15:10s+6]`` slice s, ``clk``  10 a slice, 40   971 or 972
========================= ================= ================ ==================

Each ``scan_out[k]`` ends the chain that starts at ``scan_in[k]``. The kit's
scan flop has only an inverted output, so a chain with an odd number of
flops inverts (slice chains 6 to 9 do). Every chain holds flops of one clock.
The test description of every chain, with its length, order and inversions,
is delivered with the routed block.

Memory BIST
-----------

Each SRAM has a March C- controller beside it. To run BIST:

1. Clear ``CTRL.enable`` and wait for ``STATUS.idle``.
2. Write ``CTRL.bist``.
3. Poll until ``CTRL.bist`` reads 0, about 5,431 cycles (5.2 us) in the
   latest bench run.
4. Read ``STATUS.bist_pass``, and ``BIST_DONE`` and ``BIST_FAIL`` for each
   macro (Zealandia-DVU interface, Registers).

BIST holds all functional ports idle and ends with the same clear as a
reset, so the tables and bitmaps are 0 afterwards. Software then repeats the
bring-up above.

Not yet delivered
-----------------

The RTL, the testbench and the SDC files of all four modes exist, and both
levels are placed. The clock trees, routing, GDS, views, chain
descriptions, IR drop and power figures, and the full sign-off are still to
come. Until then the clock, power and timing figures here are estimates or
placement results with ideal clocks.
