// Position setup: snapping, edge equations, determinant, bounding box and cull decision.
module psu_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,

  // PRIMITIVE
  input  logic [1:0]   phase,
  input  logic         setup_start,
  input  logic [399:0] setup_prim,
  input  logic [7:0]   setup_tag,
  input  logic [8:0]   setup_base_row,
  input  logic [2:0]   setup_rows,
  input  logic [1:0]   setup_cull_mode,

  // DEPTH PLANE
  output logic [8:0]   window,         // bit i: a primitive is in cycles 4i to 4i+3 after entry
  output logic [49:0]  det_magnitude,
  output logic         det_negative,
  output logic [24:0]  convert_a,      // A_1, A_2 for the float conversion
  output logic [24:0]  convert_b,      // B_1, B_2, 256 xmin - X_0, 256 ymin - Y_0
  output logic [360:0] edges_box,      // descriptor bits 360:0
  output logic [34:0]  prim_fields,    // descriptor bits 491:457
  output logic [1:0]   cull_cause,
  output logic         clockwise       // det < 0
);

  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_INVALID = 2'd1;
  localparam logic [1:0] CAUSE_ZERO_AREA = 2'd2;
  localparam logic [1:0] CAUSE_FACE = 2'd3;

  // Coordinates travel as {Y_2, X_2, Y_1, X_1, Y_0, X_0}, 24 bits each.
  function automatic logic [23:0] x_of(logic [143:0] coordinates, int vertex);
    return coordinates[48*vertex +: 24];
  endfunction

  function automatic logic [23:0] y_of(logic [143:0] coordinates, int vertex);
    return coordinates[48*vertex + 24 +: 24];
  endfunction

  function automatic logic [24:0] difference(logic [23:0] minuend, logic [23:0] subtrahend);
    return {minuend[23], minuend} - {subtrahend[23], subtrahend};
  endfunction

  // Smallest and largest whole-pixel index of three coordinates.
  function automatic logic [15:0] pixel_min(logic [23:0] first, logic [23:0] second, logic [23:0] third);
    logic signed [15:0] p;
    logic signed [15:0] q;
    logic signed [15:0] r;
    p = first[23:8];
    q = second[23:8];
    r = third[23:8];
    if (p <= q && p <= r) begin
      return p;
    end else if (q <= r) begin
      return q;
    end
    return r;
  endfunction

  function automatic logic [15:0] pixel_max(logic [23:0] first, logic [23:0] second, logic [23:0] third);
    logic signed [15:0] p;
    logic signed [15:0] q;
    logic signed [15:0] r;
    p = first[23:8];
    q = second[23:8];
    r = third[23:8];
    if (p >= q && p >= r) begin
      return p;
    end else if (q >= r) begin
      return q;
    end
    return r;
  endfunction

  // SCHEDULE
  // Cycle c of a primitive follows the c-th edge without a stall after its entry edge, and
  // load[c] enables the registers that it fills at that edge. Primitives enter only at phase 3,
  // so within a window the phase names the cycle, and the case labels below name the cycle whose
  // closing edge loads the selected value. The selects and enables use a local copy of the phase,
  // registered from the input stage's counter one cycle ahead, because the counter itself would
  // reach several hundred mux inputs.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else if (!stall && slot[3]) begin
      window <= {window[7:0], setup_start};
    end
  end

  for (genvar c = 0; c < 34; c++) begin : g_cycle
    assign at_cycle[c] = window[c/4] & slot[c % 4];
    assign load[c+1] = at_cycle[c] & ~stall;
  end

  assign load[0] = setup_start;

  // ENTRY
  logic       entry_clk;
  logic [7:0] entry_tag;
  logic [8:0] entry_base_row;
  logic [1:0] entry_rows_minus_one;
  logic [15:0] entry_id;
  logic [1:0] entry_cull_mode;

  psu_icg u_icg_entry (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_tag <= setup_tag;
    entry_base_row <= setup_base_row;
    entry_rows_minus_one <= 2'(setup_rows - 3'd1);
    entry_id <= setup_prim[399:384];
    entry_cull_mode <= setup_cull_mode;
  end

  // SNAP
  // Each coordinate is X = RNE(x * 256). The first half aligns the significand to the integer
  // point and decides the rounding and the range, the second applies the increment and the sign.
  // An invalid coordinate enters the edges as 0.
  logic         snap_clk;
  logic [143:0] snapped;
  logic [5:0]   snap_valid;

  psu_icg u_icg_snap (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (test_enable),
    .gated_clk   (snap_clk)
  );

  for (genvar n = 0; n < 6; n++) begin : g_snap
    logic [31:0] word;
    logic [7:0]  exponent;
    logic [23:0] significand;
    logic [4:0]  shift;
    logic        below_half;       // |x * 256| < 1/2
    logic [24:0] aligned;
    logic [23:0] sticky_mask;
    logic [23:0] whole_next;
    logic        guard;
    logic        sticky;
    logic        round_up_next;
    logic        at_limit;         // rounded magnitude is 2^23
    logic        in_range;         // rounded magnitude is below 2^23

    assign word = setup_prim[128*(n/2) + 32*(n%2) +: 32];
    assign exponent = word[30:23];
    assign significand = {exponent != 8'd0, word[22:0]};
    assign shift = 5'd14 - exponent[4:0];  // 142 - exponent for exponents 118 to 142
    assign below_half = exponent < 8'd118;
    assign aligned = {significand, 1'b0} >> shift;
    assign sticky_mask = 24'hFFFFFF >> (6'd25 - {1'b0, shift});
    assign whole_next = below_half ? 24'd0 : aligned[24:1];
    assign guard = ~below_half & aligned[0];
    assign sticky = |(significand & sticky_mask);
    assign round_up_next = guard & (sticky | whole_next[0]);
    assign at_limit = (whole_next == 24'h800000) | ((whole_next == 24'h7FFFFF) & round_up_next);
    assign in_range = ~whole_next[23] & ~((&whole_next[22:0]) & round_up_next);

    logic        sign;
    logic [23:0] whole;
    logic        round_up;
    logic        valid;

    always_ff @(posedge entry_clk) begin
      sign <= word[31];
      whole <= whole_next;
      round_up <= round_up_next;
      valid <= (exponent <= 8'd142) & (in_range | (at_limit & word[31]));
    end

    logic [23:0] coordinate;

    always_ff @(posedge snap_clk) begin
      coordinate <= valid ? (whole ^ {24{sign}}) + 24'(sign ^ round_up) : 24'd0;
    end

    assign snapped[24*n +: 24] = coordinate;
    assign snap_valid[n] = valid;
  end

  // COORDINATE CARRY
  // Stage k is loaded at edge 4k+1 and holds through cycle 4k+4. The edges, the box and the
  // C products are formed late from stages 6 and 7, which is cheaper than carrying them.
  // Odd stages store the complement. The kit's flip-flops have only an inverted output, so a
  // plain copy would need an inverter per bit and stage.
  logic [143:0] coordinates [8];

  assign coordinates[0] = snapped;

  for (genvar k = 1; k < 8; k++) begin : g_carry
    logic         carry_clk;
    logic [143:0] stage;

    psu_icg u_icg (
      .clk         (clk),
      .enable      (load[4*k+1]),
      .test_enable (test_enable),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      stage <= (k % 2 == 1) ? ~coordinates[k-1] : coordinates[k-1];
    end

    assign coordinates[k] = (k % 2 == 1) ? ~stage : stage;
  end

  // MULTIPLIER OPERANDS
  // The determinant is A_1 B_2 - A_2 B_1. Its 25-bit factors split into a 24-bit upper part for
  // the multipliers and a low bit, x y = 4 hx hy + 2 lx hy + ly x, and the low-bit terms are
  // added beside the products. The other three slots form the C products.
  logic [24:0] early_a1;
  logic [24:0] early_b2;
  logic [24:0] early_a2;
  logic [24:0] early_b1;
  logic [23:0] multiply_p_x_next;
  logic [23:0] multiply_p_y_next;
  logic [23:0] multiply_q_x_next;
  logic [23:0] multiply_q_y_next;
  logic        multiply_operand_clk;
  logic [23:0] multiply_p_x;
  logic [23:0] multiply_p_y;
  logic [23:0] multiply_q_x;
  logic [23:0] multiply_q_y;
  logic [3:0]  low_bits;           // A_1, B_2, A_2, B_1 bit 0

  assign early_a1 = difference(y_of(coordinates[0], 2), y_of(coordinates[0], 0));
  assign early_b2 = difference(x_of(coordinates[0], 1), x_of(coordinates[0], 0));
  assign early_a2 = difference(y_of(coordinates[0], 0), y_of(coordinates[0], 1));
  assign early_b1 = difference(x_of(coordinates[0], 0), x_of(coordinates[0], 2));

  always_comb begin
    unique case (1'b1)
      // determinant, cycle 1
      slot[1]: begin
        multiply_p_x_next = early_a1[24:1];
        multiply_p_y_next = early_b2[24:1];
        multiply_q_x_next = early_a2[24:1];
        multiply_q_y_next = early_b1[24:1];
      end
      // C_0 = X_1 Y_2 - X_2 Y_1, cycle 27
      slot[3]: begin
        multiply_p_x_next = x_of(coordinates[6], 1);
        multiply_p_y_next = y_of(coordinates[6], 2);
        multiply_q_x_next = x_of(coordinates[6], 2);
        multiply_q_y_next = y_of(coordinates[6], 1);
      end
      // C_1 = X_2 Y_0 - X_0 Y_2, cycle 28
      slot[0]: begin
        multiply_p_x_next = x_of(coordinates[6], 2);
        multiply_p_y_next = y_of(coordinates[6], 0);
        multiply_q_x_next = x_of(coordinates[6], 0);
        multiply_q_y_next = y_of(coordinates[6], 2);
      end
      // C_2 = X_0 Y_1 - X_1 Y_0, cycle 30
      default: begin
        multiply_p_x_next = x_of(coordinates[7], 0);
        multiply_p_y_next = y_of(coordinates[7], 1);
        multiply_q_x_next = x_of(coordinates[7], 1);
        multiply_q_y_next = y_of(coordinates[7], 0);
      end
    endcase
  end

  psu_icg u_icg_multiply_operand (
    .clk         (clk),
    .enable      (load[2] | load[28] | load[29] | load[31]),
    .test_enable (test_enable),
    .gated_clk   (multiply_operand_clk)
  );

  always_ff @(posedge multiply_operand_clk) begin
    multiply_p_x <= multiply_p_x_next;
    multiply_p_y <= multiply_p_y_next;
    multiply_q_x <= multiply_q_x_next;
    multiply_q_y <= multiply_q_y_next;
    low_bits <= {early_a1[0], early_b2[0], early_a2[0], early_b1[0]};
  end

  // MULTIPLIERS
  logic        multiply_enable;
  logic [47:0] product_p;
  logic [47:0] product_q;

  assign multiply_enable = ~stall & (window[0] | window[7] | window[8]);

  psu_mul24 u_multiply_p (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .a           (multiply_p_x),
    .b           (multiply_p_y),
    .product     (product_p)
  );

  psu_mul24 u_multiply_q (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .a           (multiply_q_x),
    .b           (multiply_q_y),
    .product     (product_q)
  );

  // LOW-BIT TERMS
  // 2 lA1 hB2 + lB2 A_1 - 2 lA2 hB1 - lB1 A_2, reduced to carry-save form at edge 3 with the two
  // increments of the negations in the free carry bits, and added at edge 4. Every term is a sign
  // extension from bit 24, so the sum word's bits 27 and 26 copy bit 25 and the carry word's bit 27
  // copies bit 26. Those copies and the constant carry bit 0 are rebuilt at the adder.
  logic        term_clk;
  logic        low_terms_clk;
  logic [25:0] term_sum_q;
  logic [26:1] term_carry_q;
  logic [27:0] term_1;
  logic [27:0] term_2;
  logic [27:0] term_3;
  logic [27:0] term_4;
  logic [27:0] partial_sum;
  logic [27:0] partial_majority;
  logic [27:0] partial_carry;
  logic [27:0] term_sum;
  logic [27:0] term_majority;
  logic [27:0] term_carry;
  logic [27:0] low_terms;

  assign term_1 = low_bits[3] ? 28'(signed'({multiply_p_y, 1'b0})) : 28'd0;
  assign term_2 = low_bits[2] ? 28'(signed'({multiply_p_x, low_bits[3]})) : 28'd0;
  assign term_3 = low_bits[1] ? ~28'(signed'({multiply_q_y, 1'b0})) : 28'hFFFFFFF;
  assign term_4 = low_bits[0] ? ~28'(signed'({multiply_q_x, low_bits[1]})) : 28'hFFFFFFF;

  assign partial_sum = term_1 ^ term_2 ^ term_3;
  assign partial_majority = (term_1 & term_2) | (term_1 & term_3) | (term_2 & term_3);
  assign partial_carry = {partial_majority[26:0], 1'b1};
  assign term_sum = partial_sum ^ partial_carry ^ term_4;
  assign term_majority = (partial_sum & partial_carry) | (partial_sum & term_4) | (partial_carry & term_4);
  assign term_carry = {term_majority[26:0], 1'b1};

  psu_icg u_icg_term (
    .clk         (clk),
    .enable      (load[3]),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_sum_q <= term_sum[25:0];
    term_carry_q <= term_carry[26:1];
  end

  psu_icg u_icg_low_terms (
    .clk         (clk),
    .enable      (load[4]),
    .test_enable (test_enable),
    .gated_clk   (low_terms_clk)
  );

  always_ff @(posedge low_terms_clk) begin
    low_terms <= {{2{term_sum_q[25]}}, term_sum_q} + {term_carry_q[26], term_carry_q, 1'b1};
  end

  // DETERMINANT
  // det = 4P - 4Q + terms. One carry-save row feeds two adders, det and det - 1, so the
  // magnitude needs no further increment: -det = ~(det - 1).
  logic        det_clk;
  logic [49:0] det_p;
  logic [49:0] det_q;
  logic [49:0] det_terms;
  logic [49:0] det_sum;
  logic [49:0] det_majority;
  logic [49:0] det_carry;
  logic [49:0] det_value;
  logic [49:0] det_less_one;

  assign det_p = {product_p, 2'b00};
  assign det_q = ~{product_q, 2'b00};
  assign det_terms = 50'(signed'(low_terms));
  assign det_sum = det_p ^ det_q ^ det_terms;
  assign det_majority = (det_p & det_q) | (det_p & det_terms) | (det_q & det_terms);
  assign det_carry = {det_majority[48:0], 1'b0};
  assign det_value = det_sum + {det_carry[49:1], 1'b1};
  assign det_less_one = det_sum + det_carry;

  psu_icg u_icg_det (
    .clk         (clk),
    .enable      (load[5]),
    .test_enable (test_enable),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge det_clk) begin
    det_negative <= det_value[49];
    det_magnitude <= det_value[49] ? ~det_less_one : det_value;
  end

  // PRIMITIVE FIELDS AND CULL
  // Tag, base row, row count and ID ride in stage j, loaded at edge 4j. The cause and the sign of
  // det replace the cull mode at edge 8. Odd stages store the complement, as in the coordinate
  // carry.
  logic        fields_1_clk;
  logic [34:0] fields_1_stored;
  logic [34:0] fields_1;
  logic [1:0]  cull_mode_1;
  logic        invalid_1;
  logic        det_zero;
  logic        face_culled;
  logic [1:0]  cause_next;
  logic [34:0] fields [2:8];
  logic [1:0]  causes [2:8];
  logic        negatives [2:8];

  psu_icg u_icg_fields_1 (
    .clk         (clk),
    .enable      (load[4]),
    .test_enable (test_enable),
    .gated_clk   (fields_1_clk)
  );

  always_ff @(posedge fields_1_clk) begin
    fields_1_stored <= ~{entry_id, entry_rows_minus_one, entry_base_row, entry_tag};
    cull_mode_1 <= entry_cull_mode;
    invalid_1 <= ~&snap_valid;
  end

  assign fields_1 = ~fields_1_stored;
  assign det_zero = det_magnitude == 50'd0;
  assign face_culled = (cull_mode_1 == 2'd3)
                     | ((cull_mode_1 == 2'd1) & det_negative)
                     | ((cull_mode_1 == 2'd2) & ~det_negative);

  always_comb begin
    if (invalid_1) begin
      cause_next = CAUSE_INVALID;
    end else if (det_zero) begin
      cause_next = CAUSE_ZERO_AREA;
    end else if (face_culled) begin
      cause_next = CAUSE_FACE;
    end else begin
      cause_next = CAUSE_NONE;
    end
  end

  for (genvar j = 2; j <= 8; j++) begin : g_fields
    logic        fields_clk;
    logic [34:0] stage_fields;
    logic [1:0]  stage_cause;
    logic        stage_negative;

    psu_icg u_icg (
      .clk         (clk),
      .enable      (load[4*j]),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    if (j == 2) begin : g_first
      always_ff @(posedge fields_clk) begin
        stage_fields <= fields_1;
        stage_cause <= cause_next;
        stage_negative <= det_negative;
      end
    end else begin : g_next
      always_ff @(posedge fields_clk) begin
        stage_fields <= (j % 2 == 1) ? ~fields[j-1] : fields[j-1];
        stage_cause <= (j % 2 == 1) ? ~causes[j-1] : causes[j-1];
        stage_negative <= (j % 2 == 1) ? ~negatives[j-1] : negatives[j-1];
      end
    end

    assign fields[j] = (j % 2 == 1) ? ~stage_fields : stage_fields;
    assign causes[j] = (j % 2 == 1) ? ~stage_cause : stage_cause;
    assign negatives[j] = (j % 2 == 1) ? ~stage_negative : stage_negative;
  end

  assign prim_fields = fields[8];
  assign cull_cause = causes[8];
  assign clockwise = negatives[8];

  // CONVERSION OPERANDS
  // A_1 at edge 6 and A_2 at edge 11. B_1 at edge 7, B_2 at 12, and the offsets of vertex zero
  // from the box corner, 256 xmin - X_0 at 21 and 256 ymin - Y_0 at 26. The B operands are
  // selected into registers an edge earlier, because a select ahead of the subtractor makes
  // the stage too long.
  logic        convert_a_clk;
  logic [24:0] convert_a_next;
  logic        operand_b_clk;
  logic [23:0] minuend_b_next;
  logic [23:0] subtrahend_b_next;
  logic [23:0] minuend_b;
  logic [23:0] subtrahend_b;
  logic        convert_b_clk;

  assign convert_a_next = slot[1]
                        ? difference(y_of(coordinates[1], 2), y_of(coordinates[1], 0))
                        : difference(y_of(coordinates[2], 0), y_of(coordinates[2], 1));

  psu_icg u_icg_convert_a (
    .clk         (clk),
    .enable      (load[6] | load[11]),
    .test_enable (test_enable),
    .gated_clk   (convert_a_clk)
  );

  always_ff @(posedge convert_a_clk) begin
    convert_a <= convert_a_next;
  end

  always_comb begin
    unique case (1'b1)
      // B_1 = X_0 - X_2, cycle 5
      slot[1]: begin
        minuend_b_next = x_of(coordinates[1], 0);
        subtrahend_b_next = x_of(coordinates[1], 2);
      end
      // B_2 = X_1 - X_0, cycle 10
      slot[2]: begin
        minuend_b_next = x_of(coordinates[2], 1);
        subtrahend_b_next = x_of(coordinates[2], 0);
      end
      // 256 xmin - X_0, cycle 19
      slot[3]: begin
        minuend_b_next = {pixel_min(x_of(coordinates[4], 0), x_of(coordinates[4], 1), x_of(coordinates[4], 2)), 8'd0};
        subtrahend_b_next = x_of(coordinates[4], 0);
      end
      // 256 ymin - Y_0, cycle 24
      default: begin
        minuend_b_next = {pixel_min(y_of(coordinates[5], 0), y_of(coordinates[5], 1), y_of(coordinates[5], 2)), 8'd0};
        subtrahend_b_next = y_of(coordinates[5], 0);
      end
    endcase
  end

  psu_icg u_icg_operand_b (
    .clk         (clk),
    .enable      (load[6] | load[11] | load[20] | load[25]),
    .test_enable (test_enable),
    .gated_clk   (operand_b_clk)
  );

  always_ff @(posedge operand_b_clk) begin
    minuend_b <= minuend_b_next;
    subtrahend_b <= subtrahend_b_next;
  end

  psu_icg u_icg_convert_b (
    .clk         (clk),
    .enable      (load[7] | load[12] | load[21] | load[26]),
    .test_enable (test_enable),
    .gated_clk   (convert_b_clk)
  );

  always_ff @(posedge convert_b_clk) begin
    convert_b <= difference(minuend_b, subtrahend_b);
  end

  // DESCRIPTOR EDGES AND BOX
  // All are loaded at edges 31 to 34, so they hold through cycle 34, when the descriptor leaves.
  // C_0, C_1 and C_2 leave the multipliers in cycles 30, 31 and 33.
  logic        edges_clk;
  logic        c1_clk;
  logic        c2_clk;
  logic [24:0] edge_a [3];
  logic [24:0] edge_b [3];
  logic [48:0] edge_c0;
  logic [48:0] edge_c1;
  logic [48:0] edge_c2;
  logic [15:0] x_min;
  logic [15:0] x_max;
  logic [15:0] y_min;
  logic [15:0] y_max;
  logic [48:0] product_difference;

  assign product_difference = {product_p[47], product_p} - {product_q[47], product_q};

  psu_icg u_icg_edges (
    .clk         (clk),
    .enable      (load[31]),
    .test_enable (test_enable),
    .gated_clk   (edges_clk)
  );

  always_ff @(posedge edges_clk) begin
    edge_a[0] <= difference(y_of(coordinates[7], 1), y_of(coordinates[7], 2));
    edge_b[0] <= difference(x_of(coordinates[7], 2), x_of(coordinates[7], 1));
    edge_c0 <= product_difference;
    edge_a[1] <= difference(y_of(coordinates[7], 2), y_of(coordinates[7], 0));
    edge_b[1] <= difference(x_of(coordinates[7], 0), x_of(coordinates[7], 2));
    edge_a[2] <= difference(y_of(coordinates[7], 0), y_of(coordinates[7], 1));
    edge_b[2] <= difference(x_of(coordinates[7], 1), x_of(coordinates[7], 0));
    x_min <= pixel_min(x_of(coordinates[7], 0), x_of(coordinates[7], 1), x_of(coordinates[7], 2));
    x_max <= pixel_max(x_of(coordinates[7], 0), x_of(coordinates[7], 1), x_of(coordinates[7], 2));
    y_min <= pixel_min(y_of(coordinates[7], 0), y_of(coordinates[7], 1), y_of(coordinates[7], 2));
    y_max <= pixel_max(y_of(coordinates[7], 0), y_of(coordinates[7], 1), y_of(coordinates[7], 2));
  end

  psu_icg u_icg_c1 (
    .clk         (clk),
    .enable      (load[32]),
    .test_enable (test_enable),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    edge_c1 <= product_difference;
  end

  psu_icg u_icg_c2 (
    .clk         (clk),
    .enable      (load[34]),
    .test_enable (test_enable),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    edge_c2 <= product_difference;
  end

  assign edges_box = {y_max, y_min, x_max, x_min,
                      edge_c2, edge_b[2], edge_a[2],
                      edge_c1, edge_b[1], edge_a[1],
                      edge_c0, edge_b[0], edge_a[0]};

endmodule
