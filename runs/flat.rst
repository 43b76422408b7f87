Flat timing and target runs
===========================

Sign-off times each level on its own, with the slice as a block at the top.
These runs time the whole chip flat instead. The top's routed netlist is
linked with the slice's routed netlist under each of ``u_slice0`` to
``u_slice3``, the top's extracted SPEF is read for the top, and the slice's
SPEF is read once for each instance with ``read_spef -path``. The slice's flow
writes no SPEF, so the routed slice database is extracted here with the
flow's own rules (``rcx_patterns.rules``). ASAP7 has one set of rules, so the
same parasitics serve all three corners.

Each mode (func, shift, capture, bist) is timed at each corner (SS, TT, FF)
in a session of its own, with the top's SDC for that mode and propagated
clocks. The sessions run on one thread each, three at a time. The same load
gives the clock arrivals at every flop and SRAM clock pin of both levels, in
the functional mode at each corner. The floorplan, Vt and BIST targets are
read from the routed DEFs and a bench log.

========================= =====================================================
Target                    What it does
========================= =====================================================
``flat-timing``           extracts the slice if its database changed, then
                          twelve timing sessions and one verdict over them
``flat-clock``            insertion and skew of ``clk`` and ``pclk`` at three
                          corners
``flat-targets``          builds and runs the bench's BIST test in the scratch
                          folder, then utilization, channels, aspect, SLVT
                          share and BIST length
``flat-selftest``         every script on planted bad inputs
``flat``                  the first three, each to its end
========================= =====================================================

A figure that misses fails the target unless its key stands in the pending
list. A listed key prints ``pending``. A listed key that is met in every
session fails too, so that a stale row is seen. The keys are
``flat_timing``, ``clock_insertion_skew``, ``utilization``, ``channel_width``,
``aspect``, ``slvt_share`` and ``bist_cycles``.

F1: flat run on the layout of commit acc7ade
--------------------------------------------

Flat run F1 read the routed slice (slice run T3 as CI rebuilt it) and the
routed top (top run T9), both rebuilt from commit ``acc7ade``. The command
was::

    make -f Makefile -f flow/flat.mk -f tools/flat.mk FLAT_DIR=/var/cache/zdvu/h_flat \
        FLAT_MAKEFILES="Makefile flow/flat.mk tools/flat.mk" flat

The slice extraction wrote all 65,808 signal nets in 3 s. Each timing session
took about 25 s and 1.5 GB, and the twelve took 2 minutes on three threads.
Every driver with a load is annotated in every session. The 55 drivers that
have none drive no load (unused outputs of adders and the like). No register
is left without a clock in any mode. Two endpoints are unconstrained in func
and bist, the unused address bits ``apb_paddr[0]`` and ``apb_paddr[1]``.

Timing in ps, each figure the worst slack of its session, with TNS 0 and no
violating endpoint in any of them. "Crossing" is the worst path through a
slice's edge pins other than its clock, and "function" the same without the
scan and test pins.

======== ====== ======== ======= ========== ========= ============ ===========
Mode     Corner Setup    Hold    Crossing   Crossing  Function     Function
                                 setup      hold      setup        hold
======== ====== ======== ======= ========== ========= ============ ===========
func     SS     +10.3    +11.7   +78.6      +40.0     +180.9       +124.1
func     TT     +161.7   +10.1   +252.8     +22.5     +424.2       +78.4
func     FF     +224.1   +4.2    +356.5     +10.2     +545.8       +51.2
shift    SS     +6609.6  +9.4    +6687.5    +40.0     +6687.5      +124.1
shift    TT     +6859.9  +5.7    +6929.4    +22.5     +6929.4      +78.4
shift    FF     +6993.9  +1.7    +7052.6    +10.2     +7052.6      +51.2
capture  SS     +6609.6  +9.4    +6687.5    +40.0     +6687.5      +124.1
capture  TT     +6859.9  +5.7    +6929.4    +22.5     +6929.4      +78.4
capture  FF     +6993.9  +1.7    +7052.6    +10.2     +7052.6      +51.2
bist     SS     +10.3    +11.7   +78.6      +40.0     +180.9       +124.1
bist     TT     +161.7   +10.1   +252.8     +22.5     +424.2       +78.4
bist     FF     +224.1   +4.2    +356.5     +10.2     +545.8       +51.2
======== ====== ======== ======= ========== ========= ============ ===========

The worst setup path at SS lies inside a slice, from a bank's entry row
register to its SRAM's address pin, the same path in all four copies::

    ok      flat_timing  func SS setup: worst slack +10.3 ps, TNS 0.0 ps, 0 violating endpoints
    figure  func SS setup path 1: +10.3 ps from u_slice3/banks[3].u_bank.entry_row[3]$_DFFE_PP_/QN
            to u_slice3/banks[3].u_bank.u_sram.u_macro/addr_in[2]

