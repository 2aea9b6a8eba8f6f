// Unit bench of position setup and the depth plane against the model's descriptors.
module tb_depth;

  localparam int VECTOR_LIMIT = 8192;
  localparam int LATENCY = 35;         // edges without a stall from entry to the taking edge
  localparam int CYCLE_LIMIT = 400000;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DEVICE SIGNALS
  logic         rst_n;
  logic         stall;
  logic [1:0]   phase;
  logic         setup_start;
  logic [399:0] setup_prim;
  logic [7:0]   setup_tag;
  logic [8:0]   setup_base_row;
  logic [2:0]   setup_rows;
  logic [1:0]   setup_cull_mode;
  logic [8:0]   window;
  logic [49:0]  det_magnitude;
  logic         det_negative;
  logic [24:0]  convert_a;
  logic [24:0]  convert_b;
  logic [360:0] edges_box;
  logic [34:0]  prim_fields;
  logic [1:0]   cull_cause;
  logic         clockwise;
  logic         desc_valid;
  logic [511:0] desc_data;
  logic         ev_cull_invalid;
  logic         ev_cull_zero_area;
  logic         ev_cull_face;
  logic         idle_position;

  psu_setup u_setup (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .stall           (stall),
    .phase           (phase),
    .setup_start     (setup_start),
    .setup_prim      (setup_prim),
    .setup_tag       (setup_tag),
    .setup_base_row  (setup_base_row),
    .setup_rows      (setup_rows),
    .setup_cull_mode (setup_cull_mode),
    .window          (window),
    .det_magnitude   (det_magnitude),
    .det_negative    (det_negative),
    .convert_a       (convert_a),
    .convert_b       (convert_b),
    .edges_box       (edges_box),
    .prim_fields     (prim_fields),
    .cull_cause      (cull_cause),
    .clockwise       (clockwise)
  );

  psu_depth u_depth (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .stall             (stall),
    .phase             (phase),
    .setup_start       (setup_start),
    .setup_prim        (setup_prim),
    .window            (window),
    .det_magnitude     (det_magnitude),
    .det_negative      (det_negative),
    .convert_a         (convert_a),
    .convert_b         (convert_b),
    .edges_box         (edges_box),
    .prim_fields       (prim_fields),
    .cull_cause        (cull_cause),
    .clockwise         (clockwise),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .ev_cull_invalid   (ev_cull_invalid),
    .ev_cull_zero_area (ev_cull_zero_area),
    .ev_cull_face      (ev_cull_face),
    .idle_position     (idle_position)
  );

  // VECTORS
  logic [423:0] stimulus [VECTOR_LIMIT];  // {cull mode, rows, base row, tag, prim_data}
  logic [515:0] expected [VECTOR_LIMIT];  // {cause, descriptor}
  int           count;
  int           stall_percent;
  int           offer_percent;
  int           reset_cycle;
  int           seed;

  // BENCH STATE
  // The bench plays the input stage: a phase counter that advances at every edge without a
  // stall, and an input register that holds the next primitive until an edge at phase 3.
  logic [31:0] random_state;
  logic        held;
  int          stall_left;
  int          entered;           // primitives that entered setup since the last reset
  int          next_vector;
  int          taken_vector;
  int          cycle;
  int          quiet_edges;       // edges without a stall since the bench started
  int          entry_edge [VECTOR_LIMIT];
  int          passed;
  int          failed;
  int          errors;
  logic        reset_seen;

  assign setup_prim = stimulus[next_vector][399:0];
  assign setup_tag = stimulus[next_vector][407:400];
  assign setup_base_row = stimulus[next_vector][416:408];
  assign setup_rows = stimulus[next_vector][419:417];
  assign setup_cull_mode = stimulus[next_vector][421:420];
  assign setup_start = held & (phase == 2'd3) & ~stall & rst_n;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // DESCRIPTOR CHECK
  // The queue takes the descriptor at an edge where desc_valid is high and stall is low.
  task automatic check_descriptor();
    logic [511:0] want;
    logic [1:0]   cause;
    logic         events_right;
    want = expected[taken_vector][511:0];
    cause = expected[taken_vector][513:512];
    events_right = (ev_cull_invalid == (cause == 2'd1))
                 & (ev_cull_zero_area == (cause == 2'd2))
                 & (ev_cull_face == (cause == 2'd3));
    if (desc_data !== want) begin
      failed++;
      report_error($sformatf("descriptor %0d differs\n  got  %0128h\n  want %0128h", taken_vector, desc_data, want));
    end else if (!events_right) begin
      failed++;
      report_error($sformatf("descriptor %0d has cull events %b%b%b, cause %0d", taken_vector,
                             ev_cull_invalid, ev_cull_zero_area, ev_cull_face, cause));
    end else if (quiet_edges + 1 - entry_edge[taken_vector] != LATENCY) begin
      failed++;
      report_error($sformatf("descriptor %0d taken %0d edges after entry", taken_vector,
                             quiet_edges + 1 - entry_edge[taken_vector]));
    end else begin
      passed++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n) begin
      // checks on the values before this edge
      if (idle_position != (next_vector == taken_vector)) begin
        report_error($sformatf("idle_position %b with %0d primitives inside", idle_position, next_vector - taken_vector));
      end
      if (desc_valid && !stall) begin
        if (taken_vector >= next_vector) begin
          report_error("descriptor without a primitive");
        end else begin
          check_descriptor();
          taken_vector <= taken_vector + 1;
        end
      end else if (ev_cull_invalid || ev_cull_zero_area || ev_cull_face) begin
        report_error("cull event without a taken descriptor");
      end

      if (setup_start) begin
        entry_edge[next_vector] <= quiet_edges + (stall ? 0 : 1);
        next_vector <= next_vector + 1;
      end

      // input register
      random_state <= next_random(random_state);
      if (!held || setup_start) begin
        held <= (next_vector + (setup_start ? 1 : 0) < count) && (int'(random_state[6:0]) % 100 < offer_percent);
      end

      // stall term
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        stall <= 1'b1;
      end else if (int'(random_state[23:16]) % 100 < stall_percent) begin
        stall_left <= int'(random_state[27:24]) % 6;
        stall <= 1'b1;
      end else begin
        stall <= 1'b0;
      end

      if (!stall) begin
        phase <= phase + 2'd1;
        quiet_edges <= quiet_edges + 1;
      end
    end else begin
      // A reset loses every primitive inside, and the input stage starts again at phase 0.
      phase <= 2'd0;
      stall <= 1'b0;
      stall_left <= 0;
      held <= 1'b0;
      taken_vector <= next_vector;
      if (desc_valid) begin
        report_error("desc_valid during reset");
      end
    end
  end

  // RESET
  // rst_n falls between edges, as the synchronizer's asynchronous assertion does, and rises after
  // an edge.
  initial begin
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    if (reset_cycle > 0) begin
      wait (cycle == reset_cycle);
      #3 rst_n = 1'b0;
      #1 if (desc_valid || ev_cull_invalid || ev_cull_zero_area || ev_cull_face) begin
        report_error("descriptor output did not drop with the reset");
      end
      reset_seen = 1'b1;
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
    end
  end

  // RUN
  string path;

  initial begin
    cycle = 0;
    quiet_edges = 0;
    next_vector = 0;
    taken_vector = 0;
    passed = 0;
    failed = 0;
    errors = 0;
    held = 1'b0;
    stall = 1'b0;
    stall_left = 0;
    phase = 2'd0;
    reset_seen = 1'b0;
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $display("BENCH FAIL: +vectors and +count are required");
      $finish;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("offer=%d", offer_percent)) begin
      offer_percent = 100;
    end
    if (!$value$plusargs("reset=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (count < 1 || count > VECTOR_LIMIT) begin
      $display("BENCH FAIL: count %0d out of range", count);
      $finish;
    end
    random_state = 32'(seed) * 32'h9E3779B9 | 32'd1;
    $readmemh({path, "/stimulus.hex"}, stimulus, 0, count - 1);
    $readmemh({path, "/expected.hex"}, expected, 0, count - 1);

    wait ((next_vector == count && taken_vector == count) || cycle == CYCLE_LIMIT);
    @(posedge clk);
    #1;
    if (taken_vector != count) begin
      report_error($sformatf("stopped with %0d of %0d descriptors taken", taken_vector, count));
    end
    if (reset_cycle > 0 && !reset_seen) begin
      report_error("the reset was never applied");
    end
    // Primitives lost to the reset are neither passed nor failed. Errors other than a wrong
    // descriptor count as failed checks too.
    $display("RESULT passed=%0d failed=%0d lost=%0d cycles=%0d", passed, errors, count - passed - failed, cycle);
    if (errors == 0 && failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
