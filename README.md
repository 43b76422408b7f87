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
the layout of release 1.3 (`make route` on commit `fc70130`, pictures in
commit `064d58f`, `runs/signoff.rst`). The slice alone is in
`doc/images/dvu_slice_routed.png`.

**Release 1.3 is commit `064d58f`.** Both levels of
its layout gave SIGNOFF PASS in whole runs on that commit under the current
locked limits, which add the requirement's SRAM power to the IR check: the
slice in S32 and the top in S33, both from `make signoff` on a clean clone
of that commit, and every project script passed on that layout, run by its
own target in the same clone (F9, `runs/signoff.rst`), except that the flat
targets read open on one row of `signoff/pending`. No release run
(`signoff run --release`) was made for release 1.3. `signoff/pending` holds
one row of the project's own, the slice's routed utilization, which the
flat targets read as open; sign-off has no pending item. Release 1.2
(`aee154f`) has the port faults below and misses the IR drop at the
requirement's SRAM power, and should be replaced by release 1.3.

Release 1.3 mends these faults of release 1.2. Each of the first four has
a case of the bench that failed on release 1.2's RTL (run B13) and passes
now (B14, `doc/verification.rst`):

- A write that ends with `apb_pslverr` under a short `rst_n` (10 to 12 ns)
  could still be performed once the core left reset. The core side of the
  APB slave now leaves reset waiting for the request to drop. Tested by the
  short-reset case of the reset_core run.
- A tenant that becomes pending while another is alone waited behind up to
  16 of the lone tenant's visits. The round robin now reopens a lone tenant
  only while at most one of its visits has deficit left, and searches again
  when a pick made while its tenant was alone cannot open. Tested by the
  newcomer case of the cases run.
- A `TENANT_LO` write that disabled a tenant left its open visits on the
  old range, so queues of a group handed over could be granted with the old
  tenant. Every write that moves the range now reaches the open visits.
  Tested by the hand-over case of the cases run.
- With one tenant alone and several scans of it in flight in a slice,
  scans that passed over a word another scan held took the lowest bits of
  the next words and dropped their cursor moves, so some queues were never
  granted while the tenant stayed backlogged and others many times. A scan
  now never passes over its first word while it is reserved: it follows the
  scan of its tenant that holds it and takes the next bit from that scan's
  write-back, one a cycle (`doc/slice.rst`, Followers). Tested by the order
  case of the alone run (every queue 1 or 2 grants over one and a half
  sweeps). The followers add 5,200 cells to the slice (run S6,
  `runs/synthesis.rst`), so its cells now fill 70.1% of the frozen
  outline's core by sign-off's count (S32) against the planned 64%.
- At the requirement's SRAM power (4 mW a bank and table, 7 mW a watch
  bitmap, now in the locked limits) release 1.2 drops 1.34% in the slice
  and 2.18% at the top (run I4), over the 1% and 2% shares. Release 1.3's
  slice grid (denser M5 over the banks and M6 pins every 5.4 um) gives
  0.43% in the slice (S32) and 1.67% at the top (S33).
- The test description now states that the tester never pulses `clk` and
  `pclk` in one capture cycle, which is the reason for the missing hold
  check between them in `capture`.
- The top's placement moves the grant port's output stage to its pins at
  the east mouth (trial T15, `runs/top_route.rst`), and the repair on the
  global routes aims at 40 ps of setup (T16, T17).
- The vias from the banks' M4 supply bars to the slice grid's M5 straps
  now have one row of cuts on a 72 nm M4 plate: the kit's rule gave them the
  bar's 96 nm, an even multiple of M4's minimum width (rule M4.W.3), which
  the top's DRC windows found in S31.
- The cases run now puts a visit into each of the round robin's sixteen
  slots and checks that it closes once its tenant has nothing left pending
  (Visit slots in `doc/verification.rst`), which catches the top's mutant
  1 of the current draw.

**RTL.** The RTL was frozen at `da7e814` and changed after that only for the
review cases DR-12 to DR-20 (`doc/design_review.rst`): watch and tenant-table
writes that mark queues, a third reset-synchronizer stage so that no port
register samples a first stage, and the stale marks of the round robin; and
for the four RTL mends of release 1.3 above (the APB slave's core side, the
round robin's reopening, the range writes, and the scan engines'
followers). The outlines stay at their RTL-freeze size.

## Targets and results

