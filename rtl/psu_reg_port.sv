// Register port on the register clock: port registers and the request side of the handshake.
module psu_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic        reg_request,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        reg_acknowledge,
  input  logic [31:0] held_rdata
);

  logic acknowledge_seen;
  logic acknowledge_q;
  logic take_request;
  logic finish_request;
  logic held_clk;
  logic rdata_clk;

  // HANDSHAKE
  // The acknowledge synchronizer resets to 1. After a reset of this side alone the port then
  // waits for the core's acknowledge to arrive low, and an acknowledge still coming back for an
  // abandoned access cannot be taken for the answer to a new one.
  psu_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_acknowledge),
    .q     (acknowledge_seen)
  );

  assign take_request   = reg_req && !reg_request && !acknowledge_q && !acknowledge_seen;
  assign finish_request = reg_request && acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_request   <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (take_request) begin
        reg_request <= 1'b1;
      end else if (finish_request) begin
        reg_request <= 1'b0;
      end

      if (finish_request) begin
        acknowledge_q <= 1'b1;
      end else if (!reg_req) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign reg_ack = acknowledge_q && rst_n;

  // PORT REGISTERS
  // Loaded only when a request is taken and held until the next one, so the core reads them as
  // stable data. They have no reset, because a reset of this side must not change them under an
  // access that the core is performing.
  psu_icg u_held_icg (
    .clk         (clk),
    .enable      (take_request),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // READ DATA
  psu_icg u_rdata_icg (
    .clk         (clk),
    .enable      (finish_request),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= held_rdata;
  end

endmodule
