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

![Global-routed design, registers coloured by unit](runs/r05-units.png)

The picture shows run r05 after global routing (flow of commit 4fb7d4d on the
frozen RTL): ring in red, depth plane in blue, position setup in cyan, lanes in
green, commit queue in orange, input stage in brown, registers in purple,
pass-through stages in pink at the east and west edges, macros in dark grey and
gates in light grey.

**The design is not signed off.** Run r05 took the frozen RTL through the
clock tree, scan stitching, repair at SS and FF, global route and fill. Its
detailed route had not finished when this landing was made, so there is no
final database, GDS or full `signoff run` yet. The sign-off checks that need no
routing passed on the global-routed database; the timing, routing, power, IR
drop, DRC and LVS checks have not run.

## RTL freeze and outline

The RTL is frozen at commit 9f90590. From there on an RTL change needs a reason
from a report, a review or a failing test. The outline follows from the frozen
netlist (run r05): 12,084 um2 of standard cells and 11,539 um2 of macros over
0.54, as a 2:1 rectangle long east to west, give a core of 295.92 x 147.96 um
and, with a margin of 2.16 um, a die of 300.24 x 152.28 um, or 45,720.5 um2.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS in `func` | not negative, extracted parasitics | +0.6 ps at global route (global-route parasitics) | r05, flow of commit 4fb7d4d |
| hold slack at SS and FF in `func` | not negative, extracted parasitics | -18.0 ps on one scan input at global route, TNS -21 ps | r05, flow of commit 4fb7d4d |
| SRAM clock pins ahead of the registers' mean arrival | about 60 ps | 56 to 64 ps at SS (placement parasitics) | r05 |
| global-route overflow | none | none, 1.22 m of wire | r05 |
| throughput, `FIGURE prims_per_kcycle` | at least 245 | 249.8 | bench `workload`, clean-clone CI run of commit cf1996d |
| synthesized cells | about 50,000 planned, at most 100,000 | 91,425 (91,417 by the sign-off count) | r05, frozen RTL |
| starting utilization | 54% | 53.95% | r05 |
| SLVT share | at most 28% of cells | 0.60% (664 of 111,285) | r05, global-routed database |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | clean-clone CI run of commit cf1996d |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | clean-clone CI run of commit cf1996d |
| sign-off checks without routing | pass | size, structure, crossings, equiv, rtl, gatesim, placement, macros and grid pass | `signoff run --only` on the global-routed database of r05 |
| scan flush, four-state reset | pass | both pass on the global-routed netlist | r05 |
| CI (`.ci/run` on a clean clone, empty HOME) | under 20 minutes | 10 of 10 steps in 1,196 s, with r05's detailed route running beside it | commit 97d5d09 |
| detailed route, DRC, LVS, IR drop, power, extracted timing | as the specification's limits | not run yet | |

## Closed and open

Closed: the specification with its reviews (findings R1 to R25), the
bit-exact model and vectors, the Murphi models of the ring, the RTL at four
lanes (frozen), the self-checking bench (twelve runs, all passing), coverage and
mutants in CI, the constraints for both modes, and the flow scripts from
synthesis to GDS. Run r05 went through global routing; the detailed route, the
final database and the GDS merge have not yet completed on this design.

Open:

- Detailed routing, the final database, DEF and GDS, and the full
  `signoff run` in both modes at both corners. Run r05's detailed route left
  38,652 violations after its first round (1 h 43 min at eight threads, 38 GB)
  and was stopped by the end of the session in its second; the next session
  restarts it from the global-routed database (`make final`).
  `signoff/pending` does not yet hold the misses of a full run.
- `make signoff` has not yet run from a clean checkout.
- Four of the 544 pass-through flops stand just north of the macro band
  (`signoff/pending`, key `check-db`).
- Hold repair at global route left one scan input 18 ps short.
- The result (b) report has run only on placement parasitics; it needs the
  routed database.
- The cell count is 1.8 times the plan's 50,000 (run r01). The locked ceiling
  of 100,000 holds. The ring's 256 tags (about 24,800 cells) and the three FMA
  units are the largest items.
- The ring's tag slots spread over the north band instead of the ring-control
  column (runs r03 to r05).
- The rtl check proves all but 110 of 47,952 compare points. Those 110 sit
  behind nine registers that synthesis replaced by constants (listed under
  `[[retimed]]` in the sign-off configuration) and rest on 20,000 random cycles.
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
| `make signoff` | every stage to GDS, `signoff run signoff/psu.toml`, the own checks above and the run table; it takes hours and runs outside CI |
| `make model` | the Murphi models of the ring protocol and the write pipeline (outside CI) |

A stage is redone when the content of its inputs changes, and the thread count
is fixed (`THREADS`, default 8) so that runs repeat.

## Documents

- `doc/specification.rst`: function, arithmetic, pipeline, ring, queue, stall,
  clocks and resets, constraints, floorplan, power grid, clock tree and scan
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/units.rst`: the RTL units and their signals
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
