Stonecrop-PSU specification
===========================

Stonecrop-PSU sets up triangles for one graphics processing cluster. It takes
clipped, viewport-transformed primitives from the distributor, computes exact
integer edge equations, a bounding box and an FP32 depth plane for each, writes
each primitive's attributes into an attribute ring as vertex-zero values and
deltas, and sends descriptors to the rasterizer in primitive order. Shaders
read the ring directly. The block also carries the texture unit's 272-bit
return bus from the east edge to the west edge.

The block is one flat ASAP7 hard macro, ``psu``, closed at 1.0 GHz at SS
(0.63 V, 100 C). It holds six ``fakeram_256x128`` ring macros, two
``fakeram7_64x256`` queue macros and about 50,000 standard cells. Ports,
registers and the outcome of colliding requests are in the interface
document. This
document fixes the function bit by bit, the pipeline, the clocks and resets,
and the floorplan.

Data flow
---------

A primitive enters on the primitive port and an attribute beat on the
attribute port. The two streams meet only at allocation.

#. The input stage accepts a primitive, gives it the next ring tag and its ring
   rows, and pushes tag, base row and row count into the allocation FIFO.
#. Position setup snaps the vertices to fixed point, forms the edges, the
   determinant and the box, and decides the cull.
#. The depth plane computes the reciprocal of the determinant and the z plane.
#. The descriptor is written into the commit queue.
#. In parallel, each attribute beat of the primitive is accepted against the
   allocation FIFO's head entry, broadcast to the lanes, turned into vertex-zero
   values and deltas, and written into one ring row.
#. The queue issues the head descriptor to the rasterizer once all its rows are
   in the ring macros. A culled head is dropped at that point instead.
#. Warps launch against the primitive's tag and release it, out of order. The
   ring retires tags in order once their reference count reaches zero, and frees
   their rows.

Throughput is one primitive every max(4, 16/``LANES``) cycles. ``LANES`` is a
parameter of ``psu`` that takes 4 or 2, and is 4. With four lanes that is 250 M
primitives per second, and the eight units of the chip reach the 2 billion
primitives per second of the statement of work at every attribute count.

The trial synthesis gave 91,861 cells at four lanes and 85,461 at two. The
plan's rule would take the count nearer 50,000, that is two lanes, but two
lanes halve the rate at 16 scalars to one primitive in eight cycles, 125 per
1,000 cycles, against the specification's 245. We keep four lanes, since the
rule assumed that both counts would meet the throughput.

Number formats
--------------

FP32 is IEEE binary32 with round to nearest, ties to even, and subnormals
flushed to zero.

- A subnormal operand is taken as a zero of the same sign.
- The exact result is rounded to a 24-bit significand with an unbounded
  exponent. A rounded magnitude of 2^128 or more gives an infinity, and one
  below 2^-126 gives a zero, both with the sign of the result (flush after
  rounding).
- A NaN operand, inf * 0 and inf - inf give the quiet NaN 0x7FC00000.
- An exact zero sum is +0, unless both addends are zeros with a negative sign.

Every floating-point operation of the block is a fused multiply-add,
FMA(a, b, c) = a * b + c rounded once. A product is FMA(a, b, -0) and a
difference a - b is FMA(1.0, a, -b), so both match the correctly rounded IEEE
operation with the rules above.

Fixed point coordinates are signed 16.8 values, held as 24-bit two's
complement integers in units of 1/256 pixel.

Position setup
--------------

Snapping
~~~~~~~~

Vertex v has ``x_v``, ``y_v``, ``z_v`` and ``w_v`` (1/w) in ``prim_data``. Each
of x and y is snapped to X = RNE(x * 256), an integer. A coordinate is invalid
if it is a NaN or an infinity, or if X lies outside [-2^23, 2^23 - 1]. A
subnormal coordinate snaps to 0. The 1/w fields are accepted and not used by
this revision of the block, because its descriptor carries no 1/w plane.

Edges and determinant
~~~~~~~~~~~~~~~~~~~~~

Edge i lies opposite vertex i and runs from vertex j = (i + 1) mod 3 to vertex
k = (i + 2) mod 3. With snapped coordinates:

==========  ==================================  ======
term        definition                          width
==========  ==================================  ======
A_i         Y_j - Y_k                           25
B_i         X_k - X_j                           25
C_i         X_j * Y_k - X_k * Y_j               49
det         C_0 + C_1 + C_2                     50
==========  ==================================  ======

All are exact two's complement integers. E_i(X, Y) = A_i X + B_i Y + C_i is
zero on the edge. Inside the triangle every E_i has the sign of det, so for a
clockwise primitive (det < 0, flagged in the descriptor) the inside is where
all three are negative. The determinant equals A_1 B_2 - A_2 B_1, twice the signed
area in units of 1/65536 square pixel, and is positive for vertices that run
counter-clockwise with y pointing up. The six products run on two signed
24 x 24 multipliers, time-shared over the four-cycle interval.

Bounding box
~~~~~~~~~~~~

``xmin = floor(min(X_v) / 256)`` and ``xmax = floor(max(X_v) / 256)``, each a
16-bit signed pixel index, and the same for y. The box covers every pixel whose
area the triangle can touch, both ends inclusive.

Cull
~~~~

A primitive is culled for the first of these causes that applies, and each
cause has its own counter.

#. Invalid: any of the six x and y coordinates is invalid.
#. Zero area: det = 0.
#. Face: the cull mode (``CONFIG.cull_mode``, sampled when the primitive is
   accepted) is 1 and det < 0, or 2 and det > 0, or 3.

Cull mode 0 culls no face. A culled primitive still takes its ring tag and
rows, and its attributes are still written, because the distributor sends them
regardless. Its descriptor goes through the queue with the cull flag set and is
dropped at the head.

Depth plane
-----------

The plane is z(x, y) = z_ref + dzdx (x - xmin) + dzdy (y - ymin) in pixels,
with its reference point at the box corner (xmin, ymin). It is computed by
these operations, in this order of operands, each rounded once as above. FA,
FB, FD, FX and FY are conversions of integers to FP32 with round to nearest
even, and 2^k scalings are exact changes of the exponent.

===  ============================================  ==============================
op   definition                                    note
===  ============================================  ==============================
1    dz1 = FMA(1.0, z_1, -z_0)                     z_1 - z_0
2    dz2 = FMA(1.0, z_2, -z_0)                     z_2 - z_0
3    FD = float(det)                               50-bit integer
4    s = seed(FD)                                  table below
5    e = FMA(-FD, s, 1.0)                          Newton step
6    r = FMA(s, e, s)                              reciprocal of FD
7    px1 = FMA(dz1, float(A_1), -0)
8    px = FMA(dz2, float(A_2), px1)
9    py1 = FMA(dz1, float(B_1), -0)
10   py = FMA(dz2, float(B_2), py1)
11   dzdx = FMA(px, r * 2^8, -0)                   per pixel
12   dzdy = FMA(py, r * 2^8, -0)                   per pixel
13   t = FMA(dzdx, FX, z_0)                        FX = float(256 xmin - X_0) * 2^-8
14   z_ref = FMA(dzdy, FY, t)                      FY = float(256 ymin - Y_0) * 2^-8
===  ============================================  ==============================

The factor 2^8 turns edge terms in 1/256 pixel over a determinant in 1/65536
square pixel into a gradient per pixel. r is a normal number for every
non-culled primitive, so the scaling is exact. The A and B conversions are
exact, since each term is below 2^24 in magnitude.

The reciprocal seed is a linear interpolation in a 64-entry table. For a
finite, normal FD = (-1)^s 1.f 2^E it takes idx = f[22:17] and u = f[16:7],
and with

    K[i] = floor(2^22 / (64 + i) + 1/2)   for i = 0 to 64
    D[i] = K[i] - K[i + 1]
    q = K[idx] - floor(D[idx] u / 2^10)

the seed is (-1)^s q 2^(-16-E). K runs from 65536 down to 32768 and D from
1008 down to 258, so q has at most 17 bits and the seed is exact in FP32. The
seed lies within 2^-13.4 of 1/FD in relative terms, and the Newton step takes
r to within about one unit in the last place. A seed from a plain 7-bit table
would leave r, and with it both gradients, with only about 15 correct bits,
which is too coarse for a 24-bit depth buffer. For a zero, infinite or NaN FD
the seed is +0. Only culled primitives meet that case, and their planes are
never seen.

