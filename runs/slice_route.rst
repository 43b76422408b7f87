Slice routing runs
==================

These are the runs of ``dvu_slice`` from the placed database to the routed
GDS and the routed abstract views that decided something. The stages are
``make cts-slice``, ``route-slice``, ``finish-slice`` and ``views-slice`` on
8 threads, each one restartable from the database of the stage before. All of
them start from the placed database of run R10 in ``runs/slice_place.rst``,
which the flow rebuilt bit for bit.

Timing is from SS with setup and FF with hold, in one session, with the
functional SDC read again once the tree stands, so that the port budgets
count from the mean clock arrival. The figures carry 5% derates, 30 ps setup
and 8 ps hold uncertainty. Insertion is the midpoint of early and late arrival
at SS. Skew is the spread of those arrivals over the 9,716 flops and the five
SRAM clock pins, and the ICG is left out. After routing all figures come from
extracted wires.

Summary
-------

=== ============================ ====== ====== ======= ====== ====== ======== === ====== ========
Run Change                       Stage  WNS SS Hold FF Insert Spread Overflow DRC Cells  Area um2
=== ============================ ====== ====== ======= ====== ====== ======== === ====== ========
C1  first tree, mean at 280 ps   cts    +1.7   +8.2    320.3  33.6   n/m      n/m n/m    n/m
T1  latest sink at 290 ps        routed +10.7  +8.8    261.9  42.3   0        0   n/m    n/m
T2  latest sink at 300 ps        final  +10.1  +10.0   284.6  37.4   0        0   65,398 11,843
T3  port buffers, clock slew aim final  +7.6   +9.1    285.6  33.5   0        0   65,324 11,837
=== ============================ ====== ====== ======= ====== ====== ======== === ====== ========

WNS and hold are in ps with TNS 0 in T1 to T3. Insertion is the latest sink
at SS in ps. "Overflow" is that of the final global route and DRC is the
router's own count after detailed routing. Cells count standard cells without
taps and fill, and the area is the placed cell area with macros. "n/m" means
not measured in that run.

Wall times of T3 on 8 threads, each target on its own with the stage before
up to date:

============== ======== ====================================================
Target         Wall     Of which
============== ======== ====================================================
cts-slice      36 s     tree 2 s, setup repair 11 s, hold repair 1 s
route-slice    24 s     global route 1 s, detailed route 7 s
finish-slice   78 s     fill and final database about 16 s, GDS merge about
                        60 s, picture 4 s
views-slice    11 s     three sessions, one a corner
============== ======== ====================================================

C1: insertion counted at the mean
---------------------------------

The first tree was built with LVT buffers (BUFx4 to BUFx12f, a BUFx16f root)
and ``-max_skew 30``. The five SRAM clock pins were taken off the net before
the tree and hung on the nearest ungated leaf net afterwards, so that the
tree builder could not give them a tree of their own. The tree alone came out
at a mean of 221 ps at SS, and three BUFx4 at the root brought the mean to
288 ps. The latest sinks then sat at 320 ps, over the slice's 300 ps::

    320.278 u_cfg.u_sram.u_macro/clk fakeram_256x128
    317.427 banks[1].u_bank.u_sram.u_macro/clk fakeram7_128x64
    313.211 u_cursor.cursor[181]$_DFFE_PP_/CLK SDFHx1_ASAP7_75t_R

The SRAMs sit on leaves near the bank column, which are among the latest of
the tree, so they end up 5 to 8 ps behind the latest flop. With a spread of
about 35 ps, a mean of 280 ps cannot keep every sink under 300 ps. We
therefore hold the latest sink, SRAMs included, to the target rather than
the mean.

``repair_clock_tree -no_timing`` was tried on that tree to narrow the spread,
but it widened it from 33.5 to 35.4 ps, and it was taken out again.

T1: latest sink at 290 ps
-------------------------

With the latest sink as the target and 290 ps on estimated wires, one root
buffer fit (271 ps) and a second would have overshot. The global route had
655 tracks of overflow after its first pass and none at the end. The hottest
spot is beside the summary, as the placement runs had predicted::

    [INFO GRT-9011] Tightest area (99.2, 41.0) (101.5, 43.3) um: 115% of what detailed routing
    can fill; 2.0% of the die is above 100%.

