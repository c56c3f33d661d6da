// Loviisa-KB shared sizes and the field catalogue
package kb_pkg;

  // lanes a tile, set at trial synthesis
  localparam int LANES = 3;

  localparam int TILES = 8;
  localparam int CONTAINERS = 40;
  localparam int CONTAINER_BITS = 16;
  localparam int HDR_BITS = CONTAINERS * CONTAINER_BITS;
  localparam int CLASS_BITS = 6;
  localparam int PORT_BITS = 6;
  localparam int SLOTS = 8;
  localparam int SELECT_BITS = 6;
  localparam int MASK_BITS = 4;
  localparam int FIELD_ID_BITS = 6;
  localparam int PROFILES = 16;
  localparam int CLASSES = 64;
  localparam int PORTS = 64;
  localparam int RANGES = 16;
  localparam int PORT_CLASS_BITS = 8;
  localparam int SEGMENT_BITS = 80;
  localparam int TAG_BITS = 4;
  localparam int SEGMENTS = 2;

  // scan chains, counted at trial synthesis
  localparam int TILE_CHAINS = 26;
  localparam int TOP_CORE_CHAINS = 28;
  localparam int TOP_REG_CHAINS = 1;
  localparam int CHAINS = TILES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

  // register port
  localparam int CFG_ADDR_BITS = 16;
  localparam int TILE_ADDR_BITS = 12;
  localparam int CFG_DATA_BITS = 32;

  // field catalogue: ID to container select and nibble mask
  function automatic logic [SELECT_BITS-1:0] field_select(input logic [FIELD_ID_BITS-1:0] id);
    if (id == 6'd0)
      return 6'd0;
    else if (id <= 6'd40)
      return id - 6'd1;
    else if (id <= 6'd52)
      return id - 6'd41;
    else
      return id - 6'd53;
  endfunction

  function automatic logic [MASK_BITS-1:0] field_mask(input logic [FIELD_ID_BITS-1:0] id);
    if (id == 6'd0)
      return 4'b0000;
    else if (id <= 6'd40)
      return 4'b1111;
    else if (id <= 6'd52)
      return 4'b0111;
    else
      return 4'b0011;
  endfunction

  function automatic logic [CONTAINER_BITS-1:0] nibble_mask(input logic [MASK_BITS-1:0] mask);
    return {{4{mask[3]}}, {4{mask[2]}}, {4{mask[1]}}, {4{mask[0]}}};
  endfunction

endpackage