A conversion of the integer 0 gives +0. The magnitude of det is below 2^48, so FD, the seed
and r are always normal for a primitive that is not culled.

Twelve of the operations are multiply-adds. They run on three pipelined FMA
units with a latency of four cycles, time-shared in a modulo schedule over the
four-cycle interval, so that all twelve FMA slots of each interval are in use.
The conversions and the seed are separate logic.

Attribute lanes
---------------

An attribute beat holds four scalars of each vertex: scalar i of vertex v is
``attr_data[128v + 32i + 31 : 128v + 32i]``. Lane i takes scalar i of the three
vertices. It passes a0 through unchanged (bit for bit, not flushed) and computes
d1 = a1 - a0 and d2 = a2 - a0 with two subtractors. With two lanes a beat takes
two cycles, lanes 0 and 1 taking scalars 0 and 1 first, and a row register
collects both halves before the write.

A primitive with a configured count of n scalars per vertex (4 to 16) sends
ceil(n/4) beats and takes as many rows. Beat b goes to row (base + b) mod 512.
The unused scalars of a last, partial beat are written like the others.

Ring
----

Rows and banks
~~~~~~~~~~~~~~

The ring holds 512 rows of 384 bits. Row r lives in half r mod 2 at macro
address r div 2. Each half has three banks: v0, d1 and d2, one
``fakeram_256x128`` each. A row's 384 bits read as
``{d2[127:0], d1[127:0], v0[127:0]}``, where scalar i occupies bits
[32i + 31 : 32i] of each bank.

Allocation and ring-full
~~~~~~~~~~~~~~~~~~~~~~~~

A primitive is given the next tag of 256 and the next ceil(n/4) rows, in
primitive order, when it is accepted. The ring-full term is a register. It sets
when fewer free rows remain than the assert level, or no tag is free, and it
clears when at least the release level of rows and at least one tag are free.
The levels come from the ``RING_ASSERT`` and ``RING_RELEASE`` registers,
clamped by hardware:

- assert level = min(max(``RING_ASSERT``, 4), 447)
- release level = min(max(``RING_RELEASE``, assert level + 1), 448)

The levels satisfy 4 <= assert < release <= 448 for any values, written in
either order. The lower clamp makes every acceptance find four free rows, the
most that any count can take. The upper clamp makes ring-full clear once the
issued primitives retire: primitives frozen in the pipeline and in the
allocation FIFO hold fewer than 64 rows. The release level stays at least one
row above the assert level, so the term always has hysteresis. Primitives are
accepted at most once every four cycles and the term is registered one cycle
after each allocation, so no acceptance sees a stale term.

Reference counts and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tag has a state (free, allocated, issued, dropped) and an 8-bit reference
count in flip-flops.

- Allocation moves a free tag to allocated.
- Issue moves the tag to issued and sets the count to 1, the rasterizer's
  reference, at the edge after the descriptor enters the output buffer. That
  is the first edge at which its first beat can leave.
- A culled head dropped by the queue moves its tag to dropped, count 0, at the
  same point, the second edge after the queue reads it from its macros.
- Each launch adds one and each release subtracts one. One launch and one
  release are taken per cycle, on any tags, the same tag allowed.
- A launch or release reads its tag's count through one 256-way select in the
  cycle after its transfer, taking in whatever that edge writes to the tag,
  and applies at the edge after that, two edges after its transfer. The new
  value goes to all tags on a shared bus and is clocked in at that tag alone.
  Each tag holds its count minus one, so issue sets a count of one without a
  write.
- A launch on a tag that is not issued or whose count is 0, and a release on a
  tag that is not issued or whose count is 0, are dropped and counted as
  protocol errors, at the edge after the one at which they would have applied.
- The head tag (the oldest allocated) retires when it is dropped, or issued
  with a count of 0. The test is registered, with a look-ahead to the next
  tag, so the head retires at the second edge after the edge at which it was
  dropped or its count reached 0, or at the edge after the previous tag's
  retirement if that is later. Its rows become free. One tag retires per edge
  at most.

``launch_ready`` is the registered OR of a test of every count. It falls at
the edge after any count reaches 252 and rises at the edge after every count is
below 252. Up to three launches can be in flight when it falls, so a count
peaks at 255 and never overflows, and launches offered at every edge on one tag
are taken exactly 254 times.

Write port and the deferred register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half does one access per cycle, a read or a write, and reads have
priority. The lanes' last stage is the ring write register W. A one-row
deferred register D sits beside it. At each clock edge:

#. D drains into its half if it holds a row and that half is not being read.
#. W, if it holds a row and the lanes are not stalled, writes into its half if
   that half is neither read nor the target of D's drain.
#. Otherwise W's row moves into D. D can take it when empty or when it drains
   at this same edge.
#. If W's row can be neither written nor taken by D, the conflict term has
   already stalled the lanes for this edge, so W holds.

The conflict term is computed a cycle ahead from the first read request
register and registered, so it reaches every stall copy from a register. It is
exact: it stalls only an edge at which rule 4 would apply. The term is set in
every cycle in which W and D both hold rows of the half that is read, also
while another term stalls the lanes, and ``STALL_CONFLICT`` counts every such
cycle. D drains during a stall, because the stall freezes only the lane side.

A conflict cycle is a cycle in which D holds a row and its half is read. Such
a cycle is counted in ``CONFLICT_CYCLES``. A row that moves into D is counted
in ``DEFERRED_WRITES``.

Attribute latency
~~~~~~~~~~~~~~~~~

Let E0 be the clock edge at which a beat is accepted. The beat is in the input
register after E0, in the broadcast copy registers after E1, in the three
subtract stages after E2, E3 and E4 (the last being W), and is written into the
macros at E5. With two lanes the second pair of scalars arrives one edge later
and the row is written at E6. A deferral adds one edge. A row is in the macros
no later than E7 plus the number of conflict cycles and stalled cycles between
E0 and its write. With four lanes the row is in fact in the macros by E6 on
the same terms, one edge inside the bound. A read whose macro access is at or
after that edge returns the row.

Read port
~~~~~~~~~

``ring_rd_ready`` is high outside reset. A request accepted at edge R0 is held
in the first read register after R0 and in the second after R1, the macros of
its half read at R2, the half-select result is registered beside the pair at
R3, and ``ring_rd_rdata`` leaves from its output register with
``ring_rd_rvalid`` for one cycle after R4. The latency is four cycles. A read
returns the row as the macros hold it at R2. A row still in W or D is not
forwarded, and a row that is not live returns whatever the row holds.

Model checking of the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

We checked the ring's slot protocol and its write pipeline in two Murphi
models before the ring RTL was written, and again after the count path
changed. ``make model`` translates both with rumur, compiles them with
``cc -O2 -mcx16``, runs the write model at four and at two lanes, and fails on
an error, a deadlock, a failed build or a run past five minutes. Each rule of
either model is one clock edge, so the registers and their timing are those of
the RTL.

The slot model has three tags and five rows. A primitive takes one or two rows,
standing for one to four, and a count reaches at most 5, standing for 255.
These are the smallest sizes at which rows run out before tags for large
primitives and tags run out before rows for small ones. Allocation uses the
free-row test for the largest row count, and at most one primitive waits with
rows unwritten, standing for the primitives that a stall freezes. Issue, drop
and retirement are in order. A warp reads its primitive's last row at the edge
of its release, the latest it can read. The launch side sends exactly one more
release than launches for each issued primitive, and a separate rule sends a
stray launch or release to a tag that is free, dropped, or issued and finished.
The model checks in every state that no tag or row is allocated twice, that no
row is freed while a write to it is due or a read of it is in flight, that
every read of a live warp returns its own primitive's data, that issue and
retirement stay in order, that no count overflows, that every stray message is
dropped and counted, and that no state deadlocks with the watermarks at their
clamps.

