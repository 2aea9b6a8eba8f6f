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

**Signed off: SIGNOFF PASS at `psu`.** Run r16 (`runs/r16-signoff.rst`), a
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit a8c5694
with an empty build folder, took 2 h 30 min and gave SIGNOFF PASS with 28
classes passed and none open (frozen, antenna, rebuilt, levels, faults and
record had nothing to judge). `signoff run signoff/psu.toml --release` on the
same build gave SIGNOFF PASS with 29 classes passed, the record check
included. `signoff/pending` is empty. The own checks and `make views` passed
in the same run, and the model check of the views passed beside it.
`runs/signoff.csv` is r16's record. Release 1.0 is declared below. Run r18
(`runs/r18-signoff.rst`), a clean clone of commit f396c26 (release 1.0's
code) on a new machine, gave SIGNOFF PASS again with every recorded figure
equal and the same final netlist.

![Routed design, signal wires coloured by layer](runs/r16-route-layout.png)

The picture shows run r16's final database, the one that sign-off read: M2
blue, M3 green, M4 orange, M5 red, M6 purple, M7 teal. M6 carries the
pass-through bus east to west over the macros, which block M1 to M4. Run
r15's route is `runs/r15-route-layout.png`, run r12's
`runs/r12-route-layout.png`, run r08's `runs/r08-route-layout.png` and run
r06's, after one router round, `runs/r06-layout.png`.

## Release 1.0

Release 1.0 is commit 16fcd54, the last commit with code; the commits after
it carry documents and records only. Run r17 (`runs/r17-signoff.rst`) built
it with `make signoff SIGNOFF_ARGS=--record` from a clean clone with an empty
build folder: SIGNOFF PASS (28 classes passed), and `signoff run signoff/psu.toml --release` on its
build: SIGNOFF PASS (29 classes passed). Run r17 repeats run r16 (commit a8c5694, whose flow,
constraints, RTL and sign-off configuration it shares) to the byte in its
final DEF and netlist and to the digit in every recorded figure, so r16's
record and reports stand for it. `doc/release.rst` is the release note.

- Signed off: every class of `signoff run` at `psu`, in the verdicts of runs
  r16 and r17 and their release runs (`runs/r16-signoff.txt`,
  `runs/r16-release.txt`, `runs/r17-signoff.txt`, `runs/r17-release.txt`).
- Open: nothing in `signoff/pending`. What the checks leave out is listed
  under Closed and open and in the release note.
- Hand-off views of release 1.0, built from the final database by `make
  views` at commit 16fcd54 (none committed): `psu.gds` (the SRAM macros as
  references, since the kit has no layout for them), `psu.lef`, `psu.v`,
  `psu_pg.v`, `psu_ss.spef`, `psu_ff.spef`, `psu_ss.lib`, `psu_ff.lib`,
  `psu_func.sdc`, `psu_shift.sdc` (`runs/r16-views-model-check.txt`). Since
  commit 9c8fdce the timing models are different files; see Release 1.0.1
  below.

## Release 1.0.1 (not released; issue 20 is deferred)

Issue 20 replaces release 1.0's timing models, which the top level could
not trust for hold: OpenROAD's `write_timing_model` keeps one arc per pin
from the longest path and no derates, so output hold was optimistic by up to
+241.7 ps at SS (`attr_ready`) and inputs up to +38.9 ps (run r18,
`runs/r18-views-model-check-stock.txt`). No design file changes: RTL,
constraints, floorplan, grid, tree, routing and ECO stay as released.

- Since commit 9c8fdce, `make views` writes an early and a late Liberty
  model for each mode (`func`, `shift`) and corner (SS, FF),
  `psu_MODE_CORNER_early.lib` and `psu_MODE_CORNER_late.lib`, from the
  project's own writer (`flow/views_liberty.tcl`, `flow/views_liberty.py`):
  shortest and longest paths apart, the block's derates inside, tables over
  clock slew, input slew and load. The top level reads the late model with
  `read_liberty -max`, the early one with `-min`, and sets a derate of 1.0
  on the instance (`doc/integration.rst`, section Timing models, which also
  states how the top level times the reset inputs).
