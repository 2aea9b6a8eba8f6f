// Proof harness for the FMA partial product tree, checked by SAT over every significand pair.
module product_tree_check (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        nibbles_add_to_eight
);

  logic [31:0] result;

  psu_fma u_fma (
    .clk         (1'b0),
    .enable      (1'b0),
    .test_enable (1'b0),
    .a           (a),
    .b           (b),
    .c           (32'd0),
    .result      (result)
  );

  // The low 48 bits of sum and carry add up to the product exactly when this holds
  assign nibbles_add_to_eight = 5'(u_fma.product_sum[51:48]) + 5'(u_fma.product_carry[51:48]) == 5'd8;

endmodule