Each row names the run that made its figure. The slice's figures come from
whole run S32 and the top's from whole run S33, both on the layout of
release 1.3 (commit `064d58f`), the flat figures from the project's scripts
on that layout (F9), and the interface's figures from the bench runs named.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice | 952 ps (1.05 GHz), setup and hold in every mode and corner | setup +18.4 ps, hold +6.7 ps | whole slice run S32 |
| Core clock, top | same | setup +84.8 ps, hold +3.9 ps | whole top run S33 |
| Core clock, flat over both levels | same | setup +12.8 ps (SS), hold +10.3 ps (FF), all 12 sessions met | flat timing script, F9 |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 999 to 1000 | bench runs tenants, alone, workload in S32 and S33 |
| Grant loop without contention | at most 12 cycles | 1 to 7 cycles between grants of one word | bench run alone (B14) |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Burst into one bank from idle (interface, Snoop input) | first 37 snoops taken back to back, the k-th by cycle 2k - 36 | 38 back to back in each of the 16 banks, the 64th in cycle 90 (bound 92) | bench run reset_apb (B9) |
| Drain once snoops stop (interface, Scheduling) | D = 40 + max(P, 12 x ceil(P(s)/ENGINES)) + R x ceil(n/16) x (16 + 12G) | every drain within D, for example 180 queues of 4 tenants in 383 cycles against 3,652 | bench runs reset_apb, alone and workload (B9, M13) |
| One slice alone, 16 one-word tenants (interface, Scheduling) | at least 333 grants per 1,000 cycles | 400 in each slice; one tenant of 64 queues alone in a slice: 64 grants in at most 187 cycles (bound 189) | bench run alone (B14), and sign-off's figure in S32 and S33 |
| APB access, pclk cycles from setup to ready (interface, APB) | 6 register, 7 table read or group write, 7 or 8 tenant write, 8 watch read, 9 watch write | as stated for every kind, and 9 for a watch write under a snoop stream | bench run apb (B9) |
| Size | about 280,000 cells | synthesized 63,438 (slice, S32) and 34,052 (top, S33), 287,804 in all; the specification's planned size is corrected to about 289,000 | whole runs S32 and S33 |
| Die | at most 18,300 um2 slice, 87,500 um2 top; about 1.5:1 | 162.432 x 112.32 um (18,244 um2); 368.82 x 236.52 um (87,233 um2), 1.56:1 | whole runs S32 and S33 |
| Partition utilization | 64% | slice 66.9% of free rows placed and 69.1% routed (pending: the band is 60 to 68%), 70.1% of the core by sign-off's count; top 67.0% placed, 67.3% routed | floorplan check and flat targets (F9), whole run S32 |
| Channels | at most 12 um | 11.88 um | flat run F4 (the outlines are unchanged) |
| Routing layers | slices M1 to M6, top to M7 | held | whole runs S32 and S33 |
| Router DRC, unrouted nets | none | none at either level | whole runs S32 and S33 |
| Clock insertion, flat | at most 650 ps | 581.2 ps at SS | flat clock script, F9 |
| Clock skew, flat | at most 120 ps | 75.5 ps at SS | flat clock script, F9 |
| Clock-pin slew at TT | at most 60 ps | slice 59.0 ps (S32), top 32.0 ps (S33) | whole runs S32 and S33 |
| Scan chains | at most 1,500 flops, slices identical | slice 10, top 46 in all (longest 1,312), every chain shifts clean | test-structure scripts on `064d58f` (F9) |
| BIST of 22 macros | within 20,000 cycles | 5,431 cycles on the final netlists | test-structure scripts on `064d58f` (F9) |
| No unknown control output after reset | none | none, at the power-on minimum | test-structure scripts on `064d58f` (F9) |
| Static IR drop, SRAMs at the requirement's power | 3% (1% slice, 2% top) | slice 0.43% (S32), top 1.67% (S33); release 1.2: slice 1.34%, top 2.18% (fails) | whole runs S32 and S33, run I4 (`runs/top_ir.rst`) |
| Coverage | 90% of lines and branches | slice 100% lines, 99.0% branches (S32); top 100% lines, 99.2% branches (S33) | whole runs S32 and S33 |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 18 of 20 (survivors 0, 3, 94 and 108, S32); top 26 of 30 and 17 of 20 (survivors 0, 21, 24 and 30) (S33) | whole runs S32 and S33 |
| Sign-off, every mode and corner | SIGNOFF PASS | slice PASS (S32), top PASS (S33) | `runs/signoff.rst` |

