// Loviisa-KB key builder, top level
module kb_top
  import kb_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reg_clk,
  input  logic                                          rst_n,
  input  logic                                          reg_rst_n,

  // header
  input  logic                                          hdr_valid,
  input  logic [HDR_BITS-1:0]                           hdr_container,
  input  logic [CLASS_BITS-1:0]                         hdr_class,
  input  logic [PORT_BITS-1:0]                          hdr_port,

  // keys
  output logic [TILES*LANES*SEGMENTS*SEGMENT_BITS-1:0]  key_data,
  output logic [TILES*LANES*SEGMENTS*TAG_BITS-1:0]      key_tag,
  output logic [TILES*LANES*SEGMENTS-1:0]               key_valid,

  // register port
  input  logic                                          cfg_req,
  input  logic                                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                      cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]                      cfg_wdata,
  output logic                                          cfg_ack,
  output logic [CFG_DATA_BITS-1:0]                      cfg_rdata,

  // scan, the top's own chain inputs stay open until the chains are stitched
  input  logic                                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]                             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]                             scan_out
);

  localparam int TILE_KEYS = LANES * SEGMENTS;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_REG_CHAINS;

  logic                                       core_reset_n;
  logic [2:0]                                 core_reset_delay;
  logic                                       regs_reset_n;
  logic [TILES-1:0]                           tile_reset_n;
  logic                                       reg_reset_n;

  logic [TILES-1:0]                           tile_hdr_valid;
  logic [TILES-1:0][HDR_BITS-1:0]             tile_hdr_container;
  logic [TILES-1:0][CLASS_BITS-1:0]           tile_hdr_class;
  logic [TILES-1:0][PORT_BITS-1:0]            tile_hdr_port;

  logic [TILES-1:0][TILE_KEYS*SEGMENT_BITS-1:0] tile_key_data;
  logic [TILES-1:0][TILE_KEYS*TAG_BITS-1:0]     tile_key_tag;
  logic [TILES-1:0][TILE_KEYS-1:0]              tile_key_valid;

  logic                                       request;
  logic                                       held_write;
  logic [CFG_ADDR_BITS-1:0]                   held_addr;
  logic [CFG_DATA_BITS-1:0]                   held_wdata;
  logic                                       held_replay;
  logic                                       core_ack;
  logic                                       core_busy;
  logic [CFG_DATA_BITS-1:0]                   core_read_data;

  logic [TILES-1:0]                           bus_req;
  logic [TILES-1:0]                           bus_read;
  logic                                       bus_write;
  logic [TILE_ADDR_BITS-1:0]                  bus_addr;
  logic [CFG_DATA_BITS-1:0]                   bus_wdata;
  logic [TILES-1:0]                           bus_ack;
  logic [CFG_DATA_BITS-1:0]                   bus_rdata;
  logic [TILES-1:0]                           relay_req;
  logic [TILES-1:0]                           relay_read;
  logic                                       relay_write;
  logic [TILE_ADDR_BITS-1:0]                  relay_addr;
  logic [CFG_DATA_BITS-1:0]                   relay_wdata;
  logic [TILES-1:0]                           relay_ack;
  logic [TILES-1:0][CFG_DATA_BITS-1:0]        relay_rdata;

  logic [TILES-1:0]                           tile_cfg_req;
  logic [TILES-1:0]                           tile_cfg_write;
  logic [TILES-1:0][TILE_ADDR_BITS-1:0]       tile_cfg_addr;
  logic [TILES-1:0][CFG_DATA_BITS-1:0]        tile_cfg_wdata;
  logic [TILES-1:0]                           tile_cfg_ack;
  logic [TILES-1:0][CFG_DATA_BITS-1:0]        tile_cfg_rdata;

  logic [TILES-1:0][TILE_CHAINS-1:0]          tile_scan_in;
  logic [TILES-1:0][TILE_CHAINS-1:0]          tile_scan_out;

  // resets
  kb_sync u_core_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_reset_n)
  );

  kb_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_reset_n)
  );

  // The register logic stays in reset three cycles longer than the
  // synchronizer output, so its first request after a core reset reaches
  // tiles that are already running.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      core_reset_delay <= '0;
    else
      core_reset_delay <= {core_reset_delay[1:0], 1'b1};
  end

  assign regs_reset_n = core_reset_delay[2];

  // One distribution register for each tile, placed beside it. The eight are
  // equal by construction and must not be merged by synthesis.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      tile_reset_n <= '0;
    else
      tile_reset_n <= '1;
  end

  // header
  kb_hdr_broadcast u_hdr_broadcast (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .bank_reset_n      (tile_reset_n),
    .hdr_valid         (hdr_valid),
    .hdr_container     (hdr_container),
    .hdr_class         (hdr_class),
    .hdr_port          (hdr_port),
    .tile_hdr_valid    (tile_hdr_valid),
    .tile_hdr_container(tile_hdr_container),
    .tile_hdr_class    (tile_hdr_class),
    .tile_hdr_port     (tile_hdr_port)
  );

  // keys
  kb_key_out u_key_out (
    .clk           (clk),
    .tile_key_data (tile_key_data),
    .tile_key_tag  (tile_key_tag),
    .tile_key_valid(tile_key_valid),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .key_valid     (key_valid)
  );

  // register port
  kb_reg_front u_reg_front (
    .reg_clk       (reg_clk),
    .reset_n       (reg_reset_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .core_reset_n  (core_reset_n),
    .core_ack      (core_ack),
    .core_busy     (core_busy),
    .core_read_data(core_read_data),
    .request       (request),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .held_replay   (held_replay)
  );

  kb_core_regs u_core_regs (
    .clk        (clk),
    .reset_n    (regs_reset_n),
    .request    (request),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .held_replay(held_replay),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .read_data  (core_read_data),
    .bus_req    (bus_req),
    .bus_read   (bus_read),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

  // The south strip is over 500 um from the top row, so the bus takes one
  // more register stage halfway up the west strip.
  kb_bus_relay u_bus_relay (
    .clk       (clk),
    .reset_n   (regs_reset_n),
    .core_req  (bus_req),
    .core_read (bus_read),
    .core_write(bus_write),
    .core_addr (bus_addr),
    .core_wdata(bus_wdata),
    .core_ack  (bus_ack),
    .core_rdata(bus_rdata),
    .bus_req   (relay_req),
    .bus_read  (relay_read),
    .bus_write (relay_write),
    .bus_addr  (relay_addr),
    .bus_wdata (relay_wdata),
    .bus_ack   (relay_ack),
    .bus_rdata (relay_rdata)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_bus
    kb_tile_bus u_tile_bus (
      .clk       (clk),
      .reset_n   (regs_reset_n),
      .core_req  (relay_req[t]),
      .core_read (relay_read[t]),
      .core_write(relay_write),
      .core_addr (relay_addr),
      .core_wdata(relay_wdata),
      .core_ack  (relay_ack[t]),
      .core_rdata(relay_rdata[t]),
      .tile_req  (tile_cfg_req[t]),
      .tile_write(tile_cfg_write[t]),
      .tile_addr (tile_cfg_addr[t]),
      .tile_wdata(tile_cfg_wdata[t]),
      .tile_ack  (tile_cfg_ack[t]),
      .tile_rdata(tile_cfg_rdata[t])
    );
  end

  // scan, tiles first and the top's own chains after them
  assign tile_scan_in = scan_in[TILES*TILE_CHAINS-1:0];
  assign scan_out = {TOP_CHAINS'(0), tile_scan_out};

  // tiles

  kb_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_reset_n[0]),
    .hdr_valid    (tile_hdr_valid[0]),
    .hdr_container(tile_hdr_container[0]),
    .hdr_class    (tile_hdr_class[0]),
    .hdr_port     (tile_hdr_port[0]),
    .cfg_req      (tile_cfg_req[0]),
    .cfg_write    (tile_cfg_write[0]),
    .cfg_addr     (tile_cfg_addr[0]),
    .cfg_wdata    (tile_cfg_wdata[0]),
    .cfg_ack      (tile_cfg_ack[0]),
    .cfg_rdata    (tile_cfg_rdata[0]),
    .key_data     (tile_key_data[0]),
    .key_tag      (tile_key_tag[0]),
    .key_valid    (tile_key_valid[0]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[0]),
    .scan_out     (tile_scan_out[0])
  );

  kb_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_reset_n[1]),
    .hdr_valid    (tile_hdr_valid[1]),
    .hdr_container(tile_hdr_container[1]),
    .hdr_class    (tile_hdr_class[1]),
    .hdr_port     (tile_hdr_port[1]),
    .cfg_req      (tile_cfg_req[1]),
    .cfg_write    (tile_cfg_write[1]),
    .cfg_addr     (tile_cfg_addr[1]),
    .cfg_wdata    (tile_cfg_wdata[1]),
    .cfg_ack      (tile_cfg_ack[1]),
    .cfg_rdata    (tile_cfg_rdata[1]),
    .key_data     (tile_key_data[1]),
    .key_tag      (tile_key_tag[1]),
    .key_valid    (tile_key_valid[1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[1]),
    .scan_out     (tile_scan_out[1])
  );

  kb_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_reset_n[2]),
    .hdr_valid    (tile_hdr_valid[2]),
    .hdr_container(tile_hdr_container[2]),
    .hdr_class    (tile_hdr_class[2]),
    .hdr_port     (tile_hdr_port[2]),
    .cfg_req      (tile_cfg_req[2]),
    .cfg_write    (tile_cfg_write[2]),
    .cfg_addr     (tile_cfg_addr[2]),
    .cfg_wdata    (tile_cfg_wdata[2]),
    .cfg_ack      (tile_cfg_ack[2]),
    .cfg_rdata    (tile_cfg_rdata[2]),
    .key_data     (tile_key_data[2]),
    .key_tag      (tile_key_tag[2]),
    .key_valid    (tile_key_valid[2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[2]),
    .scan_out     (tile_scan_out[2])
  );

  kb_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_reset_n[3]),
    .hdr_valid    (tile_hdr_valid[3]),
    .hdr_container(tile_hdr_container[3]),
    .hdr_class    (tile_hdr_class[3]),
    .hdr_port     (tile_hdr_port[3]),
    .cfg_req      (tile_cfg_req[3]),
    .cfg_write    (tile_cfg_write[3]),
    .cfg_addr     (tile_cfg_addr[3]),
    .cfg_wdata    (tile_cfg_wdata[3]),
    .cfg_ack      (tile_cfg_ack[3]),
    .cfg_rdata    (tile_cfg_rdata[3]),
    .key_data     (tile_key_data[3]),
    .key_tag      (tile_key_tag[3]),
    .key_valid    (tile_key_valid[3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[3]),
    .scan_out     (tile_scan_out[3])
  );

  kb_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_reset_n[4]),
    .hdr_valid    (tile_hdr_valid[4]),
    .hdr_container(tile_hdr_container[4]),
    .hdr_class    (tile_hdr_class[4]),
    .hdr_port     (tile_hdr_port[4]),
    .cfg_req      (tile_cfg_req[4]),
    .cfg_write    (tile_cfg_write[4]),
    .cfg_addr     (tile_cfg_addr[4]),
    .cfg_wdata    (tile_cfg_wdata[4]),
    .cfg_ack      (tile_cfg_ack[4]),
    .cfg_rdata    (tile_cfg_rdata[4]),
    .key_data     (tile_key_data[4]),
    .key_tag      (tile_key_tag[4]),
    .key_valid    (tile_key_valid[4]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[4]),
    .scan_out     (tile_scan_out[4])
  );

  kb_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_reset_n[5]),
    .hdr_valid    (tile_hdr_valid[5]),
    .hdr_container(tile_hdr_container[5]),
    .hdr_class    (tile_hdr_class[5]),
    .hdr_port     (tile_hdr_port[5]),
    .cfg_req      (tile_cfg_req[5]),
    .cfg_write    (tile_cfg_write[5]),
    .cfg_addr     (tile_cfg_addr[5]),
    .cfg_wdata    (tile_cfg_wdata[5]),
    .cfg_ack      (tile_cfg_ack[5]),
    .cfg_rdata    (tile_cfg_rdata[5]),
    .key_data     (tile_key_data[5]),
    .key_tag      (tile_key_tag[5]),
    .key_valid    (tile_key_valid[5]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[5]),
    .scan_out     (tile_scan_out[5])
  );

  kb_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_reset_n[6]),
    .hdr_valid    (tile_hdr_valid[6]),
    .hdr_container(tile_hdr_container[6]),
    .hdr_class    (tile_hdr_class[6]),
    .hdr_port     (tile_hdr_port[6]),
    .cfg_req      (tile_cfg_req[6]),
    .cfg_write    (tile_cfg_write[6]),
    .cfg_addr     (tile_cfg_addr[6]),
    .cfg_wdata    (tile_cfg_wdata[6]),
    .cfg_ack      (tile_cfg_ack[6]),
    .cfg_rdata    (tile_cfg_rdata[6]),
    .key_data     (tile_key_data[6]),
    .key_tag      (tile_key_tag[6]),
    .key_valid    (tile_key_valid[6]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[6]),
    .scan_out     (tile_scan_out[6])
  );

  kb_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_reset_n[7]),
    .hdr_valid    (tile_hdr_valid[7]),
    .hdr_container(tile_hdr_container[7]),
    .hdr_class    (tile_hdr_class[7]),
    .hdr_port     (tile_hdr_port[7]),
    .cfg_req      (tile_cfg_req[7]),
    .cfg_write    (tile_cfg_write[7]),
    .cfg_addr     (tile_cfg_addr[7]),
    .cfg_wdata    (tile_cfg_wdata[7]),
    .cfg_ack      (tile_cfg_ack[7]),
    .cfg_rdata    (tile_cfg_rdata[7]),
    .key_data     (tile_key_data[7]),
    .key_tag      (tile_key_tag[7]),
    .key_valid    (tile_key_valid[7]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[7]),
    .scan_out     (tile_scan_out[7])
  );

endmodule
