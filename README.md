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

The design is not signed off. So far the RTL, its bench and the flow through
placement exist. Routing and sign-off come next.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup slack after placement | 1.0 GHz, at most 50 ps short | not yet measured | |
| throughput, `FIGURE prims_per_kcycle` | at least 245 | not yet measured | |
| standard cells | about 50,000 (at most 100,000) | not yet measured | |

## Closed and open

Nothing is signed off. Open items are listed in `signoff/pending`.

## Using the repository

The project needs the installed tools of its machine: Verilator, Yosys with
`read_slang`, OpenROAD and OpenSTA, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, whose verdict SIGNOFF PASS is the only sign-off.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs |
| `make model` | the Murphi models of the ring protocol and the write pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |

## Documents

- `doc/specification.rst`: function, arithmetic, pipeline, clocks and resets
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/units.rst`: the RTL units and their signals
- `doc/design_review.rst`: review findings and what covers them
