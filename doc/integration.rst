Stonecrop-PSU integration notes
===============================

``psu`` is delivered to the GPU top level as one flat ASAP7 hard macro of
300.24 x 152.28 um, one instance per graphics processing cluster. Its function
is in the specification and what is seen at its ports in the interface
specification (Stonecrop-PSU specification, Stonecrop-PSU interface). These
notes say what the top level receives, what it must provide and what the views
leave out.

Every figure below names the run that made it. The figures are of run r16's
final database, which release 1.0 signed off, but for the timing models',
which are of run r18's (whose final netlist and sign-off figures equal
r16's). Pin positions, budgets and the supply scheme do not depend on the
route.

Views
-----

``make views`` writes the views from the final database (see Rebuilding the
views). None of them is committed.

==========================  ========================================================================
file                        contents
==========================  ========================================================================
psu.gds                     layout of the final database with the standard cells' layouts; the SRAM
                            macros are references to empty cells (below)
psu.lef                     abstract: outline, signal pins, supply pins on M8 and M9, obstructions
psu_MODE_CORNER_late.lib    late (max) timing models, MODE ``func`` or ``shift``, CORNER ``ss`` or ``ff``
psu_MODE_CORNER_early.lib   early (min) timing models of the same modes and corners (Timing models)
psu.v                       netlist without fill, decap and tap cells and without supply pins
psu_pg.v                    netlist with every cell and its supply connections
psu_ss.spef                 parasitics for SS (maximum RC)
psu_ff.spef                 parasitics for FF (minimum RC)
psu_func.sdc                constraints of ``func``, standing alone
psu_shift.sdc               constraints of ``shift``, standing alone
==========================  ========================================================================

The kit ships no layout for ``fakeram_256x128`` or ``fakeram7_64x256``, only
their LEF and Liberty views. In ``psu.gds`` the six ring macros and the two
queue macros are therefore references to empty cells of those names, placed as
in the DEF, and the chip's GDS must bring their layouts in under the same
names. The views' GDS report lists them (run r16: 6 and 2 instances).

The kit's extraction rules hold a single corner, so ``psu_ss.spef`` and
``psu_ff.spef`` come from one extraction and are the same file. The cuts are
given the platform's estimated resistances (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 on V8), because the technology LEF gives them
none.

Pins
----

Every signal pin lies on the outline, on the layer of its edge: M5 on the
north and south edges, M4 on the west edge, and M6 for the pass-through on the
east and west edges. Pins on M4 and M5 are 0.024 um wide and those on M6
0.032 um, and each reaches 0.384 um into the block. Positions are along the
edge from the south-west corner, x on the north and south edges and y on the
east and west edges (run r16).

=====  =====  ==============================================  ============  ==================================
edge   layer  ports                                           from, to um   note
=====  =====  ==============================================  ============  ==================================
north  M5     ``prim_data``, ``prim_valid``, ``prim_ready``   2.3, 122.0
north  M5     ``attr_data``, ``attr_valid``, ``attr_ready``   123.4, 283.9  each vertex's scalars over its ring
                                                                            pair
north  M5     ``clk_core``, ``rst_core_n``                    149.9, 150.3  amid the attribute pins
south  M5     ``rast_data``, ``rast_last``, ``rast_valid``,   16.3, 102.7   under the queue pair
              ``rast_ready``
south  M5     ``launch_*``, ``release_*``                     104.3, 121.7  under the ring-control column
south  M5     ``ring_rd_rdata``                               123.4, 283.9  each bank's bits under its pair
south  M5     ``ring_rd_addr``, ``ring_rd_valid``,            177.0, 181.2  amid the read data, under v0
              ``ring_rd_ready``, ``ring_rd_rvalid``
east   M6     ``pt_in``                                       2.3, 86.0     bit i at the height of ``pt_out[i]``
west   M6     ``pt_out``                                      2.3, 86.0
west   M4     ``clk_reg``, ``reg_*``, ``rst_reg_n``           88.3, 119.0
west   M4     ``scan_en``, ``scan_in``, ``scan_out``,         120.6, 149.7
              ``test_mode``
=====  =====  ==============================================  ============  ==================================

