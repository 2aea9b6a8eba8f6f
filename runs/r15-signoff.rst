Run r15: make signoff from a clean checkout
===========================================

Run r15 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
ddf8ad2 with an empty build folder, started at 06:41 and ended at 12:36 on
22 December (21,302 s, 5 h 55 min, peak 35.8 GB in the detailed router).
Sign-off's verdict was SIGNOFF FAIL: 27 classes passed and only ``ir``
failed. The own checks (check-db, check-reset-x, check-scan, report-stall)
and ``make views`` passed.

Stage times
-----------

From the flow's ``logs/stages.txt`` (wall time, peak memory)::

    1_synth.v        220 s      global placement   472 s     clock tree    995 s
    10_grt.odb     2,339 s      11_drt.odb       7,967 s     35.8 GB
    12_eco.odb        90 s + 778 s                final.odb     48 s     final.gds  31 s
    sign-off       10:25 to 12:10 (reports/signoff.txt written last at 12:10)

The detailed route took six rounds of the repair schedule, 26,078 violations
after round 0 and 0 after round 5.

ECO stage
---------

``reports/12_eco_before.txt`` and ``12_eco_after.txt``, extracted::

    scene      check    before (ps)   after (ps)
    ss         setup        10.0         10.0
    ss         hold         -0.5          3.3
    ff         hold         -4.2          0.4
    shift_ss   setup       315.3        315.3

Sign-off
--------

``runs/r15-signoff.txt`` is sign-off's output. Setup +10.0 ps at SS, hold
+0.2 ps (``hold_slack_ns`` 0.000225), electrical 13 of 13 (the slew miss of
run r14 is gone), LVS 7 of 7, DRC on 100 windows, power 105.47 mW. The one
miss::

    FAIL  ir           1 of 2 items passed, 2176 s
            fail drop/VDD: 3.2086 % (at most 3), 22.5 mV at clkbuf_4_13__f_g_lane[3].u_lane.u_fadd_d2.gated_clk_pad0 (297.27, 89.37)

Run r14's spot in the channel between the ring macros no longer leads, so
commit 1c39155 took it out. The new worst point is a clock buffer on the
clock ladders' row at the east edge, 21 um east of the last VDD feed column
(x 276.48 um). Its fix is not yet run; ``signoff/pending`` holds the row.
The voltage map was not read in this session, and the release run
(``signoff run --release``) and the model check of r15's views did not run.
``runs/signoff.csv`` is this run's record; ``runs/r15-route-layout.png`` is
its final database.
