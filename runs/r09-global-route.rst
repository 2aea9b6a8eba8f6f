Run r09: own clock tree to global route, one router round
=========================================================

Run r09 took commit 5d38151 (the flow's own clock tree, the grid of commit
1eea530) from an empty ``build`` folder through global route at four threads,
in a clean clone, beside run r08's detailed route. Its detailed route ran one
round and was then stopped, because its database showed the pass-through
detour described below, and run r10 carries the fix.

=====================  ==========  ========================================================
stage                  wall        result
=====================  ==========  ========================================================
synthesis              4.6 min
power grid             2.8 min
global placement       11.1 min
detailed placement     2.3 min
tree                   8.0 min     the trunk, ladders and group buffers of the own tree
clock tree, repair     23.4 min    7,838 hold buffers, as in run ct8
global route, repair   1 h 51 min  no overflow after 10 extra rounds, 1.212 m of wire
first router round     1 h 20 min  29,093 violations (r08: 28,486), eleven threads
=====================  ==========  ========================================================

The global router's demand was 246,578 on M2, 446,045 on M3, 356,564 on M4,
287,565 on M5, 354,763 on M6 and 53,363 on M7. Setup repair began at
-230.0 ps on 1,591 endpoints against its 30 ps margin, on
``u_depth.u_fma_1.stage3_sticky``, which repair cleared within its first
moves, and ended at -22.4 ps against the margin, that is +7.6 ps of slack,
with 9 endpoints short of it, the worst the enable of clock gate
``u_queue.g_entry[2]``. Hold repair added 3,163 buffers on 3,044 endpoints to
reach its 15 ps margin. The stage's own report, on placement parasitics,
reads setup +11.45 ps and hold +5.07 ps, with an area of 27,829 um2 (64%).

The clock-gate enable path starts at ``rast_ready``. Its input delay counts
from a port register at 503 ps, while the gate's clock pin sits on the trunk
at 251 ps, so the five levels of logic behind the input have 272 ps where a
register would have 524 ps. On placement parasitics it has +41.0 ps.

The first router round, with markers by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    350      0    353      0     44      0     35      0
    EOL                  0    946      0    115      0    197      0     39      0     98      0      8
    Metal Spacing       94    558      0    515      0    746      0    286      0   1309      0     35
    Recheck             25   5960      0   3303      0    837      0    471      0    189      0     27
    Short                0   1374     50    480      5    492     42    152      1    187     18     28
    eolKeepOut           0   7815      0    429      0    842      0    165      0    423      0     50

It took 1 h 20 min and 37.1 GB at its peak, against r08's 1 h 05 min, with
run r10's stages at four threads beside it. Its routed wire was 1.017 m with
1,232,190 vias.

The pass-through detour
-----------------------

In r09's global-routed database every ``pt_in`` input runs from its pin on
the east edge through the port's buffer to a placement buffer near x = 200 um,
a second one near x = 118 um, and back to its stage-1 flop at x = 291.6 um::

    pt_in[196] pin at 299.856 62.848
       input850        BUFx2   at 297.54  62.91
       place31112      BUFx3   at 248.29  63.99
       place31111      BUFx3   at 117.07  63.45
       u_passthrough.stage_east[196]  SDFHx1 at 291.6 62.91   (D)

Global placement leaves stage 1 near the middle of the die, between its pins
in the east and stage 2 in the west, and the design repair at the end of
``flow/gpl.tcl`` buffers each input out to it. ``flow/dpl.tcl`` then moves the
flops beside their pins, and nothing took the buffers out. That is about
350 um of wire for each of the 272 bits, all of it in the macro band, where M6
is the only horizontal layer. The worst setup paths of r08's extracted route
(``pt_in[196]``, -40.4 ps) ran through these buffers.

Commit e5ebeaa removes the buffers between each port buffer and its stage-1
flop after the move. Run r10 starts from r09's ``5_gpl.odb`` with that fix.

Not run or not checked
----------------------

- The router was stopped at the start of its second round, so r09 has no
  detailed route, ECO or sign-off.
- The -230.0 ps at the start of setup repair was not traced further than its
  endpoint.
- Stage times are wall times at four threads on a machine that also ran r08's
  detailed route (and, in the router's round, run r10's stages).
