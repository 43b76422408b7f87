Top routing runs
================

These are the runs of the top (``dvu``) from the placed design to the routed
GDS that decided something. The stages are ``make cts-top``, ``route-top`` and
``finish-top`` on six threads, each one restartable from the database of the
stage before. From the floorplan on, every top stage reads the slice's routed
views (``build/pnr/dvu_slice/routed``), so the floorplan and placement stages
now depend on ``views-slice``. The LEF of the routed views is the same as the
placement abstract's, but their Liberty differs, so the top's placement
changed (T1). It rebuilds bit for bit from the routed views.

Timing is from SS with setup and FF with hold, in one session, with the
functional SDC read again once the tree stands. The figures carry 5% derates,
30 ps setup and 8 ps hold uncertainty. After routing they come from extracted
wires, with the SPEF read once for each corner.

The clock figures are flat from the ``clk`` pin. A slice's sinks are its clock
pin's arrival at the top plus the slice's own least, mean and latest insertion
from the slice's routed clock report (at SS 259.3, 252.1 and 285.6 ps). The
top's sinks are its own flops and both table SRAM clock pins, and every
arrival is the midpoint of early and late.

The tools' own log lines behind the figures below are kept with the tool
layer, under the log excerpts of the top routing runs.

Summary
-------

==== ================================ ======== ======== ======== ========= ========= ===== ====== ========
Run  Change                           Stage    WNS SS   Hold FF  Top-slice Flat skew DRC   Cells  Cell um2
==== ================================ ======== ======== ======== ========= ========= ===== ====== ========
T1   routed slice views               placed   +61.9    n/m      n/m       n/m       n/m   38,057 5,554
T2   first tree                       cts      n/m      n/m      +180.5    188.0     n/m   n/m    n/m
T3   table gate's net in the tree     route    n/m      n/m      +27.3     35.4      8     n/m    n/m
T4   spacing rule, pins off straps    routed   n/m      n/m      +36.7     44.6      0     n/m    n/m
T5   gate buffer, builder balances    final    +46.1    +10.2    +18.8     34.1      0     45,072 6,099
T6   no noise cures                   final    +68.3    +2.0     +17.7     34.0      0     n/m    n/m
T7   hold margin 15 ps on routes      final    +67.9    +4.8     +17.2     34.1      0     38,896 5,579
T8   one buffer per table SRAM        final    +64.8    +10.8    +14.5     34.6      0     38,967 5,612
T9   buffers on slice-fed outputs     final    +52.8    +8.6     +16.2     34.1      0     38,948 5,582
==== ================================ ======== ======== ======== ========= ========= ===== ====== ========

WNS and hold are in ps with TNS 0 wherever they are given. T1 has ideal
clocks. "Top-slice" is the largest distance of a top sink from the slices'
mean, at SS or FF, whichever is larger (budget 40 ps). The flat skew is at SS
(budget 120 ps). Both are on extracted wires, except in T2 and T3, which never
got that far and give the tree stage's estimates. DRC is the router's own
count after detailed routing. Cells count the top's standard cells without
taps and fill, and the area is theirs. "n/m" means not measured in that run.
The WNS of T3 and T4 is left out, because the summary of those runs took the
first path group's slack and not the least (see T5).

Wall times on six threads, each target with the stage before up to date (T8
for the placement stages, T9 for the rest):

============== ======== ====================================================
Target         Wall     Of which
============== ======== ====================================================
floorplan-top  3 s
scan-top       1 s
place-top      16 s
cts-top        27 s     tree 3 s, setup repair 16 s, clock reports most of
                        the rest
route-top      22 s     global route 3 s, detailed route 6 s
finish-top     131 s    fill and final database 6 s, GDS merge about 110 s,
                        picture about 15 s
============== ======== ====================================================

T1: placement on the routed views
---------------------------------

The slice's routed Liberty carries its clock insertion in every arc, so the
top's placement sees the slice ports as they will be. Setup at placement fell
from +72.1 to +61.9 ps with ideal clocks, and the floorplan check still
passes every item (63.4% utilization). This is the placement that the later
runs start from.

T2: the first tree
------------------

