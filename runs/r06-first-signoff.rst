First sign-off run
==================

``make signoff DRT_END_ITER=0`` in a clean checkout of commit 35a4a50, with
``build`` a new, empty folder: every stage from synthesis to GDS, then
``signoff run signoff/psu.toml``, the own checks and the run table. The run was
first started at commit 51cce39, which named the router's rounds
``DRT_ITERATIONS``; it was stopped in detailed placement and started again at
35a4a50, whose stages up to global placement have the same inputs, so that
make kept them. ``DRT_END_ITER=0`` gives the detailed router one round of
search and repair instead of 64, since one round took 1 h 43 min on run r05
and a session has eight hours. The route is therefore far from clean, and the
sign-off run shows every class of violation that it leaves.

The reports of detailed placement, the clock tree and global route and the
congestion picture were made in the same folder by ``make`` of those report
targets, beside the run, since the ``final`` target of commit 35a4a50 did not
ask for them (commit d706d2a now does).

Stages
------

===================  ========  =====================================================================
stage                end       result
===================  ========  =====================================================================
synthesis            10:18     91,425 cells, the count of r05 from the same RTL and scripts
floorplan, grid      10:21     core 295.92 x 147.96 um, die 300.24 x 152.28 um
global placement     10:30
detailed placement   10:32     setup met (worst +27.1 ps), hold +8.6 ps, 25,797 um2 (59%); all 544
                               pass-through flops inside their strips
clock tree, chains   10:48     register arrivals 400 to 525 ps at SS, mean 456.3 ps; SRAM clock pins
                               55.6 to 64.4 ps ahead; 15 chains of 993 to 1,023 flops and one of 65;
                               setup +0.8 ps, hold +6.0 ps after 1,624 hold buffers; 27,305 um2 (62%)
global route         11:50     no overflow after 11 extra rounds, 1.22 m of wire; setup -185.8 ps
                               before repair and +0.3 ps after; hold -67.8 ps on 817 endpoints before
                               repair and +10.0 ps after 1,510 buffers; 159,087 fill cells; 27,484 um2
                               (63%)
detailed route       14:11     one round (``DRT_END_ITER=0``): 39,051 violations, 1.04 m of wire, 1.31
                               million vias, 2 h 10 min at 38.2 GB peak; no antenna violation found
                               (the technology LEF has no antenna rules)
final, GDS           14:13     database, DEF, netlist without fill, GDS
reports              14:20     flow's final report with OpenRCX parasitics: setup met (+121.9 ps),
                               hold -51.5 ps at SS; layout picture
sign-off             15:26     SIGNOFF FAIL: 20 checks pass; rtl, routing, ir, drc, lvs, slack,
                               clocks, electrical and record fail (details below)
===================  ========  =====================================================================

Times are UTC on 2026-12-20, at eight threads; the hold repair of global route
ran on one thread for about 35 minutes.

Congestion
----------

``r06-congestion.png`` shows the worst layer's usage in each gcell after
global route, from the router's own capacity and usage
(``reports/10_grt_congestion.txt``)::

    layer     capacity       usage    mean  over 90%  over 100%     max
    M2       2,053,504   1,594,062    77.6%     54046          0    1.00
    M3       2,226,780   1,583,187    71.1%     43031          0    1.00
    M4       1,669,425     923,127    55.3%     40627          0    1.00
    M5       1,670,085     843,745    50.5%     11209          0    1.00
    M6       1,251,354     480,491    38.4%      1418          0    1.00
    M7       1,252,497     481,315    38.4%       242          0    1.00

The router's own summary of its first route gives the same order, M2 and M3
at 45% and 46% of their adjusted resource and M7 at 4.8%::

    M2              854228        387815           45.40%             0 /  0 /  0
    M3             1188923        547599           46.06%             0 /  0 /  0
    M4             1019095        266121           26.11%             0 /  0 /  0
    M5             1016989        201920           19.85%             0 /  0 /  0
    M6             1088649        321265           29.51%             0 /  0 /  0
    M7              808544         38384            4.75%             0 /  0 /  0

