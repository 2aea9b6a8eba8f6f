// Write decision of the ring for the coming edge, copied beside each pair.
module psu_ring_decision (
  input  logic stall,
  input  logic write_valid,     // W holds a row
  input  logic write_half,
  input  logic deferred_valid,  // D holds a row
  input  logic deferred_half,
  input  logic read_valid,      // read register 2
  input  logic read_half,
  output logic drain,
  output logic write_direct,
  output logic write_defer
);

  logic write_goes;
  logic write_read;
  logic write_blocked_by_drain;

  assign drain = deferred_valid & ~(read_valid & read_half == deferred_half);

  assign write_goes = write_valid & ~stall;
  assign write_read = read_valid & read_half == write_half;
  assign write_blocked_by_drain = drain & deferred_half == write_half;
  assign write_direct = write_goes & ~write_read & ~write_blocked_by_drain;

  // D takes the row when it is empty or drains at this edge.
  assign write_defer = write_goes & ~write_direct & (~deferred_valid | drain);

endmodule
