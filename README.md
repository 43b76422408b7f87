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
the layout of commit `fd6cab2`. The slice alone is in
`doc/images/dvu_slice_routed.png`.

**Status: the slice is signed off, the top is not.** Both levels are routed
to GDS at full size and each has had a whole sign-off run in all four modes at
every corner (`runs/signoff.rst`). The slice passes every check in run S5
(SIGNOFF PASS). The top passes every check but mutants and static IR drop in
run S6. That run's verdict is FAIL only because of a pending row for levels
that S5 had made stale, which is now removed; both remaining misses are
listed, but no whole run has read the top with the current list yet. The
figures below come from commit `fd6cab2` (layout) and `5da2b5a` (bench)
unless a row names another run.

**RTL freeze.** The RTL is frozen at commit `da7e814`, which gave each port
register its own first reset stage after the crossing check. Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice | 952 ps (1.05 GHz), setup and hold in every mode and corner | setup +21.0 ps, hold +6.1 ps | whole slice runs S3 and S5 |
| Core clock, top | same | setup +71.3 ps, hold +10.3 ps | whole top runs S4 and S6 |
| Core clock, flat over both levels | same | setup +10.3 ps (SS), hold +11.4 ps (FF), all 12 sessions met | flat run F2, `runs/flat.rst` |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 1000, 1000, 992 | bench runs tenants, alone, workload |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Size | about 280,000 cells | 266,906 (4 x 58,432 + 33,178 logic cells) synthesized | whole runs S3 and S4 |
| Die aspect | about 1.5:1 | 368.82 x 236.52 um, 1.56:1 | flat run F2 |
| Partition utilization | 64% | slice 64.9%, top 63.5% of free rows, routed | flat run F2 |
| Channels | at most 12 um | 11.88 um | flat run F2 |
| Routing layers | slices M1 to M6, top to M7 | held | whole runs S3 and S4 |
| Router DRC, unrouted nets | none | none at either level | whole runs S3 and S4 |
| Clock insertion, flat | at most 650 ps | 555.8 ps at SS | flat run F2 |
| Clock skew, flat | at most 120 ps | 56.1 ps at SS | flat run F2 |
| Clock-pin slew at TT | at most 60 ps | slice 57.3 ps | whole slice run S3 |
| SLVT share | at most 32% of cells | 1.6% over the whole chip | flat run F2 |
| Scan chains | at most 1,500 flops, slices identical | slice 10 (longest 972), top 46 in all (longest 1,285), every chain shifts clean | test-structure run D1 |
| BIST of 22 macros | within 20,000 cycles | 5,420 cycles on the final netlists | test-structure run D1 |
| No unknown control output after reset | none | none, at the power-on minimum | test-structure run D1 |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.67%, top 6.37% VDD and 6.60% VSS (miss) | whole runs S5 and S6 |
| Coverage | 90% of lines and branches | slice 99.6% lines, 99.2% branches; top 99.7%, 99.1% | whole runs S3 and S4 |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 16 of 20, top 24 of 30 and 17 of 20 (miss) | whole runs S5 and S6 |
| Sign-off, every mode and corner | SIGNOFF PASS | slice PASS (S5); top OPEN on mutants and IR drop (S6) | `signoff/pending` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), two Murphi models of the
doorbell protocol and the slice pipeline (`make model`), the RTL (frozen), the
self-checking testbench with twelve runs that all pass on the RTL and on both
levels' synthesized and final netlists, the constraints of both levels in all
four modes, synthesis, placement, clock trees, routing and GDS of both levels,
the slice's views at three corners, equivalence of both levels' last
netlists with their RTL, the crossings of both levels, timing, electrical
limits, DRC and LVS of both levels in the whole runs, flat timing and clock
arrivals across both levels in every mode and corner, the floorplan targets,
and the test-structure checks (scan shift, reset from X, BIST, SRAM test
selects).

Open, each with its figure in `signoff/pending`:

- Mutants at the top: 24 of 30 in runs S4 and S6, against 26. The control draw
  passes (17 of 20). The survivors change engine time, throughput, an order
  that the interface leaves open, or clock power, and no run shows them at the
  ports (`doc/verification.rst`, Mutants).
- Static IR drop at the top: 6.37% VDD and 6.60% VSS in runs S4 and S6,
  against the top's 2%. The check draws each slice's whole current at the
  slice's centre line on its M6 pin stripes, and most of the drop lies in the
  few microns of stripe to the nearest top straps. The top's own channel
  cells next to slice 2 read up to 2.7%. Two feeds have been tried (die-edge
  pins, then the bumps); a denser or wider top grid over the slices is next.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the function checks of
both levels (`signoff run --only lock,design,bench,coverage,mutants`),
synthesis, placement, clock trees, routing and GDS of both levels at full
size, the early sign-off of both placed databases, the equivalence proofs,
and the project's own checks (`make check`: floorplan and routing checks,
flat timing and targets, the test-structure checks, the formal proof of the
reset bypass, and a selftest of each on planted bad inputs). A whole sign-off
run of a level is `signoff run signoff/dvu_slice.toml` and then
`signoff run signoff/dvu.toml`, about 30 and 40 minutes on 8 cores. `make model` runs the protocol models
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
