Zealandia-DVU test description
==============================

Zealandia-DVU is tested in two ways. Every flop of both levels is a mux-D scan
flop on one of 46 chains that start and end at the top's ports, and each of
the 22 SRAMs has a March C- controller beside it that software or the tester
starts over APB. The chain and flop facts below come from the final netlists
of the slice and the top, read by the generator of the Zealandia-DVU test
listing (``make test-listing``), which also gives the order of every chain's
flops. ``make test-listing-check`` compares the committed listing with the
netlists in the build and fails when they differ, and ``make signoff`` runs
it. The controller facts come from the RTL.

Test control
------------

Two ports set the test modes. ``test_mode`` is static for a whole mode, and
``scan_en`` selects the scan input of every scan flop.

========= ============ ============ ============= =========== ==============================
Mode      ``clk``      ``pclk``     ``test_mode`` ``scan_en`` Use
========= ============ ============ ============= =========== ==============================
func      952 ps       5 ns         0             0           normal operation
bist      952 ps       5 ns         0             0           memory BIST, started over APB
shift     10 ns        10 ns        1             1           scan load and unload
capture   10 ns        10 ns        1             0           stuck-at capture
========= ============ ============ ============= =========== ==============================

In ``shift`` and ``capture`` the tester drives both clocks on their own pins.
``test_mode`` at 1 has two effects:

* Both reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach
  their flops straight from the pins. Every other flop that has a reset
  takes it synchronously, in its D logic, so the resets have no effect while
  ``scan_en`` is 1.
  In ``capture`` the tester must hold both high unless a pattern is meant to
  apply a reset.
* The slice's BIST clock gate (``u_bist_clock_gate``) is open, so the five
  BIST controllers of each slice shift and capture like any other flop.

The top's table clock gate (``u_table_clock_gate``) takes its test enable
from ``scan_en`` instead. It is open in ``shift`` and follows its functional
enable in ``capture``, so the two table SRAMs are clocked in ``capture`` only
when an access asks for it.

Every scan flop's SE pin is reached from ``scan_en`` through buffers only,
without inversion, at both levels. The generator checks this on each netlist
and refuses a netlist where it does not hold.

Scan chains
-----------

Chains were stitched by location after a first global placement, in bands
from south to north, with at most 1,500 flops each and no chain ending on a
synchronizer's first stage. The kit's scan flop (``SDFHx1``) has only an
inverted output, so every flop inverts the bit that passes through it. A
chain is inverting when its flops and the inverters between them add up to an
odd number. Its ``scan_out`` then shows the complement of the bit that entered
at ``scan_in`` that many shifts earlier.

Slice chains, as in each of the four copies:

======== ============== =============== ======= ======== ==========
Chains   Scan in        Scan out        Clock   Flops    Parity
======== ============== =============== ======= ======== ==========
0 to 6   ``scan_in[c]`` ``scan_out[c]`` ``clk`` 972      true
7 to 9   ``scan_in[c]`` ``scan_out[c]`` ``clk`` 971      inverting
======== ============== =============== ======= ======== ==========

Top chains, at the ports of ``dvu``:

========= =============== ================ ======== ============ ========== ===================================
Chains    Scan in         Scan out         Clock    Flops        Parity     Flops of
========= =============== ================ ======== ============ ========== ===================================
0         ``scan_in[k]``  ``scan_out[k]``  ``clk``  1,296        true       the top
1 to 4    ``scan_in[k]``  ``scan_out[k]``  ``clk``  1,295        inverting  the top
5         ``scan_in[5]``  ``scan_out[5]``  ``pclk`` 146          true       the top's APB slave and its reset
                                                                            synchronizer, all on ``pclk``
6 to 45   ``scan_in[k]``  ``scan_out[k]``  ``clk``  972 or 971   as in the  slice ``s = (k - 6) / 10``, its
                                                                 slice      chain ``(k - 6) mod 10``
========= =============== ================ ======== ============ ========== ===================================

For example, ``scan_in[33]`` enters slice 2's chain 7, which holds 971 flops,
so a bit shifted in at ``scan_in[33]`` leaves ``scan_out[33]`` inverted after
971 shifts. The top adds no flop to a slice's chain. In all, the top holds
6,622 scan flops and each slice 9,717, so 45,490 flops are on chains. A load
of the longest chain takes 1,296 shifts, 12.96 us at 10 ns.

The listing gives each chain's flops by instance name from ``scan_in`` to
``scan_out``. The top's chains 6 to 45 are given there as the slice chain
they pass through, whose order is listed once under ``dvu_slice``.

Shift and capture clocking
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every scan flop is clocked on the rising edge of its clock. In ``shift``
(``test_mode`` 1, ``scan_en`` 1) each chain moves one place at each rising
edge of its clock, so the tester pulses ``clk`` for the 45 chains on ``clk``
and ``pclk`` for chain 5. The scan ports are timed with a quarter of the 10 ns
period each way (2.5 ns), counted from the mean clock arrival at the
registers of the chain's own clock, so ``scan_in[5]`` and ``scan_out[5]``
are timed against ``pclk`` and the others against ``clk``. The hand-off SDC
of every mode gives them so. ``scan_in`` may therefore change up to 2.5 ns after a rising edge,
and ``scan_out`` is valid from 2.5 ns before the next one. In ``capture``
(``test_mode`` 1, ``scan_en`` 0) each pulse of a clock loads the functional D
of every flop on it. The tester pulses ``clk`` and ``pclk`` in different
capture cycles, never in the same one, because the paths between the two
clocks have no hold check. A launch on one clock is therefore captured on the
other at least one 10 ns cycle later.

