// Attribute ring: tags and counts, write scheduling, three bank pairs and the read port.
module psu_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   stall_ring,         // pairs d1, v0, d2 and ring control

  // CONFIGURATION
  input  logic [9:0]   cfg_assert_level,
  input  logic [9:0]   cfg_release_level,

  // ALLOCATION
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_rows,
  output logic [7:0]   alloc_tag,
  output logic [8:0]   alloc_row,

  // LANES
  input  logic         write_valid,
  input  logic [8:0]   write_row,
  input  logic         write_last,
  input  logic [383:0] write_data,         // {d2, d1, v0}
  input  logic         next_valid,
  input  logic [8:0]   next_row,

  // QUEUE
  input  logic         issue_valid,
  input  logic [7:0]   issue_tag,
  input  logic         drop_valid,
  input  logic [7:0]   drop_tag,
  output logic [8:0]   attr_complete_count,

  // STALL TERMS
  output logic         ring_full_next,
  output logic         conflict_next,

  // RING READ PORT
  input  logic         ring_rd_valid,
  output logic         ring_rd_ready,
  input  logic [8:0]   ring_rd_addr,
  output logic         ring_rd_rvalid,
  output logic [383:0] ring_rd_rdata,

  // LAUNCH AND RELEASE
  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [7:0]   launch_tag,
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [7:0]   release_tag,

  // STATUS AND EVENTS
  output logic [9:0]   free_rows,
  output logic [8:0]   free_tags,
  output logic         idle_ring,
  output logic         ev_retired,
  output logic         ev_deferred,
  output logic         ev_conflict_cycle,
  output logic [1:0]   ev_protocol_error
);

  // READ PORT
  logic       read_valid;
  logic [8:0] read_row;

  psu_ring_read u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_rd_valid  (ring_rd_valid),
    .ring_rd_ready  (ring_rd_ready),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_rvalid (ring_rd_rvalid),
    .read_valid     (read_valid),
    .read_row       (read_row)
  );

  // TAGS
  psu_ring_tags u_tags (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .cfg_assert_level  (cfg_assert_level),
    .cfg_release_level (cfg_release_level),
    .alloc_valid       (alloc_valid),
    .alloc_rows        (alloc_rows),
    .alloc_tag         (alloc_tag),
    .alloc_row         (alloc_row),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .drop_valid        (drop_valid),
    .drop_tag          (drop_tag),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_tag        (launch_tag),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_tag       (release_tag),
    .ring_full_next    (ring_full_next),
    .free_rows         (free_rows),
    .free_tags         (free_tags),
    .ev_retired        (ev_retired),
    .ev_protocol_error (ev_protocol_error)
  );

  // WRITE CONTROL
  psu_ring_schedule u_schedule (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stall               (stall_ring[3]),
    .write_valid         (write_valid),
    .write_half          (write_row[0]),
    .write_last          (write_last),
    .next_valid          (next_valid),
    .next_half           (next_row[0]),
    .read_valid          (read_valid),
    .read_half           (read_row[0]),
    .conflict_next       (conflict_next),
    .attr_complete_count (attr_complete_count),
    .idle_ring           (idle_ring),
    .ev_deferred         (ev_deferred),
    .ev_conflict_cycle   (ev_conflict_cycle)
  );

  // BANK PAIRS
  // Pair p holds bank slice BANK[p] of each row: d1, v0 and d2.
  localparam int BANK [3] = '{1, 0, 2};

  logic [127:0] pair_read_data [3];

  for (genvar p = 0; p < 3; p++) begin : g_pair
    psu_ring_pair u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .stall       (stall_ring[p]),
      .write_valid (write_valid),
      .write_row   (write_row),
      .write_data  (write_data[128*BANK[p] +: 128]),
      .read_valid  (read_valid),
      .read_row    (read_row),
      .read_data   (pair_read_data[p])
    );
  end

  assign ring_rd_rdata = {pair_read_data[2], pair_read_data[0], pair_read_data[1]};

endmodule
