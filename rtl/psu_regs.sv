// Configuration, counter and status registers, with the core side of the register handshake.
module psu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // REGISTER PORT CROSSING
  input  logic        reg_request,
  input  logic        held_we,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        reg_acknowledge,
  output logic [31:0] held_rdata,

  // CONFIGURATION
  output logic [1:0]  cfg_cull_mode,
  output logic [4:0]  cfg_attr_count,
  output logic [9:0]  cfg_assert_level,
  output logic [9:0]  cfg_release_level,

  // EVENTS
  input  logic        ev_prim_accepted,
  input  logic        ev_cull_invalid,
  input  logic        ev_cull_zero_area,
  input  logic        ev_cull_face,
  input  logic        ev_issued,
  input  logic        ev_retired,
  input  logic        ev_deferred,
  input  logic        ev_conflict_cycle,
  input  logic [1:0]  ev_protocol_error,

  // STATUS
  input  logic        term_ring_full,
  input  logic        term_conflict,
  input  logic        term_queue_full,
  input  logic        launch_ready,
  input  logic [9:0]  free_rows,
  input  logic [8:0]  free_tags,
  input  logic        idle_input,
  input  logic        idle_position,
  input  logic        idle_lanes,
  input  logic        idle_ring,
  input  logic        idle_queue
);

  // ADDRESSES
  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG          = 16'h0001;
  localparam logic [15:0] ADDRESS_RING_ASSERT     = 16'h0002;
  localparam logic [15:0] ADDRESS_RING_RELEASE    = 16'h0003;
  localparam logic [15:0] ADDRESS_COUNTER_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0005;
  localparam logic [15:0] ADDRESS_FREE            = 16'h0006;
  localparam logic [11:0] COUNTER_PAGE            = 12'h001;  // counters at 0x0010 to 0x001B
  localparam int          COUNTERS                = 12;

  localparam logic [31:0] BLOCK_ID = 32'h5053_0001;

  // LEVEL LIMITS
  localparam logic [9:0] LEVEL_LOW  = 10'd4;
  localparam logic [9:0] LEVEL_HIGH = 10'd448;
  localparam logic [4:0] COUNT_LOW  = 5'd4;
  localparam logic [4:0] COUNT_HIGH = 5'd16;

  logic        request_seen;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic        rdata_clk;

  logic [1:0]  cull_mode;
  logic [4:0]  attr_count;
  logic [4:0]  attr_count_written;
  logic [9:0]  ring_assert;
  logic [9:0]  ring_release;
  logic [9:0]  assert_level;
  logic [9:0]  release_level;
  logic        counter_enable;
  logic        counter_clear;
  logic        config_write;
  logic        assert_write;
  logic        release_write;
  logic        config_clk;
  logic        assert_clk;
  logic        release_clk;

  logic [1:0]  counter_event [COUNTERS];
  logic [31:0] counter_value [COUNTERS];
  logic        idle;

  // HANDSHAKE
  psu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_request),
    .q     (request_seen)
  );

  assign access       = request_seen && !reg_acknowledge;
  assign write_access = access && held_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_acknowledge <= 1'b0;
    end else if (access) begin
      reg_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      reg_acknowledge <= 1'b0;
    end
  end

  // WRITE DECODE
  assign config_write  = write_access && (held_addr == ADDRESS_CONFIG);
  assign assert_write  = write_access && (held_addr == ADDRESS_RING_ASSERT);
  assign release_write = write_access && (held_addr == ADDRESS_RING_RELEASE);
  assign counter_clear = write_access && (held_addr == ADDRESS_COUNTER_CONTROL) && held_wdata[1];

  // CONFIG
  always_comb begin
    attr_count_written = held_wdata[12:8];
    if (held_wdata[12:8] < COUNT_LOW) begin
      attr_count_written = COUNT_LOW;
    end else if (held_wdata[12:8] > COUNT_HIGH) begin
      attr_count_written = COUNT_HIGH;
    end
  end

  psu_icg u_config_icg (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cull_mode  <= 2'd0;
      attr_count <= 5'd4;
    end else begin
      cull_mode  <= held_wdata[1:0];
      attr_count <= attr_count_written;
    end
  end

  // RING WATERMARKS
  psu_icg u_assert_icg (
    .clk         (clk),
    .enable      (assert_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (assert_clk)
  );

  always_ff @(posedge assert_clk) begin
    if (!rst_n) begin
      ring_assert <= 10'd8;
    end else begin
      ring_assert <= held_wdata[9:0];
    end
  end

  psu_icg u_release_icg (
    .clk         (clk),
    .enable      (release_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (!rst_n) begin
      ring_release <= 10'd64;
    end else begin
      ring_release <= held_wdata[9:0];
    end
  end

  // LEVEL CLAMPS
  // The assert level stays below the upper limit and the release level above the assert level,
  // so that 4 <= assert < release <= 448 holds for any pair of writes in either order.
  always_comb begin
    assert_level = ring_assert;
    if (ring_assert < LEVEL_LOW) begin
      assert_level = LEVEL_LOW;
    end else if (ring_assert >= LEVEL_HIGH) begin
      assert_level = LEVEL_HIGH - 10'd1;
    end

    release_level = ring_release;
    if (ring_release <= assert_level) begin
      release_level = assert_level + 10'd1;
    end else if (ring_release > LEVEL_HIGH) begin
      release_level = LEVEL_HIGH;
    end
  end

  // The clamped levels are registered so that the ring sees them from flip-flops. A watermark
  // write reaches the ring one cycle after it takes effect here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_assert_level  <= 10'd8;
      cfg_release_level <= 10'd64;
    end else begin
      cfg_assert_level  <= assert_level;
      cfg_release_level <= release_level;
    end
  end

  assign cfg_cull_mode  = cull_mode;
  assign cfg_attr_count = attr_count;

  // COUNTER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_enable <= 1'b1;
    end else if (write_access && (held_addr == ADDRESS_COUNTER_CONTROL)) begin
      counter_enable <= held_wdata[0];
    end
  end

  // COUNTERS
  assign counter_event[0]  = {1'b0, ev_prim_accepted};
  assign counter_event[1]  = {1'b0, ev_cull_invalid};
  assign counter_event[2]  = {1'b0, ev_cull_zero_area};
  assign counter_event[3]  = {1'b0, ev_cull_face};
  assign counter_event[4]  = {1'b0, ev_issued};
  assign counter_event[5]  = {1'b0, ev_retired};
  assign counter_event[6]  = {1'b0, term_ring_full};
  assign counter_event[7]  = {1'b0, term_conflict};
  assign counter_event[8]  = {1'b0, term_queue_full};
  assign counter_event[9]  = {1'b0, ev_deferred};
  assign counter_event[10] = {1'b0, ev_conflict_cycle};
  assign counter_event[11] = ev_protocol_error;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    psu_regs_counter u_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .clear       (counter_clear),
      .increment   (counter_enable ? counter_event[index] : 2'd0),
      .count       (counter_value[index])
    );
  end

  // READ MUX
  assign idle = idle_input && idle_position && idle_lanes && idle_ring && idle_queue;

  always_comb begin
    read_value = '0;
    case (held_addr)
      ADDRESS_ID:              read_value = BLOCK_ID;
      ADDRESS_CONFIG:          read_value = {19'd0, attr_count, 6'd0, cull_mode};
      ADDRESS_RING_ASSERT:     read_value = {22'd0, ring_assert};
      ADDRESS_RING_RELEASE:    read_value = {22'd0, ring_release};
      ADDRESS_COUNTER_CONTROL: read_value = {31'd0, counter_enable};
      ADDRESS_STATUS:          read_value = {27'd0, launch_ready, term_queue_full, term_conflict, term_ring_full, idle};
      ADDRESS_FREE:            read_value = {7'd0, free_tags, 6'd0, free_rows};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (held_addr == {COUNTER_PAGE, 4'(index)}) begin
            read_value = counter_value[index];
          end
        end
      end
    endcase
  end

  // READ DATA
  psu_icg u_rdata_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    held_rdata <= held_we ? 32'd0 : read_value;
  end

endmodule
