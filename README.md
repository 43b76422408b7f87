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
the layout of release 1.3's RTL (`make route` on commit `b96de47`,
`runs/signoff.rst`). The slice alone is in `doc/images/dvu_slice_routed.png`.

**Release 1.2 (`aee154f`) is still the last declared release; main holds
release 1.3's RTL and layout, which are not yet declared.** `make route`
from an empty build folder built both levels on commit `b96de47`. The
slice's whole run on that layout gave SIGNOFF PASS under the current locked
limits, which add the requirement's SRAM power to the IR check (S28). The
top's whole run (S29) had passed every check that it had finished when it was
stopped, timing included (setup +19.0 ps, hold +10.7 ps),
but not its bench, coverage, IR drop, DRC, gate-level and mutant checks, so the top is not signed off yet. Every project script passed on
that layout (flat timing in all 12 sessions, the flat clock, the floorplan
check, the test-structure checks and the test listing), except that the
flat targets are open on one pending row: the slice's routed utilization
(`signoff/pending`). `runs/signoff.rst` has the runs. Release 1.2 has the
port faults below and misses the IR drop at the requirement's SRAM power.

Release 1.3 mends these faults of release 1.2. Each of the first four has
a case of the bench that failed on release 1.2's RTL (run B13) and passes
now (B14, `doc/verification.rst`):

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
  `runs/synthesis.rst`), so its cells now fill 70.5% of the frozen
  outline's core by sign-off's count (S28) against the planned 64%.
- At the requirement's SRAM power (4 mW a bank and table, 7 mW a watch
  bitmap, now in the locked limits) release 1.2 drops 1.34% in the slice
  and 2.18% at the top (run I4), over the 1% and 2% shares. The slice grid
  of release 1.3 (denser M5 over the banks and M6 pins every 5.4 um) gives
  0.44% and 1.66% on release 1.2's RTL (run I5, `runs/top_ir.rst`), and
  0.53% in the slice of release 1.3 (S28); the top's drop on release 1.3
  is not measured yet.
- The test description now states that the tester never pulses `clk` and
  `pclk` in one capture cycle, which is the reason for the missing hold
  check between them in `capture`.
- The top's placement moves the grant port's output stage to its pins at
  the east mouth (trial T15, `runs/top_route.rst`), and the repair on the
  global routes aims at 40 ps of setup (T16, T17): `grant_ready` into that
  stage had +2.1 ps on release 1.2's route stage and missed by 3.2 ps on the
  first layout of release 1.3's RTL.

**RTL.** The RTL was frozen at `da7e814` and changed after that only for the
review cases DR-12 to DR-20 (`doc/design_review.rst`): watch and tenant-table
writes that mark queues, a third reset-synchronizer stage so that no port
register samples a first stage, and the stale marks of the round robin; and
for the five mends of release 1.3 above (the APB slave's core side, the
round robin's reopening, the range writes, and the scan engines'
followers). The outlines stay at their RTL-freeze size.

## Targets and results

