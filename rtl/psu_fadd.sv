// FP32 subtractor, difference = a - b rounded once, subnormals flushed to zero, three stages.
module psu_fadd (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] difference
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // The sum field is 28 bits. The larger operand's significand sits at
  // [26:3] and the smaller one is shifted right from there.

  // LEADING ZEROS OF 32 BITS
  function automatic logic [4:0] leading_zeros(input logic [31:0] x);
    logic [31:0] node_valid;
    logic [4:0]  node_count [32];
    for (int i = 0; i < 32; i++) begin
      node_valid[i] = x[i];
      node_count[i] = '0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        if (node_valid[2 * i + 1]) begin
          node_count[i] = node_count[2 * i + 1];
        end else begin
          node_count[i] = node_count[2 * i] | 5'(1 << (level - 1));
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
  // The subtrahend takes part with its sign inverted. A subnormal is cleared
  // only after alignment, and only as the smaller operand, because a larger
  // subnormal means both operands are zeros, which is a special result.
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        b_sign;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        effective_subtract;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != '0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != '0);
  assign a_inf = (a[30:23] == 8'hFF) & (a[22:0] == '0);
  assign b_inf = (b[30:23] == 8'hFF) & (b[22:0] == '0);
  assign b_sign = ~b[31];
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};
  assign effective_subtract = a[31] ^ b_sign;

  // STAGE 1: SPECIAL RESULTS
  logic        special;
  logic [31:0] special_value;

  assign special = a_nan | b_nan | a_inf | b_inf | (a_zero & b_zero);

  always_comb begin
    if (a_nan | b_nan | (a_inf & b_inf & effective_subtract)) begin
      special_value = QUIET_NAN;
    end else if (a_inf) begin
      special_value = {a[31], 8'hFF, 23'd0};
    end else if (b_inf) begin
      special_value = {b_sign, 8'hFF, 23'd0};
    end else begin
      special_value = {a[31] & b_sign, 31'd0};
    end
  end

  // STAGE 1: ALIGNMENT BOTH WAYS
  // Each operand is aligned as if the other were larger, while the
  // magnitudes are compared. A subnormal compares below every normal and
  // meets only zeros, so the raw fields are compared.
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic        a_sticky;
  logic        b_sticky;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  always_comb begin
    b_aligned = (a_minus_b >= 8'd27) ? 27'd0 : {b_significand, 3'd0} >> a_minus_b[4:0];
    a_aligned = (b_minus_a >= 8'd27) ? 27'd0 : {a_significand, 3'd0} >> b_minus_a[4:0];

    // Bit j of the significand is lost when the distance exceeds j + 3
    b_sticky = 1'b0;
    a_sticky = 1'b0;
    for (int j = 0; j < 24; j++) begin
      b_sticky = b_sticky | (b_significand[j] & (a_minus_b > 8'(j + 3)));
      a_sticky = a_sticky | (a_significand[j] & (b_minus_a > 8'(j + 3)));
    end
  end

  // STAGE 1 REGISTERS
  // Only bits that carry information are stored. The hidden bit and the
  // small operand's top bit (the subtract flag) are restored in stage 2, and
  // the special value's copied and zero bits in stage 3.
  logic [22:0] stage1_large_fraction;
  logic [26:0] stage1_small;
  logic        stage1_sticky;
  logic        stage1_subtract;
  logic        stage1_sign;
  logic [7:0]  stage1_exponent;
  logic        stage1_special;
  logic [2:0]  stage1_special_fields;     // sign, exponent of all ones, quiet bit

  always_ff @(posedge gated_clk) begin
    stage1_large_fraction <= a_larger ? a[22:0] : b[22:0];
    stage1_small <= (a_larger ? (b_aligned & {27{~b_zero}}) : (a_aligned & {27{~a_zero}})) ^ {27{effective_subtract}};
    stage1_sticky <= a_larger ? (b_sticky & ~b_zero) : (a_sticky & ~a_zero);
    stage1_subtract <= effective_subtract;
    stage1_sign <= a_larger ? a[31] : b_sign;
    stage1_exponent <= a_larger ? a[30:23] : b[30:23];
    stage1_special <= special;
    stage1_special_fields <= {special_value[31], special_value[23:22]};
  end

  // STAGE 2: ADD
  // A sticky subtrahend leaves out the carry in, which gives the floor of
  // the exact difference. Sticky then stands for the fraction below it.
  logic        carry_in;
  logic [27:0] addend;
  logic [27:0] small_operand;
  logic [27:0] sum;
  logic [4:0]  zeros;

  assign carry_in = stage1_subtract & ~stage1_sticky;
  assign addend = {2'b01, stage1_large_fraction, 3'd0};
  assign small_operand = {stage1_subtract, stage1_small};

  always_comb begin
    logic [27:0] group_generate;
    logic [27:0] group_propagate;
    group_generate = addend & small_operand;
    group_propagate = addend ^ small_operand;
    group_generate[0] = group_generate[0] | (group_propagate[0] & carry_in);
    for (int distance = 1; distance < 28; distance = distance * 2) begin
      for (int i = 27; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    sum = addend ^ small_operand ^ {group_generate[26:0], carry_in};
  end

  assign zeros = leading_zeros({sum, 4'd0});

  // STAGE 2 REGISTERS
  logic [27:0] stage2_sum;
  logic [4:0]  stage2_zeros;
  logic        stage2_sticky;
  logic        stage2_sign;
  logic [7:0]  stage2_exponent;
  logic        stage2_special;
  logic [2:0]  stage2_special_fields;

  always_ff @(posedge gated_clk) begin
    stage2_sum <= sum;
    stage2_zeros <= zeros;
    stage2_sticky <= stage1_sticky;
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_special <= stage1_special;
    stage2_special_fields <= stage1_special_fields;
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic [27:0]       normalized;
  logic [23:0]       mantissa;
  logic [23:0]       mantissa_ones;
  logic [22:0]       mantissa_next;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exponent_unrounded;
  logic signed [9:0] exponent_carried;
  logic [7:0]        exponent;
  logic              exact_zero;
  logic              overflow;
  logic              underflow;

  assign normalized = stage2_sum << stage2_zeros;
  assign mantissa = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = (normalized[2:0] != '0) | stage2_sticky;
  assign round_up = guard & (sticky | mantissa[0]);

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

  // The larger operand's exponent belongs to bit 26 of the sum
  assign exponent_unrounded = 10'(stage2_exponent) + 10'd1 - 10'(stage2_zeros);
  assign exponent_carried = 10'(stage2_exponent) + 10'd2 - 10'(stage2_zeros);
  assign exponent = carry ? exponent_carried[7:0] : exponent_unrounded[7:0];
  assign overflow = carry ? exponent_carried >= 10'sd255 : exponent_unrounded >= 10'sd255;
  assign underflow = carry ? exponent_carried <= 10'sd0 : exponent_unrounded <= 10'sd0;
  assign exact_zero = ~normalized[27];

  // STAGE 3 REGISTER
  always_ff @(posedge gated_clk) begin
    if (stage2_special) begin
      difference <= {stage2_special_fields[2], {8{stage2_special_fields[1]}}, stage2_special_fields[0], 22'd0};
    end else if (exact_zero) begin
      difference <= 32'd0;
    end else if (overflow) begin
      difference <= {stage2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      difference <= {stage2_sign, 31'd0};
    end else begin
      difference <= {stage2_sign, exponent, fraction};
    end
  end

endmodule
