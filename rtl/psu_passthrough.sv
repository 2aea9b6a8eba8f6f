// Texture return bus carried across the block in two register stages.
module psu_passthrough (
  input  logic         clk,
  input  logic [271:0] pt_in,
  output logic [271:0] pt_out
);

  // The bus has no reset, enable or clock gate, so it runs in either reset and in every mode.
  logic [271:0] stage_east;  // placed at the east edge
  logic [271:0] stage_west;  // placed at the west edge

  always_ff @(posedge clk) begin
    stage_east <= pt_in;
  end

  always_ff @(posedge clk) begin
    stage_west <= stage_east;
  end

  assign pt_out = stage_west;

endmodule
