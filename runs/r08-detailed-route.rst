Detailed route of run r08
=========================

Run r08's global-routed database (``10_grt.odb``, see ``r08-global-route``)
went through ``make drt`` with ``DRT_THREADS=11`` in the clone of commit
1d2be20 that made it, with the builder's clock tree and the grid of commit
b8ca737. The route ended with no violation after seven rounds. It is the
project's first complete detailed route.

The router's count after each round, from ``logs/11_drt.log``:

=====  =================  ============  ==========  ==========
round  kind               violations    wall        peak (GB)
=====  =================  ============  ==========  ==========
\-     pin access         \-            7 min       1.6
0      optimization       28,486        1 h 05 min  36.8
1      optimization       2,802         1 h 53 min  40.0
2      optimization       1,492         1 h 08 min  40.1
3      optimization       26            26 min      40.1
4      guides tiles       1             14 min      40.1
5      guides tiles       1             0 min       40.1
6      stubborn tiles     0             1 min       40.1
=====  =================  ============  ==========  ==========

The stage took 4 h 46 min (17,768 s with fill and the antenna check) and
41.0 GB at its peak, on a machine that also ran a clock-tree helper and run
r09 at three and four threads. The first round's table::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    266      0    337      0     42      0     29      0
    EOL                  0      0    979      0    111      0    142      0     28      0     88      0      0
    Metal Spacing       83      0    633      0    538      0    551      0    228      0   1311      0     22
    Recheck             19      0   5859      0   3213      0    866      0    409      0    187      0     31
    Short                0      1   1361     58    484      0    447     29    195      1    206     29     42
    eolKeepOut           0      0   8016      0    422      0    636      0    136      0    400      0     51

and the third's, where what is left sits on M2 and M3::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     28      0     42      0     16      0      2      0
    EOL                  0    100      9      0     17      0      2      0      2      0      0
    Metal Spacing       13     54     61      0     19      0     14      0     24      0      1
    Recheck              9    137     90      0      8      0      0      0      0      0      0
    Short                0     51     87      0      6      0      2      0      0      0      0
    eolKeepOut           0    588     31      0     62      0      9      0      6      0      1

The routed wire is 1.017 m (M2 139 mm, M3 267 mm, M4 213 mm, M5 156 mm, M6
207 mm, M7 35 mm) with 1,204,828 vias. After routing, 535,632 filler cells
went in and the antenna check found no violation (the technology LEF has no
antenna rules). The router's DRC report is empty.

``r08-route-layout.png`` shows the routed signal wires by layer (M2 blue, M3
green, M4 orange, M5 red, M6 purple, M7 teal). M6 runs east to west over the
macros, with the pass-through bus, and M5 and M7 go down the channels between
them.

Timing on the extracted route
-----------------------------

The ECO stage (``flow/eco.tcl`` of the same clone) extracted the routed
database and read it before any repair, both corners and both modes in one
session (``reports/12_eco_before.txt``)::

    scene      check    worst (ps)     TNS (ps)    failing
    ss         setup         -40.4      -1332.6        168
    ss         hold           17.8          0.0          0
    ff         setup         138.9          0.0          0
    ff         hold            3.7          0.0          0
    shift_ss   setup         309.1          0.0          0
    shift_ss   hold           17.8          0.0          0
    shift_ff   setup         629.3          0.0          0
    shift_ff   hold            3.7          0.0          0

The worst setup paths start at ``pt_in`` and end at the east pass-through
stage: ``pt_in[196]`` reaches ``u_passthrough.stage_east[196]`` through its
input buffer and two placement buffers that drive 46 and 55 fF, and arrives
with 444 ps of slew, while the flop's clock comes 52 ps before the mean that
the port budget counts from (-40.4 ps; bits 195 and 197 at -31.6 and -28.7
ps). That is the pass-through miss of run r06 on a clean route. Hold is met
at both corners, by 3.7 ps at FF, against r06's -9.6 ps.

The ECO's repair, with 12 ps of setup and 6 ps of hold margin, first
repaired slew on 114 nets with 139 buffers, then setup and hold, after
which no pass-through path fails. Its reading after repair, on the extracted wires
with estimates on the changed nets (``reports/12_eco_repaired.txt``)::

    scene      check    worst (ps)     TNS (ps)    failing
    ss         setup          -3.1         -3.1          1
    ss         hold           17.8          0.0          0
    ff         setup         167.1          0.0          0
    ff         hold            6.2          0.0          0

The one endpoint left is the enable of clock gate ``u_queue.g_entry[2]``
(setup repair: 110 cells resized, 10 buffers, 2 clones; hold: 11 buffers).

Within a round the router's progress slowed in two stretches of its workers,
at 10 to 20% and 60 to 70% of each round, which took two to three times as
long as the others. Where they lie on the die was not traced.

The grid of commit 1eea530 through the DRC deck
-----------------------------------------------

r08's grid predates commit 1eea530, which removed 79 V8 arrays that clashed
at the halo of a ring macro (36 V8.W.1 markers in sign-off's deck on r08's
database after the tree). To check the fix without waiting for a new route,
the supply wires of r08's ``6_dpl.odb`` were stripped and ``flow/pdn.tcl`` of
commit 3511538 (the same as 1eea530's) was run on it. Sign-off's drc alone
(``signoff run --only drc``, the same 100 of 496 windows, three jobs, 23 min)
read it without signal wires::

    PASS  drc          3 of 3 items passed, 1381 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 27168 markers lie in 15 rules that stock blocks break too, and are not judged

The deck ran 258 rules, with no judged marker. The databases, GDS and the
configuration for this check were made by hand in a scratch folder and are
not part of the flow.

Not run or not checked
----------------------

- r08's route carries the grid from before commit 1eea530, so its GDS still
  has the 36 V8 clashes, and the builder's clock tree, which r06's sign-off
  failed. Sign-off was not run on it in this session.
- The ECO stage's incremental route had not finished when the session
  ended, so the repaired design was not routed or read again on extracted
  wires.
- Run time: 4 h 46 min of routing, after 1 h 21 min from synthesis to
  global route at eight threads (r07; r08 took 2 h 39 min at four), leaves no
  room for ``make signoff`` inside six and a half hours. The second round
  alone took 1 h 53 min.
