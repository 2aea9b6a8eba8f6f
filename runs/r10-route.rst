Run r10: the pass-through inputs without their detour
=====================================================

Run r10 is run r09 with commit e5ebeaa, which takes out the placement buffers
that led every ``pt_in`` input about 350 um west and back (see
``r09-global-route``). It started from r09's ``5_gpl.odb`` in a clean clone of
commit e5ebeaa at four threads, beside r09's first router round, and took
commit f91fef2 (router under jemalloc, violations kept after every round)
before its detailed route.

Placement and global route
--------------------------

Detailed placement removed 544 buffers, two for each input. The rest of the
design is r09's, so the two runs compare the fix alone.

==========================================  ==============  ==============
figure                                      r09             r10
==========================================  ==============  ==============
HPWL after detailed placement               748,726 um      652,761 um
hold buffers at the clock tree              7,838           9,352
global-route wire                           1.212 m         1.027 m
demand on M4 / M5 / M6 / M7                 356,564 /       322,049 /
                                            287,565 /       214,418 /
                                            354,763 /       223,910 /
                                            53,363          13,380
setup repair, start (30 ps margin)          -230.0 ps on    -53.9 ps on
                                            1,591           684
                                            endpoints       endpoints
setup slack after repair (router's          +7.6 ps         +22.6 ps
estimates)
hold buffers at global route                3,163           2,988
stage report, setup / hold (placement       +11.45 /        +14.36 /
parasitics)                                 +5.07 ps        +8.73 ps
design area                                 27,829 um2      27,858 um2
global-route stage, four threads            1 h 51 min      1 h 33 min
==========================================  ==============  ==============

The global router found no overflow in either run; r10's base route needed no
extra rounds and took 54 s against r09's 8 min 9 s. The one endpoint left
short of the 30 ps setup margin is again the enable of clock gate
``u_queue.g_entry[2]``, at +22.6 ps.

The detour had also been holding the inputs. The input delay of ``pt_in`` is 0
at minimum, and the stage-1 flops' clock comes after that of the port register
the delay counts from (``pt_in[196]``: 49 ps at FF, placement parasitics,
after the clock tree), so a direct input misses hold. Hold repair at
the clock tree now puts 1,514 buffers on the 272 inputs (5.6 an input, all in
the east strip), where r09 needed none there.

Hold repair at global route ran on one thread for about 50 minutes of the
stage's 1 h 33 min.

First router round
------------------

The router's own schedule ran its first round on r10's global route (commit
f91fef2, twelve threads, jemalloc, run r11's clock-tree stage at three threads
beside it), and was then stopped to try the stepped schedule below. Markers
after the round::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    286      0    320      0     28      0     17      0
    EOL                  0      0    978      0    106      0    134      0     24      0     39      0      4
    Metal Spacing       98      0    515      0    494      0    571      0    206      0    652      0     18
    Recheck             19      0   5558      0   2996      0    670      0    114      0     42      0      0
    Short                0      1   1352     46    411      2    437     28    122      0     75     16     21
    eolKeepOut           0      0   7839      0    435      0    555      0     87      0    182      0     38

==========================================  ==============  ==============  ==============
first router round                          r08             r09             r10
==========================================  ==============  ==============  ==============
violations                                  28,486          29,093          25,537
M6 spacing / shorts / keep-outs             1,311 / 206 /   1,309 / 187 /   652 / 75 / 182
                                            400             423
M2 violations                               16,848          16,653          16,243
routed wire                                 \-              1.017 m         0.849 m
vias                                        \-              1,232,190       1,176,495
wall time                                   1 h 05 min      1 h 20 min      1 h 07 min
peak memory                                 36.8 GB         37.1 GB         34.0 GB
==========================================  ==============  ==============  ==============

The markers over the macro band, where M6 carried the detour, halved. M2,
where most of the markers sit, did not change: they come from the cells' pin
access, not from the detour. The round was not faster, at twelve threads
against eleven. With jemalloc the router's resident memory fell back between
batches of workers (its log reads 9.3 to 26.6 GB at the tenths of the round,
and 3.7 GB after it), but its peak was about that of the earlier runs. At two
threads on the flow's gcd example it routed the same wires 13% faster.

Stepped schedule
----------------

The router's own schedule reroutes every net in its first three rounds (4 h 06
min of r08's 4 h 46 min). After the first round above, r10's route was
started again with ``DRT_SCHEDULE=repair`` (commit ee0ddc1): one full round,
then rounds that rip up only nets at a violation. Its first round gave the
same 25,537 violations in 1 h 10 min. The second round's progress against
r08's second round under the router's own schedule, from the logs:

=============  ==========================  ==========================
progress       r08, own schedule           r10, repair rounds
=============  ==========================  ==========================
10%            5 min 33 s                  5 min 33 s
30%            29 min 45 s, 20,866         21 min 51 s, 17,818
60%            1 h 00 min 48 s, 14,774     42 min 55 s, 12,046
end            1 h 53 min, 2,802           not reached
=============  ==========================  ==========================

The count beside each time is the router's running count of violations. The
round ran about 30% faster than r08's, from 10% fewer violations. The two runs
differ in more than the schedule (r08 had the detour and the builder's tree),
and the router's own second round was not run on r10. The route
was still in its second round, with a peak of 35.3 GB, when the session ended,
which stopped it. Whether the repair rounds reach no violation, and in how many
rounds, is open.

Not run or not checked
----------------------

- Stage times are wall times at four threads, with r09's router beside the
  clock tree and the start of the global-route stage.
- r10 has no complete detailed route, ECO or sign-off. Its ``10_grt.odb``
  stays in the build cache.
- The stepped ECO route (commit d2d429f) ran on the flow's gcd example only.
