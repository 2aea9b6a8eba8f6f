// Reciprocal seed interpolated in a 64-entry table, exact in FP32.
module psu_recip_seed (
  input  logic [31:0] divisor,
  output logic [31:0] seed
);

  // TABLES
  // K[i] = floor(2**22 / (64 + i) + 1/2) and D[i] = K[i] - K[i + 1]. The
  // table also holds 3 D[i], so the multiply takes radix-4 digits without an
  // adder in front of the tree.
  function automatic logic [16:0] knot(input int index);
    return 17'((2 ** 23 + 64 + index) / (2 * (64 + index)));
  endfunction

  function automatic logic [63:0][16:0] knot_table();
    logic [63:0][16:0] entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = knot(index);
    end
    return entries;
  endfunction

  function automatic logic [63:0][11:0] slope_table(input int multiple);
    logic [63:0][11:0] entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = 12'(multiple * (int'(knot(index)) - int'(knot(index + 1))));
    end
    return entries;
  endfunction

  localparam logic [63:0][16:0] KNOT_TABLE = knot_table();
  localparam logic [63:0][11:0] SLOPE_TABLE = slope_table(1);
  localparam logic [63:0][11:0] TRIPLE_SLOPE_TABLE = slope_table(3);

  // LOOKUP
  logic [5:0]  segment;
  logic [9:0]  position;
  logic [16:0] knot_value;
  logic [11:0] slope;
  logic [11:0] triple_slope;

  assign segment = divisor[22:17];
  assign position = divisor[16:7];
  assign knot_value = KNOT_TABLE[segment];
  assign slope = SLOPE_TABLE[segment];
  assign triple_slope = TRIPLE_SLOPE_TABLE[segment];

  // INTERPOLATION TREE
  // q = K - floor(D u / 2**10) is formed as ~q = ~K + floor(D u / 2**10), so
  // the knot enters the product tree inverted beside the five radix-4 rows
  // and the top 17 bits of the sum are q inverted. The sum stays below 2**27.
  logic [26:0] rows [6];
  logic [26:0] row_sum;
  logic [26:0] row_carry;

  always_comb begin
    int count;
    int next_count;
    for (int k = 0; k < 5; k++) begin
      logic [1:0]  digit;
      logic [11:0] multiple;
      digit = position[2 * k +: 2];
      multiple = ({12{digit == 2'd1}} & slope)
               | ({12{digit == 2'd2}} & {slope[10:0], 1'b0})
               | ({12{digit == 2'd3}} & triple_slope);
      rows[k] = 27'(multiple) << (2 * k);
    end
    rows[5] = {~knot_value, 10'd0};

    // Carry-save reduction, six rows to two
    count = 6;
    while (count > 2) begin
      for (int group = 0; group < count / 3; group++) begin
        logic [26:0] x;
        logic [26:0] y;
        logic [26:0] z;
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

  // CARRY-PROPAGATE ADD
  logic [26:0] group_generate;
  logic [26:0] group_propagate;
  logic [14:0] fraction;

  always_comb begin
    group_generate = row_sum & row_carry;
    group_propagate = row_sum ^ row_carry;
    for (int distance = 1; distance < 27; distance = distance * 2) begin
      for (int i = 26; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
  end

  assign fraction = ~(row_sum[24:10] ^ row_carry[24:10] ^ group_generate[23:9]);

  // EXPONENT
  // q is 2**16 in segment 0 for u = 0 and 1 only, where D[0] u < 2**10, and
  // has bit 15 set everywhere else. That case is taken from the divisor
  // rather than from the adder's top bit, which keeps the exponent and the
  // flush off the adder path.
  logic [7:0] exponent;
  logic       usable;
  logic       full;                 // q = 2**16, fraction bits zero
  logic [7:0] seed_exponent;
  logic [7:0] seed_exponent_up;
  logic       flushed;

  assign exponent = divisor[30:23];
  assign usable = (exponent != 8'd0) & (exponent != 8'hFF);
  assign full = (segment == 6'd0) & (position[9:1] == 9'd0);
  assign seed_exponent = 8'd253 - exponent;
  assign seed_exponent_up = 8'd254 - exponent;

  // The seed of a divisor of 2**126 or more falls below 2**-126 and flushes,
  // unless q = 2**16 makes it exactly 2**-126.
  assign flushed = (exponent == 8'd254) | ((exponent == 8'd253) & ~full);

  // RESULT
  always_comb begin
    if (!usable) begin
      seed = 32'd0;
    end else if (flushed) begin
      seed = {divisor[31], 31'd0};
    end else if (full) begin
      seed = {divisor[31], seed_exponent_up, 23'd0};
    end else begin
      seed = {divisor[31], seed_exponent, fraction, 8'd0};
    end
  end

endmodule
