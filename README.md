# Zealandia-DVU

Zealandia-DVU is the coherent doorbell virtualization unit of a multi-tenant
CXL NIC. It takes CXL.cache snoops on the doorbell lines of 131,072 transmit
queues, marks the queues pending in four slices of bitmaps, and hands the
transmit scheduler a fair stream of queue IDs by deficit round robin over 256
tenants, sending the coherence agent a refetch that re-arms each line before
its grant. It is built on ASAP7 at 1.05 GHz as two levels: the top `dvu` and
the slice `dvu_slice`, hardened once and placed four times, with 22 SRAMs.

<img src="doc/images/dvu_routed.png" width="400" alt="dvu routed">

The top as routed, with its four slices around the central spine, drawn from
the layout of release 1.0. The slice alone is in
`doc/images/dvu_slice_routed.png`.

**Release 1.0 is commit `f2cf66c`.** `make signoff` ran from a clean
checkout of that commit: it rebuilt both levels to GDS, and the slice signs
off (whole run S10, SIGNOFF PASS), the top passes every check but mutants
(whole run S11, SIGNOFF OPEN), and every project script passes (flat timing
and clock arrivals in every mode and corner, the floorplan targets, scan
shift, reset from X, SRAM test selects, the gate-level BIST run and the test
listing). With the release bars, the slice gives SIGNOFF PASS (run S12) and
the top SIGNOFF FAIL (run S13), because its mutant row is open. The top's
mutants (24 of 30 against 26) stay listed in `signoff/pending` after three
rounds of checks missed them. `make handoff` ran from the same checkout
(run H3). The layout is the one that runs S8 and S9 judged, rebuilt
exactly, so the figures below hold for the release; each row names its run.
The runs are in `runs/signoff.rst` and `runs/handoff.rst`.

After the release, commit `03fc176` added directed bench cases for the review
findings DR-15, DR-16 and DR-18. They were judged by the function checks
M10 and M11 of CI's run on that commit, not by a whole run: both levels'
benches pass, coverage rose (top 99.7% of lines and 98.8% of branches), and
the mutant figures stayed the same (`doc/verification.rst`).

**RTL.** The RTL was frozen at `da7e814` and changed after that only for the
review cases DR-12 to DR-19 (`doc/design_review.rst`): watch and tenant-table
writes that mark queues, and a third reset-synchronizer stage so that no port
register samples a first stage. The outlines stay at their RTL-freeze size.

## Targets and results

