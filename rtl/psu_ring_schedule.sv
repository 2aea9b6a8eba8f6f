// Ring write control: the deferred register's control copy, the conflict term and completion.
module psu_ring_schedule (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stall,

  // LANES
  input  logic       write_valid,
  input  logic       write_half,
  input  logic       write_last,
  input  logic       next_valid,
  input  logic       next_half,

  // READ REGISTER 1
  input  logic       read_valid,
  input  logic       read_half,

  // OUTPUTS
  output logic       conflict_next,
  output logic [8:0] attr_complete_count,
  output logic       idle_ring,
  output logic       ev_deferred,
  output logic       ev_conflict_cycle
);

  // READ REGISTER 2 COPY
  logic read2_valid_q;
  logic read2_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2_valid_q <= 1'b0;
    end else begin
      read2_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read2_half_q <= read_half;
  end

  // DECISION
  logic deferred_valid_q;
  logic deferred_half_q;
  logic drain;
  logic write_direct;
  logic write_defer;

  psu_ring_decision u_decision (
    .stall          (stall),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .deferred_valid (deferred_valid_q),
    .deferred_half  (deferred_half_q),
    .read_valid     (read2_valid_q),
    .read_half      (read2_half_q),
    .drain          (drain),
    .write_direct   (write_direct),
    .write_defer    (write_defer)
  );

  // DEFERRED REGISTER CONTROL
  logic deferred_valid_next;

  assign deferred_valid_next = write_defer | (deferred_valid_q & ~drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid_q <= 1'b0;
    end else begin
      deferred_valid_q <= deferred_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_defer) begin
      deferred_half_q <= write_half;
    end
  end

  // CONFLICT TERM
  // Computed from read register 1, whose request reaches the macros at the
  // edge after next, and from W and D as they will be after the coming edge.
  logic future_write_valid;
  logic future_write_half;
  logic future_deferred_half;

  assign future_write_valid = stall ? write_valid : next_valid;
  assign future_write_half = stall ? write_half : next_half;
  assign future_deferred_half = write_defer ? write_half : deferred_half_q;

  assign conflict_next = read_valid
                       & future_write_valid
                       & deferred_valid_next
                       & future_write_half == read_half
                       & future_deferred_half == read_half;

  // COMPLETION
  // Primitives whose last row has left W but which wait behind D (at most two)
  logic [1:0] waiting_q;
  logic [1:0] waiting_next;
  logic       last_leaves;
  logic [1:0] completed;

  assign last_leaves = (write_direct | write_defer) & write_last;

  always_comb begin
    if (!deferred_valid_next) begin
      waiting_next = 2'd0;
    end else if (write_defer) begin
      waiting_next = 2'(last_leaves);
    end else begin
      waiting_next = waiting_q + 2'(last_leaves);
    end
  end

  assign completed = waiting_q + 2'(last_leaves) - waiting_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 2'd0;
      attr_complete_count <= 9'd0;
      ev_deferred <= 1'b0;
      ev_conflict_cycle <= 1'b0;
    end else begin
      waiting_q <= waiting_next;
      attr_complete_count <= attr_complete_count + 9'(completed);
      ev_deferred <= write_defer;
      ev_conflict_cycle <= deferred_valid_q & ~drain;
    end
  end

  assign idle_ring = ~deferred_valid_q;

endmodule