The tree builder was given ``clk_spine`` and ``pclk``. The spine tree came out
15 levels deep with 439 to 455 ps of insertion. The table clock gate (an
ICGx1) drove both table SRAMs' clock pins with no buffer and an 894 ps slew,
and the builder delayed the whole spine tree to balance against that branch,
which it reached 410 ps before its last register. The top's sinks sat at 720.7
ps against a target of 545.1 ps, 175 ps late. The stage then stopped in the
delay step, because the builder leaves the spine net under dont_touch, which
refuses a new buffer. The delay buffers are now wired by odb.

T3: the gate's net gets a tree
------------------------------

With the gate's net in the tree builder's list, the spine tree fell to
163 to 169 ps in four levels. Four BUFx4 below the spine buffer brought the
top's mean to 538.8 ps against 545.1. The SRAMs now sat 107 ps after the flops,
because the gate's own two-level tree took 88 ps. Moving the gate's clock pin
to an earlier tree net within 20 um cut that to 33 ps.

Routing stopped on three faults. Detailed routing left 8 end-of-line
violations, four at (167.7, 0) and four at (178.5, 0), both on the south edge.
Extraction then refused the layout on 4 shorts, among them ``apb_prdata[15]``
and ``apb_pwdata[10]``. Both places lie under an M5 strap pair (offset 0.3 um,
pitch 5.4 um), whose vias go down to the bottom rail right where the APB pins
sit. The floorplan now keeps south pins off the strap pairs (``place_pins
-exclude``).

The router also wrote every wire of the trunk as a taper, 528 um in all, at
the least width and without the rule's spacing. The kit's width tables on M6
and M7 allow 0.032 um and then 0.16 um, so a double width of 0.064 um is not a
legal wire. The trunk rule is now double spacing at the least width.

T4: spacing rule and pins clear of the straps
---------------------------------------------

Detailed routing ended clean, with 10 um of the trunk's wire as tapers, all
at pins. The routing stage's taper check at first failed every trunk net on
these pin tapers. It now counts only tapers on M6 and M7 and allows 1 um a
net, which covers the 0.13 um step into the ``clk`` pin. All clock figures
met after routing, with the SRAMs 36.7 ps after the slices' mean against
40 ps. That was too close, since the gate could only reach tree nets that were
either 33 or 70 ps too late.

T5: a buffer behind the gate
----------------------------

The gate's net now gets one BUFx8 midway to the two SRAMs before the tree is
built, and the gate's net is left out of the builder's list. The builder
then balanced the short branch itself and hung the gate on the root net, with
the SRAMs 3.4 ps after the flops. The search for an earlier tree net stays in
the flow, and it keeps the builder's choice unless one of its six trials comes
nearer. In T5 to T9 none did. Five delay buffers bring the top's mean to
571.8 ps against 565.8 ps.

The timing summary of T3 and T4 had taken the first path group's worst slack,
which was the crossing group's, and not the least over all groups. With that
fixed, T5 reads +46.1 ps at SS in ``clk`` and +71.4 ps in the crossing group.

Repair on the global routes put 6,911 buffers on 6,316 nets, after it found
6,429 nets into or over the slices that it wanted to have sharper edges.
These are the repair's noise cures. No limit
asks for them, and they added 7,000 cells and 580 um2 to a top of 38,000 cells.

T6: noise cures off
-------------------

The stages from the clock tree on turn the noise cures off. Setup at SS rose
to +68.3 ps and the cell count came back near that of placement. Hold at FF
fell to +2.0 ps after extraction, from +10.6 ps on the global routes. The
worst hold paths run from ``snoop_addr`` inputs to their port registers at the
west channel mouth, whose leaves are the tree's latest.

T7: more hold margin on the global routes
-----------------------------------------

The repair on the global routes now keeps 15 ps of hold where the tree stage
keeps 5. Hold at FF after extraction came to +4.8 ps, from +15.2 ps on the
global routes.

A TT session of our own on the final database then found the tenant table's
clock pin at 60.4 ps, over the 60 ps limit at TT, and the group table's at
58.2 ps. The one BUFx8 drove both pins over about 45 um of wire. The sign-off
run on T7 was stopped after two minutes, before it reached the timing groups.

T8: one buffer per table SRAM
-----------------------------

