# Zealandia-DVU

Zealandia-DVU is the coherent doorbell virtualization unit of a multi-tenant
CXL NIC. It takes CXL.cache snoops on the doorbell lines of 131,072 transmit
queues, marks the queues pending in four slices of bitmaps, and hands the
transmit scheduler a fair stream of queue IDs by deficit round robin over 256
tenants, sending the coherence agent a refetch that re-arms each line before
its grant. It is built on ASAP7 at 1.05 GHz as two levels: the top `dvu` and
the slice `dvu_slice`, hardened once and placed four times, with 22 SRAMs.

<img src="doc/images/dvu_slice_placed.png" width="360" alt="dvu_slice placed">

The slice as placed (cells grey, the watch and four bank macros on the west,
ports on the east edge). The top with its four slices is in
`doc/images/dvu_placed.png`.

**Status: not signed off.** The design is synthesized and placed at full size
at both levels; clock trees, routing, GDS and the full sign-off are not done
yet. The figures below come from commit `b99c8e8` (RTL of `0da4e89`).

## Targets and results

| Target (SS, 0.63 V, 100 C, 5% OCV) | Limit | Result | Source |
|---|---|---|---|
| Core clock | 952 ps (1.05 GHz) | placed WNS +49 ps (slice), +72 ps (top), ideal clocks | placement, `runs/` |
| Sustained grants, 3 runs | at least 980 per 1,000 cycles | 1000, 1000, 992 | bench runs tenants, alone, workload |
| Fairness against quanta | within 10% of share | exact over 16 rounds | bench run workload |
| Size | about 280,000 cells | 267,231 (4 x 58,476 + 33,327) | synthesis, `runs/synthesis.rst` |
| Die aspect | about 1.5:1 | 368.77 x 236.52 um, 1.56:1 | floorplan check |
| Partition utilization | 64% | slice 63.0%, top 63.3% of rows | floorplan check |
| Channels | at most 12 um | 11.88 um | floorplan check |
| Routing layers | slices M1 to M6, top to M7 | held in the flow settings | floorplan check |
| SLVT share | at most 32% of cells | slice 3.1%, top 5.0% | placement, synthesis |
| Scan chains | at most 1,500 flops, slices identical | slice 10 x 972, top 5 x 1,284 (clk) and 1 x 145 (pclk) | floorplan check |
| BIST of 22 macros | within 20,000 cycles | 5,431 cycles (RTL) | bench run bist |
| Clock insertion and skew | 650 ps, 120 ps | not built yet | |
| Static IR drop | 3% (1% slice, 2% top) | not analysed yet | |
| Setup and hold, all modes and corners, routed | no negative slack | not routed yet | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), two Murphi models of the
doorbell protocol and the slice pipeline (`make model`), the full RTL, the
self-checking testbench with twelve runs that all pass, the constraints of
both levels in all four modes, synthesis with ENGINES = 4, placement of both
levels on the designed floorplan with the clock trunk routed globally, the
floorplan check, equivalence of both levels' placed netlists with their RTL,
and `signoff run --early` on both placed databases.

Open, each with its figure in `signoff/pending`: the mutant check, clock
trees, routing, antennas, GDS, DRC and LVS, power and IR drop, the timing
views of the slice after its tree, flat timing across both levels, and every
sign-off check that needs a routed layout. The RTL is not frozen.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the function checks of
both levels (`signoff run --only lock,design,bench`), synthesis and placement
at full size, the early sign-off of both placed databases, the equivalence
proofs and the project's own checks. `make model` runs the protocol models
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
