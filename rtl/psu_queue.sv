// Commit queue: descriptors in two single-port macros, issued in order through a four-beat buffer.
module psu_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         stall,

  // DEPTH PLANE
  input  logic         desc_valid,
  input  logic [511:0] desc_data,

  // RING
  input  logic [8:0]   attr_complete_count,
  output logic         issue_valid,
  output logic [7:0]   issue_tag,
  output logic         drop_valid,
  output logic [7:0]   drop_tag,

  // STALL TERM
  output logic         queue_full_next,

  // RASTERIZER
  output logic         rast_valid,
  input  logic         rast_ready,
  output logic [255:0] rast_data,
  output logic         rast_last,

  // EVENTS AND STATUS
  output logic         ev_issued,
  output logic         idle_queue
);

  localparam int FULL_LEVEL = 62;
  localparam int TAG_LSB    = 457 - 256;  // in beat 1
  localparam int CULL_BIT   = 492 - 256;  // in beat 1

  // QUEUE STATE
  logic [8:0]   head_count;      // descriptors taken from reset, modulo 512
  logic [5:0]   tail_address;
  logic [6:0]   queue_count;     // macros and write register
  logic [6:0]   queue_count_next;
  logic         write_register_valid;
  logic [511:0] write_register_data;
  logic         read_pending;
  logic [2:0]   free_beats;

  // MACRO ACCESS
  logic         head_in_macros;
  logic         head_complete;
  logic         read_start;
  logic         desc_take;
  logic         write_direct;
  logic         write_register_load;
  logic         macro_write;
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [511:0] macro_data;
  logic [255:0] read_beat0;
  logic [255:0] read_beat1;
  logic         read_culled;
  logic         read_drop;
  logic         issue_pending;
  logic         drop_pending;

  // OUTPUT BUFFER
  logic [3:0]   beat_valid;      // entries in use, from entry 0
  logic [255:0] beat_data [4];
  logic         head_last;
  logic         beat_pop;
  logic         buffer_push;
  logic [3:0]   kept_valid;
  logic [2:0]   free_at;         // first free entry after the pop
  logic [3:0]   entry_load;
  logic [255:0] entry_next [4];
  logic [3:0]   entry_clk;
  logic         write_clk;

  // ISSUE DECISION
  assign head_in_macros = head_count[5:0] != tail_address;
  assign head_complete  = attr_complete_count != head_count;
  assign read_start     = head_in_macros && head_complete && (free_beats >= 3'd2) && !write_register_valid;

  // WRITE SCHEDULING
  // A descriptor that meets a read waits one cycle in the write register, which then has the
  // macros before any read, so it never holds a descriptor for more than one cycle.
  assign desc_take           = desc_valid && !stall;
  assign write_direct        = desc_take && !read_start && !write_register_valid;
  assign write_register_load = desc_take && (read_start || write_register_valid);
  assign macro_write         = write_register_valid || write_direct;
  assign macro_enable        = read_start || macro_write;
  assign macro_address       = read_start ? head_count[5:0] : tail_address;
  assign macro_data          = write_register_valid ? write_register_data : desc_data;

  psu_icg u_write_icg (
    .clk         (clk),
    .enable      (write_register_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_register_data <= desc_data;
  end

  // MACROS
  psu_sram_64x256 u_cq0 (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_data[255:0]),
    .read_data    (read_beat0)
  );

  psu_sram_64x256 u_cq1 (
    .clk          (clk),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_data[511:256]),
    .read_data    (read_beat1)
  );

  // ISSUE AND DROP
  // Issue and drop reach the ring one edge after the read data, so that the macro output ends
  // at a flop here and not in the ring's tag counts. The tag is issued at the edge at which the
  // first beat can leave.
  assign read_culled = read_beat1[CULL_BIT];
  assign read_drop   = read_pending && read_culled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pending <= 1'b0;
      drop_pending  <= 1'b0;
    end else begin
      issue_pending <= read_pending && !read_culled;
      drop_pending  <= read_drop;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= read_beat1[TAG_LSB +: 8];
  end

  assign issue_valid = issue_pending && rst_n;
  assign drop_valid  = drop_pending && rst_n;
  assign drop_tag    = issue_tag;
  assign ev_issued   = issue_valid;

  // OUTPUT BUFFER
  // Both beats of a read are written into the free entries whether or not the head was culled,
  // which keeps the macro outputs off the clock gate enables. The credit keeps those entries free.
  assign beat_pop    = rast_valid && rast_ready;
  assign buffer_push = read_pending && !read_culled;
  assign kept_valid  = beat_pop ? {1'b0, beat_valid[3:1]} : beat_valid;

  assign free_at[0] = !kept_valid[0];
  assign free_at[1] = kept_valid[0] && !kept_valid[1];
  assign free_at[2] = kept_valid[1] && !kept_valid[2];

  assign entry_load[0] = (beat_pop && beat_valid[1]) || (read_pending && free_at[0]);
  assign entry_load[1] = (beat_pop && beat_valid[2]) || (read_pending && (free_at[0] || free_at[1]));
  assign entry_load[2] = (beat_pop && beat_valid[3]) || (read_pending && (free_at[1] || free_at[2]));
  assign entry_load[3] = read_pending && free_at[2];

  assign entry_next[0] = beat_valid[1] ? beat_data[1] : read_beat0;
  assign entry_next[1] = beat_valid[2] ? beat_data[2] : (free_at[1] ? read_beat0 : read_beat1);
  assign entry_next[2] = beat_valid[3] ? beat_data[3] : (free_at[2] ? read_beat0 : read_beat1);
  assign entry_next[3] = read_beat1;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    psu_icg u_icg (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= entry_next[entry];
    end

    assign beat_data[entry] = data;
  end

  assign rast_valid = beat_valid[0] && rst_n;
  assign rast_data  = beat_data[0];
  assign rast_last  = head_last;

  // CONTROL
  assign queue_count_next = queue_count + {6'd0, desc_take} - {6'd0, read_start};
  assign queue_full_next  = queue_count_next >= 7'(FULL_LEVEL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count           <= '0;
      tail_address         <= '0;
      queue_count          <= '0;
      write_register_valid <= 1'b0;
      read_pending         <= 1'b0;
      free_beats           <= 3'd4;
      beat_valid           <= '0;
      head_last            <= 1'b0;
    end else begin
      head_count           <= head_count + {8'd0, read_start};
      tail_address         <= tail_address + {5'd0, macro_write};
      queue_count          <= queue_count_next;
      write_register_valid <= write_register_load;
      read_pending         <= read_start;
      free_beats           <= free_beats
                              - (read_start ? 3'd2 : 3'd0)
                              + {2'd0, beat_pop}
                              + (read_drop ? 3'd2 : 3'd0);
      beat_valid           <= buffer_push ? {kept_valid[1:0], 2'b11} : kept_valid;
      head_last            <= head_last ^ beat_pop;
    end
  end

  // STATUS
  assign idle_queue = (queue_count == 7'd0) && !read_pending && !drop_pending && !beat_valid[0];

endmodule
