Runs
====

One line for each run that decided something. WNS, TNS and hold are at SS in
``func`` with parasitics estimated from placement and ideal clocks up to r04,
so they are estimates. r05's are after the clock tree and global-route repair,
with parasitics from the global routes, hold at SS and FF. r06's are the
flow's own final report, with parasitics extracted from a route that still had
39,051 violations after one round (its DRC column is the router's count); the
sign-off figures of r06 are in its record. r07's to r11's are the flow's report
at global route, whose parasitics are estimated from placement, and the DRC column of r07, r09, r10 and r11's second line is the router's count
after its first round. ct8 took r08's placement through the clock-tree stages only, and its figures are clock figures, in its record. r08's
second line is its detailed route, timed on the extracted wires by the ECO stage before repair (hold at FF), with the router's
count as DRC.

=====  ========  ===================  ========  ========  =========  ========  ======  ===========  ======================
run    commit    stage reached        WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC     area (um2)   record
=====  ========  ===================  ========  ========  =========  ========  ======  ===========  ======================
r01    dbab616   synthesis            \-        \-        \-         \-        \-      12,149       ``r01-trial-synthesis``
r02    dbab616   detailed placement   0         0         +8.6       \-        \-      25,739       ``r02-first-placement``
r03    cf79f2a   detailed placement   0         0         +8.6       \-        \-      25,628       ``r03-placement``
r04    c8fff6b   detailed placement   0         0         +8.6       \-        \-      25,644       ``r04-placement``
r05    4fb7d4d   global route         0         0         -18.0      0         \-      27,437       ``r05-first-layout``
r06    35a4a50   GDS, sign-off        0         0         -51.5      0         39,051  27,484       ``r06-first-signoff``
r07    de08ff4   detailed route (1)   0         0         -6.1       0         26,990  27,445       ``r07-grid-and-route``
r08    b7cea0f   global route         0         0         +9.5       0         \-      27,710       ``r08-global-route``
r08    1d2be20   detailed route       -40.4     -1.33     +3.7       0         0       \-           ``r08-detailed-route``
ct8    5d38151   clock tree           \-        \-        \-         \-        \-      \-           ``ct8-clock-tree``
r09    5d38151   detailed route (1)   0         0         +5.1       0         29,093  27,829       ``r09-global-route``
r10    e5ebeaa   detailed route (1)   0         0         +8.7       0         25,537  27,858       ``r10-route``
r11    cc5e0bd   global route         0         0         +12.6      0         \-      27,896       ``r11-hold-margin``
r11    45d776c   detailed route (1)   \-        \-        \-         0         26,233  \-           ``r11-route``
r12    6926608   detailed route       0         0         -1.0       0         0       27,896       ``r12-clean-flow``
r12e   96435ef   ECO route (1)        0         0         +6.0       \-        2,316   \-           ``r12e-eco``
r12t   3baac24   sign-off, 9 classes  0         0         -0.97      \-        \-      \-           ``r12t-signoff``
r13    3ddff79   global route         0         0         +11.0      0         \-      27,916       ``r14-tree-grt``
r14    fb8021d   global route         0         0         +11.7      0         \-      27,927       ``r14-tree-grt``
r14    fb8021d   GDS, sign-off        0         0         +0.8       0         0       27,755       ``r14-route-signoff``
r15    ddf8ad2   GDS, sign-off        0         0         +0.2       0         0       27,931       ``r15-signoff``
r16    a8c5694   GDS, sign-off        0         0         +1.2       0         0       27,931       ``r16-signoff``
r17    16fcd54   GDS, sign-off        0         0         +1.2       0         0       27,931       ``r17-signoff``
r18    f396c26   GDS, sign-off        0         0         +1.2       0         0       \-           ``r18-signoff``
r19    9c8fdce   GDS, sign-off        0         0         +1.2       0         0       27,931       ``r19-signoff``
=====  ========  ===================  ========  ========  =========  ========  ======  ===========  ======================

r12e's line is the ECO stage's repair on r12's route, setup and hold on extracted wires with estimates on the
changed nets, and the router's count after the ECO's first round, where it was stopped. r12t's is sign-off of
r12's route before the ECO, at SS (setup) and FF (hold), on the same database as r12s.

r15 and r16 are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder: sign-off's
setup at SS, hold and DRC count, and the run table's placed area. r16 is the first with SIGNOFF PASS, and its build
also passed ``signoff run --release``; r17, of the release commit, repeats it. r18, release 1.0's code on a new
machine, repeats it too and has no run table (its area column is empty); its database served the timing models'
trials of issue 20. r19 repeats it again from commit 9c8fdce, whose model check failed two rows.

r14's second line is its sign-off after the ECO (run from branch ``r14``, commit e811d9f, whose flow is fb8021d's):
setup at SS and hold at FF, sign-off's DRC count, and the placed cell and macro area of its final database.

r12's line is the ECO stage's reading of its clean route on extracted parasitics before repair, hold at FF, with
the router's count as DRC and the area of its global route; the sign-off of that route, run r12s, is in the same
record.

Area is the synthesized standard-cell area for r01 and the placed design area
with the macros for the others. r01 and r02 ran with the flow scripts as they
stood before their first commit.
