Runs
====

One line for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Before the clock
trees are built, clocks are ideal and hold is only an indication. Routed runs
give setup at SS and hold at FF on extracted wires, as the flow reads them,
and the router's marker count.

=========================== ============ ========= ======= ======= ============ ===== =============== ==============================
Run                         Stage        WNS ps    TNS ps  Hold ps Overflow     DRC   Area um2        Record
=========================== ============ ========= ======= ======= ============ ===== =============== ==============================
Synthesis S1, slice         synthesis    +4 (est.) 0       n/m     n/m          n/m   10,322          ``synthesis.rst``
Synthesis S1, top           synthesis    +3 (est.) 0       n/m     n/m          n/m   5,410           ``synthesis.rst``
Synthesis S3, slice         synthesis    +2 (est.) 0       n/m     n/m          n/m   10,403          ``synthesis.rst``
Synthesis S5, top           synthesis    -6 (est.) n/m     n/m     n/m          n/m   5,616           ``synthesis.rst``
Slice R1                    placement    +51.7     0       n/m     n/m          n/m   n/m             ``slice_place.rst``
Slice R9                    placement    +56.5     0       -5.4    none over    n/m   die 18,437      ``slice_place.rst``
Slice R10                   placement    +49.0     0       -5.4    not run      n/m   die 18,244      ``slice_place.rst``
Top run 1                   placement    +52.8     0       +1.6    not run      n/m   cells 5,402     ``top_place.rst``
Top run 4                   placement    +71.5     0       -6.4    123% max     n/m   cells 5,511     ``top_place.rst``
Top run 5                   placement    +72.1     0       +0.4    not run      n/m   cells 5,631     ``top_place.rst``
Slice T3                    routed, GDS  +7.6      0       +9.1    none         0     cells 11,837    ``slice_route.rst``
Top T9                      routed, GDS  +52.8     0       +8.6    none         0     cells 5,582     ``top_route.rst``
Slice S3, whole sign-off    sign-off     +21.0     0       +6.1    none         0     cells 58,476    ``signoff.rst``
Top S4, whole sign-off      sign-off     +71.3     0       +10.3   none         0     cells 33,185    ``signoff.rst``
Slice S5, whole sign-off    sign-off     +21.0     0       +6.1    none         0     cells 58,476    ``signoff.rst``
Top S6, whole sign-off      sign-off     +71.3     0       +10.3   none         0     cells 33,185    ``signoff.rst``
Flat F2, both levels        flat timing  +10.3     0       +11.4   n/m          n/m   n/m             ``flat.rst``
Slice S7, whole sign-off    sign-off     +17.9     0       +7.7    none         0     cells 59,695    ``signoff.rst``
Slice S8, whole sign-off    sign-off     +18.8     0       +7.7    none         0     cells 59,695    ``signoff.rst``
Top I3, power and IR        IR drop      n/m       n/m     n/m     none         0     n/m             ``top_ir.rst``
Top S9, whole sign-off      sign-off     +62.4     0       +9.5    none         0     cells 33,654    ``signoff.rst``
Flat F3, both levels        flat timing  +9.5      0       +9.0    n/m          n/m   n/m             ``flat.rst``
Slice S10, make signoff     sign-off     +18.8     0       +7.7    none         0     cells 59,695    ``signoff.rst``
Top S11, make signoff       sign-off     +62.4     0       +9.5    none         0     cells 33,654    ``signoff.rst``
Slice S17, make signoff     sign-off     +18.8     0       +7.7    none         0     cells 59,695    ``signoff.rst``
Top S18, make signoff       sign-off     +49.3     0       +12.1   none         0     cells 33,654    ``signoff.rst``
Top T13                     routed, GDS  +34.7     0       +12.1   none         0     cells 5,880     ``top_route.rst``
Flat F8, both levels        flat timing  +9.5      0       +9.0    n/m          n/m   n/m             ``flat.rst``
Slice S24, make signoff     sign-off     +18.8     0       +7.7    none         0     cells 59,695    ``signoff.rst``
Top S25, make signoff       sign-off     +27.4     0       +12.5   none         0     cells 33,530    ``signoff.rst``
Slice I4, power and IR      IR drop      n/m       n/m     n/m     n/m          n/m   n/m             ``top_ir.rst``
Top I4, power and IR        IR drop      n/m       n/m     n/m     n/m          n/m   n/m             ``top_ir.rst``
Slice I5, new grid          IR drop      n/m       n/m     n/m     none         0     n/m             ``top_ir.rst``
Top I5, power and IR        IR drop      n/m       n/m     n/m     none         0     n/m             ``top_ir.rst``
Synthesis S6, slice         synthesis    +2 (est.) 0       n/m     n/m          n/m   10,947          ``synthesis.rst``
Synthesis S6, top           synthesis    0 (est.)  0       n/m     n/m          n/m   5,829           ``synthesis.rst``
Top T15                     routed       +49.2     0       +10.7   none         0     n/m             ``top_route.rst``
Top T16                     routed       +5.3      0       +11.1   none         0     n/m             ``top_route.rst``
Top T17                     routed       +14.6     0       +10.4   none         0     n/m             ``top_route.rst``
Slice S28, whole sign-off   sign-off     +31.6     0       +6.1    none         0     cells 63,438    ``signoff.rst``
Slice S30, make signoff     sign-off     +31.6     0       +6.1    none         0     cells 63,438    ``signoff.rst``
Top S31, make signoff       sign-off     n/m       n/m     n/m     none         fails cells 34,052    ``signoff.rst``
Mutants M16, top            function     n/m       n/m     n/m     n/m          n/m   n/m             ``signoff.rst``
Slice S32, make signoff     sign-off     +18.4     0       +6.7    none         0     cells 63,438    ``signoff.rst``
Top S33, make signoff       sign-off     +84.8     0       +3.9    none         0     cells 34,052    ``signoff.rst``
Flat F9, both levels        flat timing  +12.8     0       +10.3   n/m          n/m   n/m             ``flat.rst``
Synthesis S7, slice         synthesis    +1 (est.) 0       n/m     n/m          n/m   10,713          ``synthesis.rst``
Top T18                     routed       +35.0     0       +11.5   none         0     util. 68.3%     ``top_route.rst``
Top T19                     routed       +30.0     0       +11.6   none         0     util. 67.1%     ``top_route.rst``
Mutants M17, slice          function     n/m       n/m     n/m     n/m          n/m   n/m             ``signoff.rst``
Slice S34, make signoff     sign-off     +33.3     0       +3.9    none         0     cells 61,554    ``signoff.rst``
Top S35, make signoff       sign-off     +28.9     0       +10.7   none         0     cells 34,052    ``signoff.rst``
Flat F10, both levels       flat timing  +23.8     0       +5.9    n/m          n/m   n/m             ``signoff.rst``
Synthesis S8, slice         synthesis    +1 (est.) 0       n/m     n/m          n/m   10,698          ``synthesis.rst``
Slice S36, make signoff     sign-off     +15.7     0       +8.4    none         0     cells 61,135    ``signoff.rst``
Top S37, make signoff       sign-off     +19.5     0       +7.6    none         0     cells 34,052    ``signoff.rst``
Flat F11, both levels       flat timing  +1.4      0       +6.7    n/m          n/m   n/m             ``signoff.rst``
Slice S38, release run      sign-off     +15.7     0       +8.4    none         0     cells 61,135    ``signoff.rst``
Top S39, release run        sign-off     +19.5     0       +7.6    none         0     cells 34,052    ``signoff.rst``
Top S40, release run        sign-off     +19.5     0       +7.6    none         0     cells 34,052    ``signoff.rst``
=========================== ============ ========= ======= ======= ============ ===== =============== ==============================

