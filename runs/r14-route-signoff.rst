Run r14: detailed route, ECO, final database and sign-off
=========================================================

Run r14 is a clean clone of commit fb8021d (the clock buffers spread along the
rails, the ladders' steps stacked two rows apart and the scan-out buffers)
whose stages from synthesis to detailed placement were taken from run r13, a
clean clone of commit 3ddff79 with the same inputs to those stages, and whose
clock-tree and global-route stages ran in it (``runs/r14-tree-grt.rst``). This
record covers what ran on 22 December: the detailed route, the ECO stage, the
final database and ``signoff run`` with ``--record``, all from
``make signoff ECO_ROUTE=0 SIGNOFF_ARGS=--record`` in the clone.

Before the ECO the clone moved to branch ``r14``: commit bbaf675 (main, whose
flow is fb8021d's) with two commits of main cherry-picked, d8ec846 (sign-off
at ten jobs) and 1ce33e1 (``ECO_ROUTE``). A first attempt pulled main with the
grid fix of commit 1c39155 as well, which restarted the grid stage; it was
stopped within a minute, and the grid database and the two stamps that it had
rewritten were copied back from run r13 (byte for byte the same inputs), so
that no stage before the ECO ran again. ``logs/stages.txt`` keeps that
stopped grid stage's line (``3_pdn.odb 27.97 s``).

Stage times
-----------

From the flow's ``logs/stages.txt`` (wall time, peak resident memory):

================================  ==========  ===========  ==========================================
step                              wall time   peak memory  threads
================================  ==========  ===========  ==========================================
detailed route                    8,149 s     35.8 GB      12, jemalloc
ECO: extraction                   112 s       1.4 GB       8
ECO: timing, swaps, fill, check   899 s       9.4 GB       8
final database                    69 s        1.5 GB       8
GDS                               39 s        1.2 GB       1
final report                      807 s       6.2 GB       2
sign-off                          see below
================================  ==========  ===========  ==========================================

The stages up to global route took 4,355 s in run r13 (72.6 min at eight
threads, reports beside them). After sign-off, ``make signoff``'s own checks,
result (b) and the hand-off views took about 20 min (sign-off's verdict at
about 05:38, the make's end at 05:57; ``make views`` passed, and the run table
then stopped on the failed ECO call's exit line in ``logs/stages.txt``, which
commit 7d71e7b now marks instead). Added up, a clean run of this flow
comes to 72.6 + 135.8 + 16.9 + 1.8 min to the GDS, 3 h 47 min, then 92.5 min
of sign-off and 20 min of checks and views: about 5 h 40 min, since commit
1069261 runs the final report and picture (14 min) beside sign-off. r14 ran
them before sign-off; its ``make signoff`` from the ECO on took 8,834 s.

Detailed route
--------------

The repair schedule (one full round, then rounds that rip up only nets at a
violation), twelve threads, the router's own count:

=====  ==========  ==========  ===========
round  violations  wall time   peak memory
=====  ==========  ==========  ===========
0      26,302      53 min 46   34.1 GB
1      309         1 h 08 34   34.9 GB
2      12          6 min 15    34.9 GB
3      0           28 s        34.9 GB
=====  ==========  ==========  ===========

Pin access and the setup before round 0 took about 6 minutes. Run r12 needed
four rounds as well (26,233, 425, 9, 0) in 2 h 05 min.

ECO stage
---------

Before repair, on the extracted route (``reports/12_eco_before.txt``)::

    scene      check    worst (ps)     TNS (ps)    failing
    ss         setup          16.7          0.0          0
    ss         hold           -1.0         -1.0          1
    ff         setup         231.8          0.0          0
    ff         hold            0.8          0.0          0
    shift_ss   setup         309.8          0.0          0
    shift_ss   hold           -1.0         -1.0          1
    shift_ff   setup         627.5          0.0          0
    shift_ff   hold            0.8          0.0          0

and 30 pins over the 320 ps slew limit, from 322.1 to 344.7 ps, all sinks of
one net: ``net30805``, a BUFx5 (``place30806``, put in by the placement
stage's design repair) driving 65 sinks over 13.7 x 34.0 um. On the global
router's estimates of the same database (10_grt.odb) that pin read 320.4 ps,
four pins 0.02 to 0.37 ps over: the global-route stage's design repair left
the net at its limit, and extraction added 7.6%.

The swaps (log lines)::

    ECO: repair for hold at ss -1.0 ps, hold at shift_ss -1.0 ps, 30 slew misses
    ECO swaps: 2
      hold37226 to BUFx2_ASAP7_75t_R (u_ring.g_pair[0].u_pair.read_data[52]$_DFF_P_/SI at ss, -1.04 ps)
      place30806 to BUFx5_ASAP7_75t_SL (_084095_/C2)
    ECO: after the swaps, repair for 26 slew misses

The first attempt, with the default ``ECO_ROUTE=1``, then stopped in
``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``:
the swaps had replaced masters under the estimator. With ``ECO_ROUTE=0`` the
stage stopped after the swaps and wrote what it left
(``reports/12_eco_left.txt``)::

    ECO_ROUTE=0: left unrepaired after the swaps, for sign-off to judge: 26 slew misses

After the ECO, extracted (``reports/12_eco_after.txt``): setup +16.7 ps at SS
and +231.8 ps at FF, hold +8.3 ps at SS and +0.8 ps at FF, in both modes.

Fixes that followed, for the next run (none of them in r14's database):

- Commit 1dfcd35: the global-route stage's design repair keeps 10% of slew and
  capacitance for extraction.
- Commit 1069261: after swaps that leave a miss, the ECO saves them and runs
  the repair in a session of its own. A probe of that commit's ECO on r14's
  route (scratch folder, two threads, ``ECO_ROUTE=1``) went through: the
  second session's design repair put one buffer on ``net30805`` and hold
  repair four hold buffers (worst hold +0.78 to +6.56 ps against the ECO's
  6 ps margin), six cells were legalized, and the incremental route started.
  Setting the estimate again and reading the SPEF again in the first session
  was tried before and stopped at the same EST-0104.

Sign-off
--------

``signoff run signoff/psu.toml --record -j 10`` on the final database, started
when the final report and picture were done, took 92.5 min (5,548 s to the
routing check, the last class; the two timing audits at SS ran about 70 min
each on one thread). The output is ``runs/r14-signoff.txt`` and the figures
``runs/signoff.csv``, which this run wrote. The verdict::

    SIGNOFF FAIL psu (not signed off): 25 passed; failed: slack, record; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``slack`` and ``record`` failed only because their pending rows no longer had
anything under them (hold at FF in both modes, and the missing
``runs/signoff.csv``): sign-off asks for the rows to be removed, and commit
03863f2 removes them. What the run measured:

===========  ==========================================================================
class        run r14
===========  ==========================================================================
slack        setup +16.7 ps at SS, +162.2 ps at TT, +225.8 ps at FF in ``func``;
             hold +8.3, +3.5 and +0.8 ps at SS, TT and FF in both modes; 66,658
             endpoints timed (worst paths: ``runs/r14-worst-paths.txt``)
routing      0 violations, 0 shorts, 0 of 119,524 nets open, 850,880 um of wire,
             1,177,949 vias, nothing above M7
drc          pass on 100 of the die's 496 windows, 0 judged markers; 32,957 markers
             in 20 rules that the kit's own cells break too are not judged
lvs          7 of 7 items: 0 shorts, 0 of 119,526 nets open, every pin labelled
clocks       port registers within 31.1, 25.0 and 36.5 ps of their mean at SS, TT
             and FF (limit 50); clock slew 23.8 ps at TT (limit 60)
electrical   slew: 12 pins at SS, 9 at TT, 26 at FF over 0.32 ns in both modes,
             worst 0.341 ns at FF, all on ``net30805``; capacitance and port
             buffers pass
ir           VDD 3.442% (24.1 mV at x 265.8, y 83.4 um), over 3%; VSS 2.945%
             (20.6 mV at x 121.9, y 2.7 um), within
power        105.5 mW (macros 45.3 mW, clock 15.8 mW)
mutants      29 of 30 and 20 of 20
coverage     lines 99.6%, branches 99.1%
===========  ==========================================================================

Every other class passed: lock, size, structure, design, bench, placement,
crossings, equiv, rtl, gatesim, grid, parasitics, corners, macros, exceptions,
constrained, sdc and goals.

Against run r12t (r12's route before any ECO): the clock ladders' row no
longer leads the static drop (r12t: 38.4 mV on VDD and 24.3 mV on VSS there;
r14's worst VDD point is the channel spot that commit 1c39155 addresses, and
VSS is within its limit); the 14 unbuffered ``scan_out`` ports are gone; the
hold miss is cleared by the swap; the three slew pins of r12 are gone, and one
net of 65 sinks that r12 did not have is over. The RVT and SLVT cells of the
swaps passed DRC, LVS and the gate-level runs.
