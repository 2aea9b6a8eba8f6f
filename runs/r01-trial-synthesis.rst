Trial synthesis at four and two lanes
=====================================

We synthesized the complete RTL at ``LANES`` = 4 and ``LANES`` = 2 with the
flow's Yosys script (ASAP7 LVT at SS, clock gates from the RTL, flops mapped to
``DFFHQNx1``), RTL at commit dbab616 and the flow scripts as they stood before
their first commit (the flow's folder ``build/flow-full`` for four lanes and
``build/flow-lanes2`` for two). Counts are the flattened netlist's, and the
per-unit figures come from the same run with the hierarchy kept.

=====================  ===========  ===========
unit                   four lanes   two lanes
=====================  ===========  ===========
ring (``u_ring``)      29,929       29,929
depth plane            20,330       20,205
position setup         14,861       15,201
attribute lanes        13,968       7,386
commit queue           5,350        5,350
registers              3,397        3,397
input stage            1,788        1,795
broadcast              1,327        1,072
pass-through           1,088        1,088
register port          181          181
stall copies           45           45
=====================  ===========  ===========

The flattened netlist holds 91,861 cells at four lanes (12,149 um2 of standard
cells) and 85,461 at two. About 12,300 of the cells are inverters, because the
kit's flip-flops have only an inverted output.

Both counts lie far above the plan's 50,000, and two lanes lie nearer. Two
lanes would halve the rate at 16 scalars per vertex to 125 primitives per 1,000
cycles, below the specification's 245, so ``LANES`` stays at 4 (review finding
R22). The ring's 256 tags with their counts and two 256-way count selects, and
the three FMA units, are the largest items. The locked ceiling of 100,000 cells
holds.