S10 and S11 are the whole runs of ``make signoff`` from a clean checkout of
commit ``f2cf66c``, release 1.0, on the same layout as S8 and S9. S17 and S18
are those of release 1.1, commit ``e2457c5``, on the slice of S8 and the top
re-routed for the scan chain 5 budget; the release runs S19 and S20 are in
``signoff.rst``. S24 and S25 are those of release 1.2, commit ``aee154f``,
on the slice of S8 and the top of T13, re-routed for DR-20 and the port
buffer of ``rst_n``; the release runs S26 and S27 are in ``signoff.rst``. The
release runs S12 and S13 are in ``signoff.rst``. S28 is the slice's whole run on the
layout of release 1.3's RTL (commit ``b96de47``), T15 to T17 the top's
trials on its way. S30 and S31 are the whole runs of ``make signoff`` on
that layout at commit ``0c9ad90``, whose top run failed DRC on the slices'
bank bar vias (M4.W.3) and was stopped. S32 and S33 are those of release
1.3, commit ``064d58f``, on the layout rebuilt with the new bar vias, and F9
is the flat scripts' run in the same ``make signoff``; M16 is the top's
function check on that tree. I4 and I5 judge the
static drop with the SRAMs at the requirement's power: I4 on release 1.2's
layout rebuilt at commit ``a1a0913`` (slice 1.34%, top 2.18%, both over), I5
with the slice grid of commit ``7b4cde4`` (slice 0.44%, top 1.66%). S34 and S35 are those of release 1.4, commit ``afeeedd``, with F10. S36 and S37 are those of release 1.5, commit ``170315c``, and F11 the project's scripts on that layout in the same clone. S38 and S40 are its release runs (``--release``) on commit ``cc29652``; S39, the top's run started beside S38, failed levels and record for want of a whole slice run and was run again as S40. CI rebuilds the layout of S36 and S37, at the RTL-freeze outlines. Sign-off rows give the worst slack over every mode and
corner as sign-off reads it. The top's placement reads the slice's routed
views, which moved its placed WNS to +61.9 ps (``top_route.rst``). The synthesis estimate of run S5 missed by 6 ps on a drop counter, and
placement with repair met it with 72 ps in hand.

Other records:

- ``synthesis.rst``: cell counts of both levels and the choice of ENGINES.
- ``slice_place.rst`` and ``top_place.rst``: each placement run, its cause and
  fix, and what was left unchecked.
- ``slice_route.rst`` and ``top_route.rst``: the clock trees, routing, GDS and
  views, with the sign-off groups run on them.
- ``signoff.rst``: the whole sign-off runs of each level, and
  ``signoff.csv``, their main figures as ``--record`` writes them.
- ``flat.rst``: flat timing, clock arrivals and floorplan targets across both
  levels.
- ``dft.rst``: the at-speed BIST runs on the final netlists (D2). Run D1 of
  the test-structure checks is in Verification, Test-structure checks.
- ``handoff.rst``: the hand-off views of both levels (H1 to H7).
- The testbench's runs and figures are in ``doc/verification.rst``, and the
  protocol models' runs in ``doc/models.rst``.
