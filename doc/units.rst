Stonecrop-PSU units
===================

The RTL is one module per file under ``rtl/``. This page lists the units of
``psu`` and the signals between them, so that each unit can be written and
tested against its neighbours' contracts.

Common signals
--------------

Every core unit takes ``clk`` (``clk_core``), ``rst_n`` and ``test_enable``.

- ``rst_n`` is the output of the core reset synchronizer. It is asserted
  asynchronously and released synchronously. Core flip-flops use it as a
  synchronous reset (``if (!rst_n)`` inside ``always_ff @(posedge clk)``),
  and every ready or valid output port is ANDed with it, so the port drops as
  soon as the reset is asserted.
- ``test_enable`` is ``scan_en``, wired to the test enable of every clock gate.
- A unit that a stall freezes takes its own copy of the stall as ``stall``.

Register groups with an enable are clocked through ``psu_icg``. Datapath
registers have no reset. Control registers (valid bits, counters, pointers,
states) have one.

Unit list
---------

=====================  ============================================================================
module                 function
=====================  ============================================================================
psu                    top: instances and wiring only
psu_reset_sync         reset synchronizer, asynchronous assert, two flops
psu_sync               two-flop synchronizer for one bit
psu_icg                clock gate wrapper around ``ICGx1_ASAP7_75t_L``
psu_input              distributor port registers, allocation, allocation FIFO, the four-phase
                       counter
psu_setup              snapping, edges, determinant, box, cull decision
psu_depth              conversions, seed, reciprocal, z plane, descriptor
psu_fma                FP32 fused multiply-add, latency 4
psu_fadd               FP32 subtractor, latency 3
psu_mul24              signed 24 x 24 multiplier, latency 2
psu_int_to_float       integer to FP32 conversion, combinational
psu_recip_seed         interpolated reciprocal seed, combinational
psu_broadcast          broadcast copy stage of an attribute beat
psu_lane               one attribute lane (a0 delay, two subtractors)
psu_ring               ring top: read port, tags, write control and three bank pairs
psu_ring_tags          pointers, free counts, ring-full, launch and release, launch_ready,
                       retirement
psu_ring_slot          state, row count and reference count of one tag (256 instances)
psu_ring_count_read    256-way count select with the same edge's writes taken in
psu_ring_decode        one-hot decode of a tag from two predecoded halves
psu_ring_decision      the write rules for the coming edge, copied beside each pair
psu_ring_schedule      control copy of D, the conflict term, completion count, events
psu_ring_pair          one bank pair: two SRAM wrappers, D slice, half-select, read registers
psu_ring_read          read request register, ``ring_rd_ready`` and the response valid
psu_sram_256x128       wrapper of one ``fakeram_256x128``
psu_queue              commit queue, write register, output buffer
psu_sram_64x256        wrapper of one ``fakeram7_64x256``
psu_stall              stall term registers and their per-region copies
psu_regs               core-side registers, counters, handshake
psu_regs_counter       one 32-bit event counter with clear
psu_reg_port           ``clk_reg``-side request and acknowledge
psu_passthrough        two flip-flops per pass-through bit
=====================  ============================================================================

Position path
-------------

``psu_input`` owns the phase counter, 0 to 3, which advances at every edge
without a stall. A primitive held in the input register enters setup at an
edge without a stall at which the phase is 3, so every primitive occupies the
same slots of the four-cycle interval.

=====================  =====  ====================================================
signal                 width  meaning
=====================  =====  ====================================================
phase                  2      phase counter, from ``psu_input``
setup_start            1      the primitive in the input register enters setup at
                              this edge (already qualified by the stall)
setup_prim             400    the primitive's ``prim_data``
setup_tag              8      its ring tag
setup_base_row         9      its first ring row
setup_rows             3      its row count, 1 to 4
setup_cull_mode        2      the cull mode sampled at acceptance
desc_valid             1      the depth plane's output register holds a new
                              descriptor; the queue takes it at the first edge
                              without a stall, and the depth plane holds it until
                              then
desc_data              512    the descriptor, as laid out in the specification
ev_cull_invalid        1      pulses at the edge at which a culled descriptor is
ev_cull_zero_area             taken by the queue, one per cause
ev_cull_face
idle_position          1      no primitive in setup or the depth plane
=====================  =====  ====================================================

