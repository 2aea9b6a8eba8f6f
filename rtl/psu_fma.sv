// FP32 fused multiply-add with one rounding, subnormals flushed to zero, four stages.
module psu_fma (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // The sum field is 76 bits. The product sits in bits [47:0] and the
  // addend is placed at [73:50] and shifted right from there.

  // SUM AND SUM PLUS ONE
  function automatic logic [151:0] compound_sum(input logic [75:0] x, input logic [75:0] y);
    logic [75:0] half_sum;
    logic [75:0] group_generate;
    logic [75:0] group_propagate;
    logic [75:0] sum_zero;
    logic [75:0] sum_one;
    half_sum = x ^ y;
    group_generate = x & y;
    group_propagate = half_sum;
    for (int distance = 1; distance < 76; distance = distance * 2) begin
      for (int i = 75; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    sum_zero = half_sum ^ {group_generate[74:0], 1'b0};
    sum_one = half_sum ^ {group_generate[74:0] | group_propagate[74:0], 1'b1};
    return {sum_one, sum_zero};
  endfunction

  // LEADING ZEROS OF 128 BITS
  function automatic logic [6:0] leading_zeros(input logic [127:0] x);
    logic [127:0] node_valid;
    logic [6:0]   node_count [128];
    for (int i = 0; i < 128; i++) begin
      node_valid[i] = x[i];
      node_count[i] = '0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        if (node_valid[2 * i + 1]) begin
          node_count[i] = node_count[2 * i + 1];
        end else begin
          node_count[i] = node_count[2 * i] | 7'(1 << (level - 1));
        end
        node_valid[i] = node_valid[2 * i + 1] | node_valid[2 * i];
      end
    end
    return node_count[0];
  endfunction

  // CLOCK GATE
  logic gated_clk;

  psu_icg u_icg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // STAGE 1: OPERANDS
  // Zero and subnormal products take the special path, so the multiplier
  // always sees the hidden bit set.
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic [23:0] a_significand;
  logic [23:0] c_significand;
  logic        product_sign;
  logic        effective_subtract;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign c_exponent = c[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;
  assign a_nan = (a_exponent == 8'hFF) & (a[22:0] != '0);
  assign b_nan = (b_exponent == 8'hFF) & (b[22:0] != '0);
  assign c_nan = (c_exponent == 8'hFF) & (c[22:0] != '0);
  assign a_inf = (a_exponent == 8'hFF) & (a[22:0] == '0);
  assign b_inf = (b_exponent == 8'hFF) & (b[22:0] == '0);
  assign c_inf = (c_exponent == 8'hFF) & (c[22:0] == '0);
  assign a_significand = {1'b1, a[22:0]};
  assign c_significand = {1'b1, c[22:0]};
  assign product_sign = a[31] ^ b[31];
  assign effective_subtract = product_sign ^ c[31];

  // STAGE 1: SPECIAL RESULTS
  logic        product_zero;
  logic        product_inf;
  logic        result_nan;
  logic        special;
  logic [31:0] special_value;

  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;
  assign result_nan = a_nan | b_nan | c_nan | (product_inf & product_zero) | (product_inf & c_inf & effective_subtract);
  assign special = result_nan | product_inf | c_inf | product_zero;

  always_comb begin
    if (result_nan) begin
      special_value = QUIET_NAN;
    end else if (product_inf) begin
      special_value = {product_sign, 8'hFF, 23'd0};
    end else if (c_inf) begin
      special_value = {c[31], 8'hFF, 23'd0};
    end else if (c_zero) begin
      special_value = {product_sign & c[31], 31'd0};
    end else begin
      special_value = c;
    end
  end

  // STAGE 1: BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of b's significand pick 0, a or 2a, inverted for a
  // negative digit, with the +1 of the negation placed in the next row. Sign
  // extension is folded into constant ones, so the thirteen rows add up to
  // exactly P + 2**51 and no carry is lost below bit 52. The top nibbles of
  // sum and carry always add up to 8 (a SAT proof in the unit tests), so the
  // low 48 bits alone add up to P and the rest is dropped.
  logic [26:0] multiplier_bits;
  logic [51:0] product_rows [13];
  logic [51:0] product_sum;
  logic [51:0] product_carry;

  assign multiplier_bits = {2'b00, 1'b1, b[22:0], 1'b0};

  always_comb begin
    int   count;
    int   next_count;
    logic negative_previous;
    negative_previous = 1'b0;
    for (int k = 0; k < 13; k++) begin
      logic [2:0]  digit;
      logic        one;
      logic        two;
      logic [24:0] chosen;
      logic [24:0] bits;
      digit = multiplier_bits[2 * k +: 3];
      one = digit[1] ^ digit[0];
      two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      chosen = ({25{one}} & {1'b0, a_significand}) | ({25{two}} & {a_significand, 1'b0});
      bits = chosen ^ {25{digit[2]}};
      if (k == 0) begin
        product_rows[k] = 52'({~digit[2], digit[2], digit[2], bits});
      end else begin
        product_rows[k] = (52'({1'b1, ~digit[2], bits}) << (2 * k)) | (52'(negative_previous) << (2 * k - 2));
      end
      negative_previous = digit[2];
    end

    // Carry-save reduction, thirteen rows to two
    count = 13;
    while (count > 2) begin
      for (int group = 0; group < count / 3; group++) begin
        logic [51:0] x;
        logic [51:0] y;
        logic [51:0] z;
        x = product_rows[3 * group];
        y = product_rows[3 * group + 1];
        z = product_rows[3 * group + 2];
        product_rows[2 * group] = x ^ y ^ z;
        product_rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      next_count = 2 * (count / 3);
      for (int rest = 0; rest < count % 3; rest++) begin
        product_rows[next_count + rest] = product_rows[3 * (count / 3) + rest];
      end
      count = next_count + count % 3;
    end
    product_sum = product_rows[0];
    product_carry = product_rows[1];
  end

  // STAGE 1: ADDEND ALIGNMENT
  // shift = ea + eb - ec - 100 places the addend against the product. At
  // zero or below the addend is left at [73:50], which is exact because the
  // product then lies wholly below its guard bit.
  logic signed [9:0] shift;
  logic              addend_above;
  logic              addend_below;
  logic [97:0]       addend_wide;
  logic [75:0]       addend_aligned;
  logic              addend_sticky;
  logic [9:0]        exponent_base;

  assign shift = 10'(a_exponent) + 10'(b_exponent) - 10'(c_exponent) - 10'sd100;
  assign addend_above = (shift <= 10'sd0) & ~c_zero;
  assign addend_below = (shift >= 10'sd74) | c_zero;
  assign addend_wide = {c_significand, 74'd0} >> shift[6:0];

  always_comb begin
    if (addend_above) begin
      addend_aligned = {2'b00, c_significand, 50'd0};
      addend_sticky = 1'b0;
    end else if (addend_below) begin
      addend_aligned = '0;
      addend_sticky = ~c_zero;
    end else begin
      addend_aligned = {2'b00, addend_wide[97:24]};
      addend_sticky = addend_wide[23:0] != '0;
    end
  end

  // Biased result exponent before the leading-zero correction
  assign exponent_base = addend_above ? 10'(c_exponent) + 10'd1 : 10'(a_exponent) + 10'(b_exponent) - 10'd99;

  // STAGE 1 REGISTERS
  // The aligned addend never reaches bits 75 and 74, so after the inversion
  // they equal the subtract flag and are not stored.
  logic [47:0] stage1_product_sum;
  logic [47:0] stage1_product_carry;
  logic [73:0] stage1_addend;
  logic        stage1_sticky;
  logic        stage1_subtract;
  logic        stage1_product_sign;
  logic        stage1_addend_sign;
  logic [9:0]  stage1_exponent;
  logic        stage1_special;
  logic [31:0] stage1_special_value;

  always_ff @(posedge gated_clk) begin
    stage1_product_sum <= product_sum[47:0];
    stage1_product_carry <= product_carry[47:0];
    stage1_addend <= effective_subtract ? ~addend_aligned[73:0] : addend_aligned[73:0];
    stage1_sticky <= addend_sticky;
    stage1_subtract <= effective_subtract;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= c[31];
    stage1_exponent <= exponent_base;
    stage1_special <= special;
    stage1_special_value <= special_value;
  end

  // STAGE 2: CARRY-SAVE MERGE AND WIDE ADD
  // With effective subtraction the addend arrives inverted, so sum_zero is
  // P - X - 1 and sum_one is P - X. A sticky addend means the true value lies
  // between the two, so sum_zero is its floor. A negative P - X is exact, and
  // its magnitude is the complement of sum_zero.
  logic [75:0]  merge_first;
  logic [75:0]  merge_second;
  logic [75:0]  merge_third;
  logic [75:0]  merge_sum;
  logic [75:0]  merge_carry;
  logic [151:0] sums;
  logic [75:0]  sum_zero;
  logic [75:0]  sum_one;
  logic         difference_negative;
  logic [74:0]  magnitude;
  logic         result_sign;

  assign merge_first = {28'd0, stage1_product_sum};
  assign merge_second = {28'd0, stage1_product_carry};
  assign merge_third = {{2{stage1_subtract}}, stage1_addend};
  assign merge_sum = merge_first ^ merge_second ^ merge_third;
  assign merge_carry = ((merge_first & merge_second) | (merge_first & merge_third) | (merge_second & merge_third)) << 1;
  assign sums = compound_sum(merge_sum, merge_carry);
  assign sum_zero = sums[75:0];
  assign sum_one = sums[151:76];
  assign difference_negative = stage1_subtract & ~stage1_sticky & sum_one[75];

  always_comb begin
    if (difference_negative) begin
      magnitude = ~sum_zero[74:0];
    end else if (stage1_subtract & ~stage1_sticky) begin
      magnitude = sum_one[74:0];
    end else begin
      magnitude = sum_zero[74:0];
    end
  end

  assign result_sign = difference_negative ? stage1_addend_sign : stage1_product_sign;

  // STAGE 2 REGISTERS
  logic [74:0] stage2_magnitude;
  logic        stage2_sticky;
  logic        stage2_sign;
  logic [9:0]  stage2_exponent;
  logic        stage2_special;
  logic [31:0] stage2_special_value;

  always_ff @(posedge gated_clk) begin
    stage2_magnitude <= magnitude;
    stage2_sticky <= stage1_sticky;
    stage2_sign <= result_sign;
    stage2_exponent <= stage1_exponent;
    stage2_special <= stage1_special;
    stage2_special_value <= stage1_special_value;
  end

  // STAGE 3: NORMALIZE
  // Sticky, both exponent candidates and their range checks are formed here,
  // beside the shift, so rounding only has to pick one.
  logic [6:0]        zeros;
  logic [74:0]       normalized;
  logic              shifted_sticky;
  logic signed [9:0] exponent_unrounded;
  logic signed [9:0] exponent_carried;

  assign zeros = leading_zeros({stage2_magnitude, 53'd0});
  assign normalized = stage2_magnitude << zeros;

  // Bit j of the magnitude falls below the guard bit when j + zeros < 50
  always_comb begin
    shifted_sticky = 1'b0;
    for (int j = 0; j < 50; j++) begin
      shifted_sticky = shifted_sticky | (stage2_magnitude[j] & (32'(zeros) + 32'(j) < 32'd50));
    end
  end

  assign exponent_unrounded = stage2_exponent - 10'(zeros);
  assign exponent_carried = stage2_exponent + 10'd1 - 10'(zeros);

  // STAGE 3 REGISTERS
  logic [24:0] stage3_normalized;
  logic [7:0]  stage3_exponent_unrounded;
  logic [7:0]  stage3_exponent_carried;
  logic        stage3_overflow_unrounded;
  logic        stage3_overflow_carried;
  logic        stage3_underflow_unrounded;
  logic        stage3_underflow_carried;
  logic        stage3_sticky;
  logic        stage3_sign;
  logic        stage3_special;
  logic [31:0] stage3_special_value;

  always_ff @(posedge gated_clk) begin
    stage3_normalized <= normalized[74:50];
    stage3_exponent_unrounded <= exponent_unrounded[7:0];
    stage3_exponent_carried <= exponent_carried[7:0];
    stage3_overflow_unrounded <= exponent_unrounded >= 10'sd255;
    stage3_overflow_carried <= exponent_carried >= 10'sd255;
    stage3_underflow_unrounded <= exponent_unrounded <= 10'sd0;
    stage3_underflow_carried <= exponent_carried <= 10'sd0;
    stage3_sticky <= shifted_sticky | stage2_sticky;
    stage3_sign <= stage2_sign;
    stage3_special <= stage2_special;
    stage3_special_value <= stage2_special_value;
  end

  // STAGE 4: ROUND
  logic [23:0] mantissa;
  logic [23:0] mantissa_ones;
  logic [22:0] mantissa_next;
  logic        guard;
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        exact_zero;
  logic        overflow;
  logic        underflow;

  assign mantissa = stage3_normalized[24:1];
  assign guard = stage3_normalized[0];
  assign round_up = guard & (stage3_sticky | mantissa[0]);

  // Increment by a prefix of trailing ones
  always_comb begin
    mantissa_ones = mantissa;
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      for (int i = 23; i >= distance; i--) begin
        mantissa_ones[i] = mantissa_ones[i] & mantissa_ones[i - distance];
      end
    end
  end

  assign mantissa_next = mantissa[22:0] ^ {mantissa_ones[21:0], 1'b1};
  assign carry = round_up & mantissa_ones[23];
  assign fraction = round_up ? mantissa_next : mantissa[22:0];
  assign exponent = carry ? stage3_exponent_carried : stage3_exponent_unrounded;
  assign overflow = carry ? stage3_overflow_carried : stage3_overflow_unrounded;
  assign underflow = carry ? stage3_underflow_carried : stage3_underflow_unrounded;
  assign exact_zero = ~stage3_normalized[24];

  // STAGE 4 REGISTER
  always_ff @(posedge gated_clk) begin
    if (stage3_special) begin
      result <= stage3_special_value;
    end else if (exact_zero) begin
      result <= 32'd0;
    end else if (overflow) begin
      result <= {stage3_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result <= {stage3_sign, 31'd0};
    end else begin
      result <= {stage3_sign, exponent, fraction};
    end
  end

endmodule
