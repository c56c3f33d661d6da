// Register bus relay halfway up the west strip, one register in each direction
module kb_bus_relay
  import kb_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  // core side
  input  logic [TILES-1:0]                   core_req,
  input  logic [TILES-1:0]                   core_read,
  input  logic                               core_write,
  input  logic [TILE_ADDR_BITS-1:0]          core_addr,
  input  logic [CFG_DATA_BITS-1:0]           core_wdata,
  output logic [TILES-1:0]                   core_ack,
  output logic [CFG_DATA_BITS-1:0]           core_rdata,

  // tile bus stages
  output logic [TILES-1:0]                   bus_req,
  output logic [TILES-1:0]                   bus_read,
  output logic                               bus_write,
  output logic [TILE_ADDR_BITS-1:0]          bus_addr,
  output logic [CFG_DATA_BITS-1:0]           bus_wdata,
  input  logic [TILES-1:0]                   bus_ack,
  input  logic [TILES-1:0][CFG_DATA_BITS-1:0] bus_rdata
);

  logic [CFG_DATA_BITS-1:0] merged_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_req <= '0;
      core_ack <= '0;
    end else begin
      bus_req <= core_req;
      core_ack <= bus_ack;
    end
  end

  always_ff @(posedge clk) begin
    bus_read <= core_read;
    bus_write <= core_write;
    bus_addr <= core_addr;
    bus_wdata <= core_wdata;
  end

  // Every tile stage but the one read returns zero
  always_comb begin
    merged_rdata = '0;
    for (int t = 0; t < TILES; t++)
      merged_rdata = merged_rdata | bus_rdata[t];
  end

  always_ff @(posedge clk) begin
    core_rdata <= merged_rdata;
  end

endmodule
