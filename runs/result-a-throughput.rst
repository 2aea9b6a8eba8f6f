Result (a): throughput with the rasterizer dropping ready
=========================================================

The sustained workload is the bench's ``workload`` run. It offers the 2,200
primitives of ``tests/cases/workload`` (one draw, four scalars a vertex, 2,181
of them issued) on every cycle, sends each beat as soon as it can be taken,
and drives ``rast_ready`` low on each cycle with a probability of one quarter,
drawn by the bench's own generator from ``+seed``. The rate counts the
primitives accepted after the first 32 and divides them by the cycles from the
32nd acceptance to the last one. With four lanes the specification gives one
primitive every four cycles, 250 per 1,000 cycles, and the result must reach
245 (within 2%).

``make throughput`` (``mk/results.mk``) builds the bench with Verilator and
runs it on the RTL. ``make throughput NETLIST=PATH`` runs it on a netlist
instead, with the cell functions of the kit's Liberty files
(``scripts/cell_models.py``) and the project's models of the clock gate and
the two SRAMs, without delays, and with every flop starting from a random
value. The bench's lines from both runs::

    throughput: seed 1, 2167 primitives in 8674 cycles from primitive 32 on, rast_ready low in 2122 of them (24.5%)
    FIGURE prims_per_kcycle 249.8
    FIGURE cycles 9349

Results
-------

==============================================  ====  ===========================  ===================  =================
source                                          seed  cycles measured (whole run)  ``rast_ready`` low   primitives per
                                                                                                        1,000 cycles
==============================================  ====  ===========================  ===================  =================
RTL                                             1     8,674 (9,349)                2,122 (24.5%)        249.8
final netlist of run r16 (``final.v``)          1     8,674 (9,349)                2,122 (24.5%)        249.8
final netlist of run r14 (``final.v``)          1     8,674 (9,349)                2,122 (24.5%)        249.8
final netlist of run r06 (``final.v``)          1     8,674 (9,349)                2,122 (24.5%)        249.8
==============================================  ====  ===========================  ===================  =================

Run r16's row, the release's, comes from ``make throughput
NETLIST=build/flow/final.v`` in run r16's clean clone of commit a8c5694,
beside its sign-off: ``final.v`` with md5 1886360e3cbf, 395 s at two threads.
``make throughput`` on the RTL in the same clone read 249.8 with the same
window and counts, in 36 s (``runs/r16-signoff.rst``).

The RTL row and run r14's row come from ``make throughput`` in checkouts of
commits 9712980 and 1dfcd35, whose RTL, bench and cell models are those of
commit 55b3565, the last change to any of them. The RTL row took 1 min 13 s; the netlist row (run r14's
``final.v``, md5 fb68700e6c5d, written after its ECO stage; see
``runs/r14-route-signoff.rst``) took 10 min 26 s at two threads, almost all of
it to build, and 4 s to simulate. The netlist has the ECO's two cells of
other threshold voltages (one RVT, one SLVT), whose functions the kit's
Liberty files give as for the others.

r06's row came from ``make throughput`` at commit f577ae1 with the bench of
commit bc5ac20, before the RTL change of commit 17f48a0, which stores only the
informative bits of the adders and the setup's low terms; its RTL row then
read the same 249.8. The same RTL run at commit f577ae1 with seeds 2, 3 and 4
gave 249.9 each, with ``rast_ready`` low in 24.7%, 25.1% and 25.2% of the
measured cycles; they were not run again.

The 2,167 primitives would take 8,668 cycles at one every four. The six cycles
more are the six read-over-write conflict stalls that the bench's ring reads
caused, and the dropped readies stalled nothing: the block's counters at the
end of the run, on all three sources, agree with the bench's count::

    counters at the end: accepted 2200 culled 0/19/0 issued 2181 retired 2200 stalls 0/6/0 deferred 1638 conflict 67 errors 0

The stalls are ring-full, conflict and queue-full in that order. The output
buffer keeps pace with three readies in four cycles because a primitive needs
two beats in its four cycles.

Not covered
-----------

- Run r14's netlist is that of its final database, whose sign-off is in its
  record; the design is not signed off (see the README).
- The netlist run has no delays, so it shows the cycle behaviour of the
  netlist and says nothing about timing, which sign-off judges separately.
- The workload has one draw at four scalars a vertex, so every primitive has
  one row. Larger attribute counts lower the rate, as the specification
  states, and are not part of this result.
