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
the layout of release 1.5 (`make route` on commit `845c0e7`, pictures in
commit `ff1987b`, `runs/signoff.rst`). The slice alone is in
`doc/images/dvu_slice_routed.png`.

**Release 1.5 is commit `170315c`.** Both levels of its layout gave SIGNOFF
PASS in whole runs on that commit under the current locked limits: the
slice in S36 and the top in S37, both from `make signoff` on a clean clone,
which also passed every project script on that layout (F11,
`runs/signoff.rst`). `signoff/pending` is empty. `make handoff` wrote the
hand-off views from that layout (H7, `runs/handoff.rst`). The release
runs (`signoff run --release`) passed on commit `cc29652`, which adds only
documents and the records of S36 and S37 to `170315c`: S38 for the slice
and S40 for the top (`runs/signoff.rst`). Release 1.4
(`afeeedd`) has the two scan engine faults below and should be replaced by
release 1.5.

Release 1.5 mends two faults of release 1.4's scan engines and lays out
both levels again:

- The held-word check `busy_words_are_reserved` failed on legal input: a
  scan that found nothing compared the reserved mask at the index an empty
  search gives (word 511), so the check fired whenever another engine held
  word 511. It now applies only when a word is selected; no other check
  reads a value outside the cycles in which it is meaningful. Tested by the
  empty scans case of the cases run, which stops on the assertion on release
  1.4's RTL (runs B17 and B18); the bench is now built with the simulator's
  assertions on in every run.
- A lone tenant whose pending queues lie one to a word got 762 grants per
  1,000 cycles, because a follower whose holder left the word searched again
  only after the holder's write-back. A follower now searches from the word
  after its holder's while it waits and selects in the cycle after the
  write-back (`doc/slice.rst`, Followers). Tested by the one queue a word
  case of the alone run: 781 per 1,000 cycles on release 1.4's RTL, 1,000
  now (B18).
- The slice synthesizes to 61,135 cells (run S8 of `runs/synthesis.rst`),
  places at 65.6% and routes at 67.6% of its free rows, and the top routes
  at 67.9%, inside the floorplan band of 60 to 68%. The top's clock now
  reaches the slice pins within its 300 ps share (282.9 ps, spread 0.7 ps).
- The SRAM select check counted a cell whose two inputs layout fed from one
  net through separate buffers as a second test select. From `170315c`
  pins whose buffers repeat one net toggle together, and the planted faults
  still fail (`runs/signoff.rst`).
- The flow's ECO steps (the slice's clock slew ECO, which resized two leaf
  buffers, the slice's bank bar vias and the top's repair hook) all act on
  this layout, so no ECO script or metal patch is left outside the build.

Release 1.4 mended the order of a tenant's scans when the cursor lies on an
empty word (the empty words case, B16), and release 1.3 five faults of
release 1.2 at the ports, the DRC of the bank bar vias and the IR drop at
the requirement's SRAM power (`runs/signoff.rst`, S30 to S35).

**RTL.** The RTL was frozen at `da7e814` and changed after that only for the
review cases DR-12 to DR-20 (`doc/design_review.rst`): watch and tenant-table
writes that mark queues, a third reset-synchronizer stage so that no port
register samples a first stage, and the stale marks of the round robin; for
the four RTL mends of release 1.3 (the APB slave's core side, the round
robin's reopening, the range writes, and the scan engines' followers); and
for release 1.4's search, which stops at held words; and for release 1.5's
followers and held-word check. The outlines stay at their RTL-freeze size.

## Targets and results