Each table SRAM clock pin gets a BUFx8 of its own, 2 um west of its pin. The
spine tree came out at 176 to 183 ps, four delay buffers brought the top to
569.0 ps, and the SRAMs sat 7.2 ps after the flops. The largest clock pin
slew at TT fell to 30.1 ps (``u_drr.pend[681]``), and both SRAMs read less.
This is the run that sign-off judged (see below).

T9: buffers on the outputs that slices drive
--------------------------------------------

Sign-off of T8 found 11 ``scan_out`` ports fed straight from a slice pin with
no buffer. The tree stage's port rule buffered inputs only, and it took the
slice's timing model for a register. Outputs driven by a slice pin now get a
BUFx2 at the pin too, which put buffers on 20 ``scan_out`` ports. T9 is the
layout in ``build/pnr/dvu``, and sign-off has not seen it. Its clock figures
are:

===== ====================== ======== ======== ========
Scene Figure                 ps       Budget   Verdict
===== ====================== ======== ======== ========
SS    slice pins, latest     256.1    300      ok
SS    slice pins, spread     0.6      30       ok
SS    top against slice mean 8.0      40       ok
SS    flat insertion         541.7    650      ok
SS    flat skew              34.1     120      ok
FF    slice pins, latest     140.1    300      ok
FF    slice pins, spread     0.5      30       ok
FF    top against slice mean 16.2     40       ok
FF    flat insertion         309.3    650      ok
FF    flat skew              31.2     120      ok
===== ====================== ======== ======== ========

The largest clock pin slew at TT is 29.7 ps, by a session of our own on the
final database. The worst setup path at SS is inside the DRR, and the worst
hold paths at FF come from input ports::

    52.8   u_drr.slot_deficit[10][4]$_DFF_P_ -> u_drr.egress_free[0][2]$_SDFF_PP0_   clk
    79.7   scan_in[5] -> u_apb.apb_prdata[13]$_SDFFE_PP0P_                          crossing
     8.6   snoop_addr[4] -> u_ingress.port_addr[4]$_DFFE_PP_                        hold, FF
    11.7   scan_in[15] -> u_slice0                                                 hold, FF

In T9 the most crowded area of the global route, at (202, 104) in the east
channel's mouth, asks for 117% of what detailed routing fills with ease, and
0.8% of the die asks for over 100%. Of the trunk's wire, 7 um is written as
taper, all at pins. The stage's own checks read::

    route: 0 router violations, 0 unrouted nets, 0 trunk nets without their rule

The global route ends with no overflow, and the stage stops on any overflow,
router marker, unrouted net or trunk wire that lost its rule. The GDS merge
streams ``final.def`` with the kit's cell layouts and places the slice's
``final.gds`` four times, once at each slice of the DEF::

    merge_gds: 246 library cells from GDS, dvu_slice from build/pnr/dvu_slice/final.gds placed 4 times,
    4 SRAM cells empty (fakeram7_128x64, fakeram7_256x32, fakeram_256x128, fakeram_256x64)

The kit has no layout for any of the four SRAMs, so all of them are black
boxes in the GDS. The picture ``doc/images/dvu_routed.png`` is drawn from
``final.def`` of T9.

Checks of the checks
--------------------

``make top-route-selftest`` feeds the routing stage's checks bad inputs::

    selftest: the marker count found the one planted marker, as it must
    selftest: the marker count refused a report it cannot read (...), as it must
    selftest: the marker count refused a missing report (...), as it must
    selftest: the taper check found both planted faults and passed the short pin taper
    ({clk_root has 2.00 um of taper on M6, M7} {clk_tap_south has no rule}), as it must
    selftest: the taper check refused a DEF without the net (...), as it must
    selftest: the unrouted count found 39002 nets without wires before routing, as it must

The GDS merge was run once without the slice's LEF, and failed as it must::

    ERROR: MergeError: merge_gds: the dvu_slice abstract has no outline, so its LEF was not read

Its first version found no slice LEF either and went on with a dummy cell,
because KLayout looks for relative LEF paths from the DEF's folder. The paths
are absolute now, and the merge checks that each slice copy lands on the
outline that the DEF places.

Sign-off of T8
--------------

T8 was judged by ``signoff run signoff/dvu.toml --only
slack,electrical,clocks,routing,placement,macros,grid``, which took 11 minutes.

