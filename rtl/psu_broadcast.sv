// Broadcast copy stage of an attribute beat, one register copy beside each ring pair.
module psu_broadcast #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  stall,

  // ATTRIBUTE BEAT
  input  logic                  beat_valid,
  input  logic                  beat_part,
  input  logic [383:0]          beat_data,
  input  logic [8:0]            beat_row,
  input  logic                  beat_last,

  // V0 PAIR
  output logic                  lane_valid,
  output logic                  lane_part,
  output logic [8:0]            lane_row,
  output logic                  lane_last,
  output logic [32*LANES-1:0]   v0_a0,

  // D1 PAIR
  output logic [32*LANES-1:0]   d1_a0,
  output logic [32*LANES-1:0]   d1_a1,

  // D2 PAIR
  output logic [32*LANES-1:0]   d2_a0,
  output logic [32*LANES-1:0]   d2_a2
);

  // SCALAR SELECT
  logic [32*LANES-1:0] vertex_scalars [3];

  for (genvar v = 0; v < 3; v++) begin : g_vertex
    if (LANES == 4) begin : g_whole
      assign vertex_scalars[v] = beat_data[128*v +: 128];
    end else begin : g_half
      assign vertex_scalars[v] = beat_part ? beat_data[128*v + 64 +: 64] : beat_data[128*v +: 64];
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else if (!stall) begin
      lane_valid <= beat_valid;
    end
  end

  // COPIES PER PAIR
  // The three vertex-zero copies hold equal values. They are kept apart so that each drives only
  // the lanes above its own pair, and synthesis must not merge them.
  logic v0_clk;
  logic d1_clk;
  logic d2_clk;
  logic load;

  assign load = beat_valid & ~stall;

  psu_icg u_icg_v0 (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (v0_clk)
  );

  psu_icg u_icg_d1 (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (d1_clk)
  );

  psu_icg u_icg_d2 (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (d2_clk)
  );

  logic [32*LANES-1:0] v0_copy;
  logic [32*LANES-1:0] d1_copy;
  logic [32*LANES-1:0] d2_copy;

  (* keep *) always_ff @(posedge v0_clk) begin
    v0_copy <= vertex_scalars[0];
    lane_part <= beat_part;
    lane_row <= beat_row;
    lane_last <= beat_last;
  end

  (* keep *) always_ff @(posedge d1_clk) begin
    d1_copy <= vertex_scalars[0];
    d1_a1 <= vertex_scalars[1];
  end

  (* keep *) always_ff @(posedge d2_clk) begin
    d2_copy <= vertex_scalars[0];
    d2_a2 <= vertex_scalars[2];
  end

  assign v0_a0 = v0_copy;
  assign d1_a0 = d1_copy;
  assign d2_a0 = d2_copy;

endmodule