The write model has the lane stages, W, D and the two read registers of one
pair, with a read of either half or none at every edge. It checks that every
row is written once and with its own data, that the registered conflict term
equals the condition of rule 4 at every edge, that no row in W is blocked
without a stall, that every row meets the latency bound, and that from every
state the pipeline can drain and the stall clear.

======================================  =========  ========
run                                     states     seconds
======================================  =========  ========
slot model                              1,138,266  71
write model, four lanes                 27,648     4
write model, two lanes                  18,144     3
======================================  =========  ========

Each property was seen to fail on a variant of a model.

=========================================================  ===========================================
variant                                                    result
=========================================================  ===========================================
launch_ready low from a count of 253                       count overflow
assert level below the largest row count                   free-row test passed without the rows
release level above the upper clamp                        deadlock
count read before the writes of its edge                   count differs from the launch side's
launch taken on an issued tag whose count is 0             stray launch taken
retire test without the next tag's look-ahead              retire of a tag that is not retirable
conflict term from read register 2                         conflict term not exact
D cannot take a row while it drains                        row in W blocked without a stall
the stall also freezes D's drain                           the pipeline never drains
latency bound of 6 at two lanes, or 5 at four              latency bound exceeded
=========================================================  ===========================================

The models leave out the commit queue and setup (issue and drop are free
choices once a primitive's rows are written), reads other than at a warp's
release edge, the read data path after the macro access, the conflict and
queue-full terms in the slot model, acceptances closer than four edges apart
in the design, more than five live warps, and states that differ only by a
rotation of tag and row numbers.

Commit queue
------------

Storage and layout
~~~~~~~~~~~~~~~~~~

Descriptor n is held at address n mod 64, beat 0 in ``cq0`` and beat 1 in
``cq1``, both ``fakeram7_64x256``. The macros have one port. A write register
holds a descriptor from the depth plane for at most one cycle while the macros
serve a read, so neither side stalls the other. The 512-bit descriptor is laid
out as follows, beat 0 being bits [255:0].

==============  =========  =====================================================
bits            width      field
==============  =========  =====================================================
24:0            25         A_0
49:25           25         B_0
98:50           49         C_0
123:99          25         A_1
148:124         25         B_1
197:149         49         C_1
222:198         25         A_2
247:223         25         B_2
296:248         49         C_2 (crosses into beat 1)
312:297         16         xmin
328:313         16         xmax
344:329         16         ymin
360:345         16         ymax
392:361         32         z_ref
424:393         32         dzdx
456:425         32         dzdy
464:457         8          tag
473:465         9          base row
475:474         2          row count minus one
491:476         16         ``prim_data[399:384]`` (ID and flags), unchanged
492             1          cull flag, zero in every descriptor that leaves
493             1          clockwise: det < 0
511:494         18         zero
==============  =========  =====================================================

Issue
~~~~~

The head is taken when all rows of its primitive are in the ring macros (not in
W or D) and the output buffer's registered count of free beats shows room for
both beats. Taking it reads both macros at one address into a four-beat output
buffer. A non-culled head is issued, and its two beats leave in order with
``rast_last`` on the second. A culled head is dropped. Queue reads never wait
for the stall.

Let R be the edge at which the head is read. Its beats enter the output buffer
at R+1, where the queue also registers the issue or drop, and the ring sets the
tag's count or marks it dropped at R+2. The register keeps the macros' read
data out of the ring's 256 tag slots, which after placement was the block's
worst register-to-register path. A tag is thus issued at the first edge at
which its first beat can leave, before the warp launch side can learn the tag
from the second beat. ``PRIM_ISSUED`` counts at R+2.

Back-pressure
~~~~~~~~~~~~~

The queue-full term is a register that is high while the queue holds 62 or
more descriptors, the write register included. The depth plane delivers at most
one descriptor in four cycles, so the two spare entries cover the term's delay.

Global stall
------------

stall = ring_full | conflict | queue_full, each term a register. A stall
freezes, at the same edge, the input stages and both distributor readies, the
position setup and depth plane pipelines, the attribute lanes including W, and
the queue's write port. It never stops descriptor issue, the ring read path,
D's drain, launch and release, retirement, the register port or the
pass-through.

The term registers are duplicated per region: input stage, setup, depth,
lanes, each ring pair and the queue. Each copy drives only its region's clock
gate and SRAM enables, so no stall net spans the block.

Deadlock freedom rests on three facts. Positions lead attributes by at most the
four entries of the allocation FIFO. Descriptors issue in primitive order,
which is also the order of retirement, so every issued primitive is older than
every unissued one. The primitives that a stall can hold unissued own fewer than
64 rows, and the release level is at most 448 free rows.

Register port and clock crossing
--------------------------------

Every register lives in the ``clk_core`` domain beside the logic that uses it.
The ``clk_reg`` side holds only the port's request and acknowledge logic.

An access is a four-phase handshake on ``clk_reg``: the host raises
``reg_req`` with address, direction and data, the block raises ``reg_ack``
with read data, the host drops ``reg_req``, and the block drops ``reg_ack``.
The request is registered at the port and crosses to ``clk_core`` through a
two-flop synchronizer. The address, direction and write data stay in their
port registers while the request is up, so the core samples them as held data.
The core performs the access once, holds the read data in a register and
returns an acknowledge through a two-flop synchronizer to ``clk_reg``. The read
data is sampled there as held data. A write takes effect at the core edge at
which the synchronized request is first seen, before its acknowledge is
raised.

Resets
------

Each reset passes through a reset synchronizer in its own domain, with
asynchronous assertion and release on the second rising edge at which the
reset pin is seen high. Core flip-flops use a synchronous reset from the
synchronizer's output, because ASAP7 scan flip-flops have no asynchronous
reset. Datapath registers have no reset. The pass-through has no reset.

- ``rst_core_n`` alone clears all core state that has a reset: the pipelines'
  valid bits, the ring's tags, counts and pointers, the queue, the stall terms,
  the configuration and the counters. Every core ready and valid output is
  gated by the synchronizer's asynchronously asserted output, so it falls as
  the reset is asserted and no transfer is taken at the edge that the reset
  reaches first.
- ``rst_reg_n`` alone resets the register port's handshake. Core traffic and the
  configuration are untouched.

Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_reg`` at 250 MHz, asynchronous to it.
Every crossing sits in the register-port unit behind synchronizer wrappers,
bounded in the constraints by a maximum delay with the hold check cut. Clock
gates, behind an ICG wrapper, sit on every register group that has an enable.
Their enable is the group's advance condition, and their test enable is
``scan_en``.

In the scan shift mode, ``shift``, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 100 MHz. Every flip-flop except those of the reset synchronizers
is a scan flip-flop, in 16 chains, each within one clock domain.

Clock tree
~~~~~~~~~~

The ``clk_core`` tree is built in two parts. We let the tree builder make the local trees, which are the
subtree below every clock gate and the leaf clusters of the ungated registers. We reshape those so that no clock
wire is long and none crosses a macro sideways, and we replace everything above them with a trunk of our own,
taken from the floorplan. Then we hang every local tree on the trunk at the point that brings its registers to
the register mean. The ``clk_reg`` tree (68 registers at the west edge) stays as the builder makes it.

Structure
^^^^^^^^^

- Root. One buffer sits at the ``clk_core`` pin in the middle of the north edge, and the pin's net carries that
  buffer only. Its net runs to the centre of the core, where the trunk starts.
- Trunk. The trunk is an H-tree from the core centre. Each box is halved across its longer side until both sides
  are at most 40 um. On the 295.9 x 148.0 um core this takes five levels and ends in 32 boxes of 37 x 37 um. A
  buffer sits at the centre of every box that holds a sink, and the last buffers are the region taps (31 on run
  r08's placement, since one box holds none). A segment longer than 50 um gets a repeater half-way, which applies
  to the root net and the first level. A trunk buffer whose centre falls beside a macro, below the macro's top,
  is lifted to 2 um above that top (see macro zones below). The core centre lies in the channel of the first
  ring pair, so the first level already runs above the ring macros.
- Top sinks. The local trees join the trunk at their top sinks: the clock pin of each clock gate that the root
  feeds, and the input of each leaf buffer of the ungated registers (713 top sinks on run r08's placement). Below its
  pin, each keeps the latency that its local tree has, from 24 ps (one leaf buffer) to 209 ps (a gate whose 256
  registers spread over 230 um).
- Ladders and groups. Each region tap drives a ladder, a chain of buffers that delays the clock in steps of about
  17 ps at SS. Each step sits 1 um east of the one before it and two rows above it (below the tap where the core
  ends), so that no two steps of a ladder share a rail. Laid along the tap's row as in run r12, the ladders put up
  to 67 steps on one row; the four rows around y = 89 um drew 1.04 mW for their ladder steps, where a row's mean is
  0.11 mW, and held the worst static drop of run r12s (38.4 mV on VDD). On r12's placement the stacked ladders
  keep at most 10 steps on a row, and the tree's balance is unchanged (mean 470.7 ps, deviation 6.2 ps, against
  471.5 and 6.3 ps). Last, no stretch of rail between two of the grid's taps (17.28 um) keeps more than two
  clock buffers where a row two, four or up to twelve rows away has room: on run r13's placement this moved 370
  buffers, left three or more on 88 stretches instead of 270 and at most six instead of 11, and kept the balance
  (mean 471.6 ps, deviation 6.4 ps). A top sink hangs on a group buffer, which serves at most 12 top sinks of one zone and sits at
  their centre. The group buffer is fed from one point of its region's chain, which is the tap, a ladder step,
  or a trunk buffer above the tap that lies within 40 um of the sink. The point is chosen so that the sink's
  registers arrive at the register mean. A sink with a deep local tree takes an early point, and a single leaf
  buffer takes a late one.
- Local trees. The builder clusters registers up to its buffer's load, and in run r06 some of its leaves reached
  across a macro or sat far from their registers. We work up from the registers. The loads of every local net
  are first parted by zone, and then a leaf net wider than 30 um (half-perimeter, a little more than one macro
  channel) or another local net wider than 60 um is split. Each further part gets a copy of its driver, fed from
  the same net, so that the registers keep their depth, and each driver then sits at the centre of its loads.
  The builder's dummy loads, which only even out its own leaves, are removed first, since they would stretch
  these nets. The buffer that a clock gate feeds is never copied, since the gate (``ICGx1``) is a weak driver.
  It sits beside the gate. When its loads lie in several zones, each zone gets a buffer above the zone's top, and
  when they lie in one zone but spread wider than 60 um they are halved as often as the widest part needs, with
  a buffer at the centre of each part. Finally, leaves below one gate that arrive a half step or more before its
  latest leaf get one buffer in front of them for each whole step.
- SRAMs. The SRAM clock pins are kept off the builder, which would put them on a macro tree of their own. Each
  pin gets its own buffer beside it, fed from the trunk point that puts the pin 55 ps ahead of the register mean
  at FF. The lead exists for the macros' 50 ps input hold, which binds at FF, where the launching register's
  clock-to-output adds to it. Points come in steps of about 10 ps at FF, so we aim at the middle of 50 to 60 ps.
  The lead is made of buffer delay, so it grows with the corner to about 64 to 70 ps at TT and 85 to 93 ps at
  SS. The input paths pay for it out of about 800 ps of slack, and the read paths gain it.
- Cells. Every trunk, ladder, group, zone and SRAM buffer is ``BUFx12f``, as are the builder's. An SRAM clock
  pin loads 25 fF, which a ``BUFx4f`` drove with 62 ps of slew at SS.

Macro zones
^^^^^^^^^^^

The macros stand on the south edge of the core: the six ``fakeram_256x128`` ring macros are 84.0 um tall and
the two ``fakeram7_64x256`` queue macros 46.8 um. The macros block M1 to M4, so over them M6 is the only
horizontal clock layer, and it also carries the 272 pass-through wires. Run ct5 showed what that costs. The
local tree of clock gate ``u_depth.u_fma_1`` (439 registers) crossed the first ring macro sideways, and at
global route those registers came out about 120 ps late, against a few ps in the placement estimate.

The tree script therefore divides the band of the macros into zones. Below the top of the macros of one
height, a zone is the free stretch between two macro edges (halo included). A channel between two ring macros
is one zone from the core's edge up to their top. Above the macros of one height the stretches of the lower
tier merge, so the strip above the queue macros is one zone up to the ring macros' top. Above every macro there
are no zones. The tree keeps to three rules:

- A local net never has loads in two zones. Loads are parted by zone before a net is split by span.
- A net that joins several zones, or that reaches a zone from a point outside the zone's edges, meets the zone
  at a buffer 2 um above the zone's top. The horizontal run then lies above the macros, and only vertical runs
  (M5 and M7, free over the macros) enter a channel. This holds for trunk buffers, for the zone buffers below a
  clock gate, and for group buffers whose point lies beyond their zone's edges.
- The clearance of 2 um keeps those buffers out of the routing cells that a macro's top edge blocks.

A vertical run into a channel can be up to 85 um long, so these rules trade some long wires for direct ones.

Layers and rule
^^^^^^^^^^^^^^^

- Clock nets route on M4 to M7, the flow's clock layers.
- The trunk nets carry the non-default rule ``clock_trunk``, which doubles the spacing on every layer and keeps
  the default width. They are the longest clock nets. A wider wire would break the width tables of M4 to M7,
  which allow 24 nm and then 120 nm on M4 and M5, and 32 nm and then 160 nm on M6 and M7. The builder gives the
  root net of each of its local trees a rule of its own.
- Run r06 failed on long clock wires. A 257 um routed net from one branch buffer to ten east-edge leaves added
  134 ps of wire delay and 403 ps of slew. The span limits and the zones keep local nets short and direct.

Skew target
^^^^^^^^^^^

- Port registers on every edge are held within 30 ps of the register mean at SS, TT and FF. The specification's
  limit is 50 ps, and the difference is kept for the change from placement estimates to routed wires.
- The balance works on top sinks. Each balancing round measures every top sink at SS on legal placement and
  moves the sink to the point whose arrival best makes up its error. A sink with port registers below it is
  measured by the middle of their arrivals, since only port registers have a limit against the mean, and any
  other sink by the mean of its registers. A move must gain more than 3 ps. The rounds stop when nothing moves,
  or after eight. The round kept is the one with the least deviation over the registers, and not the one with
  the smallest worst group, because a deep local tree can leave one group that no point reaches. The ladder step
  sets the resolution at about 9 ps either way.
- Clock slew is held to 60 ps at TT on every register and SRAM clock pin.

Results
^^^^^^^

Runs ct6 to ct8 took run r08's placed database (``6_dpl.odb``) through the tree, scan chain and clock-tree
repair stages at three threads. Each step added one change:

======  ============================================================================================
run     tree
======  ============================================================================================
ct6     local nets parted by zone, zone buffers on the zone's top, groups parted by zone, SRAM aim 55 ps
ct7     as ct6, with trunk buffers and far groups lifted above the macros, and sinks with port registers
        balanced on those
ct8     as ct7, with ladders of up to 16 steps and the balancing round kept by its deviation
======  ============================================================================================

The figures are read from ``9_cts.odb`` by ``flow/clock_report.tcl`` in one session a corner, with parasitics
estimated from placement and clock wires at the M5 resistance. Latency is taken midway between the early and
the late arrival, and offsets are against the mean over the 15,127 ``clk_core`` registers.

.. list-table:: ``clk_core`` after the clock-tree stage, run ct8 (ps)
   :header-rows: 1

   * - Corner
     - Latency min / mean / max
     - Port registers, north
     - South
     - East
     - West
     - SRAM lead
     - Worst slew, registers / SRAMs
   * - SS
     - 447.4 / 469.4 / 496.0
     - -22.0 to +24.3
     - -18.9 to +11.0
     - -13.7 to +7.5
     - -10.8 to +16.3
     - 84.7 to 92.8
     - 27.1 / 25.9
   * - TT
     - 335.5 / 353.0 / 378.3
     - -17.5 to +17.0
     - -12.3 to +25.3
     - -8.8 to +6.3
     - -7.7 to +10.7
     - 63.9 to 69.3
     - 20.3 / 18.4
   * - FF
     - 271.7 / 287.0 / 323.0
     - -15.2 to +13.0
     - -8.8 to +36.0
     - -6.5 to +5.4
     - -7.2 to +10.6
     - 52.4 to 56.2
     - 17.1 / 14.7

We also read each run's ``9_cts.odb`` at SS after a global route of the whole design (``make clock-report
CLOCK_ROUTE=1``), with the layer adjustments of the global-route stage, without pin access, and with
parasitics estimated from the routes. No run overflowed. The reading of run ct8 was made again with the make
target and gave the same figures.

.. list-table:: ``clk_core`` at SS on global-route parasitics (ps)
   :header-rows: 1

   * - Run
     - Latency min / mean / max
     - Port registers, north
     - South
     - East
     - West
     - SRAM lead
     - Worst slew, registers / SRAMs
   * - ct6
     - 458.1 / 492.5 / 545.6
     - -33.0 to +16.6
     - -33.1 to +20.2
     - -18.5 to -4.0
     - -15.8 to +10.2
     - 92.7 to 100.5
     - 30.4 / 27.5
   * - ct7
     - 451.0 / 491.2 / 537.1
     - -40.2 to +34.7
     - -25.1 to +19.2
     - -19.0 to +6.0
     - -26.1 to +11.0
     - 83.2 to 102.6
     - 30.6 / 27.8
   * - ct8
     - 461.6 / 494.3 / 547.5
     - -32.6 to +31.0
     - -20.8 to +23.8
     - -7.5 to +15.8
     - -22.0 to +9.3
     - 79.0 to 104.0
     - 30.4 / 27.8

.. list-table:: Clock nets and their change at global route, SS
   :header-rows: 1

   * - Run
     - Nets beside macros in zones apart
     - Nets over 60 um
     - Largest register shift (ps)
     - Registers shifted over 20 ps
     - Port registers over 30 / 40 / 50 ps
   * - ct6
     - 16 (11 trunk, 5 local)
     - 35
     - 54.7
     - 593
     - 9 / 0 / 0
   * - ct7
     - 1 (trunk)
     - 47
     - 30.5
     - 117
     - 16 / 3 / 0
   * - ct8
     - 1 (trunk)
     - 48
     - 38.6
     - 186
     - 8 / 0 / 0

A register's shift is its change against the change of the mean (+22 to +25 ps in every run). In run ct5 one
port register read +51.7 ps and 48 read over 40 ps at this reading. In run ct8 none is over 40 ps, and the
worst are two ``g_slot`` groups of the tag ring at -32.6 and +31.0 ps.

- Parting local nets by zone (ct6) took the largest shift from about 120 ps in run ct5 to 54.7 ps.
- Lifting the trunk above the macros (ct7) removed the trunk runs beside the macros and cut the largest shift
  to 30.5 ps (38.6 ps in ct8). It also left an even shift between the halves of the core: registers west of
  the first ring macro come out 7 to 10 ps early and those east of it 8 to 10 ps late. The first trunk levels,
  long runs whose routed layers differ from the estimate, are the likely cause, which we have not traced.
- The largest shifts left (+36 to +39 ps) are registers of ``u_ring.g_pair[0].u_pair.deferred_clk`` in the
  first and third ring channels, below that gate's zone buffers. They reach +48.7 ps from the mean, and none of
  them is a port register.
- In run ct7 the leaf buffers of two corner regions ran out of ladder steps at ten
  (``u_ring.u_tags.free_tags`` at -30.7 ps and the east pass-through stage at -28.0 ps at SS). Their group
  stayed the worst in every round, so the balance kept the first round that reached it. Run ct8 allows 16
  steps and keeps the round with the least deviation (6.2 ps).

The clock nets number 4,785 in run ct8 (4,248 local, 382 trunk and ladder, 155 group), with 8 SRAM nets
added in the next stage. One net still has pins in zones that do not overlap: a ladder step of region
``01010`` (102 um), whose loads lie in the first ring channel and above the queue macros. The 48 nets over
60 um are 10 trunk nets, 30 local nets (from a wide gate's buffer to its zone buffers, and from a zone buffer
down a channel) and 8 group nets that run down a channel.

Hold
^^^^

Hold repair at the clock-tree stage works on both corners with the global-route stage's margin of 15 ps (10 ps
up to run r10, and in the tables below). We compared it with the builder's tree on the same placement (run r08)
and took the failing hold endpoints just before repair apart by kind of path.

