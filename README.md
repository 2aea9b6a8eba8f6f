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

![Placed design, registers coloured by unit](runs/r04-placement-units.png)

The picture shows the placed design of run r04 (commit c8fff6b): ring in red, depth plane in
blue, position setup in cyan, lanes in green, commit queue in orange, input
stage in brown, registers in purple, pass-through in pink, macros in dark grey
and gates in light grey.

**The design is not signed off.** The RTL, its bench and the flow through
detailed placement exist. The clock tree, routing and the full sign-off run come
next, so every figure below rests on estimated parasitics and on the macros'
typical-only timing views.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS in `func`, after placement | at most 50 ps short of 1.0 GHz | met, worst +1.1 ps (estimated parasitics, ideal clocks) | r04, commit c8fff6b |
| throughput, `FIGURE prims_per_kcycle` | at least 245 | 249.8 | bench `workload`, CI run of r04, commit c8fff6b |
| standard cells after synthesis | about 50,000, at most 100,000 | 91,699 | r04, commit c8fff6b |
| starting utilization | 54% | 54.0% | r04, commit c8fff6b |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | CI run of r04, commit c8fff6b |
| RTL line and branch coverage | 90% | passed | commit bdc552c |
| clock tree, routing, IR drop, DRC, LVS, hold at FF | as the specification's limits | not run yet | |

## Closed and open

Closed so far: the specification with its review, the bit-exact Python model
and vectors, the Murphi models of the ring, the full RTL at four lanes, the
self-checking bench (twelve runs, all passing), the constraints for both modes,
and the flow through detailed placement.

Open:

- The clock tree, routing, GDS and the full `signoff run`. Only the checks
  `lock`, `design`, `bench`, `coverage`, `mutants` and the early constraint
  checks have been run.
- Scan chains are not stitched yet. The flops are scan flops, and `scan_out`
  is tied low.
- The cell count is 1.8 times the plan's 50,000 (run r01). The locked ceiling
  of 100,000 holds. The ring's 256 tags (about 24,800 cells) and the three FMA
  units are the largest items.
- The east pass-through stage is placed beside the west stage at the west edge,
  and the ring's tag slots spread over the north band instead of their column
  (runs r03 and r04). Both need placement regions.
- The placement margin is about 1 ps on `scan_en` and 4 ps register to
  register (the queue's issued tag into the ring's counts, run r04), before any
  clock tree or extraction.
- One mutant survives that no port can observe: `STATUS.idle` takes an idle
  term of the lanes (`u_regs.idle_lanes` stuck at 1 survives). While a beat is
  in the lanes, its primitive's descriptor is somewhere between the input
  register and the output buffer, so another unit's idle term is always low.
  The same holds for the ring's term.
- `LANES` = 2 is buildable but not tested by the top-level bench, which cannot
  override parameters.

## Using the repository

The project needs the installed tools of its machine: Verilator, Yosys with
`read_slang`, OpenROAD and OpenSTA, KLayout, Python 3 with pytest (installed by
CI), rumur for `make model`, and the sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, unit benches, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, pins, power grid, scan replacement, global and detailed placement under `build/flow` |
| `make model` | the Murphi models of the ring protocol and the write pipeline (outside CI) |

A stage is redone when the content of its inputs changes, and the thread count
is fixed (`THREADS`, default 8) so that runs repeat.

## Documents

- `doc/specification.rst`: function, arithmetic, pipeline, ring, queue, stall,
  clocks and resets
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/units.rst`: the RTL units and their signals
- `doc/design_review.rst`: review findings and what covers them
- `runs/`: the run table and a record of each run that decided something
