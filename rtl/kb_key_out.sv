// Key output register at the east edge
module kb_key_out
  import kb_pkg::*;
(
  input  logic                                           clk,

  input  logic [TILES-1:0][LANES*SEGMENTS*SEGMENT_BITS-1:0] tile_key_data,
  input  logic [TILES-1:0][LANES*SEGMENTS*TAG_BITS-1:0]     tile_key_tag,
  input  logic [TILES-1:0][LANES*SEGMENTS-1:0]              tile_key_valid,

  output logic [TILES*LANES*SEGMENTS*SEGMENT_BITS-1:0]      key_data,
  output logic [TILES*LANES*SEGMENTS*TAG_BITS-1:0]          key_tag,
  output logic [TILES*LANES*SEGMENTS-1:0]                   key_valid
);

  localparam int TILE_KEYS = LANES * SEGMENTS;

  for (genvar t = 0; t < TILES; t++) begin : g_bank
    for (genvar s = 0; s < TILE_KEYS; s++) begin : g_segment

      localparam int K = t * TILE_KEYS + s;

      // A plain copy of the tile's key register, which holds data and tag at
      // zero whenever its valid is low, in reset too. The valid falls here one
      // cycle after the tile's.
      always_ff @(posedge clk) begin
        key_valid[K] <= tile_key_valid[t][s];
        key_data[K*SEGMENT_BITS +: SEGMENT_BITS] <= tile_key_data[t][s*SEGMENT_BITS +: SEGMENT_BITS];
        key_tag[K*TAG_BITS+3] <= tile_key_tag[t][s*TAG_BITS+3];
        key_tag[K*TAG_BITS+2] <= tile_key_tag[t][s*TAG_BITS+2];
        key_tag[K*TAG_BITS] <= tile_key_tag[t][s*TAG_BITS];
      end

      // The segment bit of a tag is the segment's own number
      if (s % SEGMENTS == 0) begin : g_first
        assign key_tag[K*TAG_BITS+1] = 1'b0;
      end else begin : g_second
        always_ff @(posedge clk) begin
          key_tag[K*TAG_BITS+1] <= tile_key_tag[t][s*TAG_BITS+1];
        end
      end

    end
  end

endmodule
