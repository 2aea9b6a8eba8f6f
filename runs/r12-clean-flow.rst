Run r12: make signoff from a clean checkout on a new machine
============================================================

Run r12 is ``make signoff SIGNOFF_ARGS=--record DRT_SCHEDULE=repair`` in a
clean clone of commit 6926608, with an empty build folder, on a machine that
had been replaced since run r11, so no earlier database was at hand. It ran at
the Makefile's thread counts: eight for the stages and two for the reports,
twelve for detailed routing. For its first 11 minutes a clean-clone CI run and
a synthesis of commit 45d776c ran beside it; after that it ran alone. Before
its ECO stage the clone took commit d521dd1 (the ECO route's retry on
DRT-1231); nothing that an earlier stage reads changed.

Stages to global route
----------------------

The wall times and peak resident memory below are the flow's own
``logs/stages.txt``. The stages ran one after the other, each report right
after its stage.

=========================  ==========  ===========
step                       wall time   peak memory
=========================  ==========  ===========
synthesis                  211 s       0.65 GB
floorplan, pins, grid      37 s        0.43 GB
scan stitching             3 s         0.26 GB
global placement           373 s       1.24 GB
detailed placement         83 s        1.12 GB
placement reports          288 s       2.38 GB
clock-tree build           257 s       1.81 GB
scan chains                7 s         0.27 GB
clock-tree stage           750 s       2.65 GB
clock-tree report          120 s       2.43 GB
global-route stage         2,176 s     4.20 GB
global-route report        189 s       2.53 GB
congestion picture         8 s         0.38 GB
grid connectivity check    124 s       1.29 GB
=========================  ==========  ===========

From the start to the router took 1 h 24 min; the reports, the picture and
the grid check account for 12 min of it, since ``make signoff`` ran its stages
without ``-j`` (commit de0cc2a now runs them beside the next stage). At eight
threads the clock-tree stage took 12.5 min and the global-route stage 36 min,
against 26 min and 1 h 13 min at three threads in run r11. The global-route
stage's pin access took 8 min 14 s (1 h 05 min of processor time).

The global route is run r11's to the figure, although r11 ran at three threads
and r12 at eight: 1,033,382 um of wire with no overflow after one extra
round, setup repair from -57.8 ps on 678 endpoints to +22.8 ps on the router's
estimates, 716 hold endpoints, and a stage report of +4.20 ps setup and +12.64
ps hold on placement parasitics, with 27,896 um2 of design area (64%).

Detailed route
--------------

The router ran the repair schedule (``DRT_SCHEDULE=repair``): one full round
under the router's own settings, then rounds that rip up only the nets at a
violation. The tool's lines are in ``r12-drt-rounds.txt``.

=====  ===========  ==========  ===========
round  violations   wall time   peak memory
=====  ===========  ==========  ===========
0      26,233       53 min 24   34.0 GB
1      425          58 min 12   34.7 GB
2      9            6 min 04    34.7 GB
3      0            25 s        34.7 GB
=====  ===========  ==========  ===========

The stage took 2 h 05 min (7,495 s) with pin access (4 min 25 s), fill and
the antenna check (no violation), and 35.5 GB of peak resident memory. Round 0
gave run r11's count to the marker (``r11-route``), now without other runs
beside it. Under the router's own schedule run r08 needed seven rounds and 4 h
46 min, its second round leaving 2,802 violations after 1 h 53 min; here the
second round left 425 after 58 min, and the last two rounds took under seven
minutes together. The nine markers after round 2 were cut-spacing markers on
V4 and V5. The route has 849,161 um of wire and 1,173,765 vias; filling put
529,011 filler cells into the rows.

ECO stage
---------

The ECO stage read the routed database on parasitics extracted with the kit's
rules (74 s for the extraction), both modes at SS and FF in one session.
Before repair (``r12-worst-paths.txt``), setup was met by 34.7 ps at SS in
``func``, on the reset synchronizer's output to an SRAM's write-data pin
through eight placement buffers, and hold missed by 1.0 ps at FF on one
endpoint, ``u_depth.u_fma_1.stage2_special_value[14]`` to
``u_queue.beat_data[361]``, in both modes. Three pins were over the slew
limit at SS, the worst 10.7 ps over on ``u_queue.beat_data[24]``'s scan input.
The setup figure is 75 ps better than run r08's -40.4 ps on its clean route,
where the worst paths came from ``pt_in`` and its detour.