Each row names the run that made its figure. The slice's figures come from
whole run S36 and the top's from whole run S37, both on the layout of
release 1.5 (commit `170315c`), the flat figures from the project's scripts
on that layout (F11), and the interface's figures from the bench runs named.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice | 952 ps (1.05 GHz), setup and hold in every mode and corner | setup +15.7 ps, hold +8.4 ps | whole slice run S36 |
| Core clock, top | same | setup +19.5 ps, hold +7.6 ps | whole top run S37 |
| Core clock, flat over both levels | same | setup +1.4 ps (SS), hold +6.7 ps (FF), all 12 sessions met | flat timing script, F11 |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 999 to 1000; a lone tenant with one queue a word 1,000 | bench runs tenants, alone, workload in S36 and S37; B18 |
| Grant loop without contention | at most 12 cycles | 1 to 7 cycles between grants of one word | bench run alone (B18) |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Burst into one bank from idle (interface, Snoop input) | first 37 snoops taken back to back, the k-th by cycle 2k - 36 | 38 back to back in each of the 16 banks, the 64th in cycle 90 (bound 92) | bench run reset_apb (B9) |
| Drain once snoops stop (interface, Scheduling) | D = 40 + max(P, 12 x ceil(P(s)/ENGINES)) + R x ceil(n/16) x (16 + 12G) | every drain within D, for example 180 queues of 4 tenants in 383 cycles against 3,652 | bench runs reset_apb, alone and workload (B9, M13) |
| One slice alone, 16 one-word tenants (interface, Scheduling) | at least 333 grants per 1,000 cycles | 400 in each slice; one tenant of 64 queues alone in a slice: 64 grants in at most 173 cycles (bound 189) | bench run alone (B18), and sign-off's figure in S36 and S37 |
| APB access, pclk cycles from setup to ready (interface, APB) | 6 register, 7 table read or group write, 7 or 8 tenant write, 8 watch read, 9 watch write | as stated for every kind, and 9 for a watch write under a snoop stream | bench run apb (B9) |
| Size | about 280,000 cells | synthesized 61,135 (slice) and 34,052 (top), 278,592 in all; the specification's planned size follows at about 278,600 | synthesis run S8, whole runs S36 and S37 |
| Die | at most 18,300 um2 slice, 87,500 um2 top; about 1.5:1 | 162.432 x 112.32 um (18,244 um2); 368.82 x 236.52 um (87,233 um2), 1.56:1 | whole runs S36 and S37 |
| Partition utilization | 64% | slice 65.6% of free rows placed and 67.6% routed (band 60 to 68%), 68.9% of the core by sign-off's count; top 66.8% placed, 67.9% routed | floorplan check and flat targets (F11), whole run S36 |
| Channels | at most 12 um | 11.88 um | flat run F4 (the outlines are unchanged) |
| Routing layers | slices M1 to M6, top to M7 | held | whole runs S36 and S37 |
| Router DRC, unrouted nets | none | none at either level | whole runs S36 and S37 |
| Clock insertion, flat | at most 650 ps | 536.1 ps at SS | flat clock script, F11 |
| Clock skew, flat | at most 120 ps | 34.5 ps at SS | flat clock script, F11 |
| Clock-pin slew at TT | at most 60 ps | slice 56.2 ps (S36), top 29.8 ps (S37) | whole runs S36 and S37 |
| Scan chains | at most 1,500 flops, slices identical | slice 10 (980 or 981 flops), top 46 in all (longest 1,312), every chain shifts clean | test-structure scripts on `170315c` (F11) |
| BIST of 22 macros | within 20,000 cycles | 5,431 cycles on the final netlists | test-structure scripts on `170315c` (F11) |
| No unknown control output after reset | none | none, at the power-on minimum | test-structure scripts on `170315c` (F11) |
| Static IR drop, SRAMs at the requirement's power | 3% (1% slice, 2% top) | slice 0.81% (S36), top 1.66% (S37) | whole runs S36 and S37 |
| Coverage | 90% of lines and branches | slice 100% lines, 99.0% branches (S36); top 100% lines, 99.2% branches (S37) | whole runs S36 and S37 |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 19 of 20 (survivors 3, 29 and 94); top 26 of 30 and 17 of 20 (survivors 0, 3, 21 and 30) | whole runs S36 and S37 |
| Sign-off, every mode and corner | SIGNOFF PASS | slice PASS (S36), top PASS (S37); release bars: slice PASS (S38), top PASS (S40) on `cc29652` | `runs/signoff.rst` |

## What is closed and what is open

