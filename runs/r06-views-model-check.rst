Hand-off views and model check, run r06
=======================================

``make views views-check VIEWS_RUN=r06 FLOW_DIR=<r06's flow folder>`` built
every hand-off view from run r06's final database into a folder of its own at
two threads, and timed the block's ports with its Liberty models against the
flat design with its SPEF, at SS and FF in ``func``. r06's route still had
shorts, so the figures try out the scripts; the views of the closure's final
database replace them. The last edits to ``mk/views.mk`` (grouped targets,
step names, a stamp-ordering fix and ``VIEWS_DB``) came after these results,
and a clean run of the edited file from an empty folder has not been made.

=====================  ===============================  ============  =======
step                   output                           time          memory
=====================  ===============================  ============  =======
LEF and netlists       LEF 0.34 MB, netlists 15, 29 MB  34 to 40 s    0.9 GB
GDS                    178 MB, SRAMs as empty cells     35 s          1.0 GB
SPEF, SS and FF        216 MB each                      89 to 117 s   0.7 GB
Liberty, SS and FF     1.7 MB each                      156 to 193 s  2.1 GB
flat timing sessions                                    102 to 228 s  2.3 GB
=====================  ===============================  ============  =======

The kit has one RC corner, so the SS and FF SPEF are the same extraction; it
matches sign-off's r06 SPEF line for line after the header. The stand-alone
``func`` SDC times all 2,009 ports within 0.01 ps of the source SDC.