The repair brought hold at FF to +6.0 ps (31 endpoints under the 6 ps margin,
24 hold buffers) and setup at SS to +21.6 ps, with one buffer on a slew net:
29 new cells, legalized with 116,517 cells locked, and 59 nets to route. The
incremental route then ran a first round over the whole design, since the
router's rounds cover every region whatever the rip-up mode: 40% in 33 min,
with 936 violations at 30% and 34.1 GB resident at 20%. It was stopped there,
at 17:39, so that sign-off could run in the session on the route before the
ECO (below); with both on the machine, the free memory had fallen to 2.3 GB.
The ECO's own route is therefore not finished, and no ``12_eco.odb`` of r12
exists.

Sign-off of the route before the ECO (run r12s)
-----------------------------------------------

Run r12s is ``signoff run signoff/psu.toml -j 10`` in a clean clone of commit
6926608 whose build folder held copies of r12's databases up to the route,
with r12's ``11_drt.odb`` standing in for the ECO's database: ``make`` wrote
``final.odb``, the DEF, the netlist and the GDS from it (63 s and 35 s) with
the flow's final report and picture (``r12-route-layout.png``). Its first
sign-off start, beside r12's ECO, was stopped after a minute when the free
memory fell to 2.3 GB; the ECO was then stopped, and sign-off started again
alone at 17:39:53. The clone's folder has no lock beside it, so the ``lock``
class reads not applicable there; in the repository it compares the lock.

Classes that pass: size, structure, bench, design, crossings, equiv,
coverage, grid, placement, gatesim, rtl, macros, parasitics, corners, power
and mutants. The others:

- ``lvs``: 7 of 8 items pass; the eighth is the pending row of r06's 2,127
  shorts, under which nothing fails now. The GDS's metal and vias traced to
  the cells' pins with no short or open (the kit has no LVS deck, and the
  SRAMs are black boxes taken as their LEF pins).
- ``drc``: 3 of 4 items pass, on 100 of the die's 496 windows; the fourth is
  r06's pending row, under which nothing fails. 33,053 markers lie in 19
  rules that the kit's own cells break too and are not judged.
- ``slack``: 40 of 43 items pass. Setup is met in both modes at SS, TT and
  FF, and the pending row of r06's setup miss is to be removed. Hold misses
  by 0.97 ps at FF in both modes on one of 32,324 endpoints,
  ``u_depth.u_fma_1.stage2_special_value[14]`` to
  ``u_queue.beat_data[361]``'s scan input, the endpoint that the ECO's
  reading found.
- ``electrical``: 10 of 13 items pass. Three pins are over the 0.32 ns slew
  limit at SS in both modes, the worst 0.3307 ns on
  ``u_queue.beat_data[24]``'s scan input, and 14 ``scan_out`` ports meet a
  flop with no buffer between: the scan stitching connects each port to its
  chain's last flop after global placement had buffered the RTL's tie-off
  there.
- ``ir``: 0 of 2 items. Static drop 5.48% on VDD, 38.4 mV at a clock buffer
  at x 297.3, y 89.4 um, and 5.09% on VSS, 35.6 mV at x 289.2, y 89.1 um,
  against 3%, with ideal supplies at the configuration's 54 VDD and 40 VSS
  points (r06: 11.98% and 11.46%). Both worst points lie at the east edge.

The routing, clocks, exceptions, constrained, sdc and record classes had not
reported at 18:56, 76 minutes in, with two timing audits still running on one
thread each, when the session had to land; the run was stopped there, so
their results on this route are not known.

Not run or not checked
----------------------

- The ECO's incremental route, the final database after the ECO, the own
  checks (``check-db``, ``check-reset-x``, ``check-scan``,
  ``report-stall``), result (b) and the views on r12 did not run.
- ``runs/signoff.csv`` was not written: r12's own sign-off step, with
  ``--record``, never started, and run r12s ran without it.
- The sign-off classes listed above did not report.
- The east-edge drop has not been traced to a cause.
