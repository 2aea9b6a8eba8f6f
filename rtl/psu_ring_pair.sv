// One ring bank pair: its two macros, its deferred-register slice and its read half-select.
module psu_ring_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,

  // LANES
  input  logic         write_valid,
  input  logic [8:0]   write_row,
  input  logic [127:0] write_data,

  // READ REGISTER 1
  input  logic         read_valid,
  input  logic [8:0]   read_row,

  // READ DATA
  output logic [127:0] read_data
);

  // READ REGISTER 2 COPY
  logic       read2_valid_q;
  logic [8:0] read2_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2_valid_q <= 1'b0;
    end else begin
      read2_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read2_row_q <= read_row;
  end

  // DECISION
  logic         deferred_valid_q;
  logic [8:0]   deferred_row_q;
  logic [127:0] deferred_data_q;
  logic         drain;
  logic         write_direct;
  logic         write_defer;

  psu_ring_decision u_decision (
    .stall          (stall),
    .write_valid    (write_valid),
    .write_half     (write_row[0]),
    .deferred_valid (deferred_valid_q),
    .deferred_half  (deferred_row_q[0]),
    .read_valid     (read2_valid_q),
    .read_half      (read2_row_q[0]),
    .drain          (drain),
    .write_direct   (write_direct),
    .write_defer    (write_defer)
  );

  // DEFERRED REGISTER SLICE
  logic deferred_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid_q <= 1'b0;
    end else begin
      deferred_valid_q <= write_defer | (deferred_valid_q & ~drain);
    end
  end

  psu_icg u_deferred_icg (
    .clk         (clk),
    .enable      (write_defer),
    .test_enable (test_enable),
    .gated_clk   (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_row_q <= write_row;
    deferred_data_q <= write_data;
  end

  // MACROS
  // Half A holds the even rows and half B the odd rows, each at row div 2.
  logic [1:0]   chip_enable;
  logic [1:0]   write_enable;
  logic [7:0]   address [2];
  logic [127:0] macro_write_data [2];
  logic [127:0] macro_read_data [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic read_here;
    logic drain_here;
    logic write_here;

    // No row is written at an edge that the reset reaches.
    assign read_here = read2_valid_q && read2_row_q[0] == h;
    assign drain_here = rst_n && drain && deferred_row_q[0] == h;
    assign write_here = rst_n && write_direct && write_row[0] == h;

    assign chip_enable[h] = read_here | drain_here | write_here;
    assign write_enable[h] = ~read_here;

    always_comb begin
      if (read_here) begin
        address[h] = read2_row_q[8:1];
      end else if (drain_here) begin
        address[h] = deferred_row_q[8:1];
      end else begin
        address[h] = write_row[8:1];
      end
    end

    assign macro_write_data[h] = drain_here ? deferred_data_q : write_data;

    psu_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[h]),
      .write_enable (write_enable[h]),
      .address      (address[h]),
      .write_data   (macro_write_data[h]),
      .read_data    (macro_read_data[h])
    );
  end

  // HALF SELECT AND OUTPUT
  logic         select_valid_q;
  logic         select_half_q;
  logic         output_valid_q;
  logic [127:0] select_data_q;
  logic [127:0] output_data_q;
  logic         select_clk;
  logic         output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      select_valid_q <= read2_valid_q;
      output_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    select_half_q <= read2_row_q[0];
  end

  psu_icg u_select_icg (
    .clk         (clk),
    .enable      (select_valid_q),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data_q <= macro_read_data[select_half_q];
  end

  psu_icg u_output_icg (
    .clk         (clk),
    .enable      (output_valid_q),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= select_data_q;
  end

  assign read_data = output_data_q;

endmodule
