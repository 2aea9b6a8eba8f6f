Run r16: make signoff from a clean checkout, SIGNOFF PASS
=========================================================

Run r16 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
a8c5694 with an empty build folder, on a new machine of the same kind (15
cores, 47 GB), started at 14:42:09 and ended at 17:12:04 on 22 December
(8,995 s, 2 h 30 min, peak 35.8 GB in the detailed router). Sign-off's
verdict was **SIGNOFF PASS**: 28 classes passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (record: the run wrote its
figures). The own checks (check-db, check-reset-x, check-scan, report-stall)
and ``make views`` passed. The release run, ``signoff run signoff/psu.toml
--release`` on the same build, gave **SIGNOFF PASS** with 29 classes passed
(record compared with run r15's figures and passed).

The change from run r15 is commit a8c5694: a rail that runs the core's whole
width gets a via stack under each M9 strap of its net beyond its outermost
stack, since each VDD rail hung 13 um from its last stack (x = 285.12 um) to
the core's east edge, where r15 read its 3.2086% (specification, power grid).
The grid script added 117 such stacks, all on VDD, at x = 293.76 um::

    rail end taps on VDD: 1399 stacks (10112 vias) added on 991 rails, 117 of them whole-width
    rail end taps on VSS: 1382 stacks (9674 vias) added on 968 rails, 0 of them whole-width

The same commit runs the own checks beside sign-off instead of after it.

Stage times
-----------

From the flow's ``logs/stages.txt`` (wall time, peak memory)::

    1_synth.v          96 s      5_gpl.odb     208 s     6_dpl.odb      44 s
    7_tree.odb        156 s      9_cts.odb     456 s     10_grt.odb  1,074 s   4.4 GB
    11_drt.odb      3,678 s   35.8 GB           12_eco.odb    51 s + 447 s
    final.odb          30 s      final.gds      17 s
    sign-off       16:26:50 to 17:11:53 (45 min, -j 10, beside the final report and the own checks)
    views          11 s after the verdict (below)

The machine is faster than run r15's: the same stages took 220, 472, 995,
2,339 and 7,967 s there (synthesis, global placement, clock tree, global
route, detailed route).

Global route: no overflow after one extra round, 1,033,787 um. Its repair
left setup at +25.8 ps on the router's estimates (one clock-gate enable under
the 30 ps margin) and inserted 797 hold buffers. The detailed route took six
rounds of the repair schedule: 26,081, 303, 13, 2, 2 and 0 violations.

ECO stage
---------

``reports/12_eco_before.txt`` and ``12_eco_after.txt``, extracted::

    scene      check    before (ps)   after (ps)
    ss         setup        17.2         17.2
    ss         hold         -3.7         11.3
    ff         hold         -7.2          0.1
    shift_ss   setup       317.8        317.8

Sign-off
--------

``runs/r16-signoff.txt`` is sign-off's output and ``runs/r16-release.txt`` the
release run's. Figures from sign-off's report:

- Setup +17.2 ps at SS in ``func`` (``u_ring.u_tags.launch_read_tag_q[1]`` to
  ``launch_apply_open_q``, ``runs/r16-worst-paths.txt``), +174.8 ps at TT,
  +232.2 ps at FF; ``shift`` +317.8 ps at SS.
- Hold +1.2 ps at FF (scan input of a ring pair's read register), +5.5 ps at
  TT, +11.3 ps at SS, the same in both modes.
- Static drop: VDD 2.6093% (18.3 mV at a cell at x 14.5, y 14.85 um, beside
  the west queue macro), VSS 2.0834% (14.6 mV at the queue macro
  ``u_queue.u_cq0``). At r15's spot on the clock ladders' row at the east
  edge the VDD rail now reads 0.691 V, 9.0 mV of drop, against 22.5 mV in r15.
- Clocks: port registers within 32.5, 26.1 and 34.1 ps of their mean at SS,
  TT and FF (limit 50), 0 of 3,521 over; clock slew 23.0 ps at TT (limit 60).
- Electrical: 0 pins over the slew and capacitance limits at any corner; worst
  slew 0.2965 ns against 0.32.
- Routing: 0 violations, 0 shorts, 0 of 119,549 signal nets open, 851,226 um,
  nothing above M7. LVS 7 of 7 (0 shorts, 0 of 119,551 nets open). DRC: 0
  judged markers on 100 of the die's 496 windows; 34,073 markers in 19 rules
  that stock blocks break too are not judged.
- Power 105.5 mW at TT on the workload (macros 45.3 mW, clock 15.8 mW).
- 91,678 synthesized cells, 117,010 placed with fill, 16,220 um2 of cells.
- Mutants: survivor 29 (``u_regs.idle_lanes`` stuck at 1), as before.

Beside sign-off
---------------

When the GDS was written, ``signoff run --release`` (four jobs),
``make views`` and ``make views-check`` and ``make throughput
NETLIST=build/flow/final.v`` started in the same clone (script outside the
repository). ``make views`` took 572 s and ``make views-check`` 518 s, and the
model check passed (``runs/r16-views-model-check.txt``). ``make signoff``'s
own ``make views`` after the verdict then found every view current (its
stamps hash the database and the scripts) and ran no tool. The release run
took 2,961 s.

- Result (a) on the final netlist (md5 1886360e3cbf): 249.8 primitives per
  1,000 cycles, seed 1, ``rast_ready`` low in 2,122 of 8,674 cycles, 395 s. On
  the RTL of the same clone: 249.8 with the same window.
- Result (b): ``make report-stall`` in ``make signoff`` timed the final
  database with ideal clocks and, as found afterwards, without wire
  parasitics: ``extract_parasitics`` alone does not give the timer the
  extracted wires. ``runs/r16-stall-broadcast.txt`` is the report of the
  fixed script (commit 16fcd54, extraction written to a SPEF and read back,
  propagated clocks) on r16's final database: stall copies fanout 1 to 30,
  depth 1 to 2, worst slack out +206.6 ps (the input region's copy);
  broadcast registers fanout at most 10, depth at most 5, worst slack out
  +63.5 ps (``d2_a2``).
- Tag paths (``make report-tags``, the same fix, ``runs/r16-tag-paths.txt``):
  the worst path into the tag logic is sign-off's worst setup path, +17.2 ps
  at the same arrival (1,369 ps), over 550.5 um of wire in 17 nets; the
  launch and release ports reach their first registers with +197.7 and
  +198.1 ps.

The figures in ``runs/signoff.csv`` are this run's (``--record``).
``runs/r16-route-layout.png`` is its final database.
