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
the layout of main after release 1.1 (run T11, commit `895c941`, the top
re-routed for the round robin of DR-20). The slice alone, unchanged since
release 1.0, is in `doc/images/dvu_slice_routed.png`.

**Release 1.1 is commit `e2457c5`.** `make signoff` ran from a clean
checkout of that commit (a fresh clone of its parent `100e980`, whose
layout was rebuilt there from an empty build folder, brought to it before
any sign-off run), and both levels signed off: the slice in whole run
S17 and the top in whole run S18, both SIGNOFF PASS, and every project
script passed. With the release bars the slice gave SIGNOFF PASS (S19) and
the top SIGNOFF PASS (S20). `make handoff` ran from the same checkout (H4). The runs
are in `runs/signoff.rst` and `runs/handoff.rst`. Release 1.0 (commit
`f2cf66c`, runs S10 to S13 and H3) signed off the slice only, with the top
open on mutants.

Since release 1.0:

- The interface states how many snoops one bank absorbs from idle (37, then
  one every two cycles), a bound on the drain once snoops stop, what one
  slice gives alone (`ENGINES` grants in 12 cycles) and how many `pclk`
  cycles each kind of APB access takes, a watch write under a snoop stream
  included. Each is derived in the specification (Burst, drain and access
  times) and checked by the bench in every slice, bank and engine (B9).
- With these checks the top's bench catches mutants 3 (the bursts, M12) and
  2 (the drain bound, M13). Sign-off's mutant check on this bench gave the
  top 26 of 30 and 17 of 20 (MP1, and again in S18), which meets the bar,
  so `signoff/pending` is empty.
- The DR-16 case checks the lost watch-write set in every slice (B7, B8),
  the DR-18 case is held to the stated access time, which the fault that
  passed before now breaks (B10), and the DR-15 sweep reaches the stale
  tags at 19 of its 50 single-ring steps (was 2 of 100).
- Scan chain 5 is budgeted against `pclk` in every mode, so its ports are
  timed with a hold check instead of as a crossing. The top was re-routed
  for it; the slice's layout is unchanged.
- The figures that moved in the top's first release attempt (S14) were
  looked into: its power lacked the slices' share because no slice run had
  ended on that build, and the excepted endpoints and the new one-slice
  figure were recorded again (S15, S16).

**After release 1.1: DR-20, not yet signed off.** The release 1.1 RTL has a
fault. A tenant whose range grows while one of its scans is in flight can
keep a stale scan tag busy for good, because each new scan of the pair
takes the fresh tag that the next result frees. The pair then never clears,
and `STATUS.idle` stays 0 with no traffic, even after `CTRL.enable` is
written 0 (DR-20 in `doc/design_review.rst`). Integrators of release 1.1
should not rely on `STATUS.idle` after a `TENANT_LO` write that moves a
range under traffic. Main carries the fix and its checks:

- `21e060f`: the round robin sends a pair with a stale tag no new scan
  until its stale tags are freed (specification, DRR).
- `895c941`: the top's hold repair carries the scan modes' budgets of
  `rst_n` and `presetn`. The re-routed top (T11) met setup +30.5 ps and hold
  +8.3 ps by the flow's reading, and flat timing met all 12 sessions (F6).
  The first re-route (T10) had missed hold by 61.8 ps from `rst_n` in the
  scan modes (F5).
- `2b82fd8`: the DR-15 case's last old-range ring is timed from the write,
  so with the stale rule planted out queue 51712 is lost at all 50
  single-ring steps (was 19), and after each step `STATUS.idle` must read 1,
  which the release 1.1 round robin fails at 79 of 100 steps.
  `make bench-faults` plants these four faults in a copy of the RTL and
  requires each to fail the cases run (run B11, `doc/verification.rst`).