The models' worst slack against the flat design's, from
``reports/model_check.txt``::

    Port slack in ps, mode func, Liberty models against the flat design with its SPEF, run r06
    ==========================================================================================
    
    interface                          check                     SS flat SS model   diff  plain  FF flat FF model   diff  plain
    ---------------------------------------------------------------------------------------------------------------------------
    distributor (clk_core)             input setup                  -0.3     31.4   31.6   -3.7    214.3    237.8   23.5    1.6
    distributor (clk_core)             input hold                   15.3     40.1   24.9    5.6      7.3     18.0   10.7   -0.9
    distributor (clk_core)             clock to output, setup      147.5    151.7    4.2    4.0    272.4    269.9   -2.4   -2.3
    distributor (clk_core)             clock to output, hold       137.6    368.6  231.0  243.1     69.6    237.8  168.2  177.1
    rasterizer (clk_core)              input setup                 -11.2     26.9   38.1   -0.3    183.8    212.5   28.8    2.7
    rasterizer (clk_core)              input hold                   59.5     92.2   32.7    5.5     15.8     32.1   16.3   -0.4
    rasterizer (clk_core)              clock to output, setup      166.1    169.0    2.9    2.8    276.5    273.4   -3.1   -2.9
    rasterizer (clk_core)              clock to output, hold        59.0     85.3   26.4   27.8     25.2     41.1   15.9   16.7
    ring read (clk_core)               input setup                 170.1    194.7   24.5   -1.2    286.2    303.3   17.1    1.7
    ring read (clk_core)               input hold                   42.1     72.3   30.2    5.5     14.2     27.7   13.6   -1.1
    ring read (clk_core)               clock to output, setup       65.3     69.0    3.7    3.5    164.8    162.1   -2.7   -2.5
    ring read (clk_core)               clock to output, hold        73.9    101.3   27.4   28.8     29.5     48.0   18.5   19.5
    launch and release (clk_core)      input setup                 157.2    181.7   24.5   -5.4    313.2    331.3   18.1    0.5
    launch and release (clk_core)      input hold                   46.7     75.5   28.8    3.7     14.3     30.9   16.6    0.3
    launch and release (clk_core)      clock to output, setup       17.0     17.9    0.9    0.8    184.1    180.8   -3.3   -3.1
    launch and release (clk_core)      clock to output, hold       151.5    355.2  203.7  214.4     81.8    230.9  149.1  157.0
    pass-through (clk_core)            input setup                -120.2    -74.7   45.5   -5.8     93.3    130.9   37.7    0.1
    pass-through (clk_core)            input hold                   53.3    101.7   48.3    9.5      5.0     32.8   27.8    0.7
    pass-through (clk_core)            clock to output, setup      246.7    248.6    1.9    1.8    347.6    343.9   -3.6   -3.5
    pass-through (clk_core)            clock to output, hold        99.9    121.0   21.2   22.3     51.1     65.9   14.8   15.6
    scan (clk_core)                    input setup                 301.9    324.8   22.9   -4.5    436.2    453.9   17.6    1.7
    scan (clk_core)                    input hold                   39.5     66.2   26.8    3.5     12.0     28.0   16.0   -0.9
    scan (clk_core)                    clock to output, setup      363.8    354.8   -9.0   -8.6    442.0    434.2   -7.8   -7.4
    scan (clk_core)                    clock to output, hold        58.5     93.9   35.3   37.2     22.1     42.8   20.8   21.9
    register port (clk_reg)            input setup                2132.1   2137.2    5.1   -1.4   2242.9   2246.1    3.2   -0.4
    register port (clk_reg)            input hold                   38.7     55.6   17.0    7.3     14.4     21.9    7.5    2.2
    register port (clk_reg)            clock to output, setup     2230.9   2229.3   -1.6   -1.5   2297.0   2295.2   -1.9   -1.8
    register port (clk_reg)            clock to output, hold        86.5    102.6   16.1   17.0     41.2     49.7    8.5    8.9
    scan (clk_reg)                     input setup                2251.3   2258.1    6.8   -0.7   2309.4   2313.3    3.9   -0.5
    scan (clk_reg)                     input hold                   29.1     43.0   13.9    5.9     10.3     16.7    6.4    1.9
    scan (clk_reg)                     clock to output, setup     2243.7   2231.5  -12.2  -11.6   2304.4   2297.8   -6.7   -6.4
    scan (clk_reg)                     clock to output, hold        98.7    119.2   20.5   21.6     47.9     58.7   10.8   11.4
    resets (bound)                     input setup                 979.5   1077.0   97.5   95.8    990.1   1049.4   59.4   58.4
    
    Worst slack of the interface's ports. diff is the model's less the flat design's, positive where the model
    is optimistic, and plain is the same with no derate on either side.
    No port path reaches an SRAM pin, so no row rests on the SRAMs' typical-only model.
    (bound): the flat design bounds these inputs by set_max_delay without clock latency, while the model
    times them against the clock, so these rows compare different checks and are left out below.
    
    Largest difference: +233.8 ps at attr_ready (distributor (clk_core), clock to output, hold, SS).
    With no derate on either side it is +246.1 ps, so the derates, which the model's arcs do not
    carry, account for -12.3 ps.
    Clock to output at attr_ready: flat design 525.9 ps earliest, 855.2 ps latest; model 759.6 and 851.1 ps.
    Outputs at SS: latest less earliest clock to output up to 329.4 ps in the flat design (attr_ready), up to 99.9 ps in the model (rast_valid).
    Outputs at FF: latest less earliest clock to output up to 242.2 ps in the flat design (prim_ready), up to 78.3 ps in the model (rast_valid).
    The model has one clock-to-output arc and one hold check for each pin, both taken from the longest
    path, so an output or input whose shortest path is shorter is optimistic for hold by the difference.
    
    Hand-off SDC against the source SDC, flat design
    ================================================
    
    mode   check  corner  ports  reference offset ps  largest diff ps  less the offset
    func   setup  SS       2009           0.00, 0.00             0.01             0.01
    func   hold   SS       2007                    -           140.48      not binding
    func   setup  FF       2009                    -           173.19      not binding
    func   hold   FF       2007           0.00, 0.00             0.01             0.01
    shift  setup  SS        600          33.47, 9.97            33.48             0.01
    shift  hold   SS        598                    -           176.52      not binding
    shift  setup  FF        600                    -           134.51      not binding
    shift  hold   FF        598          33.82, 1.63            33.83             0.01
    
    The hand-off files give -max delays for SS and -min delays for FF, so only setup at SS and hold at FF
    must agree. The reference offset (clk_core, clk_reg) is the source SDC's reference arrival in that session
    less func's; in shift OpenSTA clocks no register behind a clock gate whose test enable is held at 1.
    
    Model check: pass (every port timed on both sides or neither, hand-off SDC within 0.5 ps of the reference offset where each check binds)

The models are usable for setup and input checks, where the differences are
almost all the 5% derates that the models' arcs do not carry. They are not
usable for output hold: OpenROAD's ``write_timing_model`` gives each output
one clock-to-output arc from its longest path, so hold at an output reads up
to 231 ps optimistic at SS. The integration notes tell the top level to time
hold at the outputs on the netlist with the SPEF.
