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
the layout of release 1.2 (run T13, `runs/top_route.rst`). The slice alone,
unchanged since release 1.0, is in `doc/images/dvu_slice_routed.png`.

**Release 1.2 is commit `aee154f`**, the last release that signed off:
`make signoff` from a clean checkout of it gave SIGNOFF PASS for the slice
(whole run S24) and the top (S25), every project script passed, the
release bars passed (S26, S27), and `make handoff` ran (H5). The runs are in
`runs/signoff.rst` and `runs/handoff.rst`.

**Main has moved on from release 1.2, and its new layout has not yet been
signed off in a whole run.** Release 1.2 has faults at its ports that main
mends, and it does not meet the static IR drop at the SRAM power that the
requirements fix:

- A write that ends with `apb_pslverr` under a short `rst_n` (10 to 12 ns)
  could still be performed once the core left reset. The core side of the
  APB slave now leaves reset waiting for the request to drop. Mended on
  main, with the short-reset case of the reset_core run.
- A tenant that becomes pending while another is alone waited behind up to
  16 of the lone tenant's visits. The round robin now reopens a lone tenant
  only while at most one of its visits has deficit left, and searches again
  when a pick made while its tenant was alone cannot open. Mended on main,
  with the newcomer case of the cases run.
- A `TENANT_LO` write that disabled a tenant left its open visits on the
  old range, so queues of a group handed over could be granted with the old
  tenant. Every write that moves the range now reaches the open visits.
  Mended on main, with the hand-over case of the cases run.
- With one tenant alone and several scans of it in flight in a slice,
  scans that passed over a word another scan held took the lowest bits of
  the next words and dropped their cursor moves, so some queues were never
  granted while the tenant stayed backlogged and others many times. A scan
  now never passes over its first word while it is reserved: it follows the
  scan of its tenant that holds it and takes the next bit from that scan's
  write-back, one a cycle (`doc/slice.rst`, Followers). Mended on main, with
  the order case of the alone run (every queue 1 or 2 grants over one and a
  half sweeps). The followers add 5,200 cells to the slice (run S6,
  `runs/synthesis.rst`), so its cells now need 67% utilization of the
  frozen outline against the planned 64%.
- At the requirement's SRAM power (4 mW a bank and table, 7 mW a watch
  bitmap, now in the locked limits) release 1.2 drops 1.34% in the slice
  and 2.18% at the top (run I4), over the 1% and 2% shares. Main's slice
  grid (denser M5 over the banks and M6 pins every 5.4 um) gives 0.44% and
  1.66% on release 1.2's RTL (run I5, `runs/top_ir.rst`).
- The test description now states that the tester never pulses `clk` and
  `pclk` in one capture cycle, which is the reason for the missing hold
  check between them in `capture`.
- The top's placement moves the grant port's output stage to its pins at
  the east mouth (trial T15, `runs/top_route.rst`), which took the setup
  slack of `grant_ready` into the stage from +2.1 ps to +34.2 ps after the
  route stage's repair.

**RTL.** The RTL was frozen at `da7e814` and changed after that only for the
review cases DR-12 to DR-20 (`doc/design_review.rst`): watch and tenant-table
writes that mark queues, a third reset-synchronizer stage so that no port
register samples a first stage, and the stale marks of the round robin. The outlines stay at their RTL-freeze size.

## Targets and results

