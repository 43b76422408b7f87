Slice placement runs
====================

These are the placement runs of ``dvu_slice`` that decided something, from
the synthesized netlist to ``placed.def`` and the abstract views. Every run is
``make place-slice`` followed by ``make abstract-slice`` on 8 threads. Timing is
at SS with the functional SDC (952 ps, 30 ps setup uncertainty, 5% derates,
ideal clocks). Hold is the ideal-clock figure at SS and is only a reference
until the clock tree is built.

R1 to R5 ran on the first slice netlist (59,415 cells, 9,242 registers), R6
and R7 on the second (59,035 cells, 9,247 registers), R8 on the third (59,543
cells, 9,309 registers) and R9 on the fourth (58,943 cells, 9,698 registers).
Synthesis produced the later three while this work was going on, and the flow
reran on each from the floorplan with the same settings.

Summary
-------

==== ================================= ======== ====== ======= ====== ============ ============ ======== ========
Run  Change                            WNS ps   TNS ps Hold ps Util.  Die um       GR WNS/TNS   Cells    Wall
==== ================================= ======== ====== ======= ====== ============ ============ ======== ========
R1   first run on the netlist          +51.7    0      n/m     65%    162.4x112.3  -13.8/-24    n/m      21 s
R2   port registers in a 10.8 um strip +44.7    0      n/m     65.0%  162.4x112.3  -28.0/-316   n/m      31 s
R3   strip cut to 2.16 um              +46.6    0      -8.5    65.0%  162.4x112.3  -27.9/-354   64,183   34 s
R4   routability-driven placement      +46.6    0      -8.5    65.0%  162.4x112.3  -27.9/-354   64,183   23 s
R5   outline from the die's aspect     +47.5    0      -9.1    65.6%  160.7x112.3  -24.4/-270   64,221   26 s
R6   second netlist                    +42.6    0      -9.2    65.6%  160.7x112.3  n/m          63,669   35 s
R7   clock inverters kept off data     +48.0    0      -8.5    65.6%  160.7x112.3  -9.5/-9.5    63,838   31 s
R8   third netlist                     +42.9    0      -8.1    65.2%  162.4x112.3  -8.3/-15.7   64,570   37 s
R9   fourth netlist                    +56.5    0      -5.4    64.8%  164.2x112.3  +17.5/0      62,525   32 s
R10  netlist of synthesis run S3       +49.0    0      -5.4    65.4%  162.4x112.3  n/m          62,724   40 s
==== ================================= ======== ====== ======= ====== ============ ============ ======== ========

WNS and TNS are after placement repair, from ``reports/3_3_placed.*``.
Utilization is the legalizer's figure over the free rows after repair. "GR"
is a trial global route of the placed database with parasitics estimated from
the routes, which is not part of the flow and is given only to show what the
router stage will meet. "n/m" means not measured in that run. Cells count
standard cells without taps. Wall time is floorplan, stitch and placement
together, and in R8 and R9 the three abstract views as well. Nothing was routed in detail, so there is no DRC count.

R3 was run again with the hold and cell reports added, with the same result,
and its hold and cell figures come from that run. R9 is the current result.
``doc/images/dvu_slice_placed.png`` and the abstract views in
``build/pnr/dvu_slice`` come from it.

Outline
-------

The outline is derived in the floorplan script from the synthesized netlist,
with every flop counted at the area of its scan twin. For R9::

            outline: cells 8416.5 um2 (scan flops), macros 2849.1 um2, taps about 99.4 um2
    outline: core 17757.8 um2 needed at 64%, height root 112.57 um, die 164.160 x 112.320 um,
             core 162.432 x 110.160 um, utilization 63.5%

The core area at 64% is 17,758 um2. The height comes from keeping the die at
1.5:1 with a 40.014 um spine and an 11.88 um channel, which gives
3H\ :sup:`2` - 22.19H - 2A = 0 and a root of 112.57 um. The nearest step of
8.64 um is 112.32 um. The width is the core area over the core height, plus the
margins, rounded up to 1.728 um steps, which gives 164.16 um. The width follows the
netlist: R5 to R7 had 160.704 um and R8 162.432 um. The core margins
are 0.864 um at the sides and 1.08 um at the top and bottom. R1 to R4 took the
height from the specification's 165 by 112 aspect instead and came out 1.7 um wider.

R1: port registers away from the edge
-------------------------------------

The first run met timing, but the unit report showed the 177 registers of the
slice's own level, most of them port registers, anywhere from x = 77 um to the
pins at x = 162 um::

    unit                   registers        x        y   x and y range of the middle 80%
    (level top)                  177    118.7     47.5     77.5-160.7    27.7-63.6

The slice's port budget assumes that a crossing is one register-to-register
path with its slice end at the edge. We put the registers that a port feeds or
that drive a port (through repeaters only) into a placement group held to a
strip along the east edge.

R2 and R3: the strip's width
----------------------------

With a 10.8 um strip every other cell was kept out of it, and the picture
showed an empty band of about 1,000 um2 at the east edge while the rest of the
core packed tighter. We cut the strip to 2.16 um, two scan flops wide, where the
port registers and their inverters fill about a third of it::

    (level top)                  177    159.0     55.2    160.1-160.6    27.7-86.3

R4: routability
---------------

The trial global route of R3 read -27.9 ps against +46.6 ps at placement. The
worst path was inside an engine, from its range register to the chunk search
(14 cells), and its nets had 4 to 8 times the capacitance of the placement
estimate. The congestion report put almost all of the edges over the adjusted
capacity in a 40 by 40 um area beside the summary, where the four engines read
its 1,024 flops. Routability-driven global placement was tried and gave a
database identical to R3, so the setting was taken out again.