Closed in release 1.5 (commit `170315c`): both levels signed off (SIGNOFF
PASS in whole runs S36 and S37, and under the release bars in S38 and
S40 on commit `cc29652`) under the current locked limits; the
scan engines' held-word check on empty scans and the rate of a lone tenant
with one queue a word, each with a case that failed before (B17, B18) and
passes now; the scan engines' search of release 1.4 with its empty words
case (B16); the slice's and the top's utilization inside the floorplan
band after placement and after routing; the top's clock share at the slice
pins; flat timing and clock arrivals across both levels in every mode and
corner, the floorplan targets, the test-structure checks (scan shift, reset
from X, gate-level BIST, SRAM test selects) and the test listing, all from
the project's scripts on that layout (F11); equivalence of both levels'
final netlists with their synthesis and RTL (a clean `.ci/run` of
`170315c`, `runs/signoff.rst`); and
the hand-off views of both levels (H7).
That covers the specification and interface (`doc/`), with the burst,
drain, one-slice and APB access figures derived in the specification; the
review table with DR-1 to DR-20; two Murphi models of the doorbell protocol
and the slice pipeline (`make model`); the RTL; the self-checking testbench
with twelve runs that pass on the RTL and check each interface figure in
every slice, bank and engine; twelve planted faults of the review cases,
each caught (`make bench-faults`, B12); the constraints of both levels in
all four modes; synthesis, placement, clock trees, routing and GDS of both
levels; the crossings, timing, electrical limits, DRC and LVS of both
levels; both levels' mutants; the test description (`doc/test.rst`); and
the budgets (`doc/integration.rst`).

Open:

- Built with `ENGINES` = 2 or 3, a lone tenant with one queue a word gets
  571 or 869 grants per 1,000 cycles against 980 x min(1, `ENGINES` / 3),
  so the alone run fails there (B18); release 1.3's RTL gave 618 and 761.
  A slice gives at most one grant every four cycles to such a tenant,
  since each follower reads only after its holder's write-back. At
  `ENGINES` = 4, the configuration that is built, the four slices give
  1,000.
- Slice mutant 29 (engine 0's cursor can stay in a word after its last
  bit above the cursor) and top mutant 3 (engine 3 of slice 3 leaves group
  71 out of a range that ends in groups 71 to 79) survive with no test that
  catches them. Slice mutant 98 (a set buffer entry of bank 3 leaves at the
  write-back instead of at the forwarding read) is caught by the random run
  since S36, by no case aimed at it. Slice 3 and 94 and the top's 0, 21 and
  30 change only an order that the interface leaves free, clock power, the
  cycle in which a scan is sent, or a BIST exit that the banks reach first
  (`doc/verification.rst`, Mutants). Both bars are met (S36, S37).
- The empty scans case fails only through the assertion, which sign-off's
  bench build leaves out, so sign-off judges that case by its port checks
  alone; it reaches an empty search beside a held word 511 only with the
  timing of its 16 enable writes. The one queue a word case opens its
  window 300 cycles after the watch writes, not after the interface's
  4,000 cycles of warm-up.
- The empty words case allows each queue one grant more than its sweeps
  give and tries only pending words with one empty word between them; on
  the mended RTL its margin is one grant (4 against 5).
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
- Thin margins: flat setup +1.4 ps at SS (F11), on bank 1's `entry_row` to
  the macro's `addr_in[5]` in every slice, whose macro timing is a typical
  view only; flat hold +6.7 ps at FF (F11); slice IR drop 0.81% of its 1%
  share (S36).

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
`signoff run signoff/dvu.toml`, 39 and 50 minutes with `-j 14` beside the
project's scripts (S34 and S35), 53 and 48 minutes for S36 and S37 inside
`make signoff`. `make signoff` rebuilds both levels and runs both whole
sign-offs and every project script, with one summary line a step (88
minutes with `THREADS=8 SIGNOFF_ARGS="-j 14"` on a built layout for release
1.1), and `make route THREADS=8` took about 12 minutes to rebuild both
levels from synthesis for release 1.4, and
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