Each row names the run that made its figure. Unless a row says otherwise,
the figures are those of release 1.2, commit `aee154f`. Release 1.2's `make signoff`
(whole runs S24 and S25 and its scripts, `runs/signoff.rst`) read the
slice's figures of S8 again on the same slice layout, and the top's on the
top of T13. Its scripts read the utilization routed (slice 66.0%, top
67.0%). The interface's figures come from the bench runs named.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice | 952 ps (1.05 GHz), setup and hold in every mode and corner | setup +18.8 ps, hold +7.7 ps | whole slice runs S8, S17 and S24 |
| Core clock, top | same | setup +27.4 ps, hold +12.5 ps (top of T13) | whole top run S25 |
| Core clock, flat over both levels | same | setup +9.5 ps (SS), hold +9.0 ps (FF), all 12 sessions met | flat run F8 (`runs/flat.rst`), again in S24 and S25's scripts |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 1000, 1000, 999 | bench runs tenants, alone, workload in S9; 999 again in S25 |
| Grant loop without contention | at most 12 cycles | 7 to 10 cycles between grants of one word | bench run alone (B3) |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Burst into one bank from idle (interface, Snoop input) | first 37 snoops taken back to back, the k-th by cycle 2k - 36 | 38 back to back in each of the 16 banks, the 64th in cycle 90 (bound 92) | bench run reset_apb (B9) |
| Drain once snoops stop (interface, Scheduling) | D = 40 + max(P, 12 x ceil(P(s)/ENGINES)) + R x ceil(n/16) x (16 + 12G) | every drain within D, for example 180 queues of 4 tenants in 383 cycles against 3,652 | bench runs reset_apb, alone and workload (B9, M13) |
| One slice alone, 16 one-word tenants (interface, Scheduling) | at least 333 grants per 1,000 cycles | 400 in each slice | bench run alone (B9), and sign-off's figure in S24 and S25 |
| APB access, pclk cycles from setup to ready (interface, APB) | 6 register, 7 table read or group write, 7 or 8 tenant write, 8 watch read, 9 watch write | as stated for every kind, and 9 for a watch write under a snoop stream | bench run apb (B9) |
| Size | about 280,000 cells | 272,130 cells over both levels as sign-off totals them (4 x 59,650 + 33,530 logic cells); synthesized 59,695 (slice) and 33,537 (top) | whole runs S24 and S25 |
| Die | at most 18,300 um2 slice, 87,500 um2 top; about 1.5:1 | 162.432 x 112.32 um (18,244 um2); 368.82 x 236.52 um (87,233 um2), 1.56:1 | whole runs S8 and S9 |
| Partition utilization | 64% | slice 64.1%, top 65.4% of free rows, placed; routed 66.0% and 67.0% | flat run F4; routed in S25's scripts |
| Channels | at most 12 um | 11.88 um | flat run F4 |
| Routing layers | slices M1 to M6, top to M7 | held | whole runs S8 and S9 |
| Router DRC, unrouted nets | none | none at either level | whole runs S24 and S25 |
| Clock insertion, flat | at most 650 ps | 567.3 ps at SS (534.8 ps in F4, before DR-20) | S25's flat clock script |
| Clock skew, flat | at most 120 ps | 62.4 ps at SS (34.1 ps in F4, before DR-20) | S25's flat clock script |
| Clock-pin slew at TT | at most 60 ps | slice 56.7 ps, top 28.3 ps | whole runs S24 and S25 |
| Scan chains | at most 1,500 flops, slices identical | slice 10, top 46 in all (longest 1,308), every chain shifts clean | test-structure run D3, again in S25's scripts |
| BIST of 22 macros | within 20,000 cycles | 5,420 cycles on the final netlists | test-structure run D3, again in S25's scripts |
| No unknown control output after reset | none | none, at the power-on minimum | test-structure run D3 |
| Static IR drop, SRAMs at the requirement's power | 3% (1% slice, 2% top) | main's slice grid on release 1.2's RTL: slice 0.44%, top 1.66%; release 1.2 itself: slice 1.34%, top 2.18% (fails) | runs I5 and I4 (`runs/top_ir.rst`); release 1.2's whole runs read 0.57% and 1.24% with the SRAMs at Liberty power only |
| Coverage | 90% of lines and branches | slice 99.7% lines, 98.5% branches; top 99.7%, 98.8% | whole runs S24 and S25 |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 18 of 20; top 27 of 30 and 17 of 20 (survivors 0, 21 and 30) | whole runs S24 and S25, release runs S26 and S27 |
| Sign-off, every mode and corner | SIGNOFF PASS | slice PASS (whole run S24, release run S26); top PASS (whole run S25, release run S27) | `runs/signoff.rst` |

## What is closed and what is open

