Top placement runs
==================

These are the runs of the top (``dvu``) through placement that decided
something. Every run starts from ``make place-top``. It reads the synthesized
top (``build/syn/dvu/dvu.v``, with ``dvu_slice`` as a black box) and the
slice's abstract (LEF and SS Liberty of the slice's own placement). Timing is
at SS with ideal clocks, the functional constraints (5% OCV, 30 ps setup
uncertainty) and placement parasitics. Hold before the clock tree is only an
indication. No run here was routed, so the overflow column gives the
router's trial route of the placed design.

==== ==================== ======== ====== ======= ======== ============ =========== ============ ========
Run  Stage reached        WNS (ps) TNS    Hold    Overflow Utilization  Cell area   Die (um)     Run time
==== ==================== ======== ====== ======= ======== ============ =========== ============ ========
0    placement, stub      +72      0      n/a     none     16% (stub)   2,013 um2   370 x 236    8 s
1    placement            +52.8    0      +1.6    not run  67.3%        5,402 um2   358 x 237    16 s
2    placement            +51.1    0      +1.1    117% max 63.4%        5,380 um2   367 x 237    17 s
3    placement            +68.9    0      -6.3    121% max 63.0%        5,518 um2   365 x 237    18 s
4    placement            +71.5    0      -6.4    123% max 63.0%        5,511 um2   365 x 237    18 s
5    placement            +72.1    0      +0.4    not run  63.3%        5,631 um2   369 x 237    54 s
==== ==================== ======== ====== ======= ======== ============ =========== ============ ========

The utilization is the check's own figure (cells and taps over the rows outside
placement blockages). The overflow column is the most crowded gcell of the
trial route, as a share of what detailed routing fills easily; no gcell is
over capacity.

Run 0: flow on a stub
---------------------

We built the scripts on a throwaway top (15,000 cells) and a blank slice
abstract before the real views existed. Two faults showed up there. The router
refused the trunk's global route at the floorplan because the rest of the
netlist was unplaced (``GRT-0010 Instance ... is not placed``). All other
signal nets are now marked special for that one route and given back
afterwards. The channels first had partial blockages, and
``check_placement`` failed on the fixed taps under them (``DPL-0004``,
224 cells). They are soft blockages now, which keep global placement out and
let legalization use the rows.

Run 1: first real netlist
-------------------------

The spine width comes from the top's cell area at 64%. With 6% allowed for
growth at placement the spine came out at 40.2 um, and the placed design ended
at 67.3%, inside the band but near its upper edge::

    floorplan: 4825 um2 of cells with scan, 5115 um2 placed, 7992 um2 of rows at 64%
    ok   utilization 67.3% (5402 um2 of cells in 8023 um2 of rows), band 60 to 68%

The cells grew by 12% from the scan netlist (repair buffers, sizing and
taps), so the growth allowance went to 12%. The first macro placement put both
table SRAMs against the spine's edges at its north end. The real slice abstract
has its ports along nearly the whole spine edge (3 um to 105 um from its
south corner), so a macro there would block about 40 um of slice 1's ports.
Both macros now sit in the middle of the spine, pins west, with a lane of
about 13 um on each side.