.. list-table:: Hold repair at the clock-tree stage, r08's placement
   :header-rows: 1

   * - Run
     - Tree
     - Endpoints to repair
     - Worst before repair (ps)
     - TNS before repair (ns)
     - Hold buffers (``BUFx2``)
     - Area
   * - r08
     - builder
     - 3,232
     - -117.9
     - -40.9
     - 7,685
     - +2.1%
   * - ct6
     - own
     - 3,419
     - -78.9
     - -37.9
     - 7,274
     - +2.0%
   * - ct7
     - own
     - 3,535
     - -85.9
     - -40.1
     - 7,878
     - +2.1%
   * - ct8
     - own
     - 3,553
     - -84.3
     - -39.0
     - 7,838
     - +2.1%

.. list-table:: Hold endpoints under 0 ps before repair, worst corner of each (count, TNS in ns, the part that is clock skew in brackets)
   :header-rows: 1

   * - Path
     - r08, builder's tree
     - ct8, own tree
   * - input port to register
     - 614, -14.5
     - 667, -35.6
   * - register to register, data
     - 653, -11.0 (-9.4)
     - 728, -5.2 (-2.8)
   * - register to register, scan input
     - 345, -4.6 (-3.4)
     - 362, -2.8 (-1.4)
   * - input port to scan input or enable
     - 22, -0.5
     - 33, -1.1