The views' pin report (``reports/pins.txt``) gives each bus's span and checks
that every pin touches the outline. Each ``pt_in[i]`` sits at the same height
as ``pt_out[i]``, so the texture return bus can run straight on M6 into and
out of the block.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_reg`` at 250 MHz, asynchronous to it.
Both run at 100 MHz in ``shift``. There are no generated clocks and no clock
outputs. The port budgets count from the mean clock arrival at the block's
registers (Stonecrop-PSU interface, section Ports), so the top level's tree
must clock each partner's registers at the block's pin arrival plus the
insertion delay below, or convert the budgets by the difference.

==========  ======  ==============  ==================  ======================
clock       corner  mean arrival    reference register  model's clock tree
                    (sign-off)      late, early         path, least, greatest
==========  ======  ==============  ==================  ======================
clk_core    SS      453.1 ps        487.8, 418.4 ps     337.4, 494.1 ps
clk_core    FF      279.0 ps        298.9, 259.2 ps     210.4, 327.9 ps
clk_reg     SS      128.8 ps        141.2, 116.4 ps     94.9, 108.3 ps
clk_reg     FF      74.4 ps         80.6, 68.1 ps       59.1, 65.7 ps
==========  ======  ==============  ==================  ======================

All figures are of run r16 in ``func`` and of rising edges. The reference
register is the one that the constraints count the budgets from, the register
nearest the mean, and its arrivals include the 5% derates. The model's clock
tree paths are the earliest and latest arrival at any clocked pin, without
derates. Their spread takes in the SRAM clock pins, which the tree puts about
60 ps ahead of the mean. Run r16's sign-off found every port register of
``clk_core`` within 32.5 ps of the mean at SS. The clock pins load the top
level's tree with 2.5 fF (``clk_core``) and 7.0 fF (``clk_reg``) at SS, and the
block was timed with a ``BUFx2_ASAP7_75t_L`` driving each of them.

Port budgets
~~~~~~~~~~~~

The hand-off SDC writes each budget as a delay against the clock at the
block's pin: a budget plus the reference register's late arrival at SS in
every ``-max`` delay, and its early arrival at FF in every ``-min`` delay.
These are where setup and hold bind. Both files take the references of
``func``, since the tree is the same in ``shift`` and sign-off finds the same
mean arrival in both modes. Timed on the flat design with its SPEF, the
``func`` file gives the source SDC's setup slack at SS and hold slack at FF to
within 0.01 ps at all 2,009 timed ports (run r16). At the other corner each
check is off by up to 189 ps, so a check there must use the budgets of the
interface specification against that corner's arrival.

The ``shift`` file is checked the same way on the 598 ports that OpenSTA times
in ``shift``. OpenSTA passes no clock through a clock gate whose test enable is
held at 1, so it leaves the gated registers unclocked there, and its mean
arrival in ``shift`` is that of the ungated registers (2.9 ps later at SS than
in ``func`` for ``clk_core``, run r16). Every port's slack then differs from the
source SDC's by exactly that offset, to within 0.01 ps.

==================  =====  ======  ==============  =============  ===============  ==============
interface           edge   budget  input max, SS   input min, FF  output max, SS   output min, FF
==================  =====  ======  ==============  =============  ===============  ==============
distributor         north  400 ps  887.79 ps       259.18 ps      -87.79 ps        -259.18 ps
rasterizer          south  400 ps  887.79 ps       259.18 ps      -87.79 ps        -259.18 ps
ring read           south  550 ps  1037.79 ps      259.18 ps      62.21 ps         -259.18 ps
launch and release  south  500 ps  987.79 ps       259.18 ps      12.21 ps         -259.18 ps
pass-through        east,  450 ps  937.79 ps       259.18 ps      12.21 ps         -259.18 ps
                    west   in,
                           500 ps
                           out
register port       west   1.6 ns  1741.21 ps      68.14 ps       1458.79 ps       -68.14 ps
==================  =====  ======  ==============  =============  ===============  ==============

The scan ports take 400 ps on ``clk_core`` (chains 0 to 14) and 1.6 ns on
``clk_reg`` (chain 15) in ``func``, and 40% of the 10 ns period in ``shift``.
Every input has a ``BUFx2_ASAP7_75t_L`` driver and every output a load of
4 fF in both SDC files. Figures are of run r16.

Resets and the partners' rules
------------------------------

``rst_core_n`` (north, M5) and ``rst_reg_n`` (west, M4) are active low and
asynchronous. Each is released inside the block by a reset synchronizer in its
own domain, so the top level needs no timing on the release. Assertion is
bounded in the SDC to one core period from the pin, with the clock latency
ignored. The only path from an input port to an output port is the assertion
of ``rst_core_n`` to the gated ready and valid outputs (Stonecrop-PSU
interface, opening paragraph).

