First placement of the full design
==================================

The first run of the complete RTL through detailed placement, RTL at commit
dbab616, with the flow scripts as they stood before their first commit (folder
``build/flow-full``, eight threads). It decided that the design places at the
frozen size and that no RTL change is needed for setup at this stage.

Floorplan
---------

The outline came from the synthesized cell area (12,149 um2) and the eight
macros (11,539 um2) over 0.54: a core of 296.4 x 148.2 um, 2:1 and long east to
west, at 53.9% starting utilization. The queue pair sits at the south edge in
the west, the three ring pairs in the east with each pair's macros facing its
channel and the backs of adjacent pairs abutting, as the plan draws them.

Timing
------

Setup at SS in ``func``, with 5% derates, 30 ps of uncertainty and parasitics
estimated from placement:

==========================  ========  =========  ==================================
stage                       WNS (ps)  TNS (ns)   worst path
==========================  ========  =========  ==================================
global placement            -49.0     -14.83     ``scan_en`` into the clock gates of
                                                 ring tag 47
detailed placement          0         0          ``scan_en`` into setup registers,
                                                 +4.3 ps
==========================  ========  =========  ==================================

The worst paths after global placement start at ``scan_en``, which the
functional constraints keep timed with its 400 ps input delay and which reaches
every scan flop and every clock gate. Timing repair at detailed placement closed
them. The worst slack per unit after detailed placement:

=================  ===============
unit               worst slack (ps)
=================  ===============
position setup     4.3
ring               7.9
depth plane        10.8
input stage        15.6
commit queue       16.6
attribute lanes    21.3
=================  ===============

Hold at SS read +8.6 ps. The report lines::

    tns max 0.00
    wns max 0.00
    worst slack max 4.30
    worst slack min 8.57

What failed or went unchecked
-----------------------------

- The placed design still had 180 slew violations against the kit's 320 ps
  limit, up to 815 ps, on high-fanout nets that timing repair left behind.
  Design repair after timing repair is the fix for the next run.
- The design area after detailed placement was 25,739 um2, macros included,
  or 59% of the core, against 53.9% at the floorplan. Design repair, port
  buffers, the fanout trees of ``scan_en`` and the stall copies, and timing
  repair make up the difference.
- No clock tree, routing or extraction was run, so these are estimates.
