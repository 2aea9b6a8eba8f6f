// Unit bench of the commit queue with its stall registers, in random or throughput mode.
`timescale 1ns / 1ps

module tb_queue;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic rst_n;
  bit   running = 1'b1;

  // The clock stops at the end, so the run ends on its own verdict line.
  initial begin
    while (running) begin
      #0.5 clk = ~clk;
    end
  end

  // Start with a falling reset pin, so the asynchronous clear acts at power-up as it does in silicon.
  initial #0.05 rst_pin_n = 1'b0;

  psu_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_pin_n),
    .rst_n    (rst_n)
  );

  // DUT SIGNALS
  logic         desc_valid = 1'b0;
  logic [511:0] desc_data = '0;
  logic [8:0]   attr_complete_count = '0;
  logic         rast_ready = 1'b0;
  logic         ring_full_next = 1'b0;
  logic         conflict_next = 1'b0;

  logic         issue_valid;
  logic [7:0]   issue_tag;
  logic         drop_valid;
  logic [7:0]   drop_tag;
  logic         queue_full_next;
  logic         rast_valid;
  logic [255:0] rast_data;
  logic         rast_last;
  logic         ev_issued;
  logic         idle_queue;

  logic         stall_input;
  logic         stall_setup;
  logic         stall_depth;
  logic         stall_lanes;
  logic [3:0]   stall_ring;
  logic         stall_queue;
  logic         term_ring_full;
  logic         term_conflict;
  logic         term_queue_full;

  psu_stall u_stall (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .ring_full_next  (ring_full_next),
    .conflict_next   (conflict_next),
    .queue_full_next (queue_full_next),
    .stall_input     (stall_input),
    .stall_setup     (stall_setup),
    .stall_depth     (stall_depth),
    .stall_lanes     (stall_lanes),
    .stall_ring      (stall_ring),
    .stall_queue     (stall_queue),
    .term_ring_full  (term_ring_full),
    .term_conflict   (term_conflict),
    .term_queue_full (term_queue_full)
  );

  psu_queue u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .stall               (stall_queue),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .attr_complete_count (attr_complete_count),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .drop_valid          (drop_valid),
    .drop_tag            (drop_tag),
    .queue_full_next     (queue_full_next),
    .rast_valid          (rast_valid),
    .rast_ready          (rast_ready),
    .rast_data           (rast_data),
    .rast_last           (rast_last),
    .ev_issued           (ev_issued),
    .idle_queue          (idle_queue)
  );

  // SETTINGS
  bit          throughput_mode;
  int unsigned ready_percent;
  int unsigned complete_percent;
  int unsigned cull_percent;
  int unsigned stall_percent;
  int unsigned gap_min;
  int unsigned gap_max;
  int unsigned complete_lead;

  // REFERENCE STATE
  logic [511:0] pending [$];      // taken by the queue, not yet issued or dropped
  logic [256:0] beats [$];        // {last, data} expected on the rasterizer port
  int unsigned  generated;
  int unsigned  taken;
  int unsigned  consumed;
  int unsigned  delivered;
  int unsigned  errors;
  int unsigned  checked_beats;
  int unsigned  checked_drops;
  int unsigned  full_cycles;
  int unsigned  max_count;
  logic [8:0]   complete_before;
  logic [8:0]   complete_earlier;
  int unsigned  taken_previous;   // taken at the previous edge
  bit           full_previous;
  bit           history_valid;
  bit           held_before;
  logic [255:0] data_before;
  logic         last_before;
  bit           source_hold;
  bit           source_taken;
  int unsigned  complete_total;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic [511:0] make_descriptor(input int unsigned index, input bit culled);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    value[464:457] = index[7:0];
    value[492]     = culled;
    value[511:493] = '0;
    return value;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic clear_reference();
    pending.delete();
    beats.delete();
    generated = 0;
    taken = 0;
    consumed = 0;
    held_before = 1'b0;
  endtask

  // CHECKS
  // Sampled at every rising edge, with the values of the cycle that the edge ends.
  always @(posedge clk) begin
    int count;
    logic [511:0] head;
    logic [8:0]   distance;

    if (!rst_pin_n || !rst_n) begin
      if (rast_valid || issue_valid || drop_valid) begin
        fail("valid output high during reset");
      end
      held_before = 1'b0;
      history_valid = 1'b0;
    end else begin
      int unsigned taken_delayed;

      taken_delayed = taken_previous;
      taken_previous = taken;

      // Issue and drop in descriptor order
      if (issue_valid && drop_valid) begin
        fail("issue and drop in one cycle");
      end
      if (ev_issued !== issue_valid) begin
        fail("ev_issued differs from issue_valid");
      end
      if (issue_valid || drop_valid) begin
        if (pending.size() == 0) begin
          fail("issue or drop with no descriptor taken");
        end else begin
          head = pending.pop_front();
          // The head was read two edges before its issue or drop.
          distance = complete_earlier - consumed[8:0];
          if (distance == 9'd0 || distance > 9'd256) begin
            fail($sformatf("descriptor %0d taken before its attributes were complete", consumed));
          end
          if (drop_valid) begin
            if (!head[492]) begin
              fail($sformatf("descriptor %0d dropped but not culled", consumed));
            end
            if (drop_tag !== head[464:457]) begin
              fail($sformatf("drop tag %0h, expected %0h", drop_tag, head[464:457]));
            end
            checked_drops++;
          end else begin
            if (head[492]) begin
              fail($sformatf("descriptor %0d issued but culled", consumed));
            end
            if (issue_tag !== head[464:457]) begin
              fail($sformatf("issue tag %0h, expected %0h", issue_tag, head[464:457]));
            end
            beats.push_back({1'b0, head[255:0]});
            beats.push_back({1'b1, head[511:256]});
          end
          consumed++;
        end
      end

      // Rasterizer beats in order, held while not ready
      if (held_before) begin
        if (!rast_valid || rast_data !== data_before || rast_last !== last_before) begin
          fail("rasterizer beat changed while ready was low");
        end
      end
      if (rast_valid && rast_ready) begin
        if (beats.size() == 0) begin
          fail("rasterizer beat before its issue");
        end else begin
          logic [256:0] expected;
          expected = beats.pop_front();
          if (rast_data !== expected[255:0] || rast_last !== expected[256]) begin
            fail($sformatf("rasterizer beat mismatch, last %0b expected %0b", rast_last, expected[256]));
          end
          checked_beats++;
          if (rast_last) begin
            delivered++;
          end
        end
      end
      held_before = rast_valid && !rast_ready;
      data_before = rast_data;
      last_before = rast_last;

      // Queue-full term against the descriptors held
      // A descriptor leaves the queue one edge before its issue or drop, so the term of the
      // previous cycle is checked against the count that this edge's issue or drop completes.
      count = int'(taken_delayed) - int'(consumed);
      if (history_valid) begin
        if (count > max_count) begin
          max_count = count;
        end
        if (count > 62) begin
          fail($sformatf("queue holds %0d descriptors", count));
        end
        if (full_previous !== (count >= 62)) begin
          fail($sformatf("queue_full term %0b with %0d descriptors", full_previous, count));
        end
      end
      full_previous = term_queue_full;
      history_valid = 1'b1;
      if (term_queue_full) begin
        full_cycles++;
      end

      // Idle
      count = int'(taken) - int'(consumed);
      if (idle_queue !== (count == 0 && !rast_valid && !issue_valid && !drop_valid)) begin
        fail($sformatf("idle_queue %0b with %0d descriptors", idle_queue, count));
      end

      // Take
      if (desc_valid && !stall_queue) begin
        pending.push_back(desc_data);
        taken++;
        source_taken = 1'b1;
      end
    end
    complete_earlier = complete_before;
    complete_before = attr_complete_count;
  end

  // DESCRIPTOR SOURCE
  // Holds a descriptor until an edge without a stall, like the depth plane's output register.
  // With a gap of g the next descriptor is taken g cycles after the previous one at the earliest.
  initial begin
    int unsigned remaining;
    bit offering;
    remaining = 0;
    forever begin
      @(negedge clk);
      offering = desc_valid;
      if (!rst_n) begin
        offering = 1'b0;
        remaining = 0;
        source_taken = 1'b0;
      end else begin
        if (source_taken) begin
          offering = 1'b0;
          remaining = gap_min + ($urandom % (gap_max - gap_min + 1)) - 1;
          source_taken = 1'b0;
        end else if (!offering && remaining > 0) begin
          remaining--;
        end
        if (!offering && remaining == 0 && !source_hold) begin
          offering = 1'b1;
          desc_data <= make_descriptor(generated, chance(cull_percent));
          generated++;
        end
      end
      desc_valid <= offering;
    end
  end

  // RING, STALL AND RASTERIZER
  // Attributes complete in order, at most one primitive per cycle, and may run a few primitives
  // ahead of the descriptors, as they do while the primitives are still in setup.
  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        complete_total = 0;
        ring_full_next <= 1'b0;
        conflict_next <= 1'b0;
        rast_ready <= 1'b0;
      end else begin
        if (chance(complete_percent) && complete_total < generated + complete_lead) begin
          complete_total++;
        end
        ring_full_next <= chance(stall_percent);
        conflict_next <= chance(stall_percent / 2);
        rast_ready <= chance(ready_percent);
      end
      attr_complete_count <= complete_total[8:0];
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pick_phase();
    int unsigned choice;
    choice = $urandom % 6;
    case (choice)
      0: begin ready_percent = 100; gap_min = 4; gap_max = 4; end
      1: begin ready_percent = 75;  gap_min = 4; gap_max = 8; end
      2: begin ready_percent = 5;   gap_min = 1; gap_max = 4; end
      3: begin ready_percent = 50;  gap_min = 1; gap_max = 2; end
      4: begin ready_percent = 90;  gap_min = 4; gap_max = 16; end
      default: begin ready_percent = 30; gap_min = 2; gap_max = 6; end
    endcase
    complete_percent = ($urandom % 3 == 0) ? 10 : 100;
    complete_lead = $urandom % 6;
    cull_percent = ($urandom % 2 == 0) ? 25 : 60;
    stall_percent = ($urandom % 3 == 0) ? 20 : 0;
  endtask

  task automatic drain();
    source_hold = 1'b1;
    stall_percent = 0;
    complete_percent = 100;
    complete_lead = 0;
    ready_percent = 75;
    for (int cycle = 0; cycle < 2000 && !(idle_queue && consumed == generated && !desc_valid); cycle++) begin
      @(posedge clk);
    end
    if (consumed != generated || beats.size() != 0 || !idle_queue) begin
      fail($sformatf("queue not drained: %0d of %0d consumed, %0d beats left", consumed, generated, beats.size()));
    end
    source_hold = 1'b0;
  endtask

  task automatic core_reset();
    // Assert between edges, at a random point of the cycle.
    #(0.05 + 0.9 * ($urandom % 100) / 100.0);
    rst_pin_n = 1'b0;
    wait_cycles(3 + $urandom % 5);
    #0.3;
    rst_pin_n = 1'b1;
    @(posedge rst_n);
    clear_reference();
  endtask

  int unsigned window_count [10];
  int unsigned window_min;

  initial begin
    errors = 0;
    delivered = 0;
    checked_beats = 0;
    checked_drops = 0;
    full_cycles = 0;
    max_count = 0;
    source_hold = 1'b0;
    source_taken = 1'b0;
    complete_total = 0;
    clear_reference();
    throughput_mode = $test$plusargs("throughput");

    ready_percent = 75;
    complete_percent = 100;
    complete_lead = 0;
    cull_percent = 0;
    stall_percent = 0;
    gap_min = 4;
    gap_max = 4;

    wait_cycles(4);
    #0.3;
    rst_pin_n = 1'b1;
    @(posedge rst_n);

    if (throughput_mode) begin
      // One descriptor offered every four cycles, attributes complete on arrival, no cull,
      // no other stall, ready low on a random quarter of cycles.
      wait_cycles(2000);
      window_min = 1000;
      for (int window = 0; window < 10; window++) begin
        int unsigned start;
        start = delivered;
        wait_cycles(1000);
        window_count[window] = delivered - start;
        if (window_count[window] < window_min) begin
          window_min = window_count[window];
        end
      end
      $display("FIGURE prims_per_kcycle %0d (lowest of ten windows of 1000 cycles)", window_min);
      if (window_min < 245) begin
        fail($sformatf("throughput %0d per 1000 cycles, below 245", window_min));
      end
      drain();
    end else begin
      for (int phase = 0; phase < 24; phase++) begin
        pick_phase();
        wait_cycles(1500);
        if (phase % 8 == 7) begin
          drain();
        end
        if (phase == 11 || phase == 19) begin
          core_reset();
        end
      end
      drain();
      if (checked_drops == 0 || full_cycles == 0) begin
        fail($sformatf("coverage: %0d drops, %0d queue-full cycles", checked_drops, full_cycles));
      end
    end

    $display("beats %0d, drops %0d, descriptors delivered %0d, queue-full cycles %0d, largest queue %0d",
             checked_beats, checked_drops, delivered, full_cycles, max_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    for (int step = 0; step < 2000 && running; step++) begin
      #1000;
    end
    if (running) begin
      $display("BENCH FAIL (time-out)");
      $finish;
    end
  end

endmodule
