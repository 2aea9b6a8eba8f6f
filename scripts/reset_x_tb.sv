`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 4.0;
  localparam int CORE_RESET_EDGES = 4;  // rst_core_n low over this many clk_core edges
  localparam int REG_RESET_EDGES = 2;   // rst_reg_n low over this many clk_reg edges
  localparam real GATE_DELAY = 0.05;    // after the cell models' 10 ps clock-to-output delay
  localparam int SETTLE_CORE_EDGES = 40;
  localparam int ACCESS_REG_EDGES = 40;

  logic         clk_core = 0;
  logic         rst_core_n = 1;
  logic         clk_reg = 0;
  logic         rst_reg_n = 1;
  logic         prim_valid = 0;
  logic [399:0] prim_data = '0;
  logic         attr_valid = 0;
  logic [383:0] attr_data = '0;
  logic         rast_ready = 1;
  logic         ring_rd_valid = 0;
  logic [8:0]   ring_rd_addr = '0;
  logic         launch_valid = 0;
  logic [7:0]   launch_tag = '0;
  logic         release_valid = 0;
  logic [7:0]   release_tag = '0;
  logic [271:0] pt_in = '0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;

  wire          prim_ready;
  wire          attr_ready;
  wire          rast_valid;
  wire [255:0]  rast_data;
  wire          rast_last;
  wire          ring_rd_ready;
  wire          ring_rd_rvalid;
  wire [383:0]  ring_rd_rdata;
  wire          launch_ready;
  wire          release_ready;
  wire [271:0]  pt_out;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

  psu dut (.*);

  // CLOCKS
  // The register clock starts at an odd offset so that its edges never meet the core clock's.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // CHECKS
  // Each output is checked at every falling edge of its clock from the first edge in its domain's
  // reset to the end of the run.
  bit core_checked = 0;
  bit reg_checked = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_count = 0;
  int failures = 0;
  string phase = "power-up";

  wire [7:0] core_controls = {prim_ready, attr_ready, rast_valid, rast_last, ring_rd_ready, ring_rd_rvalid,
                              launch_ready, release_ready};
  localparam logic [7:0] CORE_GATED = 8'b11101111;  // all but rast_last

  function automatic string core_names(logic [7:0] value);
    string text = "";
    if ($isunknown(value[7])) text = {text, " prim_ready"};
    if ($isunknown(value[6])) text = {text, " attr_ready"};
    if ($isunknown(value[5])) text = {text, " rast_valid"};
    if ($isunknown(value[4])) text = {text, " rast_last"};
    if ($isunknown(value[3])) text = {text, " ring_rd_ready"};
    if ($isunknown(value[2])) text = {text, " ring_rd_rvalid"};
    if ($isunknown(value[1])) text = {text, " launch_ready"};
    if ($isunknown(value[0])) text = {text, " release_ready"};
    return text;
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        unknown_count++;
        if (unknown_count <= 20) begin
          $display("UNKNOWN at %0.3f ns (%s):%s", $realtime, phase, core_names(core_controls));
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checked) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        unknown_count++;
        if (unknown_count <= 20) begin
          $display("UNKNOWN at %0.3f ns (%s): reg_ack=%s", $realtime, phase, (reg_ack === 1'bz) ? "z" : "x");
        end
      end
    end
  end

  // TRANSFERS
  int prim_count = 0;
  int attr_count = 0;
  int rast_count = 0;
  int read_count = 0;

  always @(posedge clk_core) begin
    prim_count += (prim_valid && prim_ready) ? 1 : 0;
    attr_count += (attr_valid && attr_ready) ? 1 : 0;
    rast_count += (rast_valid && rast_ready) ? 1 : 0;
    read_count += (ring_rd_rvalid === 1'b1) ? 1 : 0;
  end

  task automatic fail(string message);
    failures++;
    $display("FAIL at %0.3f ns (%s): %s", $realtime, phase, message);
  endtask

  // RESETS
  // Both resets are asserted and released away from the clock edges, as a board reset would be. The
  // ready, valid and acknowledge outputs are gated by the asynchronously asserted reset, so they are
  // checked at once. The rest are checked from the first edge in reset.
  task automatic check_gated_core();
    logic [7:0] gated = core_controls & CORE_GATED;
    if ($isunknown(gated)) begin
      unknown_count++;
      $display("UNKNOWN at %0.3f ns (%s) after rst_core_n falls:%s", $realtime, phase, core_names(gated));
    end
  endtask

  task automatic check_gated_reg();
    if ($isunknown(reg_ack)) begin
      unknown_count++;
      $display("UNKNOWN at %0.3f ns (%s) after rst_reg_n falls: reg_ack", $realtime, phase);
    end
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    #(CORE_PERIOD * 0.3);
    rst_core_n = 0;
    #GATE_DELAY;
    check_gated_core();
    repeat (CORE_RESET_EDGES) begin
      @(posedge clk_core);
      core_checked = 1;
    end
    #(CORE_PERIOD * 0.45);
    rst_core_n = 1;
  endtask

  task automatic reg_reset();
    @(posedge clk_reg);
    #(REG_PERIOD * 0.3);
    rst_reg_n = 0;
    #GATE_DELAY;
    check_gated_reg();
    repeat (REG_RESET_EDGES) begin
      @(posedge clk_reg);
      reg_checked = 1;
    end
    #(REG_PERIOD * 0.45);
    rst_reg_n = 1;
  endtask

  // Power-up. The register side can stay in reset for some extra clk_reg edges after the core is
  // released.
  task automatic both_resets(int extra_reg_edges);
    #0.2;
    rst_core_n = 0;
    rst_reg_n = 0;
    #GATE_DELAY;
    check_gated_core();
    check_gated_reg();
    fork
      begin
        repeat (CORE_RESET_EDGES) begin
          @(posedge clk_core);
          core_checked = 1;
        end
        #(CORE_PERIOD * 0.45);
        rst_core_n = 1;
      end
      begin
        repeat (REG_RESET_EDGES + extra_reg_edges) begin
          @(posedge clk_reg);
          reg_checked = 1;
        end
        #(REG_PERIOD * 0.45);
        rst_reg_n = 1;
      end
    join
  endtask

  // TRAFFIC
  // Inputs change a quarter period after the core edge. A register access is requested in the first
  // clk_reg cycle after a reset ends, and must be acknowledged.
  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    int waited = 0;
    @(posedge clk_reg);
    #(REG_PERIOD * 0.25);
    reg_we = 0;
    reg_addr = address;
    reg_req = 1;
    while (reg_ack !== 1'b1 && waited < ACCESS_REG_EDGES) begin
      @(posedge clk_reg);
      #(REG_PERIOD * 0.25);
      waited++;
    end
    value = reg_rdata;
    reg_req = 0;
    if (waited == ACCESS_REG_EDGES) begin
      fail($sformatf("no reg_ack within %0d clk_reg edges for address %h", ACCESS_REG_EDGES, address));
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_REG_EDGES) begin
      @(posedge clk_reg);
      #(REG_PERIOD * 0.25);
      waited++;
    end
    if (waited == ACCESS_REG_EDGES) begin
      fail("reg_ack does not fall after reg_req");
    end
  endtask

  // One triangle with four scalars per vertex, then ring reads, a launch and a release on every edge for
  // a while. The release and launch are on a tag that was never issued, so they are dropped.
  task automatic core_traffic(int edges);
    @(posedge clk_core);
    #(CORE_PERIOD * 0.25);
    prim_data = '0;
    prim_data[128 +: 32] = 32'h41200000;
    prim_data[256 + 32 +: 32] = 32'h41200000;
    for (int vertex = 0; vertex < 3; vertex++) begin
      prim_data[128 * vertex + 64 +: 32] = 32'h3f000000;
      prim_data[128 * vertex + 96 +: 32] = 32'h3f800000;
    end
    prim_data[399:384] = 16'h0101;
    attr_data = {12{32'h3f800000}};
    prim_valid = 1;
    attr_valid = 1;
    ring_rd_valid = 1;
    release_valid = 1;
    release_tag = 8'h7f;
    launch_valid = 1;
    launch_tag = 8'h7e;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      logic prim_taken;
      logic attr_taken;
      @(posedge clk_core);
      prim_taken = prim_valid && prim_ready;
      attr_taken = attr_valid && attr_ready;
      #(CORE_PERIOD * 0.25);
      if (prim_taken) begin
        prim_valid = 0;
      end
      if (attr_taken) begin
        attr_valid = 0;
      end
      ring_rd_addr = ring_rd_addr + 9'd37;
    end
    prim_valid = 0;
    attr_valid = 0;
    ring_rd_valid = 0;
    release_valid = 0;
    launch_valid = 0;
  endtask

  task automatic expect_readies();
    if (prim_ready !== 1'b1 || ring_rd_ready !== 1'b1 || launch_ready !== 1'b1 || release_ready !== 1'b1) begin
      fail($sformatf("core readies not high after reset (prim %b ring_rd %b launch %b release %b)",
                     prim_ready, ring_rd_ready, launch_ready, release_ready));
    end
  endtask

  task automatic settle(int edges);
    repeat (edges) @(posedge clk_core);
  endtask

  // SCENARIOS
  // together: both resets from power-up, then each reset alone in mid-traffic.
  // core_alone: the register side is reset and running while the core is still unknown, then the core
  // is reset alone.
  // reg_alone: both resets from power-up, with the core released first and in traffic while the
  // register side stays in reset. A register side that is never reset is not tried, because its
  // unknown request reaches the core's configuration, as a random one would in silicon.
  initial begin
    string scenario;
    logic [31:0] value;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "together";
    end

    if (scenario == "together") begin
      phase = "both resets";
      both_resets(0);
      settle(SETTLE_CORE_EDGES);
      expect_readies();
      register_read(16'h0000, value);
      if (value !== 32'h50530001) begin
        fail($sformatf("ID reads %h", value));
      end

      phase = "core reset alone in traffic";
      fork
        core_traffic(30);
        begin
          settle(12);
          core_reset();
        end
      join
      fork
        core_traffic(30);
        register_read(16'h0005, value);
      join
      settle(SETTLE_CORE_EDGES);
      expect_readies();

      phase = "register reset alone in traffic";
      fork
        core_traffic(60);
        begin
          reg_reset();
          register_read(16'h0006, value);
        end
      join
      settle(SETTLE_CORE_EDGES);
      expect_readies();
    end else if (scenario == "core_alone") begin
      phase = "register reset before the core";
      reg_reset();
      repeat (8) @(posedge clk_reg);
      phase = "core reset alone";
      core_reset();
      fork
        core_traffic(30);
        register_read(16'h0000, value);
      join
      settle(SETTLE_CORE_EDGES);
      expect_readies();
    end else if (scenario == "reg_alone") begin
      phase = "register reset held after the core's";
      fork
        both_resets(12);
        begin
          wait (rst_core_n === 1'b0);
          wait (rst_core_n === 1'b1);
          core_traffic(60);
        end
      join
      phase = "register reset released";
      register_read(16'h0000, value);
      if (value !== 32'h50530001) begin
        fail($sformatf("ID reads %h", value));
      end
      settle(SETTLE_CORE_EDGES);
      expect_readies();
    end else begin
      fail($sformatf("unknown scenario %s", scenario));
    end

    if (core_samples == 0 || reg_samples == 0) begin
      fail("no output was sampled");
    end
    $display("%s: %0d core and %0d register samples, %0d unknown", scenario, core_samples, reg_samples,
             unknown_count);
    $display("%s: %0d primitives, %0d attribute beats, %0d descriptor beats and %0d read responses", scenario,
             prim_count, attr_count, rast_count, read_count);
    if (failures == 0 && unknown_count == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