The ct8 figures come from the database written just before hold repair. For r08 we took the stage's
``9_cts.odb`` and removed its hold buffers again, so its cells stand where legalization left them after
repair. The skew part is the capture register's arrival at FF less the launch register's, where positive, up
to the endpoint's miss.

The own tree does not add hold work. Both trees need about 3,500 endpoints repaired, about 40 ns of TNS by the
repair's count, and 7,300 to 7,900 ``BUFx2`` for 2.0 to 2.1% of area. Note that run r08's log reports 3,773
hold buffers, while its ``9_cts.odb`` holds 7,685 instances named ``hold*``, whose 560 um2 match the +2.1% of
area in the same log. The own-tree runs' logs and databases agree, so the 4,628 buffers of run ct5 against
3,773 compared different placements and a count of a different kind.

The split differs. Between registers the own tree misses hold by a third as much skew as the builder's tree.
Into input ports it misses more, and that comes from the stage's session rather than the tree. The session
holds SS and FF, so the constraints take as reference for the port delays the register nearest the mean at
both corners. In run r08 that register (``u_ring.g_pair[0].u_pair.deferred_data_q[19]``) is 20.1 ps after
the mean at FF, which let repair ask about 20 ps less of every input path at FF than a reading of FF alone, as
the sign-off makes it. In run ct8 the reference register (``g_lane[1].u_lane.u_fadd_d1.addend[3]``) is within
6 ps of the mean at both corners. A short input path then misses hold at FF by the capture register's offset,
10% of the insertion delay for the early and late derates (29 ps), the 8 ps of uncertainty and the hold time,
less its own delay (-57.9 ps at ``u_input.setup_prim[3]``). About 4 ps of that comes from the own tree's
longer insertion delay (287.0 ps at FF against 243.8 ps). We have not changed the tree for hold.

Since commit e5ebeaa the ``pt_in`` inputs reach their stage-1 flops directly, without the detour that had
delayed them, and they need 1,514 hold buffers at this stage (run r10, 5.6 per input).

The margin here was raised to 15 ps because hold repair on the global router's estimates is slow. It runs on
one thread, and in run r10 it took about 50 minutes for the endpoints that this stage had left between 10 and
15 ps. Run r11 repeated r10 from its scan-stitched database with 15 ps here:

======================================  ==============  ==============
hold repair                             r10 (10 ps)     r11 (15 ps)
======================================  ==============  ==============
buffers at the clock tree               9,352           12,643
endpoints to repair at global route     3,393           716
buffers at global route                 3,560           775
hold instances in all                   12,912          13,418
clock tree and global route, wall       1 h 54 min at   1 h 39 min at
                                        four threads    three threads
