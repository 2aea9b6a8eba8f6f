// Ring tags: allocation, reference counts, in-order retirement and the ring-full term.
module psu_ring_tags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // CONFIGURATION
  input  logic [9:0] cfg_assert_level,
  input  logic [9:0] cfg_release_level,

  // ALLOCATION
  input  logic       alloc_valid,
  input  logic [2:0] alloc_rows,
  output logic [7:0] alloc_tag,
  output logic [8:0] alloc_row,

  // QUEUE
  input  logic       issue_valid,
  input  logic [7:0] issue_tag,
  input  logic       drop_valid,
  input  logic [7:0] drop_tag,

  // LAUNCH AND RELEASE
  input  logic       launch_valid,
  output logic       launch_ready,
  input  logic [7:0] launch_tag,
  input  logic       release_valid,
  output logic       release_ready,
  input  logic [7:0] release_tag,

  // STATUS AND EVENTS
  output logic       ring_full_next,
  output logic [9:0] free_rows,
  output logic [8:0] free_tags,
  output logic       ev_retired,
  output logic [1:0] ev_protocol_error
);

  localparam int TAGS = 256;

  // POINTERS
  logic [7:0] tail_tag_q;
  logic [8:0] tail_row_q;
  logic [7:0] head_tag_q;
  logic [7:0] head_next_q;       // head plus one
  logic       head_ok_q;         // the head retires at the next edge
  logic [1:0] head_rows_q;
  logic       retire;

  assign retire = head_ok_q;
  assign alloc_tag = tail_tag_q;
  assign alloc_row = tail_row_q;

  // PORT REGISTERS
  logic       launch_ready_q;
  logic       release_ready_q;
  logic       launch_read_valid_q;
  logic [7:0] launch_read_tag_q;
  logic       release_read_valid_q;
  logic [7:0] release_read_tag_q;

  assign launch_ready = launch_ready_q & rst_n;
  assign release_ready = release_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ready_q <= 1'b0;
      launch_read_valid_q <= 1'b0;
      release_read_valid_q <= 1'b0;
    end else begin
      release_ready_q <= 1'b1;
      launch_read_valid_q <= launch_valid & launch_ready;
      release_read_valid_q <= release_valid & release_ready;
    end
  end

  always_ff @(posedge clk) begin
    launch_read_tag_q <= launch_tag;
    release_read_tag_q <= release_tag;
  end

  // DECODE
  logic [TAGS-1:0] allocate;
  logic [TAGS-1:0] issue;
  logic [TAGS-1:0] drop;
  logic [TAGS-1:0] retiring;
  logic [TAGS-1:0] launch_write;
  logic [TAGS-1:0] release_write;
  logic            launch_take;
  logic            release_take;
  logic [7:0]      launch_apply_tag_q;
  logic [7:0]      release_apply_tag_q;

  psu_ring_decode u_allocate_decode (
    .enable (alloc_valid),
    .tag    (tail_tag_q),
    .hit    (allocate)
  );

  psu_ring_decode u_issue_decode (
    .enable (issue_valid),
    .tag    (issue_tag),
    .hit    (issue)
  );

  psu_ring_decode u_drop_decode (
    .enable (drop_valid),
    .tag    (drop_tag),
    .hit    (drop)
  );

  psu_ring_decode u_retire_decode (
    .enable (retire),
    .tag    (head_tag_q),
    .hit    (retiring)
  );

  psu_ring_decode u_launch_decode (
    .enable (launch_take),
    .tag    (launch_apply_tag_q),
    .hit    (launch_write)
  );

  psu_ring_decode u_release_decode (
    .enable (release_take),
    .tag    (release_apply_tag_q),
    .hit    (release_write)
  );

  // SLOTS
  logic [7:0]      launch_value;
  logic [7:0]      release_value;
  logic [7:0]      count_less_one [TAGS];
  logic [TAGS-1:0] issued;
  logic [TAGS-1:0] near_full;
  logic [TAGS-1:0] retirable;
  logic [1:0]      rows [TAGS];
  logic [1:0]      allocate_rows;

  assign allocate_rows = 2'(alloc_rows - 3'd1);

  for (genvar i = 0; i < TAGS; i++) begin : g_slot
    psu_ring_slot u_slot (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .allocate       (allocate[i]),
      .allocate_rows  (allocate_rows),
      .issue          (issue[i]),
      .drop           (drop[i]),
      .retire         (retiring[i]),
      .launch_write   (launch_write[i]),
      .launch_value   (launch_value),
      .release_write  (release_write[i]),
      .release_value  (release_value),
      .count_less_one (count_less_one[i]),
      .issued         (issued[i]),
      .rows           (rows[i]),
      .near_full      (near_full[i]),
      .retirable      (retirable[i])
    );
  end

  // COUNT READ
  // A launch or release reads its tag's count in the cycle after its
  // transfer and applies at the edge after that. The value read takes in
  // whatever this edge writes to the same tag, so the applying stage never
  // works on a stale count.
  logic       launch_apply_valid_q;
  logic [7:0] launch_apply_count_q;
  logic       launch_apply_open_q;
  logic       release_apply_valid_q;
  logic [7:0] release_apply_count_q;
  logic       release_apply_open_q;
  logic [7:0] launch_read_count;
  logic       launch_read_open;
  logic [7:0] release_read_count;
  logic       release_read_open;

  psu_ring_count_read u_launch_read (
    .tag            (launch_read_tag_q),
    .count_less_one (count_less_one),
    .issued         (issued),
    .launch_take    (launch_take),
    .launch_tag     (launch_apply_tag_q),
    .launch_value   (launch_value),
    .release_take   (release_take),
    .release_tag    (release_apply_tag_q),
    .release_value  (release_value),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .retire         (retire),
    .retire_tag     (head_tag_q),
    .read_count     (launch_read_count),
    .read_open      (launch_read_open)
  );

  psu_ring_count_read u_release_read (
    .tag            (release_read_tag_q),
    .count_less_one (count_less_one),
    .issued         (issued),
    .launch_take    (launch_take),
    .launch_tag     (launch_apply_tag_q),
    .launch_value   (launch_value),
    .release_take   (release_take),
    .release_tag    (release_apply_tag_q),
    .release_value  (release_value),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .retire         (retire),
    .retire_tag     (head_tag_q),
    .read_count     (release_read_count),
    .read_open      (release_read_open)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_apply_valid_q <= 1'b0;
      release_apply_valid_q <= 1'b0;
    end else begin
      launch_apply_valid_q <= launch_read_valid_q;
      release_apply_valid_q <= release_read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    launch_apply_tag_q <= launch_read_tag_q;
    launch_apply_count_q <= launch_read_count;
    launch_apply_open_q <= launch_read_open;
    release_apply_tag_q <= release_read_tag_q;
    release_apply_count_q <= release_read_count;
    release_apply_open_q <= release_read_open;
  end

  // COUNT APPLY
  // Issue at this edge opens the tag first. A launch and a release on one
  // tag read the same count, so both write the same value.
  logic launch_open;
  logic release_open;
  logic same_tag;

  assign launch_open = launch_apply_open_q | (issue_valid && issue_tag == launch_apply_tag_q);
  assign release_open = release_apply_open_q | (issue_valid && issue_tag == release_apply_tag_q);
  assign launch_take = rst_n & launch_apply_valid_q & launch_open;
  assign release_take = rst_n & release_apply_valid_q & release_open;
  assign same_tag = launch_apply_tag_q == release_apply_tag_q;

  assign launch_value = launch_apply_count_q + 8'(launch_take) - 8'(release_take & same_tag);
  assign release_value = release_apply_count_q - 8'(release_take) + 8'(launch_take & same_tag);

  // LAUNCH READY
  // The OR over all 256 counts runs from the count registers to this one, so
  // launch_ready trails the counts by one edge, and the counts trail a
  // transfer by two. A count reaching 252 can then take three more launches.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ready_q <= 1'b0;
    end else begin
      launch_ready_q <= ~|near_full;
    end
  end

  // RETIREMENT
  // The head test is registered. Its look-ahead takes the next tag's flag
  // when the head retires, so one tag can retire at every edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag_q <= 8'd0;
      head_next_q <= 8'd1;
      head_ok_q <= 1'b0;
    end else begin
      if (retire) begin
        head_tag_q <= head_next_q;
        head_next_q <= head_next_q + 8'd1;
        head_ok_q <= retirable[head_next_q];
      end else begin
        head_ok_q <= retirable[head_tag_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      head_rows_q <= rows[head_next_q];
    end else begin
      head_rows_q <= rows[head_tag_q];
    end
  end

  // ALLOCATION AND FREE COUNTS
  logic [9:0] rows_returned;
  logic [9:0] rows_taken;

  assign rows_returned = retire ? 10'(head_rows_q) + 10'd1 : 10'd0;
  assign rows_taken = alloc_valid ? 10'(alloc_rows) : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_tag_q <= 8'd0;
      tail_row_q <= 9'd0;
      free_rows <= 10'd512;
      free_tags <= 9'd256;
    end else begin
      free_rows <= free_rows + rows_returned - rows_taken;
      free_tags <= free_tags + 9'(retire) - 9'(alloc_valid);
      if (alloc_valid) begin
        tail_tag_q <= tail_tag_q + 8'd1;
        tail_row_q <= tail_row_q + 9'(alloc_rows);
      end
    end
  end

  // RING FULL
  // A local copy of the term register holds the hysteresis state.
  logic ring_full_q;

  always_comb begin
    if (ring_full_q) begin
      ring_full_next = !(free_rows >= cfg_release_level && free_tags != 9'd0);
    end else begin
      ring_full_next = free_rows < cfg_assert_level || free_tags == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_full_q <= 1'b0;
    end else begin
      ring_full_q <= ring_full_next;
    end
  end

  // EVENTS
  logic launch_error;
  logic release_error;

  assign launch_error = launch_apply_valid_q & ~launch_open;
  assign release_error = release_apply_valid_q & ~release_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_protocol_error <= 2'd0;
    end else begin
      ev_protocol_error <= 2'(launch_error) + 2'(release_error);
    end
  end

  assign ev_retired = retire;

endmodule