The release's `make signoff` (S10, S11 and its scripts) gave every figure
of S8, S9, F3 and D3 again on the same layout, so the rows name the runs in
which each figure was first read.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice | 952 ps (1.05 GHz), setup and hold in every mode and corner | setup +18.8 ps, hold +7.7 ps | whole slice run S8 |
| Core clock, top | same | setup +62.4 ps, hold +9.5 ps | whole top run S9 |
| Core clock, flat over both levels | same | setup +9.5 ps (SS), hold +9.0 ps (FF), all 12 sessions met | flat run F3, `runs/flat.rst` |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 1000, 1000, 999 | bench runs tenants, alone, workload in S9 |
| Grant loop without contention | at most 12 cycles | 7 to 10 cycles between grants of one word | bench run alone (B3) |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Size | about 280,000 cells | 272,254 (4 x 59,650 + 33,654 logic cells) synthesized | whole runs S8 and S9 |
| Die | at most 18,300 um2 slice, 87,500 um2 top; about 1.5:1 | 162.432 x 112.32 um (18,244 um2); 368.82 x 236.52 um (87,233 um2), 1.56:1 | whole runs S8 and S9 |
| Partition utilization | 64% | slice 64.1%, top 65.3% of free rows, placed | flat run F3 |
| Channels | at most 12 um | 11.88 um | flat run F3 |
| Routing layers | slices M1 to M6, top to M7 | held | whole runs S8 and S9 |
| Router DRC, unrouted nets | none | none at either level | whole runs S8 and S9 |
| Clock insertion, flat | at most 650 ps | 537.9 ps at SS | flat run F3 |
| Clock skew, flat | at most 120 ps | 34.0 ps at SS | flat run F3 |
| Clock-pin slew at TT | at most 60 ps | slice 56.7 ps, top 30.7 ps | whole runs S8 and S9 |
| Scan chains | at most 1,500 flops, slices identical | slice 10, top 46 in all (longest 1,296), every chain shifts clean | test-structure run D3 |
| BIST of 22 macros | within 20,000 cycles | 5,420 cycles on the final netlists | test-structure run D3 |
| No unknown control output after reset | none | none, at the power-on minimum | test-structure run D3 |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.57%, top 1.24% | whole runs S8 and S9 |
| Coverage | 90% of lines and branches | slice 99.7% lines, 98.1% branches; top 99.4%, 98.3% | whole runs S8 and S9 |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 18 of 20, top 24 of 30 and 17 of 20 (miss) | whole runs S8 and S9 |
| Sign-off, every mode and corner | SIGNOFF PASS | slice PASS (S8, S10, release S12); top OPEN on mutants (S9, S11), release S13 FAIL on that row | `signoff/pending` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with
DR-1 to DR-19, two Murphi models of the doorbell protocol and the slice
pipeline (`make model`), the RTL, the self-checking testbench with twelve
runs that pass on the RTL and on both levels' synthesized and final
netlists, the constraints of both levels in all four modes, synthesis,
placement, clock trees, routing and GDS of both levels, the top's power grid
(IR drop 1.24% against 2%, `runs/top_ir.rst`), equivalence of both levels'
last netlists with their RTL, the crossings, timing, electrical limits, DRC
and LVS of both levels in whole runs, flat timing and clock arrivals across
both levels in every mode and corner, the floorplan targets, the
test-structure checks (scan shift, reset from X, gate-level BIST, SRAM test
selects), the hand-off views (`make handoff`, runs H2 and H3 in
`runs/handoff.rst` on this layout), the test description (`doc/test.rst`),
the budgets (`doc/integration.rst`), and `make signoff` from a clean
checkout with the release runs (S10 to S13).

Open, with its figure in `signoff/pending`:

- Mutants at the top: 24 of 30 in runs S9 and S11, against 26. The
  control draw passes (17 of 20). Survivor 0 changes only an order that the
  interface leaves free, and 21 and 24 change only clock power. Survivors 2,
  3 and 26 cost engine or set-buffer time that the interface does not bound,
  and the rate and loop checks added for them did not catch them
  (`doc/verification.rst`, Mutants). The cases added after the release
  caught none of them either (M11).

Weaknesses of the bench, listed in `doc/verification.rst` (Known misses),
besides those of earlier cases:

- The directed cases of DR-15, DR-16 and DR-18 each have a weakness, listed
  in `doc/verification.rst` (Known misses): the stale tags of DR-15 are
  reached at only two of the hundred delays, and the bound of DR-18 allows a
  set that waits behind the slice's set queue.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the function checks of
both levels side by side (`signoff run --only
lock,design,bench,coverage,mutants`) and, one after another beside them,
synthesis, placement, clock trees, routing and GDS of both levels at full
size, the early sign-off of both placed databases, the equivalence proofs,
and the project's own checks (`make check`: floorplan and routing checks,
flat timing and targets, the test-structure checks, the formal proof of the
reset bypass, and a selftest of each on planted bad inputs). A whole sign-off
run of a level is `signoff run signoff/dvu_slice.toml` and then
`signoff run signoff/dvu.toml`, about 45 and 40 minutes on 8 to 10 cores.
`make signoff` rebuilds both levels and runs both whole sign-offs and every
project script, with one summary line a step (about 85 minutes on eight
cores from a clean checkout, run S10 and S11), and `make handoff` writes the
hand-off views; both stay outside CI. `make model` runs the protocol models
(outside CI, it needs the Debian package rumur).

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  named with their versions and the steps they run in `tools/README.rst`;
- OpenROAD, Yosys with its slang reader, SymbiYosys, Verilator and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `common/` (SRAM wrappers, synchronizers, clock gate, BIST), `slice/`, `top/` |
| `tb/` | the testbench, its reference model and the macro models |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement scripts and flow settings of both levels |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | the sign-off configuration and design files, with the locked limits |
| `doc/` | specification, interface, integration notes, review table, verification plan |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | cases written by the project, the test-structure checks (`tests/dft`) and the formal proofs of the reset bypass and of the clock gate's substitution |
