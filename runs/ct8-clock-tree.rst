Run ct8: the own clock tree on r08's placement
==============================================

Runs ct6 to ct8 took run r08's placed database (``6_dpl.odb``, RTL of commit
17f48a0) through the tree, scan-chain and clock-tree repair stages with the
tree scripts of commit 5d38151 (ct8 is that version), at three threads. None
of them was detail-routed, and sign-off's ``clocks`` check has not read them.
The tree itself is described in the specification, section Clock tree.

Cause
-----

Run r06's sign-off put the east pass-through stage 121.7 ps after the port
registers' mean at SS (307 of 3,520 over 50 ps) and read 223 ps of clock slew
at TT. The builder's tree had hung ten east-edge leaves on one 257 um net. An
earlier version of the own tree (run ct5, on r06's placement) read well on
placement estimates, but a global route put one port register at +51.7 ps
and the 439 registers of ``u_depth.u_fma_1`` about 120 ps late: their local
tree crossed the first ring macro sideways, where M6 is the only horizontal
layer.

Fix
---

- ct6: local nets are parted by zone, the free stretch between two macro
  edges, before they are parted by span, and the SRAM pins aim 55 ps ahead at
  FF instead of 50.
- ct7: trunk buffers, ladders and groups fed from beyond their zone sit 2 um
  above the macros' top, so only vertical clock runs go down a channel. Sinks
  with port registers are balanced on those registers.
- ct8: ladders may take 16 steps instead of 10 (in ct7 two corner regions
  used all ten and stayed 28 to 31 ps early), and the balancing keeps the
  round with the least spread over all registers.

Figures
-------

From ``make clock-report`` on ``9_cts.odb``, one session a corner, placement
parasitics with clock wires at M5's resistance; the last row is the same
database read at SS on the wires of a global route of the whole design
(``CLOCK_ROUTE=1``, no overflow). Offsets are against the mean over the
15,127 ``clk_core`` registers.

=========  =====================  ==============  ==============  ==============  ==============  ============  ==========
corner     latency min/mean/max   north           south           east            west            SRAM lead     slew
=========  =====================  ==============  ==============  ==============  ==============  ============  ==========
SS         447.4 / 469.4 / 496.0  -22.0 / +24.3   -18.9 / +11.0   -13.7 / +7.5    -10.8 / +16.3   84.7 to 92.8  27.1
TT         335.5 / 353.0 / 378.3  -17.5 / +17.0   -12.3 / +25.3   -8.8 / +6.3     -7.7 / +10.7    63.9 to 69.3  20.3
FF         271.7 / 287.0 / 323.0  -15.2 / +13.0   -8.8 / +36.0    -6.5 / +5.4     -7.2 / +10.6    52.4 to 56.2  17.1
SS, route  461.6 / 494.3 / 547.5  -32.6 / +31.0   -20.8 / +23.8   -7.5 / +15.8    -22.0 / +9.3    79.0 to 104   30.4
=========  =====================  ==============  ==============  ==============  ==============  ============  ==========

A few lines of the SS report::

    clock      edge   registers    early     late   over  worst
    clk_core   north      1768    -22.0    +24.3      0  u_ring.u_tags.g_slot\[207\].u_slot.rows\[0\]$_DFFE_PP_
    clk_core   south      1193    -18.9    +11.0      0  u_queue.rast_data\[87\]$_DFF_P_
    clk_core   east        272    -13.7     +7.5      0  u_passthrough.stage_east\[71\]$_DFF_P_
    clk_core   west        291    -10.8    +16.3      0  u_input.setup_prim\[38\]$_DFF_P_
    port registers over the limit: 0
    Worst clock slew at register clock pins 27.1 ps at u_setup.g_snap[0].whole[12]$_DFF_P_/CLK, 0 of 15195 over 60 ps

On the global route, against the placement estimate at SS:

=====  ==========================  ============  ===================  ============================
run    nets joining apart zones    nets > 60 um  largest shift (ps)   port registers over 30/40/50
=====  ==========================  ============  ===================  ============================
ct6    16 (11 trunk, 5 local)      35            54.7                 9 / 0 / 0
ct7    1                           47            30.5                 16 / 3 / 0
ct8    1                           48            38.6                 8 / 0 / 0
=====  ==========================  ============  ===================  ============================

Hold repair at the clock-tree stage, from the repair step's own lines, against
the builder's tree on the same placement:

==================  ===================  ==========  ==========  ============  ======
run                 endpoints to repair  WNS (ps)    TNS (ns)    hold buffers  area
==================  ===================  ==========  ==========  ============  ======
r08, builder        3,232                -117.9      -40.9       7,685         +2.1%
ct8                 3,553                -84.3       -39.0       7,838         +2.1%
==================  ===================  ==========  ==========  ============  ======

r08's log counts 3,773 hold buffers, but its ``9_cts.odb`` holds 7,685
``hold`` instances, whose area matches the log's +2.1%. The cause of the
difference was not found. With the own tree the register-to-register hold
misses before repair sum to 4.2 ns against 12.8 ns with the builder's, and
the input-port misses to 35.6 ns against 14.5 ns. The session holds SS and
FF, so the port budgets count from the register nearest the mean at both
corners, which sat 20.1 ps after the FF mean in r08 and within 6 ps in ct8.
This split was taken on databases with the hold buffers removed again and is
approximate.

Stage times at three threads: tree 388 s, chains 13 s, clock-tree repair
1,111 s, clock report about 85 s a corner and 500 s with the global route.

Not checked
-----------

- Everything above is an estimate on placement or global-route wires. The
  tree has not been detail-routed, and sign-off's ``clocks`` check has not
  read it.
- At FF the read-data registers of ring pair 2 sit +36.0 ps from the mean,
  over the 30 ps aim and inside the 50 ps limit; the cause was not traced.
- At global route the halves of the core drift about 18 ps apart (west of
  the first ring macro early, east late), probably from the long first trunk
  levels; not traced.
- One ladder net of 102 um still joins two zones, and 48 clock nets are over
  60 um, mostly vertical runs down a channel. These counts come from a script
  outside the repository that reads pin positions only.
- The balancing rounds do not settle: 21 sinks move back and forth in the
  last rounds, and the round with the least spread is kept.
