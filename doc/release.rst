Stonecrop-PSU release 1.0
=========================

Release 1.0 of ``psu`` is commit 16fcd54, signed off by the sign-off
command's verdict SIGNOFF PASS. Run r17, ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of that commit with an empty build folder, gave SIGNOFF PASS (28 classes passed),
and ``signoff run signoff/psu.toml --release`` on its build gave SIGNOFF PASS (29 classes passed)
(runs/r17-signoff.rst). It repeats run r16 (commit a8c5694, runs/r16-signoff.rst),
which has the same flow, constraints, RTL and sign-off configuration, to the
byte in its final DEF and netlist, so r16's figures below are r17's.

Delivered
---------

- The RTL of ``psu`` at four lanes, frozen at commit 9f90590 with the one
  later change of commit 17f48a0 (Stonecrop-PSU specification; Stonecrop-PSU
  interface; Stonecrop-PSU units).
- The bit-exact model with its vectors, the Murphi models of the ring protocol
  and the write pipeline, and the self-checking bench of twelve runs with
  coverage and mutants (``make test``, which CI runs).
- The constraints of both modes, ``func`` and ``shift``.
- The flow from synthesis to GDS with its ECO stage, and the sign-off
  configuration, which rebuild every result from the committed files.
- The hand-off views, which ``make views`` builds from the final database
  and which are not committed: GDS, abstract LEF, netlists with and without
  supplies, SPEF at SS and FF, Liberty at SS and FF in ``func``, and one SDC
  per mode (Stonecrop-PSU integration notes, sections Views and Rebuilding
  the views).
- The integration notes, with run r16's pin map, clocks, port budgets, supply
  feed points, obstructions, timing models and scan chains.
- Result (a): 249.8 primitives per 1,000 cycles with ``rast_ready`` low on
  2,122 of 8,674 measured cycles (seed 1), on run r16's final netlist and on
  the RTL, against at least 245 (runs/result-a-throughput.rst).
- Result (b): on run r16's extracted final database with propagated clocks,
  the stall copies have fanout 1 to 30, one or two buffers and at least
  +206.6 ps of setup slack at SS out of their term flops; the broadcast
  registers have fanout at most 10, at most five buffers and at least
  +63.5 ps (runs/r16-stall-broadcast.txt).

Figures of run r16
------------------

=====================================  ==============================================
check                                  figure
=====================================  ==============================================
setup at SS, ``func``                  +17.2 ps (tag path); TT +174.8, FF +232.2 ps
hold, both modes                       +1.2 ps at FF, +5.5 at TT, +11.3 at SS
static drop                            VDD 2.609%, VSS 2.083% (limit 3%)
port registers against their mean      32.5, 26.1 and 34.1 ps at SS, TT, FF (limit 50)
clock slew at TT                       23.0 ps (limit 60)
routing, LVS                           0 violations, 0 shorts, 0 opens
DRC                                    0 judged markers on 100 of 496 windows
power at TT, workload                  105.5 mW
cells                                  91,678 synthesized, 117,010 placed with fill
die                                    300.24 x 152.28 um
=====================================  ==============================================

Known limitations
-----------------

- DRC ran on 100 of the die's 496 windows, as the sign-off command draws
  them, and 34,073 markers in 19 rules that the kit's own cells break too are
  not judged. The kit has no LVS deck: sign-off traced the GDS's metal to the
  cells' pins and extracted no device.
- The kit has no layout for the SRAM macros, so the GDS holds references to
  empty cells of their names, which the chip's GDS must fill.
- Power, static drop and every path through an SRAM rest on the SRAMs'
  typical-only Liberty views and the configured macro power: estimates.
- One set of extraction rules serves SS and FF, so both SPEF files are one
  extraction.
- The Liberty models keep one arc per output, so output hold is optimistic by
  up to 202 ps at SS (``attr_ready``, 213 ps without derates); time hold at the block's boundary on
  the netlist with the SPEF. The models carry no derates, no reset assertion
  arcs and nothing of ``shift``.
- The static drop counts from ideal sources at a 50 um bump array; the top
  level must feed at least as densely, and its own drop adds to the block's.
- The worst setup path, +17.2 ps at SS, runs from the launch tag register
  through the 256 tag slots, which have no region of their own.
- Mutant 29, ``u_regs.idle_lanes`` stuck at 1, survives: no port can observe
  it, and a bench assertion checks the argument on every cycle.
- ``LANES`` = 2 builds but the top-level bench does not run it.
- ``test_mode`` has no function in this revision.
- Result (b) as recorded for runs r06 and r14 had no wire parasitics and ideal
  clocks; only run r16's report stands.