Detailed route
--------------

One round of search and repair took 2 h 10 min at eight threads, 27 minutes
longer than r05's first round, and left 39,051 violations against r05's 38,652.
``r06-drt-violations.txt`` holds the router's own lines. Most are end-of-line
keep-outs (10,872), rechecks (5,645) and shorts (3,146) on M2, then spacing,
rechecks and shorts on M3, and spacing on M6 over the macros (2,330).

Before the round the router read 1,141,488 route guides and an M1 region query
of 3,007,691 shapes, the 159,087 fill cells among them; pin access took 8 min
31 s. Memory rose from 3.7 GB at the start of the round to 38.2 GB.

Diagnosis. The violations sit where global routing left the most wire: M2 and
M3 carried 45% and 46% of their adjusted resource at global route, against 5%
on M7, and the gcells' stored usage averages 77.6% on M2 (see Congestion
above). M6 is the only horizontal layer over the macros and carries the
pass-through bus, which the picture ``r06-layout.png`` shows as the purple band
over the macro row.

Fix that follows (commit db7e6d6): global routing holds back 60% of M2 and 50%
of M3 instead of 25%. Two trials of the first global route from this run's
clock-tree database, with the router alone and nothing repaired, gave::

    adjustment (M2, M3)   M2 demand   M3 demand   M4 demand   M5 demand   M7 demand   wire (um)   overflow
    0.25, 0.25 (r06)        387,815     547,599     266,121     201,920      38,384   1,217,974   0 after 11 rounds
    0.5, 0.4                306,987     484,177     333,280     266,116      54,522   1,235,813   0 after 12 rounds
    0.6, 0.5                247,222     447,073     374,414     299,021      63,718   1,239,421   0 after 12 rounds

The effect on detailed routing is not measured yet: it needs the full route.

Sign-off
--------

``signoff run signoff/psu.toml --out build/signoff/psu -j 8`` (signoff 1.6d),
started by ``make signoff`` at 14:19. Its own lines, as the run printed them
(``reports/signoff.txt``), in the order the checks ended:

The summary lines follow; every item line, with the failing figures, is in
``r06-signoff.txt``, the run's ``reports/signoff.txt`` copied unchanged::

    signoff 1.6d: psu (block, asap7); logs in /var/cache/stonecrop-psu/clean-build/signoff/psu
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  bench        16 of 16 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  crossings    5 of 5 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 303 s
    FAIL  lvs          6 of 7 items passed, 720 s
    PASS  parasitics   3 of 3 items passed, 816 s
    FAIL  electrical   0 of 13 items passed, 817 s
    FAIL  slack        39 of 42 items passed, 821 s
    PASS  corners      11 of 11 items passed, 822 s
    PASS  power        4 of 4 items passed, 902 s
    PASS  gatesim      24 of 24 items passed, 928 s
    PASS  macros       11 of 11 items passed, 1068 s
    FAIL  ir           0 of 2 items passed, 1713 s
    FAIL  drc          3 of 22 items passed, 2735 s
    PASS  mutants      2 of 2 items passed, 2829 s
    FAIL  routing      4 of 43 items passed, 2832 s
    FAIL  rtl          5 of 6 items passed, 3112 s
    PASS  exceptions   3 of 3 items passed, 3913 s
    PASS  constrained  19 of 19 items passed, 3913 s
    FAIL  clocks       11 of 16 items passed, 3913 s
    PASS  sdc          21 of 21 items passed, 3915 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_prims_per_kcycle=249.8 bench_cycles=9349 bench_rast_drain_per_kcycle=383.4 synth_cells=91417 die_area_um2=45721 core_area_um2=43784 cell_area_um2=15773 wire_length_um=1.0365e+06 power_mw=108.03 period_ns=1 setup_slack_ns=-0.12021 hold_slack_ns=-0.009551 timed_endpoints=66670 exceptions=22 excepted_endpoints=1988 max_delays_ns=1
    SIGNOFF FAIL psu (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 65 minutes at ``-j 8`` with ``patience = 3``. Beside the
fails above, ``clocks`` fails on the port registers and the clock slew:

- port registers of ``clk_core`` against their mean arrival: 121.7 ps at SS,
  118.6 at TT and 120.0 at FF (limit 50 ps), the worst on
  ``u_passthrough.stage_east`` flops at the east edge (0.520 ns against a mean
  of 0.399 ns at SS), 307 of 3,520 port registers over at SS. The tree was
  built to the SRAM pins' target only, and the east strip's leaves hang late.
  Fix that follows: bring the strips' leaves to the mean after the tree (the
  tree builder ignores set_clock_latency on pins, so by a buffer on each
  leaf net), judged at the clock tree.
