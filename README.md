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

![Routed design, signal wires coloured by layer](runs/r06-layout.png)

The picture shows run r06 after one round of detailed routing (`make signoff
DRT_END_ITER=0` in a clean checkout of commit 35a4a50): M2 blue, M3 green, M4
orange, M5 red, M6 purple, M7 teal, over the cells' M1 in grey. M6 carries the
pass-through bus east to west over the macros, which block M1 to M4.

**The design is not signed off.** Run r06 took the frozen RTL from a clean
checkout through every stage to GDS and ran `signoff run` on it. Its detailed
route had one round of search and repair instead of 64, to fit the session, and
left 39,051 violations; the sign-off run therefore fails on routing, DRC, LVS
and the checks that read the routed wires. Every miss stands in
`signoff/pending` with its figure, and `runs/r06-first-signoff.rst` is the
run's record.

## RTL freeze and outline

The RTL is frozen at commit 9f90590. From there on an RTL change needs a reason
from a report, a review or a failing test. The outline follows from the frozen
netlist (run r05): 12,084 um2 of standard cells and 11,539 um2 of macros over
0.54, as a 2:1 rectangle long east to west, give a core of 295.92 x 147.96 um
and, with a margin of 2.16 um, a die of 300.24 x 152.28 um, or 45,720.5 um2.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS in `func` | not negative, extracted parasitics | -120.2 ps on 207 pass-through inputs, TNS -3.12 ns (sign-off, on a route with 39,051 violations) | r06, `make signoff DRT_END_ITER=0` at commit 35a4a50 |
| hold slack at SS and FF, both modes | not negative, extracted parasitics | -9.6 ps at FF on 14 endpoints, TNS -34.5 ps (sign-off, same route) | r06 |
| SRAM clock pins ahead of the registers' mean arrival | about 60 ps | 55.6 to 64.4 ps at SS (placement parasitics) | r06 |
| port registers against their mean arrival | within 50 ps | up to 121.7 ps at SS, 307 of 3,520 over, on the east pass-through stage (sign-off) | r06 |
| global-route overflow | none | none after 11 extra rounds, 1.22 m of wire | r06 |
| detailed route | no violation | 39,051 after one round of 64 (2 h 10 min, 38.2 GB) | r06 |
| LVS (`signoff` traces the GDS's metal to the cells' pins) | no short or open | 2,127 shorts, VDD to VSS among them | r06 |
| static IR drop | at most 3% a rail | 11.98% on VDD, 11.46% on VSS (with VDD shorted to VSS) | r06 |
| slew and capacitance | Liberty's and the SDC's limits | 373 pins over the slew limit at SS, worst 0.72 ns on a pass-through input; one output over its capacitance limit | r06 |
| throughput, `FIGURE prims_per_kcycle` | at least 245 | 249.8 | bench `workload`, clean-clone CI run of commit 35a4a50 |
| synthesized cells | about 50,000 planned, at most 100,000 | 91,425 (91,417 by the sign-off count) | r06, frozen RTL |
| starting utilization | 54% | 53.95% | r06 |
| SLVT share | at most 28% of cells | 0.57% (640 of 111,994, fill left out) | r06, final database (check-db) |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | clean-clone CI run of commit 35a4a50 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | clean-clone CI run of commit 35a4a50 |
| scan flush, four-state reset, final database | pass | all three pass on the routed netlist and database | r06 |
| result (b), stall copies and broadcast | reported | fanout 1 to 30, depth 1 to 6 buffers, worst slack out +370.6 ps on the stall nets; broadcast registers at most fanout 10, depth 7, slack out +247.8 ps (dirty route) | r06, `runs/r06-stall-broadcast.txt` |
| CI (`.ci/run` on a clean clone, empty HOME) | under 20 minutes | 10 of 10 steps in 863 s, with an rtl check running beside it; 1,181 s for commit 35a4a50 beside r06's global route | commit 5284ab4 |

## Closed and open

Closed: the specification with its reviews (findings R1 to R25), the
bit-exact model and vectors, the Murphi models of the ring, the RTL at four
lanes (frozen), the self-checking bench (twelve runs, all passing), coverage and
mutants in CI, the constraints for both modes, and the flow from synthesis to
GDS. Run r06 (`make signoff DRT_END_ITER=0` from a clean checkout of commit
35a4a50) went through every stage to GDS and through `signoff run`; scan
stitching, the clock tree, global routing without overflow, the own checks and
the sign-off checks that do not read the routed wires pass on it.

