// Reset synchronizer with asynchronous assertion and release at the second clock edge.
module psu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_n = sync_stage2;

endmodule