======================================  ==============  ==============

Buffer counts are instances named ``hold*`` in the databases. Both runs end global route with no overflow and
about 1.03 m of wire, and setup repair leaves +22.6 and +22.8 ps on the router's estimates.

Open points
^^^^^^^^^^^

- Every figure here is a placement or global-route estimate. The tree has not been detail-routed, and the
  sign-off ``clocks`` check has not been run on it.
- The global-route reading leaves out pin access, and ``flow/clock_route.tcl`` repeats the layer adjustments of
  the global-route stage, so the two must be changed together.
- The two halves of the core move about 18 ps apart at global route, which leaves the port registers 17 ps
  from the limit.
- One ladder net still joins zones that do not overlap, and 48 clock nets are longer than 60 um, most of them
  vertical runs down a channel.
- The balance cycles: 21 sinks move back and forth between two points in the last rounds.
- At FF the ``g_pair[2]`` read-data registers on the south edge sit +36.0 ps after the mean, over the 30 ps
  aim. Their local tree probably holds more wire than the points that balance it at SS, which we have not
  checked.
- The gated registers of ``u_queue.g_entry`` spread over 230 um, which sets the deepest local tree (209 ps)
  and so the mean latency.

Constraints
-----------

Each mode has its own constraints file, arranged by clock and interface:
``constraints/func.sdc`` and ``constraints/shift.sdc``. Times are in ps and
loads in fF.

- ``clk_core`` has a period of 1000 ps and ``clk_reg`` one of 4000 ps in
  ``func``. Both run at 10,000 ps in ``shift``. Uncertainty is 30 ps for setup
  and 8 ps for hold.
- Derates are 5% early and late on cells and nets, and 10% on the two SRAM
  macros, whose only timing view is typical.
- Port delays count from the mean clock arrival at the registers, with the
  budgets of the interface table, a ``BUFx2_ASAP7_75t_L`` driver on every input
  and 4 fF on every output.
- The crossings are bounded by a maximum delay of one ``clk_core`` period with
  the clock latency ignored and the hold check cut: the request and
  acknowledge synchronizers' first stages, the held address and data into
  ``clk_core`` and the held read data into ``clk_reg``. The resets are bounded
  the same way from their ports. There are no clock groups, and the only false
  paths are these hold cuts and the setup cut from ``scan_en`` below.
- ``scan_en`` is 0 in ``func`` and 1 in ``shift``, held there by case analysis
  at sign-off (``test_mode`` drives no logic). The flow leaves ``scan_en`` free,
  so that the shift paths into the scan inputs are timed and get hold repair,
  and cuts only the setup check from it, because it changes only while the
  clocks run at the shift rate, where ``shift`` times it.

Timing margins
--------------

Timing repair after global routing works on the global router's parasitic estimates, while sign-off times the
routed design on extracted parasitics. Global-route repair therefore has to hold setup and hold slack some margin
above zero, so that the extracted design passes or misses by little. The ECO stage then repairs on the extracted
parasitics and closes the rest. We derived both sets of margins from run r06, comparing the slack of every endpoint
in the global-routed database with the slack of the same endpoint after detailed routing and extraction.

Method
~~~~~~

- Both sides were timed in the flow's own session: SS and FF loaded together, the functional constraints as the flow
  reads them (``scan_en`` free), clocks propagated, setup at SS and hold at FF.
- Global route: the global-routed database with the router's estimates. It reads +0.3 ps of setup slack, as repair
  left it. Its least hold slack is 5.5 ps, against the 10 ps that repair held before legalization and rerouting.
- Extracted: the routed database with the SPEF that sign-off extracted from it (OpenRCX, the platform's rules and
  via resistances). On paths between registers this session agrees with sign-off's own slack within 0.05 ps, but
  for 18 scan inputs, which differ by less than 1 ps because sign-off holds ``scan_en`` by case analysis.
- Port paths differ from sign-off by up to a fixed amount. At SS, inputs read up to 10.3 ps worse at sign-off and
  outputs up to 10.3 ps better. At FF, outputs read up to 5.3 ps worse and inputs up to 5.3 ps better. Port budgets
  count from the register nearest the mean clock arrival. With both corners loaded, the flow picks the register
  that is nearest at both corners, which lies 10.3 ps from the SS mean, and sign-off, with one corner in each
  session, picks another one.
- The detailed route of r06 still had 5,941 short markers. The router's report and the sign-off routing check name
  6,965 signal nets in them. An endpoint was left out when the data part of its worst path, at global route or
  extracted, crosses one of these nets, or when the path starts at a ``pt_in`` input. Shorted signal nets extract
  heavier than the others (median 0.99 of their estimated wire capacitance, against 0.88) and gain 2.5 ps of wire
  delay on average, against 0.4 ps, so their figures say little about a clean route.
- Endpoints whose clock path crosses a shorted clock net (1,066 nets) were kept. These nets extract like the clock
  nets without shorts (median 0.76 and 0.67 of the estimate, 0.2 ps less wire delay on average), and almost every
  endpoint has one of them on its clock path.
- The scan enable pins (15,830 hold endpoints) were left out. Sign-off holds ``scan_en`` constant in both modes and
  times none of them.
- Only the functional mode was compared. In the flow's view the shift mode has the same hold checks (the same
  minimum port delays, uncertainty and exceptions, and hold does not depend on the period), and its binding setup
  checks are the crossing bounds that both modes share.

Results
~~~~~~~

Change of slack from global route to extracted, per endpoint, in ps. A negative value is slack lost.

============================================  =========  =====  =====  =====  ======  ======
Endpoints                                     Count      Mean   5 %    1 %    0.1 %   Worst
============================================  =========  =====  =====  =====  ======  ======
Setup at SS, kept                             23,622     +2.3   -10.9  -22.1  -32.8   -70.0
Setup at SS, kept, under 100 ps at global     933        +4.1   -24.9  -28.9  -34.9   -35.0
Setup at SS, through a shorted net            9,441      +2.7   -31.3  -41.6  -54.2   -67.6
Setup at SS, from ``pt_in``                   272        -21.8  -59.5  -79.7  -118.2  -118.2
Hold at FF, kept                              28,074     -0.2   -5.0   -9.4   -14.1   -22.9
Hold at FF, kept, under 20 ps at global       11,989     -0.6   -4.0   -8.1   -12.9   -22.9
Hold at FF, through a shorted net             4,953      +3.8   -5.0   -10.3  -13.8   -14.6
Hold at FF, from ``pt_in``                    272        +23.4  +0.7   -15.9  -24.0   -24.0
============================================  =========  =====  =====  =====  ======  ======

The worst setup loss among all kept endpoints (-70.0 ps) falls on a path with 545 ps of slack. What matters is the
tail of the endpoints that repair leaves near zero:

=====================  ===========================================  ============================================
Loss larger than       Setup, of 933 kept endpoints under 100 ps    Hold, of 11,989 kept endpoints under 20 ps
=====================  ===========================================  ============================================
10 ps                  242                                          50
15 ps                  187                                          3
20 ps                  139                                          2
25 ps                  43                                           0
30 ps                  4                                            0
35 ps                  1                                            0
=====================  ===========================================  ============================================

Run r06 against these figures:

- Setup: 207 endpoints missed at sign-off. 32 start at ``pt_in`` (worst -120.2 ps), 174 cross a shorted net (worst
  -58.4 ps, on the tag logic's launch and release registers and the SRAM write data), and one is kept: an SRAM
  address pin fed from the reset synchronizer, which lost 23.2 ps and missed by 16.6 ps.
- Hold: 14 endpoints missed at sign-off (worst -9.6 ps), all of them kept, none through a shorted net. They lost 12
  to 23 ps from global route, where they had 11 to 16 ps.

Margins
~~~~~~~

===========================  ==================  ==================
Stage                        Setup at SS (ps)    Hold at FF (ps)
===========================  ==================  ==================
Global-route repair          30                  15
ECO on extracted wires       12                  6
===========================  ==================  ==================

- Setup at global route, 30 ps. Of the kept endpoints that repair leaves within 100 ps, 4 in 933 lose more than
  30 ps, the worst 35.0 ps, so the ECO is left with a few endpoints that miss by up to 5 ps. Input ports lose
  the 10.3 ps of the reference register on top, and the ECO covers that. At r06, 380 endpoints outside ``pt_in``
  lay between 0 and 30 ps, so the extra repair is small.
- Hold at global route, 15 ps. Of the kept endpoints within 20 ps, 3 in 11,989 lose more than 15 ps, against 50
  that lose more than 10 ps. Legalization and rerouting after repair cost up to 4.5 ps more at r06, so a few tens of
  endpoints may still reach the ECO. At r06, 2,238 endpoints lay between 10 and 15 ps, which is the order of the
  extra hold buffers, against 1,510 that the 10 ps margin needed.
- ECO setup, 12 ps. The ECO times the same way as the flow, so input ports need the 10.3 ps of the reference
  register. Nets that the ECO changes are timed on the global router's estimates until they are routed, and those
  run above the extracted wires (median 0.88 of the estimate for signal nets), which errs on the safe side for
  setup. 2 ps are added for the rerouting of the changed nets.
- ECO hold, 6 ps. Output ports need the 5.3 ps of the reference register at FF. A hold buffer's estimated wires make
  it look slower than it will be once extracted, by less than 1 ps on the short nets that hold repair builds.

The margins rest on a route that still had shorts and on r06's clock tree. The reference register's offset depends
on the tree, and the kept population changes with the route. Both are measured again, the same way, on the first
clean route and after the clock tree is redesigned.

Run r12, the first clean route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r12 routed the own clock tree with no violation. ``scripts/endpoint_slack.tcl`` timed its global-routed
database on the router's estimates and its routed database on the ECO stage's extraction, in the flow's session as
above, and ``scripts/margins.py`` compared them (``runs/r12-margins.txt``). No endpoint was left out for shorts.

============================================  =========  =====  =====  =====  ======  ======
Endpoints                                     Count      Mean   5 %    1 %    0.1 %   Worst
============================================  =========  =====  =====  =====  ======  ======
Setup at SS, kept                             33,057     +9.5   -1.9   -9.7   -25.9   -45.2
Setup at SS, kept, under 100 ps at global     3,125      +23.3  +7.3   -0.1   -10.7   -15.5
Setup at SS, from ``pt_in``                   272        +11.5  +7.7   +6.0   +5.8    +5.8
Hold at FF, kept                              33,021     -1.0   -7.8   -13.9  -18.7   -29.6
Hold at FF, kept, under 20 ps at global       10,075     -0.4   -2.0   -8.0   -12.5   -16.2
Hold at FF, from ``pt_in``                    272        -1.7   -4.0   -4.3   -5.1    -5.1
============================================  =========  =====  =====  =====  ======  ======

Of the endpoints near zero, 4 of 3,125 lose more than 10 ps of setup and one more than 15 ps (15.5 ps); 55 of
10,075 lose more than 10 ps of hold, 5 more than 15 ps and none more than 20 ps (16.2 ps at worst). On the clean
route setup gains on average where r06's shorted route lost, so the 30 ps at global route are about twice what the
route took; the extracted design met setup by 34.7 ps at SS. The 15 ps of hold left one endpoint 0.97 ps short
at FF (a scan input that lost 16 ps). A hold margin of 20 ps at global route would have held every endpoint of
r12, but 10,213 endpoints lay between 15 and 20 ps there, which is the order of the repair that it would add. The
margins stay as they are, and the misses that they leave go to the ECO stage.

Floorplan
---------

The core is a 2:1 rectangle, long east to west, sized so that the synthesized
cells and the eight macros fill 54% of it. The clock tree and repair grow into
the rest. The outline was fixed at the RTL freeze (commit 9f90590) from the
frozen netlist of run r05: 12,084 um2 of cells and 11,539 um2 of macros over
0.54 give 43,747 um2, and a core of 295.92 x 147.96 um after snapping to the
rows and tracks. With a margin of 2.16 um the die is 300.24 x 152.28 um, or
45,720.5 um2.

The south band holds the macros flush with the south core edge, west to east:

======================  ===========  ===============================================
item                    width (um)   derivation
======================  ===========  ===============================================
west strip              14.0         register port, crossings, pass-through stage 2
queue pair cq0, cq1     2 x 33.25    pins face a channel between them
ring-control column     20.3         the ring's control cells at 54% over the full
                                     core height, at least 20 um
ring pairs d1, v0, d2   6 x 16.72    each pair's pins face its channel, the backs
                                     of adjacent pairs abut
four channels           4 x 20.2     what the core width leaves, at least 12 um
east strip              14.0         pass-through stage 1
======================  ===========  ===============================================

The north band, 64 um tall above the ring macros and 101 um above the queue
macros, holds the input registers along the north edge, position setup and the
depth plane in the west and the broadcast stage and lanes in the east, above
their ring pairs. Macros keep a halo of 1 um, and tap cells stand every 25 um.

The ring's 256 tag slots (3,698 named cells and their counts' logic, about
24,800 cells in all) have no region of their own, and stay where the placer
puts them, in the north band above the ring pairs. A region between the
launch and release pins (south edge, x = 104 to 122 um) and the retire logic
would have to lie in the macro band's ring-control column, 20.2 um wide,
which holds about a fifth of the slots' cells at 54%; the rest would need the
ring macros moved. The paths do not call for it. On run r16's final database at SS, with extracted
wires and propagated clocks (``make report-tags``, runs/r16-tag-paths.txt):

- the tag logic's named cells lie between x = 145.0 and 247.8 um and y = 65.5
  and 137.8 um (tenth to ninetieth percentile);
- the launch ports reach their first registers, beside the pins at the south
  edge, with 197.7 ps to spare over 74.2 um of wire in eight nets, and the
  release ports with 198.1 ps over 29.6 um in nine;
- the binding path runs from the launch tag register at (195.7, 22.3) um
  through the decode's fanout tree (nets of 35.9, 202.8, 118.3 and 83.1 um,
  the last three driving 9, 24 and 35 loads) to the slots and back to the
  open-tag register at (194.7, 88.7) um: 550.5 um of wire in 17 nets, 852 ps
  from the launching clock pin, +17.2 ps at SS. It is the design's worst setup
  path in run r16's sign-off. The capturing flop's clock arrives 97 ps before
  the launching one's, which the path pays for.

A region for the slots beside the pins would shorten the 203 um net of the
fanout tree, and a clock tree that brought the two registers' clocks together
would recover most of the 97 ps; neither has been tried. The block meets
timing with the slots where they are, so no region is planned, and the path's
slack is read in every sign-off run. In run r07's global route the release
side of the same path read -56.6 ps in a one-corner session, and in run r14's
sign-off +16.7 ps.

Pins are placed by interface on tracks with a free track between any two pins:
the distributor on the north edge on M5 (attribute vertex v over its ring pair),
the rasterizer's 259 pins spread under the queue pair and each pair's read data
under that pair on the south edge on M5, launch and release under the
ring-control column, the pass-through on M6 at the height of the macro band on
the east (in) and west (out) edges, and the register port and scan ports on the
west edge on M4.

Power grid
----------

Signals use M1 to M7, and power M8 and M9 besides the cell rails. The grid has
M1 and M2 rails along the row edges, narrow M8 straps lying on the rails, and
wide M9 straps across them. Via stacks two cuts wide join the rails to the M9
straps and the macros' M4 supply bars to the M9 straps above them, at a cut
pitch of 114 nm, which keeps the V6 and V8 spacing rules. There are no straps on
M3 to M7.

=================  =========  ==========  ============================================
layer              width      pitch       role
=================  =========  ==========  ============================================
M1, M2 rails       0.018 um   0.27 um     the cells' rails, VDD and VSS alternating
M8 straps          0.40 um    2.16 um     one VDD and one VSS strap, each on a rail of
                                          its own net, 0.81 um apart
M9 straps          2.0 um     8.64 um     one VDD and one VSS strap, 4.32 um apart
rail stacks        2 cuts     17.28 um    on every second M9 strap of each net
=================  =========  ==========  ============================================

