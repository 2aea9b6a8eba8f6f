// Depth plane: reciprocal of the determinant, z gradients and the descriptor register.
module psu_depth (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,

  // PRIMITIVE
  input  logic [1:0]   phase,
  input  logic         setup_start,
  input  logic [399:0] setup_prim,

  // POSITION SETUP
  input  logic [8:0]   window,
  input  logic [49:0]  det_magnitude,
  input  logic         det_negative,
  input  logic [24:0]  convert_a,
  input  logic [24:0]  convert_b,
  input  logic [360:0] edges_box,
  input  logic [34:0]  prim_fields,
  input  logic [1:0]   cull_cause,
  input  logic         clockwise,

  // DESCRIPTOR
  output logic         desc_valid,
  output logic [511:0] desc_data,
  output logic         ev_cull_invalid,
  output logic         ev_cull_zero_area,
  output logic         ev_cull_face,
  output logic         idle_position
);

  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;
  localparam logic [31:0] SIGN = 32'h80000000;

  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_INVALID = 2'd1;
  localparam logic [1:0] CAUSE_ZERO_AREA = 2'd2;
  localparam logic [1:0] CAUSE_FACE = 2'd3;

  // r is finite and below 2 in magnitude, so only its zero needs care.
  function automatic logic [31:0] times_256(logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return value & SIGN;
    end
    return {value[31], value[30:23] + 8'd8, value[22:0]};
  endfunction

  // The value is the float of an integer below 2^24, so its exponent is 0 or at least 127.
  function automatic logic [31:0] over_256(logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return value;
    end
    return {value[31], value[30:23] - 8'd8, value[22:0]};
  endfunction

  // SCHEDULE
  // Cycle c of a primitive follows the c-th edge without a stall after its entry edge, and
  // load[c] enables the registers that it fills at that edge. The local one-hot copy of the
  // phase is registered one cycle ahead from the input stage's counter.
  logic [3:0]  slot;               // one-hot phase
  logic [33:0] at_cycle;
  logic [34:0] load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 4'b0001;
    end else begin
      slot <= 4'b0001 << (stall ? phase : phase + 2'd1);
    end
  end

  for (genvar c = 0; c < 34; c++) begin : g_cycle
    assign at_cycle[c] = window[c/4] & slot[c % 4];
    assign load[c+1] = at_cycle[c] & ~stall;
  end

  assign load[0] = setup_start;

  // DEPTHS
  // z_1 is used at cycle 3, z_2 at cycle 6, and z_0 until cycle 23. Odd stages store the
  // complement, because the kit's flip-flops have only an inverted output and a plain copy would
  // need an inverter per bit.
  logic        z_entry_clk;
  logic [31:0] z0_entry;
  logic [31:0] z1_entry;
  logic [31:0] z2_entry;
  logic        z_4_clk;
  logic [31:0] z0_4_stored;
  logic [31:0] z2_4_stored;
  logic [31:0] z2_4;
  logic [31:0] z0_stage [6];

  psu_icg u_icg_z_entry (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (test_enable),
    .gated_clk   (z_entry_clk)
  );

  always_ff @(posedge z_entry_clk) begin
    z0_entry <= setup_prim[64 +: 32];
    z1_entry <= setup_prim[192 +: 32];
    z2_entry <= setup_prim[320 +: 32];
  end

  psu_icg u_icg_z_4 (
    .clk         (clk),
    .enable      (load[4]),
    .test_enable (test_enable),
    .gated_clk   (z_4_clk)
  );

  always_ff @(posedge z_4_clk) begin
    z0_4_stored <= ~z0_entry;
    z2_4_stored <= ~z2_entry;
  end

  assign z0_stage[0] = z0_entry;
  assign z0_stage[1] = ~z0_4_stored;
  assign z2_4 = ~z2_4_stored;

  for (genvar j = 2; j < 6; j++) begin : g_z0
    logic        z0_clk;
    logic [31:0] z0;

    psu_icg u_icg (
      .clk         (clk),
      .enable      (load[4*j]),
      .test_enable (test_enable),
      .gated_clk   (z0_clk)
    );

    always_ff @(posedge z0_clk) begin
      z0 <= (j % 2 == 1) ? ~z0_stage[j-1] : z0_stage[j-1];
    end

    assign z0_stage[j] = (j % 2 == 1) ? ~z0 : z0;
  end

  // DETERMINANT TO FLOAT
  // Edge 6 shifts the magnitude by whole nibbles so that its leading one lies in the top nibble
  // of a 28-bit field, with the bits below in a sticky bit. Edge 7 finishes the shift and rounds.
  // A combinational conversion of 50 bits does not fit in one cycle.
  logic [51:0] padded;
  logic [12:0] nibble_nonzero;
  logic [12:0] leading;
  logic [27:0] normal_bits_next;
  logic        normal_sticky_next;
  logic [3:0]  normal_nibble_next;
  logic [1:0]  normal_shift_next;
  logic        normal_clk;
  logic [27:0] normal_bits;
  logic        normal_sticky;
  logic [3:0]  normal_nibble;      // index of the leading nibble
  logic [1:0]  normal_shift;       // zeros above the leading one in that nibble
  logic        normal_zero;
  logic        normal_negative;

  assign padded = {2'b00, det_magnitude};

  for (genvar g = 0; g < 13; g++) begin : g_nibble
    assign nibble_nonzero[g] = |padded[4*g +: 4];
    assign leading[g] = nibble_nonzero[g] & ~|(nibble_nonzero >> (g + 1));
  end

  always_comb begin
    logic [51:0] aligned;
    normal_bits_next = '0;
    normal_sticky_next = 1'b0;
    normal_nibble_next = '0;
    for (int g = 0; g < 13; g++) begin
      aligned = padded << (48 - 4*g);
      normal_bits_next = normal_bits_next | (aligned[51:24] & {28{leading[g]}});
      normal_sticky_next = normal_sticky_next | (leading[g] & (|aligned[23:0]));
      normal_nibble_next = normal_nibble_next | (4'(g) & {4{leading[g]}});
    end
  end

  always_comb begin
    if (normal_bits_next[27]) begin
      normal_shift_next = 2'd0;
    end else if (normal_bits_next[26]) begin
      normal_shift_next = 2'd1;
    end else if (normal_bits_next[25]) begin
      normal_shift_next = 2'd2;
    end else begin
      normal_shift_next = 2'd3;
    end
  end

  psu_icg u_icg_normal (
    .clk         (clk),
    .enable      (load[6]),
    .test_enable (test_enable),
    .gated_clk   (normal_clk)
  );

  always_ff @(posedge normal_clk) begin
    normal_bits <= normal_bits_next;
    normal_sticky <= normal_sticky_next;
    normal_nibble <= normal_nibble_next;
    normal_shift <= normal_shift_next;
    normal_zero <= ~|nibble_nonzero;
    normal_negative <= det_negative;
  end

  // The leading one of the magnitude is bit 4g + 3 - s, so the biased exponent is 130 + 4g - s.
  logic [27:0] shifted;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  det_exponent;
  logic        det_float_clk;
  logic [31:0] det_float;

  assign shifted = normal_bits << normal_shift;
  assign round_up = shifted[3] & (normal_sticky | (|shifted[2:0]) | shifted[4]);
  assign rounded = {1'b0, shifted[27:4]} + 25'(round_up);
  assign det_exponent = 8'd130 + {2'b00, normal_nibble, 2'b00} - {6'd0, normal_shift} + {7'd0, rounded[24]};

  psu_icg u_icg_det_float (
    .clk         (clk),
    .enable      (load[7]),
    .test_enable (test_enable),
    .gated_clk   (det_float_clk)
  );

  always_ff @(posedge det_float_clk) begin
    det_float <= normal_zero ? 32'd0 : {normal_negative, det_exponent, rounded[22:0]};
  end

  // RECIPROCAL SEED
  // The table lookup and interpolation of the seed take a cycle of their own, between the FD
  // register and the operands of unit 2.
  logic [31:0] seed;
  logic        seed_clk;
  logic [31:0] seed_q;

  psu_recip_seed u_seed (
    .divisor (det_float),
    .seed    (seed)
  );

  psu_icg u_icg_seed_q (
    .clk         (clk),
    .enable      (load[8]),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_q <= seed;
  end

  // EDGE AND OFFSET CONVERSIONS
  // Unit 0 takes float(A_1) and float(A_2), unit 1 float(B_1), float(B_2), FX and FY. The
  // converters see magnitudes and the sign is put back after them, because a signed input
  // adds a negation that does not fit in the cycle.
  logic        magnitude_a_clk;
  logic        sign_a;
  logic [23:0] magnitude_a;
  logic        magnitude_b_clk;
  logic        sign_b;
  logic [23:0] magnitude_b;
  logic [31:0] convert_a_float;
  logic [31:0] convert_b_float;
  logic        float_a_clk;
  logic [31:0] float_a;
  logic        float_b_clk;
  logic [31:0] float_b;

  psu_icg u_icg_magnitude_a (
    .clk         (clk),
    .enable      (load[7] | load[12]),
    .test_enable (test_enable),
    .gated_clk   (magnitude_a_clk)
  );

  always_ff @(posedge magnitude_a_clk) begin
    sign_a <= convert_a[24];
    magnitude_a <= 24'(convert_a[24] ? -convert_a : convert_a);
  end

  psu_icg u_icg_magnitude_b (
    .clk         (clk),
    .enable      (load[8] | load[13] | load[22] | load[27]),
    .test_enable (test_enable),
    .gated_clk   (magnitude_b_clk)
  );

  always_ff @(posedge magnitude_b_clk) begin
    sign_b <= convert_b[24];
    magnitude_b <= 24'(convert_b[24] ? -convert_b : convert_b);
  end

  psu_int_to_float #(
    .WIDTH (25)
  ) u_convert_a (
    .value  ({1'b0, magnitude_a}),
    .result (convert_a_float)
  );

  psu_int_to_float #(
    .WIDTH (25)
  ) u_convert_b (
    .value  ({1'b0, magnitude_b}),
    .result (convert_b_float)
  );

  psu_icg u_icg_float_a (
    .clk         (clk),
    .enable      (load[8] | load[13]),
    .test_enable (test_enable),
    .gated_clk   (float_a_clk)
  );

  always_ff @(posedge float_a_clk) begin
    float_a <= {sign_a, convert_a_float[30:0]};
  end

  psu_icg u_icg_float_b (
    .clk         (clk),
    .enable      (load[9] | load[14] | load[23] | load[28]),
    .test_enable (test_enable),
    .gated_clk   (float_b_clk)
  );

  always_ff @(posedge float_b_clk) begin
    float_b <= {sign_b, convert_b_float[30:0]};
  end

  // MULTIPLY-ADD UNITS
  // Each unit issues one operation per phase, from operand registers loaded at the edge that
  // ends the cycle named in the case labels. A result is taken straight from the unit's output
  // in the cycle it appears, or held when it is used later.
  logic        fma_enable;
  logic [31:0] unit_0_a;
  logic [31:0] unit_0_b;
  logic [31:0] unit_0_c;
  logic [31:0] unit_1_a;
  logic [31:0] unit_1_b;
  logic [31:0] unit_1_c;
  logic [31:0] unit_2_a;
  logic [31:0] unit_2_b;
  logic [31:0] unit_2_c;
  logic [31:0] result_0;
  logic [31:0] result_1;
  logic [31:0] result_2;
  logic [31:0] dz1_held;
  logic [31:0] dz2_held;
  logic [31:0] seed_held;
  logic [31:0] dzdx_stage [3];
  logic [31:0] dzdy_stage [3];

  assign fma_enable = ~stall & (|window);

  psu_fma u_fma_0 (
    .clk         (clk),
    .enable      (fma_enable),
    .test_enable (test_enable),
    .a           (unit_0_a),
    .b           (unit_0_b),
    .c           (unit_0_c),
    .result      (result_0)
  );

  psu_fma u_fma_1 (
    .clk         (clk),
    .enable      (fma_enable),
    .test_enable (test_enable),
    .a           (unit_1_a),
    .b           (unit_1_b),
    .c           (unit_1_c),
    .result      (result_1)
  );

  psu_fma u_fma_2 (
    .clk         (clk),
    .enable      (fma_enable),
    .test_enable (test_enable),
    .a           (unit_2_a),
    .b           (unit_2_b),
    .c           (unit_2_c),
    .result      (result_2)
  );

  // UNIT 0: px1, px, dzdx, dzdy
  logic [31:0] unit_0_a_next;
  logic [31:0] unit_0_b_next;
  logic [31:0] unit_0_c_next;
  logic        unit_0_clk;
  logic        unit_0_b_clk;

  always_comb begin
    unit_0_b_next = float_a;
    unit_0_c_next = NEGATIVE_ZERO;
    unique case (1'b1)
      // px1 = FMA(dz1, float(A_1), -0), cycle 8
      slot[0]: begin
        unit_0_a_next = result_2;
      end
      // px = FMA(dz2, float(A_2), px1), cycle 13
      slot[1]: begin
        unit_0_a_next = dz2_held;
        unit_0_c_next = result_0;
      end
      // dzdx = FMA(px, r * 2^8, -0), cycle 18
      slot[2]: begin
        unit_0_a_next = result_0;
        unit_0_b_next = times_256(result_2);
      end
      // dzdy = FMA(py, r * 2^8, -0), cycle 19, b held
      default: begin
        unit_0_a_next = result_1;
      end
    endcase
  end

  psu_icg u_icg_unit_0 (
    .clk         (clk),
    .enable      (load[9] | load[14] | load[19] | load[20]),
    .test_enable (test_enable),
    .gated_clk   (unit_0_clk)
  );

  psu_icg u_icg_unit_0_b (
    .clk         (clk),
    .enable      (load[9] | load[14] | load[19]),
    .test_enable (test_enable),
    .gated_clk   (unit_0_b_clk)
  );

  always_ff @(posedge unit_0_clk) begin
    unit_0_a <= unit_0_a_next;
    unit_0_c <= unit_0_c_next;
  end

  always_ff @(posedge unit_0_b_clk) begin
    unit_0_b <= unit_0_b_next;
  end

  // UNIT 1: py1, py, t, z_ref
  logic [31:0] unit_1_a_next;
  logic [31:0] unit_1_b_next;
  logic [31:0] unit_1_c_next;
  logic        unit_1_clk;

  always_comb begin
    unique case (1'b1)
      // py1 = FMA(dz1, float(B_1), -0), cycle 9
      slot[1]: begin
        unit_1_a_next = dz1_held;
        unit_1_b_next = float_b;
        unit_1_c_next = NEGATIVE_ZERO;
      end
      // py = FMA(dz2, float(B_2), py1), cycle 14
      slot[2]: begin
        unit_1_a_next = dz2_held;
        unit_1_b_next = float_b;
        unit_1_c_next = result_1;
      end
      // t = FMA(dzdx, FX, z_0), cycle 23
      slot[3]: begin
        unit_1_a_next = result_0;
        unit_1_b_next = over_256(float_b);
        unit_1_c_next = z0_stage[5];
      end
      // z_ref = FMA(dzdy, FY, t), cycle 28
      default: begin
        unit_1_a_next = dzdy_stage[0];
        unit_1_b_next = over_256(float_b);
        unit_1_c_next = result_1;
      end
    endcase
  end

  psu_icg u_icg_unit_1 (
    .clk         (clk),
    .enable      (load[10] | load[15] | load[24] | load[29]),
    .test_enable (test_enable),
    .gated_clk   (unit_1_clk)
  );

  always_ff @(posedge unit_1_clk) begin
    unit_1_a <= unit_1_a_next;
    unit_1_b <= unit_1_b_next;
    unit_1_c <= unit_1_c_next;
  end

  // UNIT 2: dz1, dz2, e, r
  logic [31:0] unit_2_a_next;
  logic [31:0] unit_2_b_next;
  logic [31:0] unit_2_c_next;
  logic        unit_2_clk;

  always_comb begin
    unique case (1'b1)
      // dz1 = FMA(1.0, z_1, -z_0), cycle 3
      slot[3]: begin
        unit_2_a_next = ONE;
        unit_2_b_next = z1_entry;
        unit_2_c_next = z0_stage[0] ^ SIGN;
      end
      // dz2 = FMA(1.0, z_2, -z_0), cycle 6
      slot[2]: begin
        unit_2_a_next = ONE;
        unit_2_b_next = z2_4;
        unit_2_c_next = z0_stage[1] ^ SIGN;
      end
      // e = FMA(-FD, s, 1.0), cycle 8
      slot[0]: begin
        unit_2_a_next = det_float ^ SIGN;
        unit_2_b_next = seed_q;
        unit_2_c_next = ONE;
      end
      // r = FMA(s, e, s), cycle 13
      default: begin
        unit_2_a_next = seed_held;
        unit_2_b_next = result_2;
        unit_2_c_next = seed_held;
      end
    endcase
  end

  psu_icg u_icg_unit_2 (
    .clk         (clk),
    .enable      (load[4] | load[7] | load[9] | load[14]),
    .test_enable (test_enable),
    .gated_clk   (unit_2_clk)
  );

  always_ff @(posedge unit_2_clk) begin
    unit_2_a <= unit_2_a_next;
    unit_2_b <= unit_2_b_next;
    unit_2_c <= unit_2_c_next;
  end

  // HELD RESULTS
  logic dz1_clk;
  logic seed_held_clk;
  logic dz2_clk;

  psu_icg u_icg_dz1 (
    .clk         (clk),
    .enable      (load[9]),
    .test_enable (test_enable),
    .gated_clk   (dz1_clk)
  );

  always_ff @(posedge dz1_clk) begin
    dz1_held <= result_2;
  end

  psu_icg u_icg_seed_held (
    .clk         (clk),
    .enable      (load[10]),
    .test_enable (test_enable),
    .gated_clk   (seed_held_clk)
  );

  always_ff @(posedge seed_held_clk) begin
    seed_held <= unit_2_b;
  end

  psu_icg u_icg_dz2 (
    .clk         (clk),
    .enable      (load[12]),
    .test_enable (test_enable),
    .gated_clk   (dz2_clk)
  );

  always_ff @(posedge dz2_clk) begin
    dz2_held <= result_2;
  end

  // dzdx leaves unit 0 at cycle 23 and dzdy at cycle 24. Both are carried to the descriptor,
  // dzdy's first copy also feeding z_ref, and the middle copies store the complement.
  for (genvar k = 0; k < 3; k++) begin : g_gradient
    logic        dzdx_clk;
    logic        dzdy_clk;
    logic [31:0] dzdx;
    logic [31:0] dzdy;

    psu_icg u_icg_dzdx (
      .clk         (clk),
      .enable      (load[24 + 4*k]),
      .test_enable (test_enable),
      .gated_clk   (dzdx_clk)
    );

    psu_icg u_icg_dzdy (
      .clk         (clk),
      .enable      (load[25 + 4*k]),
      .test_enable (test_enable),
      .gated_clk   (dzdy_clk)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge dzdx_clk) begin
        dzdx <= result_0;
      end

      always_ff @(posedge dzdy_clk) begin
        dzdy <= result_0;
      end
    end else begin : g_carry
      always_ff @(posedge dzdx_clk) begin
        dzdx <= (k % 2 == 1) ? ~dzdx_stage[k-1] : dzdx_stage[k-1];
      end

      always_ff @(posedge dzdy_clk) begin
        dzdy <= (k % 2 == 1) ? ~dzdy_stage[k-1] : dzdy_stage[k-1];
      end
    end

    assign dzdx_stage[k] = (k % 2 == 1) ? ~dzdx : dzdx;
    assign dzdy_stage[k] = (k % 2 == 1) ? ~dzdy : dzdy;
  end

  // DESCRIPTOR
  // z_ref arrives at edge 34 and the descriptor is valid in cycle 34 until the queue takes it.
  logic        z_ref_clk;
  logic [31:0] z_ref;
  logic        desc_valid_q;

  psu_icg u_icg_z_ref (
    .clk         (clk),
    .enable      (load[34]),
    .test_enable (test_enable),
    .gated_clk   (z_ref_clk)
  );

  always_ff @(posedge z_ref_clk) begin
    z_ref <= result_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else if (!stall) begin
      desc_valid_q <= at_cycle[33];
    end
  end

  assign desc_valid = desc_valid_q & rst_n;

  assign desc_data = {18'd0,
                      clockwise,
                      cull_cause != CAUSE_NONE,
                      prim_fields,
                      dzdy_stage[2],
                      dzdx_stage[2],
                      z_ref,
                      edges_box};

  // EVENTS AND STATUS
  assign ev_cull_invalid = desc_valid & ~stall & (cull_cause == CAUSE_INVALID);
  assign ev_cull_zero_area = desc_valid & ~stall & (cull_cause == CAUSE_ZERO_AREA);
  assign ev_cull_face = desc_valid & ~stall & (cull_cause == CAUSE_FACE);

  assign idle_position = ~(|window[7:0]) & ~at_cycle[32] & ~at_cycle[33] & ~desc_valid_q;

endmodule
