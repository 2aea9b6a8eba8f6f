Run r11: hold margin of 15 ps at the clock tree
===============================================

Run r11 took run r10's scan-stitched database (``8_chains.odb``) through the
clock-tree and global-route stages of commit cc5e0bd, whose clock-tree stage
repairs hold to 15 ps instead of 10 ps, at three threads in a clean clone,
beside r10's detailed route. The comparison and the reason for the change are
in the specification, section Clock tree (Hold).

============================================  ==============  ==============
figure                                        r10             r11
============================================  ==============  ==============
hold instances after the clock tree           9,352           12,643
hold endpoints at global route                3,393           716
hold instances after global route             12,912          13,418
setup repair at global route, start           -53.9 ps on     -57.8 ps on
                                              684             678
setup slack after repair (router's            +22.6 ps        +22.8 ps
estimates)
global-route wire                             1.027 m         1.033 m
stage report, setup / hold (placement         +14.36 /        +4.20 /
parasitics)                                   +8.73 ps        +12.64 ps
design area                                   27,858 um2      27,896 um2
clock-tree stage                              20 min (4)      26 min (3)
global-route stage                            1 h 33 min (4)  1 h 13 min (3)
============================================  ==============  ==============

Thread counts are in brackets. The clock-tree stage's log counts 6,762 hold
buffers where its database holds 12,643 instances named ``hold*``, the same
kind of mismatch as in run r08; the table counts the databases.

The global-route stage's hold repair took about 10 minutes instead of about
50, for 3.9% more hold buffers in all. The stage report's setup figure, read on
placement parasitics, fell from +14.36 to +4.20 ps; the repair's own figure on
the router's estimates is the same in both runs.

Not run or not checked
----------------------

- r11 was not routed. Its ``10_grt.odb`` stays in the build cache.
- The times ran beside r10's detailed route at twelve threads, so both runs'
  stages shared the machine.