Between ``psu_setup`` and ``psu_depth`` run the determinant as magnitude and
sign, the edge terms for conversion, the edges and box, the primitive's fields,
the cull cause and the clockwise flag, each on the edge that the depth plane's
schedule needs. A descriptor reaches the queue at the 35th edge without a
stall after its ``setup_start`` edge.

Allocation
----------

==============  =====  ===========================================================
signal          width  meaning
==============  =====  ===========================================================
alloc_valid     1      a primitive is accepted at this edge (from ``psu_input``)
alloc_rows      3      its row count
alloc_tag       8      the tag that an acceptance at this edge receives (from
                       ``psu_ring``)
alloc_row       9      the base row that it receives (from ``psu_ring``)
==============  =====  ===========================================================

Attribute path
--------------

``psu_input`` holds an accepted beat in the attribute input register for one
cycle (two with two lanes) and labels it with its row. ``psu_broadcast``
registers the beat at the next edge, and the lanes' three subtract stages end
in the ring write register W.

===============  =====  ==========================================================
signal           width  meaning
===============  =====  ==========================================================
beat_valid       1      the attribute input register holds a beat this cycle
beat_part        1      with two lanes, 0 for scalars 0 and 1, 1 for 2 and 3
beat_data        384    the beat
beat_row         9      its ring row
beat_last        1      the last beat of its primitive
write_valid      1      W holds a complete row
write_row        9      its row
write_last       1      the last row of its primitive
write_data       384    ``{d2, d1, v0}``
next_valid       1      a complete row will be in W after the next edge without a
next_row         9      stall, and its row
idle_lanes       1      no beat in the input register, broadcast stage or lanes
===============  =====  ==========================================================

W belongs to the lanes and advances only at an edge without a stall. The ring
takes W's row, by a write or into D, at every such edge at which W is valid.

Ring and queue
--------------

=======================  =====  =================================================
signal                   width  meaning
=======================  =====  =================================================
attr_complete_count      9      the length, modulo 512, of the longest run of
                                primitives from reset, in acceptance order, whose
                                rows are all in the macros. A primitive whose rows
                                are written while an older one still has a row in
                                D does not count until D drains
issue_valid, issue_tag   1, 8   the tag is issued at this edge; its non-culled
                                head entered the output buffer at the edge before
drop_valid, drop_tag     1, 8   the tag is dropped at this edge; the queue read
                                its culled head at the edge before
ring_full_next           1      D input of the ring_full term
conflict_next            1      D input of the conflict term
queue_full_next          1      D input of the queue_full term
=======================  =====  =================================================

Stall
-----

``psu_stall`` registers each of the three D inputs once per region and ORs
each set: ``stall_input``, ``stall_setup``, ``stall_depth``, ``stall_lanes``,
``stall_ring[3:0]`` (pairs d1, v0, d2 and ring control) and ``stall_queue``.
The copies are marked to be kept by synthesis. One more set,
``term_ring_full``, ``term_conflict`` and ``term_queue_full``, feeds the
counters and ``STATUS``.

Registers and events
--------------------

``psu_regs`` drives ``cfg_cull_mode`` (2), ``cfg_attr_count`` (5, already
clamped to 4 to 16), ``cfg_assert_level`` (10) and ``cfg_release_level`` (10),
both already clamped as the specification says. It counts these one-cycle
events: ``ev_prim_accepted`` (input), ``ev_cull_invalid``,
``ev_cull_zero_area``, ``ev_cull_face`` (depth), ``ev_issued`` (queue),
``ev_retired``, ``ev_deferred``, ``ev_conflict_cycle`` and
``ev_protocol_error[1:0]`` (ring, a count of 0 to 2). It reads
``free_rows[9:0]``, ``free_tags[8:0]`` and ``launch_ready`` from the ring, the
three terms from the stall unit, and ``idle`` as the AND of ``idle_input``,
``idle_position``, ``idle_lanes``, ``idle_ring`` and ``idle_queue``.

Between ``psu_reg_port`` (``clk_reg``) and ``psu_regs`` (``clk_core``) run
``reg_request`` and ``reg_acknowledge`` through ``psu_sync``, and the held
``held_we``, ``held_addr[15:0]``, ``held_wdata[31:0]`` and ``held_rdata[31:0]``.