Each row names the run that made its figure. The slice's figures come from
whole run S28 on the layout of release 1.3's RTL (commit `b96de47`), the
flat figures from the scripts run on that layout, and the interface's
figures from the bench runs named. Where S29, the top's whole run, has not
given a figure, the row says so and gives the flow's own figure or release
1.2's (S25, `aee154f`).

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice | 952 ps (1.05 GHz), setup and hold in every mode and corner | setup +31.6 ps, hold +6.1 ps | whole slice run S28 |
| Core clock, top | same | setup +19.0 ps, hold +10.7 ps (its timing checks passed; the run did not finish) | whole top run S29 |
| Core clock, flat over both levels | same | setup +14.4 ps (SS), hold +8.3 ps (FF), all 12 sessions met | flat timing script on `b96de47` (`runs/signoff.rst`, S28 and S29) |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 999 to 1000 | bench runs tenants, alone, workload in S28 |
| Grant loop without contention | at most 12 cycles | 1 to 7 cycles between grants of one word | bench run alone (B14) |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Burst into one bank from idle (interface, Snoop input) | first 37 snoops taken back to back, the k-th by cycle 2k - 36 | 38 back to back in each of the 16 banks, the 64th in cycle 90 (bound 92) | bench run reset_apb (B9) |
| Drain once snoops stop (interface, Scheduling) | D = 40 + max(P, 12 x ceil(P(s)/ENGINES)) + R x ceil(n/16) x (16 + 12G) | every drain within D, for example 180 queues of 4 tenants in 383 cycles against 3,652 | bench runs reset_apb, alone and workload (B9, M13) |
| One slice alone, 16 one-word tenants (interface, Scheduling) | at least 333 grants per 1,000 cycles | 400 in each slice; one tenant of 64 queues alone in a slice: 64 grants in at most 187 cycles (bound 189) | bench run alone (B14), and sign-off's figure in S28 |
| APB access, pclk cycles from setup to ready (interface, APB) | 6 register, 7 table read or group write, 7 or 8 tenant write, 8 watch read, 9 watch write | as stated for every kind, and 9 for a watch write under a snoop stream | bench run apb (B9) |
| Size | about 280,000 cells | synthesized 63,438 (slice, S28) and 34,052 (top, S6), 287,804 in all, 3% over; the specification's planned size is corrected to about 289,000 | whole run S28, synthesis run S6 |
| Die | at most 18,300 um2 slice, 87,500 um2 top; about 1.5:1 | 162.432 x 112.32 um (18,244 um2); 368.82 x 236.52 um (87,233 um2), 1.56:1 | whole runs S8 and S9 |
| Partition utilization | 64% | slice 67.2% of free rows placed and 69.6% routed (pending: the band is 60 to 68%), 70.5% of the core by sign-off's count; top 66.7% placed, 67.3% routed | floorplan check and flat targets on `b96de47`, whole run S28 |
| Channels | at most 12 um | 11.88 um | flat run F4 |
| Routing layers | slices M1 to M6, top to M7 | held | whole runs S8 and S9 |
| Router DRC, unrouted nets | none | none at either level | whole run S28; the top's route stage and S29's routing check |
| Clock insertion, flat | at most 650 ps | 551.3 ps at SS | flat clock script on `b96de47` |
| Clock skew, flat | at most 120 ps | 44.7 ps at SS | flat clock script on `b96de47` |
| Clock-pin slew at TT | at most 60 ps | slice 57.3 ps (S28); top not measured on release 1.3 (28.3 ps in S25) | whole run S28 |
| Scan chains | at most 1,500 flops, slices identical | slice 10, top 46 in all (longest 1,308), every chain shifts clean | test-structure run D3, again in S25's scripts |
| BIST of 22 macros | within 20,000 cycles | 5,420 cycles on the final netlists | test-structure run D3, again in S25's scripts |
| No unknown control output after reset | none | none, at the power-on minimum | test-structure run D3 |
| Static IR drop, SRAMs at the requirement's power | 3% (1% slice, 2% top) | slice 0.53% (S28); top not measured on release 1.3 (1.66% with the same grid on release 1.2's RTL, I5); release 1.2: slice 1.34%, top 2.18% (fails) | whole run S28, runs I5 and I4 (`runs/top_ir.rst`) |
| Coverage | 90% of lines and branches | slice 100% lines, 99.0% branches (S28); top not measured on release 1.3 (99.7%, 98.8% in S25) | whole run S28 |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 18 of 20 (survivors 0, 3, 94 and 108, S28); top not measured on release 1.3 (26 of 30 at CI on commit `0632734`) | whole run S28 |
| Sign-off, every mode and corner | SIGNOFF PASS | slice PASS (whole run S28); top not finished (S29) | `runs/signoff.rst` |

## What is closed and what is open

Closed in release 1.2 (commit `aee154f`): both levels signed off (SIGNOFF PASS in whole runs S24 and S25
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

Closed on main since release 1.2, on the layout of commit `b96de47`: the
slice's whole sign-off under the current limits (SIGNOFF PASS, S28, IR drop
0.53% at the requirement's SRAM power), flat timing in all 12 sessions, the
flat clock in all 3, and the mends of the five faults above, each with a
bench case that failed before (B13) and passes now (B14).

Open on main:

- The top of release 1.3 is not signed off: its whole run S29 was stopped with timing, crossings, LVS, the grid and routing passed and the
  rest unfinished. The next step is a whole top run on commit `b96de47`'s
  layout, then the release.
- The slice's cells fill 70.5% of its core (S28) against the planned 64%,
  since the followers added 5,200 cells and the outline's area is a goal
  of the specification (at most 18,300 um2). The floorplan check's band
  goes to 68% of free rows after placement.
- Slice mutants 94 (`u_cfg.banks_done` stuck at 1) and 108 (the follower's
  adoption of its holder's cursor bit inverted) survive S28 with no test
  that catches them yet; the order case's bound of three grants a queue in
  one and a half sweeps hides 108. Slice 28 of 30 stays over the bar.
- The cursor sweep's bound is now eight grants of A after B rang, not six:
  scans that follow one another take each A queue once more while B's
  snoop is on its way (`doc/verification.rst`, Cursor sweep).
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
  by release 1.2, and release 1.2 carries the port faults above.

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
