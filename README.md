# Zealandia-DVU

Zealandia-DVU is the coherent doorbell virtualization unit of a multi-tenant
CXL NIC. It takes CXL.cache snoops on the doorbell lines of 131,072 transmit
queues, marks the queues pending in four slices of bitmaps, and hands the
transmit scheduler a fair stream of queue IDs by deficit round robin over 256
tenants, sending the coherence agent a refetch that re-arms each line before
its grant. It is built on ASAP7 at 1.05 GHz as two levels: the top `dvu` and
the slice `dvu_slice`, hardened once and placed four times, with 22 SRAMs.

<img src="doc/images/dvu_routed.png" width="400" alt="dvu routed">

The top as routed, with its four slices around the central spine (slice run
T3, top run T9). The slice alone is in `doc/images/dvu_slice_routed.png`.

**Status: not signed off.** Both levels are synthesized, placed, clock-tree
built and routed to GDS at full size, but no whole sign-off run has been made
yet. The figures below come from commit `dbe9eb9`.

## Targets and results

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock, slice routed | 952 ps (1.05 GHz), setup at SS and hold at FF | setup +7.6 ps, hold +9.1 ps, by the flow on extracted wires | slice run T3, `runs/slice_route.rst` |
| Core clock, top routed | same | setup +52.8 ps, hold +8.6 ps, by the flow on extracted wires | top run T9, `runs/top_route.rst` |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 1000, 1000, 992 | bench runs tenants, alone, workload |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Size | about 280,000 cells | 267,231 synthesized (4 x 58,476 + 33,327) | synthesis, `runs/synthesis.rst` |
| Die aspect | about 1.5:1 | 368.77 x 236.52 um, 1.56:1 | floorplan check |
| Partition utilization | 64% | slice 63.0%, top 63.3% of rows at placement | floorplan check |
| Channels | at most 12 um | 11.88 um | floorplan check |
| Routing layers | slices M1 to M6, top to M7 | held, and checked in the routed layouts | floorplan check, routing stages |
| Router DRC, unrouted nets | none | none at either level | routing stages |
| Clock insertion, flat | at most 650 ps | 541.7 ps (top's arrivals plus the slice's own report) | top run T9 |
| Clock skew, flat | at most 120 ps | 34.1 ps (same method) | top run T9 |
| Clock-pin slew at TT | at most 60 ps | slice 67.1 ps on 145 pins (miss), top 29.7 ps | slice sign-off on T2, top run T9 |
| SLVT share | at most 32% of cells | slice 1.0% routed, top 5.0% synthesized | routing, synthesis |
| Scan chains | at most 1,500 flops, slices identical | slice 10 x 972, top 5 x 1,284 (clk) and 1 x 145 (pclk) | floorplan check |
| BIST of 22 macros | within 20,000 cycles | 5,431 cycles (RTL) | bench run bist |
| Static IR drop | 3% (1% slice, 2% top) | not analysed yet | |
| Sign-off, every mode and corner | SIGNOFF PASS | not run whole yet | `signoff/pending` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), two Murphi models of the
doorbell protocol and the slice pipeline (`make model`), the full RTL, the
self-checking testbench with twelve runs that all pass, the constraints of
both levels in all four modes, synthesis with ENGINES = 4, placement of both
levels on the designed floorplan, the clock trees with the trunk along its
planned route, routing and GDS of both levels with no router DRC violation,
the slice's views at three corners, the floorplan check, equivalence of both
levels' last netlists with their RTL, and `signoff run --early` on both placed
databases.

Open, each with its figure in `signoff/pending`: the mutant check (24 of 30
at the top and 25 of 30 at the slice, 26 needed), the slice's clock-pin slew
at TT, a whole sign-off run of each level (DRC, LVS, power, IR drop,
gate-level simulation, timing in every mode and corner on extracted wires),
flat timing across both levels, the project's own flat insertion and skew
script, and coverage in CI. The RTL is not frozen.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the function checks of
both levels (`signoff run --only lock,design,bench,mutants`), synthesis,
placement, clock trees, routing and GDS of both levels at full size, the
early sign-off of both placed databases, the equivalence proofs and the
project's own checks. `make model` runs the protocol models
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
| `tests/` | cases written by the project, and formal proofs behind timing exceptions |
