Trial synthesis
===============

Both levels are synthesized with the mission's clock from the first run:
``make synth`` builds ``build/syn/dvu_slice/dvu_slice.v`` and
``build/syn/dvu/dvu.v``, the top with ``dvu_slice`` as a black box. Synthesis
reads the SS Liberty of all three thresholds (RVT, LVT and SLVT, RVT first, the
four SRAMs last) and the functional SDC of its level. Registers keep their names
and their polarity, so the rtl check of sign-off and the equivalence checker can
pair them. The clock-gate wrapper becomes one ``ICGx1_ASAP7_75t_R``, and the only
flops allowed are ``DFFHQNx1`` to ``DFFHQNx3``, whose scan twins the flow swaps
in after the floorplan. The tool, its version and its options are in
``tools/``.

Runs
----

The RTL was still being written while these runs were made, so each run names
the state of the RTL it saw.

==== =============================================== ===========================
Run  RTL                                             Make target
==== =============================================== ===========================
S1   first complete slice and top                    ``synth``
E1-5 as S1, with ``DVU_ENGINES`` set to 1 to 5 in a  ``synth-engines``
     scratch copy
S2   later slice and top, reset synchronizers kept   ``synth``
     apart (see below)
S3   later slice and top                             ``synth``
F1-5 as S3, with ``DVU_ENGINES`` set to 1 to 5       ``synth-engines``
S4   top with the reworked DRR, slice as S3          ``synth``
S5   top with the refund fix and the APB slave's     ``synth``
     reset fix, slice as S3
S6   slice with the scan engines' followers, top     ``synth`` (in ``make route``)
     with the round robin's, register file's and
     APB slave's mends of release 1.3 (commit
     ``341f83a``)
S7   slice whose scans never pass over a held word,  ``synth`` (in ``make route``)
     top as S6 (commit ``4d636a6``)
S8   slice whose followers search while they wait,   ``synth`` (in ``make route``)
     top as S6 (commit ``437398e``)
==== =============================================== ===========================

Cell counts
-----------

Counts are standard cells, without the SRAMs and slice instances, as
``tools/synth_summary.sh`` reads them from the cell report. Slack is the
synthesis estimate of the layout (wires, clock tree and port buffers) at SS
with the 30 ps uncertainty.

==== ========= =========== ========= =========== ========== ================
Run  Level     Std. cells  Registers Area um2    Est. slack Total (4 slices
                                                            and the top)
==== ========= =========== ========= =========== ========== ================
S1   dvu_slice 59,415      9,242     10,322      +4 ps
S1   dvu       32,175      6,140     5,410       +3 ps      269,835
S2   dvu_slice 58,819      9,712     10,448      0 ps
S2   dvu       33,010      6,562     5,559       +3 ps      268,286
S3   dvu_slice 58,476      9,716     10,403      +2 ps
S3   dvu       39,327      6,820     6,285       -71 ps     273,231
S4   dvu       33,510      6,564     5,595       -8 ps      267,414
S5   dvu       33,327      6,564     5,616       -6 ps      267,231
S6   dvu_slice 63,693      9,797     10,947      +2 ps
S6   dvu       34,052      6,704     5,829       0 ps       288,824
S7   dvu_slice 61,554      9,805     10,713      +1 ps
S7   dvu       34,052      6,704     5,829       0 ps       280,268
S8   dvu_slice 61,135      9,809     10,698      +1 ps
S8   dvu       34,052      6,704     5,829       0 ps       278,592
==== ========= =========== ========= =========== ========== ================

Area includes the SRAMs. S5 is the netlist that CI rebuilds; its estimate
misses by 6 ps on a drop counter of the registers, and placement with repair
meets it (top run 5 in ``top_place.rst``, +72 ps)::

    Note: [FLOW-040] 33333 cells, 6564 of them registers, area 5616.0; the clock of 952 ps is missed by 6 ps, at clk, by an estimate of the layout
    Note: [FLOW-040] 58481 cells, 9716 of them registers, area 10402.9; the clock of 952 ps is met with 2 ps to spare, by an estimate of the layout

