// Stall term registers, one copy of the three terms per region.
module psu_stall (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // TERM INPUTS
  input  logic       ring_full_next,
  input  logic       conflict_next,
  input  logic       queue_full_next,

  // REGION COPIES
  output logic       stall_input,
  output logic       stall_setup,
  output logic       stall_depth,
  output logic       stall_lanes,
  output logic [3:0] stall_ring,    // pairs d1, v0, d2 and ring control
  output logic       stall_queue,

  // TERMS FOR COUNTERS AND STATUS
  output logic       term_ring_full,
  output logic       term_conflict,
  output logic       term_queue_full
);

  localparam int REGIONS = 10;
  localparam int STATUS_COPY = 9;

  logic [REGIONS-2:0] stall_copy;
  logic [2:0]         status_terms;

  // Each copy is its own kept block, because synthesis merges flip-flops with equal inputs
  // and one merged set would drive a stall net across the whole block.
  for (genvar region = 0; region < REGIONS; region++) begin : g_copy
    logic [2:0] terms;  // queue_full, conflict, ring_full

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        terms <= '0;
      end else begin
        terms <= {queue_full_next, conflict_next, ring_full_next};
      end
    end

    if (region == STATUS_COPY) begin : g_status
      assign status_terms = terms;
    end else begin : g_region
      assign stall_copy[region] = |terms;
    end
  end

  // REGION MAP
  assign stall_input   = stall_copy[0];
  assign stall_setup   = stall_copy[1];
  assign stall_depth   = stall_copy[2];
  assign stall_lanes   = stall_copy[3];
  assign stall_ring    = stall_copy[7:4];
  assign stall_queue   = stall_copy[8];

  // STATUS SET
  assign term_ring_full  = status_terms[0];
  assign term_conflict   = status_terms[1];
  assign term_queue_full = status_terms[2];

endmodule