No whole or release sign-off run has judged this RTL, bench or top layout
yet, so the targets table below still gives release 1.1's figures. The
top's equivalence proofs passed on the T11 layout. Sign-off's function
checks (`--only lock,design,bench,coverage,mutants`) passed at both levels on
`2b82fd8` (runs M14 for the top and M15 for the slice, not recorded with
`--record`). The top's mutants were drawn again for the changed RTL and
met the bar with survivors 0, 21, 30 and 31 (control 91, 92 and 103).
Survivor 31 takes the freeing of stale tags out, which the DR-15 case
should show as a lost queue; why it passes is not yet known. The bench
runs took 44 s in all on the loaded machine.

**RTL.** The RTL was frozen at `da7e814` and changed after that only for the
review cases DR-12 to DR-19 (`doc/design_review.rst`): watch and tenant-table
writes that mark queues, and a third reset-synchronizer stage so that no port
register samples a first stage. The outlines stay at their RTL-freeze size.

## Targets and results

Each row names the run that made its figure. Release 1.1's `make signoff`
(whole runs S17 and S18 and its scripts, `runs/signoff.rst`) read the
figures of the rows that name S8, S9, F4 and D3 again on the same layout,
except the utilization, which its scripts read routed (slice 66.0%, top
65.8%). The interface's new figures come from the bench runs named.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice | 952 ps (1.05 GHz), setup and hold in every mode and corner | setup +18.8 ps, hold +7.7 ps | whole slice runs S8 and S17 |
| Core clock, top | same | setup +49.3 ps, hold +12.1 ps (re-routed top) | whole top run S18 (and S14) |
| Core clock, flat over both levels | same | setup +9.5 ps (SS), hold +9.0 ps (FF), all 12 sessions met, also on the re-routed top | flat runs F3 and F4 (`runs/flat.rst`), again in S17 and S18's scripts |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 1000, 1000, 999 | bench runs tenants, alone, workload in S9; 999 again in S18 |
| Grant loop without contention | at most 12 cycles | 7 to 10 cycles between grants of one word | bench run alone (B3) |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Burst into one bank from idle (interface, Snoop input) | first 37 snoops taken back to back, the k-th by cycle 2k - 36 | 38 back to back in each of the 16 banks, the 64th in cycle 90 (bound 92) | bench run reset_apb (B9) |
| Drain once snoops stop (interface, Scheduling) | D = 40 + P + R x ceil(n/16) x (16 + 12G) | every drain within D, for example 180 queues of 4 tenants in 383 cycles against 3,652 | bench runs reset_apb, alone and workload (B9, M13) |
| One slice alone, 16 one-word tenants (interface, Scheduling) | at least 333 grants per 1,000 cycles | 400 in each slice | bench run alone (B9), and sign-off's figure in S17 and S18 |
| APB access, pclk cycles from setup to ready (interface, APB) | 6 register, 7 table read or group write, 7 or 8 tenant write, 8 watch read, 9 watch write | as stated for every kind, and 9 for a watch write under a snoop stream | bench run apb (B9) |
| Size | about 280,000 cells | 272,254 cells over both levels as sign-off totals them (4 x 59,650 + 33,654 logic cells); synthesized 59,695 (slice) and 33,661 (top) | whole runs S8 and S9, again in S10 and S11 |
| Die | at most 18,300 um2 slice, 87,500 um2 top; about 1.5:1 | 162.432 x 112.32 um (18,244 um2); 368.82 x 236.52 um (87,233 um2), 1.56:1 | whole runs S8 and S9 |
| Partition utilization | 64% | slice 64.1%, top 65.4% of free rows, placed | flat run F4 |
| Channels | at most 12 um | 11.88 um | flat run F4 |
| Routing layers | slices M1 to M6, top to M7 | held | whole runs S8 and S9 |
| Router DRC, unrouted nets | none | none at either level | whole runs S8 and S9 |
| Clock insertion, flat | at most 650 ps | 534.8 ps at SS | flat run F4 |
| Clock skew, flat | at most 120 ps | 34.1 ps at SS | flat run F4 |
| Clock-pin slew at TT | at most 60 ps | slice 56.7 ps, top 32.7 ps (re-routed top) | whole runs S17 and S18 |
| Scan chains | at most 1,500 flops, slices identical | slice 10, top 46 in all (longest 1,296), every chain shifts clean | test-structure run D3 |
| BIST of 22 macros | within 20,000 cycles | 5,420 cycles on the final netlists | test-structure run D3 |
| No unknown control output after reset | none | none, at the power-on minimum | test-structure run D3 |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.57%, top 1.24% | whole runs S8 and S9, again in S17 and S18 |
| Coverage | 90% of lines and branches | slice 99.7% lines, 98.5% branches; top 99.7%, 98.8% (bench of release 1.1) | whole runs S17 and S18 |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 18 of 20; top 26 of 30 and 17 of 20 (survivors 0, 21, 24 and 26), with the bench of release 1.1 | whole runs S17 and S18, release runs S19 and S20 |
| Sign-off, every mode and corner | SIGNOFF PASS | slice PASS (whole run S17, release run S19); top PASS (whole run S18, release run S20) | `runs/signoff.rst` |

