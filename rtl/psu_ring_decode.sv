// One-hot decode of a tag number, from two predecoded halves.
module psu_ring_decode (
  input  logic         enable,
  input  logic [7:0]   tag,
  output logic [255:0] hit
);

  logic [15:0] high;
  logic [15:0] low;

  for (genvar i = 0; i < 16; i++) begin : g_predecode
    assign high[i] = enable && tag[7:4] == i;
    assign low[i] = tag[3:0] == i;
  end

  for (genvar i = 0; i < 256; i++) begin : g_hit
    assign hit[i] = high[i / 16] & low[i % 16];
  end

endmodule
