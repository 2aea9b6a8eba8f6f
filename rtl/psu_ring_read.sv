// Ring read port: request register, ready and the response valid.
module psu_ring_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_rd_valid,
  output logic       ring_rd_ready,
  input  logic [8:0] ring_rd_addr,
  output logic       ring_rd_rvalid,
  output logic       read_valid,     // read register 1
  output logic [8:0] read_row
);

  logic       ready_q;
  logic       read_valid_q;
  logic [8:0] read_row_q;
  logic [3:0] response_q;      // request in register 2, at the macros, selected, out

  assign ring_rd_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      read_valid_q <= 1'b0;
      response_q <= 4'd0;
    end else begin
      ready_q <= 1'b1;
      read_valid_q <= ring_rd_valid & ring_rd_ready;
      response_q <= {response_q[2:0], read_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= ring_rd_addr;
  end

  assign read_valid = read_valid_q;
  assign read_row = read_row_q;
  assign ring_rd_rvalid = response_q[3] & rst_n;

endmodule
