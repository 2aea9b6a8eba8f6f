Stonecrop-PSU interface
=======================

This is what the chip and software see of ``psu``: its ports, their timing and
protocols, its registers, and the outcome wherever two requests meet on one
address or resource. Every valid/ready port transfers at a rising edge of its
clock at which both valid and ready are high. Every input lands in a register
and every output leaves from a register, gated only by the stall and the reset
where this page says so. The only path from an input port to an output port is
the asynchronous assertion of ``rst_core_n`` through the reset synchronizer to
the gated ready and valid outputs, which the constraints bound as an
asynchronous path. The 96 bits of 1/w in ``prim_data`` have no register and no
timing, because nothing uses them.

Ports
-----

==================  ====  =====  =========  ======  ===========================================
port                dir   width  clock      edge    budget in ``func`` (in and out)
==================  ====  =====  =========  ======  ===========================================
clk_core            in    1      \-         north   1.0 GHz
rst_core_n          in    1      async      north   active low
clk_reg             in    1      \-         west    250 MHz, asynchronous to ``clk_core``
rst_reg_n           in    1      async      west    active low
prim_valid          in    1      clk_core   north   400 ps
prim_ready          out   1      clk_core   north   400 ps
prim_data           in    400    clk_core   north   400 ps
attr_valid          in    1      clk_core   north   400 ps
attr_ready          out   1      clk_core   north   400 ps
attr_data           in    384    clk_core   north   400 ps
rast_valid          out   1      clk_core   south   400 ps
rast_ready          in    1      clk_core   south   400 ps
rast_data           out   256    clk_core   south   400 ps
rast_last           out   1      clk_core   south   400 ps
ring_rd_valid       in    1      clk_core   south   550 ps
ring_rd_ready       out   1      clk_core   south   550 ps
ring_rd_addr        in    9      clk_core   south   550 ps
ring_rd_rvalid      out   1      clk_core   south   550 ps
ring_rd_rdata       out   384    clk_core   south   550 ps
launch_valid        in    1      clk_core   south   500 ps
launch_ready        out   1      clk_core   south   500 ps
launch_tag          in    8      clk_core   south   500 ps
release_valid       in    1      clk_core   south   500 ps
release_ready       out   1      clk_core   south   500 ps
release_tag         in    8      clk_core   south   500 ps
pt_in               in    272    clk_core   east    450 ps
pt_out              out   272    clk_core   west    500 ps
reg_req             in    1      clk_reg    west    1.6 ns
reg_we              in    1      clk_reg    west    1.6 ns
reg_addr            in    16     clk_reg    west    1.6 ns
reg_wdata           in    32     clk_reg    west    1.6 ns
reg_ack             out   1      clk_reg    west    1.6 ns
reg_rdata           out   32     clk_reg    west    1.6 ns
scan_en             in    1      both       west    40% of the period
test_mode           in    1      both       west    40% of the period
scan_in             in    16     both       west    40% of the period
scan_out            out   16     both       west    40% of the period
==================  ====  =====  =========  ======  ===========================================

The scan ports are declared in the RTL, with ``scan_out`` tied low until scan
insertion. In functional operation ``scan_en`` and ``test_mode`` are 0.

Distributor ports
-----------------

``prim_data`` holds vertex v in bits [128v + 127 : 128v] as x, y, z and 1/w in
FP32, x lowest, and the 16-bit ID and flags in bits [399:384]. The block does
not interpret the ID and flags. It copies them into the descriptor.

``attr_data`` holds scalar i of vertex v in bits [128v + 32i + 31 : 128v + 32i].
A primitive with a count of n scalars per vertex is followed on the attribute
port by ceil(n/4) beats. The attribute stream carries no framing, so beats are
assigned to primitives in acceptance order by the count that was sampled when
each primitive was accepted.

- At most one primitive is accepted in any four cycles. ``prim_ready`` is low
  during a stall, during reset, while the allocation FIFO is full, and in the
  first three cycles without a stall after an acceptance, and high otherwise.
  The allocation FIFO holds four accepted primitives. An entry leaves at the
  edge that accepts its primitive's last beat. With two lanes the attribute
  port sets the rate at 16 scalars, one primitive in eight cycles, through the
  allocation FIFO.
