First full pass to GDS
======================

The frozen RTL (commit 9f90590) taken through the flow, folder ``build/flow``,
eight threads: synthesis, floorplan, pins, power grid, scan replacement, global
and detailed placement, clock tree, scan stitching, timing repair at SS and FF,
global route and fill. The flow scripts are those of commit 4fb7d4d, the
scripts that ran each stage unchanged since. Parasitics are estimated from
placement up to the clock tree and from the global routes at global routing.
The detailed route had not finished when the session ended (see below), so
there is no final database, GDS or full sign-off run.

Stages
------

===================  =====================================================================
stage                result
===================  =====================================================================
synthesis            91,425 cells, 12,084 um2 of standard cells
floorplan            core 295.92 x 147.96 um at 53.95%, die 300.24 x 152.28 um
detailed placement   98,923 cells, setup met (worst +27.1 ps), hold +8.6 ps, design area
                     25,797 um2 (59%)
clock tree           register arrivals 400 to 525 ps at SS, mean 456.3 ps; SRAM clock pins
                     56 to 64 ps ahead of the mean; 15 chains of 995 to 1,024 flops and one
                     of 65; setup +1.3 ps, hold +5.8 ps after 1,555 hold buffers; design
                     area 27,305 um2 (62%)
global route         no overflow after 12 extra rounds, 1.22 m of wire; setup +0.6 ps after
                     repair, hold -18.0 ps on one scan input (TNS -21 ps)
detailed route       first round done in 1 h 43 min at 38.2 GB peak: 38,652 violations, 1.03 m
                     of wire, 1.31 million vias; stopped by the end of the session in its
                     second round
===================  =====================================================================

Clock tree
----------

The tree builder gave 3,469 clock buffers and 767 clock inverters. Register
arrivals at SS, with placement parasitics, spread from 400 to 525 ps::

    arrival  400 ps to  425 ps:  1158 registers
    arrival  425 ps to  450 ps:  4951 registers
    arrival  450 ps to  475 ps:  6521 registers
    arrival  475 ps to  500 ps:  2249 registers
    arrival  500 ps to  525 ps:   251 registers
    Register clock arrival mean 456.3 ps over 15130 registers, SRAM target 396.3 ps

Each SRAM clock pin got its own buffer, fed from the ungated net that put it
closest to 60 ps ahead of that mean::

    u_queue.u_cq0.u_macro/clk from delaynet_161_clk_core, arrival 396.8 ps, 59.5 ps ahead of the register mean
    u_queue.u_cq1.u_macro/clk from delaynet_171_clk_core, arrival 396.0 ps, 60.3 ps ahead of the register mean
    u_ring.g_pair\[0\].u_pair.g_half\[0\].u_sram.u_macro/clk from delaynet_104_clk_core, arrival 399.9 ps, 56.4 ps ahead
    u_ring.g_pair\[0\].u_pair.g_half\[1\].u_sram.u_macro/clk from delaynet_95_clk_core, arrival 397.7 ps, 58.6 ps ahead
    u_ring.g_pair\[1\].u_pair.g_half\[0\].u_sram.u_macro/clk from delaynet_80_clk_core, arrival 393.9 ps, 62.3 ps ahead
    u_ring.g_pair\[1\].u_pair.g_half\[1\].u_sram.u_macro/clk from clknet_1_1_0_clk_core_regs, arrival 398.3 ps, 58.0 ps ahead
    u_ring.g_pair\[2\].u_pair.g_half\[0\].u_sram.u_macro/clk from delaynet_22_clk_core, arrival 392.0 ps, 64.3 ps ahead
    u_ring.g_pair\[2\].u_pair.g_half\[1\].u_sram.u_macro/clk from delaynet_25_clk_core, arrival 396.5 ps, 59.8 ps ahead

Stitching the chains after the tree, leaf by leaf, was tried first on run r04's
placement. Stitched by location alone, before the tree, 7,051 endpoints missed
hold and repair added 13,323 buffers; stitched leaf by leaf after it, 3,623
missed and repair added 7,750. On this run's placement the same order left
3,337 endpoints and took 1,555 buffers.

Global route
------------

The first global route held back 25% of every layer. It needed 13 extra rounds
to clear its overflow, and the detours left setup 390 ps short before repair.
A trial of five rounds from the same database put the overflow over the ring's
first macro, ``d1a``, beside the ring-control column::

    M4             914825        265772           29.05%             2 /  0 / 413
    M6             838178        326155           38.91%             2 /  0 / 292
    Total          5621685       1796767           31.96%             5 /  1 / 717

