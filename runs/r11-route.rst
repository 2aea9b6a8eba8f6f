Run r11: first router round with the 15 ps hold margin
======================================================

Run r11's global route (``r11-hold-margin``) went on to detailed routing in a
clean clone of commit 45d776c, with ``DRT_SCHEDULE=repair`` (one full round,
then rounds that rip up only nets at a violation), twelve threads and
jemalloc, beside a clean-clone CI run and bench runs. The session that
ran it was cut off in the router's second round, and the machine that held
the build folder was replaced, so the log and databases are lost. The figures
below were read from the router's log while it ran and are not backed by a
committed excerpt.

First router round
------------------

==========================================  ==============  ==============
figure                                      r10             r11
==========================================  ==============  ==============
violations                                  25,537          26,233
M2 end-of-line / spacing / recheck / short  978 / 515 /     998 / 544 /
                                            5,558 / 1,352   5,680 / 1,361
M2 end-of-line keep-outs                    7,839           8,055
M3 rechecks                                 2,996           3,166
M6 spacing / shorts / keep-outs             652 / 75 / 182  700 / 74 / 196
routed wire                                 0.849 m         0.850 m
vias                                        1,176,495       1,177,675
wall time                                   1 h 07 min      59 min 30 s
peak memory                                 34.0 GB         34.0 GB
==========================================  ==============  ==============

The 506 more hold buffers of r11 (``r11-hold-margin``) gave 696 more markers,
2.7% more, with the same split by layer and type: M2's end-of-line keep-outs
and rechecks beside the cells' pins stay the bulk. The round took 11% less wall
time on the same thread count; both shared the machine with other runs, so
the times do not compare the designs.

Stage times
-----------

The grid stage, global placement and detailed placement of r11 are r10's. In
the global-route stage (1 h 13 min at three threads), the router's pin access
took 26 min of wall time (1 h 18 min of processor time); detailed placement
took 115 s, the clock-tree build 451 s, scan stitching 12 s, the clock-tree
stage with its hold repair 26 min and the global-route report 256 s.

Not run or not checked
----------------------

- The second router round, the ECO stage, the final database and sign-off did
  not run to the end; whether the repair rounds reach no violation is still
  open.
- The router's log and the marker files were not committed before the
  machine was replaced.