Setup at SS was -12.6 ps on the global routes and repair took it to +0.4 ps.
Detailed routing ended with no violations in eight iterations, and setup on
extracted wires came back to +10.7 ps. Routing took the latest sink 8 ps
under the estimate, to 262 ps, so the target was raised to the limit of
300 ps for T2.

T2: latest sink at 300 ps
-------------------------

Two root buffers bring the latest sink to 295 ps on estimated wires and
285 ps after routing. The clock figures of T2 were::

    scene      mean    least     most   spread     flops  latest SRAM   spread all
    SS        254.5    247.1    280.7     33.6      9716        284.6         37.4
    FF        150.9    145.1    162.3     17.2      9716        166.6         21.5

The worst setup paths at SS run from the bank's row registers into its own
SRAM, and the worst hold end at FF is a shift path inside bank 2::

    slack     depth start                                     end
    10.1      15    banks[2].u_bank.entry_row[5]$_DFFE_PP_/QN banks[2].u_bank.u_sram.u_macro/wd_in[40]
    10.3      17    banks[2].u_bank.entry_row[3]$_DFFE_PP_/QN banks[2].u_bank.u_sram.u_macro/addr_in[4]

Hold is repaired twice with ``scan_en`` freed, after the tree and on the global
routes, so that the shift paths get buffers as well. The functional SDC holds
``scan_en`` at 0, and with it freed the final hold reads the same at both
corners (+27.9 ps at SS, +10.0 ps at FF). Setup with ``scan_en`` free reads
-416 ps at SS, which is the enable tree against 952 ps. No mode times that path
at that period, since the scan modes run at 10 ns. The tree and the two hold
repairs add 2,400 hold buffers. R10 had 62,724 cells, and T2 has 65,398.
RVT is at 92.0%, LVT at 6.7% and SLVT at 1.3%.

The router checks are clean::

    route: 0 violations after detailed routing
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-9905] check_wiring: 0 faults.
    route: 0 router violations, 0 wiring faults

ASAP7's technology LEF carries no antenna rules, so ``check_antennas`` has
nothing to find and its zero says nothing about the layout.

Finishing and views
-------------------

The first finishing run stopped at ``[ERROR DPL-0050] No fillers found for
LVTN``. Rows with LVT and SLVT cells need fillers of the same implant, so
``FILL_CELLS`` now names the fillers of all three flavours. The final
database, ``final.def`` and ``final.v`` are written after the fill, and KLayout
streams ``final.def`` with the platform's layer map into ``final.gds``. It keeps
the library cells as instances and leaves the two SRAM cells empty, because
the kit has no layout for them::

    merge_gds: 205 library cells from GDS, 2 SRAM cells empty (fakeram7_128x64,
    fakeram_256x128), written to build/pnr/dvu_slice/final.gds

The routed views are in ``build/pnr/dvu_slice/routed``, with each corner's
Liberty written in a session of its own, from extracted wires and without
port drivers. The placed views beside ``placed.def`` are kept for the top's
current flow. The routed SS view of T3 reports latencies of 227 ps early and
300 ps late, derates included.

The picture ``doc/images/dvu_slice_routed.png`` is drawn from ``final.def`` of
T3.

Sign-off of T2
--------------

T2 was judged by ``signoff run signoff/dvu_slice.toml --only
slack,electrical,clocks,routing,placement,macros,grid``, which took 8 minutes.

=========== ======== ===========================================================
Group       Verdict  Why
=========== ======== ===========================================================
placement   FAIL     every item passes, but its pending row still stands
macros      FAIL     every item passes, but its pending row still stands
grid        FAIL     every item passes, but its pending row still stands
routing     FAIL     every item passes (0 router markers), but its pending row
                     still stands
slack       FAIL     every item passes, but its pending row still stands
electrical  OPEN     ``port_buffers``: cfg_resync, cfg_valid, req_valid and
                     snp_valid meet logic with no buffer
clocks      OPEN     clock pin slew at TT 67.1 ps against 60 ps, on 145 of
                     9,716 pins, the worst in bank 2
=========== ======== ===========================================================

Sign-off's figures for T2 are setup +22.7 ps at SS, hold +9.7 ps at FF (the
same in all four modes), clock latency 256 ps, clock skew 31.7 ps, port skew
6.2 ps and utilization 66.9%. The five rows for placement, macros, grid,
routing and slack in ``signoff/pending`` must go now that the slice is routed.

