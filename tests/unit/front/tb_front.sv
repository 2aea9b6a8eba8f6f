// Unit bench of the input stage, the broadcast copy stage, the lanes and the pass-through.
`define CHECK(condition, message) begin checks++; if (!(condition)) fail(message); end

module tb_front;

  localparam int LANES = 4;
  localparam int WRITE_AGE = (LANES == 4) ? 5 : 6;  // edges without a stall, acceptance included, until W is written
  localparam int VECTOR_LIMIT = 8192;

  // CLOCK AND RESET
  logic clk;
  logic rst_core_n;
  logic rst_n;

  logic running;

  initial begin
    clk = 1'b0;
    running = 1'b1;
    while (running) begin
      #5 clk = ~clk;
    end
  end

  psu_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .rst_n    (rst_n)
  );

  // DEVICE SIGNALS
  logic         stall;
  logic         prim_valid;
  logic         prim_ready;
  logic [399:0] prim_data;
  logic         attr_valid;
  logic         attr_ready;
  logic [383:0] attr_data;
  logic [1:0]   cfg_cull_mode;
  logic [4:0]   cfg_attr_count;
  logic         alloc_valid;
  logic [2:0]   alloc_rows;
  logic [7:0]   alloc_tag;
  logic [8:0]   alloc_row;
  logic [1:0]   phase;
  logic         setup_start;
  logic [399:0] setup_prim;
  logic [7:0]   setup_tag;
  logic [8:0]   setup_base_row;
  logic [2:0]   setup_rows;
  logic [1:0]   setup_cull_mode;
  logic         beat_valid;
  logic         beat_part;
  logic [383:0] beat_data;
  logic [8:0]   beat_row;
  logic         beat_last;
  logic         ev_prim_accepted;
  logic         idle_input;
  logic [271:0] pt_in;
  logic [271:0] pt_out;

  // INPUT STAGE
  psu_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .stall            (stall),
    .prim_valid       (prim_valid),
    .prim_ready       (prim_ready),
    .prim_data        (prim_data),
    .attr_valid       (attr_valid),
    .attr_ready       (attr_ready),
    .attr_data        (attr_data),
    .cfg_cull_mode    (cfg_cull_mode),
    .cfg_attr_count   (cfg_attr_count),
    .alloc_valid      (alloc_valid),
    .alloc_rows       (alloc_rows),
    .alloc_tag        (alloc_tag),
    .alloc_row        (alloc_row),
    .phase            (phase),
    .setup_start      (setup_start),
    .setup_prim       (setup_prim),
    .setup_tag        (setup_tag),
    .setup_base_row   (setup_base_row),
    .setup_rows       (setup_rows),
    .setup_cull_mode  (setup_cull_mode),
    .beat_valid       (beat_valid),
    .beat_part        (beat_part),
    .beat_data        (beat_data),
    .beat_row         (beat_row),
    .beat_last        (beat_last),
    .ev_prim_accepted (ev_prim_accepted),
    .idle_input       (idle_input)
  );

  // RING ALLOCATION STAND-IN
  // Starts near the top of the ring so that rows and tags wrap early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_tag <= 8'd250;
      alloc_row <= 9'd500;
    end else if (alloc_valid) begin
      alloc_tag <= alloc_tag + 8'd1;
      alloc_row <= alloc_row + 9'(alloc_rows);
    end
  end

  // BROADCAST
  logic                lane_valid;
  logic                lane_part;
  logic [8:0]          lane_row;
  logic                lane_last;
  logic [32*LANES-1:0] v0_a0;
  logic [32*LANES-1:0] d1_a0;
  logic [32*LANES-1:0] d1_a1;
  logic [32*LANES-1:0] d2_a0;
  logic [32*LANES-1:0] d2_a2;

  psu_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .stall       (stall),
    .beat_valid  (beat_valid),
    .beat_part   (beat_part),
    .beat_data   (beat_data),
    .beat_row    (beat_row),
    .beat_last   (beat_last),
    .lane_valid  (lane_valid),
    .lane_part   (lane_part),
    .lane_row    (lane_row),
    .lane_last   (lane_last),
    .v0_a0       (v0_a0),
    .d1_a0       (d1_a0),
    .d1_a1       (d1_a1),
    .d2_a0       (d2_a0),
    .d2_a2       (d2_a2)
  );

  // LANES
  logic                 lane_write_valid [LANES];
  logic [8:0]           lane_write_row [LANES];
  logic                 lane_write_last [LANES];
  logic [128/LANES-1:0] lane_write_v0 [LANES];
  logic [128/LANES-1:0] lane_write_d1 [LANES];
  logic [128/LANES-1:0] lane_write_d2 [LANES];
  logic                 lane_next_valid [LANES];
  logic [8:0]           lane_next_row [LANES];
  logic                 lane_idle [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    psu_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .stall       (stall),
      .lane_valid  (lane_valid),
      .lane_part   (lane_part),
      .lane_row    (lane_row),
        .lane_last   (lane_last),
      .v0_a0       (v0_a0[32*i +: 32]),
      .d1_a0       (d1_a0[32*i +: 32]),
      .d1_a1       (d1_a1[32*i +: 32]),
      .d2_a0       (d2_a0[32*i +: 32]),
      .d2_a2       (d2_a2[32*i +: 32]),
      .write_valid (lane_write_valid[i]),
      .write_row   (lane_write_row[i]),
      .write_last  (lane_write_last[i]),
      .write_v0    (lane_write_v0[i]),
      .write_d1    (lane_write_d1[i]),
      .write_d2    (lane_write_d2[i]),
      .next_valid  (lane_next_valid[i]),
      .next_row    (lane_next_row[i]),
      .idle_lanes  (lane_idle[i])
    );
  end

  // Scalar s of a row comes from lane s mod LANES, slot s div LANES.
  logic [383:0] write_data;
  logic         idle_lanes;

  for (genvar s = 0; s < 4; s++) begin : g_scalar
    assign write_data[32*s +: 32] = lane_write_v0[s % LANES][32*(s / LANES) +: 32];
    assign write_data[128 + 32*s +: 32] = lane_write_d1[s % LANES][32*(s / LANES) +: 32];
    assign write_data[256 + 32*s +: 32] = lane_write_d2[s % LANES][32*(s / LANES) +: 32];
  end

  always_comb begin
    idle_lanes = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      idle_lanes &= lane_idle[i];
    end
  end

  // PASS-THROUGH
  psu_passthrough u_passthrough (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // VECTORS
  logic [31:0] vectors [5*VECTOR_LIMIT+1];
  int          vector_count;

  function automatic logic [31:0] operand(int index, int field);
    return vectors[1 + 5*(index % vector_count) + field];
  endfunction

  // BENCH STATE
  typedef struct {
    logic [399:0] data;
    logic [7:0]   tag;
    logic [8:0]   base_row;
    int           rows;
    logic [1:0]   cull_mode;
    int           age;
  } prim_t;

  typedef struct {
    logic [7:0] tag;
    logic [8:0] base_row;
    int         rows;
    int         taken;
  } entry_t;

  typedef struct {
    logic [8:0]   row;
    logic [7:0]   tag;
    logic         last;
    logic [383:0] data;
    int           age;
  } row_t;

  string  test_name;
  int     errors;
  int     checks;
  int     cycle;

  prim_t  expect_prims [$];
  entry_t expect_entries [$];
  row_t   expect_rows [$];
  int     send_beats [$];  // vector index of each beat still to send

  int     holdoff_model;
  logic   armed_model;
  logic   part_0_model;
  logic [1:0] phase_model;
  logic   prim_taken;      // decided at the falling edge for the coming rising edge
  logic   attr_taken;
  logic   prim_taken_last;
  int     next_vector;
  int     prims_accepted;
  int     beats_accepted;
  int     rows_written;
  int     last_accept_cycle;
  int     accept_intervals [$];
  int     first_accept_cycle;

  logic [271:0] pt_history [2];
  int           pt_filled;

  logic [383:0] held_write;
  logic [8:0]   held_row;
  logic         held_valid;
  logic         stalled_before;
  logic         next_expected;
  logic [8:0]   next_expected_row;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int rows_of(logic [4:0] count);
    return (int'(count) + 3) / 4;
  endfunction

  task automatic clear_models();
    expect_prims.delete();
    expect_entries.delete();
    expect_rows.delete();
    send_beats.delete();
    holdoff_model = 0;
    armed_model = 1'b0;
    part_0_model = 1'b0;
    phase_model = 2'd0;
    prim_taken_last = 1'b0;
    held_valid = 1'b0;
    stalled_before = 1'b0;
    next_expected = 1'b0;
    last_accept_cycle = -1;
  endtask

  // MONITOR
  // Values are sampled at the falling edge, when every input and register output is settled
  // for the coming rising edge, and the models advance as that edge will.
  always @(negedge clk) begin
    logic expect_prim_ready;
    logic expect_attr_ready;
    logic expect_beat_valid;
    logic expect_idle_lanes;

    cycle++;

    // pass-through, which runs in reset as well
    if (pt_filled >= 2) begin
      `CHECK(pt_out == pt_history[1], "pt_out is not pt_in of two edges before")
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    pt_filled++;

    prim_taken = prim_valid & prim_ready;
    attr_taken = attr_valid & attr_ready;

    if (!rst_n) begin
      `CHECK(!prim_ready && !attr_ready, "a ready is high during reset")
      clear_models();
    end else begin
      // readies
      expect_prim_ready = armed_model & ~stall & (holdoff_model == 0) & (expect_entries.size() < 4);
      expect_attr_ready = ~stall & (expect_entries.size() > 0) & ~part_0_model;
      `CHECK(prim_ready == expect_prim_ready, $sformatf("prim_ready is %0b, expected %0b", prim_ready, expect_prim_ready))
      `CHECK(attr_ready == expect_attr_ready, $sformatf("attr_ready is %0b, expected %0b", attr_ready, expect_attr_ready))
      `CHECK(alloc_valid == prim_taken, "alloc_valid differs from the acceptance")
      `CHECK(int'(alloc_rows) == rows_of(cfg_attr_count), "alloc_rows is not ceil(count/4)")
      `CHECK(ev_prim_accepted == prim_taken_last, "ev_prim_accepted does not follow the acceptance")
      `CHECK(phase == phase_model, "phase counter out of step")

      // beat register and idle flags
      expect_beat_valid = 1'b0;
      expect_idle_lanes = 1'b1;
      foreach (expect_rows[k]) begin
        if (expect_rows[k].age >= 1 && expect_rows[k].age <= 4 / LANES) begin
          expect_beat_valid = 1'b1;
        end
        if (expect_rows[k].age >= 2) begin
          expect_idle_lanes = 1'b0;
        end
      end
      `CHECK(beat_valid == expect_beat_valid, "beat_valid differs")
      `CHECK(idle_lanes == expect_idle_lanes, "idle_lanes differs")
      `CHECK(idle_input == (expect_prims.size() == 0 && expect_entries.size() == 0 && !expect_beat_valid),
            "idle_input differs")

      // frozen state across a stalled edge
      if (stalled_before) begin
        `CHECK(lane_write_valid[0] == held_valid, "write_valid changed across a stalled edge")
        if (held_valid) begin
          `CHECK(write_data == held_write && lane_write_row[0] == held_row, "W changed across a stalled edge")
        end
      end

      // every lane carries the same row word
      for (int i = 1; i < LANES; i++) begin
        `CHECK(lane_write_valid[i] == lane_write_valid[0] && lane_next_valid[i] == lane_next_valid[0],
              "lanes disagree on their valid bits")
      end

      // next row announced a cycle ahead
      if (next_expected) begin
        `CHECK(lane_write_valid[0] && lane_write_row[0] == next_expected_row, "next_valid did not give W's row")
      end else if (!stalled_before) begin
        `CHECK(!lane_write_valid[0], "W became valid without next_valid")
      end

      // setup start
      if (setup_start) begin
        `CHECK(phase == 2'd3 && !stall, "setup_start outside phase 3 or during a stall")
        if (expect_prims.size() == 0) begin
          fail("setup_start with no primitive held");
        end else begin
          prim_t prim;
          prim = expect_prims.pop_front();
          `CHECK(setup_prim == prim.data, "setup_prim differs")
          `CHECK(setup_tag == prim.tag, $sformatf("setup_tag %0d, expected %0d", setup_tag, prim.tag))
          `CHECK(setup_base_row == prim.base_row, "setup_base_row differs")
          `CHECK(int'(setup_rows) == prim.rows, "setup_rows differs")
          `CHECK(setup_cull_mode == prim.cull_mode, "setup_cull_mode differs")
          `CHECK(prim.age >= 1 && prim.age <= 4, $sformatf("primitive entered setup %0d edges after acceptance", prim.age))
        end
      end
      foreach (expect_prims[k]) begin
        `CHECK(expect_prims[k].age <= 4, "primitive held past its phase 3")
      end

      // row written from W
      if (lane_write_valid[0] && !stall) begin
        if (expect_rows.size() == 0) begin
          fail("W holds a row that no beat produced");
        end else begin
          row_t row;
          row = expect_rows.pop_front();
          rows_written++;
          `CHECK(lane_write_row[0] == row.row, $sformatf("write_row %0d, expected %0d", lane_write_row[0], row.row))
          `CHECK(lane_write_last[0] == row.last, "write_last differs")
          `CHECK(row.age == WRITE_AGE, $sformatf("row reached W %0d edges after acceptance", row.age))
          for (int s = 0; s < 4; s++) begin
            `CHECK(write_data[32*s +: 32] == row.data[32*s +: 32],
                  $sformatf("v0 scalar %0d: %08x, expected %08x", s, write_data[32*s +: 32], row.data[32*s +: 32]))
            `CHECK(write_data[128 + 32*s +: 32] == row.data[128 + 32*s +: 32],
                  $sformatf("d1 scalar %0d: %08x, expected %08x", s, write_data[128 + 32*s +: 32], row.data[128 + 32*s +: 32]))
            `CHECK(write_data[256 + 32*s +: 32] == row.data[256 + 32*s +: 32],
                  $sformatf("d2 scalar %0d: %08x, expected %08x", s, write_data[256 + 32*s +: 32], row.data[256 + 32*s +: 32]))
          end
        end
      end
      foreach (expect_rows[k]) begin
        `CHECK(expect_rows[k].age <= WRITE_AGE, "row late or lost on its way to W")
      end

      // acceptance of a primitive
      if (prim_taken) begin
        prim_t prim;
        entry_t entry;
        prim.data = prim_data;
        for (int v = 0; v < 3; v++) begin
          prim.data[128*v + 96 +: 32] = 32'd0;  // 1/w is not registered
        end
        prim.tag = alloc_tag;
        prim.base_row = alloc_row;
        prim.rows = rows_of(cfg_attr_count);
        prim.cull_mode = cfg_cull_mode;
        prim.age = 0;
        expect_prims.push_back(prim);
        entry.tag = alloc_tag;
        entry.base_row = alloc_row;
        entry.rows = prim.rows;
        entry.taken = 0;
        expect_entries.push_back(entry);
        for (int b = 0; b < prim.rows; b++) begin
          send_beats.push_back(next_vector);
          next_vector = (next_vector + 4) % vector_count;
        end
        prims_accepted++;
        if (last_accept_cycle >= 0) begin
          accept_intervals.push_back(cycle - last_accept_cycle);
        end
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
      end

      // acceptance of a beat
      if (attr_taken) begin
        if (expect_entries.size() == 0) begin
          fail("beat accepted with no allocation entry");
        end else begin
          row_t row;
          int base;
          base = send_beats.pop_front();
          row.row = expect_entries[0].base_row + 9'(expect_entries[0].taken);
          row.tag = expect_entries[0].tag;
          row.last = (expect_entries[0].taken + 1 == expect_entries[0].rows);
          for (int s = 0; s < 4; s++) begin
            `CHECK(attr_data[32*s +: 32] == operand(base + s, 0), "bench sent a beat out of order")
            row.data[32*s +: 32] = operand(base + s, 0);
            row.data[128 + 32*s +: 32] = operand(base + s, 3);
            row.data[256 + 32*s +: 32] = operand(base + s, 4);
          end
          row.age = 0;
          expect_rows.push_back(row);
          expect_entries[0].taken++;
          if (row.last) begin
            void'(expect_entries.pop_front());
          end
          beats_accepted++;
        end
      end

      // model state after the edge
      if (!stall) begin
        foreach (expect_prims[k]) expect_prims[k].age++;
        foreach (expect_rows[k]) expect_rows[k].age++;
        phase_model++;
        if (holdoff_model > 0) begin
          holdoff_model--;
        end
      end
      if (prim_taken) begin
        holdoff_model = 3;
      end
      if (LANES == 2) begin
        part_0_model = attr_taken | (stall & part_0_model);
      end
      armed_model = 1'b1;
      prim_taken_last = prim_taken;
      next_expected = lane_next_valid[0] & ~stall;
      next_expected_row = lane_next_row[0];
      stalled_before = stall;
      held_valid = lane_write_valid[0];
      held_write = write_data;
      held_row = lane_write_row[0];
    end
  end

  // DISTRIBUTOR
  int   prim_rate;
  int   attr_rate;
  int   stall_rate;
  int   junk_rate;     // chance of attr_valid with no beat to send
  int   prims_to_send;
  logic [4:0] rate_counts [2] = '{5'd4, 5'd16};
  logic count_random;  // a new count and cull mode in every cycle
  logic [4:0] count_fixed;

  function automatic logic [383:0] beat_of(int base);
    logic [383:0] data;
    for (int v = 0; v < 3; v++) begin
      for (int s = 0; s < 4; s++) begin
        data[128*v + 32*s +: 32] = operand(base + s, v);
      end
    end
    return data;
  endfunction

  function automatic logic [399:0] random_prim();
    logic [399:0] data;
    for (int w = 0; w < 13; w++) begin
      data[32*w +: 32] = $urandom;
    end
    return data;
  endfunction

  // Inputs change one time unit after the rising edge, as if launched from registers.
  task automatic drive();
    for (int w = 0; w < 8; w++) begin
      pt_in[32*w +: 32] = $urandom;
    end
    pt_in[271:256] = 16'($urandom);

    if (!rst_n) begin
      send_beats.delete();
    end

    if (prim_taken || !prim_valid) begin
      prim_valid = 1'b0;
      if (prims_to_send > 0 && ($urandom % 100) < prim_rate) begin
        prim_valid = 1'b1;
        prim_data = random_prim();
        prims_to_send--;
      end
    end

    attr_valid = 1'b0;
    if (send_beats.size() > 0) begin
      if (($urandom % 100) < attr_rate) begin
        attr_valid = 1'b1;
        attr_data = beat_of(send_beats[0]);
      end
    end else if (($urandom % 100) < junk_rate) begin
      attr_valid = 1'b1;
      attr_data = {12{32'hDEAD_BEEF}};
    end

    if (count_random) begin
      cfg_attr_count = 5'(4 + $urandom % 13);
      cfg_cull_mode = 2'($urandom);
    end else begin
      cfg_attr_count = count_fixed;
    end

    stall = rst_n && (($urandom % 100) < stall_rate);
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      drive();
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    prims_to_send = 0;
    while ((prim_valid || send_beats.size() > 0 || expect_rows.size() > 0 || expect_prims.size() > 0) && limit < 2000) begin
      run_cycles(1);
      limit++;
    end
    `CHECK(limit < 2000, "traffic did not drain")
    run_cycles(2);
    `CHECK(idle_input && idle_lanes, "not idle after the traffic drained")
  endtask

  // The reset pin falls in the middle of a cycle in which a port would transfer.
  task automatic reset_in_traffic(logic on_attributes);
    int limit;
    limit = 0;
    while (!(on_attributes ? (attr_valid && attr_ready) : (prim_valid && prim_ready)) && limit < 500) begin
      run_cycles(1);
      limit++;
    end
    `CHECK(limit < 500, "no transfer to interrupt with the reset")
    #2;
    rst_core_n = 1'b0;
    #0.5;
    `CHECK(!prim_ready && !attr_ready, "readies did not fall with the reset")
    run_cycles(3);
    release_reset();
  endtask

  // Q1 is the first edge at which the pin is seen high. Readies rise after Q3 and the first
  // transfer is taken at Q4, with a primitive offered from Q1 on.
  task automatic release_reset();
    int q1;
    @(posedge clk);
    #3;
    rst_core_n = 1'b1;
    prims_to_send = 1000000;
    prim_rate = 100;
    stall_rate = 0;
    prim_valid = 1'b1;
    prim_data = random_prim();
    q1 = cycle + 1;
    first_accept_cycle = -1;
    run_cycles(6);
    `CHECK(first_accept_cycle == q1 + 3, $sformatf("first transfer at Q%0d, expected Q4", first_accept_cycle - q1 + 1))
  endtask

  // TESTS
  initial begin
    string vector_file;

    errors = 0;
    checks = 0;
    cycle = 0;
    next_vector = 0;
    pt_filled = 0;
    first_accept_cycle = -1;
    clear_models();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(vector_file, vectors);
    vector_count = int'(vectors[0]);

    rst_core_n = 1'b0;
    stall = 1'b0;
    prim_valid = 1'b1;
    prim_data = '1;
    attr_valid = 1'b1;
    attr_data = '1;
    cfg_attr_count = 5'd16;
    cfg_cull_mode = 2'd0;
    pt_in = '0;
    prim_rate = 60;
    attr_rate = 60;
    stall_rate = 0;
    junk_rate = 0;
    count_random = 1'b0;
    count_fixed = 5'd16;
    prims_to_send = 0;

    if (vector_count <= 0 || vector_count > VECTOR_LIMIT) begin
      fail("no operand vectors");
    end else begin
      // valid held high on both ports through reset
      repeat (6) begin
        @(posedge clk);
        #1;
        pt_in = ~pt_in;
      end
      release_reset();

      case (test_name)
        "reset": begin
          attr_rate = 100;
          prim_rate = 100;
          run_cycles(40);
          reset_in_traffic(1'b0);
          stall_rate = 20;
          attr_rate = 70;
          run_cycles(300);
          stall_rate = 0;
          prim_rate = 100;
          attr_rate = 100;
          reset_in_traffic(1'b1);
          run_cycles(200);
          drain();
        end

        "rate": begin
          // one primitive in max(4, 16/LANES) cycles at sixteen scalars, in four at four scalars
          attr_rate = 100;
          foreach (rate_counts[c]) begin
            int interval;
            count_fixed = rate_counts[c];
            interval = (rows_of(count_fixed) * 4 / LANES > 4) ? rows_of(count_fixed) * 4 / LANES : 4;
            prims_to_send = 1000000;
            run_cycles(40);
            accept_intervals.delete();
            run_cycles(400);
            foreach (accept_intervals[k]) begin
              `CHECK(accept_intervals[k] == interval,
                     $sformatf("primitives accepted %0d cycles apart at count %0d", accept_intervals[k], count_fixed))
            end
            `CHECK(accept_intervals.size() >= 400 / interval - 2,
                   $sformatf("fewer than one primitive in %0d cycles at count %0d", interval, count_fixed))
            drain();
          end
        end

        "fifo": begin
          int start_count;
          // beats offered with no primitive are never taken
          drain();
          junk_rate = 100;
          attr_rate = 0;
          start_count = beats_accepted;
          run_cycles(30);
          `CHECK(beats_accepted == start_count, "a beat was taken with no primitive")
          // four primitives without their beats fill the FIFO
          prims_to_send = 1000000;
          prim_rate = 100;
          start_count = prims_accepted;
          run_cycles(60);
          `CHECK(prims_accepted - start_count == 4, $sformatf("%0d primitives accepted without beats", prims_accepted - start_count))
          `CHECK(!prim_ready, "prim_ready high with the FIFO full")
          // beats free the entries one by one
          attr_rate = 100;
          run_cycles(200);
          `CHECK(prims_accepted - start_count > 20, "acceptance did not resume after the beats")
          attr_rate = 30;
          prim_rate = 100;
          run_cycles(400);
          junk_rate = 0;
          drain();
        end

        "count": begin
          count_random = 1'b1;
          prims_to_send = 1000000;
          attr_rate = 90;
          prim_rate = 90;
          run_cycles(1500);
          stall_rate = 20;
          run_cycles(1500);
          drain();
        end

        "stall": begin
          count_random = 1'b1;
          prims_to_send = 1000000;
          stall_rate = 30;
          attr_rate = 70;
          prim_rate = 70;
          run_cycles(3000);
          stall_rate = 60;
          run_cycles(1000);
          drain();
        end

        "lanes": begin
          // every operand vector at full rate
          count_fixed = 5'd16;
          attr_rate = 100;
          prims_to_send = vector_count / 16 + 1;
          run_cycles(vector_count + 100);
          drain();
          `CHECK(rows_written >= vector_count / 4, "not every operand vector reached W")
        end

        "random": begin
          prims_to_send = 1000000;
          for (int phase_index = 0; phase_index < 12; phase_index++) begin
            prim_rate = 20 + $urandom % 81;
            attr_rate = 20 + $urandom % 81;
            stall_rate = $urandom % 40;
            junk_rate = $urandom % 50;
            count_random = 1'($urandom);
            count_fixed = 5'(4 + $urandom % 13);
            run_cycles(500);
            if (phase_index == 6) begin
              reset_in_traffic(1'($urandom));
            end
          end
          junk_rate = 0;
          drain();
        end

        default: begin
          fail($sformatf("unknown test %s", test_name));
        end
      endcase
    end

    $display("test %s: %0d checks, %0d primitives, %0d beats, %0d rows, %0d errors",
             test_name, checks, prims_accepted, beats_accepted, rows_written, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    running = 1'b0;
  end

endmodule