## What is closed and what is open

Closed in release 1.3 (commit `064d58f`): both levels signed off (SIGNOFF
PASS in whole runs S32 and S33) under the current locked limits, with the
static IR drop at the requirement's SRAM power; the mends of the five faults
above, each with a bench case that failed before (B13) and passes now (B14);
the DRC of the bank bar vias; flat timing and clock arrivals across both
levels in every mode and corner, the floorplan targets but one (below), the
test-structure checks (scan shift, reset from X, gate-level BIST, SRAM test
selects) and the test listing, all from the project's scripts on that
layout (F9). That covers the specification and interface (`doc/`), with
the burst, drain, one-slice and APB access figures derived in the
specification; the review table with DR-1 to DR-20; two Murphi models of the
doorbell protocol and the slice pipeline (`make model`); the RTL; the
self-checking testbench with twelve runs that pass on the RTL and check each
interface figure in every slice, bank and engine; twelve planted faults of
the review cases, each caught (`make bench-faults`, B12); the constraints of
both levels in all four modes; synthesis, placement, clock trees, routing and
GDS of both levels; equivalence of both levels' last netlists with their RTL;
the crossings, timing, electrical limits, DRC and LVS of both levels; both
levels' mutants; the test description (`doc/test.rst`); and the budgets
(`doc/integration.rst`).

Open:

- The slice's cells fill 70.1% of its core (S32) against the planned 64%,
  and 69.1% of its free rows after routing against the floorplan band of 60
  to 68% (`signoff/pending`), since the followers added 5,200 cells and the
  outline's area is a goal of the specification (at most 18,300 um2).
- The hand-off views (`make handoff`) were last written for release 1.2
  (run H5); release 1.3's were not written.
- No release run (`signoff run --release`) was made for release 1.3.
- Slice mutants 94 (`u_cfg.banks_done` stuck at 1) and 108 (the follower's
  adoption of its holder's cursor bit inverted) survive with no test that
  catches them; the order case's bound of three grants a queue in one and a
  half sweeps hides 108. The top's survivors 0, 21, 24 and 30 change only
  an order that the interface leaves free, clock power, or the cycle in
  which a scan is sent (`doc/verification.rst`, Mutants).
- The DRC check runs the deck on a fifth of each level's windows, so a
  fault of the slice's layout can pass the slice's own run and show only in
  the top's draw over its four copies, as the bar vias did in S31.
- The cursor sweep's bound is eight grants of A after B rang, not six:
  scans that follow one another take each A queue once more while B's
  snoop is on its way (`doc/verification.rst`, Cursor sweep).
- The specification's worst-line budget of the top's grid comes to 2.5% at
  the slice's current, over the 2% share, while sign-off's centre lines
  read less (specification, Power grid). A slice current drawn on a
  worse-placed line is not held to 2%.
- The short-reset case sweeps `CTRL` and `BASE` writes only, with the
  10 ns pulse, and the model accepts a tenant's old range for the 40
  refetches after a range write's answer (`doc/verification.rst`).
- A `rst_n` pulse far shorter than the interface's 10 ns may leave an APB
  access waiting until `presetn`, since the core side waits for a request
  that the slave never drops.
- The clock-pin slew of the slice at TT is 59.0 ps against 60 ps (S32),
  and the top's hold slack is +3.9 ps (S33).
- The top's clock reaches the slice pins at up to 302.6 ps at SS, over its
  share of 300 ps, and the four pins spread by 21.8 ps (budget 30 ps), up
  from 2.1 ps before the slice was rebuilt; the flat insertion (581.2 ps)
  and skew (75.5 ps) stay within their limits (F9). The top's flow prints
  the share as FAIL in its clock report and goes on, since the flat clock
  script is the check that gates (`doc/integration.rst`, Clock).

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
- The visit slots case puts the tenant into each slot by the round robin's
  order after a resync; it does not read the slots, so a change of that
  order can move its visit out of some slot without a failure.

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
`signoff run signoff/dvu.toml`, 56 and 72 minutes with `-j 9` beside other
work (S32 and S33). `make signoff` rebuilds both levels and runs both whole
sign-offs and every project script, with one summary line a step (88
minutes with `THREADS=8 SIGNOFF_ARGS="-j 14"` on a built layout for release
1.1), and `make route THREADS=8` took about 15 minutes to rebuild both
levels from the slice's floorplan for release 1.3, and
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