T3: port buffers and a lower slew aim
-------------------------------------

The clock-tree stage now puts a BUFx2 at every input pin that meets a gate
other than a buffer or a register. That covers the four ports above, and also
``bist_start``, ``scan_en`` and ``scan_in[9]``, which sign-off did not flag.

The tree builder's estimate of the largest slew at a register was 45 ps, and
the same pins read 67 ps at TT on routed wires. We gave the tree
``-max_slew 40`` to take the estimate down by that ratio. The tree came out with
the same depth, a largest estimated slew of 40 ps and a spread of 31 ps.
Setup at SS fell from +10.1 to +7.6 ps after routing. A TT session of our own
on the T3 database still reads 65.0 ps at the worst pin, with 27 pins over
60 ps (``banks[2].u_bank.entry_mask[206]$_DFF_P_/CLK``). The same pin reads
95.3 ps at SS.

``repair_clock_tree -max_slew 75`` on the routed T3 database was tried in a
scratch session. Its round took the SS slew to 81.6 ps, which is about 56 ps at
TT, but it was undone because setup fell to -3.3 ps. It is not in the flow.

Checks of the checks
--------------------

``make slice-route-selftest`` feeds the routing stage's marker count three
bad inputs. It must count one marker in a report that has one, and refuse
both a report with no readable marker and a missing report::

    selftest: the marker count found the one marker, as it must
    selftest: the marker count refused a report it cannot read (...), as it must
    selftest: the marker count refused a missing report (...), as it must

The GDS merge was run once on a copy of the platform with the RVT layouts
alone. Its first version printed nothing and ended with status 0, because
KLayout ends with status 0 on ``sys.exit``. The script now raises an exception,
and on that input it fails as it must::

    ERROR: MergeError: merge_gds: no layout for 126 cells, first ['AND2x2_ASAP7_75t_L', ...]

Not done or not checked
-----------------------

- Sign-off was not run on T3, because other sign-off runs were in progress on
  this machine. The port buffers and the clock slew of T3 are therefore not
  judged by sign-off.
- The clock pin slew at TT is still over 60 ps on T3 by our own reading, so
  the clocks group will stay open. The routed leaves in the crowded area
  around bank 2 are much slower than the tree builder estimates. The next
  step is to find out why those leaf nets route so slowly, for example by
  their layers and detours, before the tree is built again.

- The insertion is the latest sink at 285 ps, with a mean of 255 ps. The
  specification plans 280 ps to every sink, and that cannot hold with a
  spread of 37 ps. The top has to balance against the routed views.
- The SRAM clock pins are the latest sinks. The leaves they hang on were
  chosen by distance, not by arrival.
- IR drop, power, DRC and LVS of the GDS, the routed netlist's equivalence and
  the gate-level simulation were not run in this work.
- Run-to-run spread with other seeds was not measured.

Whole sign-off runs on T3
-------------------------

Two runs of every check but coverage and mutants were made on T3 (``signoff
run signoff/dvu_slice.toml -j 6`` and ``-j 4``, each with its own ``--out``).
Both were disturbed, because the layout was rebuilt under them to fix the
faults that the first one found, so their figures are indications only.

- The netlist checks (rtl, structure, crossings, equiv, gatesim on the final
  netlist, power) could not read the first run's netlist: the scan enable's
  root buffer and its net were both named ``scan_en_root``, and the netlist
  reader keeps cells and wires in one namespace. The names are apart since
  commit 6dac4bd, and the second run passed structure, crossings and equiv.
- Power and IR stopped on a port buffer named after its bus port
  (``scan_in[9]_buffer``), whose parasitics could not be matched. The names
  are plain since commit dbe9eb9; power and IR were not run again.
- Gate-level simulation of the synthesized netlist failed every run from
  every random start at 0.476 ns: the bench's reference model judges grant
  order before reset has acted. The bench must wait for reset.
- Hold at FF missed by 2.1 ps on one endpoint, from ``scan_in[9]`` to a
  cursor flop's scan input, in every mode.
- Placement, grid, macros, routing (0 router violations), antenna (the kit
  has no rules), LVS (metal traced to every pin, no device extracted), DRC
  (41 of 204 windows, only the rules that stock blocks also break), corners
  and electrical passed.