- ``attr_ready`` is high while an accepted primitive still expects beats, and
  low otherwise, during a stall and during reset. A primitive's first beat can
  be accepted from the edge after the primitive's own acceptance. With two
  lanes ``attr_ready`` is also low in the first cycle without a stall after
  each accepted beat.

Rasterizer port
---------------

Each descriptor leaves as two 256-bit beats, bits [255:0] first, with
``rast_last`` high on the second. ``rast_valid`` and the beat hold while
``rast_ready`` is low. Descriptors leave in primitive order, and culled
primitives send none. The layout is in the specification's commit queue
section.

Ring read port
--------------

``ring_rd_ready`` is high outside reset, so a request can be accepted at every
edge. ``ring_rd_addr`` names a row (0 to 511). A request accepted at edge R0
gives ``ring_rd_rvalid`` high for exactly one cycle after edge R4, with
``ring_rd_rdata = {d2, d1, v0}`` of that row as the macros held it at R2.
Responses come in request order and cannot be stalled, so the shader crossbar
must take one every cycle.

Launch and release port
-----------------------

``launch_tag`` adds one reference to a tag, ``release_tag`` removes one. One
launch and one release can transfer at each edge. ``release_ready`` is high
outside reset. ``launch_ready`` is low during reset, and from the edge after any
tag's count reaches 252 until the edge after every count is below 252. A launch
or release is applied at the second edge after its transfer.

Pass-through
------------

``pt_out`` equals ``pt_in`` delayed by exactly two ``clk_core`` edges, bit for
bit. It has no reset and no enable, and runs while ``clk_core`` runs, in either
reset.

Register port
-------------

A four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds all four
until ``reg_ack`` rises. The block raises ``reg_ack`` with ``reg_rdata`` valid
(zero for a write), the host then drops ``reg_req``, and the block drops
``reg_ack``. The host raises the next request only after ``reg_ack`` has
fallen. An access takes about four ``clk_reg`` cycles and three ``clk_core``
cycles. Addresses are register numbers, one per 32-bit word.

Registers
---------

All registers are in the ``clk_core`` domain. An address not listed reads as
zero and ignores writes. Bits not listed read as zero. Counters are 32 bits,
wrap at 2^32, count only while ``COUNTER_CONTROL.enable`` is 1, and ignore
writes.

=======  ==================  ====  ============  ==============================================================
address  name                kind  reset         contents
=======  ==================  ====  ============  ==============================================================
0x0000   ID                  RO    0x50530001    block identifier and revision
0x0001   CONFIG              RW    0x00000400    [1:0] cull_mode, [12:8] attr_count; a count written below 4
                                                 is stored as 4 and one above 16 as 16
0x0002   RING_ASSERT         RW    0x00000008    [9:0] free-row level at which ring-full asserts, read back as
                                                 written; ring-full uses the clamped level (Stonecrop-PSU
                                                 specification, Allocation and ring-full)
0x0003   RING_RELEASE        RW    0x00000040    [9:0] free-row level at which ring-full releases, read back as
                                                 written; ring-full uses the clamped level (Stonecrop-PSU
                                                 specification, Allocation and ring-full)
0x0004   COUNTER_CONTROL     RW    0x00000001    [0] enable; [1] write 1 to clear every counter, reads 0
0x0005   STATUS              RO    0x00000011    [0] idle, [1] ring_full term, [2] conflict term,
                                                 [3] queue_full term, [4] launch_ready
0x0006   FREE                RO    0x01000200    [9:0] free rows, [24:16] free tags
0x0010   PRIM_ACCEPTED       RO    0             primitives accepted
0x0011   CULL_INVALID        RO    0             primitives culled for an invalid coordinate
0x0012   CULL_ZERO_AREA      RO    0             primitives culled for a zero determinant
0x0013   CULL_FACE           RO    0             primitives culled by the cull mode
0x0014   PRIM_ISSUED         RO    0             descriptors issued to the rasterizer, counted one edge after
                                                 they enter the output buffer; dropped culled heads are not
                                                 counted
0x0015   PRIM_RETIRED        RO    0             tags retired
0x0016   STALL_RING_FULL     RO    0             cycles with the ring_full term set
0x0017   STALL_CONFLICT      RO    0             cycles with the conflict term set, also those in which
                                                 another term stalls the lanes