The rules for the partners are the interface specification's (Stonecrop-PSU
interface, sections Resets and Integration notes). Those that bind the top
level's wiring are:

- The distributor, the rasterizer and the warp launch side are reset with
  ``rst_core_n``, or are idle while it is asserted, because neither stream nor
  the 8-bit tag carries anything that survives a reset of one side.
- The shader crossbar takes a ring read response in every cycle.
- The pass-through runs while ``clk_core`` runs, in either reset, so the
  texture return bus needs no reset of its own.
- Software rewrites the configuration after every core reset and changes the
  attribute count only while the distributor is idle.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the straps
of the block's grid on M9 (north to south) and M8 (east to west). The grid
declares its pins on M9, and the views add the M8 straps of each net as pins
of that net in the LEF and the GDS, so that the top level can join either
layer.

=======  =====  ========  =============  ======
net      layer  shapes    width          run
=======  =====  ========  =============  ======
VDD      M9     17        2.0 um         r16
VSS      M9     18        2.0 um         r16
VDD      M8     980       0.4 um         r16
VSS      M8     1,033     0.4 um         r16
=======  =====  ========  =============  ======

The grid has M9 straps of 2.0 um with one VDD and one VSS strap in every
8.64 um, and M8 straps of 0.40 um with one of each net in every 2.16 um, also
over the macros (Stonecrop-PSU specification, section Power grid). The views'
pin report lists the shapes of each build; the table above is r16's.

