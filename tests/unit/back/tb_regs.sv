// Unit bench of the register port and the core registers across two asynchronous clocks.
`timescale 1ns / 1ps

module tb_regs;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_pin_n = 1'b1;
  logic rst_reg_pin_n = 1'b1;
  logic rst_core_n;
  logic rst_reg_n;
  real  reg_half_period;
  bit   running = 1'b1;

  // The clocks stop at the end, so the run ends on its own verdict line.
  initial begin
    while (running) begin
      #0.5 clk_core = ~clk_core;
    end
  end

  // Start with falling reset pins, so the asynchronous clears act at power-up as they do in silicon.
  initial begin
    #0.05;
    rst_core_pin_n = 1'b0;
    rst_reg_pin_n = 1'b0;
  end

  initial begin
    // Register clock between 3.4 and 4.6 ns, or between 1.3 and 1.7 ns for a run that narrows
    // the margins of the handshake, with a random phase against the core clock.
    if ($test$plusargs("fast_register_clock")) begin
      reg_half_period = (1.3 + 0.4 * ($urandom % 1000) / 1000.0) / 2.0;
    end else begin
      reg_half_period = (3.4 + 1.2 * ($urandom % 1000) / 1000.0) / 2.0;
    end
    #(0.01 * ($urandom % 400));
    while (running) begin
      #(reg_half_period) clk_reg = ~clk_reg;
    end
  end

  psu_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_pin_n),
    .rst_n    (rst_core_n)
  );

  psu_reset_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_pin_n),
    .rst_n    (rst_reg_n)
  );

  // REGISTER PORT PINS
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // CROSSING BETWEEN THE TWO UNITS
  logic        reg_request;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        reg_acknowledge;
  logic [31:0] held_rdata;

  // CORE SIDE INPUTS
  logic       ev_prim_accepted = 1'b0;
  logic       ev_cull_invalid = 1'b0;
  logic       ev_cull_zero_area = 1'b0;
  logic       ev_cull_face = 1'b0;
  logic       ev_issued = 1'b0;
  logic       ev_retired = 1'b0;
  logic       ev_deferred = 1'b0;
  logic       ev_conflict_cycle = 1'b0;
  logic [1:0] ev_protocol_error = 2'd0;
  logic       term_ring_full = 1'b0;
  logic       term_conflict = 1'b0;
  logic       term_queue_full = 1'b0;
  logic       launch_ready = 1'b0;
  logic [9:0] free_rows = 10'd512;
  logic [8:0] free_tags = 9'd256;
  logic [4:0] idle_parts = 5'b11111;

  logic [1:0] cfg_cull_mode;
  logic [4:0] cfg_attr_count;
  logic [9:0] cfg_assert_level;
  logic [9:0] cfg_release_level;

  psu_reg_port u_port (
    .clk             (clk_reg),
    .rst_n           (rst_reg_n),
    .test_enable     (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_request     (reg_request),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .reg_acknowledge (reg_acknowledge),
    .held_rdata      (held_rdata)
  );

  psu_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_enable       (1'b0),
    .reg_request       (reg_request),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .reg_acknowledge   (reg_acknowledge),
    .held_rdata        (held_rdata),
    .cfg_cull_mode     (cfg_cull_mode),
    .cfg_attr_count    (cfg_attr_count),
    .cfg_assert_level  (cfg_assert_level),
    .cfg_release_level (cfg_release_level),
    .ev_prim_accepted  (ev_prim_accepted),
    .ev_cull_invalid   (ev_cull_invalid),
    .ev_cull_zero_area (ev_cull_zero_area),
    .ev_cull_face      (ev_cull_face),
    .ev_issued         (ev_issued),
    .ev_retired        (ev_retired),
    .ev_deferred       (ev_deferred),
    .ev_conflict_cycle (ev_conflict_cycle),
    .ev_protocol_error (ev_protocol_error),
    .term_ring_full    (term_ring_full),
    .term_conflict     (term_conflict),
    .term_queue_full   (term_queue_full),
    .launch_ready      (launch_ready),
    .free_rows         (free_rows),
    .free_tags         (free_tags),
    .idle_input        (idle_parts[0]),
    .idle_position     (idle_parts[1]),
    .idle_lanes        (idle_parts[2]),
    .idle_ring         (idle_parts[3]),
    .idle_queue        (idle_parts[4])
  );

  // REGISTER MAP
  localparam logic [15:0] ID              = 16'h0000;
  localparam logic [15:0] CONFIG          = 16'h0001;
  localparam logic [15:0] RING_ASSERT     = 16'h0002;
  localparam logic [15:0] RING_RELEASE    = 16'h0003;
  localparam logic [15:0] COUNTER_CONTROL = 16'h0004;
  localparam logic [15:0] STATUS          = 16'h0005;
  localparam logic [15:0] FREE            = 16'h0006;
  localparam logic [15:0] FIRST_COUNTER   = 16'h0010;
  localparam int          COUNTERS        = 12;

  // REFERENCE MODEL OF THE CORE SIDE
  logic [1:0]  model_cull_mode;
  logic [4:0]  model_attr_count;
  logic [9:0]  model_ring_assert;
  logic [9:0]  model_ring_release;
  logic [9:0]  model_assert_level;
  logic [9:0]  model_release_level;
  logic        model_enable;
  logic [31:0] model_counter [COUNTERS];

  int unsigned performed;
  logic        last_we;
  logic [15:0] last_addr;
  logic [31:0] last_wdata;
  logic [31:0] last_rdata;

  int unsigned errors;
  int unsigned event_percent;
  int unsigned completed_accesses;
  int unsigned abandoned_accesses;
  int unsigned abandoned_performed;
  int unsigned clears_with_events;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic [9:0] clamp_assert(input logic [9:0] value);
    if (value < 10'd4) return 10'd4;
    if (value > 10'd447) return 10'd447;
    return value;
  endfunction

  function automatic logic [9:0] clamp_release(input logic [9:0] value, input logic [9:0] assert_level);
    if (value <= assert_level) return assert_level + 10'd1;
    if (value > 10'd448) return 10'd448;
    return value;
  endfunction

  function automatic logic [4:0] clamp_count(input logic [4:0] value);
    if (value < 5'd4) return 5'd4;
    if (value > 5'd16) return 5'd16;
    return value;
  endfunction

  task automatic model_reset();
    model_cull_mode = 2'd0;
    model_attr_count = 5'd4;
    model_ring_assert = 10'd8;
    model_ring_release = 10'd64;
    model_assert_level = 10'd8;
    model_release_level = 10'd64;
    model_enable = 1'b1;
    for (int index = 0; index < COUNTERS; index++) begin
      model_counter[index] = '0;
    end
  endtask

  // Values of the core inputs in the cycle before an edge.
  logic [1:0] sampled_event [COUNTERS];
  logic [31:0] sampled_status;
  logic [31:0] sampled_free;

  function automatic logic [31:0] model_read(input logic [15:0] address);
    case (address)
      ID:              return 32'h5053_0001;
      CONFIG:          return {19'd0, model_attr_count, 6'd0, model_cull_mode};
      RING_ASSERT:     return {22'd0, model_ring_assert};
      RING_RELEASE:    return {22'd0, model_ring_release};
      COUNTER_CONTROL: return {31'd0, model_enable};
      STATUS:          return sampled_status;
      FREE:            return sampled_free;
      default: begin
        if (address >= FIRST_COUNTER && address < FIRST_COUNTER + 16'(COUNTERS)) begin
          return model_counter[4'(address - FIRST_COUNTER)];
        end
        return '0;
      end
    endcase
  endfunction

  // The access edge is the core edge at which reg_acknowledge rises. The model takes the
  // values before the edge, looks for the rise just after it, and then applies the edge.
  always @(posedge clk_core) begin
    bit          in_reset;
    bit          acknowledge_before;
    bit          access;
    logic        access_we;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] expected;
    logic [9:0]  next_assert_level;
    logic [9:0]  next_release_level;
    bit          clear;

    in_reset = !rst_core_n;
    acknowledge_before = reg_acknowledge;
    access_we = held_we;
    access_addr = held_addr;
    access_wdata = held_wdata;
    sampled_event[0]  = {1'b0, ev_prim_accepted};
    sampled_event[1]  = {1'b0, ev_cull_invalid};
    sampled_event[2]  = {1'b0, ev_cull_zero_area};
    sampled_event[3]  = {1'b0, ev_cull_face};
    sampled_event[4]  = {1'b0, ev_issued};
    sampled_event[5]  = {1'b0, ev_retired};
    sampled_event[6]  = {1'b0, term_ring_full};
    sampled_event[7]  = {1'b0, term_conflict};
    sampled_event[8]  = {1'b0, term_queue_full};
    sampled_event[9]  = {1'b0, ev_deferred};
    sampled_event[10] = {1'b0, ev_conflict_cycle};
    sampled_event[11] = ev_protocol_error;
    sampled_status = {27'd0, launch_ready, term_queue_full, term_conflict, term_ring_full, &idle_parts};
    sampled_free = {7'd0, free_tags, 6'd0, free_rows};

    #0.1;
    access = !in_reset && !acknowledge_before && reg_acknowledge;
    if (in_reset) begin
      if (reg_acknowledge) begin
        fail("acknowledge set by an edge in core reset");
      end
      model_reset();
    end else begin
      next_assert_level = clamp_assert(model_ring_assert);
      next_release_level = clamp_release(model_ring_release, next_assert_level);
      clear = 1'b0;

      if (access) begin
        expected = access_we ? 32'd0 : model_read(access_addr);
        if (held_rdata !== expected) begin
          fail($sformatf("core read of %04h gave %08h, expected %08h", access_addr, held_rdata, expected));
        end
        performed++;
        last_we = access_we;
        last_addr = access_addr;
        last_wdata = access_wdata;
        last_rdata = expected;
      end

      // Counters count with the enable from before the edge, and a clear wins.
      if (access && access_we && access_addr == COUNTER_CONTROL && access_wdata[1]) begin
        clear = 1'b1;
        for (int index = 0; index < COUNTERS; index++) begin
          if (sampled_event[index] != 2'd0 && model_enable) begin
            clears_with_events++;
          end
          model_counter[index] = '0;
        end
      end else if (model_enable) begin
        for (int index = 0; index < COUNTERS; index++) begin
          model_counter[index] = model_counter[index] + {30'd0, sampled_event[index]};
        end
      end

      if (access && access_we) begin
        case (access_addr)
          CONFIG: begin
            model_cull_mode = access_wdata[1:0];
            model_attr_count = clamp_count(access_wdata[12:8]);
          end
          RING_ASSERT:     model_ring_assert = access_wdata[9:0];
          RING_RELEASE:    model_ring_release = access_wdata[9:0];
          COUNTER_CONTROL: model_enable = access_wdata[0];
          default: ;
        endcase
      end

      model_assert_level = next_assert_level;
      model_release_level = next_release_level;
    end

    if (cfg_cull_mode !== model_cull_mode || cfg_attr_count !== model_attr_count) begin
      fail($sformatf("configuration outputs %0d %0d, expected %0d %0d",
                     cfg_cull_mode, cfg_attr_count, model_cull_mode, model_attr_count));
    end
    if (cfg_assert_level !== model_assert_level || cfg_release_level !== model_release_level) begin
      fail($sformatf("levels %0d %0d, expected %0d %0d",
                     cfg_assert_level, cfg_release_level, model_assert_level, model_release_level));
    end
    if (!(cfg_assert_level >= 10'd4 && cfg_assert_level < cfg_release_level && cfg_release_level <= 10'd448)) begin
      fail($sformatf("levels %0d %0d break 4 <= assert < release <= 448", cfg_assert_level, cfg_release_level));
    end
  end

  // CORE EVENTS AND STATUS
  always @(negedge clk_core) begin
    ev_prim_accepted  <= ($urandom % 100) < event_percent;
    ev_cull_invalid   <= ($urandom % 100) < event_percent;
    ev_cull_zero_area <= ($urandom % 100) < event_percent;
    ev_cull_face      <= ($urandom % 100) < event_percent;
    ev_issued         <= ($urandom % 100) < event_percent;
    ev_retired        <= ($urandom % 100) < event_percent;
    ev_deferred       <= ($urandom % 100) < event_percent;
    ev_conflict_cycle <= ($urandom % 100) < event_percent;
    ev_protocol_error <= (($urandom % 100) < event_percent) ? 2'(1 + $urandom % 2) : 2'd0;
    term_ring_full    <= ($urandom % 100) < event_percent;
    term_conflict     <= ($urandom % 100) < event_percent;
    term_queue_full   <= ($urandom % 100) < event_percent;
    if ($urandom % 16 == 0) begin
      launch_ready <= 1'($urandom);
      free_rows    <= 10'($urandom);
      free_tags    <= 9'($urandom);
      idle_parts   <= ($urandom % 2 == 0) ? 5'b11111 : 5'($urandom);
    end
  end

  // PORT CHECKS
  // Reg_ack is low whenever the port's reset is asserted, and held_* stay put while a request is up.
  always @(posedge clk_reg or negedge clk_reg) begin
    if (!rst_reg_pin_n && reg_ack) begin
      fail("reg_ack high during the register-port reset");
    end
  end

  // HOST
  task automatic host_access(input logic we, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit done);
    int unsigned start;
    int unsigned waited;
    bit port_was_up;
    start = performed;
    done = 1'b0;
    rdata = 'x;
    @(posedge clk_reg);
    #0.2;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    port_was_up = rst_reg_pin_n;
    forever begin
      @(posedge clk_reg);
      if (rst_reg_pin_n) begin
        port_was_up = 1'b1;
      end else if (port_was_up) begin
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      if (rst_core_pin_n && rst_core_n && rst_reg_pin_n && rst_reg_n) begin
        waited++;
      end
      if (waited > 40) begin
        fail($sformatf("no acknowledge for %04h", address));
        break;
      end
    end
    #0.2;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;

    if (done) begin
      completed_accesses++;
      if (performed == start) begin
        fail($sformatf("acknowledge for %04h that the core did not perform", address));
      end else if (last_we !== we || last_addr !== address || (we && last_wdata !== wdata)) begin
        fail($sformatf("acknowledge for %04h after the core performed %04h", address, last_addr));
      end else if (rdata !== last_rdata) begin
        fail($sformatf("read of %04h returned %08h, expected %08h", address, rdata, last_rdata));
      end
      waited = 0;
      while (reg_ack && rst_reg_pin_n) begin
        @(posedge clk_reg);
        waited++;
        if (waited > 40) begin
          fail("reg_ack stays high after the request fell");
          break;
        end
      end
    end else begin
      abandoned_accesses++;
      if (performed != start) begin
        abandoned_performed++;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;
    host_access(1'b1, address, wdata, rdata, done);
    if (!done) begin
      fail($sformatf("write of %04h not completed", address));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    bit done;
    host_access(1'b0, address, 32'h0, rdata, done);
    if (!done) begin
      fail($sformatf("read of %04h not completed", address));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read_register(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("register %04h reads %08h, expected %08h", address, rdata, expected));
    end
  endtask

  task automatic random_access();
    logic [15:0] address;
    logic [31:0] rdata;
    bit done;
    case ($urandom % 4)
      0: address = 16'($urandom % 8);
      1: address = FIRST_COUNTER + 16'($urandom % 13);
      2: address = 16'($urandom);
      default: address = 16'(1 + $urandom % 4);
    endcase
    host_access($urandom % 2 == 0, address, ($urandom % 4 == 0) ? 32'h2 : $urandom, rdata, done);
  endtask

  // RESETS
  task automatic core_reset_pulse(input real length);
    rst_core_pin_n = 1'b0;
    #(length);
    rst_core_pin_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real length);
    rst_reg_pin_n = 1'b0;
    #(length);
    rst_reg_pin_n = 1'b1;
  endtask

  // Numbers the clk_reg edges after a port reset, the first one that sees rst_reg_n high being 1,
  // and notes the edge at which a request raised during the reset is taken.
  int unsigned edges_since_reset;
  bit          watching_take;
  int unsigned take_edge;
  int unsigned fewest_take_edges;

  always @(posedge clk_reg) begin
    if (!rst_reg_pin_n) begin
      edges_since_reset = 0;
    end else begin
      edges_since_reset++;
      if (watching_take && reg_request) begin
        take_edge = edges_since_reset - 1;
        watching_take = 1'b0;
      end
    end
  end

  // Period of the register clock as simulated
  realtime reg_edge_time;
  realtime reg_period_seen;

  initial begin
    @(posedge clk_reg);
    reg_edge_time = $realtime;
    @(posedge clk_reg);
    reg_period_seen = $realtime - reg_edge_time;
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    bit done;

    errors = 0;
    performed = 0;
    completed_accesses = 0;
    abandoned_accesses = 0;
    abandoned_performed = 0;
    clears_with_events = 0;
    fewest_take_edges = 1000;
    watching_take = 1'b0;
    event_percent = 0;
    model_reset();

    #20.3;
    rst_core_pin_n = 1'b1;
    #7.9;
    rst_reg_pin_n = 1'b1;
    repeat (6) @(posedge clk_reg);

    // Reset values, with no events
    expect_register(ID, 32'h5053_0001);
    expect_register(CONFIG, 32'h0000_0400);
    expect_register(RING_ASSERT, 32'h0000_0008);
    expect_register(RING_RELEASE, 32'h0000_0040);
    expect_register(COUNTER_CONTROL, 32'h0000_0001);
    for (int index = 0; index < COUNTERS; index++) begin
      expect_register(FIRST_COUNTER + 16'(index), 32'h0);
    end
    if (cfg_attr_count != 5'd4 || cfg_cull_mode != 2'd0 || cfg_assert_level != 10'd8 || cfg_release_level != 10'd64) begin
      fail("configuration outputs differ from the reset values");
    end

    // Every attribute count and cull mode
    for (int count = 0; count < 32; count++) begin
      value = {$urandom} & ~32'h1F03 | {19'd0, 5'(count), 6'd0, 2'(count)};
      write_register(CONFIG, value);
      expect_register(CONFIG, {19'd0, clamp_count(5'(count)), 6'd0, 2'(count)});
    end

    // Watermarks at their clamps and at random
    for (int trial = 0; trial < 32; trial++) begin
      logic [9:0] assert_value;
      logic [9:0] release_value;
      case (trial % 8)
        0: begin assert_value = 10'd0;   release_value = 10'd0;   end
        1: begin assert_value = 10'd4;   release_value = 10'd448; end
        2: begin assert_value = 10'd448; release_value = 10'd512; end
        3: begin assert_value = 10'd512; release_value = 10'd3;   end
        4: begin assert_value = 10'd1023; release_value = 10'd1023; end
        5: begin assert_value = 10'd508; release_value = 10'd448; end
        6: begin assert_value = 10'd4;   release_value = 10'd0;   end
        default: begin assert_value = 10'($urandom); release_value = 10'($urandom); end
      endcase
      // Odd trials write the release level first.
      if (trial % 2 == 1) begin
        write_register(RING_RELEASE, {$urandom} & ~32'h3FF | {22'd0, release_value});
        write_register(RING_ASSERT, {$urandom} & ~32'h3FF | {22'd0, assert_value});
      end else begin
        write_register(RING_ASSERT, {$urandom} & ~32'h3FF | {22'd0, assert_value});
        write_register(RING_RELEASE, {$urandom} & ~32'h3FF | {22'd0, release_value});
      end
      expect_register(RING_ASSERT, {22'd0, assert_value});
      expect_register(RING_RELEASE, {22'd0, release_value});
    end

    // Read-only and unlisted addresses ignore writes
    write_register(CONFIG, 32'h0000_0A02);
    begin
      logic [15:0] ignored [12];
      ignored = '{ID, STATUS, FREE, 16'h0010, 16'h001B, 16'h0007, 16'h000F, 16'h001C,
                  16'h0101, 16'h1001, 16'h8001, 16'hFFFF};
      for (int position = 0; position < 12; position++) begin
        write_register(ignored[position], 32'hFFFF_FFFF);
      end
      expect_register(ID, 32'h5053_0001);
      expect_register(CONFIG, 32'h0000_0A02);
      expect_register(16'h0007, 32'h0);
      expect_register(16'h001C, 32'h0);
      expect_register(16'h1001, 32'h0);
      expect_register(16'hFFFF, 32'h0);
    end

    // Counters, enable and clear with events running; the model checks every read
    event_percent = 40;
    for (int trial = 0; trial < 60; trial++) begin
      random_access();
    end
    write_register(COUNTER_CONTROL, 32'h0);
    for (int index = 0; index < COUNTERS; index++) begin
      read_register(FIRST_COUNTER + 16'(index), rdata);
    end
    write_register(COUNTER_CONTROL, 32'h3);
    event_percent = 100;
    write_register(COUNTER_CONTROL, 32'h3);
    write_register(COUNTER_CONTROL, 32'h3);
    event_percent = 40;
    for (int index = 0; index < COUNTERS; index++) begin
      read_register(FIRST_COUNTER + 16'(index), rdata);
    end

    // Core reset alone at a random point of an access
    for (int trial = 0; trial < 12; trial++) begin
      fork
        random_access();
        begin
          #(0.1 + 0.01 * ($urandom % 3000));
          core_reset_pulse(2.0 + 0.1 * ($urandom % 200));
        end
      join
      random_access();
    end

    // An access raised while the core is in reset waits for it and sees the reset values
    write_register(CONFIG, 32'h0000_0C03);
    rst_core_pin_n = 1'b0;
    fork
      expect_register(CONFIG, 32'h0000_0400);
      begin
        #(30.0 + 0.1 * ($urandom % 100));
        rst_core_pin_n = 1'b1;
      end
    join

    // An access in the first core cycle after a core reset
    rst_core_pin_n = 1'b0;
    #10.3;
    rst_core_pin_n = 1'b1;
    @(posedge rst_core_n);
    write_register(RING_ASSERT, 32'h0000_0123);
    expect_register(RING_ASSERT, 32'h0000_0123);

    // Register-port reset alone at a random point of an access, short and long, each followed
    // by an access at once
    for (int trial = 0; trial < 16; trial++) begin
      fork
        random_access();
        begin
          #(0.1 + 0.01 * ($urandom % 2000));
          reg_reset_pulse((trial % 2 == 0) ? 0.3 + 0.01 * ($urandom % 300) : 5.0 + 0.1 * ($urandom % 200));
        end
      join
      random_access();
    end

    // A request raised during a port reset, taken once the port has seen the core's acknowledge low
    for (int trial = 0; trial < 6; trial++) begin
      rst_reg_pin_n = 1'b0;
      watching_take = 1'b1;
      fork
        random_access();
        begin
          #(9.0 + 0.1 * ($urandom % 100));
          rst_reg_pin_n = 1'b1;
        end
      join
      if (watching_take) begin
        fail("request raised during the port reset was not taken");
      end else if (take_edge < fewest_take_edges) begin
        fewest_take_edges = take_edge;
      end
    end

    // Both resets together, then traffic
    fork
      core_reset_pulse(12.0);
      reg_reset_pulse(9.0);
    join
    for (int trial = 0; trial < 20; trial++) begin
      random_access();
    end

    $display("register clock %0.3f ns, %0d accesses completed, %0d abandoned (%0d performed by the core), %0d clears met events",
             reg_period_seen, completed_accesses, abandoned_accesses, abandoned_performed, clears_with_events);
    $display("first request taken at clk_reg edge %0d after rst_reg_n is seen high", fewest_take_edges);
    if (fewest_take_edges < 3) begin
      fail("a request was taken before the third clk_reg edge after the port reset");
    end
    if (clears_with_events == 0 || abandoned_accesses == 0) begin
      fail("coverage: no clear met an event, or no access was abandoned");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    for (int step = 0; step < 3000 && running; step++) begin
      #1000;
    end
    if (running) begin
      $display("BENCH FAIL (time-out)");
      $finish;
    end
  end

endmodule
