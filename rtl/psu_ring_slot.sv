// State and reference count of one ring tag.
module psu_ring_slot (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       allocate,
  input  logic [1:0] allocate_rows,  // rows minus one
  input  logic       issue,
  input  logic       drop,
  input  logic       retire,
  input  logic       launch_write,
  input  logic [7:0] launch_value,
  input  logic       release_write,
  input  logic [7:0] release_value,
  output logic [7:0] count_less_one, // count minus one, modulo 256
  output logic       issued,
  output logic [1:0] rows,           // rows minus one
  output logic       near_full,      // count is 252 or more
  output logic       retirable
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ALLOCATED = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;
  localparam logic [1:0] DROPPED = 2'd3;

  logic [1:0] state_q;
  logic [1:0] rows_q;
  logic [7:0] count_q;         // count minus one
  logic [1:0] state_next;
  logic       state_enable;
  logic       count_enable;
  logic       state_clk;
  logic       count_clk;

  // STATE
  always_comb begin
    state_next = state_q;
    if (retire) begin
      state_next = FREE;
    end else if (allocate) begin
      state_next = ALLOCATED;
    end else if (issue) begin
      state_next = ISSUED;
    end else if (drop) begin
      state_next = DROPPED;
    end
  end

  assign state_enable = allocate | issue | drop | retire | ~rst_n;

  psu_icg u_state_icg (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state_q <= FREE;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge state_clk) begin
    if (allocate) begin
      rows_q <= allocate_rows;
    end
  end

  // COUNT
  // The register holds the count minus one, so it reads zero from reset
  // through allocation to issue, which sets the count to one without a write.
  // Retirement and reset clock in zero, since no write bus is selected then.
  assign count_enable = launch_write | release_write | retire | ~rst_n;

  psu_icg u_count_icg (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= ({8{launch_write}} & launch_value) | ({8{release_write}} & release_value);
  end

  // FLAGS
  assign count_less_one = count_q;
  assign issued = state_q == ISSUED;
  assign rows = rows_q;
  assign near_full = count_q >= 8'd251 && count_q != 8'd255;
  assign retirable = state_q == DROPPED || (state_q == ISSUED && count_q == 8'd255);

endmodule
