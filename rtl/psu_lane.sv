// One attribute lane: vertex-zero scalar and the deltas of vertices one and two against it.
module psu_lane #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 stall,

  // ROW WORD
  input  logic                 lane_valid,
  input  logic                 lane_part,
  input  logic [8:0]           lane_row,
  input  logic                 lane_last,

  // OPERANDS
  input  logic [31:0]          v0_a0,
  input  logic [31:0]          d1_a0,
  input  logic [31:0]          d1_a1,
  input  logic [31:0]          d2_a0,
  input  logic [31:0]          d2_a2,

  // RING WRITE REGISTER
  output logic                 write_valid,
  output logic [8:0]           write_row,
  output logic                 write_last,
  output logic [128/LANES-1:0] write_v0,
  output logic [128/LANES-1:0] write_d1,
  output logic [128/LANES-1:0] write_d2,
  output logic                 next_valid,
  output logic [8:0]           next_row,
  output logic                 idle_lanes
);

  // VALID BITS
  logic stage_1_valid;
  logic stage_2_valid;
  logic stage_w_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_w_valid <= 1'b0;
    end else if (!stall) begin
      stage_1_valid <= lane_valid;
      stage_2_valid <= stage_1_valid;
      stage_w_valid <= stage_2_valid;
    end
  end

  // VERTEX ZERO AND ROW WORD
  logic        stage_1_clk;
  logic        stage_2_clk;
  logic        stage_w_clk;
  logic [31:0] stage_1_a0;
  logic [31:0] stage_2_a0;
  logic [31:0] stage_w_a0;
  logic        stage_1_part;
  logic        stage_2_part;
  logic        stage_w_part;
  logic [8:0]  stage_1_row;
  logic [8:0]  stage_2_row;
  logic        stage_1_last;
  logic        stage_2_last;

  psu_icg u_icg_stage_1 (
    .clk         (clk),
    .enable      (lane_valid & ~stall),
    .test_enable (test_enable),
    .gated_clk   (stage_1_clk)
  );

  psu_icg u_icg_stage_2 (
    .clk         (clk),
    .enable      (stage_1_valid & ~stall),
    .test_enable (test_enable),
    .gated_clk   (stage_2_clk)
  );

  psu_icg u_icg_stage_w (
    .clk         (clk),
    .enable      (stage_2_valid & ~stall),
    .test_enable (test_enable),
    .gated_clk   (stage_w_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    stage_1_a0 <= v0_a0;
    stage_1_part <= lane_part;
    stage_1_row <= lane_row;
    stage_1_last <= lane_last;
  end

  always_ff @(posedge stage_2_clk) begin
    stage_2_a0 <= stage_1_a0;
    stage_2_part <= stage_1_part;
    stage_2_row <= stage_1_row;
    stage_2_last <= stage_1_last;
  end

  always_ff @(posedge stage_w_clk) begin
    stage_w_a0 <= stage_2_a0;
    stage_w_part <= stage_2_part;
    write_row <= stage_2_row;
    write_last <= stage_2_last;
  end

  // SUBTRACTORS
  logic        subtract_enable;
  logic [31:0] stage_w_d1;
  logic [31:0] stage_w_d2;

  assign subtract_enable = (lane_valid | stage_1_valid | stage_2_valid) & ~stall;

  psu_fadd u_fadd_d1 (
    .clk         (clk),
    .enable      (subtract_enable),
    .test_enable (test_enable),
    .a           (d1_a1),
    .b           (d1_a0),
    .difference  (stage_w_d1)
  );

  psu_fadd u_fadd_d2 (
    .clk         (clk),
    .enable      (subtract_enable),
    .test_enable (test_enable),
    .a           (d2_a2),
    .b           (d2_a0),
    .difference  (stage_w_d2)
  );

  // ROW ASSEMBLY
  if (LANES == 2) begin : g_row_register
    logic        row_clk;
    logic [31:0] row_v0;
    logic [31:0] row_d1;
    logic [31:0] row_d2;

    // Part 0 of a beat moves from W into the row register at the edge at which part 1 enters W,
    // so W and the row register hold one complete row together.
    psu_icg u_icg_row (
      .clk         (clk),
      .enable      (stage_w_valid & ~stage_w_part & ~stall),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_v0 <= stage_w_a0;
      row_d1 <= stage_w_d1;
      row_d2 <= stage_w_d2;
    end

    assign write_v0 = {stage_w_a0, row_v0};
    assign write_d1 = {stage_w_d1, row_d1};
    assign write_d2 = {stage_w_d2, row_d2};
  end else begin : g_direct
    assign write_v0 = stage_w_a0;
    assign write_d1 = stage_w_d1;
    assign write_d2 = stage_w_d2;
  end

  // With two lanes only part 1 completes a row.
  assign write_valid = stage_w_valid & (LANES == 4 || stage_w_part);
  assign next_valid = stage_2_valid & (LANES == 4 || stage_2_part);
  assign next_row = stage_2_row;

  // STATUS
  assign idle_lanes = ~(lane_valid | stage_1_valid | stage_2_valid | stage_w_valid);

endmodule