- `make views-check` times every interface's input setup, input hold and
  clock-to-output for setup and hold, at SS and FF, in both modes, against
  the flat design with its SPEF, and fails a row more than 5 ps optimistic or
  25 ps pessimistic; `make views-check-stock` shows it failing on release
  1.0's model. `make signoff` now runs both `make views` and `make
  views-check`.
- Since commit c9d86c2 the early models take the SDC driver's effective load
  on each input net as its capacitance. On run r18's final database (release
  1.0's netlist, md5 1886360e3cbf, `runs/r18-signoff.rst`) every row of the
  check is inside the bar, from -3.6 to +0.4 ps
  (`runs/r18-views-model-check.txt`). The two trials before it are in the
  same record: the net's whole capacitance (hold up to +14.4 ps optimistic,
  and loads that did not reach the outputs' tables) and, at commit 9c8fdce,
  the pins' alone (two rows of input hold at SS 40.1 and 26.9 ps
  pessimistic, `runs/r18-views-model-check-9c8fdce.txt`).
- Open: the release run. Release 1.0.1 needs `make signoff
  SIGNOFF_ARGS=--record` in a clean clone of the release commit with an
  empty build folder, with `make views` and `make views-check` passing in
  it, and `signoff run --release` on its build. Run r19, that command in a clean clone of commit 9c8fdce
  (trial 2), gave SIGNOFF PASS (28 classes) and its release run SIGNOFF PASS
  (29 classes), with DEF and netlist byte-equal to run r18's, but its
  `make views-check` failed on trial 2's two rows, as on r18
  (`runs/r19-signoff.rst`). The run of the release commit with trial 3's
  models has not been started: issue 20 was deferred behind defects, so the
  release stays open with it.
- DRC draws: `signoff run signoff/psu.toml --only drc --seed N` on run
  r18's build for N = 2 to 5 passed with 0 judged markers each; with
  sign-off's own draw, at least 302 of the die's 496 windows were checked
  (`runs/r18-drc-draws.txt`).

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
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 classes passed (r16); release run SIGNOFF PASS, 29 passed (r16's build). r15: FAIL on VDD drop only; r14: two misses | r16, `runs/r16-signoff.rst` |
| setup slack at SS in `func` | not negative, extracted parasitics | +17.2 ps at SS (launch tag register through the tag slots to the open-tag register, `runs/r16-worst-paths.txt`), +174.8 ps at TT, +232.2 ps at FF; `shift` +317.8 ps at SS. r15: +10.0 ps; r06: -120.2 ps on 207 endpoints on a route with 39,051 violations | r16; r15; r06 |
| hold slack at SS and FF, both modes | not negative, extracted parasitics | +1.2 ps at FF, +5.5 ps at TT, +11.3 ps at SS in both modes, after the ECO (before it: -3.7 ps at SS, -7.2 ps at FF on the ECO's extraction). r15: +0.2 ps; r06: -9.6 ps on 14 | r16; r15; r06 |
| SRAM clock pins ahead of the registers' mean arrival | about 60 ps | own tree, placement estimates: 52.4 to 56.2 ps at FF, 63.9 to 69.3 ps at TT, 84.7 to 92.8 ps at SS | ct8 (commit 5d38151 on r08's placement), `runs/ct8-clock-tree.rst` |
| port registers against their mean arrival | within 50 ps | 32.5 ps at SS, 26.1 ps at TT, 34.1 ps at FF, 0 of 3,521 over (`clk_reg`: 4.9 ps). r06, builder's tree: 121.7 ps at SS, 307 of 3,520 over | r16; r06 |
| clock slew | at most 60 ps at TT | 23.0 ps, 0 of 15,195 pins over. r06, builder's tree: 223 ps on 56 clock pins | r16; r06 |
| global-route overflow | none | none after one extra round, 1,033,787 um (r16); none after 10 extra rounds, 1.24 m (r07) | r16; r07 |
| detailed route | no violation | no violation after six rounds of the repair schedule (26,081, 303, 13, 2, 2, 0) in 61 min at twelve threads, 35.8 GB (router's count); sign-off's routing check: 0 violations, 0 shorts, 0 of 119,549 nets open, 851,226 um, nothing above M7. r15: six rounds in 2 h 13 min on the machine before; r08: seven rounds of the router's own schedule, 4 h 46 min | r16; r15; r08 |
| LVS (`signoff` traces the GDS's metal to the cells' pins) | no short or open | pass, 7 of 7 items: 0 shorts, 0 of 119,551 nets open | r16 |
| DRC (the kit's deck in `signoff`) | no judged marker | pass on 100 of the die's 496 windows, 0 judged markers; 34,073 markers in 19 rules that stock blocks break too are not judged | r16 |
| static IR drop | at most 3% a rail | VDD 2.6093% (18.3 mV beside the west queue macro), VSS 2.0834% (14.6 mV at queue macro `u_cq0`); at r15's spot on the east edge 9.0 mV. r15: VDD 3.2086% (22.5 mV at the east edge, 12 um past the rail's last stack); r14: 3.442%; r06: 11.98% | r16; r15; r14; r06 |
| slew and capacitance | Liberty's and the SDC's limits | 0 pins over at SS, TT and FF in both modes, worst slew 0.2965 ns against 0.32; every output port buffered. r14: 12 pins up to 0.341 ns; r06: 373 pins up to 0.72 ns | r16; r14; r06 |
| throughput with `rast_ready` low on a quarter of cycles, result (a) | at least 245 | 249.8 on r16's final netlist and on the RTL, seed 1, ready low in 2,122 of 8,674 cycles | r16, `make throughput`, `runs/result-a-throughput.rst` |
| synthesized cells | about 50,000 planned, at most 100,000 | 91,678 (117,010 placed with fill; r06: 91,425) | r16 |
| starting utilization | 54% | 54.07% | r16, final database (check-db) |
| SLVT share | at most 28% of cells | 0.33% (383 of 117,010) | r16, final database (check-db) |
| power | reported | 105.5 mW at TT on the workload (macros 45.3 mW, clock 15.8 mW); the SRAMs' power is what their Liberty views state | r16 |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% (sign-off's coverage check passed) | r16 sign-off; CI |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | r16 sign-off; CI |
| scan flush, four-state reset, final database | pass | check-scan, check-reset-x and check-db pass on r16's final netlist and database | r16 |
| result (b), stall copies and broadcast | reported | on r16's extracted final database with propagated clocks: stall copies fanout 1 to 30, depth 1 to 2 buffers, worst slack out +206.6 ps (the input region's copy); broadcast registers fanout at most 10, depth at most 5, worst slack out +63.5 ps (`d2_a2`). The reports of r06 and r14 had no wire parasitics and ideal clocks (see Closed and open) | r16, `runs/r16-stall-broadcast.txt` |
| CI (`.ci/run` on a clean clone, empty HOME) | under 20 minutes | 11 of 11 steps in 409 s (commit 16fcd54, beside run r17's placement); 352 s (commit a8c5694, beside run r16's synthesis). Commit c9d86c2 (new views scripts, which CI does not run): 11 of 11 passed, in 3,022 s at the lowest priority beside run r19's route and four other jobs, so that time says nothing of CI's own | commits 16fcd54, a8c5694, c9d86c2 |

## Closed and open

Closed: the specification with its reviews (findings R1 to R25, and points P1
to P9 of the review of run r06, `doc/design_review.rst`), the bit-exact model
and vectors, the Murphi models of the ring, the RTL at four lanes, the
self-checking bench (twelve runs, all passing), coverage and mutants in CI,
the constraints for both modes, the flow from synthesis to GDS with its ECO
stage, `make signoff` from a clean checkout with SIGNOFF PASS and the release
run (r16), the hand-off views and their model check, the integration notes,
and results (a) and (b) on r16's final database. Since commit f44fe9d
(issue 26) the interface and the specification state the ports' stall-aware
ready timing, the allocation FIFO's depth, the watermark read-back, what
`PRIM_ISSUED` and the conflict term count, the issue, retire and
register-port reset edges, and the constraints' false paths as the block has
them; that commit changes documents only.

The last miss, run r15's static drop of 3.2086% on VDD, had its cause in the
grid: the rails grid taps every second M9 strap of a net from the first one
on, which left each whole-width VDD rail hanging 13 um from its last stack at
x = 285.12 um to the core's east edge, while VSS is tapped at the edge.
Commit a8c5694 puts a stack under the VDD strap at 293.76 um on those rails
(specification, power grid), and r16 read 9.0 mV there.

Open, and what the checks leave out:

- Result (b) as first recorded for runs r06 and r14 timed the final database
  with ideal clocks and no wire parasitics: `extract_parasitics` alone does not
  pass the extracted wires to the timer, and the report never propagated the
  clocks. Commits 99d9b79 and 16fcd54 fix both; r16's figures
  (above) come from the fixed script, and the old records
  (`runs/r06-stall-broadcast.txt`, `runs/r14-stall-broadcast.txt`) are kept as
  they were and overstate the slack: the old script on r16's database read
  +350.0 ps for the stall copies and +232.6 ps for the broadcast registers,
  r14's recorded figures to the tenth, against +206.6 and +63.5 ps
  (`runs/r16-stall-broadcast-unfixed.txt`).
- DRC ran on 100 of the die's 496 windows in each sign-off, as the command
  draws them; four further draws on run r18's build raised that to at least
  302 windows, all with 0 judged markers. Markers in the 19 or 20 rules that
  the kit's own cells break too (32,669 to 34,073 a draw) are not judged. LVS traces metal to the cells' pins; the kit has no LVS deck, so no
  device was extracted.
- Power and static drop rest on the SRAMs' Liberty power and the sign-off
  configuration's macro power, and timing through the SRAMs on their typical
  view only: estimates, as sign-off notes.
- Release 1.0's Liberty models (`write_timing_model`) are optimistic for
  hold, by up to +241.7 ps at SS. The models of the main line replace them
  and keep every row of the model check inside its bar on run r18's
  database, but release 1.0.1, which would hand them off, is not released
  (section Release 1.0.1).
- The tag slots have no region of their own; the specification says why, and
  their path is the worst setup path, +17.2 ps at SS (point P8).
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
- Two rows of the interface's table of colliding requests (a launch on a tag
  that is not issued, and `rst_core_n` during a performed access) wrap their
  case onto a second line of the first column, which reStructuredText reads
  as a row of its own with no outcome. The text reads right as plain text;
  the rendered table splits those two rows.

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
| views and models | `make views`, `make views-check`, `make views-check-stock` | every hand-off view from the final database; the early and late Liberty models of both modes against the flat design, every interface within 5 ps optimistic and 25 ps pessimistic, and the hand-off SDC; the model writer's check that each port's paths are of the kind its figure assumes | a pin moved off the edge; an SDC the writer has no rule for; a model missing an arc; wrong reference arrivals; a wrong top cell in the GDS; release 1.0's model (`make views-check-stock`, run r18); an SDC with the register port's delays on the wrong clock (the writer's check, run r18) |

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
| `make signoff` | every stage to GDS with the ECO stopped after its swaps (`SIGNOFF_ECO_ROUTE=0`; 1 routes what the swaps leave, for more than an hour), `signoff run signoff/psu.toml` with the final report and picture, the own checks above, result (b) and the tag paths beside it, then the hand-off views, their model check and the run table; it takes hours and runs outside CI (run r16: 2 h 30 min from a clean checkout, of which 45 min are sign-off; run r15 on the machine before: 5 h 55 min) |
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
- `doc/release.rst`: release 1.0, what it delivers and its known limitations
- `runs/`: the run table and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