The floorplan check also failed on the first placement: 2,766 supply pins of
the scan flops were on no net, because the swap makes new instances after the
grid's ``global_connect``. The scan and placement stages now run
``global_connect`` again. The slice's flow has the same fault on its stitch
buffers (22 pins in the slice's placed DEF).

Run 2: growth allowance of 12%
------------------------------

The spine grew to 42.2 um and the utilization fell to 63.4%. Every check of
the top passes. The worst setup paths were in the register read multiplexer
and the DRR::

    51.1  u_apb.cfg_addr[13]$_DFFE_PP_/QN  ->  u_regs.cfg_rdata[24]$_DFFE_PP_/D
    54.6  u_drr.egress_free[1][3]$_DFF_P_/QN  ->  u_drr.req_first[0]$_DFFE_PP_/D

Run 3: new netlist and slice abstract
-------------------------------------

The top netlist grew to 6,562 flops and the slice abstract shrank to
160.7 x 112.3 um. The die followed with no change to the scripts: spine
43.3 um, die 364.7 x 236.5 um (1.54:1), 63.0%. Setup improved to +68.9 ps.

Run 4: straps on the bump sites
-------------------------------

The M8 and M9 straps had their centres 0.8 um off the modelled bump sites,
because the strap offset counts to the strap's centre and not to its edge.
They now run through (25 + 50i, 25 + 50j) for VDD and (50 + 50i, 50 + 50j) for
VSS. This is the run whose placed DEF, netlist and picture are kept::

    worst slack max 71.47
    worst slack min -6.37
    [INFO GRT-9041] The design will route. The tightest area, (177.8, 158.5) (180.1, 160.7) um,
    asks for 123% of what detailed routing fills with ease; 0% of the die asks for over 100%

The tightest area is the lane beside the group table's pins. The worst setup
paths are in the egress queues and the DRR, all met:

======== ================================================ =========================================
Slack    Start                                            End
======== ================================================ =========================================
+71.5    ``u_egress.slice_queue[3].u_fifo.used[1]``       ``u_egress.u_refetch.out_data[14]``
+72.0    ``u_drr.pend[785]``                              ``u_drr.search_tenant[2]``
+76.3    ``u_drr.same_tenant[9][14]``                     ``u_drr.slot_deficit[5][6]``
+77.0    ``u_drr.same_tenant[9][14]``                     ``u_drr.egress_free[3][2]``
======== ================================================ =========================================

The worst hold paths run from ``scan_in[26]`` and ``scan_in[27]`` straight to
slice 2's ``scan_in`` pins (-6.4 ps and -5.9 ps). Nothing registers these
ports at the top, and the input delay's minimum is 0. Hold is repaired after
the clock tree, so this stays open here.

Run 5: the APB clock gets a chain of its own
--------------------------------------------

The stitch of run 4 ordered every scan flop of the top by place alone, so the
145 flops of the APB slave on ``pclk`` shared chains with ``clk`` flops, and a
chain must hold flops of one clock. The stitch now traces each flop's clock
pin back to its port and gives the ``pclk`` flops the last chain. This run
also takes the netlist of the round robin's refund fix and the APB slave's
reset fix::

    scan stitch: chain 0 has 1284 flops, first u_egress.result_local\[41\]$_SDFF_PP0_, ...
    scan stitch: chain 5 has 145 flops, first u_apb.apb_prdata\[25\]$_SDFFE_PP0P_, ...
    worst slack max 72.07
    worst slack min 0.36
    ok   die 368.77 x 236.52 um, aspect 1.56:1
    ok   scan: 6 chains expected, lengths 1284, 1284, 1284, 1284, 1283, 145

The die grew to 368.77 um because the slice abstract is 162.43 um wide again
(slice run R10). This is the run whose placed DEF and netlist CI rebuilds.

What was not checked
--------------------

- The slice abstract was written before the slice's clock tree. Its ``clk``
  pin therefore shows 4.7 pF and its arcs carry no insertion delay, so the tap
  nets' load and the balance between the top's tree and the slices are not
  judged here.
- The west legs of both taps detour in run 4. ``clk_tap_south`` leaves its
  buffer at y = 56 um, runs north on M7 to the channel (112.9 um), west on M6
  to x = 160.2 um and back south on M7 to slice 0's clock pin, about 115 um more
  than the straight 23 um leg that the east side gets. The likely cause is M6
  room at slice 0's pin column under the double-spacing rule, which would put
  some 10 to 20 ps of skew between the slices of one row. The floorplan check
  holds each segment to its layer and direction but not to its length, so it
  passes this route.
- The trunk is routed globally only. Its detailed route, its insertion delay
  and the skew budget wait for the clock tree and routing stages.
- IR drop was not run. The straps are placed for bumps on a 50 um pitch, but
  the sign-off configuration does not list the bump sites as supply sources yet.
- The early sign-off run on the run 2 DEF passed taps, constraints and
  exceptions, and failed its ``sdc`` check on port budgets with no limit
  entry (``scan_*`` in every mode, all ports in shift and capture), on
  ``set_driving_cell`` for ports with no driver limit, and on the early derate
  of the SRAMs' checks.