- clock slew 223.2 ps at TT against 60 ps on 56 of 15,198 clock pins, worst
  ``u_ring.g_pair[0].u_pair.deferred_data_q[73]/CLK``. To be read again on a
  clean route before any change: a clock net shorted to a signal net carries
  both loads.

``record`` stops with an error: ``runs/signoff.csv`` has no row yet, since
``make signoff`` ran without ``--record``. ``make signoff SIGNOFF_ARGS=--record``
now passes it (``mk/signoff.mk``); the first recorded run is to be one on a
clean route.

Diagnosis and fix of each miss
------------------------------

``lvs``, 2,127 shorts, VDD to VSS among them. These are the router's shorts,
which one round left in place (3,146 on M2 alone). Fix: the full route, with
the M2 and M3 adjustments above; LVS is judged again on a route without
violations.

``slack``, setup at SS in ``func``, -120.2 ps on 207 endpoints (TNS -3.12 ns):
every listed path runs from a ``pt_in`` port into its first pass-through
stage. On ``pt_in[186]`` the input buffer drives 34.8 fF and the second repair
buffer 57.1 fF, with a slew of 0.62 ns at the flop, although check-db puts each
stage-1 flop within 11.6 um of its pin (a few fF of wire). Loads of that size
on a 12 um net point at the shorts above merging nets in the extraction, so
the figure is judged again on a clean route before any repair.

``slack``, hold at FF in ``func`` and ``shift``, -9.6 ps on 14 endpoints (TNS
-34.5 ps), worst ``u_broadcast.d2_a2[73]`` to ``g_lane[2].u_lane.u_fadd_d2.addend[12]``.
The flow's repair at global route held a 10 ps margin on its own parasitics;
the extracted wires take some of it. Fix: the hold ECO on the routed database
(a scripted stage), once the route is clean. The flow's own final report reads
-51.5 ps at SS on a scan path with 105 ps between launch and capture clocks,
with a zero-delay wire between ``QN`` and ``SI``: it reads the same dirty
wires with another extractor, and sign-off's figure is the one that counts.

``electrical``, slew at every corner in both modes, 373 pins at SS, worst
0.72 ns at ``u_passthrough.stage_east[172]`` (limit 0.32 ns), and one output
over its capacitance limit (``_090261_/Y``, 26.9 fF against 23.04 at SS): the
same pass-through nets as the setup miss, and the same cause is suspected.
Judged again on a clean route.

``ir``, static drop 11.98% on VDD and 11.46% on VSS against 3%: with VDD
shorted to VSS through the router's shorts the grid is not the one that was
built; the drop is judged again on a clean route. The flow's own analysis of
the same database, fed over all top straps, read 5.05% and 5.85%. At 0.117 W
(the flow's SS figure) over 0.046 mm2, about 2.6 W/mm2, one source point for
each bump 50 um apart is expected to leave more than 3% (the kit notes of the
sign-off command give 2.7% at 1.6 W/mm2 for that arrangement), so the grid and
the bump points under the pads are the next step if the clean route still
misses.

``routing``, 39 of 43 rule items fail in sign-off's own check of the routed
database: cut shorts on V1 to V6, cut spacing tables on V3 to V5 (317 on V3,
many beside VDD via stacks at x 155.6 um) and corner spacing on M2 to M5. The
same cause as above; the full route is the fix.

``drc``, 19 of 22 rule items fail on 100 of the die's 496 windows (the deck
samples them). Most are spacing and bends on M3 to M7 at the router's
violations, around (155.5, 95 to 104) um. Two groups do not come from signal
wires: 760 markers of the minimum M8 length (``M8.L.1``) and V3 spacing beside
VDD at x 155.4 to 164.3 um, where no signal uses M8. Not yet diagnosed; the
supply grid's via stacks between the M2 rails and the M8 straps are the first
suspect. 45,382 further markers lie in rules that the command finds in stock
blocks too and does not judge.

