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

**The design is not signed off.** Run r12 (`runs/r12-clean-flow.rst`) took
the frozen RTL from a clean checkout of commit 6926608 through every stage to
a detailed route with no violation: 1 h 24 min to the router at eight
threads, and 2 h 05 min of detailed routing at twelve in four rounds of the
repair schedule (26,233, 425, 9 and 0 violations). Sign-off of that route
before the ECO (runs r12s and r12t) passes DRC, LVS, setup and power, and
misses hold at FF by 0.97 ps on one scan path, slew on three pins by up to
10.7 ps, a buffer on 14 `scan_out` ports, and static drop: 5.48% on VDD and
3.48% on VSS against 3%. Routing (no violation, short or open), the own
clock tree (port registers within 35 ps of their mean at every corner,
25 ps of clock slew), SDC, constraints and exceptions pass as well (r12t).
The ECO stage's buffer repair and incremental route (run r12e,
`runs/r12e-eco.rst`) took 1 h 32 min for one router round and left 2,316
violations, so it was stopped; the ECO now swaps threshold voltages before it
adds a buffer, which on r12's route cleared the hold miss and the three slew
pins with no new wire (probe of commit 3ddff79), and `flow/chains.py` now
buffers the scan outputs. The static drop's cause was read: the clock ladders
put up to 67 buffers on one row (1.04 mW on four rows against 0.11 mW a row);
commit db965d6 stacks them, commit fb8021d keeps at most two clock buffers on
a stretch of rail between two taps, and the feed model gained the VSS column
at the east edge. Run r14 (commit fb8021d) carried these fixes to global
route with no overflow; none of them has been through a detailed route or
sign-off yet. Every miss
stands in `signoff/pending` with its figure. The figures come from run r06
(commit 35a4a50), run r08 (commit b8ca737 with the margins of commit b7cea0f,
routed from a clone of commit 1d2be20), run ct8 (the tree of commit 5d38151 on
r08's placement), runs r09 to r11 (clones of commits 5d38151, e5ebeaa, cc5e0bd
and 45d776c), run r12 (a clean clone of commit 6926608) and its sign-off runs
r12s and r12t (a clone at commit 6926608, moved to commit 3baac24 for r12t,
on the same database), the ECO trial r12e (commit 96435ef on r12's route) and
runs r13 and r14 to global route (clean clones of commits 3ddff79 and
fb8021d), each named in the table.

![Routed design, signal wires coloured by layer](runs/r12-route-layout.png)

The picture shows run r12's route before the ECO, the database that
sign-off read in run r12s: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 teal.
M6 carries the pass-through bus east to west over the macros, which block M1
to M4. Run r08's route is `runs/r08-route-layout.png` and run r06's, after one
router round, `runs/r06-layout.png`.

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
| setup slack at SS in `func` | not negative, extracted parasitics | sign-off on a clean route before the ECO: met in both modes at SS, TT and FF (r12s); the ECO stage's reading of the same route: +34.7 ps at SS, on the reset synchronizer's output to an SRAM write-data pin (r12). Earlier: -120.2 ps on 207 endpoints on a route with 39,051 violations (r06 sign-off); -40.4 ps from `pt_in` on a clean route with the detour (r08) | r12s, `signoff run` on r12's route; r12, `runs/r12-worst-paths.txt`; r06; r08 |
| hold slack at SS and FF, both modes | not negative, extracted parasitics | sign-off before the ECO: -0.97 ps at FF on 1 of 32,324 endpoints in both modes, +1.6 ps at SS (r12s, r12t); the ECO's swap of the launching register to RVT: +1.27 ps worst on extracted wires, no wire changed (probe of commit 3ddff79, not signed off). r06: -9.6 ps on 14 | r12s; r12t; r12e, `runs/r12e-eco.rst`; r06 |
| SRAM clock pins ahead of the registers' mean arrival | about 60 ps | own tree, placement estimates: 52.4 to 56.2 ps at FF, 63.9 to 69.3 ps at TT, 84.7 to 92.8 ps at SS | ct8 (commit 5d38151 on r08's placement), `runs/ct8-clock-tree.rst` |
| port registers against their mean arrival | within 50 ps | sign-off of the own tree on r12's route: 32.4 ps at SS, 23.6 ps at TT, 34.9 ps at FF, 0 of 3,521 over (`clk_reg`: 4.8 ps). r06, builder's tree: 121.7 ps at SS, 307 of 3,520 over | r12t, `runs/r12t-signoff.rst`; r06 |
| clock slew | at most 60 ps at TT | sign-off of the own tree on r12's route: 25.2 ps, 0 of 15,195 pins over. r06, builder's tree: 223 ps on 56 clock pins | r12t; r06 |
| global-route overflow | none | none after 10 extra rounds, 1.24 m of wire (r07); none after 11, 1.22 m (r08); none after 10, 1.21 m (r09); none with no extra round, 1.03 m (r10) | r07, r08, r09, r10 |
| detailed route | no violation | no violation after four rounds of the repair schedule (26,233, 425, 9, 0) in 2 h 05 min at twelve threads, 35.5 GB (r12, router's count); sign-off's routing check: 0 violations, 0 shorts, 0 of 119,056 nets open (r12t). r08: seven rounds of the router's own schedule, 4 h 46 min | r12, `runs/r12-clean-flow.rst`, `runs/r12-drt-rounds.txt`; r12t |
| LVS (`signoff` traces the GDS's metal to the cells' pins) | no short or open | pass: 7 of 8 items, the eighth asking to remove the pending row of r06's 2,127 shorts (r12s) | r12s |
| DRC (the kit's deck in `signoff`) | no judged marker | pass on 100 of the die's 496 windows, the fourth item asking to remove r06's pending row; 33,053 markers in 19 rules that the kit's own cells break too are not judged (r12s) | r12s |
| static IR drop | at most 3% a rail | sign-off with the east VSS column: 5.48% on VDD (38.4 mV) and 3.48% on VSS (24.3 mV), both worst on the clock ladders' row at y = 89 um (r12t); without that column 5.09% on VSS (r12s); r06's grid: 11.98% and 11.46% | r12t, `runs/r12t-signoff.rst`; r12s; r06 |
| slew and capacitance | Liberty's and the SDC's limits | 3 pins over the slew limit at SS, worst 0.3307 ns against 0.32 on a scan input; no capacitance miss; 14 `scan_out` ports without a buffer (r12s, r12t). The ECO's swap of their driver to SLVT cleared the three pins (probe of commit 3ddff79). r06: 373 pins, worst 0.72 ns | r12s; r12t; r12e |
| throughput with `rast_ready` low on a quarter of cycles, result (a) | at least 245 | 249.8 on the RTL and on r06's final netlist, seed 1, ready low in 2,122 of 8,674 cycles | `make throughput`, `runs/result-a-throughput.rst` |
| synthesized cells | about 50,000 planned, at most 100,000 | 91,686 (r06: 91,425) | r08, RTL of commit 17f48a0 |
| starting utilization | 54% | 53.95% | r06 |
| SLVT share | at most 28% of cells | 0.57% (640 of 111,994, fill left out) | r06, final database (check-db) |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | clean-clone CI runs of commits 6926608, fa67097, 3ddff79 and 44247a4 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | clean-clone CI runs of commits 6926608, fa67097, 3ddff79 and 44247a4 |
| scan flush, four-state reset, final database | pass | all three pass on the routed netlist and database | r06 |
| result (b), stall copies and broadcast | reported | fanout 1 to 30, depth 1 to 6 buffers, worst slack out +370.6 ps on the stall nets; broadcast registers at most fanout 10, depth 7, slack out +247.8 ps (dirty route) | r06, `runs/r06-stall-broadcast.txt` |
| CI (`.ci/run` on a clean clone, empty HOME) | under 20 minutes | 11 of 11 steps in 956 s on its own (commit 44247a4, the code of this README's commit); 911 s beside run r12t's sign-off and run r13's placement (commit 3ddff79); 815 s beside the ECO's route (commit 3baac24) | commits 44247a4, 3ddff79, 3baac24 |

## Closed and open

Closed: the specification with its reviews (findings R1 to R25, and points P1
to P9 of the review of run r06), the bit-exact model and vectors, the Murphi
models of the ring, the RTL at four lanes, the self-checking bench (twelve
runs, all passing), coverage and mutants in CI, the constraints for both
modes, the flow from synthesis to GDS with an ECO stage on the routed
database, the hand-off views and their model check (`runs/r06-views-model-check.rst`),
the integration notes, and result (a). Run r06 went through every stage to GDS
and through `signoff run`; the sign-off checks that do not read the routed
wires pass on it. Run r12 routed with no violation from a clean checkout,
and sign-off of that route passed DRC, LVS, setup and power (runs r12s and
r12t); the timing margins were measured again on it (`runs/r12-margins.txt`).

Open (each sign-off miss has its row in `signoff/pending`):

- Sign-off of a final database after the ECO. Runs r12s and r12t read run
  r12's clean route before the ECO: DRC, LVS, setup and power pass there, and
  the misses are the ones below. The fixes since (scan-out buffers in
  `flow/chains.py`, stacked and spread clock buffers, threshold-voltage swaps
  in the ECO) have not been through a route. Run r14 (a clean clone of commit
  fb8021d, its synthesis to detailed placement taken from run r13, a clean
  clone of commit 3ddff79 with the same inputs to those stages) was taken to
  global route in this session, with no overflow and +2.07 ps of setup in its
  stage report (`runs/r14-tree-grt.rst`).
- `make signoff` from a clean checkout inside six and a half hours: r12
  took 1 h 24 min to the router at eight threads and 2 h 05 min of detailed
  routing. The ECO's incremental route took 1 h 32 min for its first round
  alone and left 2,316 violations (run r12e), which is why the ECO now swaps
  threshold voltages first and routes only where a miss is left. Sign-off
  itself is the other large part: in runs r12s and r12t its timing audit
  traced the 2,007 ports one by one, before and after the exceptions, for
  about 70 minutes at SS in each mode, and run r12t's nine classes took 81.5
min at ten jobs. Stage by stage the whole run comes to about seven hours.
- Hold at FF: -0.97 ps on one scan shift path before the ECO (r12s, r12t);
  the ECO's swap of the launching register to RVT gives +1.27 ps on r12's
  extracted route (probe), not signed off. r06 missed by 9.6 ps on 14.
- Slew: three pins up to 10.7 ps over the limit at SS (r12s, r12t), cleared by
  the ECO's swap of their driver to SLVT in the probe. Port buffers: 14
  `scan_out` ports meet a flop with no buffer on r12's route; `flow/chains.py`
  now buffers every output port that lacks one (16 on r12's tree database).
- IR drop: 5.48% on VDD and 3.48% on VSS against 3% on r12's route with the
  corrected feed model (r12t). Both worst points lie on the clock ladders'
  rows around y = 89 um, which commits db965d6 (ladder steps two rows apart)
  and fb8021d (at most two clock buffers on a stretch of rail between two
  taps) relieve; the next VDD spot is 22 to 24 mV in the macro channel at
  x = 248 to 268 um, whose cause is not read yet. Sign-off's ir check needs a
  routed database, so the fixes have not been judged by it.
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
| `make final` | the rest of the flow: clock tree, scan stitching, repair at SS and FF, global route, detailed route, fill, the ECO stage on the extracted routed design (`make eco`: threshold-voltage swaps first, then buffers and an incremental route only where a miss is left), the final database, DEF, netlist and GDS |
| `make views` | the hand-off views from the final database into `build/views` (GDS, abstract LEF, netlists, SPEF, Liberty at SS and FF, SDC per mode); `doc/integration.rst` describes them |
| `make signoff` | every stage to GDS, `signoff run signoff/psu.toml`, the own checks above, the hand-off views and the run table; it takes hours and runs outside CI (run r12: 3 h 29 min to a clean route from a clean checkout; run r12t: 81.5 minutes for nine sign-off classes) |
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
