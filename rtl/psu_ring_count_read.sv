// Count read for one launch or release tag, taking in the writes of the same edge.
module psu_ring_count_read (
  input  logic [7:0]   tag,
  input  logic [7:0]   count_less_one [256],
  input  logic [255:0] issued,

  // WRITES AT THIS EDGE
  input  logic         launch_take,
  input  logic [7:0]   launch_tag,
  input  logic [7:0]   launch_value,
  input  logic         release_take,
  input  logic [7:0]   release_tag,
  input  logic [7:0]   release_value,
  input  logic         issue_valid,
  input  logic [7:0]   issue_tag,
  input  logic         retire,
  input  logic [7:0]   retire_tag,

  // VALUE AFTER THIS EDGE
  output logic [7:0]   read_count,   // count minus one
  output logic         read_open     // issued with a count above zero
);

  logic [7:0] stored_count;
  logic       stored_issued;
  logic       launch_here;
  logic       release_here;
  logic       issue_here;
  logic       retire_here;
  logic       issued_after;

  assign stored_count = count_less_one[tag];
  assign stored_issued = issued[tag];

  assign launch_here = launch_take && launch_tag == tag;
  assign release_here = release_take && release_tag == tag;
  assign issue_here = issue_valid && issue_tag == tag;
  assign retire_here = retire && retire_tag == tag;

  // A launch and a release on one tag write the same value.
  always_comb begin
    read_count = stored_count;
    if (launch_here) begin
      read_count = launch_value;
    end else if (release_here) begin
      read_count = release_value;
    end else if (retire_here) begin
      read_count = 8'd0;
    end
  end

  always_comb begin
    issued_after = stored_issued;
    if (retire_here) begin
      issued_after = 1'b0;
    end else if (issue_here) begin
      issued_after = 1'b1;
    end
  end

  assign read_open = issued_after && read_count != 8'd255;

endmodule