``rtl``, 365 of 15,451 registers' next states differ, and 135 RTL registers
have no partner, beginning with ``g_lane[3].u_lane.u_fadd_d1.stage2_special_value[30]``.
The synthesized netlist keeps 3 of the 32 bits of each adder's special value
(bits 22, 23 and 31): the others are constant or equal to bit 23, and
synthesis merged or removed them. The same check passed on r05's
global-routed database, whose synthesis gave the same 91,425 cells, with nine
registers listed under ``[[retimed]]``; why these were not reported then is
not found. gatesim (24 of 24 benches on the synthesized and final netlists)
and equiv pass. Fix that follows: list the merged and constant bits under
``[[retimed]]`` with that reason, and run the check again.

After (commit 5284ab4, ``signoff run signoff/psu.toml --only rtl`` on the same
databases, 912 s at ``-j 4``)::

    FAIL  rtl          7 of 8 items passed, 912 s
            fail pending/registers: nothing fails under the pending row psu:rtl:registers: remove the row
            note: not a full proof: 105 of 47952 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_fadd_d1.stage2_sum[26], g_lane[0].u_lane.u_fadd_d1.stage2_sum[27], g_lane[0].u_lane.u_fadd_d1.stage2_zeros[0] and 102 more)

Every register and output now matches; the row has been removed from
``signoff/pending``.

Own checks
----------

``make signoff`` ran them after the sign-off run and ended at 15:31 with exit
status 2 (``make: *** [mk/signoff.mk:11: signoff] Error 1``)::

    check-db: pass
    check-reset-x: pass
    check-scan: pass
    report-stall: FAIL
    run_table: no detailed-route violation count in the reports

The run table reads the router's count from its log, which the incident below
had overwritten; the r06 row of ``runs/index.rst`` was written from this
record instead. They had also been run by hand on the final database while the
sign-off run went on, with the same netlist and setting:

- ``make check-db``: pass, every target met. The four pass-through flops of
  r05 are inside the band now (commit 51cce39 keeps the strips ten rows below
  its top): stage 1 at most 11.6 um and stage 2 at most 12.5 um from its pin.
  SLVT 640 of 111,994 standard cells (0.57%), utilization at the start 53.95%.
- ``make check-scan`` on ``final.v``: pass, 16 chains, 15,192 scan flops, 0
  mismatches, 175 s.
- ``make check-reset-x`` on ``final.v``: pass, 3 scenarios, 86 s.
- ``make report-stall`` on ``final.odb``: failed. The term flops of each stall
  copy now also drive the next flop's ``SI`` in their scan chain, and the
  script counted that as a second meeting gate ("the terms of copy 0 meet in 4
  gates, not one"). It had run only on databases without chains before. The
  script now leaves out ``SI`` pins and ``scan_out`` ports as test loads
  (commit 0cf0467); run again by hand on the same database, it reported
  every copy, ``r06-stall-broadcast.txt``. ``make signoff`` of commit 35a4a50
  still runs the old script and fails there.

Incidents
---------

- At 14:16, a ``make check-scan`` called by hand without ``DRT_END_ITER=0``
  found the router's stamp changed and started detailed routing again. It was
  stopped within a minute, before it wrote anything but its log, which
  replaced the log of this run's route (its lines in
  ``r06-drt-violations.txt`` were read before). The stamp was written again by
  ``make build/flow/11_drt.sha DRT_END_ITER=0`` and its date set back to the
  start of the route, so that the own checks of ``make signoff`` find the
  routed database current. The scan and reset checks no longer start the flow
  (commit 4018eb2).