0x0018   STALL_QUEUE_FULL    RO    0             cycles with the queue_full term set
0x0019   DEFERRED_WRITES     RO    0             rows taken into the deferred register
0x001A   CONFLICT_CYCLES     RO    0             cycles in which the deferred register waits behind a read
0x001B   PROTOCOL_ERRORS     RO    0             launches and releases dropped (two can count in one cycle)
=======  ==================  ====  ============  ==============================================================

The reset value of ``STATUS`` is what a read returns once the block is out of
reset and idle. An access held over a core reset and performed at Q3 reads
bit 4 as 0, because ``launch_ready`` rises after Q3.

``idle`` is 1 when no primitive or beat is between acceptance and issue or
drop, and the output buffer is empty. Primitives waiting for their releases do
not count. The cull counters count at the edge at which the descriptor enters
the queue.

When requests meet
------------------

====================================================  ==================================================================
case                                                  outcome
====================================================  ==================================================================
a read and a write on one ring half                   the read is served; the row waits in the deferred register
a read of a row still in W or D                       returns the macros' old contents; the row is not forwarded
launch and release on one tag at one edge             the launch applies first, then the release is tested against the
                                                      count that includes it, so the count is unchanged and nothing is
                                                      dropped
a launch or release applied at the tag's issue edge   issue applies first, then the launch or release
a launch or release at the tag's retire edge          the retire is decided on the count before the edge and takes
                                                      precedence over the rows above; the launch or release is dropped
                                                      and counted as a protocol error
a launch at a count of 254 or 255                     cannot happen, because ``launch_ready`` is low
a release at count 0, or on a tag not issued          dropped and counted as a protocol error
a launch on a tag that is not issued, or on an        dropped and counted as a protocol error
issued tag whose count is 0
a write of ``CONFIG`` while traffic runs              applies from the first primitive accepted after ``reg_ack`` rises
a watermark write while traffic runs                  applies to the next evaluation of the ring-full term
a register access during ``rst_core_n``               not acknowledged until the core leaves reset, then performed on
                                                      the reset values
``rst_core_n`` during an access that the core         the acknowledge may still reach ``reg_ack`` with the write's
has already performed                                 effect cleared by the reset, or the access may be performed a
                                                      second time after the reset, so software rewrites the
                                                      configuration after every core reset
``rst_reg_n`` during an access                        the access is abandoned. The reset reaches the port register at
                                                      the first ``clk_reg`` edge after its assertion. A write takes
                                                      effect if the core had seen its request before the reset reached
                                                      the port register, and not otherwise, so software must read it
                                                      back
a counter event in the cycle of a clear               the clear wins; the event is not counted
====================================================  ==================================================================

Resets
------

Let Q1 be the first rising edge of ``clk_core`` at which ``rst_core_n`` is
seen high. The core leaves reset at Q2, and every ready output that has
nothing else to wait for (``prim_ready``, ``ring_rd_ready``, ``launch_ready``
and ``release_ready``) is high after Q3, so the first transfer is taken at Q4.
While ``rst_core_n`` is low, every core ready and valid output is low, from the
moment the reset is asserted.

A core reset alone clears the ring, the queue, the pipelines, the configuration
and the counters. It leaves the pass-through running and the register port's
handshake in place. An access in flight waits for the core.

A register-port reset alone returns the port's handshake to idle and drops
``reg_ack`` as the reset is asserted. The port takes a new request after it
has seen the core's acknowledge low, at the earliest at the fifth ``clk_reg``
edge after ``rst_reg_n`` is seen high. Core traffic and the configuration are untouched.

Integration notes
-----------------

- The distributor, the rasterizer and the warp launch side must be reset with
  ``rst_core_n``, or be idle while it is asserted. Neither stream nor the 8-bit
  tag carries anything that survives a reset of one side.
- Each issued primitive receives exactly one more release than launches, the
  last one sent when no more warps will launch for it. A tag is reused after
  it retires, so a late release would hit a new primitive.
- At most 254 launches may be outstanding on one tag. ``launch_ready`` enforces
  this.
- Software changes the attribute count only while the distributor is idle
  between draws, because the attribute stream carries no framing.
- The shader crossbar takes a ring read response in every cycle.
- The 1/w fields of ``prim_data`` are not used by this revision.
- Software rewrites the configuration after every core reset.
- A rasterizer takes the inside of a clockwise primitive (bit 493 of the
  descriptor) as the region where all three edge functions are negative.
