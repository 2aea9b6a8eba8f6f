module psu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psu_tb_pkg::*;

  // PORTS
  logic         clk_core = 0;
  logic         rst_core_n = 1;
  logic         clk_reg = 0;
  logic         rst_reg_n = 1;
  logic         prim_valid = 0;
  logic         prim_ready;
  logic [399:0] prim_data = '0;
  logic         attr_valid = 0;
  logic         attr_ready;
  logic [383:0] attr_data = '0;
  logic         rast_valid;
  logic         rast_ready = 0;
  logic [255:0] rast_data;
  logic         rast_last;
  logic         ring_rd_valid = 0;
  logic         ring_rd_ready;
  logic [8:0]   ring_rd_addr = '0;
  logic         ring_rd_rvalid;
  logic [383:0] ring_rd_rdata;
  logic         launch_valid = 0;
  logic         launch_ready;
  logic [7:0]   launch_tag = '0;
  logic         release_valid = 0;
  logic         release_ready;
  logic [7:0]   release_tag = '0;
  logic [271:0] pt_in = '0;
  logic [271:0] pt_out;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  psu dut (.*);

  // RUN SETTINGS
  string test_name;
  string case_root;
  int    seed;
  real   core_period;
  real   reg_period;
  real   reg_phase;
  int    edge_count;
  int    cycle_limit;
  bit    failed;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s [run %s, before core edge %0d, %0t]", reason, test_name, edge_count + 1, $realtime);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does with $urandom.
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int below(int limit);
    if (limit <= 0) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  // CASE DATA
  logic [63:0]  draw_line [MAX_DRAWS];
  logic [399:0] prim_line [MAX_PRIMS];
  logic [383:0] attr_line [MAX_BEATS];
  logic [392:0] row_line [MAX_BEATS];
  logic [511:0] desc_line [MAX_PRIMS];
  logic [3:0]   cause_line [MAX_PRIMS];
  logic [31:0]  count_line [8];

  int draw_total;
  int prim_total;
  int beat_total;
  int desc_total;
  int draw_first [MAX_DRAWS];
  int draw_prims [MAX_DRAWS];
  int draw_attr_count [MAX_DRAWS];
  int draw_cull_mode [MAX_DRAWS];
  int prim_draw [MAX_PRIMS];
  int prim_rows [MAX_PRIMS];
  int prim_first_beat [MAX_PRIMS];
  int prim_desc [MAX_PRIMS];
  int prim_det_sign [MAX_PRIMS];          // -1 or 1, 0 where the case does not tell

  // SENT PRIMITIVES
  // An item is one primitive as sent, with the count and cull mode that the block holds
  // when it is accepted. Tags and rows follow acceptance since the last core reset.
  int item_prim [MAX_ITEMS];
  int item_rows [MAX_ITEMS];
  int item_cause [MAX_ITEMS];
  int item_tag [MAX_ITEMS];
  int item_base [MAX_ITEMS];
  int item_accept_edge [MAX_ITEMS];
  int item_stream_end [MAX_ITEMS];
  int item_retire_edge [MAX_ITEMS];      // edge at which the bench knows the tag may retire
  bit item_released [MAX_ITEMS];
  int items_pushed;
  int items_accepted;
  int stream_item [MAX_SEQUENCE];
  int stream_part [MAX_SEQUENCE];
  int beats_pushed;
  int beats_accepted;

  // ACCEPTED BEATS
  int  sequence_row [MAX_SEQUENCE];
  int  sequence_content [MAX_SEQUENCE];   // line of rows.hex
  int  sequence_deadline [MAX_SEQUENCE];
  byte sequence_state [MAX_SEQUENCE];
  int  sequence_accept [MAX_SEQUENCE];    // edge E0
  int  sequence_written [MAX_SEQUENCE];   // write edge in the lane model, NEVER where not known
  int  sequence_previous [MAX_SEQUENCE];  // line of rows.hex that the row held before, -1 unknown
  localparam byte STATE_WAITING = 0;
  localparam byte STATE_AT_DEADLINE = 1;
  localparam byte STATE_LATE = 2;
  localparam byte STATE_RELAXED = 3;
  localparam byte STATE_UNREAD = 4;

  // SINCE THE LAST CORE RESET
  int reset_item;
  int rows_allocated;
  int rows_retired_bound;
  int retire_pointer;
  int reuse_pointer;
  int items_left_queue;
  int row_owner [512];
  int tag_owner [256];
  int current_count;
  int current_mode;
  int ring_assert_level;
  int ring_release_level;

  // EXPECTED COUNTERS
  bit counters_enabled;
  int epoch_accepted;
  int epoch_cause [4];
  int epoch_issued;
  int expected_errors;
  int model_stalls;
  int model_conflicts;
  int model_deferrals;
  bit epoch_synced;
  bit epoch_ring_taint;
  bit epoch_queue_taint;

  // RING SHADOW
  int shadow_content [512];               // line of rows.hex that the row holds, -1 unknown
  int shadow_from [512];                  // first macro access edge that returns it
  int shadow_sequence [512];
  int shadow_previous [512];
  int recent_rows [64];
  int recent_count;

  // LANE MODEL AND READ SCHEDULE
  lanes_t lanes;
  bit     model_synced;
  int     pending_due [$];
  int     late_rows [$];
  int     relaxed_rows [$];
  int     sweep_rows [$];
  bit     macro_read_valid [64];
  bit     macro_read_half [64];
  int     macro_read_edge [64];
  bit     response_valid [64];
  int     response_edge [64];
  int     response_row [64];
  int     response_expect [64];
  int     response_kind [64];
  int     response_alternate [64];            // a second line the read may return, -1 for none
  int     burst_left;
  bit     burst_half;
  int     read_tokens;
  int     resync_countdown;
  int     directed_rows [$];
  int     directed_expect [$];
  int     directed_kinds [$];
  int     directed_alternate [$];

  // TAINT
  // The bench cannot see the ring-full and queue-full terms. It keeps a conservative view of
  // when either could be set, and while that holds it does not claim to know the stall count.
  bit ring_taint;
  bit queue_taint;
  int ring_quiet;
  int queue_quiet;

  // RASTERIZER
  int             expected_items [$];
  int             rast_phase;
  bit             rast_previous_hold;
  logic [255:0]   rast_previous_data;
  logic           rast_previous_last;
  int             descriptors_received;

  // LAUNCH AND RELEASE
  int tag_item [256];
  int tag_count [256];
  int tag_plan [256];
  int tag_launched [256];
  int active_tags [$];
  bit launch_pending;
  int launch_pending_tag;
  bit launch_pending_error;
  bit release_pending;
  int release_pending_tag;
  bit release_pending_error;
  int inject_launch_tags [$];
  int inject_release_tags [$];
  int max_count_history [8];
  int launches_total;
  int releases_total;

  // CORE RESET TRACKING
  bit core_in_reset;
  int q1_edge;
  bit first_read_pending;
  int first_read_row;

  // PASS-THROUGH
  logic [271:0] pt_history [8];
  int           pt_checked;

  // KNOBS
  int  prim_valid_percent;
  int  attr_valid_percent;
  int  rast_ready_percent;
  bit  rast_hold_low;
  int  deadline_policy;                   // 0 none, 1 every row, 2 one read per issued primitive
  int  token_percent;
  int  extra_read_percent;
  int  burst_percent;
  int  launch_percent;
  int  release_percent;
  int  launch_max;
  bit  hold_final_all;
  int  hold_item;
  int  hold_launch_tag;
  bit  hold_launch_active;
  bit  hold_release_active;               // release the held tag at every edge, down to a count of 2
  int  beat_hold_item;
  int  beat_hold_part;                    // first withheld beat of the held primitive
  int  beat_hold_cycles;                  // NEVER holds until the director clears it
  int  beat_hold_start;                   // edge from which the hold is timed
  bit  withhold_rows;                     // withhold the later beats of a primitive now and then
  int  withhold_countdown;

  // STATISTICS
  int reads_total;
  int reads_checked;
  int rows_at_deadline;
  int rows_late;
  int last_accept_edge;
  int offer_cycles;
  int offer_ready_low;                    // offered cycles with rast_ready low
  int figure_fill_item;
  int figure_fill_offer;
  int figure_fill_low;
  int figure_last_offer;
  int figure_last_low;
  int beat_holds;
  int issues_checked;
  int issue_margin;                       // least cycles from a primitive's last row write to its descriptor
  int issue_checked_item;
  int drain_cycles;
  int drain_descriptors;
  bit drain_measure;
  int progress_edge;

  // IDLE RECORD
  // Every core edge records whether the bench knows that the block holds a primitive between
  // acceptance and issue, or a descriptor in the output buffer, in the cycle before it. A STATUS
  // read that can only have sampled such cycles must read idle as 0.
  bit idle_busy [1024];
  int idle_edge [1024];
  int request_edge;
  int status_checked;
  int sweep_reads;

  // NEXT INPUTS
  logic         next_prim_valid;
  logic [399:0] next_prim_data;
  logic         next_attr_valid;
  logic [383:0] next_attr_data;
  logic         next_rast_ready;
  logic         next_read_valid;
  logic [8:0]   next_read_addr;
  int           next_read_expect;
  int           next_read_alternate;
  int           next_read_kind;
  logic         next_launch_valid;
  logic [7:0]   next_launch_tag;
  logic         next_release_valid;
  logic [7:0]   next_release_tag;
  logic [271:0] next_pt;

  // CASE LOADING

  function automatic void require_file(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
    end else begin
      $fclose(file);
    end
  endfunction

  function automatic longint signed field_signed(logic [511:0] line, int low, int width);
    longint signed value;
    value = 0;
    for (int i = 0; i < width; i++) begin
      value[i] = line[low + i];
    end
    for (int i = width; i < 64; i++) begin
      value[i] = line[low + width - 1];
    end
    return value;
  endfunction

  task automatic load_case(string name);
    string path;
    int beat;
    int row;
    int desc;
    int tally [4];
    longint signed determinant;

    path = {case_root, "/", name, "/"};
    foreach (count_line[i]) begin
      count_line[i] = '1;
    end
    require_file({path, "counts.hex"});
    $readmemh({path, "counts.hex"}, count_line);
    if (count_line[6] === '1 || count_line[7] !== '1) begin
      fail({path, "counts.hex does not hold seven counts"});
    end
    draw_total = count_line[0];
    prim_total = count_line[1];
    beat_total = count_line[2];
    desc_total = count_line[3];
    if (draw_total < 1 || draw_total >= MAX_DRAWS || prim_total < 1 || prim_total >= MAX_PRIMS
        || beat_total >= MAX_BEATS || desc_total > prim_total) begin
      fail($sformatf("case %s has sizes outside the bench's arrays", name));
    end

    // FILES
    draw_line[draw_total - 1] = '1;
    draw_line[draw_total] = '1;
    prim_line[prim_total - 1] = '1;
    prim_line[prim_total] = '1;
    attr_line[beat_total - 1] = '1;
    attr_line[beat_total] = '1;
    row_line[beat_total - 1] = '1;
    row_line[beat_total] = '1;
    desc_line[desc_total] = '1;
    if (desc_total > 0) begin
      desc_line[desc_total - 1] = '1;
    end
    cause_line[prim_total - 1] = '1;
    cause_line[prim_total] = '1;
    require_file({path, "draws.hex"});
    require_file({path, "prims.hex"});
    require_file({path, "attrs.hex"});
    require_file({path, "rows.hex"});
    require_file({path, "descs.hex"});
    require_file({path, "causes.hex"});
    $readmemh({path, "draws.hex"}, draw_line);
    $readmemh({path, "prims.hex"}, prim_line);
    $readmemh({path, "attrs.hex"}, attr_line);
    $readmemh({path, "rows.hex"}, row_line);
    $readmemh({path, "descs.hex"}, desc_line);
    $readmemh({path, "causes.hex"}, cause_line);
    if (draw_line[draw_total - 1] === '1 || draw_line[draw_total] !== '1
        || prim_line[prim_total - 1] === '1 || prim_line[prim_total] !== '1
        || attr_line[beat_total - 1] === '1 || attr_line[beat_total] !== '1
        || row_line[beat_total - 1] === '1 || row_line[beat_total] !== '1
        || (desc_total > 0 && desc_line[desc_total - 1] === '1) || desc_line[desc_total] !== '1
        || cause_line[prim_total - 1] === '1 || cause_line[prim_total] !== '1) begin
      fail($sformatf("case %s: a file does not hold the number of lines that counts.hex gives", name));
    end

    // DRAWS AND ALLOCATION FROM TAG 0 AND ROW 0
    beat = 0;
    row = 0;
    for (int d = 0; d < draw_total; d++) begin
      draw_first[d] = int'(draw_line[d][63:48]);
      draw_prims[d] = int'(draw_line[d][47:32]);
      draw_attr_count[d] = int'(draw_line[d][15:8]);
      draw_cull_mode[d] = int'(draw_line[d][7:0]);
      if ((d == 0 && draw_first[d] != 0) || (d > 0 && draw_first[d] != draw_first[d - 1] + draw_prims[d - 1])
          || draw_attr_count[d] < 4 || draw_attr_count[d] > 16 || draw_cull_mode[d] > 3) begin
        fail($sformatf("case %s: draw %0d is malformed", name, d));
      end
      for (int p = draw_first[d]; p < draw_first[d] + draw_prims[d]; p++) begin
        prim_draw[p] = d;
        prim_rows[p] = (draw_attr_count[d] + 3) / 4;
        prim_first_beat[p] = beat;
        for (int b = 0; b < prim_rows[p]; b++) begin
          if (row_line[beat + b][392:384] != 9'((row + b) % 512)) begin
            fail($sformatf("case %s: rows.hex line %0d names row %0d, allocation gives %0d", name, beat + b,
                           row_line[beat + b][392:384], (row + b) % 512));
          end
        end
        beat += prim_rows[p];
        row += prim_rows[p];
      end
    end
    if (draw_first[draw_total - 1] + draw_prims[draw_total - 1] != prim_total || beat != beat_total) begin
      fail($sformatf("case %s: draws do not cover the primitives and beats", name));
    end

    // CAUSES AND DESCRIPTORS
    desc = 0;
    tally = '{0, 0, 0, 0};
    row = 0;
    for (int p = 0; p < prim_total; p++) begin
      if (cause_line[p] > 3) begin
        fail($sformatf("case %s: cause of primitive %0d is %0d", name, p, cause_line[p]));
      end
      tally[cause_line[p][1:0]]++;
      prim_desc[p] = -1;
      prim_det_sign[p] = 0;
      if (cause_line[p] == 0) begin
        prim_desc[p] = desc;
        if (desc_line[desc][TAG_LOW +: 8] != 8'(p % 256) || desc_line[desc][BASE_LOW +: 9] != 9'(row % 512)
            || desc_line[desc][ROWS_LOW +: 2] != 2'(prim_rows[p] - 1) || desc_line[desc][511:494] != '0
            || desc_line[desc][CULL_BIT] || desc_line[desc][491:476] != prim_line[p][399:384]) begin
          fail($sformatf("case %s: descriptor %0d does not match primitive %0d's allocation", name, desc, p));
        end
        determinant = field_signed(desc_line[desc], 99, 25) * field_signed(desc_line[desc], 223, 25)
                      - field_signed(desc_line[desc], 198, 25) * field_signed(desc_line[desc], 124, 25);
        prim_det_sign[p] = (determinant > 0) ? 1 : -1;
        if (desc_line[desc][CLOCKWISE_BIT] != (determinant < 0)) begin
          fail($sformatf("case %s: descriptor %0d has the clockwise bit %0b for a determinant of %0d", name, desc,
                         desc_line[desc][CLOCKWISE_BIT], determinant));
        end
        if (determinant == 0 || (draw_cull_mode[prim_draw[p]] == 1 && determinant < 0)
            || (draw_cull_mode[prim_draw[p]] == 2 && determinant > 0) || draw_cull_mode[prim_draw[p]] == 3) begin
          fail($sformatf("case %s: primitive %0d is issued against its draw's cull mode", name, p));
        end
        desc++;
      end else if (cause_line[p] == 3) begin
        if (draw_cull_mode[prim_draw[p]] == 1) begin
          prim_det_sign[p] = -1;
        end else if (draw_cull_mode[prim_draw[p]] == 2) begin
          prim_det_sign[p] = 1;
        end else if (draw_cull_mode[prim_draw[p]] == 0) begin
          fail($sformatf("case %s: primitive %0d is face culled in cull mode 0", name, p));
        end
      end
      row += prim_rows[p];
    end
    if (desc != desc_total || tally[1] != count_line[4] || tally[2] != count_line[5] || tally[3] != count_line[6]) begin
      fail($sformatf("case %s: causes.hex and counts.hex disagree", name));
    end
    $display("case %s: %0d draws, %0d primitives, %0d beats, %0d descriptors", name, draw_total, prim_total,
             beat_total, desc_total);
  endtask

  // Outcome of a primitive under a cull mode other than its draw's, or -1 where the case cannot tell.
  function automatic int expected_cause(int prim, int mode);
    int cause;
    cause = int'(cause_line[prim]);
    if (cause == 1 || cause == 2) begin
      return cause;
    end
    if (mode == 3) begin
      return 3;
    end
    if (mode != 0) begin
      if (prim_det_sign[prim] == 0) begin
        return -1;
      end
      if ((mode == 1 && prim_det_sign[prim] < 0) || (mode == 2 && prim_det_sign[prim] > 0)) begin
        return 3;
      end
    end
    return (prim_desc[prim] >= 0) ? 0 : -1;
  endfunction

  function automatic logic [511:0] expected_descriptor(int item);
    logic [511:0] line;
    line = desc_line[prim_desc[item_prim[item]]];
    line[TAG_LOW +: 8] = 8'(item_tag[item]);
    line[BASE_LOW +: 9] = 9'(item_base[item]);
    line[ROWS_LOW +: 2] = 2'(item_rows[item] - 1);
    return line;
  endfunction

  function automatic void push_item(int prim, int count, int mode);
    int rows;
    int cause;
    rows = (count + 3) / 4;
    cause = expected_cause(prim, mode);
    if (cause < 0 || rows > prim_rows[prim]) begin
      fail($sformatf("bench: primitive %0d cannot be sent with count %0d and cull mode %0d", prim, count, mode));
    end
    item_prim[items_pushed] = prim;
    item_rows[items_pushed] = rows;
    item_cause[items_pushed] = cause;
    item_retire_edge[items_pushed] = NEVER;
    item_released[items_pushed] = 0;
    for (int b = 0; b < rows; b++) begin
      stream_item[beats_pushed] = items_pushed;
      stream_part[beats_pushed] = b;
      beats_pushed++;
    end
    item_stream_end[items_pushed] = beats_pushed;
    if (withhold_rows && beat_hold_item < 0 && cause == 0 && rows >= 2) begin
      if (withhold_countdown <= 0) begin
        withhold_beats(items_pushed, 1 + below(rows - 1), 100);
        withhold_countdown = below(6);
      end else begin
        withhold_countdown--;
      end
    end
    items_pushed++;
  endfunction

  // Beats of the item from the given part on wait until the given number of cycles after the
  // beat before them (or the primitive, for part 0) is accepted.
  function automatic void withhold_beats(int item, int part, int cycles);
    beat_hold_item = item;
    beat_hold_part = part;
    beat_hold_cycles = cycles;
    beat_hold_start = NEVER;
  endfunction

  // SHADOW AND MODEL FUNCTIONS

  function automatic void remember_row(int row);
    recent_rows[recent_count % 64] = row;
    recent_count++;
  endfunction

  function automatic void mark_known(int serial, int from_edge);
    int row;
    row = sequence_row[serial];
    if (shadow_sequence[row] == serial && shadow_from[row] == NEVER) begin
      shadow_from[row] = from_edge;
      remember_row(row);
    end
  endfunction

  function automatic void relax_lanes();
    if (lanes.deferred.valid) begin
      relaxed_rows.push_back(lanes.deferred.serial);
      sequence_state[lanes.deferred.serial] = STATE_RELAXED;
    end
    for (int i = WRITE_STAGE; i >= 0; i--) begin
      if (lanes.stage[i].valid) begin
        relaxed_rows.push_back(lanes.stage[i].serial);
        sequence_state[lanes.stage[i].serial] = STATE_RELAXED;
      end
    end
    lanes_clear(lanes);
  endfunction

  function automatic bit macro_read_at(int edge_number, output bit half);
    half = macro_read_half[edge_number & 63];
    return macro_read_valid[edge_number & 63] && macro_read_edge[edge_number & 63] == edge_number;
  endfunction

  function automatic int pick_known_row(int target, int half);
    int row;
    if (recent_count == 0) begin
      return -1;
    end
    for (int attempt = 0; attempt < 6; attempt++) begin
      row = recent_rows[below((recent_count < 64) ? recent_count : 64)];
      if (shadow_content[row] >= 0 && shadow_from[row] <= target && (half < 0 || (row % 2) == half)) begin
        return row;
      end
    end
    return -1;
  endfunction

  // RESET OF THE BENCH'S CORE-SIDE STATE
  function automatic void core_state_reset(int edge_number);
    for (int r = 0; r < 512; r++) begin
      if (shadow_from[r] == NEVER || shadow_from[r] >= edge_number) begin
        shadow_content[r] = -1;
      end
      shadow_previous[r] = -1;
      shadow_sequence[r] = -1;
      row_owner[r] = -1;
    end
    recent_count = 0;
    last_accept_edge = -100;
    for (int r = 0; r < 512; r++) begin
      if (shadow_content[r] >= 0) begin
        remember_row(r);
      end
    end
    for (int i = 0; i <= WRITE_STAGE; i++) begin
      if (lanes.stage[i].valid) begin
        sequence_state[lanes.stage[i].serial] = STATE_UNREAD;
      end
    end
    lanes_clear(lanes);
    model_synced = 1;
    pending_due.delete();
    late_rows.delete();
    relaxed_rows.delete();
    sweep_rows.delete();
    for (int i = 0; i < 64; i++) begin
      macro_read_valid[i] = 0;
      response_valid[i] = 0;
    end
    burst_left = 0;
    read_tokens = 0;
    resync_countdown = -1;
    directed_rows.delete();
    directed_expect.delete();
    directed_kinds.delete();
    directed_alternate.delete();
    beat_hold_item = -1;
    issue_checked_item = -1;
    ring_taint = 0;
    queue_taint = 0;

    items_pushed = items_accepted;
    beats_pushed = beats_accepted;
    reset_item = items_accepted;
    rows_allocated = 0;
    rows_retired_bound = 0;
    retire_pointer = items_accepted;
    reuse_pointer = items_accepted;
    items_left_queue = items_accepted;
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      tag_item[t] = -1;
      tag_count[t] = 0;
    end
    active_tags.delete();
    launch_pending = 0;
    release_pending = 0;
    inject_launch_tags.delete();
    inject_release_tags.delete();
    for (int i = 0; i < 8; i++) begin
      max_count_history[i] = 0;
    end
    expected_items.delete();
    rast_phase = 0;
    rast_previous_hold = 0;

    current_count = 4;
    current_mode = 0;
    ring_assert_level = 8;
    ring_release_level = 64;
    counters_enabled = 1;
    epoch_reset();
    first_read_pending = 0;
  endfunction

  function automatic void epoch_reset();
    epoch_accepted = 0;
    epoch_cause = '{0, 0, 0, 0};
    epoch_issued = 0;
    expected_errors = 0;
    model_stalls = 0;
    model_conflicts = 0;
    model_deferrals = 0;
    epoch_synced = model_synced;
    epoch_ring_taint = 0;
    epoch_queue_taint = 0;
  endfunction

  // CORE SAMPLE
  // Runs just before each clk_core edge x: checks what the block shows, takes the transfers
  // of edge x and chooses the inputs that are driven after it.
  function automatic void core_sample();
    int x;
    x = edge_count + 1;

    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_state_reset(x);
      end
      record_idle(x, 0);
      if (prim_ready || attr_ready || rast_valid || ring_rd_ready || ring_rd_rvalid || launch_ready || release_ready) begin
        fail($sformatf("a core ready or valid output is high during rst_core_n (prim_ready %0b attr_ready %0b rast_valid %0b ring_rd_ready %0b ring_rd_rvalid %0b launch_ready %0b release_ready %0b)",
                       prim_ready, attr_ready, rast_valid, ring_rd_ready, ring_rd_rvalid, launch_ready, release_ready));
      end
      check_pass_through(x);
      decide_reset_inputs();
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      q1_edge = x;
    end

    record_idle(x, expected_items.size() > 0 || owed_beats() > 0);
    check_after_reset(x);
    check_pass_through(x);
    check_response(x);
    step_model(x);
    take_primitive(x);
    take_beat(x);
    take_descriptor(x);
    take_read(x);
    take_launch_release(x);
    update_bounds(x);
    decide_inputs(x);
  endfunction

  // Beats that the primitives accepted before this edge still expect. The allocation FIFO holds
  // their entries, so the input unit is not idle.
  function automatic int owed_beats();
    if (items_accepted <= reset_item) begin
      return 0;
    end
    return item_stream_end[items_accepted - 1] - beats_accepted;
  endfunction

  function automatic void record_idle(int x, bit busy);
    idle_edge[x & 1023] = x;
    idle_busy[x & 1023] = busy;
  endfunction

  // The block samples STATUS two core edges after its synchronizer first sees the request, which
  // is at least three edges after reg_req rises, and the acknowledge returns later still. The
  // check covers every edge from request_edge + 3 to the one before reg_ack is seen.
  function automatic void check_status_idle(int first_edge, int ack_edge, logic [31:0] value);
    if (ack_edge - first_edge > 1000 || ack_edge <= first_edge + 3) begin
      return;
    end
    for (int e = first_edge + 3; e < ack_edge; e++) begin
      if (idle_edge[e & 1023] != e || !idle_busy[e & 1023]) begin
        return;
      end
    end
    status_checked++;
    if (value[0]) begin
      fail($sformatf("STATUS reads %h, idle, although a primitive was between acceptance and issue, or a descriptor in the output buffer, at every edge from %0d to %0d",
                     value, first_edge + 3, ack_edge - 1));
    end
  endfunction

  function automatic void check_after_reset(int x);
    int since;
    since = x - q1_edge;
    if (since >= 0 && since <= 2) begin
      if (prim_ready || attr_ready || rast_valid || ring_rd_ready || ring_rd_rvalid || launch_ready || release_ready) begin
        fail($sformatf("a core ready or valid output is high at Q%0d after the core reset", since + 1));
      end
    end else if (since == 3) begin
      if (!prim_ready || !ring_rd_ready || !launch_ready || !release_ready) begin
        fail($sformatf("at Q4 after the core reset prim_ready %0b ring_rd_ready %0b launch_ready %0b release_ready %0b, all must be high",
                       prim_ready, ring_rd_ready, launch_ready, release_ready));
      end
    end
    if (since >= 3) begin
      if (!ring_rd_ready) begin
        fail("ring_rd_ready is low outside reset");
      end
      if (!release_ready) begin
        fail("release_ready is low outside reset");
      end
    end
  endfunction

  function automatic void check_pass_through(int x);
    if (pt_checked >= 2 && pt_out !== pt_history[(x - 2) & 7]) begin
      fail($sformatf("pt_out is %h, pt_in two edges earlier was %h", pt_out, pt_history[(x - 2) & 7]));
    end
    pt_history[x & 7] = pt_in;
    pt_checked++;
  endfunction

  function automatic void check_response(int x);
    int slot;
    int expect_line;
    slot = (x - 5) & 63;
    if (response_valid[slot] && response_edge[slot] == x - 5) begin
      response_valid[slot] = 0;
      if (!ring_rd_rvalid) begin
        fail($sformatf("no ring_rd_rvalid four cycles after the read of row %0d accepted at edge %0d", response_row[slot], x - 5));
      end
      expect_line = response_expect[slot];
      if (expect_line >= 0) begin
        reads_checked++;
        if (ring_rd_rdata !== row_line[expect_line][383:0]
            && !(response_alternate[slot] >= 0 && ring_rd_rdata === row_line[response_alternate[slot]][383:0])) begin
          fail($sformatf("ring read of row %0d (%s, accepted at edge %0d, macro access at edge %0d): expected %h%s, seen %h",
                         response_row[slot], kind_name(response_kind[slot]), x - 5, x - 3,
                         row_line[expect_line][383:0],
                         (response_alternate[slot] >= 0) ? $sformatf(" or %h", row_line[response_alternate[slot]][383:0]) : "",
                         ring_rd_rdata));
        end
      end
    end else if (ring_rd_rvalid) begin
      fail("ring_rd_rvalid is high with no read accepted four cycles before");
    end
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "read at the row's deadline";
      1: return "read after the row's deadline";
      2: return "read of a written row";
      3: return "read of a row still in W or D, old contents expected";
      4: return "read after the core reset";
      5: return "read of a row frozen in the lanes by ring-full, old contents expected";
      6: return "read of a row written before ring-full stalled the lanes";
      7: return "read during a queue-full stall of a row taken just before it, its new or its old contents expected";
      default: return "read";
    endcase
  endfunction

  function automatic void step_model(int x);
    step_t result;
    bit half;
    bit valid;
    int serial;
    if (!model_synced) begin
      return;
    end
    valid = macro_read_at(x, half);
    result = lanes_step(lanes, valid, half, x);
    if (counters_enabled) begin
      model_stalls += int'(result.stall);
      model_conflicts += int'(result.conflict_cycle);
      model_deferrals += int'(result.deferred);
    end
    for (int w = 0; w < result.writes; w++) begin
      serial = result.written[w].serial;
      sequence_written[serial] = x;
      sequence_deadline[serial] = result.written[w].accepted + 7 + result.written[w].delay;
      if (sequence_state[serial] == STATE_WAITING) begin
        pending_due.push_back(serial);
      end
      mark_known(serial, sequence_deadline[serial]);
    end
    if (attr_valid && attr_ready && result.stall) begin
      fail($sformatf("a beat is accepted at edge %0d, at which the conflict term must stall (W row %0d and the deferred row %0d wait for half %0d, which is read)",
                     x, sequence_row[lanes.stage[WRITE_STAGE].serial], sequence_row[lanes.deferred.serial], half));
    end
  endfunction

  function automatic void take_primitive(int x);
    int item;
    int row;
    int tag;
    if (prim_ready && x - last_accept_edge < 4) begin
      fail($sformatf("prim_ready is high %0d cycles after an acceptance", x - last_accept_edge));
    end
    if (items_accepted < items_pushed) begin
      offer_cycles++;
      offer_ready_low += int'(!rast_ready);
    end
    if (!(prim_valid && prim_ready)) begin
      return;
    end
    progress_edge = x;
    last_accept_edge = x;
    item = items_accepted;
    tag = (item - reset_item) % 256;
    item_tag[item] = tag;
    item_base[item] = rows_allocated % 512;
    item_accept_edge[item] = x;
    if (tag_owner[tag] >= reuse_pointer) begin
      fail($sformatf("primitive accepted with tag %0d, still held by the primitive accepted %0d primitives earlier",
                     tag, item - tag_owner[tag]));
    end
    tag_owner[tag] = item;
    for (int b = 0; b < item_rows[item]; b++) begin
      row = (item_base[item] + b) % 512;
      if (row_owner[row] >= reuse_pointer) begin
        fail($sformatf("primitive accepted with row %0d, which a live primitive still holds", row));
      end
      row_owner[row] = item;
    end
    rows_allocated += item_rows[item];
    if (counters_enabled) begin
      epoch_accepted++;
      epoch_cause[item_cause[item]]++;
      epoch_issued += int'(item_cause[item] == 0);
    end
    if (item_cause[item] == 0) begin
      expected_items.push_back(item);
    end
    if (item == beat_hold_item && beat_hold_part == 0) begin
      beat_hold_start = x;
    end
    items_accepted++;
    figure_last_offer = offer_cycles;
    figure_last_low = offer_ready_low;
    if (item - reset_item == 32) begin
      figure_fill_item = item;
      figure_fill_offer = offer_cycles;
      figure_fill_low = offer_ready_low;
    end
  endfunction

  function automatic void take_beat(int x);
    int serial;
    int item;
    int owed;
    int earlier_items;
    int row;
    earlier_items = items_accepted - int'(prim_valid && prim_ready);
    owed = (earlier_items > reset_item) ? item_stream_end[earlier_items - 1] - beats_accepted : 0;
    if (attr_ready && owed <= 0) begin
      fail("attr_ready is high while no accepted primitive expects a beat");
    end
    if (!(attr_valid && attr_ready)) begin
      return;
    end
    progress_edge = x;
    serial = beats_accepted;
    item = stream_item[serial];
    row = (item_base[item] + stream_part[serial]) % 512;
    sequence_row[serial] = row;
    sequence_content[serial] = prim_first_beat[item_prim[item]] + stream_part[serial];
    sequence_deadline[serial] = NEVER;
    sequence_state[serial] = STATE_WAITING;
    sequence_accept[serial] = x;
    sequence_written[serial] = NEVER;
    shadow_previous[row] = (shadow_from[row] != NEVER) ? shadow_content[row] : -1;
    sequence_previous[serial] = shadow_previous[row];
    if (item == beat_hold_item && stream_part[serial] == beat_hold_part - 1) begin
      beat_hold_start = x;
    end
    shadow_content[row] = sequence_content[serial];
    shadow_from[row] = NEVER;
    shadow_sequence[row] = serial;
    if (model_synced) begin
      lanes.stage[0].valid = 1;
      lanes.stage[0].serial = serial;
      lanes.stage[0].accepted = x;
      lanes.stage[0].delay = 0;
      lanes.stage[0].half = row[0];
    end else begin
      sequence_state[serial] = STATE_RELAXED;
      relaxed_rows.push_back(serial);
    end
    beats_accepted++;
  endfunction

  function automatic void take_descriptor(int x);
    int item;
    int tag;
    logic [511:0] expected;
    if (rast_previous_hold) begin
      if (!rast_valid || rast_data !== rast_previous_data || rast_last !== rast_previous_last) begin
        fail("rast_valid, rast_data or rast_last changed while rast_ready was low");
      end
    end
    rast_previous_hold = rast_valid && !rast_ready;
    rast_previous_data = rast_data;
    rast_previous_last = rast_last;
    if (drain_measure && expected_items.size() >= 20) begin
      drain_cycles++;
    end
    if (!rast_valid) begin
      return;
    end
    if (expected_items.size() == 0) begin
      fail("rast_valid is high with no descriptor expected");
      return;
    end
    item = expected_items[0];
    expected = expected_descriptor(item);
    if (rast_phase == 0 && item != issue_checked_item) begin
      issue_checked_item = item;
      check_issue_time(item, x);
    end
    if (rast_phase == 0) begin
      if (rast_last !== 1'b0 || rast_data !== expected[255:0]) begin
        fail($sformatf("descriptor beat 0 of primitive %0d (tag %0d): expected last 0 and %h, seen last %0b and %h",
                       item_prim[item], item_tag[item], expected[255:0], rast_last, rast_data));
      end
    end else begin
      if (rast_last !== 1'b1 || rast_data !== expected[511:256]) begin
        fail($sformatf("descriptor beat 1 of primitive %0d (tag %0d): expected last 1 and %h, seen last %0b and %h",
                       item_prim[item], item_tag[item], expected[511:256], rast_last, rast_data));
      end
    end
    if (!rast_ready) begin
      return;
    end
    progress_edge = x;
    if (rast_phase == 1) begin
      rast_phase = 0;
      if (drain_measure && expected_items.size() >= 20) begin
        drain_descriptors++;
      end
      void'(expected_items.pop_front());
      descriptors_received++;
      return;
    end
    rast_phase = 1;

    // ISSUE SEEN
    for (int i = items_left_queue; i < item; i++) begin
      if (item_cause[i] != 0) begin
        item_retire_edge[i] = x;
      end
    end
    items_left_queue = item + 1;
    while (relaxed_rows.size() > 0 && stream_item[relaxed_rows[0]] <= item) begin
      mark_known(relaxed_rows.pop_front(), x);
    end
    tag = item_tag[item];
    if (tag_item[tag] >= 0) begin
      fail($sformatf("tag %0d is issued again while its previous primitive still holds references", tag));
    end
    tag_item[tag] = item;
    tag_count[tag] = 1;
    tag_plan[tag] = below(launch_max + 1);
    tag_launched[tag] = 0;
    active_tags.push_back(tag);
    read_tokens++;
  endfunction

  // A head is taken only at an edge after its last row reaches the macros, and its first beat
  // shows from the output buffer one edge after that. A row reaches the macros at E5 at the
  // earliest with four lanes, or later after a deferral or stall. Where the lane model knows the
  // row, it gives the exact edge.
  function automatic void check_issue_time(int item, int x);
    int earliest;
    int last_write;
    last_write = -1;
    for (int serial = item_stream_end[item] - item_rows[item]; serial < item_stream_end[item]; serial++) begin
      if (serial >= beats_accepted) begin
        fail($sformatf("descriptor of primitive %0d (tag %0d) is on rast_data while beat %0d of its %0d is not yet accepted",
                       item_prim[item], item_tag[item], stream_part[serial], item_rows[item]));
        return;
      end
      if (sequence_written[serial] != NEVER) begin
        earliest = sequence_written[serial] + 3;
        last_write = (sequence_written[serial] > last_write) ? sequence_written[serial] : last_write;
      end else begin
        earliest = sequence_accept[serial] + WRITE_STAGE + 4;
        last_write = NEVER;
      end
      if (x < earliest) begin
        fail($sformatf("descriptor of primitive %0d (tag %0d) is on rast_data before edge %0d, too early for its row %0d (beat %0d, accepted at edge %0d%s), with which the head cannot be taken before edge %0d",
                       item_prim[item], item_tag[item], x, sequence_row[serial], stream_part[serial],
                       sequence_accept[serial],
                       (sequence_written[serial] != NEVER) ? $sformatf(", written at edge %0d", sequence_written[serial]) : "",
                       earliest - 2));
        return;
      end
    end
    issues_checked++;
    if (last_write >= 0 && last_write != NEVER && x - last_write < issue_margin) begin
      issue_margin = x - last_write;
    end
  endfunction

  function automatic void take_read(int x);
    int slot;
    if (!(ring_rd_valid && ring_rd_ready)) begin
      return;
    end
    reads_total++;
    slot = x & 63;
    response_valid[slot] = 1;
    response_edge[slot] = x;
    response_row[slot] = int'(ring_rd_addr);
    response_expect[slot] = next_read_expect_held;
    response_kind[slot] = next_read_kind_held;
    response_alternate[slot] = next_read_alternate_held;
    macro_read_valid[(x + 2) & 63] = 1;
    macro_read_half[(x + 2) & 63] = ring_rd_addr[0];
    macro_read_edge[(x + 2) & 63] = x + 2;
    if (first_read_pending) begin
      first_read_pending = 0;
    end
  endfunction

  int next_read_expect_held;
  int next_read_kind_held;
  int next_read_alternate_held;

  function automatic void take_launch_release(int x);
    int tag;
    int highest;
    if (launch_valid && launch_ready) begin
      launches_total++;
      tag = launch_pending_tag;
      launch_pending = 0;
      if (launch_pending_error) begin
        expected_errors += int'(counters_enabled);
      end else begin
        tag_count[tag]++;
        tag_launched[tag]++;
        if (tag_count[tag] > 255) begin
          fail($sformatf("a launch on tag %0d is accepted at a count of 255", tag));
        end
      end
    end
    if (release_valid && release_ready) begin
      releases_total++;
      tag = release_pending_tag;
      release_pending = 0;
      if (release_pending_error) begin
        expected_errors += int'(counters_enabled);
      end else begin
        tag_count[tag]--;
        if (tag_count[tag] == 0) begin
          item_released[tag_item[tag]] = 1;
          item_retire_edge[tag_item[tag]] = x;
          tag_item[tag] = -1;
          foreach (active_tags[i]) begin
            if (active_tags[i] == tag) begin
              active_tags.delete(i);
              break;
            end
          end
        end
      end
    end

    // LAUNCH READY
    // The block applies a launch two edges after its transfer and registers the
    // test of every count once more, so launch_ready follows this bench's counts
    // three edges late, at a level of 252.
    highest = 0;
    foreach (active_tags[i]) begin
      if (tag_count[active_tags[i]] > highest) begin
        highest = tag_count[active_tags[i]];
      end
    end
    if (x - q1_edge >= 4) begin
      if (max_count_history[(x - 4) & 7] >= 252 && max_count_history[(x - 3) & 7] >= 252 && launch_ready) begin
        fail("launch_ready is high while a count has been 252 or more for two cycles");
      end
      if (max_count_history[(x - 4) & 7] < 252 && max_count_history[(x - 3) & 7] < 252 && !launch_ready) begin
        fail("launch_ready is low while every count has been below 252 for two cycles");
      end
    end
    max_count_history[x & 7] = highest;
  endfunction

  function automatic void update_bounds(int x);
    int live_rows;
    int live_tags;
    bit ring_possible;

    // RETIREMENT BOUNDS
    while (reuse_pointer < items_accepted
           && ((item_cause[reuse_pointer] != 0 && beats_accepted >= item_stream_end[reuse_pointer])
               || item_released[reuse_pointer])) begin
      reuse_pointer++;
    end
    if (retire_pointer < items_accepted && item_retire_edge[retire_pointer] + 16 <= x) begin
      rows_retired_bound += item_rows[retire_pointer];
      retire_pointer++;
    end

    // TAINT
    live_rows = rows_allocated - rows_retired_bound;
    live_tags = items_accepted - retire_pointer;
    ring_possible = (512 - live_rows) < ring_assert_level + 4 || live_tags >= 252;
    if (ring_possible) begin
      ring_taint = 1;
      ring_quiet = 0;
    end else if (ring_taint) begin
      if ((512 - live_rows) >= ring_release_level + 4) begin
        ring_quiet++;
      end else begin
        ring_quiet = 0;
      end
      if (ring_quiet >= 16) begin
        ring_taint = 0;
      end
    end
    if (items_accepted - items_left_queue >= 56) begin
      queue_taint = 1;
      queue_quiet = 0;
    end else if (queue_taint) begin
      queue_quiet++;
      if (queue_quiet >= 16) begin
        queue_taint = 0;
      end
    end
    epoch_ring_taint |= ring_taint;
    epoch_queue_taint |= queue_taint;

    // MODEL SYNCHRONIZATION
    if ((ring_taint || queue_taint) && model_synced) begin
      model_synced = 0;
      epoch_synced = 0;
      relax_lanes();
    end
    if (model_synced || ring_taint || queue_taint) begin
      resync_countdown = -1;
    end else if (resync_countdown < 0) begin
      resync_countdown = 24;
    end else if ((attr_valid && attr_ready) || (ring_rd_valid && ring_rd_ready)) begin
      resync_countdown = 24;
    end else if (!attr_valid) begin
      resync_countdown--;
      if (resync_countdown == 0) begin
        while (relaxed_rows.size() > 0) begin
          mark_known(relaxed_rows.pop_front(), x);
        end
        model_synced = 1;
        resync_countdown = -1;
      end
    end
  endfunction

  // INPUT CHOICE

  function automatic logic [383:0] random_bits384();
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[32 * i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic void decide_reset_inputs();
    next_prim_valid = 0;
    next_prim_data = 400'({random32(), random_bits384()});
    next_attr_valid = 0;
    next_attr_data = random_bits384();
    next_rast_ready = chance(50);
    next_read_valid = 0;
    next_read_addr = 9'(random32());
    next_launch_valid = 0;
    next_launch_tag = 8'(random32());
    next_release_valid = 0;
    next_release_tag = 8'(random32());
    next_pt = 272'(random_bits384());
  endfunction

  function automatic void decide_inputs(int x);
    bit pause;
    pause = resync_countdown >= 0;

    // DISTRIBUTOR
    if (beat_hold_item >= 0 && beat_hold_cycles != NEVER && beat_hold_start != NEVER
        && x >= beat_hold_start + beat_hold_cycles) begin
      beat_hold_item = -1;
      beat_holds++;
    end
    if (items_accepted < items_pushed && (prim_valid && !prim_ready || chance(prim_valid_percent))) begin
      next_prim_valid = 1;
      next_prim_data = prim_line[item_prim[items_accepted]];
    end else begin
      next_prim_valid = 0;
      next_prim_data = 400'({random32(), random_bits384()});
    end
    if (beats_accepted < beats_pushed
        && !(stream_item[beats_accepted] == beat_hold_item && stream_part[beats_accepted] >= beat_hold_part)
        && ((attr_valid && !attr_ready) || (!pause && chance(attr_valid_percent)))) begin
      next_attr_valid = 1;
      next_attr_data = attr_line[prim_first_beat[item_prim[stream_item[beats_accepted]]] + stream_part[beats_accepted]];
    end else begin
      next_attr_valid = 0;
      next_attr_data = random_bits384();
    end

    // RASTERIZER
    next_rast_ready = !rast_hold_low && chance(rast_ready_percent);

    decide_read(x, pause);
    decide_launch_release();
    next_pt = 272'(random_bits384());
  endfunction

  function automatic void decide_read(int x, bit pause);
    int target;
    lanes_t ahead;
    step_t result;
    bit half;
    bit valid;
    int due [$];
    int row;
    int expect_line;
    int kind;
    int serial;

    target = x + 3;
    row = -1;
    expect_line = -1;
    kind = 2;
    next_read_valid = 0;
    next_read_addr = 9'(random32());
    next_read_alternate = -1;

    // FIRST ACCESS AFTER A CORE RESET
    if (first_read_pending) begin
      next_read_valid = 1;
      next_read_addr = 9'(first_read_row);
      next_read_expect = (shadow_content[first_read_row] >= 0 && shadow_from[first_read_row] <= target)
                         ? shadow_content[first_read_row] : -1;
      next_read_kind = 4;
      return;
    end

    // DIRECTED READS
    if (directed_rows.size() > 0) begin
      next_read_valid = 1;
      next_read_addr = 9'(directed_rows.pop_front());
      next_read_expect = directed_expect.pop_front();
      next_read_kind = directed_kinds.pop_front();
      next_read_alternate = directed_alternate.pop_front();
      return;
    end
    if (pause) begin
      return;
    end

    // DEADLINES
    // Every row is due at E7 plus the conflict and stall cycles between E0 and its write. The
    // bench counts those cycles by applying the ring's write rules to its own reads. A read
    // chosen now is accepted at x + 1 and reaches the macros at x + 3, so the model steps edges
    // x + 1 and x + 2, whose reads are already accepted, and a row written by then with a
    // deadline of x + 3 is read now. Ring-full and queue-full stalls cannot be counted this way,
    // so while either could be set the bench checks rows only after their primitive issues.
    if (model_synced) begin
      ahead = lanes;
      for (int step = 1; step <= 2; step++) begin
        valid = macro_read_at(x + step, half);
        result = lanes_step(ahead, valid, half, x + step);
        for (int w = 0; w < result.writes; w++) begin
          if (result.written[w].accepted + 7 + result.written[w].delay == target
              && sequence_state[result.written[w].serial] == STATE_WAITING) begin
            due.push_back(result.written[w].serial);
          end
        end
      end
      for (int i = pending_due.size() - 1; i >= 0; i--) begin
        serial = pending_due[i];
        if (sequence_state[serial] != STATE_WAITING) begin
          pending_due.delete(i);
        end else if (sequence_deadline[serial] == target) begin
          due.push_back(serial);
        end else if (sequence_deadline[serial] < target) begin
          pending_due.delete(i);
          if (deadline_policy == 1) begin
            sequence_state[serial] = STATE_LATE;
            late_rows.push_back(serial);
          end else begin
            sequence_state[serial] = STATE_UNREAD;
          end
        end
      end
    end

    // SWEEP
    while (row < 0 && sweep_rows.size() > 0) begin
      row = sweep_rows.pop_front();
      if (shadow_content[row] >= 0 && shadow_from[row] <= target) begin
        expect_line = shadow_content[row];
      end else begin
        row = -1;
      end
    end

    // BURST ON THE HALF BEING WRITTEN
    if (row < 0 && model_synced && burst_percent > 0) begin
      if (burst_left == 0 && chance(burst_percent)) begin
        burst_left = 2 + below(2);
        if (ahead.stage[WRITE_STAGE].valid) begin
          burst_half = ahead.stage[WRITE_STAGE].half;
        end else if (ahead.stage[WRITE_STAGE - 1].valid) begin
          burst_half = ahead.stage[WRITE_STAGE - 1].half;
        end else begin
          burst_half = 1'(random32());
        end
      end
      if (burst_left > 0) begin
        burst_left--;
        if (ahead.stage[WRITE_STAGE].valid && ahead.stage[WRITE_STAGE].half == burst_half) begin
          row = sequence_row[ahead.stage[WRITE_STAGE].serial];
          expect_line = shadow_previous[row];
          kind = 3;
        end else if (ahead.deferred.valid && ahead.deferred.half == burst_half) begin
          row = sequence_row[ahead.deferred.serial];
          expect_line = shadow_previous[row];
          kind = 3;
        end else begin
          row = pick_known_row(target, int'(burst_half));
          expect_line = (row >= 0) ? shadow_content[row] : -1;
          kind = 2;
          if (row < 0) begin
            row = 2 * below(256) + burst_half;
          end
        end
      end
    end

    // DEADLINE, LATE AND EXTRA READS
    if (row < 0 && deadline_policy == 1) begin
      if (due.size() > 0) begin
        serial = due[0];
        row = sequence_row[serial];
        expect_line = sequence_content[serial];
        kind = 0;
        sequence_state[serial] = STATE_AT_DEADLINE;
        rows_at_deadline++;
      end else begin
        while (row < 0 && late_rows.size() > 0) begin
          serial = late_rows.pop_front();
          if (shadow_sequence[sequence_row[serial]] == serial) begin
            row = sequence_row[serial];
            expect_line = sequence_content[serial];
            kind = 1;
            rows_late++;
          end
        end
      end
    end
    if (row < 0 && deadline_policy == 2 && read_tokens > 0 && chance(token_percent)) begin
      read_tokens--;
      if (due.size() > 0 && chance(50)) begin
        serial = due[0];
        row = sequence_row[serial];
        expect_line = sequence_content[serial];
        kind = 0;
        sequence_state[serial] = STATE_AT_DEADLINE;
        rows_at_deadline++;
      end else begin
        row = pick_known_row(target, -1);
        expect_line = (row >= 0) ? shadow_content[row] : -1;
        kind = 2;
        if (row < 0) begin
          read_tokens++;
        end
      end
    end
    if (row < 0 && extra_read_percent > 0 && chance(extra_read_percent)) begin
      row = pick_known_row(target, -1);
      expect_line = (row >= 0) ? shadow_content[row] : -1;
      kind = 2;
    end

    if (row >= 0) begin
      next_read_valid = 1;
      next_read_addr = 9'(row);
      next_read_expect = expect_line;
      next_read_kind = kind;
    end
  endfunction

  function automatic int pick_tag(bit for_release);
    int start;
    int tag;
    int size;
    size = active_tags.size();
    if (size == 0) begin
      return -1;
    end
    start = below(size);
    for (int i = 0; i < size; i++) begin
      tag = active_tags[(start + i) % size];
      if (!for_release) begin
        if (tag != hold_launch_tag && tag_launched[tag] < tag_plan[tag]) begin
          return tag;
        end
      end else if (tag != hold_launch_tag || !hold_launch_active) begin
        if (tag_count[tag] >= 2) begin
          return tag;
        end
        if (tag_count[tag] == 1 && tag_launched[tag] >= tag_plan[tag] && !hold_final_all && tag_item[tag] != hold_item
            && !(launch_pending && launch_pending_tag == tag) && tag != hold_launch_tag) begin
          return tag;
        end
      end
    end
    return -1;
  endfunction

  function automatic void decide_launch_release();
    int tag;
    if (!launch_pending) begin
      if (inject_launch_tags.size() > 0) begin
        launch_pending = 1;
        launch_pending_tag = inject_launch_tags.pop_front();
        launch_pending_error = 1;
      end else if (hold_launch_active && hold_launch_tag >= 0 && tag_item[hold_launch_tag] >= 0) begin
        launch_pending = 1;
        launch_pending_tag = hold_launch_tag;
        launch_pending_error = 0;
      end else if (chance(launch_percent)) begin
        tag = pick_tag(0);
        if (tag >= 0) begin
          launch_pending = 1;
          launch_pending_tag = tag;
          launch_pending_error = 0;
        end
      end
    end
    if (!release_pending) begin
      if (inject_release_tags.size() > 0) begin
        release_pending = 1;
        release_pending_tag = inject_release_tags.pop_front();
        release_pending_error = 1;
      end else if (hold_release_active && hold_launch_tag >= 0 && tag_item[hold_launch_tag] >= 0
                   && tag_count[hold_launch_tag] >= 2) begin
        release_pending = 1;
        release_pending_tag = hold_launch_tag;
        release_pending_error = 0;
      end else if (chance(release_percent)) begin
        tag = pick_tag(1);
        if (tag >= 0) begin
          release_pending = 1;
          release_pending_tag = tag;
          release_pending_error = 0;
        end
      end
    end
    next_launch_valid = launch_pending;
    next_launch_tag = launch_pending ? 8'(launch_pending_tag) : 8'(random32());
    next_release_valid = release_pending;
    next_release_tag = release_pending ? 8'(release_pending_tag) : 8'(random32());
  endfunction

  function automatic void core_drive();
    prim_valid = next_prim_valid;
    prim_data = next_prim_data;
    attr_valid = next_attr_valid;
    attr_data = next_attr_data;
    rast_ready = next_rast_ready;
    ring_rd_valid = next_read_valid;
    ring_rd_addr = next_read_addr;
    next_read_expect_held = next_read_expect;
    next_read_alternate_held = next_read_alternate;
    next_read_kind_held = next_read_kind;
    launch_valid = next_launch_valid;
    launch_tag = next_launch_tag;
    release_valid = next_release_valid;
    release_tag = next_release_tag;
    pt_in = next_pt;
  endfunction

  // CLOCKS AND ENGINES

  task automatic core_clock_loop();
    forever begin
      #(core_period / 2.0);
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
    end
  endtask

  task automatic reg_clock_loop();
    #(reg_phase);
    forever begin
      clk_reg = 1;
      #(reg_period / 2.0);
      clk_reg = 0;
      #(reg_period / 2.0);
    end
  endtask

  // Inputs change a tenth of a period after each edge and outputs are sampled just
  // before the next, so neither races the clock in RTL or in a netlist without delays.
  task automatic core_engine_loop();
    forever begin
      @(posedge clk_core);
      edge_count++;
      #(core_period * 0.1);
      core_drive();
      #(core_period * 0.88);
      core_sample();
    end
  endtask

  task automatic reg_monitor_loop();
    bit previous_ack;
    previous_ack = 0;
    forever begin
      @(posedge clk_reg);
      #(reg_period * 0.98);
      if (!rst_reg_n && reg_ack) begin
        fail("reg_ack is high during rst_reg_n");
      end
      if (reg_ack && !previous_ack && !reg_req) begin
        fail("reg_ack rises with no request");
      end
      previous_ack = reg_ack;
    end
  endtask

  task automatic watchdog_loop();
    forever begin
      @(posedge clk_core);
      if (edge_count > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
      end
      if (edge_count - progress_edge > 6000 && (items_accepted < items_pushed || expected_items.size() > 0)) begin
        fail($sformatf("watchdog: no primitive, beat or descriptor moved for 6000 cycles (%0d primitives and %0d descriptors waiting)",
                       items_pushed - items_accepted, expected_items.size()));
      end
    end
  endtask

  // REGISTER PORT HOST

  bit          reg_busy;
  real         reg_ack_time;
  bit          command_pending;
  bit          command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  bit          command_immediate;
  logic [31:0] command_result;
  bit          command_completed;

  // Every access goes through one server process, so the handshake exists once in the bench.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, input bit immediate,
                            output logic [31:0] read_data, output bit completed);
    while (reg_busy) begin
      @(posedge clk_reg);
    end
    reg_busy = 1;
    command_write = write;
    command_address = address;
    command_data = data;
    command_immediate = immediate;
    command_pending = 1;
    wait (!command_pending);
    read_data = command_result;
    completed = command_completed;
    reg_busy = 0;
  endtask

  task automatic reg_server_loop();
    int waited;
    forever begin
      wait (command_pending);
      command_completed = 0;
      command_result = '0;
      if (!command_immediate) begin
        @(posedge clk_reg);
        #(reg_period * 0.1);
      end
      while (!rst_reg_n) begin
        @(posedge clk_reg);
        #(reg_period * 0.1);
      end
      reg_req = 1;
      request_edge = edge_count;
      reg_we = command_write;
      reg_addr = command_address;
      reg_wdata = command_write ? command_data : random32();
      waited = 0;
      forever begin
        #(reg_period * 0.88);
        if (!rst_reg_n || reg_ack) begin
          break;
        end
        waited++;
        if (waited > 3000) begin
          fail($sformatf("no reg_ack for the access to address %h", command_address));
        end
        @(posedge clk_reg);
        #(reg_period * 0.1);
      end
      if (!rst_reg_n) begin
        reg_req = 0;
        command_pending = 0;
        continue;
      end
      command_result = reg_rdata;
      if (!command_write && command_address == ADDRESS_STATUS) begin
        check_status_idle(request_edge, edge_count, reg_rdata);
      end
      reg_ack_time = $realtime;
      if (command_write && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata is %h with the acknowledge of a write", reg_rdata));
      end
      @(posedge clk_reg);
      #(reg_period * 0.1);
      reg_req = 0;
      reg_we = 1'(random32());
      reg_addr = 16'(random32());
      reg_wdata = random32();
      forever begin
        #(reg_period * 0.88);
        if (!rst_reg_n || !reg_ack) begin
          break;
        end
        waited++;
        if (waited > 3000) begin
          fail("reg_ack does not fall after reg_req falls");
        end
        @(posedge clk_reg);
        #(reg_period * 0.1);
      end
      command_completed = 1;
      command_pending = 0;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1, address, data, 0, unused, completed);
    if (!completed) begin
      fail($sformatf("write to %h was abandoned", address));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(0, address, '0, 0, data, completed);
    if (!completed) begin
      fail($sformatf("read of %h was abandoned", address));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %s (%h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  task automatic set_config(int count, int mode);
    reg_write(ADDRESS_CONFIG, 32'((count << 8) | mode));
    current_count = (count < 4) ? 4 : (count > 16) ? 16 : count;
    current_mode = mode;
  endtask

  function automatic int clamp_assert(int value);
    return (value < 4) ? 4 : (value > 447) ? 447 : value;
  endfunction

  task automatic set_watermarks(int assert_value, int release_value, bit release_first = 0);
    int assert_level;
    int release_level;
    assert_level = clamp_assert(assert_value);
    release_level = (release_value <= assert_level) ? assert_level + 1 : (release_value > 448) ? 448 : release_value;
    ring_assert_level = (assert_level > ring_assert_level) ? assert_level : ring_assert_level;
    ring_release_level = (release_level > ring_release_level) ? release_level : ring_release_level;
    if (release_first) begin
      reg_write(ADDRESS_RING_RELEASE, 32'(release_value));
      reg_write(ADDRESS_RING_ASSERT, 32'(assert_value));
    end else begin
      reg_write(ADDRESS_RING_ASSERT, 32'(assert_value));
      reg_write(ADDRESS_RING_RELEASE, 32'(release_value));
    end
    reg_expect(ADDRESS_RING_ASSERT, 32'(assert_value & 10'h3ff), "RING_ASSERT");
    reg_expect(ADDRESS_RING_RELEASE, 32'(release_value & 10'h3ff), "RING_RELEASE");
    ring_assert_level = assert_level;
    ring_release_level = release_level;
  endtask

  // DIRECTOR TASKS

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_distributor_idle();
    while (!(items_accepted == items_pushed && beats_accepted == beats_pushed)) begin
      @(posedge clk_core);
    end
  endtask

  // Sends primitives in case order, writing CONFIG between draws while the distributor is idle.
  task automatic send_prims(int first, int last);
    int p;
    int d;
    p = first;
    while (p < last) begin
      d = prim_draw[p];
      if (draw_attr_count[d] != current_count || draw_cull_mode[d] != current_mode) begin
        wait_distributor_idle();
        set_config(draw_attr_count[d], draw_cull_mode[d]);
      end
      while (p < last && prim_draw[p] == d) begin
        push_item(p, current_count, current_mode);
        p++;
      end
    end
  endtask

  task automatic wait_quiet();
    logic [31:0] value;
    int waited;
    waited = 0;
    while (!(items_accepted == items_pushed && beats_accepted == beats_pushed && expected_items.size() == 0
             && active_tags.size() == 0 && !launch_pending && !release_pending)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200000) begin
        fail("the block does not drain");
      end
    end
    wait_cycles(40);
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(ADDRESS_FREE, value);
      if (value == RESET_FREE) begin
        break;
      end
      if (attempt == 19) begin
        fail($sformatf("FREE reads %h after every primitive was released, expected %h", value, RESET_FREE));
      end
    end
    reg_read(ADDRESS_STATUS, value);
    if (value[3:0] !== 4'b0001) begin
      fail($sformatf("STATUS reads %h with the block drained, expected idle and no stall term", value));
    end
    if (value[4] !== launch_ready) begin
      fail($sformatf("STATUS.launch_ready reads %0b, the port shows %0b", value[4], launch_ready));
    end
  endtask

  task automatic check_counters(string when);
    logic [31:0] value [12];
    for (int i = 0; i < 12; i++) begin
      reg_read(16'(ADDRESS_PRIM_ACCEPTED + i), value[i]);
    end
    $display("counters %s: accepted %0d culled %0d/%0d/%0d issued %0d retired %0d stalls %0d/%0d/%0d deferred %0d conflict %0d errors %0d",
             when, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
             value[10], value[11]);
    $display("bench   %s: accepted %0d culled %0d/%0d/%0d issued %0d model stalls %0d deferred %0d conflict %0d errors %0d (model %s, ring-full %s, queue-full %s)",
             when, epoch_accepted, epoch_cause[1], epoch_cause[2], epoch_cause[3], epoch_issued, model_stalls,
             model_deferrals, model_conflicts, expected_errors, epoch_synced ? "exact" : "not exact",
             epoch_ring_taint ? "possible" : "impossible", epoch_queue_taint ? "possible" : "impossible");
    if (value[0] != epoch_accepted || value[1] != epoch_cause[1] || value[2] != epoch_cause[2]
        || value[3] != epoch_cause[3] || value[4] != epoch_issued || value[5] != epoch_accepted) begin
      fail($sformatf("%s: primitive counters disagree with the primitives sent", when));
    end
    if (!epoch_ring_taint && value[6] != 0) begin
      fail($sformatf("%s: STALL_RING_FULL is %0d although the ring never came near its assert level", when, value[6]));
    end
    if (!epoch_queue_taint && value[8] != 0) begin
      fail($sformatf("%s: STALL_QUEUE_FULL is %0d although the queue never came near 62 descriptors", when, value[8]));
    end
    if (epoch_synced && (value[7] != model_stalls || value[9] != model_deferrals || value[10] != model_conflicts)) begin
      fail($sformatf("%s: STALL_CONFLICT, DEFERRED_WRITES or CONFLICT_CYCLES disagree with the write rules applied to the bench's reads",
                     when));
    end
    if (value[11] != expected_errors) begin
      fail($sformatf("%s: PROTOCOL_ERRORS is %0d, expected %0d", when, value[11], expected_errors));
    end
  endtask

  task automatic clear_counters(bit enable);
    reg_write(ADDRESS_COUNTER_CONTROL, enable ? 32'h3 : 32'h2);
    counters_enabled = enable;
    epoch_reset();
  endtask

  task automatic power_on_reset();
    #0.2;
    rst_core_n = 0;
    rst_reg_n = 0;
    wait_cycles(12);
    #(core_period * 0.45);
    rst_core_n = 1;
    @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_reg_n = 1;
    wait_cycles(8);
  endtask

  // Asserts rst_core_n the given time before a clk_core edge and releases it mid-cycle.
  task automatic core_reset(real before_edge, int cycles);
    @(posedge clk_core);
    if (before_edge < core_period * 0.8) begin
      // Look for a cycle in which a primitive and a descriptor beat would transfer.
      #(core_period * 0.15);
      for (int waited = 0; waited < 400; waited++) begin
        if (prim_valid && prim_ready && (waited >= 200 || (rast_valid && rast_ready))) begin
          break;
        end
        @(posedge clk_core);
        #(core_period * 0.15);
      end
      #(core_period * 0.85 - before_edge);
    end else begin
      #(core_period - before_edge);
    end
    rst_core_n = 0;
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.45);
    rst_core_n = 1;
  endtask

  task automatic finish_run();
    wait_quiet();
    check_counters("at the end");
    report_rows();
    $display("descriptors: %0d checked against their rows, %0s, and %0d primitives had beats withheld for a time",
             issues_checked, (issue_margin == NEVER) ? "none with a known write edge"
             : $sformatf("the closest %0d cycles after its last row write", issue_margin), beat_holds);
    $display("idle: %0d STATUS reads made while the bench knew the block busy, %0d of them in the lane sweep",
             status_checked, sweep_reads);
    $display("FIGURE cycles %0d", edge_count);
    $display("run %s: %0d primitives accepted, %0d descriptors, %0d beats, %0d reads (%0d checked), %0d launches, %0d releases",
             test_name, items_accepted, descriptors_received, beats_accepted, reads_total, reads_checked,
             launches_total, releases_total);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic report_rows();
    $display("rows: %0d accepted, %0d read at their deadline, %0d read after it, %0d without a known stall count",
             beats_accepted, rows_at_deadline, rows_late, count_relaxed());
  endtask

  function automatic int count_relaxed();
    int total;
    total = 0;
    for (int s = 0; s < beats_accepted; s++) begin
      total += int'(sequence_state[s] == STATE_RELAXED);
    end
    return total;
  endfunction

  function automatic void set_traffic(int prim_percent, int attr_percent, int rast_percent, int policy, int extra, int burst,
                                      int launch, int release_chance, int launches);
    prim_valid_percent = prim_percent;
    attr_valid_percent = attr_percent;
    rast_ready_percent = rast_percent;
    deadline_policy = policy;
    extra_read_percent = extra;
    burst_percent = burst;
    launch_percent = launch;
    release_percent = release_chance;
    launch_max = launches;
  endfunction

  // Finds a primitive that the block issues with the reset configuration (count 4, cull mode 0).
  function automatic int reset_config_prim(int from);
    for (int i = 0; i < prim_total; i++) begin
      if (expected_cause((from + i) % prim_total, 0) == 0) begin
        return (from + i) % prim_total;
      end
    end
    return -1;
  endfunction

  function automatic int known_row();
    for (int r = 0; r < 512; r++) begin
      if (shadow_content[(r * 37) % 512] >= 0) begin
        return (r * 37) % 512;
      end
    end
    return 0;
  endfunction

  // RUNS

  task automatic run_workload();
    set_traffic(100, 100, 75, 2, 0, 0, 60, 60, 2);
    token_percent = 40;
    send_prims(0, prim_total);
    wait_distributor_idle();
    check_throughput();
  endtask

  task automatic check_throughput();
    real rate;
    if (figure_last_offer <= figure_fill_offer) begin
      fail("the workload did not run long enough to measure throughput");
    end
    rate = 1000.0 * (items_accepted - 1 - figure_fill_item) / (figure_last_offer - figure_fill_offer);
    $display("throughput: seed %0d, %0d primitives in %0d cycles from primitive 32 on, rast_ready low in %0d of them (%0.1f%%)",
             seed, items_accepted - 1 - figure_fill_item, figure_last_offer - figure_fill_offer,
             figure_last_low - figure_fill_low,
             100.0 * (figure_last_low - figure_fill_low) / (figure_last_offer - figure_fill_offer));
    $display("FIGURE prims_per_kcycle %0.1f", rate);
    if (rate < 245.0) begin
      fail($sformatf("sustained throughput %0.1f primitives per 1,000 cycles is below 245", rate));
    end
  endtask

  task automatic run_read_conflict();
    set_traffic(100, 100, 90, 1, 0, 6, 50, 50, 1);
    send_prims(0, 700);
    wait_distributor_idle();
    if (model_conflicts == 0 || model_stalls == 0) begin
      fail($sformatf("the read bursts made %0d conflict cycles and %0d conflict stalls, the run needs both", model_conflicts, model_stalls));
    end
  endtask

  task automatic run_row_deadline();
    set_traffic(100, 100, 90, 1, 8, 0, 50, 50, 1);
    send_prims(700, 1400);
    wait_distributor_idle();
    if (model_deferrals == 0) begin
      fail("no row was deferred");
    end
    if (rows_at_deadline < (beats_accepted * 9) / 10) begin
      fail($sformatf("only %0d of %0d rows were read exactly at their deadline", rows_at_deadline, beats_accepted));
    end
  endtask

  task automatic run_rast_drops();
    logic [31:0] value;
    real rate;
    bit stalled;
    int checked;
    set_traffic(100, 100, 75, 1, 0, 0, 60, 60, 1);
    send_prims(0, 900);
    while (items_accepted < 150) begin
      @(posedge clk_core);
    end

    // FILL THE QUEUE
    rast_hold_low = 1;
    stalled = 0;
    for (int attempt = 0; attempt < 100 && !stalled; attempt++) begin
      reg_read(ADDRESS_STATUS, value);
      stalled = value[3];
    end
    if (!stalled) begin
      fail("STATUS.queue_full never sets with rast_ready held low");
    end

    // READS DURING THE STALL
    // The bench does not know the edge at which queue-full freezes the lanes, so it reads the rows of
    // the last beats taken before it and expects each row whole, as it was or as it was written.
    checked = 0;
    for (int serial = beats_accepted - 1; serial >= 0 && serial >= beats_accepted - 8; serial--) begin
      if (sequence_previous[serial] >= 0) begin
        directed_rows.push_back(sequence_row[serial]);
        directed_expect.push_back(sequence_content[serial]);
        directed_kinds.push_back(7);
        directed_alternate.push_back(sequence_previous[serial]);
        checked++;
      end
    end
    if (checked < 6) begin
      fail($sformatf("bench: only %0d of the last eight rows before the queue-full stall held known contents", checked));
    end
    while (directed_rows.size() > 0) begin
      @(posedge clk_core);
    end
    wait_cycles(100);
    if (items_accepted - items_left_queue < 60) begin
      fail($sformatf("queue_full stalls with only %0d primitives accepted past the last issued one", items_accepted - items_left_queue));
    end

    // DRAIN UNDER READY DROPS
    drain_measure = 1;
    rast_hold_low = 0;
    while (expected_items.size() >= 20) begin
      @(posedge clk_core);
    end
    drain_measure = 0;
    rate = 1000.0 * drain_descriptors / ((drain_cycles > 0) ? drain_cycles : 1);
    $display("FIGURE rast_drain_per_kcycle %0.1f", rate);
    if (drain_cycles < 100 || rate < 245.0) begin
      fail($sformatf("descriptors leave at %0.1f per 1,000 cycles over %0d cycles of backlog with ready dropped on a quarter of cycles, below 245",
                     rate, drain_cycles));
    end
    wait_distributor_idle();
  endtask

  task automatic run_reg_reset();
    int d16;
    int start;
    logic [31:0] value;
    bit completed;
    set_traffic(100, 90, 80, 1, 10, 0, 50, 50, 2);
    d16 = -1;
    for (int d = 0; d < draw_total; d++) begin
      if (d16 < 0 && draw_attr_count[d] >= 13 && draw_prims[d] >= 16) begin
        d16 = d;
      end
    end
    if (d16 < 0) begin
      fail("the mixed case has no draw with 13 to 16 scalars");
    end
    start = draw_first[d16];
    send_prims(start, start + draw_prims[d16]);
    while (items_accepted < 8) begin
      @(posedge clk_core);
    end

    // RESET DURING A WRITE
    fork
      begin
        logic [31:0] unused;
        reg_access(1, ADDRESS_RING_RELEASE, 32'h55, 0, unused, completed);
      end
      begin
        while (!reg_req) begin
          @(posedge clk_reg);
        end
        #(reg_period * 0.37);
        rst_reg_n = 0;
        ring_release_level = 85;
      end
    join
    if (completed) begin
      fail("the write survived rst_reg_n, the bench meant to abandon it");
    end
    repeat (3) @(posedge clk_reg);
    #(reg_period * 0.1);
    rst_reg_n = 1;
    reg_access(0, ADDRESS_CONFIG, '0, 1, value, completed);
    if (!completed || value !== 32'((draw_attr_count[d16] << 8) | draw_cull_mode[d16])) begin
      fail($sformatf("CONFIG reads %h after the register-port reset, expected %h", value,
                     (draw_attr_count[d16] << 8) | draw_cull_mode[d16]));
    end
    reg_read(ADDRESS_RING_RELEASE, value);
    if (value !== 32'h40 && value !== 32'h55) begin
      fail($sformatf("RING_RELEASE reads %h after an abandoned write of 55, expected 40 or 55", value));
    end
    ring_release_level = value;

    // RESET WITH NO ACCESS
    wait_cycles(60);
    @(posedge clk_reg);
    #(reg_period * 0.61);
    rst_reg_n = 0;
    repeat (2) @(posedge clk_reg);
    #(reg_period * 0.1);
    rst_reg_n = 1;
    reg_access(0, ADDRESS_ID, '0, 1, value, completed);
    if (!completed || value !== RESET_ID) begin
      fail($sformatf("ID reads %h in the first access after the register-port reset", value));
    end

    // COUNT CHANGES BETWEEN DRAWS
    wait_distributor_idle();
    send_prims(start + draw_prims[d16], prim_total);
    send_prims(0, start);
    wait_distributor_idle();
  endtask

  task automatic hold_until_full(string phase);
    int last;
    int quiet;
    last = items_accepted;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk_core);
      if (items_accepted != last) begin
        last = items_accepted;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (items_accepted == items_pushed) begin
        fail($sformatf("%s: every primitive was accepted before the ring filled", phase));
      end
    end
  endtask

  task automatic check_full_ring(string phase, int low, int high);
    logic [31:0] value;
    int live_tags;
    reg_read(ADDRESS_FREE, value);
    $display("%s: FREE %h with %0d primitives accepted", phase, value, items_accepted - reset_item);
    if (int'(value[9:0]) < low || int'(value[9:0]) > high) begin
      fail($sformatf("%s: %0d rows free with the ring full, expected %0d to %0d", phase, value[9:0], low, high));
    end
    live_tags = items_accepted - reuse_pointer;
    if (256 - int'(value[24:16]) < live_tags) begin
      fail($sformatf("%s: FREE shows %0d free tags with %0d primitives unreleased", phase, value[24:16], live_tags));
    end
    reg_read(ADDRESS_STATUS, value);
    if (!value[1]) begin
      fail($sformatf("%s: STATUS reads %h with the ring full, expected the ring_full term", phase, value));
    end
    for (int r = 0; r < 512; r++) begin
      sweep_rows.push_back(r);
    end
    while (sweep_rows.size() > 0) begin
      @(posedge clk_core);
    end
    wait_cycles(8);
  endtask

  task automatic run_watermarks();
    set_traffic(100, 100, 85, 1, 0, 0, 50, 60, 1);

    // ASSERT AT 0, RELEASE AT 4
    set_watermarks(0, 4);
    hold_final_all = 1;
    send_prims(0, 400);
    hold_until_full("watermarks 0 and 4");
    check_full_ring("watermarks 0 and 4", 0, 3);
    set_watermarks(512, 512);
    hold_final_all = 0;

    // BOTH AT 448 AND BEYOND
    wait_distributor_idle();
    send_prims(400, 600);
    wait_distributor_idle();
    hold_final_all = 1;
    send_prims(600, 800);
    hold_until_full("watermarks 512 and 512");
    check_full_ring("watermarks 512 and 512", 443, 446);

    // ASSERT AT 4, RELEASE AT 448
    set_watermarks(4, 448);
    hold_final_all = 0;
    wait_distributor_idle();
    send_prims(800, 1000);
    wait_distributor_idle();
    if (!epoch_ring_taint) begin
      fail("the ring never filled");
    end

    // RING-FULL WITH ROWS IN THE LANES
    ring_full_freeze(1000, 1200, 200);
    send_prims(1200, 1400);
    wait_distributor_idle();

    // CROSSED SETTINGS IN BOTH ORDERS
    // Each pair fills the ring with the final releases held, checks where acceptance stopped,
    // then lets the ring drain, so a hang or an overwrite of a live row fails the run.
    crossed_fill(508, 448, 0, 1400);
    crossed_fill(508, 448, 1, 1600);
    crossed_fill(4, 0, 0, 1800);
    crossed_fill(4, 0, 1, 2000);
  endtask

  task automatic crossed_fill(int assert_value, int release_value, bit release_first, int first);
    string phase;
    int level;
    phase = $sformatf("watermarks %0d and %0d, %0s first", assert_value, release_value,
                      release_first ? "release" : "assert");
    set_watermarks(assert_value, release_value, release_first);
    level = clamp_assert(assert_value);
    wait_distributor_idle();
    hold_final_all = 1;
    send_prims(first, first + 200);
    hold_until_full(phase);
    check_full_ring(phase, level - 4, level - 1);
    hold_final_all = 0;
    wait_distributor_idle();
  endtask

  // Every earlier primitive has retired and no final release goes out, so the bench knows the free
  // rows after each acceptance. Ring-full is registered at the edge after the acceptance that takes
  // the ring below the assert level and freezes the lanes from the edge after that. The beats
  // accepted in the five edges before the freeze then stay in the lanes, the oldest in W, and a
  // read of their rows returns what the rows held before. No read runs before the freeze, so no
  // row waits in the deferred register.
  task automatic ring_full_freeze(int first, int last, int level);
    logic [31:0] value;
    int start;
    int free_rows;
    int trigger;
    int freeze;
    int serial;
    int in_write;
    int frozen;
    int written;

    wait_quiet();
    set_traffic(100, 100, 100, 0, 0, 0, 50, 60, 1);
    set_watermarks(level, level);
    hold_final_all = 1;
    start = items_pushed;
    send_prims(first, last);
    free_rows = 512;
    trigger = -1;
    for (int i = start; i < items_pushed && trigger < 0; i++) begin
      free_rows -= item_rows[i];
      if (free_rows < ring_assert_level) begin
        trigger = i;
      end
    end
    if (trigger < 0) begin
      fail("bench: the primitives sent do not take the ring below the assert level");
    end
    while (items_accepted <= trigger) begin
      @(posedge clk_core);
    end
    freeze = item_accept_edge[trigger] + 2;
    wait_cycles(30);

    // NOTHING MOVES IN
    if (items_accepted != trigger + 1) begin
      fail($sformatf("%0d primitives are accepted after ring-full should have set", items_accepted - trigger - 1));
    end
    if (sequence_accept[beats_accepted - 1] >= freeze) begin
      fail($sformatf("a beat is accepted at edge %0d, during the ring-full stall that began at edge %0d",
                     sequence_accept[beats_accepted - 1], freeze));
    end
    reg_read(ADDRESS_STATUS, value);
    if (!value[1]) begin
      fail($sformatf("STATUS reads %h with %0d rows free and an assert level of %0d, expected the ring_full term",
                     value, free_rows, ring_assert_level));
    end
    reg_read(ADDRESS_FREE, value);
    if (int'(value[9:0]) != free_rows || int'(value[24:16]) != 256 - (trigger + 1 - start)) begin
      fail($sformatf("FREE reads %0d rows and %0d tags with no retirement since the ring was empty, expected %0d and %0d",
                     value[9:0], value[24:16], free_rows, 256 - (trigger + 1 - start)));
    end

    // READS DURING THE STALL
    in_write = 0;
    frozen = 0;
    written = 0;
    for (int pass = 0; pass < 2; pass++) begin
      serial = beats_accepted - 1;
      while (serial >= 0 && sequence_accept[serial] >= freeze - 10) begin
        if (sequence_accept[serial] >= freeze - 5) begin
          if (sequence_previous[serial] < 0) begin
            fail($sformatf("bench: row %0d held nothing known before the ring-full stall", sequence_row[serial]));
          end
          directed_rows.push_back(sequence_row[serial]);
          directed_expect.push_back(sequence_previous[serial]);
          directed_kinds.push_back(5);
          directed_alternate.push_back(-1);
          frozen += int'(pass == 0);
          in_write += int'(pass == 0 && sequence_accept[serial] == freeze - 5);
        end else begin
          directed_rows.push_back(sequence_row[serial]);
          directed_expect.push_back(sequence_content[serial]);
          directed_kinds.push_back(6);
          directed_alternate.push_back(-1);
          written += int'(pass == 0);
        end
        serial--;
      end
      while (directed_rows.size() > 0) begin
        @(posedge clk_core);
      end
      wait_cycles(100);
    end
    $display("ring-full stall from edge %0d: %0d rows read in the lanes (%0d in W) and %0d written before, twice each",
             freeze, frozen, in_write, written);
    if (in_write != 1 || frozen < 4) begin
      fail($sformatf("bench: %0d rows were in the lanes and %0d in W when ring-full set, the test needs W and three more",
                     frozen, in_write));
    end
    hold_final_all = 0;
    set_watermarks(8, 64);
    set_traffic(100, 100, 85, 1, 0, 0, 50, 60, 1);
    wait_distributor_idle();
  endtask

  task automatic reset_in_traffic(real before_edge, int draw, bit write_during_reset);
    int first_prim;
    int start_items;
    int q4_prim;
    logic [31:0] value;
    bit completed;
    real q2_time;

    wait_distributor_idle();
    set_config(draw_attr_count[draw], draw_cull_mode[draw]);
    start_items = items_accepted;
    first_prim = draw_first[draw];
    for (int p = first_prim; p < first_prim + draw_prims[draw]; p++) begin
      push_item(p, current_count, current_mode);
    end
    while (items_accepted < start_items + draw_prims[draw] / 2) begin
      @(posedge clk_core);
    end

    fork
      core_reset(before_edge, 10);
      begin
        while (rst_core_n) begin
          @(posedge clk_core);
        end
        wait_cycles(2);
        if (write_during_reset) begin
          logic [31:0] unused;
          reg_access(1, ADDRESS_RING_ASSERT, 32'h20, 0, unused, completed);
        end else begin
          reg_access(0, ADDRESS_CONFIG, '0, 0, value, completed);
        end
      end
      begin
        while (rst_core_n) begin
          @(posedge clk_core);
        end
        wait_cycles(2);

        // FIRST ACCESS ON EVERY PORT
        q4_prim = reset_config_prim(first_prim + draw_prims[draw] / 2);
        withhold_beats(items_pushed, 0, 100);
        push_item(q4_prim, 4, 0);
        first_read_row = known_row();
        first_read_pending = 1;
        inject_launch_tags.push_back(3);
        inject_release_tags.push_back(200);
        while (!rst_core_n) begin
          @(posedge clk_core);
        end
        q2_time = $realtime + core_period;
      end
    join
    if (!completed) begin
      fail("a register access during the core reset was abandoned");
    end
    if (reg_ack_time < q2_time) begin
      fail("a register access during the core reset is acknowledged before the core leaves reset");
    end
    if (write_during_reset) begin
      reg_expect(ADDRESS_RING_ASSERT, 32'h20, "RING_ASSERT written during the core reset");
      ring_assert_level = 32;
    end else if (value !== RESET_CONFIG) begin
      fail($sformatf("CONFIG read during the core reset gives %h, expected the reset value %h", value, RESET_CONFIG));
    end
    while (items_accepted == reset_item) begin
      @(posedge clk_core);
    end
    if (item_accept_edge[reset_item] != q1_edge + 3) begin
      fail($sformatf("the first primitive after the core reset is accepted at edge %0d, Q4 is edge %0d",
                     item_accept_edge[reset_item], q1_edge + 3));
    end
    wait_distributor_idle();
  endtask

  task automatic run_core_reset();
    int longest;
    set_traffic(100, 90, 80, 1, 10, 0, 50, 50, 2);
    withhold_rows = 1;
    send_prims(0, prim_total / 2);
    longest = 0;
    for (int d = 0; d < draw_total; d++) begin
      if (draw_attr_count[d] * draw_prims[d] > draw_attr_count[longest] * draw_prims[longest]) begin
        longest = d;
      end
    end
    reset_in_traffic(0.3 * core_period, longest, 0);
    if (expected_errors != 2) begin
      fail($sformatf("%0d launches and releases taken at Q4, expected one of each", expected_errors));
    end
    send_prims(0, prim_total);
    reset_in_traffic(0.95 * core_period, (longest + 3) % draw_total, 1);
    send_prims(prim_total / 3, prim_total);
    wait_distributor_idle();
  endtask

  task automatic run_launch_hold();
    logic [31:0] value;
    int held;
    int tag;
    int quiet;
    int crossings;
    int peak;
    bit ready_before;
    set_traffic(100, 100, 85, 1, 5, 0, 40, 60, 1);
    send_prims(0, 500);
    while (descriptors_received < 20) begin
      @(posedge clk_core);
    end

    // 254 LAUNCHES ON ONE TAG
    // The held primitive is chosen before its issue, so its final release cannot go out first.
    held = expected_items[expected_items.size() - 1];
    hold_item = held;
    if (tag_item[item_tag[held]] == held) begin
      fail("bench: the primitive to hold was issued before it was chosen");
    end
    while (tag_item[item_tag[held]] != held) begin
      @(posedge clk_core);
    end
    tag = item_tag[held];
    hold_launch_tag = tag;
    hold_launch_active = 1;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      quiet = launch_ready ? 0 : quiet + 1;
    end
    if (tag_count[tag] != 255) begin
      fail($sformatf("launch_ready low with tag %0d at a count of %0d, expected a peak of 255", tag, tag_count[tag]));
    end
    reg_read(ADDRESS_STATUS, value);
    if (value[4]) begin
      fail("STATUS.launch_ready is set with a count at 255");
    end
    wait_cycles(200);
    $display("tag %0d holds %0d references after %0d launches", tag, tag_count[tag], tag_launched[tag]);

    // LAUNCHES THROUGH THE THRESHOLD
    // Launches stay offered at every edge while bursts of releases take the count from 255 to
    // 253 and below, so launch_ready falls and rises with launches in flight. A count that
    // passed 255 would wrap to zero and retire the primitive with references left, which shows
    // as a launch accepted above 255, a second issue of the tag or a retirement count too high.
    crossings = 0;
    peak = 0;
    ready_before = launch_ready;
    for (int burst = 0; burst < 24; burst++) begin
      hold_release_active = 1;
      repeat (1 + below(8)) begin
        @(posedge clk_core);
        peak = (tag_count[tag] > peak) ? tag_count[tag] : peak;
        crossings += int'(launch_ready && !ready_before);
        ready_before = launch_ready;
      end
      hold_release_active = 0;
      repeat (1 + below(12)) begin
        @(posedge clk_core);
        peak = (tag_count[tag] > peak) ? tag_count[tag] : peak;
        crossings += int'(launch_ready && !ready_before);
        ready_before = launch_ready;
      end
    end
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      quiet = launch_ready ? 0 : quiet + 1;
    end
    $display("tag %0d: launch_ready rose %0d times in bursts of releases, highest count %0d, now %0d",
             tag, crossings, peak, tag_count[tag]);
    if (crossings < 8) begin
      fail($sformatf("launch_ready rose only %0d times with launches offered through the threshold", crossings));
    end
    if (peak > 255 || tag_count[tag] != 255) begin
      fail($sformatf("tag %0d reached a count of %0d and settled at %0d, expected 255", tag, peak, tag_count[tag]));
    end
    reg_read(ADDRESS_PRIM_RETIRED, value);
    if (value > held - reset_item) begin
      fail($sformatf("PRIM_RETIRED is %0d with primitive %0d at a count of 255", value, held - reset_item));
    end
    hold_launch_active = 0;
    while (tag_count[tag] > 1) begin
      @(posedge clk_core);
    end

    // RETIREMENT WAITS FOR THE HELD PRIMITIVE
    hold_until_full("launch hold");
    reg_read(ADDRESS_PRIM_RETIRED, value);
    if (value != held - reset_item) begin
      fail($sformatf("PRIM_RETIRED is %0d with primitive %0d still referenced, expected %0d", value, held - reset_item,
                     held - reset_item));
    end
    hold_item = -1;
    hold_launch_tag = -1;
    wait_distributor_idle();
  endtask

  task automatic run_random();
    set_traffic(50, 60, 50, 1, 20, 3, 50, 50, 3);
    fork
      send_prims(0, prim_total);
      background_reads();
    join
    wait_distributor_idle();
  endtask

  // Register reads during traffic, checked where the value is fixed: ID and the unlisted addresses.
  task automatic background_reads();
    logic [31:0] value;
    logic [15:0] address;
    while (items_accepted < items_pushed || items_pushed < prim_total) begin
      if (chance(50)) begin
        reg_read(ADDRESS_ID, value);
        if (value !== RESET_ID) begin
          fail($sformatf("ID reads %h during traffic", value));
        end
      end else begin
        address = 16'(ADDRESS_STATUS + below(12));
        reg_read(address, value);
        if (address >= 16'h0007 && address <= 16'h000F && value !== '0) begin
          fail($sformatf("unlisted address %h reads %h", address, value));
        end
      end
      wait_cycles(below(50));
    end
  endtask

  task automatic run_mixed();
    int held;
    int draw;
    int draw_end;
    set_traffic(90, 85, 80, 1, 10, 2, 50, 50, 2);
    draw = prim_draw[prim_total / 2];
    draw_end = draw_first[draw] + draw_prims[draw];

    // FIRST PRIMITIVE WAITS FOR ITS BEAT
    withhold_beats(items_pushed, 0, 100);
    push_item(reset_config_prim(0), current_count, current_mode);
    withhold_rows = 1;
    send_prims(0, draw_first[draw]);

    // LAUNCH AND RELEASE ON A TAG THAT IS NOT ISSUED
    wait_distributor_idle();
    set_config(draw_attr_count[draw], draw_cull_mode[draw]);
    held = items_pushed + 2;
    withhold_beats(held, 0, NEVER);
    send_prims(draw_first[draw], draw_end);
    while (items_accepted <= held) begin
      @(posedge clk_core);
    end
    wait_cycles(30);
    inject_launch_tags.push_back(item_tag[held]);
    inject_release_tags.push_back(item_tag[held]);
    while (inject_launch_tags.size() > 0 || inject_release_tags.size() > 0 || launch_pending || release_pending) begin
      @(posedge clk_core);
    end
    beat_hold_item = -1;
    send_prims(draw_end, prim_total);
    wait_distributor_idle();
    count_change_chunks(11);
  endtask

  // Each chunk's descriptors wait behind two of the chunk before, held in the output buffer, and
  // its final releases wait too, until the next count is written. Every tag of the chunks after
  // the first is then issued or dropped, and retired, under a count whose row count differs from
  // the one it was allocated with.
  task automatic count_change_chunks(int chunks);
    int counts [4];
    int draw;
    int first;
    bit covered [256];
    int covered_tags;
    counts = '{16, 4, 12, 8};
    draw = -1;
    for (int d = 0; d < draw_total; d++) begin
      if (draw < 0 && draw_attr_count[d] >= 13 && draw_prims[d] >= 8 && draw_prims[d] <= 48) begin
        draw = d;
      end
    end
    if (draw < 0) begin
      fail("bench: the case has no draw of 8 to 48 primitives with 13 to 16 scalars");
    end
    for (int t = 0; t < 256; t++) begin
      covered[t] = 0;
    end
    wait_distributor_idle();
    set_config(counts[0], draw_cull_mode[draw]);
    for (int k = 0; k < chunks; k++) begin
      rast_hold_low = 1;
      while (active_tags.size() > 0) begin
        @(posedge clk_core);
      end
      hold_final_all = 1;
      if (k > 0 && expected_items.size() < 2) begin
        fail("bench: fewer than two descriptors hold the output buffer ahead of a chunk");
      end
      first = items_pushed;
      for (int p = draw_first[draw]; p < draw_first[draw] + draw_prims[draw]; p++) begin
        push_item(p, current_count, current_mode);
      end
      wait_distributor_idle();
      set_config(counts[(k + 1) % 4], current_mode);
      if (k > 0) begin
        for (int i = first; i < items_pushed; i++) begin
          covered[item_tag[i]] = 1;
        end
      end
      rast_hold_low = 0;
      hold_final_all = 0;
      while (expected_items.size() > 3) begin
        @(posedge clk_core);
      end
    end
    rast_hold_low = 0;
    covered_tags = 0;
    for (int t = 0; t < 256; t++) begin
      covered_tags += int'(covered[t]);
    end
    $display("count changes: %0d chunks of %0d primitives, %0d tags issued or dropped after a change of row count",
             chunks, draw_prims[draw], covered_tags);
    if (covered_tags != 256) begin
      fail($sformatf("bench: only %0d tags were issued after a count change", covered_tags));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] address;
    set_traffic(100, 100, 80, 1, 10, 0, 50, 50, 2);

    // RESET VALUES
    reg_expect(ADDRESS_ID, RESET_ID, "ID");
    reg_expect(ADDRESS_CONFIG, RESET_CONFIG, "CONFIG");
    reg_expect(ADDRESS_RING_ASSERT, RESET_RING_ASSERT, "RING_ASSERT");
    reg_expect(ADDRESS_RING_RELEASE, RESET_RING_RELEASE, "RING_RELEASE");
    reg_expect(ADDRESS_COUNTER_CONTROL, RESET_COUNTER_CONTROL, "COUNTER_CONTROL");
    reg_expect(ADDRESS_STATUS, 32'h11, "STATUS (idle, launch_ready)");
    reg_expect(ADDRESS_FREE, RESET_FREE, "FREE");
    for (int i = 0; i < 12; i++) begin
      reg_expect(16'(ADDRESS_PRIM_ACCEPTED + i), '0, "counter");
    end
    for (int i = 0; i < 7; i++) begin
      address = (i == 0) ? 16'h0007 : (i == 1) ? 16'h000F : (i == 2) ? 16'h001C : (i == 3) ? 16'h0020
                : (i == 4) ? 16'h0105 : (i == 5) ? 16'h8001 : 16'hFFFF;
      reg_write(address, 32'hFFFFFFFF);
      reg_expect(address, '0, "an unlisted address");
    end

    // READ-ONLY REGISTERS IGNORE WRITES
    reg_write(ADDRESS_ID, 32'h0);
    reg_write(ADDRESS_STATUS, 32'hFFFFFFFF);
    reg_write(ADDRESS_FREE, 32'h0);
    reg_write(ADDRESS_PRIM_ACCEPTED, 32'h12345678);
    reg_write(ADDRESS_PROTOCOL_ERRORS, 32'hFFFFFFFF);
    reg_expect(ADDRESS_ID, RESET_ID, "ID after a write");
    reg_expect(ADDRESS_STATUS, 32'h11, "STATUS after a write");
    reg_expect(ADDRESS_FREE, RESET_FREE, "FREE after a write");
    reg_expect(ADDRESS_PRIM_ACCEPTED, '0, "PRIM_ACCEPTED after a write");
    reg_expect(ADDRESS_PROTOCOL_ERRORS, '0, "PROTOCOL_ERRORS after a write");
    reg_expect(ADDRESS_CONFIG, RESET_CONFIG, "CONFIG after writes elsewhere");

    // CLAMPS AND UNUSED BITS
    reg_write(ADDRESS_CONFIG, 32'hFFFFFFFF);
    reg_expect(ADDRESS_CONFIG, 32'h00001003, "CONFIG written with all ones");
    reg_write(ADDRESS_CONFIG, 32'h00000201);
    reg_expect(ADDRESS_CONFIG, 32'h00000401, "CONFIG written with count 2");
    reg_write(ADDRESS_CONFIG, 32'h00000002);
    reg_expect(ADDRESS_CONFIG, 32'h00000402, "CONFIG written with count 0");
    reg_write(ADDRESS_CONFIG, 32'hFFFFF1FC);
    reg_expect(ADDRESS_CONFIG, 32'h00001000, "CONFIG written with count 17");
    reg_write(ADDRESS_CONFIG, 32'h00000D02);
    reg_expect(ADDRESS_CONFIG, 32'h00000D02, "CONFIG written with count 13");
    reg_write(ADDRESS_RING_ASSERT, 32'hFFFFFFFF);
    reg_expect(ADDRESS_RING_ASSERT, 32'h000003FF, "RING_ASSERT written with all ones");
    reg_write(ADDRESS_RING_RELEASE, 32'h12345678);
    reg_expect(ADDRESS_RING_RELEASE, 32'h00000278, "RING_RELEASE written with 12345678");
    reg_write(ADDRESS_COUNTER_CONTROL, 32'hFFFFFFFC);
    reg_expect(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL written with enable 0");
    reg_write(ADDRESS_COUNTER_CONTROL, 32'h1);
    set_config(4, 0);
    set_watermarks(8, 64);

    // COUNTERS DISABLED
    clear_counters(0);
    reg_expect(ADDRESS_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL after a clear");
    send_prims(0, 40);
    wait_distributor_idle();
    wait_quiet();
    check_counters("with counters disabled");

    // IDLE WHILE A PRIMITIVE WAITS FOR ITS BEATS
    clear_counters(1);
    reg_expect(ADDRESS_COUNTER_CONTROL, 32'h1, "COUNTER_CONTROL after enable and clear");
    withhold_beats(items_pushed, 0, NEVER);
    send_prims(40, 80);
    while (items_accepted <= beat_hold_item) begin
      @(posedge clk_core);
    end
    wait_cycles(40);
    reg_read(ADDRESS_STATUS, value);
    if (value[0]) begin
      fail($sformatf("STATUS reads %h while a primitive waits for its beats, idle must be 0", value));
    end
    inject_launch_tags.push_back(item_tag[beat_hold_item]);
    inject_release_tags.push_back(item_tag[beat_hold_item]);
    wait_cycles(20);
    beat_hold_item = -1;
    send_prims(80, prim_total);
    wait_distributor_idle();
    wait_quiet();
    check_counters("after enable");

    // PROTOCOL ERRORS ON FREE TAGS
    for (int i = 0; i < 3; i++) begin
      inject_launch_tags.push_back(below(256));
      inject_release_tags.push_back(below(256));
    end
    wait_cycles(40);
    check_counters("after launches and releases on free tags");

    // CLEAR
    clear_counters(1);
    for (int i = 0; i < 12; i++) begin
      reg_expect(16'(ADDRESS_PRIM_ACCEPTED + i), '0, "counter after clear");
    end
    send_prims(0, 40);
    wait_distributor_idle();

    lane_sweep(48);
  endtask

  // Each trial sends one primitive of one row into an empty block, holds its beat back for
  // delay cycles and reads STATUS as the beat enters the lanes, then once more. The first read
  // samples while the beat is in the broadcast stage, a subtract stage or W, and over the trials
  // it finds the primitive in setup, in the depth plane and in the queue. The block must not read
  // idle there, because the lanes' idle term is never the only one that is low.
  task automatic lane_sweep(int trials);
    logic [31:0] value;
    bit completed;
    int item;
    set_traffic(100, 100, 80, 1, 0, 0, 50, 50, 2);
    wait_quiet();
    set_config(4, 0);
    for (int delay = 0; delay < trials; delay++) begin
      while (!(items_accepted == items_pushed && beats_accepted == beats_pushed && expected_items.size() == 0)) begin
        @(posedge clk_core);
      end
      wait_cycles(16);
      rast_hold_low = 1;
      item = items_pushed;
      withhold_beats(item, 0, delay);
      push_item(reset_config_prim(delay), 4, 0);
      while (items_accepted <= item) begin
        @(posedge clk_core);
      end

      // The beat is accepted at the next edge and then spends the four cycles after the one that
      // follows in the broadcast stage, the subtract stages and W. A request raised now is
      // sampled three to six edges later, in one of those cycles.
      wait_cycles(delay);
      for (int read = 0; read < 2; read++) begin
        reg_access(0, ADDRESS_STATUS, '0, 1, value, completed);
        if (!completed || value[0]) begin
          fail($sformatf("lane sweep, delay %0d: STATUS read %0d %s", delay, read,
                         completed ? $sformatf("reads %h, idle, with the primitive not yet issued", value) : "was abandoned"));
        end
        sweep_reads++;
      end
      rast_hold_low = 0;
    end
    $display("lane sweep: %0d primitives, beats held back 0 to %0d cycles, STATUS read as each beat entered the lanes",
             trials, trials - 1);
  endtask

  // Every variable is set here, because netlist runs start the bench from random values.
  function automatic void initialize_bench();
    edge_count = 0;
    failed = 0;
    items_pushed = 0;
    items_accepted = 0;
    beats_pushed = 0;
    beats_accepted = 0;
    for (int r = 0; r < 512; r++) begin
      shadow_content[r] = -1;
      shadow_from[r] = NEVER;
    end
    model_synced = 1;
    core_in_reset = 0;
    q1_edge = -100;
    pt_checked = 0;
    ring_quiet = 0;
    queue_quiet = 0;
    descriptors_received = 0;
    launches_total = 0;
    releases_total = 0;
    reads_total = 0;
    reads_checked = 0;
    rows_at_deadline = 0;
    rows_late = 0;
    offer_cycles = 0;
    offer_ready_low = 0;
    figure_fill_item = 0;
    figure_fill_offer = 0;
    figure_fill_low = 0;
    figure_last_offer = 0;
    figure_last_low = 0;
    for (int i = 0; i < 1024; i++) begin
      idle_edge[i] = -1;
      idle_busy[i] = 0;
    end
    request_edge = 0;
    status_checked = 0;
    sweep_reads = 0;
    drain_cycles = 0;
    drain_descriptors = 0;
    drain_measure = 0;
    progress_edge = 0;
    prim_valid_percent = 0;
    attr_valid_percent = 0;
    rast_ready_percent = 100;
    rast_hold_low = 0;
    deadline_policy = 0;
    token_percent = 0;
    extra_read_percent = 0;
    burst_percent = 0;
    launch_percent = 0;
    release_percent = 0;
    launch_max = 0;
    hold_final_all = 0;
    hold_item = -1;
    hold_launch_tag = -1;
    hold_launch_active = 0;
    hold_release_active = 0;
    beat_hold_item = -1;
    beat_hold_part = 0;
    beat_hold_cycles = NEVER;
    beat_hold_start = NEVER;
    withhold_rows = 0;
    withhold_countdown = 0;
    beat_holds = 0;
    issues_checked = 0;
    issue_margin = NEVER;
    first_read_row = 0;
    next_read_expect_held = -1;
    next_read_kind_held = 2;
    next_read_expect = -1;
    next_read_kind = 2;
    next_read_alternate = -1;
    next_read_alternate_held = -1;
    reg_busy = 0;
    reg_ack_time = 0.0;
    command_pending = 0;
    command_write = 0;
    command_address = '0;
    command_data = '0;
    command_immediate = 0;
    command_result = '0;
    command_completed = 0;
    core_state_reset(0);
    decide_reset_inputs();
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("case_root=%s", case_root)) begin
      case_root = "tests/cases";
    end
    random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'hBF58476D1CE4E5B9;
    void'(random32());
    reg_period = 4.0;
    reg_phase = 1.37;
    cycle_limit = 60000;
    if (test_name == "random" || test_name == "registers") begin
      reg_period = 3.962;
    end else if (test_name == "reg_reset") begin
      reg_period = 4.118;
    end

    initialize_bench();
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period, reg_period);

    fork
      core_clock_loop();
      reg_clock_loop();
      core_engine_loop();
      reg_monitor_loop();
      reg_server_loop();
      watchdog_loop();
    join_none

    if (!(test_name inside {"workload", "read_conflict", "row_deadline", "rast_drops", "reg_reset", "watermarks",
                            "core_reset", "launch_hold", "random", "mixed", "registers"})) begin
      fail({"unknown run ", test_name});
    end
    load_case((test_name == "registers") ? "short"
              : (test_name == "random") ? "random"
              : (test_name == "reg_reset" || test_name == "core_reset" || test_name == "mixed") ? "mixed"
              : "workload");
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "read_conflict": run_read_conflict();
      "row_deadline": run_row_deadline();
      "rast_drops": run_rast_drops();
      "reg_reset": run_reg_reset();
      "watermarks": run_watermarks();
      "core_reset": run_core_reset();
      "launch_hold": run_launch_hold();
      "random": run_random();
      "mixed": run_mixed();
      "registers": run_registers();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
