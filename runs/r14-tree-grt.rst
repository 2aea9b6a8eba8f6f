Runs r13 and r14: the new scan-out buffers and clock placement to global route
==============================================================================

Run r13 is ``make -j 3 place cts grt`` in a clean clone of commit 3ddff79 (port buffers in ``flow/chains.py``,
stacked ladder steps, RVT in the flow's libraries), from an empty build folder, beside run r12t's sign-off, two CI
runs and the probes of ``r12e-eco.rst``. Run r14 is the same command in a clean clone of commit fb8021d, which adds
the spreading of clock buffers over the rails (``clock_spread``). Commit fb8021d changes nothing that synthesis,
floorplan, pins, grid, scan replacement and placement read, so r14's build folder took those stages' databases and
stamps from r13 and ran from the clock-tree build on. Both ran at the Makefile's eight threads.

Stage times
-----------

From the flow's ``logs/stages.txt``; r13's placement ran beside CI and sign-off, which slowed it.

=========================  ==============  ==============
step                       r13             r14
=========================  ==============  ==============
synthesis                  269 s           (r13's)
floorplan, pins, grid      37 s            (r13's)
global placement           521 s           (r13's)
detailed placement         100 s           (r13's)
clock-tree build           337 s           413 s
scan chains                7 s             9 s
clock-tree stage           844 s           1,002 s
global-route stage         2,057 s         2,423 s
=========================  ==============  ==============

Scan-out buffers and clock placement
------------------------------------

``flow/chains.py`` buffered all 16 ``scan_out`` ports in both runs (``output port buffers added``), which the
clock-tree stage legalized. The tree stage kept at most 10 ladder steps on a row in r13 (67 in r12). In r14
``clock_spread`` moved 370 clock buffers off crowded stretches of rail: stretches of 17.28 um with three or more
``BUFx12f`` fell from 270 to 88, and the most on one stretch from 11 to 6. The tree's balance at the end of the
stage: mean 471.5 ps and deviation 6.3 ps in r13, 471.6 ps and 6.4 ps in r14.

Global route
------------

=================================  ===================  ===================
figure                             r13 (3ddff79)        r14 (fb8021d)
=================================  ===================  ===================
overflow                           none                 none
wire length                        1,033,995 um         1,034,274 um
hold buffers of the stage          1,019                1,139
design area                        27,916 um2 (64%)     27,927 um2 (64%)
report: worst setup / hold         +12.19 / +11.01 ps   +2.07 / +11.70 ps
=================================  ===================  ===================

The slack is the stage report's (``reports/10_grt.txt``), whose parasitics are estimated from placement, setup at
SS and hold at FF (r12: +4.20 and +12.64 ps, 27,896 um2, 1,033,382 um). Neither run went on to detailed routing in the session; r14's database is the one
to route next. Its congestion map is ``r14-congestion.png`` (``flow/congestion.py``, worst layer per gcell).
