Placement after removing the unused tag path
============================================

The same flow as run r03 on commit c8fff6b, which removed the attribute path's
unused tag and its kept broadcast copy, folder ``build/ci-flow``, eight threads:
the CI run through global placement followed by ``make place``. It replaces r03
as the reference for the README.

======================  ===============================================
figure                  value
======================  ===============================================
synthesized cells       91,699 (12,122 um2 of standard cells)
core                    295.9 x 148.0 um, 54.0% at the floorplan
placed design area      25,644 um2 with macros, 59% of the core
setup at SS, global     WNS -53.2 ps, TNS -5.96 ns
setup at SS, detailed   WNS 0, worst slack +1.1 ps
hold at SS              +8.6 ps
slew violations         0
static drop (estimate)  0.72% on VDD, 0.69% on VSS
CI                      9 passed, 0 failed, in 1,202 s
======================  ===============================================

The synthesized count rose by 143 cells against r03 although the RTL lost only
unloaded registers. ABC maps the same logic slightly differently between runs
whose netlists differ, so counts move by this much from run to run.

The report lines after detailed placement::

    tns max 0.00
    wns max 0.00
    worst slack max 1.07
    worst slack min 8.57

The worst register-to-register path now starts at the queue macro's read data
(``u_cq1`` ``rd_out[207]``, the issued tag) and ends at a tag's count register
in the ring, +3.8 ps. The queue drives ``issue_tag`` straight from the macro
output into the ring's tag decode and count bus. Registering ``issue_valid`` and
``issue_tag`` in the queue, one cycle later, is the RTL fix that the next
timing work needs. ``r04-worst-paths.txt`` holds the report.

The CI run took 1,202 s, two seconds over the 20-minute aim, because the early
sign-off checks waited for the flow's own checks. They now run side by side on
the placed database (commit 73af6e6). A clean clone of that commit with an
empty HOME then passed 10 steps of 10 in 1,190 s, with a timing report of r04
running beside it. The flow is the longest part: synthesis 4.5 minutes, power
grid 2.3, global placement 9.3 and the early checks 3.

What failed or went unchecked
-----------------------------

- The placement departures of r03 remain: the east pass-through stage sits at
  the west edge, and the ring's tag slots spread over the north band.
- No clock tree, routing, extraction, hold at FF or sign-off run.