The grid is sized for the static drop limit of 3% per rail, 21 mV at the
sign-off's 0.7 V. We budget with the workload's power of run r06, 108 mW of
cells, which is 154 mA on each rail, and with the resistances that sign-off
uses (M1 1.27, M2 0.83, M7 to M9 0.40 ohm per square; 17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). The cells draw 4.8 uA per um2
of the rows on average, and we allow twice that where the logic is densest.

- Rails. M1 and M2 together give 27.9 ohm/um, and each VDD rail carries the
  current of 0.54 um of rows, 5.2 uA/um at twice the average. Fed from both
  ends of a span L, a rail drops j r L^2 / 8, which is 5.4 mV for L = 17.28 um.
  Taps every 8.64 um would cut this to 1.4 mV for twice the stacks, and every
  25.92 um would raise it to 12 mV.
- Stacks. V2 to V8 in series come to 46 ohm, and each stack takes 17.28 um of
  rail, 90 uA at twice the average, so it drops 4.1 mV.
- Straps. The M9 straps give 1.73 ohm per square north to south and the M8
  straps 2.17 east to west. A resistor mesh of the two layers under a uniform
  load of 154 mA, fed at the bumps below, drops 4.5 mV at worst
  (scripts/grid_mesh.py; 7.6 mV if each bump fed a single point).

The sum at twice the average density is 14 mV, 2.0%, which leaves a third of the
limit for the uneven spread of power, the macros' 22 mW and the extraction's
detail. The M8 straps are 0.40 um wide, below the 0.5 um at which the M8 spacing
rule grows, so each passes between the other net's stacks, whose M8 landings lie
0.27 um away, with 0.05 um to spare. Wider M8 straps were cut at every such
stack in run r06, which left the rails to carry the current sideways and gave
12% of drop. Tapping every second M9 strap halves the stacks through the signal
layers, to 7,164 rail stacks from r06's 13,826, since every stack blocks a few
vertical tracks of M3, M5 and M7 and cuts M4 and M6 at its rail.

Three details of the grid follow from the macros. pdngen keeps the core grid's
M8 off the macros, so the macro grid has M8 straps of its own at the same
heights, and the grid script bridges the gaps between M8 pieces at the macros'
edges where the other net leaves room (938 bridges, none blocked). A rail that
ends at a macro would hang from one stack up to 17 um from its end, so such
rails get a stack under every M9 strap of their net (flow/rail_taps.tcl; 2,664
more, 9,803 rail stacks in all). A column counts as tapped only where a via
leaves the rail upwards. In the grid of run r14 and before, the script also
took the mesh's M8 to M9 via, which sits at the height of every rail under an
M8 strap of its own net, for a stack, so one rail in four of
those ending at a macro kept a single stack (1,993 added instead of 2,664).
In run r12t's sign-off these rails read up to 22.6 mV of static drop at the
east end of the 18 um channel between the ring macros at x = 247 and 267 um,
against 6 to 8 mV on the rails beside them. OpenROAD's estimate on run r14's
database after the clock tree, with the missing stacks added, lowers the
worst drop in that channel from 11.4 to 7.9 mV on VDD and from 11.9 to
7.7 mV on VSS, and in the other three channels by 1 to 4 mV (default
activity; runs/r14-rail-taps.txt). Where an M9 strap crosses a macro's halo,
pdngen can put a rail
stack's V8 pair inside the M8 to M9 array of the same crossing, which breaks
the V8 width rule, so the smaller of two clashing arrays is removed (717 in the
grid, 638 of them the copied stacks' pairs under the mesh's arrays on the
rails that carry an M8 strap).

The core's edges need the same care. The rails grid taps every second M9 strap
of a net from the first strap of each net on, VSS at x = 4.32 to 298.08 um and
VDD at 8.64 to 285.12 um, so each VDD rail hung 13 um from its last stack to the
core's east edge at 298.08 um, and each VSS rail at most 4.3 um. Carrying the
current of a length L from one end, a rail drops j r L^2 / 2, which is 12 mV
for L = 13 um against the 5.4 mV between two stacks above. Run r15's sign-off
read its worst drop there: VDD 3.2086% (22.5 mV) at a clock buffer at
x = 297.27 um, 12.2 um past the last VDD stack, while VSS, tapped at the edge,
stayed within 3%. Since commit a8c5694 a rail that runs the core's whole width
also gets a stack under each M9 strap of its net between its outermost stack
and its end (flow/rail_taps.tcl), which is the VDD strap at 293.76 um; the
rail's end then hangs 4.3 um from a stack, 1.4 mV by the same formula.

Each rail is fed as the chip's bumps would feed it: bumps 50 um apart with VDD
and VSS interleaved, each with a 16 um pad on the M9 strap under it: VDD
bumps centred on (25, 25) um and VSS bumps on (50, 50) um, each moved to the
nearest M9 strap of its net. Every bump whose centre lies inside the die
counts, its pad cut by the edge where it reaches past it: the VSS row at
y = 150 um and the VSS column at x = 300 um (on the strap at 298.08 um). The
VSS row at y = 0 and the column at x = 0 lie on the die's edge and are left
out. Until run r12s the column at x = 300 um was missing, so that the east
strip took its VSS current from the column at 246.24 um, 52 um away, and read
27 to 36 mV of drop there. We take
50 um because it is a usual pitch for the fine-pitch bump arrays over the dense
logic of a discrete GPU. A coarse array of 150 um or more would put one or two
bumps of each net over the block, so that the top level's grid, not the
block's, would carry most of the block's current and its drop. The top level
must feed the block at least this densely (see the integration notes). The
specification's limit on static drop is 3% per rail, with 3 mW per ring macro
and 2 mW per queue macro.

The grid is checked before routing with OpenROAD's static analysis of the
database after the clock tree, fed at the same points (``make ir-estimate``).
Its power comes from OpenSTA's default switching activity at SS, 116 mW with
the macros, so its figures are estimates, and the sign-off ir check on the
routed design, with the workload's power, decides.

============================================  ==========  ==========  ==========  ==========
grid (placement and tree of run r07)          VDD mean    VDD worst   VSS mean    VSS worst
============================================  ==========  ==========  ==========  ==========
r07: narrow M8 straps, every second M9 tap    11.6 mV     77.0 mV     12.7 mV     104 mV
above, with M8 over the macros, bridges and   6.3 mV      76.7 mV     8.5 mV      104 mV
taps at every M9 strap on rails that end at
a macro
the same grid on run r08's own placement and  6.1 mV      64.3 mV     8.0 mV      65.1 mV
tree (RTL of commit 17f48a0, 110 mW)
============================================  ==========  ==========  ==========  ==========

The changes halve the mean drop and clear the macro band, where the worst
cells of r07's grid lay (56 mV at a lane's clock gate beside a ring macro on
the estimate before the tree). The worst figures of both grids on r07's placement
come from one spot near the north edge at x = 100 um, whose cells draw 4 to 6 uW
each with the default activity and under 1 uW in the workload (sign-off's power
of run r06), so they say little about the grid. On r08's placement the worst
cells lie in the west strip and in the column above the queue pair, at 40 to
65 mV, and everything east of x = 140 um stays under 20 mV. On r06's grid the
estimate before the tree read 10.7% on VDD and 11.4% on VSS, against 12.0% and
11.5% at sign-off.

Scan
----

Every flip-flop except the four of the reset synchronizers and the first stage
of each clock-domain synchronizer is an ``SDFHx1`` scan flop. ``SDFHx1`` has
only an inverted output, so chains invert. There are 16 chains, each within one
clock domain, chain 15 being the ``clk_reg`` chain. Clock gates take ``scan_en``
as their test enable.

The chains are stitched by location after the clock tree. The 15 ``clk_core``
chains each take one horizontal band of the core with an equal share of the
flops, run east along its lower half and back west along its upper half, and
take the flops of one tree leaf in a row. Neighbours in a chain then mostly
share a leaf, which in a trial on run r04's placement cut the scan inputs that
miss hold before repair from about 2,200 to about 340. The scan ports sit on
the west edge, so each chain starts and ends there.