Open (each sign-off miss has its row in `signoff/pending`):

- Detailed routing: run r06 had one round of 64 and left 39,051 violations,
  so routing, DRC (19 of 22 rule items) and LVS (2,127 shorts) fail, and the
  slack, slew and IR figures, which read the extracted wires, are to be judged
  again on a clean route. The next run holds back 60% of M2 and 50% of M3 in
  global routing (commit db7e6d6), which took 36% of the demand off M2 in a
  trial, and routes all rounds, from an empty `build` more than one session's
  eight hours at eight threads.
- Setup at SS: -120.2 ps on 207 pass-through inputs, whose extracted loads
  point at the route's shorts. Hold at FF: -9.6 ps on 14 endpoints; the hold
  ECO on the routed database, as a scripted stage, is not written yet.
- IR drop 12% on each rail against 3%, with VDD shorted to VSS by the route.
- Clock: the east pass-through stage's flops arrive up to 121.7 ps after the
  port registers' mean at SS (limit 50 ps); the tree was built to the SRAM
  pins' target only. Clock slew 223 ps at TT on 56 clock pins (limit 60 ps),
  to be read again on a clean route.
- 760 markers of the minimum M8 length and some V3 spacing beside the supply
  grid's via stacks at x 155 to 164 um, not yet diagnosed.
- The rtl check of r06 failed on 365 registers behind the merged and constant
  bits of the lanes' adders' special value (135 RTL registers without
  partner), which it did not report on r05's database; why is not found. With
  the 135 under `[[retimed]]` (commit 5284ab4), `signoff run --only rtl` on
  r06's databases passes: all but 105 of 47,952 compare points proved, those
  105 on 20,000 random cycles.
- `make signoff` of commit 35a4a50 still ran the old result (b) script, which
  stopped on the scan chain; the script of commit 0cf0467 reported every copy
  on the same database.
- No `runs/signoff.csv` yet: the run was made without `--record`, so the
  `record` check has nothing to compare with.
- The cell count is 1.8 times the plan's 50,000 (run r01). The locked ceiling
  of 100,000 holds. The ring's 256 tags (about 24,800 cells) and the three FMA
  units are the largest items.
- The ring's tag slots spread over the north band instead of the ring-control
  column (runs r03 to r05).
- One mutant survives that no port can observe: `STATUS.idle` takes an idle
  term of the lanes (`u_regs.idle_lanes` stuck at 1 survives). While a beat is
  in the lanes, its primitive's descriptor is somewhere between the input
  register and the output buffer, so another unit's idle term is always low.
  The same holds for the ring's term.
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

## Using the repository

The project needs the installed tools of its machine: Verilator, Yosys with
`read_slang`, OpenROAD and OpenSTA, KLayout, Icarus Verilog 13, Python 3 with
pytest (installed by CI), rumur for `make model`, and the sign-off command
`signoff`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, pins, power grid, scan replacement, global and detailed placement under `build/flow` |
| `make final` | the rest of the flow: clock tree, scan stitching, repair at SS and FF, global route, fill, detailed route, the final database, DEF, netlist and GDS |
| `make signoff` | every stage to GDS, `signoff run signoff/psu.toml`, the own checks above and the run table; it takes hours and runs outside CI (run r06: `make signoff DRT_END_ITER=0` from a clean checkout took about 4 h to GDS, 65 minutes of sign-off and 5 h 15 min in all) |
| `make model` | the Murphi models of the ring protocol and the write pipeline (outside CI) |

A stage is redone when the content of its inputs changes, and the thread count
is fixed (`THREADS`, default 8) so that runs repeat. `DRT_END_ITER` is the
detailed router's last round, counted from 0 (default 64); run r06 used 0, one
round, which took 2 h 10 min at eight threads and 38 GB. A session that takes
the design from an empty `build` to GDS with the full 64 rounds needs more
than eight hours at eight threads.

## Documents

- `doc/specification.rst`: function, arithmetic, pipeline, ring, queue, stall,
  clocks and resets, constraints, floorplan, power grid, clock tree and scan
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/units.rst`: the RTL units and their signals
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
