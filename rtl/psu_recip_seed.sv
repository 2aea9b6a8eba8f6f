// Reciprocal seed from a 128-entry table, exact in FP32.
module psu_recip_seed (
  input  logic [31:0] divisor,
  output logic [31:0] seed
);

  // Entry i holds floor(2**17 / (257 + 2i) + 1/2) - 256, the seed's top
  // fraction bits for a divisor fraction starting with i.
  function automatic logic [127:0][7:0] seed_table();
    logic [127:0][7:0] entries;
    for (int index = 0; index < 128; index++) begin
      entries[index] = 8'((2 ** 18 + 257 + 2 * index) / (2 * (257 + 2 * index)) - 256);
    end
    return entries;
  endfunction

  localparam logic [127:0][7:0] SEED_TABLE = seed_table();

  logic [7:0] exponent;
  logic       usable;
  logic       flushed;

  assign exponent = divisor[30:23];
  assign usable = (exponent != 8'd0) & (exponent != 8'hFF);

  // A divisor of 2**126 or more has a seed below 2**-126, which flushes to zero.
  assign flushed = exponent >= 8'd253;

  always_comb begin
    if (!usable) begin
      seed = 32'd0;
    end else if (flushed) begin
      seed = {divisor[31], 31'd0};
    end else begin
      seed = {divisor[31], 8'd253 - exponent, SEED_TABLE[divisor[22:16]], 15'd0};
    end
  end

endmodule
