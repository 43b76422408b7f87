At-speed BIST runs
==================

The gate-level BIST run drives the final top netlist, with the final slice
netlist under each of ``u_slice0`` to ``u_slice3``, from X with the kit's cell
models and the SRAM models. ``clk`` runs at 952 ps and ``pclk`` at 5 ns, as in
the ``bist`` mode. The bench starts BIST with one APB write of ``CTRL``, polls
``CTRL.bist`` until it reads 0, and then reads ``BIST_DONE``, ``BIST_FAIL``
and ``STATUS`` over APB. It runs once without a fault and once with a stuck
bit planted in the group table's model and then in slice 2's pending bank 3.
The run is ``make dft-bist``, and ``make signoff`` runs it after the
sign-off of both levels.

D2: per-macro status on the layout of runs S5 and S6
-----------------------------------------------------

Run D1 read the two 22-bit words and compared them as a whole. For D2 the
bench also prints each macro's done and fail bit with its name, in the order
of the interface's macro numbering, so that a failing macro is named in the
log without decoding the word. D2 ran on the final netlists as the build holds
them for commit ``a1dc0d8``, the layouts that runs S5 and S6 judged, with
``DFT_THREADS=3``. It took 10 s of wall time on a loaded machine.

::

    BIST cycles 5420 (no fault)
    BIST fail 000000 (no fault)
    BIST cycles 5420 (fault in fakeram7_256x32)
    BIST fail 000001 (fault in fakeram7_256x32)
    BIST macro  0 done 1 fail 1, group table (planted fault)
    BIST cycles 5420 (fault in u_slice2 pending bank 3)
    BIST fail 010000 (fault in u_slice2 pending bank 3)
    BIST macro 16 done 1 fail 1, u_slice2 pending bank 3 (planted fault)
    dft_bist: pass

In the run without a fault all 22 lines read ``done 1 fail 0``.

================================== ================ ================
Figure                             D1               D2
================================== ================ ================
Cycles, start write to CTRL.bist 0 5,420            5,420
Limit                              20,000           20,000
BIST_DONE, every run               3fffff           3fffff
BIST_FAIL, no fault                000000           000000
BIST_FAIL, group table fault       000001           000001
BIST_FAIL, slice 2 bank 3 fault    010000           010000
Macro named in the log             no               yes
================================== ================ ================

``make dft-sim-selftest`` passed again on the changed bench. The BIST case
with address bit 3 of pending bank 1 tied low in every slice still fails with
``BIST_FAIL reads 084210``, and the watchdog case still stops the run.

The run is zero-delay, because the simulator runs no back-annotated delays,
so it shows connection, function and the cycle count at 952 ps. The timing
of the ``bist`` mode at 952 ps comes from sign-off (runs S5 and S6). The
planted faults are in the SRAM models, not in the netlist.

D3: test-structure run on the layout of commit f128174
------------------------------------------------------

D3 is the test-structure part of ``make check`` on the layout of whole runs
S8 and S9: scan shift through all 56 chains, the gate-level reset from X,
the gate-level BIST with planted faults and the SRAM test-select count.

::

    SCAN SHIFT PASS 10 chains, 1172 shifts
    SCAN SHIFT PASS 46 chains, 1496 shifts
    reset_short: reset: presetn released at 11.000 ns, rst_n at 20.450 ns, cycle 21 reset: 660 cycles watched after release, 0 unknown samples
    BIST cycles 5420 (no fault)
    sram select: PASS no path to or from an SRAM pin has more than one test-select cell

Its first try still released ``rst_n`` at 15.45 ns, the power-on minimum
before the third synchronizer stage, and saw 12,965 unknown samples of
``apb_pready`` and ``apb_pslverr`` after release: the core side sampled the
APB request register before ``pclk`` edge 4 cleared it, which is DR-19. At
the new minimum of 20 ns (commit of the test-structure settings after
``f128174``) no control output is unknown. The timing of the ``bist`` mode at
952 ps comes from whole runs S8 and S9.

================================== ================ ================
Figure                             D2               D3
================================== ================ ================
Cycles, start write to CTRL.bist 0 5,420            5,420
Longest chain                      1,285            1,296
Unknown samples, short reset       0 at 15.45 ns    0 at 20.45 ns
================================== ================ ================
