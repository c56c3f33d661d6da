// Register bus stage beside one tile, one register in each direction
module kb_tile_bus
  import kb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // core side
  input  logic                      core_req,
  input  logic                      core_read,
  input  logic                      core_write,
  input  logic [TILE_ADDR_BITS-1:0] core_addr,
  input  logic [CFG_DATA_BITS-1:0]  core_wdata,
  output logic                      core_ack,
  output logic [CFG_DATA_BITS-1:0]  core_rdata,

  // tile side
  output logic                      tile_req,
  output logic                      tile_write,
  output logic [TILE_ADDR_BITS-1:0] tile_addr,
  output logic [CFG_DATA_BITS-1:0]  tile_wdata,
  input  logic                      tile_ack,
  input  logic [CFG_DATA_BITS-1:0]  tile_rdata
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_req <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      tile_req <= core_req;
      core_ack <= tile_ack;
    end
  end

  always_ff @(posedge clk) begin
    tile_write <= core_write;
    tile_addr <= core_addr;
    tile_wdata <= core_wdata;
  end

  // Only the tile whose answer is read passes its data on, so the core can
  // merge the returns with a plain OR after the long run back.
  always_ff @(posedge clk) begin
    if (tile_ack && core_read)
      core_rdata <= tile_rdata;
    else
      core_rdata <= '0;
  end

endmodule
