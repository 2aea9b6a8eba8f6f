// Primitive setup and attribute distribution unit, one per graphics processing cluster.
module psu #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // DISTRIBUTOR
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [399:0] prim_data,
  input  logic         attr_valid,
  output logic         attr_ready,
  input  logic [383:0] attr_data,

  // RASTERIZER
  output logic         rast_valid,
  input  logic         rast_ready,
  output logic [255:0] rast_data,
  output logic         rast_last,

  // RING READ
  input  logic         ring_rd_valid,
  output logic         ring_rd_ready,
  input  logic [8:0]   ring_rd_addr,
  output logic         ring_rd_rvalid,
  output logic [383:0] ring_rd_rdata,

  // LAUNCH AND RELEASE
  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [7:0]   launch_tag,
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [7:0]   release_tag,

  // PASS-THROUGH
  input  logic [271:0] pt_in,
  output logic [271:0] pt_out,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst_n;      // clk_core domain
  logic reg_rst_n;  // clk_reg domain

  psu_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (rst_n)
  );

  psu_reset_sync u_reg_reset (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .rst_n    (reg_rst_n)
  );

  // STALL
  logic       ring_full_next;
  logic       conflict_next;
  logic       queue_full_next;
  logic       stall_input;
  logic       stall_setup;
  logic       stall_depth;
  logic       stall_lanes;
  logic [3:0] stall_ring;
  logic       stall_queue;
  logic       term_ring_full;
  logic       term_conflict;
  logic       term_queue_full;

  psu_stall u_stall (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .ring_full_next  (ring_full_next),
    .conflict_next   (conflict_next),
    .queue_full_next (queue_full_next),
    .stall_input     (stall_input),
    .stall_setup     (stall_setup),
    .stall_depth     (stall_depth),
    .stall_lanes     (stall_lanes),
    .stall_ring      (stall_ring),
    .stall_queue     (stall_queue),
    .term_ring_full  (term_ring_full),
    .term_conflict   (term_conflict),
    .term_queue_full (term_queue_full)
  );

  // INPUT STAGE
  logic [1:0]   cfg_cull_mode;
  logic [4:0]   cfg_attr_count;
  logic         alloc_valid;
  logic [2:0]   alloc_rows;
  logic [7:0]   alloc_tag;
  logic [8:0]   alloc_row;
  logic [1:0]   phase;
  logic         setup_start;
  logic [399:0] setup_prim;
  logic [7:0]   setup_tag;
  logic [8:0]   setup_base_row;
  logic [2:0]   setup_rows;
  logic [1:0]   setup_cull_mode;
  logic         beat_valid;
  logic         beat_part;
  logic [383:0] beat_data;
  logic [8:0]   beat_row;
  logic         beat_last;
  logic         ev_prim_accepted;
  logic         idle_input;

  psu_input #(
    .LANES (LANES)
  ) u_input (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .stall            (stall_input),
    .prim_valid       (prim_valid),
    .prim_ready       (prim_ready),
    .prim_data        (prim_data),
    .attr_valid       (attr_valid),
    .attr_ready       (attr_ready),
    .attr_data        (attr_data),
    .cfg_cull_mode    (cfg_cull_mode),
    .cfg_attr_count   (cfg_attr_count),
    .alloc_valid      (alloc_valid),
    .alloc_rows       (alloc_rows),
    .alloc_tag        (alloc_tag),
    .alloc_row        (alloc_row),
    .phase            (phase),
    .setup_start      (setup_start),
    .setup_prim       (setup_prim),
    .setup_tag        (setup_tag),
    .setup_base_row   (setup_base_row),
    .setup_rows       (setup_rows),
    .setup_cull_mode  (setup_cull_mode),
    .beat_valid       (beat_valid),
    .beat_part        (beat_part),
    .beat_data        (beat_data),
    .beat_row         (beat_row),
    .beat_last        (beat_last),
    .ev_prim_accepted (ev_prim_accepted),
    .idle_input       (idle_input)
  );

  // POSITION SETUP
  logic [8:0]   window;
  logic [49:0]  det_magnitude;
  logic         det_negative;
  logic [24:0]  convert_a;
  logic [24:0]  convert_b;
  logic [360:0] edges_box;
  logic [34:0]  prim_fields;
  logic [1:0]   cull_cause;
  logic         clockwise;

  psu_setup u_setup (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .stall           (stall_setup),
    .phase           (phase),
    .setup_start     (setup_start),
    .setup_prim      (setup_prim),
    .setup_tag       (setup_tag),
    .setup_base_row  (setup_base_row),
    .setup_rows      (setup_rows),
    .setup_cull_mode (setup_cull_mode),
    .window          (window),
    .det_magnitude   (det_magnitude),
    .det_negative    (det_negative),
    .convert_a       (convert_a),
    .convert_b       (convert_b),
    .edges_box       (edges_box),
    .prim_fields     (prim_fields),
    .cull_cause      (cull_cause),
    .clockwise       (clockwise)
  );

  // DEPTH PLANE
  logic         desc_valid;
  logic [511:0] desc_data;
  logic         ev_cull_invalid;
  logic         ev_cull_zero_area;
  logic         ev_cull_face;
  logic         idle_position;

  psu_depth u_depth (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .stall             (stall_depth),
    .phase             (phase),
    .setup_start       (setup_start),
    .setup_prim        (setup_prim),
    .window            (window),
    .det_magnitude     (det_magnitude),
    .det_negative      (det_negative),
    .convert_a         (convert_a),
    .convert_b         (convert_b),
    .edges_box         (edges_box),
    .prim_fields       (prim_fields),
    .cull_cause        (cull_cause),
    .clockwise         (clockwise),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .ev_cull_invalid   (ev_cull_invalid),
    .ev_cull_zero_area (ev_cull_zero_area),
    .ev_cull_face      (ev_cull_face),
    .idle_position     (idle_position)
  );

  // BROADCAST
  logic                lane_valid;
  logic                lane_part;
  logic [8:0]          lane_row;
  logic                lane_last;
  logic [32*LANES-1:0] v0_a0;
  logic [32*LANES-1:0] d1_a0;
  logic [32*LANES-1:0] d1_a1;
  logic [32*LANES-1:0] d2_a0;
  logic [32*LANES-1:0] d2_a2;

  psu_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .stall       (stall_lanes),
    .beat_valid  (beat_valid),
    .beat_part   (beat_part),
    .beat_data   (beat_data),
    .beat_row    (beat_row),
    .beat_last   (beat_last),
    .lane_valid  (lane_valid),
    .lane_part   (lane_part),
    .lane_row    (lane_row),
    .lane_last   (lane_last),
    .v0_a0       (v0_a0),
    .d1_a0       (d1_a0),
    .d1_a1       (d1_a1),
    .d2_a0       (d2_a0),
    .d2_a2       (d2_a2)
  );

  // ATTRIBUTE LANES
  // Every lane carries the row word for its own clock gates. The ring takes it from lane 0, and
  // synthesis removes the unloaded copies in the other lanes.
  logic                 write_valid;
  logic [8:0]           write_row;
  logic                 write_last;
  logic [383:0]         write_data;
  logic                 next_valid;
  logic [8:0]           next_row;
  logic                 idle_lanes;
  logic                 lane_write_valid [LANES];
  logic [8:0]           lane_write_row [LANES];
  logic                 lane_write_last [LANES];
  logic [128/LANES-1:0] lane_write_v0 [LANES];
  logic [128/LANES-1:0] lane_write_d1 [LANES];
  logic [128/LANES-1:0] lane_write_d2 [LANES];
  logic                 lane_next_valid [LANES];
  logic [8:0]           lane_next_row [LANES];
  logic [LANES-1:0]     lane_idle;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    psu_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk         (clk_core),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .stall       (stall_lanes),
      .lane_valid  (lane_valid),
      .lane_part   (lane_part),
      .lane_row    (lane_row),
        .lane_last   (lane_last),
      .v0_a0       (v0_a0[32*i +: 32]),
      .d1_a0       (d1_a0[32*i +: 32]),
      .d1_a1       (d1_a1[32*i +: 32]),
      .d2_a0       (d2_a0[32*i +: 32]),
      .d2_a2       (d2_a2[32*i +: 32]),
      .write_valid (lane_write_valid[i]),
      .write_row   (lane_write_row[i]),
      .write_last  (lane_write_last[i]),
      .write_v0    (lane_write_v0[i]),
      .write_d1    (lane_write_d1[i]),
      .write_d2    (lane_write_d2[i]),
      .next_valid  (lane_next_valid[i]),
      .next_row    (lane_next_row[i]),
      .idle_lanes  (lane_idle[i])
    );
  end

  assign write_valid = lane_write_valid[0];
  assign write_row = lane_write_row[0];
  assign write_last = lane_write_last[0];
  assign next_valid = lane_next_valid[0];
  assign next_row = lane_next_row[0];

  // Scalar s of a row comes from lane s mod LANES, slot s div LANES.
  for (genvar s = 0; s < 4; s++) begin : g_scalar
    assign write_data[32*s +: 32] = lane_write_v0[s % LANES][32*(s / LANES) +: 32];
    assign write_data[128 + 32*s +: 32] = lane_write_d1[s % LANES][32*(s / LANES) +: 32];
    assign write_data[256 + 32*s +: 32] = lane_write_d2[s % LANES][32*(s / LANES) +: 32];
  end

  assign idle_lanes = &lane_idle;

  // RING
  logic [9:0] cfg_assert_level;
  logic [9:0] cfg_release_level;
  logic [8:0] attr_complete_count;
  logic       issue_valid;
  logic [7:0] issue_tag;
  logic       drop_valid;
  logic [7:0] drop_tag;
  logic [9:0] free_rows;
  logic [8:0] free_tags;
  logic       ev_retired;
  logic       ev_deferred;
  logic       ev_conflict_cycle;
  logic [1:0] ev_protocol_error;
  logic       idle_ring;

  psu_ring u_ring (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .stall_ring          (stall_ring),
    .cfg_assert_level    (cfg_assert_level),
    .cfg_release_level   (cfg_release_level),
    .alloc_valid         (alloc_valid),
    .alloc_rows          (alloc_rows),
    .alloc_tag           (alloc_tag),
    .alloc_row           (alloc_row),
    .write_valid         (write_valid),
    .write_row           (write_row),
    .write_last          (write_last),
    .write_data          (write_data),
    .next_valid          (next_valid),
    .next_row            (next_row),
    .attr_complete_count (attr_complete_count),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .drop_valid          (drop_valid),
    .drop_tag            (drop_tag),
    .ring_full_next      (ring_full_next),
    .conflict_next       (conflict_next),
    .ring_rd_valid       (ring_rd_valid),
    .ring_rd_ready       (ring_rd_ready),
    .ring_rd_addr        (ring_rd_addr),
    .ring_rd_rvalid      (ring_rd_rvalid),
    .ring_rd_rdata       (ring_rd_rdata),
    .launch_valid        (launch_valid),
    .launch_ready        (launch_ready),
    .launch_tag          (launch_tag),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_tag         (release_tag),
    .free_rows           (free_rows),
    .free_tags           (free_tags),
    .ev_retired          (ev_retired),
    .ev_deferred         (ev_deferred),
    .ev_conflict_cycle   (ev_conflict_cycle),
    .ev_protocol_error   (ev_protocol_error),
    .idle_ring           (idle_ring)
  );

  // COMMIT QUEUE
  logic ev_issued;
  logic idle_queue;

  psu_queue u_queue (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .stall               (stall_queue),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .attr_complete_count (attr_complete_count),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .drop_valid          (drop_valid),
    .drop_tag            (drop_tag),
    .queue_full_next     (queue_full_next),
    .rast_valid          (rast_valid),
    .rast_ready          (rast_ready),
    .rast_data           (rast_data),
    .rast_last           (rast_last),
    .ev_issued           (ev_issued),
    .idle_queue          (idle_queue)
  );

  // REGISTER PORT
  logic        reg_request;
  logic        reg_acknowledge;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;

  psu_reg_port u_reg_port (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .test_enable     (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_request     (reg_request),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .reg_acknowledge (reg_acknowledge),
    .held_rdata      (held_rdata)
  );

  // IDLE TERMS
  // While a beat is in the lanes, its primitive lies between acceptance and issue, so the input, position or queue
  // term is low as well: the lanes' term is never the only low one, and no port can tell it from a constant 1. Every
  // bench run checks this on every cycle. Synthesis, the mutants and the gate-level runs leave the assertion out.
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert (idle_lanes || !(idle_input && idle_position && idle_ring && idle_queue))
        else $error("psu: the lanes' idle term is the only low idle term");
    end
  end

  psu_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .reg_request       (reg_request),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .reg_acknowledge   (reg_acknowledge),
    .held_rdata        (held_rdata),
    .cfg_cull_mode     (cfg_cull_mode),
    .cfg_attr_count    (cfg_attr_count),
    .cfg_assert_level  (cfg_assert_level),
    .cfg_release_level (cfg_release_level),
    .ev_prim_accepted  (ev_prim_accepted),
    .ev_cull_invalid   (ev_cull_invalid),
    .ev_cull_zero_area (ev_cull_zero_area),
    .ev_cull_face      (ev_cull_face),
    .ev_issued         (ev_issued),
    .ev_retired        (ev_retired),
    .ev_deferred       (ev_deferred),
    .ev_conflict_cycle (ev_conflict_cycle),
    .ev_protocol_error (ev_protocol_error),
    .term_ring_full    (term_ring_full),
    .term_conflict     (term_conflict),
    .term_queue_full   (term_queue_full),
    .launch_ready      (launch_ready),
    .free_rows         (free_rows),
    .free_tags         (free_tags),
    .idle_input        (idle_input),
    .idle_position     (idle_position),
    .idle_lanes        (idle_lanes),
    .idle_ring         (idle_ring),
    .idle_queue        (idle_queue)
  );

  // PASS-THROUGH
  psu_passthrough u_passthrough (
    .clk    (clk_core),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // SCAN
  // Chains are stitched after synthesis, so the outputs are tied low until then.
  assign scan_out = 16'd0;

endmodule
