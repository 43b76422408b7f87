Top power grid runs
===================

These runs judge the top's power grid with sign-off's static drop check
(``--only power,ir``) on the layout that ``make route`` rebuilds. The top's
limit is 2.0% a rail and the slice keeps its own 1.0%. The grid and its
derivation are in the specification (Power grid).

Cause
-----

Whole top runs S4 and S6 dropped 6.37% on VDD and 6.60% on VSS, both at a
slice's supply node. Sign-off draws each slice's 42.9 mA at one node joined
to every pin stripe of a rail where it crosses the slice's centre line. The
top's M7 straps came every 10.8 um a rail, so the centre line lay 4.0 and
6.8 um from the nearest ones, and those runs of 0.288 um stripe alone took
about 14 mV of the 44.6. The rest lay in the M7 straps, which had to carry a
slice's current up to 25 um north or south to the next M8 strap, and in the
M8 straps (1.6 um at 50 um). M8 and M9 had only a few percent of their area
for each rail, although they carry nothing else.

Fix
---

The grid was derived from the currents of runs S4 and S5 and the kit's
layer resistances (specification, Power grid). Over each slice a grid of
its own puts M7 straps every 2.16 um a rail onto the slice's pins, starting
5.4 um in from the slice's west edge so that the trunk's M7 run over slice 0
keeps its track. The spine and channels keep M7 at 10.8 um for their signals
and clock taps. M8 and M9 get 2 um straps, the widest the DRC deck allows,
at 6 um a rail on M8 and 50/7 um a rail on M9, so that each rail's M9
straps pass through every bump site of that rail. The slice was not changed.
M8 and M9 now have a resistance in the flow (the extraction rules' values),
since the platform gives them none.

Runs
----

I1 and I2 did not judge the grid. The top counts a slice's power only from a
run of the slice's own that has read the slice's GDS, and this build had
none, so both runs gave the slices 0 mW and measured the top's own cells
alone. A slice run of power and IR, and then one of power and DRC, gave that
figure (30.05 mW) without any change to the slice, and I3 is the first run
that judged the grid.

==== =================================== ========= ========= ======================
Run  What                                VDD       VSS       Worst node
==== =================================== ========= ========= ======================
I1   new grid, slices at 0 mW            0.72%     0.82%     clk_tap_north_buffer
I2   same, after the slice's power and   0.72%     0.82%     clk_tap_north_buffer
     IR run, still 0 mW
I3   same, slices at 30.05 mW each       1.23%     1.20%     u_slice2 (VDD),
                                                             u_slice0 (VSS)
==== =================================== ========= ========= ======================

The lines of I3::

    PASS  power        4 of 4 items passed, 314 s
            note: each dvu_slice counts with the 30.05 mW of its own run
    FAIL  ir           2 of 3 items passed, 464 s
            fail pending/*: nothing fails under the pending row dvu:ir: remove the row
    drop/VDD: 1.2264 % (at most 2), 8.58 mV at u_slice2 (287.604, 57.616)
    drop/VSS: 1.1969 % (at most 2), 8.38 mV at u_slice0 (81.216, 52.176)

The ir check fails only on the stale pending row ``dvu:ir``, which must be
removed now that both rails pass. The four slice nodes read 7.0 to 8.6 mV
on VDD and 7.1 to 8.4 mV on VSS. The worst of the top's own cells is the
north tap buffer in the spine, at 5.1 mV on VDD and 5.9 mV on VSS. The
slice's own run of power and IR read 0.67% (4.7 mV), as in S5.

Before and after
----------------

==================================== ===================== =====================
Figure                               S4                    I3
==================================== ===================== =====================
Static drop, VDD                     6.37% (44.6 mV)       1.23% (8.58 mV)
Static drop, VSS                     6.60% (46.2 mV)       1.20% (8.38 mV)
Worst of the top's own cells         2.7%                  0.73% VDD, 0.84% VSS
Slice's own drop                     0.67%                 0.67% (unchanged)
Power (workload run)                 133.4 mW              133.5 mW
Global route overflow, final         0                     0
Global route overflow, first pass    3,510 tracks          3,141 tracks
M7 routing resource, usage           2,079,611, 4.3%       1,071,538, 8.3%
Router violations                    0                     0
Setup at SS, hold at FF (flow)       not recorded          +40.4 ps, +14.1 ps
==================================== ===================== =====================

The M7 resource halves because the slices' area now holds power, but the
top's M7 demand (88,526) is the same as before and no edge overflows. The
trunk keeps its M7 track at x = 2.51 um over slice 0, and the route stage
found no trunk net without its rule. As before, the global router drops the
double-spacing rule of the two tap nets during its first pass.

Checks left out
---------------

I1 to I3 ran on the layout of the RTL before DR-12 to DR-19, in a build of
their own. The grid was then taken into the layout of commit ``f128174``,
and whole top run S9 judged it with every other check: 1.24% on the worst
rail (8.7 mV), DRC, routing, timing and electrical all passing
(``runs/signoff.rst``). The budget in the specification takes the worst
place for a slice's draw line, and sign-off judges only the slices' centre
lines. No run draws a slice's current elsewhere.

SRAM power of the requirement
-----------------------------

The limits now add the requirement's SRAM power to each macro's Liberty
power: 4 mW for each bank and table SRAM and 7 mW for each watch bitmap. Runs
I4 and I5 judge both levels with it (``--only power,ir``, the slice with
``drc`` too, so that the top reads the slice's own power). I4 is the layout
of release 1.2 rebuilt by ``make route`` at commit ``a1a0913``, and I5 the
same with the slice grid of commit ``7b4cde4``.

==== ============================== ========= ========= ========= ===============================
Run  Level and grid                 Power     VDD       VSS       Worst node
==== ============================== ========= ========= ========= ===============================
I4   slice, release 1.2 grid        53.34 mW  1.10%     1.34%     bank 2's macro
I4   top, release 1.2 grid          236.37 mW 2.18%     2.12%     ``u_slice2`` (VDD),
                                                                  ``u_slice0`` (VSS)
I5   slice, bank grids and M6 pins  53.25 mW  0.44%     0.31%     a flop at (43.9, 31.6) (VDD),
     every 5.4 um                                                 bank 2's macro (VSS)
I5   top, same slices               236.06 mW 1.52%     1.66%     slice centre lines
==== ============================== ========= ========= ========= ===============================

The lines of I4::

    FAIL  ir           0 of 2 items passed, 1398 s
            fail drop/VDD: 1.1023 % (at most 1), 7.72 mV at banks[2].u_bank.u_sram.u_macro (32.552, 69.12)
            fail drop/VSS: 1.3449 % (at most 1), 9.41 mV at banks[2].u_bank.u_sram.u_macro (32.552, 68.736)
    FAIL  ir           0 of 2 items passed, 1067 s
            fail drop/VDD: 2.1771 % (at most 2), 15.2 mV at u_slice2 (287.604, 57.616)
            fail drop/VSS: 2.1216 % (at most 2), 14.9 mV at u_slice0 (81.216, 52.176)

In the slice the average drop was only 0.66 mV, so the worst lay at the
banks alone. Each bank draws about 7 mA a rail through its M4 bars, and
only three 0.12 um M5 straps a rail cross its 16.7 um width. From a bar the
current ran up to 5.4 um along such a strap (3.9 ohm/um) to the next M6 pin
of its rail. At the top, the I4 currents put the loss per layer, as I2R
over the whole rail's current, at 5.7 mV in M6 (the slices' pin stripes,
which carry each slice's 76 mA to its centre line), 4.6 mV in M8, 1.2 mV in
M7, 1.2 mV in M9 and the rest in vias. M8 and M9 already have the widest
straps the deck allows at their densest pitch.

Both causes lie in the slice, so the fix is the slice's alone. Each bank
macro gets a grid of its own with 0.216 um M5 straps every 2.16 um a rail,
joined to the rails, the macro's bars and the M6 pins (its halo is 0.54 um
north and south, so that the core's straps still reach the rail beside the
macro), and the M6 pins come every 5.4 um a rail instead of 10.8, 20 a rail.
The top's grid is unchanged. I5 passes both levels:

    PASS  ir           2 of 2 items passed, 1372 s      (slice, 0.438%, 3.07 mV on VDD)
    PASS  ir           2 of 2 items passed, 1049 s      (top, 1.657%, 11.6 mV)

I5's slice routed with no router violation. Its flow read +4.0 ps of setup
at SS after the ECO, against +2.9 ps on I4's, so the extra M6 straps took no
timing. The final layout's own figures are in ``signoff.rst``.
