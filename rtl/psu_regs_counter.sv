// Wrapping 32-bit event counter whose clear wins over a coincident event.
module psu_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic counter_clk;

  psu_icg u_icg (
    .clk         (clk),
    .enable      (!rst_n || clear || (increment != 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + {30'd0, increment};
    end
  end

endmodule