The sign-off figures are from release 1.2, commit `aee154f`. Closed in
release 1.2: both levels signed off (SIGNOFF PASS in whole runs S24 and S25
and in release runs S26 and S27) under the limits of that time, and
`signoff/pending` is empty. That covers the specification
and interface (`doc/`), with the burst, drain, one-slice and APB access
figures derived in the specification; the review table with DR-1 to DR-20;
two Murphi models of the doorbell protocol and the slice pipeline
(`make model`); the RTL; the self-checking testbench with twelve runs that
pass on the RTL, and that checks each interface figure in every slice, bank
and engine; twelve planted faults of the review cases, each caught
(`make bench-faults`, B12); the constraints of both levels in all four
modes; synthesis, placement, clock trees, routing and GDS of both levels;
the top's power grid (IR drop 1.24% against 2%); equivalence of both levels'
last netlists with their RTL; the crossings, timing, electrical limits, DRC
and LVS of both levels; both levels' mutants (slice 28 of 30, top 27 of 30);
flat timing and clock arrivals across both levels in every mode and corner
(F8, and again in release 1.2's `make signoff`); the floorplan targets; the test-structure
checks (scan shift, reset from X, gate-level BIST, SRAM test selects); the
hand-off views of release 1.2 (`make handoff`, run H5 in
`runs/handoff.rst`); the test description (`doc/test.rst`); and the budgets
(`doc/integration.rst`).

Open on main:

- No layout of main's RTL and grid has been signed off. Main needs
  synthesis and layout of both levels again, equivalence, whole sign-off
  of both levels under the current limits (which add the SRAM power to the
  IR check), flat timing and the test-structure checks. The IR figures of
  main's grid come from run I5 on release 1.2's RTL.
- The specification's worst-line budget of the top's grid comes to 2.5% at
  the new slice current, over the 2% share, while sign-off's centre lines
  read 1.66% (specification, Power grid). A slice current drawn on a
  worse-placed line is not held to 2%.
- The short-reset case sweeps `CTRL` and `BASE` writes only, with the
  10 ns pulse, and the model accepts a tenant's old range for the 40
  refetches after a range write's answer (`doc/verification.rst`).
- The function check of main's top (CI run of commit `0632734`) catches 26
  of 30 mutants, exactly the bar: mutant 1 of the draw (the tenant match of
  a result's clear in the round robin's pending copies, inverted) passed
  every run, while release 1.2's workload run caught it.
- A `rst_n` pulse far shorter than the interface's 10 ns may now leave an
  APB access waiting until `presetn`, since the core side waits for a
  request that the slave never drops.

Open in release 1.2, none of which fails a check:

- Top mutant 30 of the new draw survives (one visit slot's slice pick among
  pairs with a scan in flight names the wrong slice when the last slice
  issued is 0 or 2). By our reading of the RTL the slot then picks nothing
  for a cycle or two, until a result makes a pair fresh, so only when a
  scan is sent changes. No probe has confirmed this. With 0 and 21, which
  change only an order the interface leaves free or clock power, the top is
  within the bar (27 of 30 against 26).
- Release 1.1 (`e2457c5`) carries the fault of DR-20 and should be replaced
  by release 1.2.

Weaknesses of the bench, listed in `doc/verification.rst` (Known misses),
besides those of earlier cases:

- The drain bound reaches top mutant 2's state only at some alignments of
  its enables, and it sweeps two start edges for it. A change of the
  workload run before it can move the state out of the sweep.
- The range grow case fails only when a count summed over the slices is
  zero, and no bad input was tried for a count of one slice alone.
- The APB figure for a watch write under a snoop stream holds only at the
  stated periods, since (19 + 2) x 0.952 ns is 8 ps under four `pclk`
  periods.
- The twelve runs take about 28 s on an idle machine, and sign-off noted
  42 s (S25) and 43 s (S24) when it ran them on a loaded machine, over the
  40 s that the design file gives, so the gate-level and mutant checks take
  longer. This is a note of the bench check, not a failure.
- The flat clock skew rose from 34.1 ps (F4) to 62.4 ps at SS with the
  re-routed top, against a limit of 120 ps, and the top's routed wire
  length from 391 mm to 485 mm with the stale marks of DR-20. Neither was
  worked on.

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
