# Stonecrop-PSU

Stonecrop-PSU is the primitive setup and attribute distribution unit of one
graphics processing cluster. It takes clipped, viewport-transformed triangles
from the distributor, computes exact integer edge equations, a bounding box and
an FP32 depth plane, writes each primitive's attributes into a 512-row ring as
vertex-zero values and deltas, and sends 512-bit descriptors to the rasterizer
in primitive order. Shaders read the ring directly, and the block carries the
texture unit's 272-bit return bus from east to west. It is one flat ASAP7 hard
macro, `psu`, at 1.0 GHz at SS (0.63 V, 100 C), with six `fakeram_256x128` and
two `fakeram7_64x256` macros.

![Routed design, signal wires coloured by layer](runs/r08-route-layout.png)

The picture shows run r08 after detailed routing with no violation (router's
count, `runs/r08-detailed-route.rst`): M2 blue, M3 green, M4 orange, M5 red,
M6 purple, M7 teal. M6 carries the pass-through bus east to west over the
macros, which block M1 to M4. Run r06's picture after one router round is
`runs/r06-layout.png`.

**The design is not signed off.** Run r06 took the frozen RTL from a clean
checkout through every stage to GDS and ran `signoff run` on it, with one round
of detailed routing instead of 64; every miss stands in `signoff/pending` with
its figure, and `runs/r06-first-signoff.rst` is its record. Since then the
supply grid has been rebuilt (run r07 routed one round with the first version,
`runs/r07-grid-and-route.rst`), the fill cells go in after routing, global
route holds margins derived from r06, an ECO stage repairs the routed design,
and `make views` writes the hand-off views. Run r08 routed the rebuilt grid
with no router violation (`runs/r08-detailed-route.rst`), and the flow now
builds its own clock tree (run ct8). Run r09 took the own tree to global route
and showed that every `pt_in` input ran about 350 um west and back through
stale placement buffers (`runs/r09-global-route.rst`); with these removed, run
r10's global route needs 15% less wire (`runs/r10-route.rst`). Sign-off has
not read a route of the current flow yet, so the sign-off figures below are
still r06's. The figures come from run r06 (commit 35a4a50), run r07 (a clone
of commit de08ff4), run r08 (commit b8ca737 with the global-route margins of
commit b7cea0f, routed from a clone of commit 1d2be20), run ct8 (the tree of
commit 5d38151 on r08's placement), run r09 (a clone of commit 5d38151) and
run r10 (a clone of commit e5ebeaa from r09's placement), each named in the
table.

## RTL freeze and outline

The RTL was frozen at commit 9f90590. From there on an RTL change needs a
reason from a report, a review or a failing test. The one change since is
commit 17f48a0: the rtl check of run r06 found 135 registers that held a
constant or a copy of another bit, and the RTL now stores only the informative
bits (proved equal to the old modules, and r06's netlist proved equal to the
new synthesis). Commit 55b3565 adds one assertion to `psu` and no
logic; synthesis reads the RTL without assertions, and the netlist of commit
6926608 is byte for byte that of commit 45d776c. The outline follows from the frozen netlist (run r05): 12,084
um2 of standard cells and 11,539 um2 of macros over 0.54, as a 2:1 rectangle
long east to west, give a core of 295.92 x 147.96 um and, with a margin of
2.16 um, a die of 300.24 x 152.28 um, or 45,720.5 um2. The floorplan takes
these as fixed numbers (`flow/settings.tcl`), so that no RTL fix or ECO moves
them, and the locked limits hold the die area as a goal.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS in `func` | not negative, extracted parasitics | sign-off: -120.2 ps on 207 endpoints, TNS -3.12 ns, on a route with 39,051 violations (r06). Clean route, the flow's reading before the ECO: -40.4 ps on 168 endpoints, TNS -1.33 ns, the worst from `pt_in` to the east pass-through stage; after the ECO's repair, before its incremental route: -3.1 ps on one clock-gate enable (r08). Global route after repair, on the router's estimates, with the `pt_in` detour removed: +22.6 ps, against +7.6 ps with it (r10, r09) | r06, `make signoff DRT_END_ITER=0` at commit 35a4a50; r08, `runs/r08-detailed-route.rst`; r09, r10 |
| hold slack at SS and FF, both modes | not negative, extracted parasitics | sign-off: -9.6 ps at FF on 14 endpoints, TNS -34.5 ps (r06). Clean route, the flow's reading before the ECO: +3.7 ps at FF, +17.8 ps at SS (r08) | r06; r08 |
| SRAM clock pins ahead of the registers' mean arrival | about 60 ps | own tree, placement estimates: 52.4 to 56.2 ps at FF, 63.9 to 69.3 ps at TT, 84.7 to 92.8 ps at SS | ct8 (commit 5d38151 on r08's placement), `runs/ct8-clock-tree.rst` |
| port registers against their mean arrival | within 50 ps | sign-off with the builder's tree: up to 121.7 ps at SS, 307 of 3,520 over, on the east pass-through stage (r06). Own tree, estimates: -22.0 to +24.3 ps at SS, -17.5 to +25.3 ps at TT, -15.2 to +36.0 ps at FF on placement; -32.6 to +31.0 ps at SS on global-route wires | r06 sign-off; ct8 |
| clock slew | at most 60 ps at TT | sign-off with the builder's tree: 223 ps on 56 clock pins (r06). Own tree, estimate on placement: 20.3 ps at TT, 30.4 ps at SS on global-route wires | r06 sign-off; ct8 |
| global-route overflow | none | none after 10 extra rounds, 1.24 m of wire (r07); none after 11, 1.22 m (r08); none after 10, 1.21 m (r09); none with no extra round, 1.03 m (r10) | r07, r08, r09, r10 |
| detailed route | no violation | no violation after seven rounds (router's count), 4 h 46 min at eleven threads, 41.0 GB; first round 28,486 (r06: 39,051), second 2,802, third 1,492; sign-off has not read it (r08). First round with the `pt_in` detour removed: 25,537, half the M6 markers over the macros (r10); with 15 ps of hold margin at the clock tree: 26,233 (r11) | r08, `runs/r08-detailed-route.rst`; r10, `runs/r10-route.rst`; r11, `runs/r11-route.rst` |
| LVS (`signoff` traces the GDS's metal to the cells' pins) | no short or open | 2,127 shorts, VDD to VSS among them | r06 |
| static IR drop | at most 3% a rail | sign-off: 11.98% on VDD, 11.46% on VSS, r06's grid; estimate before routing with the new grid (default activity): mean 6.1 and 8.0 mV, worst 64 and 65 mV (10.2% and 10.3% of 0.63 V) | r06 sign-off; r08, `make ir-estimate` |
| slew and capacitance | Liberty's and the SDC's limits | 373 pins over the slew limit at SS, worst 0.72 ns on a pass-through input; one output over its capacitance limit | r06 |
| throughput with `rast_ready` low on a quarter of cycles, result (a) | at least 245 | 249.8 on the RTL and on r06's final netlist, seed 1, ready low in 2,122 of 8,674 cycles | `make throughput`, `runs/result-a-throughput.rst` |
| synthesized cells | about 50,000 planned, at most 100,000 | 91,686 (r06: 91,425) | r08, RTL of commit 17f48a0 |
| starting utilization | 54% | 53.95% | r06 |
| SLVT share | at most 28% of cells | 0.57% (640 of 111,994, fill left out) | r06, final database (check-db) |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | clean-clone CI run of commit 6926608 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | clean-clone CI run of commit 6926608 |
| scan flush, four-state reset, final database | pass | all three pass on the routed netlist and database | r06 |
| result (b), stall copies and broadcast | reported | fanout 1 to 30, depth 1 to 6 buffers, worst slack out +370.6 ps on the stall nets; broadcast registers at most fanout 10, depth 7, slack out +247.8 ps (dirty route) | r06, `runs/r06-stall-broadcast.txt` |
| CI (`.ci/run` on a clean clone, empty HOME) | under 20 minutes | 11 of 11 steps in 677 s on a new machine, beside run r12's placement stages at eight threads (commit 4556556: 1,058 s; the previous hand-in's CI run: 1,218 s, over the limit, with the early sign-off after placement) | commit 6926608 |

## Closed and open

Closed: the specification with its reviews (findings R1 to R25, and points P1
to P9 of the review of run r06), the bit-exact model and vectors, the Murphi
models of the ring, the RTL at four lanes, the self-checking bench (twelve
runs, all passing), coverage and mutants in CI, the constraints for both
modes, the flow from synthesis to GDS with an ECO stage on the routed
database, the hand-off views and their model check (`runs/r06-views-model-check.rst`),
the integration notes, and result (a). Run r06 went through every stage to GDS
and through `signoff run`; the sign-off checks that do not read the routed
wires pass on it.

Open (each sign-off miss has its row in `signoff/pending`):

- Sign-off on a full route. Run r06 had one round and left 39,051
  violations, so routing, DRC and LVS failed there, and the slack, slew, IR
  and clock figures, which read the extracted wires, are still r06's. Run r08
  (builder's tree, grid of commit b8ca737) has now routed with no violation in
  seven rounds (`runs/r08-detailed-route.rst`), but its final database and
  sign-off did not run in the session. Run r09 (commit 5d38151, own clock
  tree, grid of commit 1eea530) ran one router round, and run r10 (r09 with
  the `pt_in` detour removed) is the route in progress (`runs/r10-route.rst`).
- `make signoff` from a clean checkout inside six and a half hours: r07's
  stages took 1 h 21 min to global route at eight threads, and r08's detailed
  route took 4 h 46 min at eleven (its second round 1 h 53 min). With r06's
  65 minutes of sign-off that adds up to 7 h 12 min before the ECO stage, the
  final database and the views, so the flow as it stands does not fit. The
  router's own schedule reroutes every net in its first three rounds (4 h 06
  min of r08's route), and the ECO's incremental route did the same on the
  routed design. The ECO now routes only the changed nets and then repairs at
  violations (commit d2d429f, on the gcd example so far), and
  `DRT_SCHEDULE=repair` does the same for the main route after one full round.
  On r10 its second round reached 60% in 43 min against 61 min for r08's
  second round under the router's own schedule, but the route was stopped
  there at the end of the session; it is not the default. Hold repair to 15 ps at the
  clock tree took 20 minutes off the global-route stage (run r11). jemalloc
  did not lower the router's peak memory, so the thread count stays at twelve.
- Setup at SS: of r06's 207 misses, 32 start at `pt_in` and 174 cross nets
  the route shorted; one clean SRAM address path missed by 16.6 ps. Hold at
  FF: -9.6 ps on 14 clean endpoints. Global route now holds 30 ps of setup and
  15 ps of hold, and the ECO stage repairs on extracted wires. On r08's clean
  route the worst setup paths still started at `pt_in` (-40.4 ps before the
  ECO); their cause, a detour through stale placement buffers, is removed
  (commit e5ebeaa), and r10 is the first route without it. The ECO stage has
  not yet run to the end on a routed psu.
- IR drop: 12% on each rail at r06 with a grid whose M8 was cut at every
  stack. The new grid halves the mean drop in OpenROAD's estimate before
  routing, whose worst cells (64 and 65 mV) rest on the default activity;
  sign-off has not read it on a routed design.
- Clock: with the builder's tree, r06's sign-off put the east pass-through
  stage's flops 121.7 ps after the port registers' mean at SS (limit 50 ps)
  and read 223 ps of clock slew at TT (limit 60 ps). The flow now builds its
  own tree (commit 5d38151, specification, section Clock tree): in run ct8 on
  r08's placement every port register lies within 36 ps of the mean at every
  corner on placement estimates and within 33 ps at SS on global-route wires,
  with 20.3 ps of clock slew at TT. No route with this tree exists yet, so
  sign-off's `clocks` check has not read it.
- The M8 minimum-length and V3 spacing markers of r06 beside the grid's
  stacks: r06's M8 straps were cut into short pieces there; the new grid keeps
  them whole but has not been through the DRC deck.
- No `runs/signoff.csv` yet, so the `record` check has nothing to compare with.
- The ring's 256 tag slots have no region of their own and spread over the
  north band; the binding path from the release tag register to the open-tag
  register read -56.6 ps at r07's global route in a one-corner session, with
  100 ps of clock skew against it (specification, floorplan).
- Output hold in the Liberty models is up to 231 ps optimistic, because
  OpenROAD's `write_timing_model` keeps one arc per output; the integration
  notes say to time output hold on the netlist.
- The cell count is 1.8 times the plan's 50,000 (run r01). The locked ceiling
  of 100,000 holds. The ring's 256 tags (about 24,800 cells) and the three FMA
  units are the largest items.
- One mutant survives that no port can observe: `u_regs.idle_lanes` stuck at
  1. While a beat is in the lanes its primitive is between acceptance and
  issue, so the input, position or queue term is low as well. The bench reads
  STATUS on every read against its own record of work in flight, and run
  `registers` reads it as a lone primitive's beat passes the lanes, for beat
  delays of 0 to 47 cycles. Since commit 55b3565 an assertion in `psu` checks
  on every cycle of every bench run that the lanes' term is never the only
  low idle term (`signoff run --only design,bench`: 14 and 16 items passed; a
  copy with the other four terms tied to 1 at their sources failed all
  twelve runs on it).
  The assertion is RTL that synthesis, the mutants and the gate-level runs
  leave out; the design and the mutant draw are unchanged, so the mutant
  still survives.
- `LANES` = 2 is buildable but not tested by the top-level bench, which cannot
  override parameters.

## Checks

The installed command `signoff` is the project's sign-off, and only its verdict
SIGNOFF PASS signs the design off. `psu` is one flat level with no hardened
partition, so flat timing across levels does not apply. The project's own
scripts cover what the command does not measure. Each was seen to fail once on
a bad input made by a script outside the repository.

| check | command | what it holds | failure seen on |
|---|---|---|---|
| four-state reset | `make check-reset-x` | Icarus on a netlist with the kit's cell models: no control output is unknown after either reset, alone or together | a reset synchronizer's clear tied off; a ready register holding its power-up value |
| scan flush | `make check-scan` | Verilator on a netlist: a pattern shifted through all 16 chains arrives at `scan_out` bit for bit, with each chain's length, inversions and clock traced from the netlist | an SI pin moved; a flop's SE tied low; a clock gate's test enable tied low |
| final database | `make check-db` | SLVT share (at most 28%), starting utilization, pin sides and layers, macro orientation, supply wires on M1, M2, M8 and M9 only, two flops for each pass-through bit and their strips | 33% SLVT; a stray threshold voltage; a pass-through bypass; a moved flop; a strap on M5; a turned macro; a pin on the wrong edge; 55.7% utilization |
| result (b) | `make report-stall` | fanout, buffer depth and worst slack at SS of the stall copies and the broadcast registers | a renamed term flop; an unconstrained copy; a partly routed database |
| congestion map | `make build/flow/10_grt_congestion.png` | the global router's usage of each gcell, worst layer | a placed database without global routes |
| drop estimate | `make ir-estimate` | OpenROAD's static drop analysis of the database after the clock tree, fed at the sign-off configuration's points; an estimate with default activity | a configuration without feed points |
| result (a) | `make throughput`, `make throughput NETLIST=...` | the sustained workload with `rast_ready` low on a random quarter of cycles, on the RTL or a netlist, at least 245 primitives per 1,000 cycles | the RTL started from random values, where a `unique case` assertion fires |
| views and models | `make views`, `make views-check` | every hand-off view from the final database; the Liberty models and the hand-off SDC timed against the flat design | a pin moved off the edge; an SDC the writer has no rule for; a model missing an arc; wrong reference arrivals; a wrong top cell in the GDS |

## Using the repository

The project needs the installed tools of its machine: Verilator, Yosys with
`read_slang`, OpenROAD and OpenSTA, KLayout, Icarus Verilog 13, Python 3 with
pytest (installed by CI), rumur for `make model`, jemalloc (`libjemalloc2`,
which the detailed router and the ECO stage run with), and the sign-off
command `signoff`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the database before placement, beside global placement |
| `make place` | synthesis, floorplan, pins, power grid, scan replacement, global and detailed placement under `build/flow` |
| `make final` | the rest of the flow: clock tree, scan stitching, repair at SS and FF, global route, detailed route, fill, the ECO stage on the extracted routed design (`make eco`), the final database, DEF, netlist and GDS |
| `make views` | the hand-off views from the final database into `build/views` (GDS, abstract LEF, netlists, SPEF, Liberty at SS and FF, SDC per mode); `doc/integration.rst` describes them |
| `make signoff` | every stage to GDS, `signoff run signoff/psu.toml`, the own checks above, the hand-off views and the run table; it takes hours and runs outside CI (run r06, with one router round: about 4 h to GDS, 65 minutes of sign-off) |
| `make clock-report CLOCK_DB=9_cts.odb` | latency, port registers by edge, SRAM lead and clock slew of a database in `build/flow`, one session a corner; `CLOCK_ROUTE=1` reads a tree on global-route wires. A report only: it fails when a session fails, not on a limit |
| `make model` | the Murphi models of the ring protocol and the write pipeline (outside CI) |

A stage is redone when the content of its inputs changes, and the thread
counts are fixed so that runs repeat: `THREADS` (default 8) for every stage
but detailed routing, which runs alone and takes `DRT_THREADS` (default 12).
`DRT_END_ITER` is the detailed router's last round, counted from 0 (default
64). `DRT_SCHEDULE` is `repair` by default: one full round, then rounds that
rip up only nets at a violation (`flow/drt.tcl`); `default` gives the router's
own schedule. Every tool call adds its wall time and peak memory to
`build/flow/logs/stages.txt`, and the run table prints them.

## Documents

- `doc/specification.rst`: function, arithmetic, pipeline, ring, queue, stall,
  clocks and resets, constraints, floorplan, power grid, clock tree and scan
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/units.rst`: the RTL units and their signals
- `doc/design_review.rst`: review findings and what covers them
- `doc/integration.rst`: the hand-off views, pins, clocks, budgets, supplies and
  what the top level must provide
- `runs/`: the run table and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
