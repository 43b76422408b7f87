Hand-off runs
=============

``make handoff`` writes the views of both levels from the routed layouts in
the build: GDS, LEF, Liberty at SS, TT and FF, the final netlist with scan,
SPEF at each corner and the SDC of each mode, one folder a level, with a
manifest. The slice's LEF and Liberty are those of its own flow. The top's
are written in a session a corner, from the functional SDC without its
driving cells. Each SDC is written by the timer and then read back with the
netlist and Liberty alone.

H1: the layout of runs S5 and S6
--------------------------------

H1 ran ``make handoff`` on the layouts as the build holds them for commit
``a1dc0d8``, the ones that runs S5 and S6 judged, with four threads a session
and one session at a time. It took 2 minutes 23 seconds of wall time, with
the machine's load average near 20 from other work (1 minute 55 seconds in an
earlier try under a similar load). It wrote 26 files, 715 MB with the working
folder, and every SDC read clean:

::

    handoff: dvu_slice SS parasitics, 65808 nets
    handoff: dvu SS parasitics, 39253 nets
    handoff manifest: 26 files in build/handoff/manifest.txt
    PASS    checked dvu_slice dvu_slice_func.sdc: clocks 1, inputs 109, outputs 92
    note    dvu dvu_func.sdc: apb_paddr[0] is an input that nothing reads, so no path ends there
    note    dvu dvu_func.sdc: apb_paddr[1] is an input that nothing reads, so no path ends there
    PASS    checked dvu dvu_func.sdc: clocks 2, inputs 146, outputs 148

An earlier try failed its own check on the top's ``func`` and ``bist`` SDCs,
which listed ``apb_paddr[0]`` and ``apb_paddr[1]`` as unconstrained
endpoints. Both are inputs that nothing reads, because APB accesses are word
aligned, and flat run F1 had seen the same two. The check now reports an
input without loads as a note and fails on any other unconstrained endpoint.

``make handoff-check-selftest`` made three bad SDCs and the check failed on
each: the committed slice ``func`` file, which sources its common file and
the sign-off installation's procedures, a copy of the hand-off ``shift`` SDC with an unknown
port, and the hand-off ``capture`` SDC without its output delays (92
unconstrained endpoints).

The top's ``func`` and ``bist`` SDCs are the same file, since the two modes
have the same constraints. ASAP7 has one set of extraction rules, so the
three SPEF files of a level hold the same nets. They differ in 37 to 50 lines
of over two million, each in the last digit of one value, and two runs gave
the same files. Not checked here:
the GDS against the layout (sign-off's DRC and LVS judged the same files in
runs S5 and S6), and the top's Liberty against flat timing.

H2: the layout of commit f128174
--------------------------------

H2 ran ``make handoff`` on the layout of whole runs S8 and S9 in 1 minute 43
seconds. It wrote the manifest's files again, and each of the eight SDCs
(four modes a level) read back with only the netlist and the Liberty, with no
unmatched name and no unconstrained endpoint (8 PASS lines, 0 FAIL). The top's
unread ``apb_paddr[1:0]`` are notes as before. The GDS and netlists are those
that S8 and S9 judged.

H3: from a clean checkout of commit f2cf66c
-------------------------------------------

H3 ran ``make handoff`` in the clone of the release run (S10 to S13 in
``signoff.rst``), on the layout that ``make signoff`` had rebuilt there from
an empty build folder. It took 1 minute 5 seconds and wrote the 26 files of
the manifest. All eight SDCs read back with only the netlist and the Liberty
(8 PASS lines, 0 FAIL), with the notes on ``apb_paddr[1:0]`` as before:

::

    handoff manifest: 26 files in build/handoff/manifest.txt
    PASS    checked dvu_slice dvu_slice_func.sdc: clocks 1, inputs 109, outputs 92
    PASS    checked dvu dvu_func.sdc: clocks 2, inputs 146, outputs 148

H4: from a clean checkout of commit e2457c5, release 1.1
--------------------------------------------------------

H4 ran ``make handoff THREADS=8`` in the clone of the release runs (S17 to
S20 in ``signoff.rst``), after them, on the layout that those runs judged:
the slice of S8 and the top re-routed for the scan chain 5 budget. It took
1 minute 15 seconds and wrote the 26 files of the manifest. All eight SDCs
read back with only the netlist and the Liberty (8 PASS lines, 0 FAIL), with
the notes on ``apb_paddr[1:0]`` as before:

::

    handoff manifest: 26 files in build/handoff/manifest.txt
    PASS    checked dvu_slice dvu_slice_func.sdc: clocks 1, inputs 109, outputs 92
    PASS    checked dvu dvu_func.sdc: clocks 2, inputs 146, outputs 148

The hand-off SDCs of the top budget ``scan_in[5]`` and ``scan_out[5]``
against ``pclk`` in every mode, as the constraints do. Each Liberty view was
written in a session of its own corner, from an SDC without driving cells.

H5: from a clean checkout of commit aee154f, release 1.2
--------------------------------------------------------

H5 ran ``make handoff THREADS=8`` in the clone of the release runs (S24 to
S27 in ``signoff.rst``), after them, on the layout that those runs judged:
the slice of S8 and the top of T13. It took 1 minute 15 seconds and wrote
the 26 files of the manifest. All eight SDCs read back with only the netlist
and the Liberty (8 PASS lines, 0 FAIL):

::

    handoff manifest: 26 files in build/handoff/manifest.txt
    PASS    checked dvu_slice dvu_slice_func.sdc: clocks 1, inputs 109, outputs 92
    PASS    checked dvu dvu_func.sdc: clocks 2, inputs 146, outputs 148

The slice's views are those of H4, since its layout did not change. The
top's netlist and views are new, with the port buffer on ``rst_n``.

H6: from a clean checkout of commit afeeedd, release 1.4
--------------------------------------------------------

H6 ran ``make handoff THREADS=2`` in the clone of the whole runs S34 and
S35 (``signoff.rst``), beside S34, on the layout that those runs judged:
the slice of release 1.4 and the top of T19. It took 1 minute 17 seconds
and wrote the 26 files of the manifest. All eight SDCs read back with only
the netlist and the Liberty (8 PASS lines, 0 FAIL). The top's func and
bist SDCs also note that nothing reads ``apb_paddr[1:0]``, the byte offset
that sign-off's configuration allows (``[[allow]]``)::

    handoff manifest: 26 files in build/handoff/manifest.txt
    PASS    checked dvu_slice dvu_slice_func.sdc: clocks 1, inputs 109, outputs 92
    PASS    checked dvu dvu_func.sdc: clocks 2, inputs 146, outputs 148

Both levels' netlists and views are new.

H7: from a clean checkout of commit 170315c, release 1.5
--------------------------------------------------------

H7 ran ``make handoff THREADS=8`` in the clone of the whole runs S36 and
S37 (``signoff.rst``), after them, on the layout that those runs judged. It
wrote the 26 files of the manifest, and all eight SDCs read back with only
the netlist and the Liberty (8 PASS lines, 0 FAIL), with the same notes on
``apb_paddr[1:0]`` as H6::

    handoff manifest: 26 files in build/handoff/manifest.txt
    PASS    checked dvu_slice dvu_slice_func.sdc: clocks 1, inputs 109, outputs 92
    PASS    checked dvu dvu_func.sdc: clocks 2, inputs 146, outputs 148

Both levels' netlists and views are new.