The static drop analysis feeds each rail at bumps 50 um apart on its M9
straps, VDD and VSS interleaved, as a fine-pitch bump array over the block
would. Each bump's 16 um pad joins the strap under it, which the sign-off
configuration's ``[power]`` sources give as three points 6 um apart along the
strap. The bumps sit over the frozen outline at 18 VDD positions (x of 25.92,
77.76, 120.96, 172.80, 224.64 and 276.48 um, y of 25, 75 and 125 um) and
18 VSS positions (x of 47.52, 99.36, 151.20, 203.04, 246.24 and 298.08 um,
y of 50, 100 and 149.2 um; the last row's pads are cut by the north edge and
the last column's by the east edge). The VSS column at 298.08 um joined the
array after run r12s (Stonecrop-PSU specification, section Power grid).

The top level must provide:

- a source at each of these points, or a denser set. The analysis takes each
  point as an ideal source on the strap, so the resistance of the bump and its
  via stack belongs to the top level's share of the drop;
- the current: run r16's sign-off power of 105.5 mW at TT is 151 mA on each
  rail at 0.7 V, about 8.4 mA at each of the 18 bumps of either net
  if the bumps share it evenly (an estimate; the analysis does not report the
  current of each point);
- its own share of the drop. The specification's limit of 3% per rail is the
  block's alone, counted from the feed points, and the top level's drop up to
  them adds to it.

Run r16's sign-off read a static drop of 2.609% on VDD (18.3 mV) and 2.083%
on VSS (14.6 mV), within the specification's limit of 3%. Power and drop are
estimates, because the SRAMs' power is only what their Liberty views state.

Obstructions
------------

The LEF obstructs the whole outline on every layer that the block uses: M1 to
M9 and the threshold-voltage layers LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP. No
top-level signal or supply wire may cross the block. The texture return bus
goes through the pass-through, and the supply joins the pins from above. Cut
layers are not listed, since every cut lies between two obstructed metals.

Timing models
-------------

Each mode and corner has two Liberty models of the cell ``psu``, a late one
for max (setup) analysis and an early one for min (hold) analysis:
``psu_func_ss_late.lib``, ``psu_func_ss_early.lib``, and the same for
``func`` at FF and for ``shift`` at SS and FF. They come from the project's
own writer: ``flow/views_liberty.tcl`` times the extracted design with its
SPEF, one mode and corner to a session, under the mode's SDC as sign-off reads
it (the built tree, ``scan_en`` held by case analysis, the block's derates),
and ``flow/views_liberty.py`` writes the two libraries from its table.

How the figures are measured. Every port delay is set to 0 against the clock
that the SDC names for the port, with no driver, load or clock uncertainty:

- an input's setup constraint (``setup_rising``) is the clock period less its
  setup slack, the longest paths with late data and the early capture clock;
  its hold constraint (``hold_rising``) is its hold slack negated, the
  shortest paths with early data and the late capture clock; each for a
  rising and a falling input;
- an output's clock-to-output arc (``rising_edge``) is, in the late model, the
  period less its setup slack (longest paths, late launch clock), and in the
  early model its hold slack (shortest paths, early launch clock), with the
  output slew of the same paths;
- the checks are tables over the clock pin's slew (5 to 80 ps) and the input's
  slew (5 to 80 ps), the clock-to-output arcs over the clock pin's slew and
  the load (1 to 16 fF); the SDC's own conditions (a ``BUFx2`` driver, 4 fF)
  lie inside them;
- an input's capacitance is, in the late model, its net's whole capacitance
  from the SPEF (wire and pins, the greater of rise and fall), and in the
  early model the lumped load that gives the SDC's driving cell the delay
  that it has into the net in the flat design (its effective capacitance,
  between the pins' least capacitance and the whole net). A Liberty pin has no
  wire resistance: with the whole capacitance in both, a driver into a long
  port net was up to 14 ps slow for hold at SS, and with the pins' alone up
  to 40 ps fast (run r18's trials, ``runs/r18-signoff.rst``).

Before it measures, the writer checks from the timing graph that every
endpoint reached from an input is a register or clock-gate pin of that
input's clock, and that every output is reached only from registers of its
clock, and stops otherwise.

How the top level reads them:

.. code-block:: tcl

   read_liberty -corner ss -max psu_func_ss_late.lib
   read_liberty -corner ss -min psu_func_ss_early.lib
   # ... and the same for ff; psu_shift_*.lib for the shift mode
   foreach side {-early -late} {
     set_timing_derate -cell_delay $side 1.0 [get_cells PSU_INSTANCE]
     set_timing_derate -cell_check $side 1.0 [get_cells PSU_INSTANCE]
   }

The figures carry the block's derates (5% on cells and wires, 10% on the
SRAMs), so the top level sets a derate of 1.0 on each instance of ``psu``, for
cell delays and for checks. They carry no clock uncertainty: the top level's
own applies. The two models of a mode and corner have the same pins and
arcs, and the same setup and hold tables; only the clock-to-output tables,
the output slews and the input capacitances differ.

What the models leave out:

- The reset inputs. The SDC bounds ``rst_core_n`` and ``rst_reg_n`` from the
  pin to the clear pins of their reset synchronizers with ``set_max_delay
  1000 -ignore_clock_latency`` and cuts their removal check; no Liberty check
  arc matches that, so the models carry none. The block's own part of the
  bound leaves, in run r18, 992.7 ps of it for ``rst_core_n`` and 988.0 ps
  for ``rst_reg_n`` at SS (997.1 and 994.2 ps at FF): the top level bounds its
  own path from the reset's source to the pin by ``set_max_delay 988
  -ignore_clock_latency`` (the smaller figure, for both pins) and needs no
  hold check there. Under a ports-only SDC the models end the bound at their
  pin and would allow the whole 1,000 ps.
- ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, so it has no
  arc in either; the top level holds it the same way. ``test_mode`` drives no
  logic.
- Inputs that reach no timed logic: in ``func`` the 132 unused input bits
  (of ``prim_data``, ``reg_wdata`` and the like); in ``shift`` also the ports
  whose every path the held ``scan_en`` blocks. Their pins say so.
- Slew and capacitance limits, and power.
- Outside the tables' range the top level's timer extrapolates.
- The early models' input capacitance is fitted to the SDC's driver, a
  ``BUFx2``. A driver of another strength sees another effective load on a
  long port net; the greatest difference is on the inputs whose nets are
  mostly wire (``attr_data[196]``: 16.5 fF of wire to one 0.38 fF pin).
- The models were read by OpenSTA (OpenROAD 26Q2) only.

No port path reaches an SRAM pin, so no port figure rests on the SRAMs'
typical-only model, and the model check would mark one that did.

Model check
~~~~~~~~~~~

``make views-check`` times each pair of models in a top module of the
block's ports, read and derated as above, under the same port delays,
drivers and loads as the flat design's sign-off timing at that corner and in
that mode, and compares each interface's worst slack with the flat design's
and its SPEF: input setup, input hold, clock-to-output for setup and for
hold, at SS and FF, in ``func`` and ``shift``. A row fails if the model is
more than 5 ps optimistic or more than 25 ps pessimistic. ``make
views-check-stock`` runs the same check on release 1.0's ``write_timing_model``
and passes only if the check fails there (run r18: 60 rows and corners
outside the bar, up to +241.7 ps for clock-to-output hold at SS).

On run r18's final database (whose netlist is release 1.0's, md5
1886360e3cbf), with the models of commit c9d86c2, every row is inside the
bar, and the range of the difference over the interfaces (model's worst slack
less the flat design's, positive where the model is optimistic) is:

======  ======================  ================  ================
mode    check                   SS                FF
======  ======================  ================  ================
func    input setup             -1.9 to -0.0 ps   -3.6 to +0.1 ps
func    input hold              -0.9 to +0.4 ps   -1.1 to +0.2 ps
func    clock to output, setup  -0.9 to -0.1 ps   -1.1 to -0.1 ps
func    clock to output, hold   +0.1 to +0.1 ps   +0.0 to +0.2 ps
shift   input setup             -1.9 to -0.0 ps   -0.1 to +0.1 ps
shift   input hold              -0.9 to +0.1 ps   -1.1 to +0.0 ps
shift   clock to output, setup  -0.9 to -0.1 ps   -1.2 to -0.1 ps
shift   clock to output, hold   +0.1 to +0.1 ps   +0.0 to +0.2 ps
======  ======================  ================  ================

Single ports range from -16.4 ps (``attr_data[200]``, input setup at SS: the
late model's whole capacitance against a driver that the wire shields) to
+1.0 ps (``attr_data[193]``, input hold at SS). The full table is
``runs/r18-views-model-check.txt``. This is not yet a release run's table:
release 1.0.1's run is open (README, Release 1.0.1).

Scan
----

The scan ports are on the west edge on M4. There are 16 chains, chain i from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk_core``
and chain 15 by ``clk_reg``. Every flop of a chain is an ``SDFHx1``, which has
only an inverted output, so each chain inverts at every flop. ``make
check-scan`` traces each chain's length and inversions from the netlist.

=========  ========  ===============================
chains     clock     flops per chain (run r16)
=========  ========  ===============================
0 to 14    clk_core  995 to 1,023, 15,124 in all
15         clk_reg   65
=========  ========  ===============================

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz, so a full load of the longest chain takes 10.2 us. ``test_mode`` has
no function in this revision.

Rebuilding the views
--------------------

The views are built from the final database that is there. ``make views``
never starts the flow and writes nothing into the flow's folder, so ``make
final`` (or ``make signoff``) comes first.

.. code-block:: sh

   make views                                # views in build/views
   make views-check                          # model check, build/views/reports/model_check.txt
   make views-check-stock                    # the same check on release 1.0's model, which must fail
   make views FLOW_DIR=other/flow VIEWS_DIR=other/views VIEWS_RUN=rNN

Each step is stamped with the hash of the database and of its scripts, so a
new database rebuilds every view, and a second ``make views`` with nothing
changed runs no tool. ``VIEWS_DB`` names another database than
``final.odb``. Logs and each step's wall time and peak memory are in
``logs/``, the pin, GDS and model check reports in ``reports/`` and the
intermediate files in ``work/``. Each session runs at two threads:

===========================  =========================================  =================  ========
views                        made by                                    time               memory
===========================  =========================================  =================  ========
psu.lef, psu.v, psu_pg.v     flow/views_abstract.tcl                    24 s               1.1 GB
psu.gds                      KLayout with the flow's def2stream.py,     24 s               1.2 GB
                             then flow/views_gds.py
psu_ss.spef, psu_ff.spef     flow/views_spef.tcl                        61 s               0.8 GB
psu_func.sdc, psu_shift.sdc  flow/views_timing.tcl in each mode at SS   51 to 89 s each    2.9 GB
                             and FF, then flow/views_sdc.py
eight Liberty models         flow/views_liberty.tcl, once per mode      257 to 589 s each  2.5 GB
                             and corner, then flow/views_liberty.py
model check                  flow/views_timing.tcl in 8 more sessions,  5 to 133 s each    2.8 GB
                             then flow/views_model_check.py
===========================  =========================================  =================  ========

These are run r18's database with commit c9d86c2's scripts, at three jobs of two threads beside other runs; the
measurements take 25 timing updates each, with the SPEF read again for each load. ``make views-check-stock``
adds release 1.0's model (87 s a corner) and two sessions.