The worst hold paths are top input ports. In func and bist it is
``snoop_addr[5]`` at FF (+4.2 ps), and in shift and capture it is ``rst_n`` into
the first reset synchronizer stage at FF (+1.7 ps), where the tester drives
the reset on ``clk``. Shift and capture give the same figures, because their
worst paths are the reset and port paths, which ``scan_en`` does not touch.

Clock arrivals are the midpoint of early and late at each sink, counted from
the ``clk`` and ``pclk`` ports with the input driver's delay (about 40 ps at
SS). Skew is the latest less the earliest sink of a clock over both levels.
The limits are 650 ps of insertion and 120 ps of skew.

====== ====== ======== ========== ============== ============================
Clock  Corner Sinks    Insertion  Skew           Latest sink
====== ====== ======== ========== ============== ============================
clk    SS     45,305   533.7      34.0           a slice's bank 1 SRAM
clk    TT     45,305   387.0      25.0           a slice's bank 1 SRAM
clk    FF     45,305   303.6      22.8           a slice's bank 1 SRAM
pclk   SS     145      108.2      2.8            an APB register
pclk   TT     145      83.2       2.9            an APB register
pclk   FF     145      69.2       3.3            an APB register
====== ====== ======== ========== ============== ============================

The clk sinks are 6,419 top flops, the two table SRAMs, and 9,716 flops and
five SRAMs in each slice. At SS the top's flops average 522.3 ps and each
slice's 506.9 to 507.8 ps, so the slices sit about 15 ps early.

The targets, read from the routed DEFs:

==================== ================================================= ==========
Target               F1                                                Limit
==================== ================================================= ==========
Utilization, slice   64.9% (8,988 um2 of cells and taps in 13,844 um2  60 to 68%
                     of free rows)
Utilization, top     63.6% (5,658 um2 in 8,892 um2)                    60 to 68%
Channels             11.88 um between each pair of slices, and every   12 um
                     slice abuts its two die edges
Die aspect           368.766 x 236.520 um, 1.56:1                      1.4 to 1.6
SLVT share           5,256 of 300,282 cells, 1.8% (slice 1.0%, top     32%
                     6.9%)
BIST                 5,431 cycles (bench run bist, RTL)                20,000
==================== ================================================= ==========

Before and after
----------------

=========================== ======================================= =========================
Item                        Before F1                               F1
=========================== ======================================= =========================
Flat timing                 not run                                 met in all 12 sessions,
                                                                    setup +10.3 ps at SS,
                                                                    hold +1.7 ps at FF
Flat insertion at SS        541.7 ps, the top's arrivals plus the   533.7 ps, to every sink
                            slice's own report (top run T9)
Flat skew at SS             34.1 ps, same method                    34.0 ps
Slice utilization           63.0% at placement                      64.9% routed
Top utilization             63.3% at placement                      63.6% routed
SLVT share                  slice 1.0% routed, top 5.0% synthesized 1.8% over the whole chip
=========================== ======================================= =========================

Two traps shaped the scripts. A driver inside a slice whose local net only
reaches the slice's output pin looks unloaded there, so a driver counts as
loaded when its local net holds any other pin or a port. And a target whose
session never ran must not pass on an empty log, so every target draws one
verdict over the logs and exit codes of all its sessions, and fails on a
missing closing line as on a miss. The bench for the BIST length is built in
the scratch folder, which leaves the project's own bench build alone.

The ``flat_timing`` and ``clock_insertion_skew`` rows of the pending list were
written before these scripts existed, and both are met in every session of
F1. The two targets therefore fail on stale rows until the rows are taken
out. Every other target passes. With a copy of the pending list that lacks
those two rows, all three targets passed on the same layout.

F2: flat run on the layout of commit fd6cab2
--------------------------------------------

Flat run F2 read both levels as ``make route`` rebuilds them from commit
``fd6cab2``, after the reset synchronizers gained their early stages and the
top's port buffers were kept, with the plain command ``make flat``. Every
session met again. The worst hold path is now inside a slice, a scan shift
between two flops of the same set FIFO, since the rebuilt top's port paths
gained margin.

============== ============ ============ ============ ============
Mode           Setup SS     Setup TT     Setup FF     Hold FF
============== ============ ============ ============ ============
func, bist     +10.3        +190.0       +230.9       +11.4
shift, capture +6494.2      +6808.5      +6970.1      +11.4
============== ============ ============ ============ ============

Hold was +25.0 ps at SS and +20.5 ps at TT in every mode.

