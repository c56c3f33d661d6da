// Header capture at the west edge and one header copy for each tile
module kb_hdr_broadcast
  import kb_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset_n,
  input  logic [TILES-1:0]                               bank_reset_n,

  input  logic                                           hdr_valid,
  input  logic [HDR_BITS-1:0]                            hdr_container,
  input  logic [CLASS_BITS-1:0]                          hdr_class,
  input  logic [PORT_BITS-1:0]                           hdr_port,

  output logic [TILES-1:0]                               tile_hdr_valid,
  output logic [TILES-1:0][HDR_BITS-1:0]                 tile_hdr_container,
  output logic [TILES-1:0][CLASS_BITS-1:0]               tile_hdr_class,
  output logic [TILES-1:0][PORT_BITS-1:0]                tile_hdr_port
);

  logic                  capture_valid;
  logic [HDR_BITS-1:0]   capture_container;
  logic [CLASS_BITS-1:0] capture_class;
  logic [PORT_BITS-1:0]  capture_port;

  // T1 capture
  always_ff @(posedge clk) begin
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= hdr_valid;
  end

  always_ff @(posedge clk) begin
    capture_container <= hdr_container;
    capture_class <= hdr_class;
    capture_port <= hdr_port;
  end

  // T2 banks, one beside each tile
  for (genvar t = 0; t < TILES; t++) begin : g_bank

    always_ff @(posedge clk) begin
      if (!bank_reset_n[t])
        tile_hdr_valid[t] <= 1'b0;
      else
        tile_hdr_valid[t] <= capture_valid;
    end

    always_ff @(posedge clk) begin
      tile_hdr_container[t] <= capture_container;
      tile_hdr_class[t] <= capture_class;
      tile_hdr_port[t] <= capture_port;
    end

  end

endmodule
