Supply grid and detailed route
==============================

Run r07 took the design of run r06 through the flow again with a new supply
grid and with the fill cells placed after detailed routing, and ran all of the
router's rounds. It ran in a clone of commit de08ff4 (grid of commit 42e6a75,
fill of commit f577ae1) whose ``build`` folder started as a copy of r06's, so
that make compared every stage's inputs with r06's. The changed settings file
reran every stage from synthesis, at eight threads, and detailed routing ran at
ten (``DRT_THREADS=10``) with ``DRT_END_ITER=64``. The RTL, synthesis,
placement and clock tree came out as r06's: 91,425 cells, setup +27.13 ps and
hold +8.58 ps after detailed placement, 1,624 hold buffers after the tree.

The grid
--------

r06's grid dropped a stack from M2 to M9 at every rail under every M9 strap,
and its 1.6 um M8 straps were cut at every stack of the other net that they
crossed. Its M8 was therefore in pieces, the rails carried the current
sideways between the bumps' columns, and sign-off read 12% of static drop.
r07's grid has M8 straps 0.40 um wide lying on the rails of their own net,
which pass between the other net's stacks, M9 straps 2 um wide, and stacks on
every second M9 strap of a net, so that a rail is tapped every 17.28 um:

========================  ============  ============
                          r06           r07
========================  ============  ============
rail stacks               13,826        7,164
macro stacks              3,384         3,384
M8 straps                 cut at every  whole over the core, cut over
                          stack         the macros
========================  ============  ============

OpenROAD's drop analysis of r07's database after the tree (``make
ir-estimate``, default activity, 116 mW) read 12.2% on VDD and 16.5% on VSS at
worst, with means of 11.6 and 12.7 mV. The worst cells before the tree were a
lane's clock gate and its neighbours beside a ring macro, on a rail that ended
at the macro 13 um from its only stack, and the rails' drop rose along it from
12 to 56 mV::

    y = 20.25 um   x 199:12  202:28  204:33  206:44  208:52  210:56  212:56 (mV)
    y = 25.11 um   x 195:4   200:4   205:4   210:4   213:4

Commit b8ca737 therefore gives the macros M8 straps of their own, bridges the
gaps between M8 pieces at the macros' edges (938 bridges, none blocked by the
other net), and puts a stack under every M9 strap on each rail that ends at a
macro (1,993 more stacks, 9,132 in all). On the same database the mean drop
fell to 6.3 and 8.5 mV and the macro band to about 13 mV at worst. The worst
figures stayed at one spot near the north edge whose cells draw 4 to 6 uW with
the default activity and under 1 uW in the workload (r06's sign-off power), so
the estimate's worst says little there; r07 itself was routed with the grid of
commit 42e6a75.

Global route
------------

Demand from the base route before repair, from the router's congestion table;
the grid's fewer stacks leave more capacity on M4 to M7:

=====  ===========  ===========  ============  ===========
layer  r06 demand   r07 demand   r06 capacity  r07 capacity
=====  ===========  ===========  ============  ===========
M2     387,815      247,195      854,228       418,780
M3     547,599      453,272      1,188,923     800,800
M4     266,121      375,280      1,019,095     1,026,115
M5     201,920      297,657      1,016,989     1,036,325
M6     321,265      350,893      1,088,649     1,095,876
M7     38,384       60,081       808,544       820,905
=====  ===========  ===========  ============  ===========

M2 and M3 hold back 60% and 50% (commit db7e6d6), so their capacity fell and
their load moved up to M4 and M5. The route had no overflow after 10 extra
rounds, 1.240 m of wire against 1.218 m. Repair took setup from -62.8 ps to
+0.2 ps and hold to +10.0 ps with 725 buffers (r06 1,510).

Detailed route
--------------

Without the 159,000 fill cells the router scanned 117,236 instances; pin
access took 7 min 40 s. The first round:

========================  ============  ============
                          r06           r07
========================  ============  ============
threads                   8             10
time                      2 h 10 min    1 h 33 min
peak memory               38.2 GB       36.1 GB
violations                39,051        26,990
========================  ============  ============

The router's table after the first round::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    275      0    303      0     42      0      6      0
    EOL                  0    963      0    102      0    166      0     32      0     51      0      1
    Metal Spacing       62    661      0    518      0    550      0    213      0   1771      0      9
    Recheck             24   5259      0   3008      0    762      0    276      0     88      0     31
    Short                0   1367     46    445      3    451     40    150      2    102      0      1
    eolKeepOut           0   7746      0    420      0    723      0    128      0    190      0      3

r06's markers, sorted by ``flow/drc_map.py`` against its grid and macros,
showed where they sat: of 34,914 in the router's report, 7,975 lay within
0.3 um of a rail stack (the stacks' columns cover 14% of the area), 1,682 over
a macro and 23,355 elsewhere. Stacks drew 956 of the 1,581 M3 shorts and, with
the macro stacks, most of the 2,330 M6 spacing markers; the M2 end-of-line
markers lay mostly away from both.

The second round had run 26 minutes and reached 20% of its work at 36.5 GB
when the run was stopped by hand at 20:19, to give the machine to the CI run
and the other checks of the session; it wrote no database. The router's
count after the first round is therefore the last figure of r07, and the
final database, the ECO stage and sign-off did not run on it.

Stage times
-----------

From ``logs/stages.txt`` (wall time at eight threads, detailed routing at
ten, on a machine shared with other runs):

=====================  ==========  ==========
stage                  wall        peak
=====================  ==========  ==========
synthesis              4.4 min     0.6 GB
floorplan, pins        0.2 min     0.4 GB
power grid             2.2 min     1.3 GB
global placement       7.9 min     1.2 GB
detailed placement     1.6 min     1.1 GB
tree, chains           1.3 min     1.6 GB
clock tree, repair     13.1 min    2.5 GB
global route, repair   50.5 min    4.1 GB
pin access and first   1 h 41 min  36.1 GB
router round
=====================  ==========  ==========

Synthesis to global route took 1 h 21 min, against 1 h 36 min for r06. The
hold repair of global route needed 725 buffers instead of r06's 1,510 and
ended sooner.

Not run or not checked
----------------------

- The later rounds of detailed routing, the fill after routing, the final
  database, the ECO stage and sign-off.
- The grid of commit b8ca737 (M8 over the macros, bridges, more stacks) was
  not routed in r07; run r08 carries it.
- The drop figures are OpenROAD's estimate with the default activity, not the
  sign-off ir check.