=========== ======== ===========================================================
Group       Verdict  Why
=========== ======== ===========================================================
placement   FAIL     every item passes, but its pending row still stands
macros      FAIL     every item passes, but its pending row still stands
grid        FAIL     every item passes, but its pending row still stands
routing     FAIL     every item passes (0 router violations), but its pending
                     row still stands. Note: nets with a non-default rule were
                     held to the LEF's spacing, not to the rule's.
clocks      FAIL     every item passes, but its pending row still stands
slack       OPEN     setup -3.06 ns and hold -3.19 ns at SS, pulse width at
                     ``u_slice0/clk``
electrical  OPEN     slew and load at ``clk_tap_north/Y`` and
                     ``clk_tap_south/Y`` (7.9 ns, 7,804 fF at SS), and
                     ``port_buffers`` on 11 ``scan_out`` ports
=========== ======== ===========================================================

Sign-off's own figures for T8 are clock latency 463 ps, clock skew 7.3 ps
(the top's own registers), clock slew 29.1 ps, port skew 4.0 ps, 38,968
cells and 5,612 um2 of cell area.

The slack and the slew and load faults come from the slice views that the
sign-off configuration names. It reads the slice's placement abstract
(``build/pnr/dvu_slice/dvu_slice_*.lib``), whose ``clk`` pin shows 4,140 fF at
TT, against 0.95 fF in the routed view that the flow uses. Each tap buffer
then drives two such pins, which also takes the slice ports' timing far off.
The routed views are in ``build/pnr/dvu_slice/routed``, and the configuration
must name them before sign-off can judge the top's timing. The
``port_buffers`` fault is real and T9 fixes it. The five pending rows of
``signoff/pending`` for the top's placement, macros, grid, routing and clocks
must go now that the top is routed.

T10 and T11: the round robin of DR-20
--------------------------------------

The round robin's fix for DR-20 (commit ``21e060f``) adds a registered stale
mark per visit slot and slice, so only the top was synthesized and routed
again (33,543 cells synthesized, against 33,661). The slice's layout did not
change. Both runs were made by ``make route THREADS=8`` in a clean clone.

======== ===================================== ========= ========= =================================
Run      Change                                Setup SS  Hold FF   Flat timing, 12 sessions
======== ===================================== ========= ========= =================================
T10      round robin of DR-20                  +8.3 ps   +7.8 ps   shift and capture: hold -61.8 ps
T11      reset ports in hold repair            +30.5 ps  +8.3 ps   all met (F6)
======== ===================================== ========= ========= =================================

T10 met the functional constraints, but flat timing in the shift and capture
modes found a hold miss from ``rst_n`` to the core reset's first stage
(``u_core_reset.stage1_n``), 61.8 ps at SS and 34.3 ps at FF. In those
modes the tester drives ``rst_n`` and ``presetn`` on their clocks with a
budget from the mean arrival, while the functional constraints hold both
ports false for hold, so hold repair never saw the path. T9's placement had
met it by chance. Commit ``895c941`` gives hold repair, at the tree and on
the global routes, the scan modes' budgets for both ports. T11's worst setup
path is the issue loop from ``u_drr.last_winner`` to ``u_drr.slot_deficit``.
Neither run has been judged by sign-off.

T12 and T13: a buffer on every port
-----------------------------------

The whole sign-off of T11 (S22, ``runs/signoff.rst``) failed one item,
``port_buffers``: ``rst_n`` met logic with no buffer between. Placement had
left a repair buffer and the D pin of ``u_apb.u_core_pin_sync.stage1`` on
the port net. The tree stage's port check counts a register as a proper
load, so it added no buffer, and later timing repair removed the one that
was there, which put the core reset's bypass gate (``u_core_reset.u_bypass``)
on the port too. Release 1.1's layout had passed only because repair had
happened to leave a single inverter on the net.

Commit ``b6744ae`` keeps any buffer found on a port net through repair
(T12), but sign-off still failed ``rst_n`` on T12, because a scan flop's D
pin enters the flop's scan multiplexer, which sign-off counts as logic as it
does SI. Commit ``f8552ac`` counts every pin of a scan flop as logic, so
``rst_n`` now gets its own port buffer at the tree stage (T13). Both runs were
``make route THREADS=8`` in a clean clone, from the tree stage on.

======== ===================================== ========= ========= =================================
Run      Change                                Setup SS  Hold FF   Flat timing, 12 sessions
======== ===================================== ========= ========= =================================
T11      reset ports in hold repair            +30.5 ps  +8.3 ps   all met (F6)
T12      buffers on port nets kept             +35.7 ps  +8.5 ps   all met (F7)
T13      scan flop pins count as logic         +34.7 ps  +12.1 ps  all met (F8)
======== ===================================== ========= ========= =================================

In T13 the port net holds only the new cell::

    BUFx2_ASAP7_75t_R rst_n_buffer8492 (.A(rst_n),

The routed wire length of the top is 484,862 um, against 391,474 um for
release 1.1's layout, while the cell area barely moved (79,997 against
79,886 um2 by the router's count). The added length came with the stale
marks of DR-20, whose eligibility compares every visit slot's tenant with
every scan tag's tenant in each slice, and it was already there in T10 and
T11. The equivalence proof of T13's ``final.v`` passed.

Not done or not checked
-----------------------

- Flat timing across both levels was not run. The flat clock figures add the
  slice's own report to the top's arrivals, and the slice's ports are timed
  by its routed Liberty only.
- The trunk keeps double spacing but not the double width of the
  specification's Clocking section, which the kit's width tables forbid.
- No DRC deck has checked that the trunk keeps double spacing from its
  neighbours. The router applies the rule, the taper check reads what the DEF
  says of it, and sign-off holds these nets to the LEF's spacing only.
- The global router relaxes the taps' non-default rule in its last rounds in
  every run. The detailed route keeps the rule, as the taper
  check shows, but the global route has zero overflow only with that
  relaxation.
- The top's sinks are balanced on estimated wires, and the trunk's estimate at
  the tree stage is about 50 ps slower than its extracted delay (307.7 against
  256.1 ps to the slice pins in T9). Both sides moved alike in every run, so the
  balance held after routing. The tree stage's own clock report therefore
  shows the top's share over 300 ps.
- Hold at FF is +8.6 ps with 8 ps of uncertainty. The estimate of the global
  routes was 4 to 10 ps better than the extracted wires in T6 to T9.
- T9 was not judged by sign-off, and neither was any top timing on the
  slice's routed views.
- The crossing group's bound counts the port budget of ``scan_in[5]`` from
  the clock's mean arrival, so its slack (+79.7 ps) falls as the insertion
  grows.
- The equivalence of ``final.v`` with the RTL, the gate-level simulation, IR
  drop, and DRC and LVS of the GDS were not run in this work.
- Run-to-run spread with other seeds was not measured.

T14: the scan engines' mend
---------------------------

T14 is the top's layout in a clean build of commit ``5798ad2``, which adds a
mend of the scan engines' cursor to the slice. The slice built and routed.
The top stopped at its route stage, whose guard allows -15 ps of setup on
the global routes::

    SS         -25.5     -107.4       38.1        0.0
    Error: route.tcl, 38 route: setup at SS is -25.486572 ps on the global routes, below -15 ps

The six failing paths all run from ``grant_ready`` to the egress's grant
register (``u_egress.u_grant.out_data``), through chains of up to nine
buffers and inverters, and the register's clock arrived 517 ps after the
root against the 597 ps that the port's budget counts from. The same top RTL
with the earlier slice (commit ``0632734``) passed its route and flat timing
in all 12 sessions. The cause was not worked on: the mend was taken back out
of main (commit ``a5d13e2``) and kept on branch ``engines-mend``.

T15: the grant port's output stage at its pins
----------------------------------------------

T15 reran the top's placement, tree and route stages of the layout of the
clean build of commit ``c78e4e0`` (slice views, netlist and floorplan
unchanged), with ``flow/top/place.tcl`` of commit ``a7e1740``. The placer had
left the grant port's two-entry output stage (``u_egress.u_grant``) by the
grant FIFO in the spine, at x = 199 to 204 um and y = 30 to 64 um, about
225 um from its pins at the east edge (x = 368.7, y = 122 to 124 um), with a
few registers strung along the channel. ``grant_ready`` steers every one of
its registers and they drive the grant pins, so both port paths crossed the
channel. After timing-driven placement the stage's registers and the gates
that feed only them (135 cells) now move to the pins' mouth and the
legalizer places them; the FIFO's data into the stage has a whole cycle.

=================================== ============ ============
Setup at SS (ps)                    c78e4e0      T15
=================================== ============ ============
placement, after repair             -27.2        +19.5
global routes, before repair        -76.1        -77.5
global routes, after repair         +2.1         +34.2
routed, extracted                   +19.7        +49.2
=================================== ============ ============

Hold at FF after routing was +11.9 and +10.7 ps, the flat skew at FF 49.2 ps
in T15, and the router left no violation. Before the route stage's repair the
worst paths of T15 end at the stage's registers from the FIFO side, which the
repair buffers; ``grant_ready`` no longer leads the list.

T16 and T17: the route stage's setup margin
-------------------------------------------

The top's layout of commit ``8d4b55c`` (the slice with the scan engines'
followers, the top of T15's placement step) ended its route stage with
setup at SS of +5.9 ps on the global routes after repair and -3.2 ps on
extracted wires, one path failing, from ``grant_ready`` into the output
stage's ``out_data[19]``. The stage sat at its pins, but its capture clock
came at 495.3 ps against the 569.9 ps mean arrival that the port budget
counts from, and the repair had left a chain of four inverters, a buffer
and a hold buffer (28.5 ps) on the port's net ahead of the enable's OR2x2,
which drove 25 loads with a 95 ps slew. The repair on the global routes had
stopped short of its 10 ps margin.

T16 and T17 reran only the route stage on that design's clock-tree
database, with the margin at 25 and 40 ps:

======== ============ ================= ================ ============
Run      Setup margin Global routes,    Extracted, SS    Hold at FF,
                      after repair, SS                   extracted
======== ============ ================= ================ ============
base     10 ps        +5.9              -3.2             +10.8
T16      25 ps        +13.5             +5.3             +11.1
T17      40 ps        +25.3             +14.6            +10.4
======== ============ ================= ================ ============

Neither left a router violation. The flow's margin is now 40 ps
(``flow/top/config.mk``, commit after ``8d4b55c``).

T18 to T21: the tree stage's repair and the top's utilization
-------------------------------------------------------------

The layout of commit ``4d636a6`` (T18, the slice of release 1.4 and an
unchanged top RTL) routed the top at 68.3% of its free rows (6,080 um2 of
cells and taps in 8,905 um2), over the floorplan band of 60 to 68%, where
release 1.3's top had 67.3%. The flat targets failed on it. Its tree
stage started 9.4 ps short at SS on ``grant_ready`` into the grant port's
``spare_valid``, against +20.0 ps on release 1.3's layout. The setup repair
aimed at 20 ps, fell to -45 ps in its sizing steps and did not recover, so
the whole repair was taken back, including the 1.8% of area that it
saved::

    [INFO RSZ-9930] The repair is taken back (WNS -12.870, TNS -92.2, area -1.8%): timed in full, it ended worse than it began.

The route stage's repair then met timing (+35.0 ps), but on release 1.3's
cell area plus the buffers that the tree stage had not removed. T19 to
T21 reran the top from its floorplan on T18's slice. T19 aims the tree
stage's repair at no margin. T20 keeps the margin and lets the repair
settings give setup slack beyond the target for area from the tree stage
on, and T21 does both.

===== =============================== =========== ============ ========== ================
Run   Change                          Routed      Setup at SS  Hold at FF Slice clock pins
                                      utilization (flow)       (flow)     at SS, latest
===== =============================== =========== ============ ========== ================
T18   none (``4d636a6``)              68.3%       +35.0        +11.5      283.6 ps
T19   tree repair aims at 0 ps        67.1%       +30.0        +11.6      302.6 ps
T20   slack given for area            67.9%       +27.7        +12.7      282.3 ps
T21   both                            67.0%       -20.9        +9.5       284.2 ps
===== =============================== =========== ============ ========== ================

T19's tree stage finished its repair (1,496 buffers removed, 1,259
inserted, 2,506 cells down-sized) and is the flow from commit ``5525859``.
Its tree reaches the slice pins at 281.2 to 302.6 ps, over the top's share
of 300 ps by 2.6 ps as in release 1.3, where T18's reached them at 280.8 to
283.6 ps. T20 and T21 ran at 4 and 8 threads on copies of T18's build and
are not kept. T19 gave the same layout at 4 and 8 threads.
