Run r17: make signoff of the release commit from a clean checkout
=================================================================

Run r17 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
16fcd54 with an empty build folder, started at 17:29:22 and ended at 20:12:14
on 22 December (9,772 s). Commit 16fcd54 is the last commit with code:
its flow, constraints, RTL and sign-off configuration are run r16's commit
a8c5694's, and it adds the fixed stall report and the tag paths report. Sign-off's verdict was **SIGNOFF PASS** with 28 classes passed, and
``signoff run signoff/psu.toml --release`` on the same build, started beside
it when the GDS was written, gave **SIGNOFF PASS** with 29 classes passed, the record check included (``runs/r17-signoff.txt``,
``runs/r17-release.txt``).

The run repeats run r16 exactly: the clock tree's database is byte for byte
r16's, global route gave the same 1,033,787 um and 797 hold buffers, the
detailed route the same six rounds (26,081, 303, 13, 2, 2, 0 violations in
3,942 s), and its final DEF and netlist are byte for byte r16's (the GDS and database files are not byte-equal to r16's; the DEF written from the final database is), and ``runs/signoff.csv`` from r17's ``--record`` equals r16's in every figure. Run r16's record (``runs/r16-signoff.rst``) and its
committed reports therefore stand for r17's figures; r17's own stall and tag
reports, made by ``make signoff`` with the fixed scripts, equal runs/r16-stall-broadcast.txt and runs/r16-tag-paths.txt after their first line.

Beside sign-off, ``make views`` and ``make views-check`` (passed; the check took 629 s) and
``make throughput NETLIST=build/flow/final.v`` (249.8, 443 s) ran in the same
clone, as in r16.