The macros block M1 to M4, so M6 is the only horizontal layer over them, and it
carries the 272 pass-through wires, which this run places east to west for the
first time. With 5% held back on M6 and 15% on M4 a trial of five rounds left
80 overflowing gcells instead of 717 and 1.17 m of wire instead of 1.23 m. The
run was restarted from the clock-tree database with those settings
(commit 3a5931a)::

    M4            1019095        266348           26.14%             0 /  0 /  0
    M6            1088649        319207           29.32%             0 /  0 /  0
    Total         5976426       1759551           29.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1216964 um

Repair then took setup from -252 ps (global-route parasitics) to +0.6 ps. The
worst path before repair ran from ``u_depth.u_fma_1.guard`` through ten OR
gates of the sticky and zero detection to ``u_depth.u_fma_1.result[22]``, with
its capture clock 75 ps earlier than its launch clock. Hold repair stopped at
-18.0 ps on ``u_queue.beat_data[215]`` (scan input), TNS -21 ps.
``r05-congestion.png`` shows the router's usage of each gcell after this route.

Detailed route
--------------

The first round of the detailed route left 38,652 violations, most of them
end-of-line keep-outs and spacing on M2, the usual start on this kit::

    [INFO DRT-0199]   Number of violations = 38652.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1939      0    355      0    201      0     30      0     99      0      0
    Metal Spacing       50   1032      0   1333      0    660      0    270      0   2361      0     27
    Recheck             36   5574      0   3302      0    724      0    311      0    190      0     10
    Short                0   3055    122   1534     15    512     30    103      1    344     47     69
    eolKeepOut           0  10869      0   1199      0    861      0    146      0    496      0     91
    [INFO DRT-0267] cpu time = 13:17:00, elapsed time = 01:42:51, memory = 36610.44 (MB), peak = 38227.19 (MB)

At eight threads the whole route will take several hours, so the next session
starts ``make final`` from the global-routed database first, before any other
work that needs the cores or memory.

Checks on the global-routed database
------------------------------------

The sign-off checks that need no routing ran on ``10_grt.odb`` with a copy of
the configuration that names it as the layout (``signoff run --only``). Detailed
routing changes neither the netlist nor the placement, so they stand for the
final database too, but they are to be run again on it::

    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 67 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  macros       11 of 11 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  crossings    5 of 5 items passed, 162 s
    PASS  gatesim      24 of 24 items passed, 459 s
    PASS  rtl          7 of 7 items passed, 1390 s
            note: not a full proof: 110 of 47952 compare points rest on 20000 random cycles

On the clock-tree database the rtl check first failed: nine registers of the
RTL had no partner in the netlist, and 84 registers' next states differed
through them. Each holds a constant (bit 0 of the setup's carry word and the
hidden bit of the lanes' adders' larger significand), which synthesis replaced
by that constant. They are listed under ``[[retimed]]`` with that reason, so
what they feed rests on random cycles. The structure check found 19 unread
write-data bits above the registers' fields, now listed beside the 1/w fields
and ``test_mode``.

The early checks (``signoff run --early build/flow/10_grt.odb``, ideal clocks
and no parasitics) passed as well::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 45 s
    PASS  exceptions   3 of 3 items passed, 267 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  sdc          21 of 21 items passed, 271 s

The own checks on the same database and its netlist:

- ``check-scan``: 16 chains of 65 to 1,024 flops flushed with 0 mismatches
  (Verilator build 168 s).
- ``check-reset-x``: three scenarios, no unknown control output, 95 s.
- ``check-db``: SLVT 664 of 111,285 cells (0.60%), starting utilization,
  macros, pins and supply layers pass. Four pass-through flops stand just north
  of the macro band, at most 10.1 um from their pins, which fails the strip
  check (``signoff/pending``). On the first try the check also took six
  stage-2 flops that end scan chains for broken pass-through bits, because
  their ``scan_out`` load was not counted as a test load; the check now counts
  it.

What failed or went unchecked
-----------------------------

- Detailed routing, the final database, DEF, netlist and GDS, the final
  report with extracted parasitics, the result (b) report and the full
  ``signoff run`` in both modes at both corners. The timing, routing, antenna,
  power, IR drop, DRC and LVS checks have not run on this design.
- Hold at global route: one scan input 18 ps short, TNS -21 ps, which repair
  could not close; the extracted timing will tell whether an ECO is needed.
- The first global route, with 25% held back on every layer, was stopped during
  its repair, which had begun at -390 ps; the figures above are the restarted one's.
- ``make signoff`` has not run from a clean checkout.