====== ====== ======== ========== ======
Clock  Corner Sinks    Insertion  Skew
====== ====== ======== ========== ======
clk    SS     45,308   555.8      56.1
clk    TT     45,308   405.7      43.8
clk    FF     45,308   320.1      36.9
pclk   SS     146      128.1      7.9
pclk   TT     146      99.8       8.2
pclk   FF     146      84.5       9.2
====== ====== ======== ========== ======

The targets of F2: slice utilization 64.9%, top 63.5% (5,655 um2 in 8,905
um2), channels 11.88 um, die 368.820 x 236.520 um (1.56:1), SLVT 4,808 of
299,793 cells (1.6%), and BIST 5,431 cycles from the RTL bench. The gate-level
BIST of run D1 (Verification, Test-structure checks) took 5,420 cycles on the
same netlists. ``make flat-selftest`` passed on the layout before the last
port-buffer change, once its doctored SDC case expected 146 pclk registers
without a clock instead of 145.

Self-tests
----------

``make flat-selftest`` ran every script on planted inputs, and each failed
with its named line:

=============================== ===================================================
Case                            Line
=============================== ===================================================
SDC with 60 ps more setup       ``MISS    flat_timing  func SS setup: worst slack -``
uncertainty and no pclk         (-19.7 ps, TNS -2285.8 ps, 328 endpoints) and
                                ``registers without a clock: 145``
Slice SPEF without its first    ``drivers with loads have none`` (400 drivers)
100 nets
Missing slice SPEF              ``missing input tests/cases/flat/absent.spef``
Missing pending list            ``could not run: no pending list``
Missing slice database          ``ERROR   extraction could not run``
SDC with 150 ps of source       ``MISS    clock_insertion_skew  clk SS insertion``
latency on clk                  (683.7 ps)
Missing top netlist             ``missing input tests/cases/flat/absent.v``
Bad floorplan, slow BIST        a MISS line for utilization of both levels,
                                channels of 20 um, SLVT 60% and 25,000 BIST
                                cycles, and ``pending aspect`` for the listed
                                1.00:1 die
Missing BIST log                ``missing input tests/cases/flat/absent.log``
Listed BIST key that is met     ``ERROR   pending row bist_cycles is stale``
Verdict over canned logs        ``pending row flat_timing is stale`` and
                                ``bist-SS: no log or exit status``
=============================== ===================================================

F3: flat run on the layout of commit f128174
--------------------------------------------

F3 is the flat part of ``make check`` on the layout that whole runs S8 and
S9 judged: the RTL of DR-12 to DR-19, the outlines held at their RTL-freeze
size and the top's new grid. All 12 timing sessions and all three clock
sessions passed, and so did the targets.

::

    ok      flat_timing  func SS setup: worst slack +9.5 ps, TNS 0.0 ps, 0 violating endpoints
    ok      flat_timing  shift FF hold: worst slack +9.0 ps, TNS 0.0 ps, 0 violating endpoints
    ok      clock_insertion_skew  clk SS insertion 537.9 ps at u_slice1/banks[3].u_bank.u_sram.u_macro/clk, limit 650 ps (45366 sinks)
    ok      clock_insertion_skew  clk SS skew 34.0 ps, earliest 503.9 ps at u_slice3/banks[0].u_bank.entry_mask[121]$_DFF_P_/CLK, limit 120 ps
    ok      bist_cycles  BIST of all macros 5431 cycles, limit 20000 (build/flat/bist.log)

========================== ============ ============
Figure                     F2           F3
========================== ============ ============
Setup, worst (SS)          +10.3 ps     +9.5 ps
Hold, worst (FF)           +11.4 ps     +9.0 ps
Clock insertion at SS      555.8 ps     537.9 ps
Clock skew at SS           56.1 ps      34.0 ps
Slice utilization          64.9%        64.1%
Top utilization            63.5%        65.3%
========================== ============ ============

