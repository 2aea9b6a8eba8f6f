Run r19: make signoff of commit 9c8fdce from a clean checkout
==============================================================

Run r19 is ``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=r19`` in a clean
clone of commit 9c8fdce (trial 2 of the timing models, ``runs/r18-signoff.rst``)
with an empty build folder, started at 02:15 on 23 December. Its flow,
constraints, RTL and sign-off configuration are release 1.0's; it was started
as release 1.0.1's candidate before trial 3 (commit c9d86c2) had run, so it is
not release 1.0.1's run.

Sign-off's verdict was **SIGNOFF PASS** with 28 classes passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge
(``runs/r19-signoff.txt``). ``signoff run signoff/psu.toml --release`` on the
same build, started beside it when the GDS was written, gave **SIGNOFF PASS**
with 29 classes passed, the record check included, in 3,402 s at four jobs
(``runs/r19-release.txt``). The final reports, check-db, check-reset-x,
check-scan, report-stall and report-tags passed.

=================  ==========  ==================================
stage              seconds     note
=================  ==========  ==================================
synthesis          122
global placement   240
tree and chains    598         7_tree, 8_chains and 9_cts
global route       1,443
detailed route     3,522       six rounds, 0 violations at the end
ECO                470
final and GDS      43
sign-off           3,122       ten jobs
=================  ==========  ==================================

The run repeats runs r16 to r18. ``runs/signoff.csv`` from its ``--record``
equals the committed one in every figure; its final DEF and netlist are byte
for byte r18's (md5 ff55058ca3fcd7f46c23a459d6c3e82f and
1886360e3cbfebe73e5d36246def3ea7); its GDS differs from r18's in bytes, and
KLayout's ``strmcmp`` finds the two layouts equal, so the DRC draws on r18's
build (``runs/r18-drc-draws.txt``) hold for it.

``make signoff`` took 10,649 s (2 h 57 min) and exited with an error for one
reason: ``make views`` passed and ``make views-check``, the first time
``make signoff`` ran it, failed on the two rows of trial 2, with the same
table as on run r18's database: input hold at SS 40.1 ps pessimistic for the
distributor and 26.9 ps for the rasterizer, every other row inside the bar
(``runs/r19-views-model-check.txt``). Trial 3 (commit c9d86c2) fixes those
rows on r18's database, whose netlist and DEF are r19's; its own clean run is
release 1.0.1's, still to come.
