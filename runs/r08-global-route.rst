Global route of the rebuilt grid
================================

Run r08 took commit b8ca737 from an empty ``build`` folder through global
route at four threads, beside run r07's detailed route, and took commit
b7cea0f's global-route margins before its global-route stage began. It
carries the RTL of commit 17f48a0 (135 constant or copied registers removed),
the grid of commit b8ca737 (M8 over the macros, bridges at their edges, stacks
under every M9 strap on rails that end at a macro) and margins of 30 ps of
setup and 15 ps of hold at global route. It is the database for the next
full route.

=====================  ==========  ========================================================
stage                  wall        result
=====================  ==========  ========================================================
synthesis              5.4 min     91,686 cells (r06 91,425), 15,195 flops
power grid             5.3 min     938 M8 bridges, 1,993 rail end taps, both nets connected
global placement       12.0 min
detailed placement     1.7 min
clock tree, repair     18.5 min    3,773 hold buffers in the log (database: 7,685)
drop estimate          7.3 min     mean 6.1 and 8.0 mV, worst 64 and 65 mV (default activity)
global route, repair   1 h 47 min  no overflow after 11 extra rounds, 1.218 m of wire
=====================  ==========  ========================================================

The base route's demand was 247,238 on M2, 449,281 on M3, 357,751 on M4,
286,297 on M5, 356,635 on M6 and 53,950 on M7, close to r07's. Setup repair
started from -45.3 ps on 1,884 endpoints against its 30 ps margin and ended at
-5.7 ps against it, that is +24.3 ps of slack on the global router's
parasitics, with 8 endpoints short of the margin, the worst on the east
pass-through stage. Hold repair added 2,841 buffers to reach the 15 ps margin
on 2,712 endpoints. The flow's report of the stage, which estimates its
parasitics from placement, reads setup +10.7 ps and hold +9.5 ps; the design area is 27,710 um2 (63%).

``r08-congestion.png`` shows the worst layer's usage in each gcell after global
route. With 60% of M2 and 50% of M3 held back, most gcells sit in the same
band of usage on those layers, so the picture shows no hot spot.

Stage times are wall times at four threads on a machine shared with r07's
detailed route, a CI run and the helpers' runs, so they are longer than an
unloaded run's.

Not run or not checked
----------------------

- Detailed routing, the ECO stage and sign-off: the machine could not hold a
  second detailed route beside r07's, and a full route would not have ended
  within the session.
- Why the clock-tree stage needed 3,773 hold buffers against 1,624 on r06's
  placement was not traced; the worst endpoint was a scan input of the ring's
  read data. Read later (run ct8's record), r08's ``9_cts.odb`` holds 7,685
  hold instances, whose area matches the log's +2.1%, so the log's count is
  not the number of buffers in the database; why they differ was not found.
- The V8 clash at the halo of ring macro d1b that the DRC deck found on this
  database after the tree (36 markers in 100 of 496 windows, the only judged
  rule that failed) is fixed in commit 1eea530, after r08's grid was built;
  the next run rebuilds the grid.
