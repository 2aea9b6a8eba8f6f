`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;  // both clocks at 100 MHz in the shift mode
  localparam real REG_OFFSET = 3.7;

  logic         clk_core = 0;
  logic         rst_core_n = 1;
  logic         clk_reg = 0;
  logic         rst_reg_n = 1;
  logic         prim_valid = 0;
  logic [399:0] prim_data = '0;
  logic         attr_valid = 0;
  logic [383:0] attr_data = '0;
  logic         rast_ready = 0;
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
  logic         scan_en = 1;
  logic         test_mode = 1;
  wire  [15:0]  scan_in;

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
  initial begin
    forever #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #REG_OFFSET;
    forever #(SHIFT_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // SCAN INPUTS
  // Each domain drives its own chains' inputs, after the falling edge of its clock.
  logic [15:0] core_scan_in = '0;
  logic [15:0] reg_scan_in = '0;
  logic [15:0] reg_chains;

  always_comb begin
    reg_chains = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      reg_chains[chain] = CHAIN_ON_REG_CLOCK[chain];
    end
  end

  assign scan_in = (reg_scan_in & reg_chains) | (core_scan_in & ~reg_chains);

  // SHIFT
  // A chain of length L shows at scan_out, at the falling edge after L rising edges, the bit that was
  // driven L cycles earlier, inverted once for each flop and inverter on the way. Every chain is shifted
  // for twice its length, so its whole pattern passes through every flop and out.
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int reported = 0;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic shift_domain(bit reg_domain);
    logic [31:0] state [CHAIN_COUNT];
    bit sent [CHAIN_COUNT][$];
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
      if (CHAIN_ON_REG_CLOCK[chain] == reg_domain && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      if (reg_domain) begin
        @(negedge clk_reg);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_REG_CLOCK[chain] == reg_domain && cycle < 2 * CHAIN_LENGTH[chain]) begin
          if (cycle >= CHAIN_LENGTH[chain]) begin
            logic expected;
            expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (reported < 20) begin
                reported++;
                $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                         expected);
              end
            end
          end
          sent[chain].push_back(state[chain][0]);
          if (reg_domain) begin
            reg_scan_in[chain] = state[chain][0];
          end else begin
            core_scan_in[chain] = state[chain][0];
          end
          state[chain] = lfsr_step(state[chain]);
        end
      end
    end
  endtask

  function automatic string domain_name(int chain);
    string name;
    name = CHAIN_ON_REG_CLOCK[chain] ? "clk_reg" : "clk_core";
    return name;
  endfunction

  initial begin
    int failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d on %s: %0d flops, %0s, %0d bits compared, %0d mismatches", chain,
               domain_name(chain), CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (compared[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
