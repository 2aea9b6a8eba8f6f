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

**The design is not signed off.** Run r15 (`runs/r15-signoff.rst`), a
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit ddf8ad2,
took 5 h 55 min and gave SIGNOFF FAIL with 27 classes passed and one miss:
static drop on VDD, 3.2086% against 3% (22.5 mV at a clock buffer on the
clock ladders' row at the east edge), which stands in `signoff/pending` with
its cause and earlier attempts. Setup (+10.0 ps at SS), hold (+0.2 ps),
electrical (run r14's slew miss is gone), routing, DRC, LVS, clocks, power,
mutants and coverage pass, and the own checks and `make views` passed in the
same run. `runs/signoff.csv` is r15's record. The release run and the model
check of r15's views have not run, so release 1.0 is not declared. The table
below still carries run r14's figures where r15's are not given here; the
other runs are named in it.

![Routed design, signal wires coloured by layer](runs/r15-route-layout.png)

The picture shows run r15's final database, the one that sign-off read: M2
blue, M3 green, M4 orange, M5 red, M6 purple, M7 teal. M6 carries the
pass-through bus east to west over the macros, which block M1 to M4. Run r12's
route is `runs/r12-route-layout.png`, run r08's `runs/r08-route-layout.png`
and run r06's, after one router round, `runs/r06-layout.png`.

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
| setup slack at SS in `func` | not negative, extracted parasitics | +16.7 ps at SS (release tag register to the open-tag register of the ring, `runs/r14-worst-paths.txt`), +162.2 ps at TT, +225.8 ps at FF; `shift` +309.8 ps at SS (r14 sign-off). Earlier: met in both modes on r12's route before the ECO (r12s); -120.2 ps on 207 endpoints on a route with 39,051 violations (r06) | r14, `runs/r14-route-signoff.rst`; r12s; r06 |
| hold slack at SS and FF, both modes | not negative, extracted parasitics | +0.8 ps at FF, +3.5 ps at TT, +8.3 ps at SS in both modes, after the ECO swapped one hold buffer to RVT (r14 sign-off; before the swap -1.0 ps at SS on one scan input, the ECO's extraction). r12s and r12t, before any ECO: -0.97 ps at FF on 1 endpoint; r06: -9.6 ps on 14 | r14; r12s; r12t; r06 |
| SRAM clock pins ahead of the registers' mean arrival | about 60 ps | own tree, placement estimates: 52.4 to 56.2 ps at FF, 63.9 to 69.3 ps at TT, 84.7 to 92.8 ps at SS | ct8 (commit 5d38151 on r08's placement), `runs/ct8-clock-tree.rst` |
| port registers against their mean arrival | within 50 ps | 31.1 ps at SS, 25.0 ps at TT, 36.5 ps at FF, 0 of 3,521 over (`clk_reg`: 4.7 ps) (r14 sign-off); r12t: 32.4, 23.6 and 34.9 ps. r06, builder's tree: 121.7 ps at SS, 307 of 3,520 over | r14; r12t, `runs/r12t-signoff.rst`; r06 |
| clock slew | at most 60 ps at TT | 23.8 ps, 0 of 15,195 pins over (r14 sign-off); r12t: 25.2 ps. r06, builder's tree: 223 ps on 56 clock pins | r14; r12t; r06 |
| global-route overflow | none | none with no extra round, 1,034,274 um (r14); none after 10 extra rounds, 1.24 m (r07); none after 11, 1.22 m (r08); none after 10, 1.21 m (r09); none with no extra round, 1.03 m (r10) | r14, `runs/r14-tree-grt.rst`; r07 to r10 |
| detailed route | no violation | no violation after four rounds of the repair schedule (26,302, 309, 12, 0) in 2 h 16 min at twelve threads, 35.8 GB (r14, router's count); sign-off's routing check: 0 violations, 0 shorts, 0 of 119,524 nets open, 850,880 um, nothing above M7 (r14). r12: 26,233, 425, 9, 0 in 2 h 05 min; r08: seven rounds of the router's own schedule, 4 h 46 min | r14, `runs/r14-route-signoff.rst`; r12, `runs/r12-clean-flow.rst` |
| LVS (`signoff` traces the GDS's metal to the cells' pins) | no short or open | pass, 7 of 7 items: 0 shorts, 0 of 119,526 nets open, with the ECO's RVT and SLVT cells (r14) | r14; r12s |
| DRC (the kit's deck in `signoff`) | no judged marker | pass on 100 of the die's 496 windows, 0 judged markers; 32,957 markers in 20 rules that the kit's own cells break too are not judged (r14). The grid with the rail end taps of commit 1c39155: pass on 100 windows with r14's placed cells, no signal wires (`runs/r14-rail-taps.txt`) | r14; r12s |
| static IR drop | at most 3% a rail | VDD 3.442% (24.1 mV at x 265.8, y 83.4 um, the east end of the channel between the ring macros at x = 247 and 267 um), VSS 2.945% (20.6 mV) (r14 sign-off). r12t, before the ladder fixes: 5.48% and 3.48%, both on the clock ladders' row; r06: 11.98% and 11.46%. The channel's cause is fixed in commit 1c39155 (estimate there 11.4 to 7.9 mV), not yet routed | r14; r12t; `runs/r14-rail-taps.txt`; r06 |
| slew and capacitance | Liberty's and the SDC's limits | slew over 0.32 ns on 12 pins at SS, 9 at TT, 26 at FF in both modes, worst 0.341 ns, all sinks of one BUFx5 net of 65 sinks; no capacitance miss; every output port buffered (r14 sign-off). r12s and r12t: 3 pins up to 0.3307 ns and 14 unbuffered `scan_out` ports; r06: 373 pins up to 0.72 ns | r14; r12s; r12t |
| throughput with `rast_ready` low on a quarter of cycles, result (a) | at least 245 | 249.8 on the RTL and on run r14's final netlist (and r06's), seed 1, ready low in 2,122 of 8,674 cycles | `make throughput`, `runs/result-a-throughput.rst` |
| synthesized cells | about 50,000 planned, at most 100,000 | 91,678 (r14 sign-off; r06: 91,425) | r14 |
| starting utilization | 54% | 54.07% | r14, final database (check-db) |
| SLVT share | at most 28% of cells | 0.45% (526 of 116,985, fill left out) | r14, final database (check-db) |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | r14 sign-off; clean-clone CI runs of commits 1069261 and 99e35b7 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | r14 sign-off; clean-clone CI runs of commits 1069261 and 99e35b7 |
| scan flush, four-state reset, final database | pass | check-scan and check-db pass on r14's final netlist and database; check-reset-x failed there on its own cell models (the ECO's RVT buffer met the kit's module of the same name) and passes on the same netlist with the fix of commit 03863f2 | r14 |
| result (b), stall copies and broadcast | reported | stall copies: fanout 1 to 30, depth 1 to 2 buffers, worst slack out +350.0 ps (the input region's copy); broadcast registers at most fanout 10, depth 5, worst slack out +232.6 ps (`d1_a0`), on r14's extracted final database. r06 (dirty route): fanout 1 to 30, depth 1 to 6, +370.6 ps; broadcast +247.8 ps | r14, `runs/r14-stall-broadcast.txt`; r06 |
| CI (`.ci/run` on a clean clone, empty HOME) | under 20 minutes | 11 of 11 steps in 1,019 s beside a model check of the views (commit 99e35b7, whose code is this README's commit's); 841 s beside run r14's sign-off (commit 1069261); 956 s on its own (commit 44247a4) | commits 99e35b7, 1069261, 44247a4 |

## Closed and open

Closed: the specification with its reviews (findings R1 to R25, and points P1
to P9 of the review of run r06), the bit-exact model and vectors, the Murphi
models of the ring, the RTL at four lanes, the self-checking bench (twelve
runs, all passing), coverage and mutants in CI, the constraints for both
modes, the flow from synthesis to GDS with an ECO stage on the routed
database, the hand-off views and their model check (`runs/r06-views-model-check.rst`; on run r14's final database `runs/r14-views-model-check.txt`),
the integration notes, and result (a). Run r14 routed with no violation and
its final database after the ECO passed every sign-off class but two misses:
setup and hold at every corner in both modes, routing, DRC, LVS, clocks,
power, SDC, exceptions, mutants and coverage among them. `runs/signoff.csv`
holds its figures, so the `record` check of the next run has them to compare
with.

Open (r14's two misses had their rows in `signoff/pending` until run r15):

- Slew on one net (r14): a BUFx5 of the placement stage's design repair
  drives 65 sinks over 13.7 x 34.0 um; the global-route stage's repair left
  its pins at 320.4 ps against 320 on the router's estimates, and extraction
  read up to 344.7 ps. The ECO's swap of the driver to SLVT was not enough,
  and its repair stopped at EST-0104 after the swaps. Since then the
  global-route repair keeps 10% of slew and capacitance for extraction
  (commit 1dfcd35), and the ECO repairs in a session of its own after the
  swaps (commit 1069261), which on r14's route put one buffer on this net and
  four hold buffers (probe). Neither has been through a route.
- Static drop on VDD, 3.442% against 3% (r14), at the east end of the channel
  between the ring macros at x = 247 and 267 um. Cause: the grid script took
  the mesh's M8 to M9 via for a rail stack, so one rail in four that ends at a
  macro hung from one stack. Commit 1c39155 adds the 671 missing stacks
  (OpenROAD's estimate in that channel: 11.4 to 7.9 mV; sign-off's drc on the
  grid passes), not yet routed. VSS reads 2.945%, within the limit.
- `make signoff` from a clean checkout inside six and a half hours, and the
  release run. Run r14's stage times add up to about 5 h 40 min: 72.6 min to
  global route (run r13), 2 h 16 min of detailed routing, 17 min of ECO, 2 min
  to the GDS, 92.5 min of sign-off (its two timing audits run about 70 min
  each on one thread), then the own checks and views. It was not one run from
  a clean checkout. Since commit 1069261 the final report runs beside
  sign-off, and since commit 03863f2 `make signoff` stops the ECO after its
  swaps (`SIGNOFF_ECO_ROUTE=0`), because its incremental route cost 25 min of
  pin access and 20 min for a tenth of its first round for six cells on r14's
  route (two threads, 27 GB); a miss that needs a new wire then goes to
  sign-off as it stands.
- The ring's 256 tag slots have no region of their own and spread over the
  north band; the path from the release tag register to the open-tag
  register is the design's worst setup path in run r14's sign-off, +16.7 ps at
  SS (r07's global route, one corner: -56.6 ps; specification, floorplan).
- Release 1.0 (issue 10): results (a) and (b) are made from run r14's final
  database, but `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
  the landed main and `signoff run --release` have not run.
- Output hold in the Liberty models is up to 197 ps optimistic on run r14's
  views (r06: 231 ps), because OpenROAD's `write_timing_model` keeps one arc
  per output (`runs/r14-views-model-check.txt`, whose check passes otherwise);
  the integration notes say to time output hold on the netlist.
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
| result (b) | `make report-stall` | fanout, buffer depth and worst slack at SS of the stall copies and the broadcast registers, with propagated clocks on a database from the clock tree on | a renamed term flop; an unconstrained copy; a partly routed database |
| tag paths | `make report-tags` | the worst setup paths at SS from the launch and release ports and into and out of the tag logic, each net's length, and where the tag logic lies; a report for the specification's floorplan section | a database before placement; a net name that the length query did not find |
| congestion map | `make build/flow/10_grt_congestion.png` | the global router's usage of each gcell, worst layer | a placed database without global routes |
| drop estimate | `make ir-estimate` | OpenROAD's static drop analysis of the database after the clock tree, fed at the sign-off configuration's points; an estimate with default activity | a configuration without feed points |
| result (a) | `make throughput`, `make throughput NETLIST=...` | the sustained workload with `rast_ready` low on a random quarter of cycles, on the RTL or a netlist, at least 245 primitives per 1,000 cycles | the RTL started from random values, where a `unique case` assertion fires |
| row power | `python3 scripts/row_power.py INSTANCES.tsv PLACED.def` | each placement row's power from sign-off's instance table, with its clock-buffer share and ladder steps; a report, it judges nothing | a DEF without placed components |
| timing margins | `scripts/endpoint_slack.tcl`, `python3 scripts/margins.py GLOBAL.tsv EXTRACTED.tsv` | every endpoint's setup and hold slack on global-route estimates and on extracted wires, and the change between them; a report for the specification's margins | a line that does not parse; tables that share under nine in ten endpoints |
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
| `make final` | the rest of the flow: clock tree, scan stitching, repair at SS and FF, global route, detailed route, fill, the ECO stage on the extracted routed design (`make eco`: threshold-voltage swaps first, then, in a session of its own, buffers and an incremental route only where a miss is left; `ECO_ROUTE=0` stops after the swaps), the final database, DEF, netlist and GDS |
| `make views` | the hand-off views from the final database into `build/views` (GDS, abstract LEF, netlists, SPEF, Liberty at SS and FF, SDC per mode); `doc/integration.rst` describes them |
| `make signoff` | every stage to GDS with the ECO stopped after its swaps (`SIGNOFF_ECO_ROUTE=0`; 1 routes what the swaps leave, for more than an hour), `signoff run signoff/psu.toml` with the final report and picture beside it, the own checks above, result (b), the hand-off views and the run table; it takes hours and runs outside CI (run r14's stages add up to about 5 h 40 min, of which 92.5 min are sign-off) |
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