The utilizations are those of the floorplan check on the placed databases.
The top's rose with the frozen spine, as its floorplan script reports
(66.0% of the spine's rows after the expected placement growth).

F4: flat run on the top re-routed for the scan chain 5 budget
--------------------------------------------------------------

F4 is ``make check`` on the layout of the constraints that budget
``scan_in[5]`` and ``scan_out[5]`` against ``pclk`` (commit ``acf9bfc``,
whose layout commit ``4e82e39`` rebuilds exactly, with byte-equal routed
pictures). Only the top was re-routed. All 12 timing sessions, all three
clock sessions, the targets and every selftest passed:

::

    ok      flat_timing  func SS setup: worst slack +9.5 ps, TNS 0.0 ps, 0 violating endpoints
    ok      flat_timing  func FF hold: worst slack +9.0 ps, TNS 0.0 ps, 0 violating endpoints
    ok      clock_insertion_skew  clk SS insertion 534.8 ps at u_slice0/banks[3].u_bank.u_sram.u_macro/clk, limit 650 ps (45366 sinks)
    ok      clock_insertion_skew  clk SS skew 34.1 ps, earliest 500.7 ps at u_slice3/banks[0].u_bank.entry_mask[121]$_DFF_P_/CLK, limit 120 ps
    ok      clock_insertion_skew  pclk SS insertion 135.1 ps at u_apb.u_ack_sync.stage1$_DFF_P_/CLK, limit 650 ps (146 sinks)

========================== ============ ============
Figure                     F3           F4
========================== ============ ============
Setup, worst (SS)          +9.5 ps      +9.5 ps
Hold, worst (FF)           +9.0 ps      +9.0 ps
Clock insertion at SS      537.9 ps     534.8 ps
Clock skew at SS           34.0 ps      34.1 ps
Slice utilization          64.1%        64.1%
Top utilization            65.3%        65.4%
========================== ============ ============

The top's own route report read SS setup +49.3 ps and FF hold +11.7 ps
(against +50.7 and +7.6 ps before), and the BIST run took 5,420 cycles on the
final netlists as before.

F5 and F6: flat runs on the top of DR-20
----------------------------------------

F5 and F6 are ``make flat-timing`` on the layouts of runs T10 and T11
(``runs/top_route.rst``). F5 failed six sessions:

::

    MISS    flat_timing  shift SS hold: worst slack -61.8 ps, TNS -61.8 ps, 1 violating endpoints
    figure  shift SS hold path 1: -61.8 ps from rst_n to u_core_reset.stage1_n$_DFF_P_/D
    MISS    flat_timing  shift FF hold: worst slack -34.3 ps, TNS -34.3 ps, 1 violating endpoints
    ERROR   flat_timing shift TT could not run: hold TNS -41.820 ps from the endpoints differs from the timer's -41.824 ps

The capture sessions read the same. At TT the script stopped on a rounding
difference between its sum of the endpoints and the timer's TNS, which it
counts as an error rather than a pass. F6, with hold repair given the reset
ports' scan-mode budgets, met all 12 sessions:

::

    ok      flat_timing  func SS setup: worst slack +9.5 ps, TNS 0.0 ps, 0 violating endpoints
    ok      flat_timing  func FF hold: worst slack +8.3 ps, TNS 0.0 ps, 0 violating endpoints
    ok      flat_timing  shift SS hold: worst slack +22.1 ps, TNS 0.0 ps, 0 violating endpoints
    flat_timing: passed in all 12 sessions

The clock and target scripts were not run on T11.

F7 and F8: flat runs on T12 and T13
-----------------------------------

F7 and F8 are ``make flat-timing THREADS=4`` on the layouts of runs T12 and
T13, which keep a buffer on every port. Both met all 12 sessions. F8, on the
layout that ships:

::

    ok      flat_timing  func SS setup: worst slack +9.5 ps, TNS 0.0 ps, 0 violating endpoints
    ok      flat_timing  func SS hold: worst slack +25.0 ps, TNS 0.0 ps, 0 violating endpoints
    ok      flat_timing  func FF hold: worst slack +9.0 ps, TNS 0.0 ps, 0 violating endpoints
    ok      flat_timing  shift FF hold: worst slack +9.0 ps, TNS 0.0 ps, 0 violating endpoints
    flat_timing: passed in all 12 sessions

F7 read +9.5 ps of setup at SS and +8.5 ps of hold at FF. The worst setup path
is inside a slice in both (``entry_row`` to the bank SRAM's ``wd_in``), so
the top's changes leave it alone.

What was not checked
--------------------

The port budgets in the top's SDC count from the register nearest the mean
clock arrival, and flat that mean takes in the slices' registers, which sit
about 15 ps earlier than the top's. Port paths are therefore timed against an
earlier reference than in the top's own timing. The FF hold figures at
``snoop_addr`` and ``rst_n`` come from those paths and would read some ps
better against the top's own registers.

The top's SPEF was extracted with the slice as a block, so coupling between
top wires over a slice and the slice's own wires is in neither file. The
slice's clock-pin slew and the electrical limits are left to sign-off. Clock
arrivals were measured in the functional mode only, on the same tree that the
test modes use, and a clock gate's own clock pin is not counted as a sink. The BIST length comes from the RTL bench, not from a
gate-level run. The bench that F1 built came from the working tree, whose
testbench files held uncommitted changes to reset checking, and it gave the
same 5,431 cycles as the bench of commit ``acc7ade``.
