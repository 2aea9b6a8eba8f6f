package psu_tb_pkg;

  // SIZES
  localparam int LANES = 4;                          // the default of psu, which the bench never overrides
  localparam int WRITE_STAGE = (LANES == 4) ? 4 : 5; // lane stage that is the ring write register W
  localparam int MAX_DRAWS = 1024;
  localparam int MAX_PRIMS = 8192;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_ITEMS = 16384;                  // primitives sent in one run, resends included
  localparam int MAX_SEQUENCE = 65536;               // beats accepted in one run
  localparam int NEVER = 32'h3fffffff;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0001;
  localparam logic [15:0] ADDRESS_RING_ASSERT = 16'h0002;
  localparam logic [15:0] ADDRESS_RING_RELEASE = 16'h0003;
  localparam logic [15:0] ADDRESS_COUNTER_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0005;
  localparam logic [15:0] ADDRESS_FREE = 16'h0006;
  localparam logic [15:0] ADDRESS_PRIM_ACCEPTED = 16'h0010;
  localparam logic [15:0] ADDRESS_CULL_INVALID = 16'h0011;
  localparam logic [15:0] ADDRESS_CULL_ZERO_AREA = 16'h0012;
  localparam logic [15:0] ADDRESS_CULL_FACE = 16'h0013;
  localparam logic [15:0] ADDRESS_PRIM_ISSUED = 16'h0014;
  localparam logic [15:0] ADDRESS_PRIM_RETIRED = 16'h0015;
  localparam logic [15:0] ADDRESS_STALL_RING_FULL = 16'h0016;
  localparam logic [15:0] ADDRESS_STALL_CONFLICT = 16'h0017;
  localparam logic [15:0] ADDRESS_STALL_QUEUE_FULL = 16'h0018;
  localparam logic [15:0] ADDRESS_DEFERRED_WRITES = 16'h0019;
  localparam logic [15:0] ADDRESS_CONFLICT_CYCLES = 16'h001A;
  localparam logic [15:0] ADDRESS_PROTOCOL_ERRORS = 16'h001B;

  localparam logic [31:0] RESET_ID = 32'h50530001;
  localparam logic [31:0] RESET_CONFIG = 32'h00000400;
  localparam logic [31:0] RESET_RING_ASSERT = 32'h00000008;
  localparam logic [31:0] RESET_RING_RELEASE = 32'h00000040;
  localparam logic [31:0] RESET_COUNTER_CONTROL = 32'h00000001;
  localparam logic [31:0] RESET_FREE = 32'h01000200;

  // DESCRIPTOR FIELDS
  localparam int TAG_LOW = 457;
  localparam int BASE_LOW = 465;
  localparam int ROWS_LOW = 474;
  localparam int CULL_BIT = 492;
  localparam int CLOCKWISE_BIT = 493;

  // LANE MODEL
  typedef struct {
    bit valid;
    int serial;   // beat number within the run
    int accepted;   // edge E0
    int delay;      // conflict and stall cycles counted since E0
    bit half;
  } slot_t;

  typedef struct {
    slot_t stage [WRITE_STAGE + 1];
    slot_t deferred;
  } lanes_t;

  typedef struct {
    bit stall;
    bit conflict_cycle;
    bit deferred;
    int writes;
    slot_t written [2];
  } step_t;

  function automatic void lanes_clear(inout lanes_t lanes);
    for (int i = 0; i <= WRITE_STAGE; i++) begin
      lanes.stage[i].valid = 0;
    end
    lanes.deferred.valid = 0;
  endfunction

  // One clock edge of the ring write rules. The deferred register drains unless its half
  // is read, W writes unless its half is read or drained into, and otherwise W moves into
  // the deferred register. The conflict term stalls exactly the edges at which it cannot.
  function automatic step_t lanes_step(inout lanes_t lanes, input bit read_valid, input bit read_half,
                                       input int edge_number);
    step_t result;
    slot_t write_slot;
    bit drain;
    bit drain_half;
    int penalty;

    result.stall = 0;
    result.conflict_cycle = 0;
    result.deferred = 0;
    result.writes = 0;
    result.written[0].valid = 0;
    result.written[1].valid = 0;
    write_slot = lanes.stage[WRITE_STAGE];

    // TERMS
    result.conflict_cycle = lanes.deferred.valid && read_valid && (read_half == lanes.deferred.half);
    result.stall = write_slot.valid && result.conflict_cycle && (read_half == write_slot.half);

    // DEFERRED DRAIN
    drain = lanes.deferred.valid && !result.conflict_cycle;
    drain_half = lanes.deferred.half;
    if (drain) begin
      result.written[result.writes] = lanes.deferred;
      result.writes++;
      lanes.deferred.valid = 0;
    end

    // WRITE REGISTER
    if (!result.stall && write_slot.valid) begin
      if (!(read_valid && read_half == write_slot.half) && !(drain && drain_half == write_slot.half)) begin
        result.written[result.writes] = write_slot;
        result.writes++;
      end else begin
        lanes.deferred = write_slot;
        result.deferred = 1;
      end
      lanes.stage[WRITE_STAGE].valid = 0;
    end

    // DELAY OF WAITING ROWS
    penalty = int'(result.conflict_cycle) + int'(result.stall);
    if (penalty > 0) begin
      for (int i = 0; i <= WRITE_STAGE; i++) begin
        if (lanes.stage[i].valid && edge_number > lanes.stage[i].accepted) begin
          lanes.stage[i].delay += penalty;
        end
      end
      if (lanes.deferred.valid && edge_number > lanes.deferred.accepted) begin
        lanes.deferred.delay += penalty;
      end
    end

    // ADVANCE
    if (!result.stall) begin
      for (int i = WRITE_STAGE; i > 0; i--) begin
        lanes.stage[i] = lanes.stage[i - 1];
      end
      lanes.stage[0].valid = 0;
    end
    return result;
  endfunction

endpackage
