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

endmodule
