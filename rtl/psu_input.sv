// Distributor port registers, ring allocation and attribute beat labelling.
module psu_input #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,

  // DISTRIBUTOR
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [399:0] prim_data,
  input  logic         attr_valid,
  output logic         attr_ready,
  input  logic [383:0] attr_data,

  // CONFIGURATION
  input  logic [1:0]   cfg_cull_mode,
  input  logic [4:0]   cfg_attr_count,

  // ALLOCATION
  output logic         alloc_valid,
  output logic [2:0]   alloc_rows,
  input  logic [7:0]   alloc_tag,
  input  logic [8:0]   alloc_row,

  // SETUP
  output logic [1:0]   phase,
  output logic         setup_start,
  output logic [399:0] setup_prim,
  output logic [7:0]   setup_tag,
  output logic [8:0]   setup_base_row,
  output logic [2:0]   setup_rows,
  output logic [1:0]   setup_cull_mode,

  // ATTRIBUTE BEAT
  output logic         beat_valid,
  output logic         beat_part,
  output logic [383:0] beat_data,
  output logic [8:0]   beat_row,
  output logic         beat_last,

  // EVENTS AND STATUS
  output logic         ev_prim_accepted,
  output logic         idle_input
);

  // ACCEPTANCE
  logic prim_ready_q;
  logic attr_ready_q;
  logic prim_accept;
  logic attr_accept;

  // Both readies drop with the asynchronously asserted reset, so no transfer is taken at the
  // edge that the reset reaches first.
  assign prim_ready = prim_ready_q & ~stall & rst_n;
  assign attr_ready = attr_ready_q & ~stall & rst_n;

  assign prim_accept = prim_valid & prim_ready;
  assign attr_accept = attr_valid & attr_ready;

  // ALLOCATION
  assign alloc_valid = prim_accept;
  assign alloc_rows = 3'((cfg_attr_count + 5'd3) >> 2);

  // PHASE COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (!stall) begin
      phase <= phase + 2'd1;
    end
  end

  // PRIMITIVE INPUT REGISTER
  logic       prim_held;
  logic [1:0] holdoff;  // non-stall cycles left before prim_ready may rise

  assign setup_start = prim_held & (phase == 2'd3) & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_held <= 1'b0;
    end else if (!stall) begin
      prim_held <= prim_accept | (prim_held & (phase != 2'd3));
    end
  end

  // The holdoff counts only edges without a stall, as the phase does, so the held primitive has
  // always reached phase 3 and left by the time the next one can be accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
    end else if (prim_accept) begin
      holdoff <= 2'd3;
    end else if (!stall && holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  logic prim_clk [4];

  for (genvar g = 0; g < 4; g++) begin : g_prim_gate
    psu_icg u_icg (
      .clk         (clk),
      .enable      (prim_accept),
      .test_enable (test_enable),
      .gated_clk   (prim_clk[g])
    );
  end

  // Only x, y and z are registered. The 1/w fields are not used by this revision and have no
  // register, so they read as zero in setup_prim.
  for (genvar v = 0; v < 3; v++) begin : g_prim_vertex
    logic [95:0] vertex;

    always_ff @(posedge prim_clk[v]) begin
      vertex <= prim_data[128*v +: 96];
    end

    assign setup_prim[128*v +: 96] = vertex;
    assign setup_prim[128*v + 96 +: 32] = 32'd0;
  end

  logic [15:0] prim_id;

  always_ff @(posedge prim_clk[3]) begin
    prim_id <= prim_data[399:384];
    setup_tag <= alloc_tag;
    setup_base_row <= alloc_row;
    setup_rows <= alloc_rows;
    setup_cull_mode <= cfg_cull_mode;
  end

  assign setup_prim[399:384] = prim_id;

  // ALLOCATION FIFO
  logic [8:0] fifo_base_row [4];
  logic [2:0] fifo_rows [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fifo_count;
  logic [1:0] beat_index;  // beats of the head entry accepted so far
  logic       head_last;
  logic       fifo_pop;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic       entry_clk;
    logic [8:0] base_row;
    logic [2:0] rows;

    psu_icg u_icg (
      .clk         (clk),
      .enable      (prim_accept & (write_pointer == 2'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base_row <= alloc_row;
      rows <= alloc_rows;
    end

    assign fifo_base_row[e] = base_row;
    assign fifo_rows[e] = rows;
  end

  assign head_last = ({1'b0, beat_index} + 3'd1) == fifo_rows[read_pointer];
  assign fifo_pop = attr_accept & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else if (prim_accept) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      beat_index <= 2'd0;
    end else if (fifo_pop) begin
      read_pointer <= read_pointer + 2'd1;
      beat_index <= 2'd0;
    end else if (attr_accept) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
    end else if (prim_accept && !fifo_pop) begin
      fifo_count <= fifo_count + 3'd1;
    end else if (fifo_pop && !prim_accept) begin
      fifo_count <= fifo_count - 3'd1;
    end
  end

  // ATTRIBUTE INPUT REGISTER
  logic beat_clk [4];

  for (genvar g = 0; g < 4; g++) begin : g_beat_gate
    psu_icg u_icg (
      .clk         (clk),
      .enable      (attr_accept),
      .test_enable (test_enable),
      .gated_clk   (beat_clk[g])
    );
  end

  for (genvar v = 0; v < 3; v++) begin : g_beat_vertex
    logic [127:0] vertex;

    always_ff @(posedge beat_clk[v]) begin
      vertex <= attr_data[128*v +: 128];
    end

    assign beat_data[128*v +: 128] = vertex;
  end

  always_ff @(posedge beat_clk[3]) begin
    beat_row <= fifo_base_row[read_pointer] + 9'(beat_index);
    beat_last <= head_last;
  end

  // With two lanes a beat stays for a second cycle as part 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_part <= 1'b0;
    end else if (!stall) begin
      if (LANES == 2 && beat_valid && !beat_part) begin
        beat_part <= 1'b1;
      end else begin
        beat_valid <= attr_accept;
        beat_part <= 1'b0;
      end
    end
  end

  // READY REGISTERS
  logic prim_ready_next;
  logic attr_ready_next;
  logic entry_next;   // the FIFO holds an entry after this edge
  logic part_0_next;  // the attribute register holds part 0 after this edge

  assign prim_ready_next = ~prim_accept
                         & ((holdoff == 2'd0) | ((holdoff == 2'd1) & ~stall))
                         & ((fifo_count != 3'd4) | fifo_pop);

  assign entry_next = prim_accept | (fifo_count > 3'd1) | ((fifo_count == 3'd1) & ~fifo_pop);

  if (LANES == 2) begin : g_part_next
    assign part_0_next = attr_accept | (stall & beat_valid & ~beat_part);
  end else begin : g_no_part_next
    assign part_0_next = 1'b0;
  end

  assign attr_ready_next = entry_next & ~part_0_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_ready_q <= 1'b0;
      attr_ready_q <= 1'b0;
    end else begin
      prim_ready_q <= prim_ready_next;
      attr_ready_q <= attr_ready_next;
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_prim_accepted <= 1'b0;
    end else begin
      ev_prim_accepted <= prim_accept;
    end
  end

  assign idle_input = ~prim_held & ~beat_valid & (fifo_count == 3'd0);

endmodule