## What is closed and what is open

Closed: both levels are signed off (SIGNOFF PASS in whole runs S17 and
S18 and in release runs S19 and S20), and `signoff/pending` is empty. That
covers the specification and interface (`doc/`), with the burst, drain,
one-slice and APB access figures derived in the specification; the review
table with DR-1 to DR-19; two Murphi models of the doorbell protocol and the
slice pipeline (`make model`); the RTL; the self-checking testbench with
twelve runs that pass on the RTL, and that checks each interface figure in
every slice, bank and engine; the constraints of both levels in all four
modes; synthesis, placement, clock trees, routing and GDS of both levels;
the top's power grid (IR drop 1.24% against 2%, `runs/top_ir.rst`);
equivalence of both levels' last netlists with their RTL; the crossings,
timing, electrical limits, DRC and LVS of both levels; both levels' mutants
(slice 28 of 30, top 26 of 30); flat timing and clock arrivals across both
levels in every mode and corner (F4, and again in S17 and S18's scripts);
the floorplan targets; the test-structure checks (scan shift, reset from X,
gate-level BIST, SRAM test selects); the hand-off views of release 1.1
(`make handoff`, run H4 in `runs/handoff.rst`); the test description
(`doc/test.rst`); and the budgets (`doc/integration.rst`).

Open:

- Main after release 1.1 (DR-20, the top of T11, the bench of B11) has not
  been through `make signoff`, the release runs or `make handoff`. Those
  runs decide the next release.

Open in release 1.1, none of which fails a check:

- Top mutant 26 survives (the DR-11 busy mark misses one tag of one visit
  slot). Its extra scan comes back empty and costs one engine loop, which
  the one-slice figure leaves room for: 399 grants in 1,000 cycles against
  400 without it and the bound of 333 (M12). With 0, 21 and 24, which
  change only an order the interface leaves free or clock power, it stays
  within the bar.

Weaknesses of the bench, listed in `doc/verification.rst` (Known misses),
besides those of earlier cases:

- The drain bound reaches top mutant 2's state only at some alignments of
  its enables, and it sweeps two start edges for it. A change of the
  workload run before it can move the state out of the sweep.
- In release 1.1 the range grow of DR-15 reaches the stale tags at 19 of
  its 50 single-ring steps (with the stale rule taken out, B10). On main it
  reaches them at all 50 (B11).
- The APB figure for a watch write under a snoop stream holds only at the
  stated periods, since (19 + 2) x 0.952 ns is 8 ps under four `pclk`
  periods.
- The twelve runs take 28.3 s on an idle machine, and sign-off noted 42 s
  (S17) and 44 s (S19) when it ran them on a loaded machine, over the 40 s
  that the design file gives, so the gate-level and mutant checks take
  longer than in release 1.0. This is a note of the bench check, not a
  failure.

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
`signoff run signoff/dvu.toml`, 28 and 40 minutes with `-j 14` (S17 and
S18). `make signoff` rebuilds both levels and runs both whole sign-offs and
every project script, with one summary line a step (88 minutes with
`THREADS=8 SIGNOFF_ARGS="-j 14"` on a built layout for release 1.1; the
layout step took about seven minutes from an empty build folder), and
`make handoff` writes the hand-off views; both stay outside CI. `make model` runs the protocol models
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