R5: outline from the specification's method
-------------------------------------------

The floorplan script was changed to derive the height from the die's aspect, as
the specification does. The die became 160.704 by 112.32 um and the worst
slack moved by 1 ps.

R6: supply pins and a broken chain
----------------------------------

The floorplan check on the R5 database failed on 22 supply pins: the ``scan_en`` root buffer and the ten ``scan_out``
buffers that the stitch script makes were not
on VDD and VSS. The stitch stage now runs ``global_connect`` after stitching.

On the second netlist the chain check failed after setup repair::

    scan check: chain 3: 0 scan inputs after flop 836, end not reached
    scan check: 9247 scan flops, 9158 of them on chains

Repair had put a 16x clock inverter (CKINVDCx16) on the QN net of
``engines[3].u_engine.word[5]``, which drives the next scan input. The chain
was intact, but the trace followed only BUF, HB and INV cells. The trace now
follows clock inverters too.

R7: clock inverters kept for the clock tree
-------------------------------------------

The floorplan check (``scripts/check_floorplan.tcl``) has the same gap as our
trace had, so it still failed R6. Clock inverters are sized for the clock tree,
so we added ``CKINVDC*`` to the cells that placement repair may not use. R7
has no clock inverter on a data net, and both the chain check and the
floorplan check pass. The lines below are from R7, and R8 passes as well::

    ok   utilization 63.2% (8623 um2 of cells in 13653 um2 of rows), band 60 to 68%
    ok   macros: 5 checked for orientation, legality and keep-outs
    ok   pins: 203 checked for edge and layer
    ok   scan: 10 chains expected, lengths 925, 925, 925, 925, 925, 925, 925, 924, 924, 924
    ok   layers: signals up to M6
    ok   constraints: SDC read without warnings, no unconstrained endpoint

Timing of R9
------------

On the fourth netlist the timing-driven placement met timing before repair
(worst slack +65.0 ps), and repair left +56.5 ps. The worst paths are inside
the scan engines and from the engines into the banks::

    slack  depth start                                     end
    56.5   16    engines[0].u_engine.low_to_last[0]        engines[0].u_engine.upper_first[2]
    61.1   17    engines[1].u_engine.state[0]              banks[1].u_bank.forward_hit[1]
    66.5   18    engines[3].u_engine.state[0]              engines[1].u_engine.state[1]
    67.1   11    banks[3].u_bank.entry_row[25]             banks[3].u_bank.u_sram.u_macro/wd_in[23]

Depth counts the cells between the two registers. At the trial global route
nothing misses, and the worst path runs from ``u_summary.summary[208]`` into
``engines[1].u_engine.upper_first[0]`` (17 cells, +17.5 ps). The engines'
reads of the summary are the paths to watch after the clock tree.

R9 has 62,525 standard cells (88.2% RVT, 8.8% LVT, 3.0% SLVT) and
1,409 buffers. The utilization over the core, with macros and taps, is 65%.

R10: the netlist of synthesis run S3
------------------------------------

R10 is R9's flow on the netlist that the current RTL synthesizes to (run S3 of
``runs/synthesis.rst``), and it is the run that CI rebuilds. The outline came
back to 162.43 um, since the cells' area fell. The worst path runs from a bank
macro's read data through the bit pick into an engine::

    worst slack max 48.96
    worst slack min -5.35
    Design area 11566 um^2 65% utilization.
    ok   utilization 63.0% (8717 um2 of cells in 13844 um2 of rows), band 60 to 68%
    ok   scan: 10 chains expected, lengths 972, 972, 972, 972, 972, 972, 971, 971, 971, 971

Scan
----

Every flop of R9 is a mux-D scan flop on one of 10 chains, stitched by location
in bands from south to north and checked again after repair:

====== ====== =========== =====================================================
Chains Flops  Longest     Scan enable
====== ====== =========== =====================================================
10     9,698  970 flops   7 levels (six inverters and a buffer) from ``scan_en``
                          to 448 leaf nets, 54 flops at most on one
====== ====== =========== =====================================================

Chains 8 and 9 hold an odd number of flops and invert, and chains 0 to 7 do not.
``reports/3_3_scan_chains.txt`` gives each chain's polarity, first and last
flop. The slice has no synchronizer, so the rule that a chain must not end on
a synchronizer's first stage had nothing to act on. It was exercised during
development on a throwaway netlist, where it moved a chain's last flop. The
chain check was seen to fail on a bad input (``make slice-scan-selftest`` cuts
one scan input of the placed database)::

    selftest: the chain check refused the cut chain (scan check: 2 faults), as it must

Not done or not checked
-----------------------

- The early sign-off run (``signoff run --early`` on ``placed.def``) could not
  run, because ``designs/dvu_slice.json`` does not exist yet. The tap distance
  and the SDC at the placed database are therefore not judged by sign-off.
- The trial global route put a few hundred edges over the adjusted capacity
  in R3 to R8, most of them near the summary and the engines, and 11 in R9,
  all with free tracks left. The router stage should look there first.
- Hold at FF and all clock figures wait for the clock tree. The abstract views
  are written from the placed database with ideal clocks, so their clock
  latency is 0 and the top cannot balance its tree against them yet.
- IR drop of the grid (M5 straps at 5.4 um, M6 at 10.8 um) has not been
  analysed.
- Run-to-run spread was not measured with other seeds.
