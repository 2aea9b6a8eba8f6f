Run r12t: sign-off classes of run r12's route that r12s left unread, and the static drop's cause
================================================================================================

Run r12t is ``signoff run signoff/psu.toml --only routing,clocks,sdc,constrained,exceptions,slack,electrical,power,ir
--out build/signoff/r12t -j 10`` in the clone of run r12s (commit 6926608), moved to commit 3baac24, on the same final database:
run r12's clean route before the ECO (``r12-clean-flow.rst``). The only change that its checks read against r12s
is the feed model: the VSS column at x = 300 um (commit db965d6, specification, section Power grid). It started at
21:41, beside run r13's placement, a CI run and the probe sessions of ``r12e-eco.rst``.

Results
-------

The command's own lines, cut to the figures:

::

    PASS  power        4 of 4 items passed, 777 s
    OPEN  electrical   10 of 13 items passed, 909 s
            fail slew/func/SS: 3 pins over; worst u_queue.beat_data[24]$_DFF_P_/SI 0.3307 ns (at most 0.32), _102288_/A 0.324 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; (the same)
            fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 9 more
    OPEN  slack        40 of 42 items passed, 911 s
            fail hold/func/FF: -0.000967 ns (at least 0), u_depth.u_fma_1.stage2_special_value[14]$_DFF_P_/QN to u_queue.beat_data[361]$_DFF_P_/SI; 1 of 32324 endpoints miss
            fail hold/shift/FF: (the same)
    OPEN  ir           0 of 2 items passed, 1385 s
            fail drop/VDD: 5.4837 % (at most 3), 38.4 mV at clkbuf_4_13__f_g_lane[3].u_lane.u_fadd_d2.gated_clk_pad0 (297.27, 89.37)
            fail drop/VSS: 3.477 % (at most 3), 24.3 mV at clk_trunk_11011_step9 (289.062, 89.1)
            note: static, with ideal supplies: VDD at the 54 points of power.sources; VSS at the 48 points of power.sources

The classes that r12s had not reported:

::

    PASS  exceptions   3 of 3 items passed, 4431 s
    FAIL  clocks       16 of 17 items passed, 4434 s
            fail pending/*: nothing fails under the pending row psu:clocks:*: remove the row
    PASS  constrained  19 of 19 items passed, 4434 s
    PASS  sdc          21 of 21 items passed, 4438 s
    FAIL  routing      6 of 7 items passed, 4886 s
            fail pending/*: nothing fails under the pending row psu:routing:*: remove the row
    figures: wire_length_um=8.4916e+05 power_mw=105.42 period_ns=1 setup_slack_ns=0.034667 hold_slack_ns=-0.000967
    SIGNOFF FAIL psu (not signed off): 4 passed; failed: routing, clocks; open: ir, slack, electrical

The two FAIL lines are the pending rows of r06's routing and clock misses, under which nothing fails any more;
both rows are removed. Every other item of both classes passes (``runs/r12t-signoff.txt`` is the command's full
output):

- routing: 0 rule violations, 0 shorts, 0 of 119,056 signal nets open, nothing outside the die, no signal above
  M7 and no supply above M9. The router's checker reported markers on its first grid of tiles (40 and 58 in the
  first two strips, end-of-line keep-outs on M2 mostly); sign-off checks every strip again on a second grid and
  keeps none, which is its rule for markers at tile edges. A check of the same strip on the database's own wires
  gave the same 58 markers with and without fill, so they are not a read-back effect.
- clocks, own tree (specification, section Clock tree) on a detailed route for the first time: port registers of
  ``clk_core`` within 32.4 ps of their mean at SS, 23.6 ps at TT and 34.9 ps at FF (limit 50 ps; 0 of 3,521
  over); ``clk_reg`` within 4.8 ps; clock slew 25.2 ps at TT (limit 60 ps; 0 of 15,195 pins over). r06's
  builder's tree read 121.7 ps and 223 ps.
- sdc, constrained, exceptions: every item passes; the resets are timed by ``set_max_delay`` alone.

The run took 4,893 s (81.5 min) at ``-j 10`` with 9.9 GB peak. Its two timing audits at SS, one a mode, ran
single-threaded for about 70 minutes each, tracing every port's paths before and after the exceptions; routing
waited for them and checked its strips in the last seven minutes.

Static drop
-----------

With the east VSS column the VSS drop fell from 5.09% (r12s) to 3.48%, and every VSS point over 21 mV (143 of
them) lies on the row at y = 89.10 um. The VDD worst is unchanged at 38.4 mV, on the row at y = 89.37 um, with
148 points over 21 mV there.

``scripts/row_power.py`` on the power class's instance table and r12's final DEF (sign-off power 83.4 mW, 60.1
mW of it in standard cells, 0.110 mW a row on average):

=============  ========  ========  ==========  ============
row y (um)     mW        x mean    clock mW    ladder steps
=============  ========  ========  ==========  ============
89.10          1.018     9.3       0.937       60
94.77          0.692     6.3       0.617       67
131.76         0.636     5.8       0.579       63
88.83          0.613     5.6       0.512       43
89.37          0.467     4.3       0.373       25
=============  ========  ========  ==========  ============

The hot rows are the clock ladders: each tap's steps (``BUFx12f``) were placed 1 um apart along the tap's own
row, and the H-tree's taps share rows, so up to 67 steps sat on one pair of rails tapped every 17.28 um. Commit
db965d6 stacks each step two rows above the one before; the tree stage on r12's placement (and on run r13's) then
keeps at most 10 steps on a row, with the same balance (mean 471.5 ps, deviation 6.3 ps on r13).

Away from the ladder rows the highest VDD drop is 22 to 24 mV (3.2 to 3.4%) at x = 264 to 268 um, the east side
of the 20 um channel between the two easternmost ring macros, on rows from y = 30 to 85 um. Its cause is not
read yet; the rails there end at the east macro, whose nearest VDD strap of their own net crosses the macro's
edge.
