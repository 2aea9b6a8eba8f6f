// Unit testbench for the arithmetic blocks, one block per run chosen by +unit.
module tb_arith;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int VECTOR_LIMIT = 1 << 19;
  localparam int REPORT_LIMIT = 10;

  // Vector layout: index, first operand (64 bits), second, third, expected (64 bits)
  typedef struct packed {
    logic [31:0] index;
    logic [63:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [63:0] expected;
  } vector_t;

  vector_t vectors [VECTOR_LIMIT];

  // CLOCK
  logic clk = 1'b0;

  always #1 clk = ~clk;

  // UNITS
  logic        enable = 1'b0;
  logic        test_enable = 1'b0;
  logic [31:0] operand_a = '0;
  logic [31:0] operand_b = '0;
  logic [31:0] operand_c = '0;
  logic [63:0] operand_wide = '0;
  logic [31:0] fma_result;
  logic [31:0] fadd_difference;
  logic [47:0] mul24_product;
  logic [31:0] convert25_result;
  logic [31:0] convert50_result;
  logic [31:0] seed;

  psu_fma u_fma (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .a           (operand_a),
    .b           (operand_b),
    .c           (operand_c),
    .result      (fma_result)
  );

  psu_fadd u_fadd (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .a           (operand_a),
    .b           (operand_b),
    .difference  (fadd_difference)
  );

  psu_mul24 u_mul24 (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .a           (operand_a[23:0]),
    .b           (operand_b[23:0]),
    .product     (mul24_product)
  );

  psu_int_to_float #(.WIDTH(25)) u_convert25 (
    .value  (operand_wide[24:0]),
    .result (convert25_result)
  );

  psu_int_to_float #(.WIDTH(50)) u_convert50 (
    .value  (operand_wide[49:0]),
    .result (convert50_result)
  );

  psu_recip_seed u_seed (
    .divisor (operand_wide[31:0]),
    .seed    (seed)
  );

  // STIMULUS RANDOMNESS
  // A small xorshift keeps the stall pattern the same on every simulator.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic draw(output logic [31:0] value);
    random_state = next_random(random_state);
    value = random_state;
  endtask

  // RESULTS
  string unit;
  string path;
  int    count;
  int    latency;
  int    passed = 0;
  int    failed = 0;
  int    hold_checks = 0;
  int    stall_cycles = 0;
  int    scan_cycles = 0;

  function automatic logic [63:0] unit_output();
    case (unit)
      "fma":     return {32'd0, fma_result};
      "fadd":    return {32'd0, fadd_difference};
      "mul24":   return {16'd0, mul24_product};
      "convert25": return {32'd0, convert25_result};
      "convert50": return {32'd0, convert50_result};
      "seed":    return {32'd0, seed};
      default:   return '0;
    endcase
  endfunction

  task automatic check(input int position, input logic [63:0] observed);
    if (observed === vectors[position].expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("MISMATCH %s vector %0d: operands %h %h %h, expected %h, got %h", unit, position,
                 vectors[position].first, vectors[position].second, vectors[position].third,
                 vectors[position].expected, observed);
      end
    end
  endtask

  task automatic drive(input int position);
    operand_wide = vectors[position].first;
    operand_a = vectors[position].first[31:0];
    operand_b = vectors[position].second;
    operand_c = vectors[position].third;
  endtask

  task automatic drive_noise();
    logic [31:0] noise;
    draw(noise);
    operand_a = noise;
    draw(noise);
    operand_b = noise;
    draw(noise);
    operand_c = noise;
    operand_wide = {noise, operand_a};
  endtask

  // COMBINATIONAL UNITS
  task automatic run_combinational();
    for (int position = 0; position < count; position++) begin
      @(negedge clk);
      drive(position);
      #0.5;
      check(position, unit_output());
    end
  endtask

  // PIPELINED UNITS
  // The bench keeps its own copy of the pipeline as vector positions. It
  // advances at every edge where the clock gate is open and holds otherwise,
  // and the unit's output is compared after every edge.
  task automatic run_pipelined();
    int          pipeline [4];
    int          issued;
    int          retired;
    logic [31:0] choice;
    logic [63:0] previous;
    logic        advance;

    for (int stage = 0; stage < 4; stage++) begin
      pipeline[stage] = -1;
    end
    issued = 0;
    retired = 0;
    previous = unit_output();

    while (retired < count) begin
      @(negedge clk);
      draw(choice);
      enable = choice[1:0] != 2'b00;
      test_enable = choice[7:2] == 6'd0;
      advance = enable | test_enable;
      if (advance && issued < count) begin
        drive(issued);
      end else begin
        drive_noise();
      end

      @(posedge clk);
      if (advance) begin
        for (int stage = 3; stage > 0; stage--) begin
          pipeline[stage] = pipeline[stage - 1];
        end
        pipeline[0] = (issued < count) ? issued : -1;
        if (issued < count) begin
          issued++;
        end
        if (!enable) begin
          scan_cycles++;
        end
      end else begin
        stall_cycles++;
      end

      #0.5;
      if (advance && pipeline[latency - 1] >= 0) begin
        check(pipeline[latency - 1], unit_output());
        retired++;
      end else if (!advance) begin
        hold_checks++;
        if (unit_output() !== previous) begin
          failed++;
          if (failed <= REPORT_LIMIT) begin
            $display("MISMATCH %s output changed while stalled: %h to %h", unit, previous, unit_output());
          end
        end
      end
      previous = unit_output();
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("unit=%s", unit) || !$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $display("BENCH FAIL: +unit, +vectors and +count are required");
      $finish;
    end
    if (count <= 0 || count > VECTOR_LIMIT) begin
      $display("BENCH FAIL: count %0d out of range", count);
      $finish;
    end

    case (unit)
      "fma":       latency = 4;
      "fadd":      latency = 3;
      "mul24":     latency = 2;
      "convert25": latency = 0;
      "convert50": latency = 0;
      "seed":      latency = 0;
      default: begin
        $display("BENCH FAIL: unknown unit %s", unit);
        $finish;
      end
    endcase

    $readmemh(path, vectors, 0, count - 1);
    for (int position = 0; position < count; position++) begin
      if (vectors[position].index !== 32'(position)) begin
        $display("BENCH FAIL: vector file %s is short or out of order at %0d", path, position);
        $finish;
      end
    end

    if (latency == 0) begin
      run_combinational();
    end else begin
      run_pipelined();
    end

    $display("unit %s: %0d vectors, %0d stall cycles held, %0d scan-enable edges", unit, count, hold_checks, scan_cycles);
    $display("RESULT %s %0d passed, %0d failed", unit, passed, failed);
    if (failed == 0 && passed == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
