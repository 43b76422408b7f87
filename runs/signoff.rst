Whole sign-off runs
===================

Each level is judged by ``signoff run signoff/NAME.toml -j 8 --record``, with
every check in all four modes (func, shift, capture, bist) and at every
corner (SS, TT, FF). The slice is run first, because the top's levels check
reads the slice's report from ``build/signoff/dvu_slice``. Runs S1 (top) and
S2 (slice) were made on earlier layouts, and their findings are in the
records of those layouts.

S3: slice, commit 6d43b29
-------------------------

Whole slice run S3 judged the slice as ``make route`` rebuilds it from commit
``6d43b29`` (the routed layout of slice run T3 with the clock-slew ECO). The
slice is unchanged by the later commits, so S3 stands for the current slice.
It took 27 minutes.

::

    PASS  slack        72 of 72 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1223 s
    PASS  gatesim      24 of 24 items passed, 1280 s
    OPEN  mutants      1 of 2 items passed, 1581 s
    FAIL  clocks       20 of 21 items passed, 1619 s
            fail pending/*: nothing fails under the pending row dvu_slice:clocks: remove the row
    SIGNOFF FAIL dvu_slice (not signed off): 25 passed; failed: clocks; open: mutants

Every check passed but two. The clock check's only item was the stale pending
row for the clock-pin slew at TT, which the ECO stage had mended (57.3 ps
against 60 ps). The row was removed, so the same layout now reads OPEN on
mutants alone. The mutant check caught 25 of 30 in the draw over all modules
(26 needed) and 14 of 20 in control logic (14 needed).

================================ ======================= ===============
Figure                           S3                      Limit
================================ ======================= ===============
Setup, worst mode and corner     +21.0 ps (func, SS)     0
Hold, worst mode and corner      +6.1 ps (func, FF)      0
Clock-pin slew at TT             57.3 ps                 60 ps
Clock skew                       32.3 ps                 
Power (workload run)             30.0 mW                 
Static IR drop                   0.67% (4.7 mV)          1% (slice share)
DRC                              0 judged markers on 41  
                                 of 204 windows          
Router violations                0                       0
Coverage                         99.6% lines, 99.2%      90%
                                 branches
Mutants, all modules             25 of 30 (83%)          85%
Mutants, control logic           14 of 20 (70%)          70%
================================ ======================= ===============

The notes that sign-off prints say what each check left out. DRC ran on 41 of
the die's 204 windows, and 22,857 markers lie in nine rules that stock blocks
also break, which the check does not judge. LVS traces the GDS's metal and
vias to the cells' pins, since ASAP7 has no LVS deck, and the SRAMs are taken
as their LEF pins. Power and IR drop count the SRAMs only as far as their
Liberty states, and the activity comes from a run without cell delays.

S5: slice, commit 5da2b5a
-------------------------

Whole slice run S5 judged the same slice layout as S3 with the bench that
checks BIST done times and the 64-group range, on the frozen RTL. It took 30
minutes and is the first whole run of either level to pass.

::

    PASS  gatesim      24 of 24 items passed, 1555 s
    PASS  clocks       20 of 20 items passed, 1752 s
    PASS  mutants      2 of 2 items passed, 1776 s
    SIGNOFF PASS dvu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================ =================== ===================
Figure                       S3                  S5
============================ =================== ===================
Mutants, all modules         25 of 30            28 of 30
Mutants, control logic       14 of 20            16 of 20
Coverage, lines and branches 99.6%, 99.2%        99.6%, 99.2%
Bench runs, total time       15.5 s              22.5 s
Verdict                      FAIL (stale row)    PASS
============================ =================== ===================

Timing, power, IR drop, DRC and the other layout figures are those of S3,
since the layout did not change. The survivors of S5 (0 and 2 of the all
draw, 93, 95, 99 and 109 of the control draw) are discussed in the
verification plan (Mutants).

S4: top, commit fd6cab2
-----------------------

Whole top run S4 judged the top as ``make route`` rebuilds it from commit
``fd6cab2``, with the slice's views and GDS of run S3's layout. It took 47
minutes. A first try on the layout of commit ``f317801`` was stopped after 13
minutes, because its electrical check found ``scan_in[5]`` meeting a scan
flop's SI pin with no buffer. The clock-tree stage now buffers such inputs,
and S4 ran on the rebuilt layout.

::

    PASS  crossings    12 of 12 items passed, 376 s
    PASS  electrical   25 of 25 items passed, 1161 s
    PASS  slack        72 of 72 items passed, 1163 s
    OPEN  ir           0 of 2 items passed, 1309 s
            fail drop/VDD: 6.3669 % (at most 2), 44.6 mV at u_slice2 (287.604, 57.616)
            fail drop/VSS: 6.6049 % (at most 2), 46.2 mV at u_slice2 (287.604, 52.176)
    PASS  gatesim      24 of 24 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 2316 s
    OPEN  mutants      1 of 2 items passed, 2807 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN dvu (not signed off): 26 passed; open: mutants, ir, levels

================================ ======================= ===============
Figure                           S4                      Limit
================================ ======================= ===============
Setup, worst mode and corner     +71.3 ps (func, SS)     0
Hold, worst mode and corner      +10.3 ps (func, FF)     0
Clock-pin slew at TT             30.7 ps                 60 ps
Power (workload run)             133.4 mW                
Static IR drop                   6.37% VDD, 6.60% VSS    2% (top share)
DRC, router violations           0, 0                    0
Coverage                         99.7% lines, 99.1%      90%
                                 branches
Mutants, all modules             24 of 30 (80%)          85%
Mutants, control logic           17 of 20 (85%)          70%
Cells, both levels               266,906 (top 33,178)    about 280,000
================================ ======================= ===============

The crossings, structure and electrical rows that run S1 had left open all
pass now. The reset synchronizers give each port register a first stage of
its own, the bypass is a cell that case analysis cuts, and the APB request
and answer words are listed as qualified data.

IR drop was first judged with the top fed only at its ten die-edge pin shapes
(S1, 38.1% and 45.7%). S4 feeds each rail at its bumps, as points on the M9
straps under 16 um pads, and the drop fell to 6.4% and 6.6%. The worst node
is the supply node of each slice instance. The segment currents in
``ir/VDD.current.csv`` show where the check draws the slice's current: all
42.9 mA of slice 2 enter its ten M6 pin stripes at the slice's centre line
(x = 287.604 um), 1.4 to 3.5 mA a side on each stripe, from the top's M7
straps 6.8 um and 4.0 um away. A 0.288 um stripe of M6 has about 9 ohm over
6.8 um, so most of the 44.6 mV lies in those short runs of the slice's own
pins, and the rest in the M7 and M8 straps (up to 9.3 mA in one M8 segment).
In the slice the same current spreads over all 150 crossings of its pins, and
its own run read 0.67%. The top's own cells beside slice 2 read up to 2.7%. Widening the
straps, or feeding the slice from denser M7 and M8 straps, is the next
attempt and was not tried here. M9 carried no current, because every bump
sits on a crossing of the M8 and M9 straps of its rail.

The levels check found the slice's report older than the top RTL that the
slice's bench runs through, and failing, so it stays open until a new whole
slice run passes. The mutant draw left six survivors, none of which the bench
was changed for before this run.

S6: top, commit 732a972
-----------------------

Whole top run S6 judged the same top layout as S4 with the bench of run S5,
and read the slice's passing report of S5. It took 51 minutes.

::

    OPEN  ir           0 of 2 items passed, 1546 s
    PASS  gatesim      24 of 24 items passed, 1596 s
    PASS  drc          3 of 3 items passed, 2648 s
    OPEN  mutants      1 of 2 items passed, 3081 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row dvu:levels: remove the row
    SIGNOFF FAIL dvu (not signed off): 26 passed; failed: levels; open: mutants, ir

The levels check itself passed on the slice's S5 report. Its only failure is
the pending row that S5 had made stale, which was removed (commit ``92cf4a0``)
while S6 ran, after the run had read the list. Both remaining misses,
mutants and IR drop, are listed, but no run has read the top with the
current list yet. Every figure is that
of S4: setup +71.3 ps and hold +10.3 ps, 6.37% and 6.60% of IR drop, 99.7% of
lines and 99.1% of branches covered, and 24 of 30 and 17 of 20 mutants
caught, with the same survivors. The new bench checks moved no top survivor.
The bench runs took 21.9 s in all.

Run times and the main figures of the last run of each level are in ``runs/signoff.csv``
(written by ``--record``).

S7: slice, RTL of commit 57113ca
--------------------------------

Whole slice run S7 judged the slice rebuilt from synthesis on the RTL that
marks queues on watch and tenant-table writes and closes the ports from a
settled reset stage (DR-12 to DR-19), with the slice held at its RTL-freeze
outline of 162.432 x 112.32 um. It took 45 minutes.

::

    FAIL  electrical   21 of 25 items passed, 1184 s
            fail slew/func/SS: 18 pins over; worst u_cfg.u_bist.mem_wd[63]$_SDFF_PP0_/SE 0.4158 ns (at most 0.32)
    PASS  slack        72 of 72 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 2616 s
    PASS  mutants      2 of 2 items passed, 2674 s
    FAIL  record       13 of 15 items passed, 0 s
            fail synth_cells: 59695, recorded as 58476 (within 1.17e+03)
    SIGNOFF FAIL dvu_slice (not signed off): 27 passed; failed: electrical, record

The 18 pins are the scan enables of the watch BIST controller's write-data
flops, driven by one INVx1 that a setup rebuffer inserted during the clock
tree stage. Every repair in the flow ran with ``scan_en`` held at 0 by case
analysis, so the net was constant to the repair and its slew was never
looked at. The clock tree and global route stages now run ``repair_design``
again with ``scan_en`` free, before the hold repair that already freed it
(commit ``0cc6b87``). The record check compares
with ``runs/signoff.csv``, which the next passing run rewrites with
``--record``: the new RTL added 1,219 cells to the slice (59,695).

================================ =============== ===============
Figure                           S5              S7
================================ =============== ===============
Synthesized cells                58,476          59,695
Setup, worst over modes          +21.0 ps        +17.9 ps
Hold, worst over modes           +6.1 ps         +7.7 ps
IR drop                          0.67%           0.57%
Mutants, all and control         28/30, 16/20    28/30, 18/20
Clock-pin slew at TT             57.3 ps         57.0 ps
Power                            30.0 mW         30.4 mW
Electrical                       passed          18 SE pins over
================================ =============== ===============

S8: slice, commit 0cc6b87 with the bench of the new rules
---------------------------------------------------------

Whole slice run S8 judged the slice rebuilt with the slew repair on the scan
enable nets, on the same RTL as S7, with the bench that checks the new rules
(DR-12 to DR-19) and the sustained rates. It was run with ``--record``, so
the slice's rows of ``runs/signoff.csv`` now hold its figures. It took 43
minutes.

::

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed, 2288 s
    PASS  mutants      2 of 2 items passed, 2435 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dvu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ =============== ===============
Figure                           S7              S8
================================ =============== ===============
Electrical                       18 SE pins over passed
Setup, worst over modes          +17.9 ps        +18.8 ps
Hold, worst over modes           +7.7 ps         +7.7 ps
IR drop                          0.57%           0.57%
Mutants, all and control         28/30, 18/20    28/30, 18/20
Coverage, lines and branches     not recorded    99.7%, 98.1%
Clock-pin slew at TT             57.0 ps         56.7 ps
Power                            30.4 mW         30.4 mW
Die area (goal at most 18,300)   18,244 um2      18,244 um2
================================ =============== ===============

S9: top, commit f128174 with the new grid
-----------------------------------------

Whole top run S9 judged the top rebuilt on the RTL of DR-12 to DR-19, with the
grid sized from its current (dense M7 over the slices, 2 um M8 and M9 straps;
``runs/top_ir.rst``), every input that meets a slice pin buffered, and the
slice's passing report of S8. It was run with ``--record`` and took 39
minutes.

::

    PASS  crossings    12 of 12 items passed, 390 s
    PASS  electrical   25 of 25 items passed, 906 s
    PASS  ir           2 of 2 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1909 s
    OPEN  mutants      1 of 2 items passed, 2316 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN dvu (not signed off): 28 passed; open: mutants

Only the mutants stay open. The static IR drop, open since S1, passes at
1.24% (8.7 mV) against the top's 2.0%, and the die stays at its frozen
87,233 um2 against the goal of 87,500. A probe of crossings, electrical and
structure on the layout before this one failed on two items, both fixed
before S9: the pclk chain now ends at another APB register (the entry names
any APB flop), and ``scan_in[35]`` met slice 2's pin with no buffer, which
sign-off reads through to the slice's first scan flop.

================================ =============== ===============
Figure                           S6              S9
================================ =============== ===============
Setup, worst over modes          +71.3 ps        +62.4 ps
Hold, worst over modes           +10.3 ps        +9.5 ps
IR drop, worst rail              6.60%           1.24%
Mutants, all and control         24/30, 17/20    24/30, 17/20
Coverage, lines and branches     99.7%, 99.1%    99.4%, 98.3%
Power                            133.4 mW        136.8 mW
Cells, both levels               266,906         272,254
Die area (goal at most 87,500)   87,233 um2      87,233 um2
================================ =============== ===============

The mutant draw moved with the RTL. The survivors are 0 (an order the
interface leaves free), 21 and 24 (clock power only), and 2, 3 and 26, which
cost engine or set-buffer time that the interface does not bound
(Verification, Mutants).

S8 and S9 ran the bench of commit ``2e8d11f``. The bench that followed adds
the slice-rate check of the alone run and builds at ``-O1``. It was judged
on its own by the function checks of both levels (``--only
lock,design,bench,coverage,mutants``, runs M8 and M9 below) on the final
commit, not by another whole run.

M8 and M9: function checks of the final bench
---------------------------------------------

M8 (slice) and M9 (top) ran ``signoff run CONFIG --only
lock,design,bench,coverage,mutants`` on the working tree of commit
``c344f44``, whose bench adds the slice-rate check to the bench of S8 and S9,
each with its own out folder. The layout is that of S8 and S9.

::

    M8  PASS  bench        15 of 15 items passed, 891 s
    M8  PASS  coverage     3 of 3 items passed, 910 s
    M8  PASS  mutants      2 of 2 items passed, 1233 s
    M9  PASS  bench        16 of 16 items passed, 342 s
    M9  PASS  coverage     3 of 3 items passed, 380 s
    M9  OPEN  mutants      1 of 2 items passed, 1650 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The slice keeps 28 of 30 and the top 24 of 30 with the same survivors as in
S9, so the added check changed no verdict.

S10 to S13: make signoff and the release runs on commit f2cf66c
----------------------------------------------------------------

``make signoff THREADS=8`` ran from a fresh clone of commit ``f2cf66c``
with an empty build folder. It rebuilt both levels from synthesis to GDS
(about four minutes), ran whole slice run S10 and then whole top run S11
(``-j 8``), and then the project's scripts on the same layout. Its summary:

::

    PASS  layout             make route, see build/signoff_steps/layout.log
    PASS  signoff-slice      SIGNOFF PASS dvu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  signoff-top        SIGNOFF OPEN dvu (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    PASS  flat-timing        flat_timing: passed in all 12 sessions
    PASS  flat-clock         flat_clock: passed in all 3 sessions
    PASS  flat-targets       flat_targets: passed in all 1 sessions
    PASS  check-floorplan    check_floorplan dvu_slice: passed
    PASS  dft-scan           dft_scan: pass
    PASS  dft-reset          dft_reset: pass
    PASS  dft-sram-select    dft_sram_select: pass
    PASS  dft-bist           dft_bist: pass
    PASS  test-listing-check test listing: doc/test_listing.txt matches the final netlists

The rebuilt layout is the one that S8 and S9 judged: the routed pictures
came out byte for byte equal to the committed ones, and every figure of S10
and S11 equals that of S8 and S9 (setup +18.8 and +62.4 ps, hold +7.7 and
+9.5 ps, power 30.4 and 136.8 mW, 59,695 and 33,661 cells). The flat
scripts gave F3's figures again (setup +9.5 ps at SS, hold +9.0 ps at FF,
insertion 537.9 ps and skew 34.0 ps at SS), and the BIST run 5,420 cycles
with its planted fault found. The top is open on mutants alone, as in S9
(24 of 30, control 17 of 20, the same six survivors).

``signoff run CONFIG --release`` then ran on each level from the same build
(S12 for the slice with ``-j 5``, S13 for the top with ``-j 6``, each with
its own out folder):

::

    S12  SIGNOFF PASS dvu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    S13  SIGNOFF FAIL dvu (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the locked limits (lock passed). Under the release bars
the top's open mutant row fails instead of standing open, so S13 is SIGNOFF
FAIL on the same figures as S11. The bench of these runs is that of
``f2cf66c``, which is the bench of M8 and M9.

M10 and M11: function checks of the bench with the later review cases
---------------------------------------------------------------------

Commit ``03fc176`` added the directed cases of DR-15, DR-16 and DR-18 to
the cases, resync and apb runs. CI's ``make ci`` ran from a clean clone of
that commit in 45 minutes, and its function checks are M10 (slice) and M11
(top), three cores each:

::

    M10  PASS  bench        15 of 15 items passed, 1033 s
    M10  PASS  coverage     3 of 3 items passed, 1054 s
    M10  PASS  mutants      2 of 2 items passed, 1411 s
    M11  PASS  bench        16 of 16 items passed, 718 s
    M11  PASS  coverage     3 of 3 items passed, 745 s
    M11  OPEN  mutants      1 of 2 items passed, 2697 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

======================= ============== ==============
Figure                  S10, S11       M10, M11
======================= ============== ==============
slice lines, branches   99.7%, 98.1%   99.7%, 98.5%
top lines, branches     99.4%, 98.3%   99.7%, 98.8%
slice mutants, control  28/30, 18/20   28/30, 18/20
top mutants, control    24/30, 17/20   24/30, 17/20
======================= ============== ==============

The new cases reach more branches but catch none of the top's six
survivors, which stay the same.

MP1, the stopped release attempts and S14 on commit 4e82e39
-----------------------------------------------------------

MP1 is ``signoff run signoff/dvu.toml --only lock,design,bench,mutants
-j 14`` on commit ``8ef04b5``, the bench with the interface's burst, drain,
one-slice and APB checks. Its mutant check caught 26 of 30 of the all draw
and 17 of 20 of the control draw (survivors 0, 21, 24 and 26, and 91, 92 and
103) in 1,399 s. Its one failed item was the pending row for mutants, under
which nothing failed any more:

::

    FAIL  mutants      2 of 3 items passed, 1399 s
            fail pending/*: nothing fails under the pending row dvu:mutants: remove the row

The row was removed (commit ``6f6cb3b``). ``make signoff`` then started
from a clean clone of ``6f6cb3b``, with the release runs of both levels
beside it on three cores each. The top's release run failed the crossings
check, because the entry that listed the pclk chain's APB flops as a
crossing into ``scan_out`` matched nothing once ``scan_out[5]`` was budgeted
against ``pclk``:

::

    FAIL  crossings    11 of 12 items passed, 794 s
            fail other/u_apb.*: u_apb.*, scan_out*: matches no crossing that an earlier entry has not taken

Commit ``4e82e39`` drops the entry, and the three runs started again from a
clean clone of it. The layout step passed in about seven minutes and gave
routed pictures byte-equal to those of F4. With three runs side by side on
14 cores, the slice's whole run had passed 24 of its checks (every check but
mutants, gatesim and IR, which were still running) after about 50 minutes, and
none of the release runs had begun its mutant check. The three runs could
not end within the session, so they were stopped, and only the top's
release run was started again, alone on 14 cores, as S14:

::

    PASS  mutants      2 of 2 items passed, 2490 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dvu_slice: no run of its own has judged this GDS
    FAIL  record       13 of 16 items passed, 0 s
            fail power_mw: 14.62, recorded as 136.81 (within 2.74)
    SIGNOFF FAIL dvu (not signed off): 28 passed; failed: levels, record

S14 passed every other check, mutants (26 of 30, survivors 0, 21, 24 and 26)
and crossings included, with setup +49.3 ps and hold +12.1 ps. Levels fails
because the slice's own runs on that build were stopped, and record because
the figures moved from those recorded for S9: the power of the workload run,
which now ends with long drains, fell to 14.62 mW, which was not looked into,
and the new one-slice figure is not recorded yet. Neither is waived.

S15 and S16: the moved figures of S14, looked into and recorded
---------------------------------------------------------------

The power of S14 did not come from the workload run. The top's power is its
own cells' power plus, for each instance of the slice, the power of the
slice's own whole run on the same build ('signoff help layout', power).
In S14 no slice run had ended on that build, so the figure held the top's
own cells alone: 14.62 mW against 136.81 - 4 x 30.44 = 15.05 mW recorded
for the top's own cells in S9, which is within 3% on a re-routed top. The
figure returns once the slice's whole run precedes the top's, as in
``make signoff``, and is not recorded again.

The other two moved figures are recorded again, from a clean clone of
commit ``100e980`` whose layout step rebuilt pictures byte-equal to the
committed ones:

::

    S15  signoff run signoff/dvu_slice.toml --only bench --record -j 7
         PASS  bench        15 of 15 items passed, 591 s
         figures: bench_grants_per_kcycle=999 bench_slice_alone_grants_per_kcycle=400
    S16  signoff run signoff/dvu.toml --only bench,exceptions --record -j 7
         PASS  bench        16 of 16 items passed, 581 s
         PASS  exceptions   3 of 3 items passed, 1364 s
         figures: bench_grants_per_kcycle=999 bench_slice_alone_grants_per_kcycle=400 exceptions=10 excepted_endpoints=700 max_delays_ns=10.952

The excepted endpoints fell from 716 to 700 because ``scan_in[5]`` and
``scan_out[5]`` are now budgeted against ``pclk`` and no longer pass through
the crossing entry that 4e82e39 removed. The new one-slice figure (400 per
1,000 cycles) is recorded for both levels, since the slice's bench runs
the same bench through the level above. ``runs/signoff.csv`` holds the
figures as ``--record`` wrote them, and ``signoff/pending`` is empty. S16's
record check failed only on the pending row that it made redundant.

S17 to S20 and H4: make signoff and the release runs on commit e2457c5
------------------------------------------------------------------------

The clone of S15 and S16 was brought to commit ``e2457c5`` (the recorded
figures and the empty pending list), with a clean working tree, and
``make signoff THREADS=8 SIGNOFF_ARGS="-j 14"`` ran there alone. Its layout
step found every stage of both levels up to date (their inputs' content is
that of ``100e980``, whose layout the clone had rebuilt from an empty build
folder, with pictures byte-equal to the committed ones). It then ran whole
slice run S17 (28 minutes), whole top run S18 (40 minutes) and the project's
scripts, 88 minutes in all:

::

    PASS  layout             make route, see build/signoff_steps/layout.log
    PASS  signoff-slice      SIGNOFF PASS dvu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  signoff-top        SIGNOFF PASS dvu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  flat-timing        flat_timing: passed in all 12 sessions
    PASS  flat-clock         flat_clock: passed in all 3 sessions
    PASS  flat-targets       flat_targets: passed in all 1 sessions
    PASS  check-floorplan    check_floorplan dvu_slice: passed
    PASS  dft-scan           dft_scan: pass
    PASS  dft-reset          dft_reset: pass
    PASS  dft-sram-select    dft_sram_select: pass
    PASS  dft-bist           dft_bist: pass
    PASS  test-listing-check test listing: doc/test_listing.txt matches the final netlists

Both levels signed off in their whole runs, on the bench that ships (the
cases of ``03fc176`` and the interface checks of ``8ef04b5``):

======================= ===================== =====================
Figure                  S17, slice            S18, top
======================= ===================== =====================
setup, hold (worst)     +18.8 ps, +7.7 ps     +49.3 ps, +12.1 ps
mutants, control        28/30, 18/20          26/30, 17/20
survivors (all draw)    0, 3                  0, 21, 24, 26
lines, branches         99.7%, 98.5%          99.7%, 98.8%
power                   30.34 mW              135.98 mW (4 x 30.34 for the slices)
IR drop                 0.57%                 1.24%
clock-pin slew at TT    56.7 ps               32.7 ps
synthesized cells       59,695                33,661
record                  16 of 16 items        17 of 17 items
======================= ===================== =====================

The slice's bench check noted that its twelve runs took 42 s in all on the
loaded machine, over the 40 s that the design file gives; the top's took
under that. The flat scripts gave F4's figures again (setup +9.5 ps at SS,
hold +9.0 ps at FF, insertion 534.8 ps and skew 34.1 ps at SS), the
floorplan targets passed with routed utilizations of 66.0% (slice) and
65.8% (top), all 46 chains shifted clean in 1,496 shifts, and the BIST run
took 5,420 cycles with its planted fault found.

``signoff run CONFIG --release -j 14`` then ran on each level in the same
clone and build, one after the other, each with its own out folder
(``build/signoff/rel_slice``, ``build/signoff/rel_top``):

::

    S19  SIGNOFF PASS dvu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    S20  SIGNOFF PASS dvu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the locked limits (lock passed) and gave the figures of S17
and S18 again, record included (16 of 16 and 17 of 17 items). S19 took 38
minutes, its mutant check 2,118 s with survivors 0 and 3; S20 took 42
minutes, its mutant check 2,514 s with survivors 0, 21, 24 and 26. S19's
bench check noted 44 s for the twelve runs. The working tree stayed clean
through all the runs, and ``make handoff`` then ran in the same clone (H4,
``handoff.rst``).

S21 to S23: the top of DR-20, and a buffer on rst_n
---------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 10"`` ran in a clean clone of
commit ``2cb85d1`` (the round robin of DR-20 and the top layout of T11). Its
layout step found every stage up to date. The slice signed off (S21), but the
top did not (S22):

::

    PASS  signoff-slice      SIGNOFF PASS dvu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  signoff-top        SIGNOFF FAIL dvu (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  electrical   24 of 25 items passed, 1764 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 5879.6, recorded as 5748.4 (within 115)
            fail setup_slack_ns: 0.020595, recorded as 0.062372 (within 0.019)
            fail wire_length_um: 4.8628e+05, recorded as 3.9879e+05 (within 7.98e+03)

The port buffer miss is mended in the layout (T12 and T13,
``runs/top_route.rst``). The moved figures are those of the re-routed top:
the stale marks of DR-20 lengthen the wires (``runs/top_route.rst``) and
take setup margin. Every other check of S22 passed, mutants among them
(survivors 0, 21, 30 and 31 of the all draw, as in M14). Of the project's
scripts after the two levels, all passed on T11 but the test listing, whose
committed file still described release 1.1's netlists:

::

    FAIL  test-listing-check exit 2, test listing: doc/test_listing.txt differs from the final netlists, run make test-listing

``make test-listing`` on T13 rewrote it (46 chains, the longest now 1,308
flops, against 1,296, since the stale marks joined a top chain).

S23 is ``signoff run signoff/dvu.toml --only
size,placement,routing,electrical,slack,power --record -j 10`` on T13, in a
clean clone of commit ``f8552ac``:

::

    PASS  size         2 of 2 items passed, 39 s
    PASS  electrical   25 of 25 items passed, 337 s
    PASS  slack        72 of 72 items passed, 338 s
    PASS  routing      6 of 6 items passed, 471 s
    figures: synth_cells=33537 die_area_um2=87233 core_area_um2=87233 cell_area_um2=5880.1 wire_length_um=4.8486e+05 power_mw=15.003 period_ns=0.952 setup_slack_ns=0.027383 hold_slack_ns=0.012527

As in S14, no slice run had ended on that build, so the power held the
top's own cells alone (15.00 mW, against 15.05 mW for them in S9). That row
of ``runs/signoff.csv`` was put back to its recorded 136.805 mW, which S22
read again within 2% (136.37 mW). The other rows are as ``--record`` wrote
them.

S24 to S27 and H5: make signoff and the release runs on commit aee154f
------------------------------------------------------------------------

The clone of S23 was brought to commit ``aee154f`` (T13, the bench of B12,
the figures recorded in S23), with a clean working tree. Its layout step
found every stage of both levels up to date. ``make signoff THREADS=8
SIGNOFF_ARGS="-j 9"`` ran there, and beside it the slice's release run
(``-j 6``) from the start and the top's release run (``-j 7``) once the
whole slice run had ended, each with its own out folder
(``build/signoff/rel_slice``, ``build/signoff/rel_top``). ``make signoff``
took 2 hours 20 minutes on the shared machine:

::

    PASS  layout             make route, see build/signoff_steps/layout.log
    PASS  signoff-slice      SIGNOFF PASS dvu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  signoff-top        SIGNOFF PASS dvu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  flat-timing        flat_timing: passed in all 12 sessions
    PASS  flat-clock         flat_clock: passed in all 3 sessions
    PASS  flat-targets       flat_targets: passed in all 1 sessions
    PASS  check-floorplan    check_floorplan dvu_slice: passed
    PASS  dft-scan           dft_scan: pass
    PASS  dft-reset          dft_reset: pass
    PASS  dft-sram-select    dft_sram_select: pass
    PASS  dft-bist           dft_bist: pass
    PASS  test-listing-check test listing: doc/test_listing.txt matches the final netlists

======================= ===================== =====================
Figure                  S24, slice            S25, top
======================= ===================== =====================
setup, hold (worst)     +18.8 ps, +7.7 ps     +27.4 ps, +12.5 ps
mutants, control        28/30, 18/20          27/30, 17/20
survivors (all draw)    0, 3                  0, 21, 30
lines, branches         99.7%, 98.5%          99.7%, 98.8%
power                   30.34 mW              136.37 mW (4 x 30.34 for the slices)
IR drop                 0.57%                 1.24%
clock-pin slew at TT    56.7 ps               28.3 ps
synthesized cells       59,695                33,537
record                  16 of 16 items        17 of 17 items
======================= ===================== =====================

The top's mutant check drew the same 30 as M14, and 31 is now caught,
while one more was proved equivalent and one set aside. Its worst setup path
is now the ``grant_ready`` port budget into the grant register. The bench
checks noted 43 s (S24) and 42 s (S25) for the twelve runs on the loaded
machine, over the 40 s that the design file gives. The flat scripts gave
F8's timing again (setup +9.5 ps at SS, hold +9.0 ps at FF), clock insertion
567.3 ps and skew 62.4 ps at SS, routed utilizations of 66.0% (slice) and
67.0% (top), 46 chains (the longest 1,308 flops) that shifted clean in 1,508
shifts, and a BIST run of 5,420 cycles with its planted fault found.

The release runs:

::

    S26  SIGNOFF PASS dvu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    S27  SIGNOFF PASS dvu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the locked limits (lock passed) and gave the figures of S24
and S25 again, record included (16 of 16 and 17 of 17 items), with the same
survivors. S27 took 82 minutes beside the whole runs, its mutant check
4,920 s. S26's bench check noted 45 s. The working tree stayed clean
through all the runs, and ``make handoff`` then ran in the same clone (H5,
``handoff.rst``).

S28 and S29: whole runs on the layout of release 1.3
----------------------------------------------------

``make route THREADS=8`` built both levels from an empty build folder on the
RTL of commit ``8d4b55c`` (the scan engines' followers and the mends of
release 1.3) with the flow of commit ``c649c06`` (the grant port's output
stage at its pins, and the top's route margin of 40 ps), and ``make
test-listing`` then gave the listing that commit ``b96de47`` holds. On
``b96de47`` ``make signoff THREADS=8 SIGNOFF_ARGS="-j 9 --record"`` found the
layout up to date and ran the slice's whole run (S28). To save time, the top's whole run (S29, ``signoff run
signoff/dvu.toml -j 6 --record --out build/signoff/dvu_s29``) was started
beside S28 on the same tree, ``make signoff`` was stopped once S28 had
ended, and the project's scripts ran by their own targets (``make
flat-timing flat-clock flat-targets check-floorplan dft-scan dft-reset
dft-sram-select dft-bist test-listing-check``). S28 wrote its figures to
``runs/signoff.csv`` (``--record``), so its record check reads N/A; S29
ended before it could write the top's.

::

    S28  SIGNOFF PASS dvu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    S29  stopped before its verdict

======================= ===================== =====================
Figure                  S28, slice            S29, top
======================= ===================== =====================
setup, hold (worst)     +31.6 ps, +6.1 ps     +19.0 ps, +10.7 ps
mutants, control        28/30, 18/20          not finished
survivors (all draw)    0, 3, 94, 108         not finished
lines, branches         100%, 99.0%           not finished
power                   53.62 mW              passed, figure not kept
IR drop                 0.53% (3.7 mV)        not finished
clock-pin slew at TT    57.3 ps               passed (electrical)
synthesized cells       63,438                34,052 (run S6)
utilization (sign-off)  70.5% of the core     67.3% of free rows
======================= ===================== =====================

The slice's new survivors are 94 (``u_cfg.banks_done`` stuck at 1) and 108
(the follower's adoption of its holder's cursor bit, ``leader_writes``
inverted as the condition of ``cursor_bit``). Mutant 108 makes an engine
start its bit search at a stale bit in the cursor's word; the order case
allows a queue up to three grants in one and a half sweeps, and that slack
hides it. Neither has a test yet.

The scripts: flat timing passed in all 12 sessions (setup +14.4 ps at SS,
hold +8.3 ps at FF), the flat clock in all 3 (insertion 551.3 ps and skew
44.7 ps at SS), the floorplan check at both levels (placed utilization
67.2% in the slice and 66.7% in the top), the scan shift (10 slice chains
in 1,180 shifts, 46 top chains in 1,512, the longest 1,312 flops), reset
from X, the SRAM test selects, the gate-level BIST (5,431 cycles, its planted
fault found) and the test listing. The flat targets first failed on the
slice's routed utilization, 69.6% of free rows against the band of 60 to
68%; with that row in ``signoff/pending`` they read open, every other target
met.

S29 had passed lock, design, placement, size, structure, equiv, grid, lvs,
crossings, rtl, routing, parasitics, electrical, slack, corners and power
when it was stopped (about 90 minutes in, with ``-j 6`` beside
S28 and the scripts); its bench, coverage, DRC, IR drop, gate-level and
mutant checks had not ended. Its worst setup, +19.0 ps at SS, is
``grant_ready`` into the grant port's output stage, and its worst hold,
+10.7 ps at FF, the slice's ``scan_in[5]``. S29's figures did not reach
``runs/signoff.csv``, which holds the top's figures of release 1.2.

S30 to S33: the mutant of the visit slots and the bank bar vias
---------------------------------------------------------------

CI's function check of commit ``c14d3e0`` failed the top's mutant bar: 25 of
30 caught, with mutant 1 of the draw (visit slot 10 keeps its copy of slice
2's pending bit when its own tenant's result clears the pair) passing every
run. The visit slots case (``doc/verification.rst``, Visit slots) catches it
since bench run B15. It first stood as a thirteenth bench run (commit
``55969ad``), which sign-off's design check refuses (``bench/runs: 13 runs
(at most 12)``), and is now the first case of the cases run (commit
``0c9ad90``).

On a clean clone of ``0c9ad90``, with the layout of commit ``b96de47``
unchanged (every stage up to date), ``make signoff THREADS=8
SIGNOFF_ARGS="-j 14 --record"`` ran the slice's whole run S30 (SIGNOFF
PASS, 28 passed, the figures of S28 again) and then the top's, S31. S31's
DRC check failed on rule M4.W.3 in the slices:

::

    FAIL  drc          3 of 4 items passed, 2271 s
            fail rule/M4.W.3: 1652 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (31.25, 221.06) in dvu, (31.46, 221.06) in dvu, (33.46, 221.06) in dvu and 1649 more; stock blocks have none
            note: the deck ran on 178 of the die's 888 windows; --seed draws others

Every marker is the M4 plate of a via from a bank macro's M4 supply bar up
to the 216 nm M5 straps of the slice grid of release 1.3: the kit's wide
power via rule makes the plate the bar's full 96 nm, four times M4's
minimum width. The slice's own runs (S28, S30) check 41 of its 204 windows
and drew none of these vias; the top's draw of 178 windows over the four
copies found them. S31 was stopped during its mutant check. Commit
``fc70130`` replaces the 1,680 vias after the grid is built with vias of
one row of the same cuts on a 72 nm plate inside the bar, and ``make route
THREADS=8`` rebuilt the slice from its floorplan and the top after it
(pictures in commit ``064d58f``; the test listing is unchanged).

M16 is ``signoff run signoff/dvu.toml --only
lock,design,bench,coverage,mutants -j 6`` on ``fc70130``'s tree beside the
layout step: the top's mutants 26 of 30 (survivors 0, 21, 24 and 30) and
17 of 20 (91, 92 and 104), every bench run passing.

On a clean clone of ``064d58f`` ``make signoff THREADS=8 SIGNOFF_ARGS="-j 9
--record"`` found the layout up to date and ran S32 and S33:

::

    PASS  layout             make route, see build/signoff_steps/layout.log
    PASS  signoff-slice      SIGNOFF PASS dvu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  signoff-top        SIGNOFF PASS dvu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` was stopped once S33 had ended, and the project's scripts
ran by their own targets in the same clone (``make flat-timing flat-clock
flat-targets check-floorplan dft-scan dft-reset dft-sram-select dft-bist
test-listing-check THREADS=4``, run F9), part of it beside S33. Both whole
runs wrote their figures to ``runs/signoff.csv`` (``--record``), so their
record checks read N/A.

======================= ===================== =====================
Figure                  S32, slice            S33, top
======================= ===================== =====================
setup, hold (worst)     +18.4 ps, +6.7 ps     +84.8 ps, +3.9 ps
mutants, control        28/30, 18/20          26/30, 17/20
survivors (all draw)    0, 3                  0, 21, 24, 30
lines, branches         100%, 99.0%           100%, 99.2%
power                   53.60 mW              237.57 mW (4 x 53.60 for the slices)
IR drop                 0.43% (3.0 mV)        1.67% (11.7 mV)
clock-pin slew at TT    59.0 ps               32.0 ps
DRC windows             41 of 204             178 of 888, no marker outside the stock rules
synthesized cells       63,438                34,052
utilization (sign-off)  70.1% of the core     91.7% of the core
run time, -j 9          56 minutes            72 minutes
======================= ===================== =====================

S32's control survivors are 94 and 108, as in S28. The flow's own clock
report of the rebuilt top puts the slice pins at 280.8 to 302.6 ps at SS,
over the top's share of 300 ps by 2.6 ps, with a spread of 21.8 ps against
2.1 ps on the layout of ``b96de47``; the top's sinks stay 15.6 ps from the
slices' mean (budget 40 ps).

F9: flat timing passed in all 12 sessions (setup +12.8 ps at SS, hold +10.3
ps at FF), the flat clock in all 3 (insertion 581.2 ps and skew 75.5 ps at
SS, against 650 and 120 ps), the floorplan check at both
levels (placed utilization 66.9% in the slice and 67.0% in the top), the
scan shift (10 slice chains in 1,180 shifts, 46 top chains in 1,512, the
longest 1,312 flops), reset from X, the SRAM test selects, the gate-level
BIST (5,431 cycles, and its planted fault found) and the test listing all
passed. The flat targets read open on the slice's routed utilization, 69.1%
of free rows against the band of 60 to 68% (``signoff/pending``); every other
target met (the top routed at 67.3%).

S34 and S35: release 1.4
------------------------

Release 1.4 changes the scan engines' search (commit ``a9076bb``), adds the
empty words case to the bench (``a06ed19``), and lays out both levels
again. A first layout synthesized the slice at the highest effort
(``6c413a4``). Its slice routed at 66.8% of free rows, but the SRAM select
check found two address pins (``addr_in[6]`` of bank 1 and of the
configuration macro) behind two test-select cells, an AO21 and an OA331
that both select on the BIST controller's ``active`` flop::

    sram select: FAIL 2 pins have a path with more than one test-select cell (report build/dft/select/dvu_slice.txt)

The default effort's netlist has one select cell on every path, before and
after layout, and the slice stays at it (``4d636a6``). That layout routed
the slice at 67.1% and the top at 68.3% of free rows, over the band, with
the tree stage's repair taken back (T18, ``runs/top_route.rst``). From
``5525859`` the tree stage's repair aims at no margin, and the top routes at
67.1% (T19). Function run M17 (``signoff run signoff/dvu_slice.toml --only
lock,design,bench,coverage,mutants -j 3`` on ``a9076bb``, before the empty
words case) drew the slice's new mutants: 28 of 30 (survivors 3 and 29) and 18 of 20
(survivors 94 and 98).

On a clean clone of ``afeeedd``, with the layout up to date from ``make
route``, ``make signoff THREADS=8 SIGNOFF_ARGS="-j 14 --record"`` ran
S34 and S35:

::

    PASS  layout             make route, see build/signoff_steps/layout.log
    PASS  signoff-slice      SIGNOFF PASS dvu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  signoff-top        SIGNOFF PASS dvu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  flat-timing        flat_timing: passed in all 12 sessions
    PASS  flat-clock         flat_clock: passed in all 3 sessions
    PASS  flat-targets       flat_targets: passed in all 1 sessions

The project's scripts ran by their own targets in the same clone beside
S34 (run F10, ``make flat-timing flat-clock check-floorplan dft-scan
dft-reset dft-sram-select dft-bist test-listing-check flat-targets
THREADS=3``), then ``make equivalence`` and ``make early``. ``make
signoff`` was stopped once its flat steps had passed, since the rest of its
steps had passed by their own targets on the same layout. Both whole runs
wrote their figures to ``runs/signoff.csv`` (``--record``).

The empty words case caught none of the slice's survivors. The top's draw
changed with the slice's RTL: top 3 (engine 3 of slice 3 leaves group 71
out of a range that ends in groups 71 to 79) is new and has no test, top
24 is set aside and top 28 proved equivalent by sign-off.

======================= ===================== =====================
Figure                  S34, slice            S35, top
======================= ===================== =====================
setup, hold (worst)     +33.3 ps, +3.9 ps     +28.9 ps, +10.7 ps
mutants, control        28/30, 18/20          26/30, 17/20
survivors (all draw)    3, 29                 0, 3, 21, 30
survivors (control)     94, 98                91, 92, 103
lines, branches         100%, 99.0%           100%, 99.2%
power                   53.6 mW               237.4 mW
IR drop                 0.47% (3.3 mV)        1.67% (11.7 mV)
clock-pin slew at TT    56.2 ps               32.6 ps
synthesized cells       61,554                34,052
utilization (sign-off)  68.6% of the core     91.7% of the core
run time, -j 14         39 minutes            50 minutes
======================= ===================== =====================

F10: flat timing passed in all 12 sessions (setup +23.8 ps at SS, hold +5.9
ps at FF), the flat clock in all 3 (insertion 577.2 ps and skew 73.4 ps at
SS), the floorplan check at both levels (placed utilization 65.2% in the
slice and 66.7% in the top), the scan shift (10 slice chains in 1,181
shifts, 46 top chains in 1,512, the longest 1,312 flops), reset from X, the
SRAM test selects, the gate-level BIST (5,431 cycles, and its planted fault
found), the test listing and the flat targets (routed utilization 67.1% at
both levels) all passed. The equivalence proofs of both levels' synthesis
and final netlists passed on the same layout.
