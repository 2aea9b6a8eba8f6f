// Two's complement integer to FP32, rounded to nearest even.
module psu_int_to_float #(
  parameter int WIDTH = 25
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [31:0]             result
);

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

  // MAGNITUDE
  // Leading zeros are counted on the one's complement, beside the
  // increment that completes the negation. The two counts differ only when
  // the magnitude is a power of two, which then lands one place higher, in
  // bit WIDTH of the shift. The sentinel bit makes -1 count WIDTH zeros.
  logic             sign;
  logic [WIDTH-1:0] ones;
  logic [WIDTH-1:0] trailing_ones;
  logic [WIDTH-1:0] magnitude;
  logic [6:0]       zeros;
  logic [WIDTH:0]   shifted;
  logic             power_of_two;
  logic [WIDTH+25:0] padded;

  assign sign = value[WIDTH-1];
  assign ones = value ^ {WIDTH{sign}};

  always_comb begin
    trailing_ones = ones;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        trailing_ones[i] = trailing_ones[i] & trailing_ones[i - distance];
      end
    end
  end

  assign magnitude = sign ? ones ^ {trailing_ones[WIDTH-2:0], 1'b1} : ones;
  assign zeros = leading_zeros({ones, 1'b1, {(127 - WIDTH){1'b0}}});
  assign shifted = {1'b0, magnitude} << zeros;
  assign power_of_two = shifted[WIDTH];
  assign padded = {shifted[WIDTH-1:0], 26'd0};

  // ROUND
  logic [23:0] mantissa;
  logic [23:0] mantissa_ones;
  logic [22:0] mantissa_next;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;
  logic [7:0]  exponent;

  assign mantissa = padded[WIDTH+25 -: 24];
  assign guard = padded[WIDTH+1];

  // Bit j of the magnitude falls below the guard bit when j + zeros + 25 < WIDTH
  always_comb begin
    sticky = 1'b0;
    for (int j = 0; j < WIDTH; j++) begin
      sticky = sticky | (magnitude[j] & (32'(zeros) + 32'(j) + 32'd25 < 32'(WIDTH)));
    end
  end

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
  assign exponent = 8'(126 + WIDTH) - 8'(zeros) + 8'(carry | power_of_two);

  assign result = (value == '0) ? 32'd0 : {sign, exponent, fraction};

endmodule
