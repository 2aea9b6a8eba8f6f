// Unit testbench of psu_ring against a behavioural model written from the specification.
module tb_ring;

  localparam int FREE = 0;
  localparam int ALLOCATED = 1;
  localparam int ISSUED = 2;
  localparam int DROPPED = 3;
  localparam int MAX_PRIMS = 1 << 16;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0]   stall_ring;
  logic [9:0]   cfg_assert_level;
  logic [9:0]   cfg_release_level;
  logic         alloc_valid;
  logic [2:0]   alloc_rows;
  logic [7:0]   alloc_tag;
  logic [8:0]   alloc_row;
  logic         write_valid;
  logic [8:0]   write_row;
  logic         write_last;
  logic [383:0] write_data;
  logic         next_valid;
  logic [8:0]   next_row;
  logic         issue_valid;
  logic [7:0]   issue_tag;
  logic         drop_valid;
  logic [7:0]   drop_tag;
  logic [8:0]   attr_complete_count;
  logic         ring_full_next;
  logic         conflict_next;
  logic         ring_rd_valid;
  logic         ring_rd_ready;
  logic [8:0]   ring_rd_addr;
  logic         ring_rd_rvalid;
  logic [383:0] ring_rd_rdata;
  logic         launch_valid;
  logic         launch_ready;
  logic [7:0]   launch_tag;
  logic         release_valid;
  logic         release_ready;
  logic [7:0]   release_tag;
  logic [9:0]   free_rows;
  logic [8:0]   free_tags;
  logic         idle_ring;
  logic         ev_retired;
  logic         ev_deferred;
  logic         ev_conflict_cycle;
  logic [1:0]   ev_protocol_error;

  psu_ring dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .stall_ring          (stall_ring),
    .cfg_assert_level    (cfg_assert_level),
    .cfg_release_level   (cfg_release_level),
    .alloc_valid         (alloc_valid),
    .alloc_rows          (alloc_rows),
    .alloc_tag           (alloc_tag),
    .alloc_row           (alloc_row),
    .write_valid         (write_valid),
    .write_row           (write_row),
    .write_last          (write_last),
    .write_data          (write_data),
    .next_valid          (next_valid),
    .next_row            (next_row),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .drop_valid          (drop_valid),
    .drop_tag            (drop_tag),
    .attr_complete_count (attr_complete_count),
    .ring_full_next      (ring_full_next),
    .conflict_next       (conflict_next),
    .ring_rd_valid       (ring_rd_valid),
    .ring_rd_ready       (ring_rd_ready),
    .ring_rd_addr        (ring_rd_addr),
    .ring_rd_rvalid      (ring_rd_rvalid),
    .ring_rd_rdata       (ring_rd_rdata),
    .launch_valid        (launch_valid),
    .launch_ready        (launch_ready),
    .launch_tag          (launch_tag),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_tag         (release_tag),
    .free_rows           (free_rows),
    .free_tags           (free_tags),
    .idle_ring           (idle_ring),
    .ev_retired          (ev_retired),
    .ev_deferred         (ev_deferred),
    .ev_conflict_cycle   (ev_conflict_cycle),
    .ev_protocol_error   (ev_protocol_error)
  );

  // RESULTS
  int errors;
  int passed;
  int failed;
  string case_name;

  function automatic void fail(string message);
    if (errors < 10) begin
      $display("  %s edge %0d: %s", case_name, edge_count, message);
    end
    errors++;
  endfunction

  // TRAFFIC SETTINGS
  int  alloc_percent;
  int  beat_percent;
  int  read_percent;
  int  live_read_percent;
  int  launch_percent;
  int  release_percent;
  int  issue_percent;
  int  cull_percent;
  int  queue_full_percent;
  int  stray_percent;
  int  fixed_rows;          // 0 for random row counts
  bit  scripted;            // inputs come from the directed case
  bit  checking;            // outputs are checked at each falling edge

  // PRIMITIVES
  typedef struct {
    int           tag;
    int           base;
    int           rows;
    bit           culled;
    int           rows_written;
    logic [383:0] beat [4];
  } prim_t;

  prim_t prims [MAX_PRIMS];
  int    prim_count;        // allocated
  int    beat_prim;         // next primitive to send beats
  int    beat_index;
  int    issue_prim;        // queue head
  int    complete_prims;    // primitives whose rows are all in the macros
  int    last_alloc_edge;

  // LANES STAND-IN
  typedef struct {
    bit           valid;
    int           prim;
    int           beat;
    int           row;
    bit           last;
    logic [383:0] data;
    int           accept_edge;
    int           credit;
  } row_t;

  row_t lane [5];           // lane[4] is W
  bit   stall_term_ring_full;
  bit   stall_term_conflict;
  bit   stall_term_queue_full;
  bit   stall;

  // LAUNCH SIDE STAND-IN
  bit active [256];
  int warps [256];
  bit final_sent [256];
  int side_prim [256];

  // READ RESPONSES
  typedef struct {
    int           due_edge;
    logic [383:0] data;
    bit           live;
    logic [383:0] live_data;
  } response_t;

  response_t responses [$];

  // MODEL STATE
  int           edge_count;
  int           state [256];
  int           count [256];
  int           tag_rows [256];
  int           tag_base [256];
  int           owner [512];
  logic [383:0] memory [512];
  int           head;
  int           tail_tag;
  int           tail_row;
  int           model_free_rows;
  int           model_free_tags;
  bit           head_ok;
  bit           model_launch_ready;
  bit           model_ready;
  bit           model_ring_full;
  bit           launch_q_valid;      // transferred, count read in this cycle
  int           launch_q_tag;
  bit           release_q_valid;
  int           release_q_tag;
  bit           launch_a_valid;      // applied at the coming edge
  int           launch_a_tag;
  bit           release_a_valid;
  int           release_a_tag;
  int           model_ev_error;
  bit           model_ev_retired;
  bit           model_ev_deferred;
  bit           model_ev_conflict;
  row_t         deferred;
  bit           read1_valid;
  int           read1_row;
  bit           read1_live;
  logic [383:0] read1_live_data;
  bit           read2_valid;
  int           read2_row;
  bit           read2_live;
  logic [383:0] read2_live_data;
  int           deferred_count;
  int           conflict_count;
  int           stall_conflict_count;
  int           error_count;
  int           retire_count;
  int           write_edge [512];    // last edge at which each row reached the macros
  int           max_count;
  int           retire_edges [$];
  int           forward_count [4];      // a count read meets a launch, release, issue or retire
  int           conflict_stall_edges [$];
  bit           write_stall [512];       // the stall was set when the row reached the macros

  // SAMPLED OUTPUTS
  logic [7:0]   s_alloc_tag;
  logic [8:0]   s_alloc_row;
  logic         s_launch_ready;
  logic         s_conflict_next;
  logic         s_ring_full_next;
  logic [8:0]   s_complete;

  function automatic logic [383:0] random_row();
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic bit retirable(int t);
    return state[t] == DROPPED || (state[t] == ISSUED && count[t] == 0);
  endfunction

  function automatic bit model_conflict_next();
    bit   future_write_valid;
    int   future_write_row;
    bit   drain;
    bit   direct;
    bit   defer;
    bit   future_deferred_valid;
    int   future_deferred_row;
    decide(drain, direct, defer);
    future_write_valid = stall ? lane[4].valid : lane[3].valid;
    future_write_row = stall ? lane[4].row : lane[3].row;
    future_deferred_valid = defer || (deferred.valid && !drain);
    future_deferred_row = defer ? lane[4].row : deferred.row;
    return read1_valid && future_write_valid && future_deferred_valid
           && future_write_row % 2 == read1_row % 2 && future_deferred_row % 2 == read1_row % 2;
  endfunction

  function automatic bit model_ring_full_next();
    if (model_ring_full) begin
      return !(model_free_rows >= int'(cfg_release_level) && model_free_tags != 0);
    end
    return model_free_rows < int'(cfg_assert_level) || model_free_tags == 0;
  endfunction

  // Write rules of the specification for the coming edge
  function automatic void decide(output bit drain, output bit direct, output bit defer);
    bit read_on_deferred;
    bit read_on_write;
    read_on_deferred = read2_valid && deferred.valid && read2_row % 2 == deferred.row % 2;
    read_on_write = read2_valid && lane[4].valid && read2_row % 2 == lane[4].row % 2;
    drain = deferred.valid && !read_on_deferred;
    direct = lane[4].valid && !stall && !read_on_write && !(drain && deferred.row % 2 == lane[4].row % 2);
    defer = lane[4].valid && !stall && !direct && (!deferred.valid || drain);
  endfunction

  // MODEL AND ENVIRONMENT, ONE EDGE
  task automatic model_edge();
    bit           retire;
    bit           head_ok_next;
    bit           ready_next;
    bit           ring_full_next_value;
    bit           drain;
    bit           direct;
    bit           defer;
    bit           rule4;
    bit           conflict_cycle;
    int           credit;
    int           touched [$];
    int           new_state [256];
    int           new_count [256];
    bit           launch_error;
    bit           release_error;
    int           first_incomplete;

    if (!rst_n) begin
      return;
    end

    retire = head_ok;
    head_ok_next = retire ? retirable((head + 1) % 256) : retirable(head);
    ready_next = 1'b1;
    for (int t = 0; t < 256; t++) begin
      if (count[t] >= 252) begin
        ready_next = 1'b0;
      end
    end
    ring_full_next_value = model_ring_full_next();

    // Macro read at R2
    if (read2_valid) begin
      responses.push_back('{edge_count + 2, memory[read2_row], read2_live, read2_live_data});
    end

    // Write rules
    decide(drain, direct, defer);
    rule4 = lane[4].valid && deferred.valid && read2_valid
            && lane[4].row % 2 == read2_row % 2 && deferred.row % 2 == read2_row % 2;
    if (stall_term_conflict != rule4) begin
      fail($sformatf("conflict term %0d where rule 4 is %0d", stall_term_conflict, rule4));
    end
    if (lane[4].valid && !stall && !direct && !defer) begin
      fail("row in W blocked without a stall");
    end
    conflict_cycle = deferred.valid && read2_valid && read2_row % 2 == deferred.row % 2;
    if (conflict_cycle) begin
      conflict_count++;
    end
    if (stall_term_conflict) begin
      stall_conflict_count++;
      conflict_stall_edges.push_back(edge_count);
    end

    // Bound credit for every row in flight
    credit = int'(stall) + int'(conflict_cycle);
    for (int s = 0; s < 5; s++) begin
      lane[s].credit += credit;
    end
    deferred.credit += credit;

    if (drain) begin
      write_row_to_macros(deferred);
    end
    if (direct) begin
      write_row_to_macros(lane[4]);
    end
    if (defer) begin
      deferred_count++;
    end

    // Completion in order
    first_incomplete = complete_prims;
    while (first_incomplete < prim_count && prims[first_incomplete].rows_written == prims[first_incomplete].rows) begin
      first_incomplete++;
    end
    complete_prims = first_incomplete;

    // Tags
    for (int t = 0; t < 256; t++) begin
      new_state[t] = state[t];
      new_count[t] = count[t];
    end
    if (issue_valid) touched.push_back(int'(issue_tag));
    if (drop_valid) touched.push_back(int'(drop_tag));
    if (retire) touched.push_back(head);
    if (alloc_valid) touched.push_back(tail_tag);
    if (launch_a_valid) touched.push_back(launch_a_tag);
    if (release_a_valid) touched.push_back(release_a_tag);
    launch_error = launch_a_valid;
    release_error = release_a_valid;
    foreach (touched[i]) begin
      int  t;
      bit  is_issue;
      bit  is_drop;
      bit  is_retire;
      bit  is_alloc;
      bit  open;
      bit  take_launch;
      bit  take_release;
      int  base;
      t = touched[i];
      is_issue = issue_valid && issue_tag == t;
      is_drop = drop_valid && drop_tag == t;
      is_retire = retire && head == t;
      is_alloc = alloc_valid && tail_tag == t;
      open = is_issue || (state[t] == ISSUED && count[t] != 0);
      take_launch = launch_a_valid && launch_a_tag == t && open;
      take_release = release_a_valid && release_a_tag == t && open;
      if (take_launch) launch_error = 1'b0;
      if (take_release) release_error = 1'b0;
      base = is_issue ? 1 : count[t];
      new_count[t] = base + int'(take_launch) - int'(take_release);
      if (is_retire) begin
        new_state[t] = FREE;
        new_count[t] = 0;
      end else if (is_alloc) begin
        if (state[t] != FREE) fail($sformatf("tag %0d allocated while owned", t));
        new_state[t] = ALLOCATED;
      end else if (is_issue) begin
        if (state[t] != ALLOCATED) fail($sformatf("tag %0d issued while not allocated", t));
        new_state[t] = ISSUED;
      end else if (is_drop) begin
        if (state[t] != ALLOCATED) fail($sformatf("tag %0d dropped while not allocated", t));
        new_state[t] = DROPPED;
      end
      if (new_count[t] > 255 || new_count[t] < 0) fail($sformatf("tag %0d count %0d out of range", t, new_count[t]));
    end
    if (retire) begin
      retire_count++;
      retire_edges.push_back(edge_count);
      if (active[head]) fail($sformatf("tag %0d retired while the launch side holds it", head));
      for (int k = 0; k < tag_rows[head]; k++) begin
        int row;
        row = (tag_base[head] + k) % 512;
        if (owner[row] != head) fail($sformatf("row %0d freed by tag %0d that does not own it", row, head));
        if ((read1_valid && read1_live && read1_row == row) || (read2_valid && read2_live && read2_row == row)) begin
          fail($sformatf("row %0d freed while a live read is in flight", row));
        end
        owner[row] = -1;
      end
      model_free_rows += tag_rows[head];
      model_free_tags++;
      head = (head + 1) % 256;
    end
    if (alloc_valid) begin
      if (model_free_rows < alloc_rows) fail("allocation without enough free rows");
      for (int k = 0; k < alloc_rows; k++) begin
        int row;
        row = (tail_row + k) % 512;
        if (owner[row] != -1) fail($sformatf("row %0d allocated while owned by tag %0d", row, owner[row]));
        owner[row] = tail_tag;
      end
      tag_rows[tail_tag] = alloc_rows;
      tag_base[tail_tag] = tail_row;
      prims[prim_count].tag = tail_tag;
      prims[prim_count].base = tail_row;
      prims[prim_count].rows = int'(alloc_rows);
      prims[prim_count].culled = $urandom_range(99) < cull_percent;
      prims[prim_count].rows_written = 0;
      for (int b = 0; b < 4; b++) begin
        prims[prim_count].beat[b] = random_row();
      end
      prim_count++;
      last_alloc_edge = edge_count;
      model_free_rows -= alloc_rows;
      model_free_tags--;
      tail_tag = (tail_tag + 1) % 256;
      tail_row = (tail_row + alloc_rows) % 512;
    end
    for (int t = 0; t < 256; t++) begin
      state[t] = new_state[t];
      count[t] = new_count[t];
      if (count[t] > max_count) max_count = count[t];
    end
    error_count += int'(launch_error) + int'(release_error);

    // Launch side bookkeeping
    if (issue_valid) begin
      active[issue_tag] = 1'b1;
      warps[issue_tag] = 0;
      final_sent[issue_tag] = 1'b0;
      side_prim[issue_tag] = issue_prim;
      issue_prim++;
    end
    if (drop_valid) begin
      issue_prim++;
    end

    // Registered outputs
    model_ev_error = int'(launch_error) + int'(release_error);
    model_ev_deferred = defer;
    model_ev_conflict = deferred.valid && !drain;
    model_ev_retired = head_ok_next;
    head_ok = head_ok_next;
    model_launch_ready = ready_next;
    model_ring_full = ring_full_next_value;

    // Count reads that meet a write of the same edge
    for (int p = 0; p < 2; p++) begin
      bit read_valid;
      int read_tag;
      read_valid = p == 0 ? launch_q_valid : release_q_valid;
      read_tag = p == 0 ? launch_q_tag : release_q_tag;
      if (read_valid) begin
        if (launch_a_valid && launch_a_tag == read_tag && !launch_error) forward_count[0]++;
        if (release_a_valid && release_a_tag == read_tag && !release_error) forward_count[1]++;
        if (issue_valid && issue_tag == read_tag) forward_count[2]++;
        if (retire && head == read_tag) forward_count[3]++;
      end
    end

    // Port registers
    launch_a_valid = launch_q_valid;
    launch_a_tag = launch_q_tag;
    release_a_valid = release_q_valid;
    release_a_tag = release_q_tag;
    launch_q_valid = launch_valid && model_launch_ready_before;
    launch_q_tag = launch_tag;
    release_q_valid = release_valid && model_ready;
    release_q_tag = release_tag;

    // Deferred register and lanes
    if (defer) begin
      deferred = lane[4];
    end else if (drain) begin
      deferred.valid = 1'b0;
    end
    if (!stall) begin
      for (int s = 4; s > 0; s--) begin
        lane[s] = lane[s - 1];
      end
      lane[0].valid = 1'b0;
      if (beat_accept) begin
        prim_t p;
        p = prims[beat_prim];
        lane[0] = '{1'b1, beat_prim, beat_index, (p.base + beat_index) % 512, beat_index == p.rows - 1,
                    p.beat[beat_index], edge_count, 0};
        beat_index++;
        if (beat_index == p.rows) begin
          beat_prim++;
          beat_index = 0;
        end
      end
    end

    // Read registers
    read2_valid = read1_valid;
    read2_row = read1_row;
    read2_live = read1_live;
    read2_live_data = read1_live_data;
    read1_valid = ring_rd_valid && model_ready;
    read1_row = ring_rd_addr;
    read1_live = read_live;
    read1_live_data = read_live_data;
    model_ready = 1'b1;

    // Stall terms
    stall_term_ring_full = s_ring_full_next;
    stall_term_conflict = s_conflict_next;
    stall_term_queue_full = queue_full_next;
    stall = stall_term_ring_full || stall_term_conflict || stall_term_queue_full;
  endtask

  task automatic write_row_to_macros(row_t r);
    if (owner[r.row] != prims[r.prim].tag) fail($sformatf("row %0d written while not owned by its primitive", r.row));
    if (edge_count - r.accept_edge > 7 + r.credit) begin
      fail($sformatf("row %0d in the macros %0d edges after acceptance with %0d credit", r.row,
                     edge_count - r.accept_edge, r.credit));
    end
    memory[r.row] = r.data;
    write_edge[r.row] = edge_count;
    write_stall[r.row] = stall;
    prims[r.prim].rows_written++;
  endtask

  // DRIVEN INPUTS
  bit           beat_accept;
  bit           queue_full_next;
  bit           read_live;
  logic [383:0] read_live_data;
  bit           model_launch_ready_before;

  always @(posedge clk) begin
    model_launch_ready_before = model_launch_ready && rst_n;
    launch_side_edge();
    model_edge();
    edge_count++;
  end

  // Check the outputs and choose the inputs for the coming edge.
  always @(negedge clk) begin
    drive_lanes();
    #1;
    if (rst_n && checking) begin
      check_outputs();
      if (!scripted) begin
        choose_inputs();
      end
    end
  end

  task automatic check_outputs();
    s_alloc_tag = alloc_tag;
    s_alloc_row = alloc_row;
    s_launch_ready = launch_ready;
    s_conflict_next = conflict_next;
    s_ring_full_next = ring_full_next;
    s_complete = attr_complete_count;
    if (alloc_tag != 8'(tail_tag)) fail($sformatf("alloc_tag %0d, model %0d", alloc_tag, tail_tag));
    if (alloc_row != 9'(tail_row)) fail($sformatf("alloc_row %0d, model %0d", alloc_row, tail_row));
    if (free_rows != 10'(model_free_rows)) fail($sformatf("free_rows %0d, model %0d", free_rows, model_free_rows));
    if (free_tags != 9'(model_free_tags)) fail($sformatf("free_tags %0d, model %0d", free_tags, model_free_tags));
    if (launch_ready != model_launch_ready) fail($sformatf("launch_ready %0d, model %0d", launch_ready, model_launch_ready));
    if (release_ready != model_ready) fail("release_ready");
    if (ring_rd_ready != model_ready) fail("ring_rd_ready");
    if (ring_full_next != model_ring_full_next()) fail($sformatf("ring_full_next %0d, model %0d", ring_full_next, model_ring_full_next()));
    if (conflict_next != model_conflict_next()) fail($sformatf("conflict_next %0d, model %0d", conflict_next, model_conflict_next()));
    if (attr_complete_count != 9'(complete_prims)) fail($sformatf("attr_complete_count %0d, model %0d", attr_complete_count, complete_prims % 512));
    if (idle_ring != !deferred.valid) fail("idle_ring");
    if (ev_retired != model_ev_retired) fail("ev_retired");
    if (ev_deferred != model_ev_deferred) fail("ev_deferred");
    if (ev_conflict_cycle != model_ev_conflict) fail("ev_conflict_cycle");
    if (ev_protocol_error != 2'(model_ev_error)) fail($sformatf("ev_protocol_error %0d, model %0d", ev_protocol_error, model_ev_error));
    while (responses.size() > 0 && responses[0].due_edge < edge_count - 1) begin
      fail("read response missing");
      void'(responses.pop_front());
    end
    if (responses.size() > 0 && responses[0].due_edge == edge_count - 1) begin
      if (!ring_rd_rvalid) begin
        fail("ring_rd_rvalid low where a response is due");
      end else if (ring_rd_rdata !== responses[0].data) begin
        fail("ring_rd_rdata differs from the macros at R2");
      end else if (responses[0].live && ring_rd_rdata !== responses[0].live_data) begin
        fail("live read returned another primitive's data");
      end
      void'(responses.pop_front());
    end else if (ring_rd_rvalid) begin
      fail("ring_rd_rvalid high with no response due");
    end
  endtask

  // RANDOM ENVIRONMENT
  task automatic choose_inputs();
    int candidates [$];
    int t;

    // Allocation, at most once in four cycles and four primitives ahead of the beats
    alloc_valid = 1'b0;
    if (!stall && edge_count - last_alloc_edge >= 4 && prim_count - beat_prim < 4
        && prim_count < MAX_PRIMS && $urandom_range(99) < alloc_percent) begin
      alloc_valid = 1'b1;
      alloc_rows = 3'(fixed_rows != 0 ? fixed_rows : $urandom_range(4, 1));
    end

    // Attribute beats, from the edge after their primitive's acceptance
    beat_accept = !stall && beat_prim < prim_count && $urandom_range(99) < beat_percent;

    // Queue head
    issue_valid = 1'b0;
    drop_valid = 1'b0;
    if (issue_prim < complete_prims && $urandom_range(99) < issue_percent) begin
      if (prims[issue_prim].culled) begin
        drop_valid = 1'b1;
        drop_tag = 8'(prims[issue_prim].tag);
      end else begin
        issue_valid = 1'b1;
        issue_tag = 8'(prims[issue_prim].tag);
      end
    end

    // Launches
    launch_valid = 1'b0;
    candidates = {};
    for (int u = 0; u < 256; u++) begin
      if (active[u] && !final_sent[u]) candidates.push_back(u);
    end
    if (launch_ready && candidates.size() > 0 && $urandom_range(99) < launch_percent) begin
      t = candidates[$urandom_range(candidates.size() - 1)];
      launch_valid = 1'b1;
      launch_tag = 8'(t);
    end

    // Releases, a warp's or the final one
    release_valid = 1'b0;
    candidates = {};
    for (int u = 0; u < 256; u++) begin
      if (active[u] && (warps[u] > 0 || !final_sent[u])) begin
        candidates.push_back(u);
      end
    end
    if (candidates.size() > 0 && $urandom_range(99) < release_percent) begin
      t = candidates[$urandom_range(candidates.size() - 1)];
      release_valid = 1'b1;
      release_tag = 8'(t);
    end

    // A stray launch or release on a tag that cannot be issued before it applies
    if ($urandom_range(999) < stray_percent * 10) begin
      t = $urandom_range(255);
      if (state[t] == FREE || state[t] == DROPPED || (state[t] == ISSUED && !active[t])) begin
        if ($urandom_range(1) == 0 && !launch_valid && launch_ready) begin
          launch_valid = 1'b1;
          launch_tag = 8'(t);
        end else if (!release_valid) begin
          release_valid = 1'b1;
          release_tag = 8'(t);
        end
      end
    end

    // Reads, by a live warp or of any row
    ring_rd_valid = 1'b0;
    read_live = 1'b0;
    if ($urandom_range(99) < read_percent) begin
      ring_rd_valid = 1'b1;
      ring_rd_addr = 9'($urandom_range(511));
      candidates = {};
      for (int u = 0; u < 256; u++) begin
        if (active[u] && warps[u] > 0) candidates.push_back(u);
      end
      if (candidates.size() > 0 && $urandom_range(99) < live_read_percent) begin
        int offset;
        t = candidates[$urandom_range(candidates.size() - 1)];
        offset = $urandom_range(tag_rows[t] - 1);
        ring_rd_addr = 9'((tag_base[t] + offset) % 512);
        read_live = 1'b1;
        read_live_data = prims[side_prim[t]].beat[offset];
      end
    end

    queue_full_next = $urandom_range(99) < queue_full_percent;
  endtask

  // Launch side bookkeeping for the transfers at this edge
  task automatic launch_side_edge();
    if (!rst_n) begin
      return;
    end
    if (launch_valid && model_launch_ready_before && active[launch_tag] && !final_sent[launch_tag]) begin
      warps[launch_tag]++;
    end
    if (release_valid && model_ready && active[release_tag]) begin
      if (warps[release_tag] > 0 && (final_sent[release_tag] || $urandom_range(1) == 0)) begin
        warps[release_tag]--;
      end else begin
        final_sent[release_tag] = 1'b1;
      end
      if (final_sent[release_tag] && warps[release_tag] == 0) begin
        active[release_tag] = 1'b0;
      end
    end
  endtask

  // LANE OUTPUTS
  // Driven at the falling edge from the state that the rising edge left.
  task automatic drive_lanes();
    stall_ring = {4{stall}};
    write_valid = lane[4].valid;
    write_row = 9'(lane[4].row);
    write_last = lane[4].last;
    write_data = lane[4].data;
    next_valid = lane[3].valid;
    next_row = 9'(lane[3].row);
  endtask

  // RESET AND SETTINGS
  task automatic idle_inputs();
    alloc_valid = 1'b0;
    alloc_rows = 3'd1;
    issue_valid = 1'b0;
    issue_tag = 8'd0;
    drop_valid = 1'b0;
    drop_tag = 8'd0;
    launch_valid = 1'b0;
    launch_tag = 8'd0;
    release_valid = 1'b0;
    release_tag = 8'd0;
    ring_rd_valid = 1'b0;
    ring_rd_addr = 9'd0;
    beat_accept = 1'b0;
    queue_full_next = 1'b0;
    read_live = 1'b0;
  endtask

  task automatic reset_model();
    for (int t = 0; t < 256; t++) begin
      state[t] = FREE;
      count[t] = 0;
      active[t] = 1'b0;
      warps[t] = 0;
      final_sent[t] = 1'b0;
    end
    for (int r = 0; r < 512; r++) begin
      owner[r] = -1;
    end
    head = 0;
    tail_tag = 0;
    tail_row = 0;
    model_free_rows = 512;
    model_free_tags = 256;
    head_ok = 1'b0;
    model_launch_ready = 1'b0;
    model_ready = 1'b0;
    model_ring_full = 1'b0;
    launch_q_valid = 1'b0;
    release_q_valid = 1'b0;
    launch_a_valid = 1'b0;
    release_a_valid = 1'b0;
    model_ev_error = 0;
    model_ev_retired = 1'b0;
    model_ev_deferred = 1'b0;
    model_ev_conflict = 1'b0;
    deferred.valid = 1'b0;
    read1_valid = 1'b0;
    read2_valid = 1'b0;
    for (int s = 0; s < 5; s++) begin
      lane[s].valid = 1'b0;
    end
    stall_term_ring_full = 1'b0;
    stall_term_conflict = 1'b0;
    stall_term_queue_full = 1'b0;
    stall = 1'b0;
    responses = {};
    prim_count = 0;
    beat_prim = 0;
    beat_index = 0;
    issue_prim = 0;
    complete_prims = 0;
    last_alloc_edge = -10;
    deferred_count = 0;
    conflict_count = 0;
    stall_conflict_count = 0;
    error_count = 0;
    retire_count = 0;
    max_count = 0;
    retire_edges = {};
    forward_count = '{default: 0};
    conflict_stall_edges = {};
  endtask

  task automatic default_traffic();
    alloc_percent = 60;
    beat_percent = 90;
    read_percent = 25;
    live_read_percent = 60;
    launch_percent = 40;
    release_percent = 45;
    issue_percent = 70;
    cull_percent = 10;
    queue_full_percent = 3;
    stray_percent = 0;
    fixed_rows = 0;
    scripted = 1'b0;
    cfg_assert_level = 10'd8;
    cfg_release_level = 10'd64;
  endtask

  // Reset and return at a falling edge with the ring out of reset and ready.
  task automatic reset_ring();
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    idle_inputs();
    #1;
    if (ring_rd_ready || launch_ready || release_ready || ring_rd_rvalid) begin
      fail("a ready or valid output is high during reset");
    end
    reset_model();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic start_case(string name, bit script = 1'b0);
    checking = 1'b0;
    case_name = name;
    errors = 0;
    edge_count = 0;
    default_traffic();
    scripted = script;
    reset_ring();
  endtask

  task automatic end_case();
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d edges, %0d deferred, %0d conflict cycles, %0d conflict stalls, %0d errors counted, %0d retired, top count %0d, count reads meeting a launch %0d, a release %0d, an issue %0d, a retire %0d)",
               case_name, edge_count, deferred_count, conflict_count, stall_conflict_count, error_count, retire_count, max_count,
               forward_count[0], forward_count[1], forward_count[2], forward_count[3]);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", case_name, errors);
    end
  endtask

  // Drain the ring: stop allocation and reads, let the launch side finish.
  task automatic drain(int edges);
    alloc_percent = 0;
    read_percent = 0;
    launch_percent = 0;
    stray_percent = 0;
    release_percent = 60;
    issue_percent = 100;
    queue_full_percent = 0;
    repeat (edges) @(negedge clk);
    if (model_free_tags != 256 || model_free_rows != 512) begin
      fail($sformatf("ring did not drain: %0d tags and %0d rows free", model_free_tags, model_free_rows));
    end
  endtask

  // SCRIPTED STEPS
  // Each step sets the inputs for one edge at a falling edge.
  task automatic step();
    @(negedge clk);
    #2;
    idle_inputs();
  endtask

  task automatic script_allocate(int rows);
    alloc_valid = 1'b1;
    alloc_rows = 3'(rows);
  endtask

  task automatic script_read(int row);
    ring_rd_valid = 1'b1;
    ring_rd_addr = 9'(row);
  endtask

  function automatic void expect_write(int row, int expected_edge);
    if (write_edge[row] != expected_edge) begin
      fail($sformatf("row %0d reached the macros at edge %0d, expected %0d", row, write_edge[row], expected_edge));
    end
  endfunction

  // Allocate primitives on an empty ring and give them time to reach the queue.
  task automatic script_primitives(int number, int rows);
    for (int i = 0; i < number; i++) begin
      step();
      script_allocate(rows);
      repeat (3) step();
    end
  endtask

  // Issue primitive p (its rows written) and return at the falling edge after.
  task automatic script_issue(int p);
    step();
    issue_valid = 1'b1;
    issue_tag = 8'(prims[p].tag);
    step();
  endtask

  // Send all beats of the allocated primitives, one per edge.
  task automatic script_beats(int number);
    for (int i = 0; i < number; i++) begin
      step();
      beat_accept = 1'b1;
    end
  endtask

  // CASES
  task automatic case_random(string name, int edges);
    start_case(name);
    repeat (edges) @(negedge clk);
    drain(3000);
    end_case();
  endtask

  // Read-over-write collision from the pipeline model: rows 0 to 2 accepted
  // at E0 to E2, reads of half A accepted at E3, E4 and E5.
  task automatic case_conflict();
    int e0;
    start_case("conflict_three_reads", 1'b1);
    script_primitives(1, 3);
    step();
    beat_accept = 1'b1;
    e0 = edge_count;
    step();
    beat_accept = 1'b1;
    step();
    beat_accept = 1'b1;
    step();
    script_read(10);
    step();
    script_read(10);
    step();
    script_read(10);
    repeat (12) step();
    expect_write(0, e0 + 8);
    expect_write(1, e0 + 6);
    expect_write(2, e0 + 9);
    if (conflict_stall_edges.size() != 1 || conflict_stall_edges[0] != e0 + 7) begin
      fail($sformatf("%0d conflict stall cycles, expected one at edge %0d", conflict_stall_edges.size(), e0 + 7));
    end
    if (deferred_count != 2) fail($sformatf("%0d deferred rows, expected 2", deferred_count));
    if (conflict_count != 2) fail($sformatf("%0d conflict cycles, expected 2", conflict_count));
    end_case();
  endtask

  // The deferred register takes a row while it drains: rows 0 and 1 at E0
  // and E1, reads of half A at E3 and half B at E4.
  task automatic case_take_on_drain();
    int e0;
    start_case("take_on_drain", 1'b1);
    script_primitives(1, 2);
    step();
    beat_accept = 1'b1;
    e0 = edge_count;
    step();
    beat_accept = 1'b1;
    step();
    step();
    script_read(20);
    step();
    script_read(21);
    repeat (12) step();
    expect_write(0, e0 + 6);
    expect_write(1, e0 + 7);
    if (stall_conflict_count != 0) fail("conflict stall where the deferred register can take the row");
    if (deferred_count != 2) fail($sformatf("%0d deferred rows, expected 2", deferred_count));
    end_case();
  endtask

  // The deferred register drains during a stall: row 0 at E0 deferred by a
  // read at E5, and the queue-full term set from the cycle before E6.
  task automatic case_drain_in_stall();
    int e0;
    start_case("drain_during_stall", 1'b1);
    script_primitives(1, 1);
    step();
    beat_accept = 1'b1;
    e0 = edge_count;
    step();
    step();
    step();
    script_read(2);
    step();
    for (int i = 0; i < 6; i++) begin
      step();
      queue_full_next = 1'b1;
    end
    repeat (6) step();
    expect_write(0, e0 + 6);
    if (!write_stall[0]) fail("row 0 drained without a stall, so the case did not test the drain during a stall");
    end_case();
  endtask

  // Launches on one tag at every edge until launch_ready falls, then all
  // releases: 254 launches are taken and the count peaks at 255.
  task automatic case_launch_cap();
    int launches;
    int t;
    start_case("launch_cap", 1'b1);
    script_primitives(1, 1);
    script_beats(1);
    repeat (8) step();
    t = prims[0].tag;
    script_issue(0);
    launches = 0;
    for (int i = 0; i < 300; i++) begin
      if (launch_ready) begin
        launch_valid = 1'b1;
        launch_tag = 8'(t);
        launches++;
      end
      step();
    end
    if (launches != 254) fail($sformatf("%0d launches taken, expected 254", launches));
    if (max_count != 255) fail($sformatf("count peaked at %0d, expected 255", max_count));
    for (int i = 0; i < 255; i++) begin
      release_valid = 1'b1;
      release_tag = 8'(t);
      step();
    end
    repeat (8) step();
    if (retire_count != 1) fail("tag did not retire after its last release");
    if (error_count != 0) fail($sformatf("%0d protocol errors", error_count));
    end_case();
  endtask

  // A launch after the final release, before the retire, is dropped and
  // counted, and the tag still retires.
  task automatic case_launch_after_final();
    int t;
    start_case("launch_after_final_release", 1'b1);
    script_primitives(1, 1);
    script_beats(1);
    repeat (8) step();
    t = prims[0].tag;
    script_issue(0);
    release_valid = 1'b1;
    release_tag = 8'(t);
    step();
    launch_valid = 1'b1;
    launch_tag = 8'(t);
    repeat (8) step();
    if (error_count != 1) fail($sformatf("%0d protocol errors, expected 1", error_count));
    if (retire_count != 1) fail("tag did not retire");
    end_case();
  endtask

  // Three culled primitives: two dropped at consecutive edges retire at
  // consecutive edges, and the third, not yet dropped, stays.
  task automatic case_retire_back_to_back();
    int first_drop;
    start_case("retire_back_to_back", 1'b1);
    script_primitives(3, 1);
    script_beats(3);
    repeat (8) step();
    step();
    drop_valid = 1'b1;
    drop_tag = 8'(prims[0].tag);
    first_drop = edge_count;
    step();
    drop_valid = 1'b1;
    drop_tag = 8'(prims[1].tag);
    repeat (4) step();
    if (retire_count != 2) fail($sformatf("%0d retired, expected 2", retire_count));
    if (retire_edges.size() == 2 && (retire_edges[0] != first_drop + 2 || retire_edges[1] != first_drop + 3)) begin
      fail($sformatf("retired at edges %0d and %0d, expected %0d and %0d", retire_edges[0], retire_edges[1],
                     first_drop + 2, first_drop + 3));
    end
    if (model_free_tags != 255) fail("third tag freed");
    step();
    drop_valid = 1'b1;
    drop_tag = 8'(prims[2].tag);
    repeat (6) step();
    if (retire_count != 3) fail("third tag did not retire");
    end_case();
  endtask

  // Watermarks at their clamps: a ring filled with four-row primitives whose
  // launch side holds them, then released.
  task automatic case_full_ring(int assert_level, int release_level);
    start_case($sformatf("full_ring_%0d_%0d", assert_level, release_level));
    cfg_assert_level = 10'(assert_level);
    cfg_release_level = 10'(release_level);
    fixed_rows = 4;
    alloc_percent = 100;
    beat_percent = 100;
    read_percent = 30;
    release_percent = 0;
    cull_percent = 0;
    queue_full_percent = 0;
    repeat (1500) @(negedge clk);
    if (!stall_term_ring_full) fail("ring-full not set with the launch side holding every tag");
    if (model_free_rows >= assert_level) fail($sformatf("%0d rows free under ring-full", model_free_rows));
    drain(3000);
    end_case();
  endtask

  // Reset in mid-traffic, then a read and a launch in the first cycle the
  // readies are high.
  task automatic case_reset_mid_traffic();
    start_case("reset_mid_traffic");
    stray_percent = 5;
    repeat (800) @(negedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (ring_rd_ready || launch_ready || release_ready || ring_rd_rvalid) begin
      fail("a ready or valid output is high as the reset is asserted");
    end
    @(negedge clk);
    idle_inputs();
    reset_model();
    repeat (3) @(negedge clk);
    scripted = 1'b1;
    rst_n = 1'b1;
    #1;
    if (ring_rd_ready || launch_ready || release_ready) fail("a ready is high before the first edge out of reset");
    @(negedge clk);
    if (!ring_rd_ready || !launch_ready || !release_ready) fail("a ready is low after the first edge out of reset");
    if (free_rows != 10'd512 || free_tags != 9'd256 || alloc_tag != 8'd0 || alloc_row != 9'd0) begin
      fail("ring not cleared by the reset");
    end
    script_read(7);
    release_valid = 1'b1;
    release_tag = 8'd3;
    @(negedge clk);
    scripted = 1'b0;
    repeat (1500) @(negedge clk);
    if (error_count == 0) fail("release in the first cycle after the reset not counted as an error");
    drain(3000);
    end_case();
  endtask

  // Launches transferred two edges and one edge before their tag's issue:
  // the first applies at the issue edge, the second reads its count there.
  // Issue applies first, so both are taken.
  task automatic case_launch_at_issue();
    int t;
    start_case("launch_at_issue_edge", 1'b1);
    script_primitives(1, 1);
    script_beats(1);
    repeat (8) step();
    t = prims[0].tag;
    launch_valid = 1'b1;
    launch_tag = 8'(t);
    step();
    launch_valid = 1'b1;
    launch_tag = 8'(t);
    step();
    issue_valid = 1'b1;
    issue_tag = 8'(t);
    for (int i = 0; i < 3; i++) begin
      step();
      release_valid = 1'b1;
      release_tag = 8'(t);
    end
    repeat (8) step();
    if (error_count != 0) fail($sformatf("%0d protocol errors, expected none", error_count));
    if (retire_count != 1) fail("tag did not retire after three releases");
    if (forward_count[2] == 0) fail("no count read met the issue");
    end_case();
  endtask

  // RUN
  initial begin
    passed = 0;
    failed = 0;
    edge_count = 0;
    default_traffic();
    idle_inputs();
    reset_model();

    case_random("random_mixed_rows", 20000);

    start_case("random_four_rows_heavy_reads");
    fixed_rows = 4;
    read_percent = 60;
    queue_full_percent = 10;
    repeat (20000) @(negedge clk);
    drain(3000);
    end_case();

    start_case("random_strays_at_clamps");
    cfg_assert_level = 10'd4;
    cfg_release_level = 10'd448;
    stray_percent = 10;
    launch_percent = 70;
    release_percent = 30;
    repeat (20000) @(negedge clk);
    drain(5000);
    end_case();

    case_conflict();
    case_take_on_drain();
    case_drain_in_stall();
    case_launch_cap();
    case_launch_after_final();
    case_launch_at_issue();
    case_retire_back_to_back();
    case_full_ring(4, 448);
    case_full_ring(4, 4);
    case_reset_mid_traffic();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
