Run r18: release 1.0 rebuilt on a new machine, and the timing models' trials
=============================================================================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
f396c26 (release 1.0's code, commit 16fcd54, with later documents) with an
empty build folder, started at 23:22 on 22 December on this session's machine
(15 cores, 47 GB; the machine of runs r16 and r17 was replaced). Its final
database served issue 20's work on the timing models.

Sign-off
--------

Sign-off's verdict was **SIGNOFF PASS** with 28 classes passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge
(``runs/r18-signoff.txt``). The final reports, check-db, check-reset-x,
check-scan, report-stall and report-tags passed. ``make signoff`` was then
stopped at its ``make views`` step, which would have built release 1.0's
views, to give the machine to run r19; so r18 has no run table.

=================  ==========  =================================================
stage              seconds     note
=================  ==========  =================================================
synthesis          162
global placement   219
tree and chains    596         7_tree, 8_chains and 9_cts
global route       1,356
detailed route     4,562       twelve threads
ECO                473
final and GDS      41
sign-off           2,803       ten jobs; clocks, routing and the two timing
                               audits last
=================  ==========  =================================================

The run repeats run r16 (commit a8c5694) and r17 (commit 16fcd54):
``runs/signoff.csv`` from its ``--record`` equals the committed one (r16's) in
every figure (setup +17.2 ps at SS, hold +1.2 ps, power 105.48 mW, 8.5123e5 um
of wire, 91,678 cells), and its final netlist has md5
1886360e3cbfebe73e5d36246def3ea7, whose first twelve digits are those recorded
for r16's (``runs/result-a-throughput.rst``). r16's DEF hash was not recorded;
r18's final DEF has md5 ff55058ca3fcd7f46c23a459d6c3e82f and its GDS
271ca13a0b10a9892f42a6b307047c1c.

Timing models on r18's database
-------------------------------

The models of commit 9c8fdce and the trials before it were built on r18's
final database with the scripts of the working tree (``make views`` and
``make views-check`` with ``FLOW_DIR`` at r18's flow and a views folder of
their own). Every row below is the model's worst slack of an interface less
the flat design's, positive where the model is optimistic; the bar is 5 ps
optimistic and 25 ps pessimistic.

Trial 1 (not committed): the input capacitance was the port net's whole
capacitance in both models, and the loads did not reach the outputs' tables.
OpenSTA keeps a net's reduced parasitics, port load included, from the first
timing update that reads them, so a later ``set_load`` below that load had no
effect (an output buffer saw 9.4 fF where the flat design, with the SDC's
4 fF, saw 13.4): clock-to-output for setup up to +10.9 ps at SS, and input
hold up to +12.0 ps (``attr_data[200]`` +14.4 ps alone), the driver into a
long port net being slower into the lumped capacitance than into the net.
Commit 9c8fdce reads the SPEF again after each change of the loads.

Trial 2, commit 9c8fdce: the early models take only the least pin
capacitance of each input's net, the bound that is pessimistic for hold.
Every row is pessimistic or within 0.1 ps; all rows are inside the bar but
two: input hold at SS of the distributor, -40.1 ps, and of the rasterizer,
-26.9 ps (``attr_data[196]``, whose net holds 16.5 fF of wire to one 0.38 fF
pin, and ``rast_ready``). ``runs/r18-views-model-check-9c8fdce.txt`` is the report.

Trial 3, commit c9d86c2: the early models take the lumped load that gives
the SDC's driving cell (``BUFx2_ASAP7_75t_L``) the delay it has into the net
in the flat design, its effective capacitance. ``flow/views_liberty.py``
finds that delay as the flat design's earliest arrival at the net's loads
less the measurement's (zero port delay, an ideal slew) and less the port's
-min delay, with the early cell derate taken off, and inverts the cell's
Liberty table for it. Every row is inside the bar in both modes at SS and
FF, from -3.6 to +0.4 ps, and single ports from -16.4 ps (``attr_data[200]``,
input setup at SS, where the late model keeps the whole capacitance) to
+1.0 ps; the hand-off SDC stays within 0.01 ps of the reference offset
(``runs/r18-views-model-check.txt``).

Release 1.0's ``write_timing_model`` under the same check
(``make views-check-stock``) fails it, as it must: 60 rows and corners outside the bar,
up to +241.7 ps for clock-to-output hold at SS
(``runs/r18-views-model-check-stock.txt``).

The check in ``flow/views_liberty.tcl`` that each port's paths are of the
kind its figure assumes was run once on a bad input: with the register
port's input delays moved to ``clk_core`` in a copy of the SDC, it stopped at
``reg_req (clk_core) reaches u_reg_port.acknowledge_q$_SDFFE_PN0P_/D, which
is checked against {clk_reg}`` (on run r18's tree database).

DRC draws
---------

Sign-off's drc check runs the kit's deck on 100 of the die's 496 windows of
10 um. On r18's build, ``signoff run signoff/psu.toml --only drc --seed N``
ran for N = 2 to 5, each in its own output folder, at three jobs
(``runs/r18-drc-draws.txt``). Every draw passed with 0 judged markers; the
stock markers, which sign-off does not judge, were 32,669 to 33,692 a draw
(34,073 in sign-off's own). The reports do not name the windows, so
``scripts/drc_windows.py`` tells them apart by each clipped window GDS's
shapes: the five draws covered 302 distinct windows of the 496 (149 were
drawn more than once). Two windows alike in every layer's shape count and box
would count once, so 302 is a lower bound. No judged marker was found, so
nothing went to ``signoff/pending``.
