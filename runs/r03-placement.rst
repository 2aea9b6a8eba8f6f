Placement with the committed flow
=================================

The first run of the committed flow on the complete RTL, at commit cf79f2a,
folder ``build/ci-flow``, eight threads: the CI run through global placement
followed by ``make place``. It is the reference for the placement figures in the
README until a later run replaces it.

Changes against run r02
-----------------------

- Design repair runs again after timing repair, which cleared the 180 slew
  violations of r02.
- ``scan_en`` and the stall copies are buffered by fanout before placement.
  Slew repair after placement had strung ``scan_en`` into chains of about 40
  buffers.
- The ring-control column is sized by the ring's cells outside the pairs (20.3
  um), and the four channels share the rest of the south band (20.2 um each).

Results
-------

======================  ===============================================
figure                  value
======================  ===============================================
synthesized cells       91,556 (12,110 um2 of standard cells)
core                    295.9 x 148.0 um, 54.0% at the floorplan
placed design area      25,628 um2 with macros, 59% of the core
setup at SS, global     WNS -64.2 ps, TNS -8.67 ns
setup at SS, detailed   WNS 0, worst slack +0.6 ps
hold at SS              +8.6 ps
slew violations         0
SLVT cells              15
static drop (estimate)  0.56% on VDD, 0.82% on VSS
======================  ===============================================

Parasitics are estimated from placement, clocks are ideal, and the macros have
only a typical timing view, so every figure here is an estimate. The drop is
OpenROAD's own analysis at Liberty's default activity with supplies fed every
50 um, not the sign-off run.

The report lines after detailed placement::

    tns max 0.00
    wns max 0.00
    worst slack max 0.63
    worst slack min 8.58

The worst paths are those from ``scan_en``, which the functional constraints
keep timed with a 400 ps input delay into about 15,000 scan-enable pins behind
five buffer levels. The worst register-to-register paths are the ring's release
path (``release_read_tag_q`` to ``release_apply_open_q``, +11 ps, 18 levels)
and the FMA's last stage in the depth plane (+25 ps, 16 levels). The lanes had
+89 ps and setup +157 ps. ``r03-worst-paths.txt`` holds the report of the worst
register-to-register paths, taken from the run's placed database.

The picture ``r03-placement-units.png`` shows the registers coloured by unit.
Two departures from the plan's floorplan show in it:

- The ring's 256 tag slots spread over the middle of the north band instead of
  staying in their column beside the queue pair.
- All 544 pass-through flops lie within 67 um of the west edge, 540 of them
  within 20 um. The east stage was pulled west to its partner, so ``pt_in``
  crosses the block unregistered. The plan puts that stage in the east strip.
  A placement region for each stage is the fix.

What failed or went unchecked
-----------------------------

- The whole margin is under 1 ps, on ``scan_en``. A clock tree, extraction and
  the fast corner may each take more than that.
- No clock tree, routing, extraction, hold at FF or sign-off run.