S6 is the netlist of release 1.3. The followers add 5,200 cells to the
slice (S5's slice, as S3, had 58,476), most of them in the engines' word
compares and cursor multiplexers, and the slice's area grew by 4%::

    Note: [FLOW-040] 63698 cells, 9797 of them registers, area 10947.0; the clock of 952 ps is met with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    Note: [FLOW-040] 34058 cells, 6704 of them registers, area 5829.4; the clock of 952 ps is met with 0 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

S7 is the netlist of release 1.4. Its scan engines keep held words among the
search's candidates and check the selected word against the other engines'
words, and the slice's compare of a selection with the held words is gone.
The slice has 1,900 cells and 217 um2 less than the RTL of release 1.3 as
it was signed off (63,443 cells and 10,930 um2). The highest effort of
synthesis gave 60,125 cells and 10,652 um2 on the same RTL, but its netlist
splits the BIST select of two SRAM address pins over two cells, which the
SRAM select check refuses (commit ``6c413a4``, reverted in ``4d636a6``), so
the slice stays at the default effort. The top's RTL and counts are those
of S6::

    Note: [FLOW-040] 61559 cells, 9805 of them registers, area 10713.0; the clock of 952 ps is met with 1 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    Note: [FLOW-040] 34058 cells, 6704 of them registers, area 5829.4; the clock of 952 ps is met with 0 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

S8 is the netlist of release 1.5. A follower now searches from the word
after its holder's while it waits, and each engine shows the others the word
after its own, which adds four registers a slice. The slice still comes out
419 cells and 15 um2 smaller than S7. The top's RTL and counts are those of
S6::

    Note: [FLOW-040] 61140 cells, 9809 of them registers, area 10698.3; the clock of 952 ps is met with 1 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Scan engines per slice
----------------------

Each engine adds about 6,600 cells to the slice. The totals take the top of the
same RTL at ENGINES = 4, since the top changes only by its credit counters.

==== ======= =========== ========= ========== ==========
Run  ENGINES Std. cells  Registers Est. slack Total
==== ======= =========== ========= ========== ==========
E1   1       40,512      8,678     +2 ps      194,223
E2   2       45,717      8,866     +5 ps      215,043
E3   3       52,599      9,054     +2 ps      242,571
E4   4       59,415      9,242     +4 ps      269,835
E5   5       66,059      9,430     +2 ps      296,411
F1   1       39,765      8,816     +4 ps      198,387
F2   2       46,222      9,116     +2 ps      224,215
F3   3       53,252      9,416     +4 ps      252,335
F4   4       58,476      9,716     +2 ps      273,231
F5   5       65,973      10,016    +4 ps      303,219
==== ======= =========== ========= ========== ==========

ENGINES = 4 comes nearest both the planned 62,000 cells per slice (6% under in
F4) and 280,000 in all (2% under). ENGINES = 5 would be 6% over per slice and
8% over in all. Four is also the planned value, and it gives the required grant
a cycle, since min(1, 4/3) = 1. We keep ``rtl/dvu_config.vh`` at 4.

The top is over its planned 30,000 cells: 39,327 in S3 and 33,510 in S4 after
the DRR was reworked. The planned sizes become about 58,500 for a slice and
33,500 for the top, 267,000 in all. The top's cell ceiling of 60,000 holds.

Threshold mix
-------------

Synthesis mixes the three thresholds freely, and ``tools/synth_summary.sh``
fails the stage when SLVT reaches 32% of the cells.

==== ========= ====== ====== ======
Run  Level     RVT    LVT    SLVT
==== ========= ====== ====== ======
S1   dvu_slice 83.1%  9.5%   7.5%
S1   dvu       78.1%  12.1%  9.9%
S2   dvu_slice 93.5%  4.1%   2.4%
S2   dvu       91.0%  4.8%   4.2%
S3   dvu_slice 92.5%  4.7%   2.8%
S3   dvu       87.2%  7.1%   5.8%
S4   dvu       89.6%  5.7%   4.7%
==== ========= ====== ====== ======

SLVT stays far under the limit. The flow must read all three thresholds' LEF and
GDS, since the netlist holds cells of each.

Worst paths
-----------

Synthesis trades spare time for area, so a met clock shows almost no slack and
placement decides the real margins. The deepest paths of the slice in S3 and of
the top in S4 by unit, from the estimate of the layout:

========= ======================================================================== ===== =======
Level     Path                                                                     Cells Slack
========= ======================================================================== ===== =======
dvu_slice ``request_tenant_q[7]`` to ``engines[1].u_engine.cursor_moved``          18    +2.2 ps
dvu_slice ``banks[1].u_bank.forward_hit[2]`` to ``engines[0].u_engine.bits_above`` 19    +5.0 ps
dvu_slice ``engines[2].u_engine.word[1]`` to ``banks[1].u_bank.forward_hit[1]``    16    +6.8 ps
dvu       ``u_drr.slot_deficit[11][2]`` to ``u_drr.slot_deficit[14][5]``           n/m   -8 ps
dvu       ``u_regs.count_drop_group[0]`` to ``u_regs.count_drop_group[31]``        27    -0.7 ps
dvu       ``u_drr.fill_tenant[4]`` to ``u_drr.slot_pend[1][3]``                    16    +0.9 ps
========= ======================================================================== ===== =======

Synthesis names the first DRR path from a timing of the whole, not from its
estimate, so its cell count is not measured (n/m). The top missed 952 ps by
71 ps in S3, on ``u_drr.tag_busy`` to ``u_drr.egress_free`` and on the pick
from ``u_drr.fill_tenant[2]`` to ``u_drr.slot_pend[2][3]`` behind a 38-load
inverter. The reworked DRR of S4 misses by 8 ps, within the 3% by which the
estimate and layouts part, and is the path to watch in the top's placement. The
32-bit drop counter in ``u_regs`` is a plain ripple of 27 cells. In the slice,
the engines' cursor and bit search and the banks' forwarding are the paths to
watch. The port paths of both levels have over 30 ps in hand.

The estimate also shows the paths from ``rst_n`` and ``presetn`` to their first
synchronizer stage a few picoseconds short of their bound. These are one wire
from the pin to a flop, and OpenSTA gives them over 900 ps of slack. The
estimate counts the clock tree into the port's start although the bound leaves
clock latency out.

Reset bypass
------------

The first timing of the top's netlist against its functional SDC showed
``rst_n`` reaching every flop of the design inside the asynchronous bound:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_slice0/u_cfg.u_bist.mem_wd[0]$_SDFF_PP0_
       6.2    6.2 ^ rst_n (in)
      35.7   41.9 ^ _33394_/Y (OA222x2_ASAP7_75t_SL)
     207.7  361.6 ^ _33398_/Y (INVx5_ASAP7_75t_SL)
     301.8  972.0 ^ u_slice0/_075018_/Y (AO32x1_ASAP7_75t_R)
     952.0  952.0   max_delay
                   -90.1   slack (VIOLATED)

The reset synchronizer's test bypass had been merged into the reset logic
behind it, and the case analysis of ``test_mode`` no longer cut the arc from
the pin. We now keep ``dvu_reset_sync`` apart in synthesis. Its bypass is then
one hazard-free gate, an ``OA222`` whose consensus term still keeps the pin's
arc live for the timer, so the functional SDC cuts paths from the reset pins
through that gate only. ``tests/formal`` proves that with ``test_mode`` at 0 the
synchronizer's output is its pin two clocks late (``make -C tests/formal``), and
the same property without the guard fails, as it must.

============================================== ================ =================
Check (func, top with slice netlist, no wires) Before           After
============================================== ================ =================
Paths from ``rst_n`` under the bound           every flop       first stage only
Worst slack of those paths                     -90.1 ps         +916.3 ps
============================================== ================ =================

Checks on the constraints
-------------------------

We read every mode's SDC in OpenSTA on the S3 netlists, the top with the slice
netlist below it. ``check_setup -verbose`` is clean in all four modes of both
levels, and no path from a crossing or a reset pin reaches an SRAM pin, so no
exception touches an SRAM path. An early sign-off run of each level on its S2
and S3 netlists passes ``exceptions`` (11 on the top, each with its reason and
each matching paths) and ``constrained``. Its ``sdc`` check fails on ports that
no ``[[timing.port]]`` entry covers: every port of the slice, and on the top the
scan, reset, clock and test ports and every port in the two test modes. Trial
entries (the slice at 30% of the period each way, the top's scan ports at 25%,
the top's test modes at the snoop budget or more, and ``BUFx2_ASAP7_75t_R`` as
driver everywhere) make ``sdc`` pass on both levels. They belong in the sign-off
configuration, which does not hold them yet.

The first early run also showed that a 10% early derate on the SRAMs' timing
checks helps hold, so the SRAMs now carry their 10% on cell delays alone.

Equivalence
-----------

``make equivalence`` proves the flow's last netlist of each level, or the
synthesized one until placement has written it, with registers free, scan
outputs taken off both sides and ``scan_en`` held at 0.

=================================== ================ ============== ===============
Netlist                             Reference        Verdict        Wall time
=================================== ================ ============== ===============
slice, placed, 9,242 registers      RTL of that hour equivalent     2 min 41 s
slice, S3 synthesis                 S3 RTL           equivalent     1 min 12 s
slice, placed, 9,698 registers      S3 RTL           not equivalent 1 min 27 s
top, synthesis of 32,688 cells      RTL of that hour no answer      12 min 57 s
top, S2 synthesis, reset named      S2 RTL           no answer      17 min (budget)
top, S3 synthesis, ICG in reference S3 RTL           equivalent     8 s
top, S4 synthesis, ICG in reference S4 RTL           equivalent     8 s
=================================== ================ ============== ===============

The third row is the check failing as it should: that placed netlist is older
than the S3 RTL and differs from it, first at the watch macro's address pin. The
top had no proof while its reference held the clock-gate wrapper's latch. The
checker found no partner for the latch against the ``ICGx1`` cell and stayed
undecided, also with the reset named and the RTL's unknown values taken as
don't-care, and with registers paired by name it refused the latch outright. With the wrapper read
as the ICG cell in the reference, as synthesis reads it, the plain job proves
the top in seconds. So the top's proof covers the RTL with that one
substitution. The substitution has a proof of its own in ``tests/formal``
(``make -C tests/formal proof``, part of ``make check``): the wrapper's latch
and AND equal the synthesized wrapper, with the cell modelled from the
statetable of its Liberty view, and a cell that ignores SE fails that proof.
The slice is proved against the wrapper as written.

Not done or not checked
-----------------------

- The S4 top misses 952 ps by 8 ps in the DRR by the estimate (above).
- No placed netlist of the current RTL has been proved yet. The placed netlists
  on disk are older than the RTL, and the slice's fails as it should.
- The ``[[timing.port]]`` entries that the slice and the top's test modes need
  are proposed, not in the sign-off configuration.
- In shift and capture OpenSTA passes no edge through an ICG whose test enable
  is held at 1, so the flow's own timing of those modes leaves the BIST
  controllers behind the clock gates untimed. Sign-off times them.
- The path report of synthesis uses ideal clocks and wires by fan-out alone,
  so its slack (-176 ps on the S2 slice) is no measure. Only the estimate and
  the placed runs count.
