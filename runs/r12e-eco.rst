Run r12e: the ECO stage on run r12's route, and what replaced its route
=======================================================================

Run r12e is the ECO stage (``make -o build/flow/11_drt.odb build/flow/final.gds ...``) on run r12's routed
database, in r12's clone moved to commit 96435ef (output port buffers in the ECO, after the repair). It ran alone
at the Makefile's eight threads. A first attempt at commit db965d6 stopped in ``repair_design`` with EST-0104
(inconsistent parasitics state), because the port buffers went in by odb between the parasitics and the repair;
commit 96435ef puts them in after the repair.

Repair
------

The stage's own reports (``12_eco_before.txt``, ``12_eco_repaired.txt``), extracted wires with estimates on the
changed nets, worst slack in ps:

=========  ==============  ===============  ===========================
scene      before setup    before hold      after repair, setup / hold
=========  ==============  ===============  ===========================
ss         +34.7           +1.6             +21.6 / +13.1
ff         +230.4          -1.0 (1 miss)    +230.4 / +6.0
shift_ss   +314.8          +1.6             +314.8 / +13.1
shift_ff   +630.2          -1.0 (1 miss)    +630.2 / +6.0
=========  ==============  ===============  ===========================

``repair_design`` buffered one slew net, hold repair put in 24 buffers (31 endpoints under the 6 ps margin), and
15 ``scan_out`` ports got a buffer each (``flow/port_buffers.tcl``): 44 new cells legalized with 116,517 cells
locked, 88 nets changed, 89 nets to route. The repair part of the session took about 19 minutes.

Incremental route
-----------------

The router's first round (rip-up mode 3, only nets without wires) covered the whole design: pin access 7 min,
then the round 1 h 32 min at eight threads with a peak of 39.9 GB, ending with 2,316 violations, 1,778 of them
metal spacing on M2 and 414 on M1 (``Number of violations = 2316``; 17 shorts on M2, 30 on M3). The second round
(rip-up at violations) went over the whole design again at the same pace: 20% after 18.6 min. The stage was
stopped there, at 21:40, since its route alone would have taken three hours or more and no sign-off could follow
inside the session. Where the 2,316 markers lie was not read: the stage writes its marker report only at the end.

The route of the ECO stage therefore costs about as much as the first detailed route (r12's first round: 53 min at
twelve threads), whatever the number of changed nets, and it can add violations of its own. It does not fit in
``make signoff``'s six and a half hours beside the other stages.

Swaps instead of buffers
------------------------

Commit 3ddff79 puts a step ahead of the buffer repair: a hold miss takes LVT cells on its path's data part,
launching register included, to their RVT twins, and a slew miss takes its net's LVT driver to SLVT. Twins share
footprint and pins, so nothing is routed again. A probe session of that step on r12's route (the stage's script up
to the swaps, at eight threads) gave:

- ``u_depth.u_fma_1.stage2_special_value[14]`` to ``SDFHx1_ASAP7_75t_R``: the hold miss at FF in both modes
  (-0.97 ps into ``u_queue.beat_data[361]/SI``, a scan shift path with no cell between the two registers) is
  cleared; worst hold after the swaps +1.27 ps.
- ``u_queue.beat_data[210]`` to ``SDFHx1_ASAP7_75t_SL``: the three slew pins at SS are cleared.
- Setup stays +34.7 ps at SS; slew and capacitance misses 0. Left: the 15 unbuffered ``scan_out`` ports, which
  ``flow/chains.py`` now buffers in the flow (commit a466cc2), so a new run does not carry them to the ECO.

Where the swaps clear every miss, the stage writes the routed database on with its fill and no incremental route
(commit 3baac24 for the case with no miss at all). That path has not run on a whole design yet. RVT cells beside
LVT and SLVT cells and fill are new to the layout; sign-off's DRC has not read such a layout yet.

Timing margins on the clean route
---------------------------------

``scripts/endpoint_slack.tcl`` and ``scripts/margins.py`` compared r12's global route with its extracted route
(``r12-margins.txt``; specification, section Timing margins). Near-zero endpoints lost at most 15.5 ps of setup
and 16.2 ps of hold; 5 of 10,075 lost more than 15 ps of hold, none more than 20. The margins stay at 30 and 15 ps.