Memory BIST
-----------

Each SRAM has its own controller, ``dvu_bist_march``, placed beside it. All
22 start together from one APB write, and each reports a done and a fail bit
that software reads over APB.

==== ============================ ====================================== ================== ========
Bit  Macro                        Instance                               Cell               Cycles
==== ============================ ====================================== ================== ========
0    group table                  ``u_group_table.u_macro``              fakeram7_256x32    5,125
1    tenant table                 ``u_tenant_table.u_macro``             fakeram_256x64     5,125
2+5s slice ``s`` watch bitmap     ``u_slice<s>/u_cfg.u_sram.u_macro``    fakeram_256x128    5,125
3+5s slice ``s`` pending banks    ``u_slice<s>/banks[b].u_bank.u_sram.`` fakeram7_128x64    2,565
+b   0 to 3 (``b``)               ``u_macro``
==== ============================ ====================================== ================== ========

Algorithm
~~~~~~~~~

The controller runs the six elements of March C- once with each of two data
backgrounds, one macro access a cycle:

===== =========== =========================
Step  Address     Operations at each word
===== =========== =========================
1     up          write 0
2     up          read 0, write 1
3     up          read 1, write 0
4     down        read 0, write 1
5     down        read 1, write 0
6     up          read 0
===== =========== =========================

"Up" runs from word 0 to the last word and "down" back to word 0. The first
pass writes 0 as all zeros and 1 as all ones. The second pass writes 0 as the
alternating word 0x5555... (bit 0 set) and 1 as its complement 0xAAAA..., the
same word at every address. A pass takes 10 accesses a word, so the two take
20 cycles a word plus 5 for the pipeline: 20 x 256 + 5 = 5,125 cycles for a
256-word macro and 2,565 for a pending bank. Read data leaves the macro one
cycle after its address, and the controller compares it with the expected
word in that cycle. A mismatch sets ``fail``, which stays set until the next
start. ``done`` rises with the last compare.

Test selects
~~~~~~~~~~~~

Each SRAM wrapper puts one select in front of each macro input,
``bist_sel ? bist_x : x``, for ``ce_in``, ``we_in``, ``addr_in`` and
``wd_in``. ``bist_sel`` is the controller's ``active`` flop, which follows its
running state one cycle later, registered with the macro pins so that it also
covers the last read. ``clk`` has no select, and ``rd_out`` goes both to the
logic and to the controller's compare. Synthesis seldom keeps a select as one
cell: it usually gates the functional leg with the inverse of ``active`` and
ORs in the BIST leg further on. The SRAM test-select check
(``make dft-sram-select``) traces every path to and from every macro pin of
the final netlists and counts the cells where a test control takes the path
away. Pins of one cell that carry one net, directly or through buffers that
layout added, toggle together. In run D1 each of the slice's 814 pins and the
top's 212 had exactly one.

Start, result and reset
~~~~~~~~~~~~~~~~~~~~~~~

A write with ``bist`` 1 and ``enable`` 0 starts BIST when ``CTRL.enable``
already reads 0 and the unit is idle. The top sends one start to its two
controllers and, through each slice's port register, to the slice. A slice
waits until its configuration port is idle and then starts its five
controllers together. The top waits for all 22 done bits, then clears both
tables, the watch and the pending bitmaps as after a reset, and
``CTRL.bist`` reads 0 once the clear has ended.

Software then reads the result:

============== ======= ============================================================
Register       Offset  Content
============== ======= ============================================================
``STATUS``     0x0008  bit 3 ``bist_busy``; bit 4 ``bist_pass``, all 22 done and none
                       failed
``BIST_DONE``  0x0030  bits 21:0, the done bit of each macro in the order above
``BIST_FAIL``  0x0034  bits 21:0, the fail bit of each macro in the same order
============== ======= ============================================================

A slice's five bits reach these registers through its port registers and one
more register stage at the top, so they lag the controllers by a few cycles.
``BIST_DONE`` and ``BIST_FAIL`` keep their values until the next BIST or
``rst_n``.

In reset each controller clears its state, its ``active`` flop and the macro
pins it drives, and its ``done`` and ``fail`` bits, so both registers read 0
after ``rst_n``. A start while a controller runs is ignored. The slice's BIST
clock gate runs the controllers only while BIST starts, runs or the slice is
in reset, so they draw no clock power in normal operation.

At speed
~~~~~~~~

At speed means two things here. The ``bist`` mode is timed at 952 ps by
sign-off in every corner at both levels, with no exception on any SRAM path
(runs S5 and S6), and the gate-level BIST run (``make dft-bist``) runs all
22 controllers at once on the final netlists of both levels with ``clk`` at
952 ps. The simulator runs the netlists without back-annotated delays, so
that run shows connection and function at the clock's cycle count, and the
timing comes from sign-off alone.

In run D2 the gate-level run took 5,420 cycles from the start write to the
first read of ``CTRL.bist`` as 0, within the 20,000-cycle limit. Every done
bit was set and no fail bit. A stuck bit planted in the group table's model,
then in slice 2's pending bank 3, gave ``BIST_FAIL`` 0x000001 and 0x010000,
exactly the planted macro each time.

What is not delivered
---------------------

No ATPG patterns and no fault coverage come with this release, because no
ATPG tool that handles a design of this size runs on the machine the block
was built on. Capture mode is timed by sign-off, but no capture is simulated.
At-speed transition test is not in this release. The BIST fault runs plant
their faults in the SRAM models, not in the macros' layouts.
