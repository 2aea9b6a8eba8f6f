// Exact signed 24 by 24 multiplier, two stages.
module psu_mul24 (
  input  logic               clk,
  input  logic               enable,
  input  logic               test_enable,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  output logic signed [47:0] product
);

  // CLOCK GATE
  logic gated_clk;

  psu_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // STAGE 1: BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of b pick 0, a or 2a, inverted for a negative digit, with
  // the +1 of the negation placed in the next row. The last digit's +1 needs
  // a row of its own. Sign extension is folded into constant ones that add up
  // to 2**48, so the rows add up to the product modulo 2**48.
  logic [24:0] multiplier_bits;
  logic [24:0] multiplicand;
  logic [47:0] rows [13];
  logic [47:0] row_sum;
  logic [47:0] row_carry;

  assign multiplier_bits = {b, 1'b0};
  assign multiplicand = {a[23], a};

  always_comb begin
    int   count;
    int   next_count;
    logic negative_previous;
    negative_previous = 1'b0;
    for (int k = 0; k < 12; k++) begin
      logic [2:0]  digit;
      logic        one;
      logic        two;
      logic [24:0] chosen;
      logic [24:0] bits;
      digit = multiplier_bits[2 * k +: 3];
      one = digit[1] ^ digit[0];
      two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      chosen = ({25{one}} & multiplicand) | ({25{two}} & {multiplicand[23:0], 1'b0});
      bits = chosen ^ {25{digit[2]}};
      if (k == 0) begin
        rows[k] = 48'({~bits[24], bits[24], bits});
      end else begin
        rows[k] = (48'({1'b1, ~bits[24], bits[23:0]}) << (2 * k)) | (48'(negative_previous) << (2 * k - 2));
      end
      negative_previous = digit[2];
    end
    rows[12] = 48'(negative_previous) << 22;

    // Carry-save reduction, thirteen rows to two
    count = 13;
    while (count > 2) begin
      for (int group = 0; group < count / 3; group++) begin
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;
        x = rows[3 * group];
        y = rows[3 * group + 1];
        z = rows[3 * group + 2];
        rows[2 * group] = x ^ y ^ z;
        rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      next_count = 2 * (count / 3);
      for (int rest = 0; rest < count % 3; rest++) begin
        rows[next_count + rest] = rows[3 * (count / 3) + rest];
      end
      count = next_count + count % 3;
    end
    row_sum = rows[0];
    row_carry = rows[1];
  end

  // STAGE 1 REGISTERS
  logic [47:0] stage1_sum;
  logic [47:0] stage1_carry;

  always_ff @(posedge gated_clk) begin
    stage1_sum <= row_sum;
    stage1_carry <= row_carry;
  end

  // STAGE 2: CARRY-PROPAGATE ADD
  logic [47:0] group_generate;
  logic [47:0] group_propagate;

  always_comb begin
    group_generate = stage1_sum & stage1_carry;
    group_propagate = stage1_sum ^ stage1_carry;
    for (int distance = 1; distance < 48; distance = distance * 2) begin
      for (int i = 47; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
  end

  // STAGE 2 REGISTER
  always_ff @(posedge gated_clk) begin
    product <= stage1_sum ^ stage1_carry ^ {group_generate[46:0], 1'b0};
  end

endmodule
