// Key builder tile: header capture, register block, shared lookups and the lanes.
// Every cycle the header is captured at the west edge (S1) and goes to the shared
// range and port class lookups and to each lane, which send their keys from the
// east edge at S5. The register block holds the control state and writes the
// tables, which sit beside the logic that reads them.
module kb_tile #(
  parameter int LANES = kb_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,

  input  logic hdr_valid,
  input  logic [639:0] hdr_container,
  input  logic [5:0] hdr_class,
  input  logic [5:0] hdr_port,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [LANES*2*80-1:0] key_data,
  output logic [LANES*2*4-1:0] key_tag,
  output logic [LANES*2-1:0] key_valid,

  input  logic scan_en,
  // Chains are stitched after synthesis, so the scan inputs have no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [kb_pkg::TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [kb_pkg::TILE_CHAINS-1:0] scan_out
);

  import kb_pkg::*;

  localparam int KEY_BITS = SEGMENTS * SEGMENT_BITS;
  localparam int LANE_TAG_BITS = SEGMENTS * TAG_BITS;

  // local reset
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= ~rst_n;
  end

  // S1: header capture
  logic valid1;
  logic [HDR_BITS-1:0] container1;
  logic [CLASS_BITS-1:0] class1;
  logic [PORT_BITS-1:0] port1;

  always_ff @(posedge clk) begin
    if (local_reset)
      valid1 <= 1'b0;
    else
      valid1 <= hdr_valid;
  end

  always_ff @(posedge clk) begin
    container1 <= hdr_container;
    class1 <= hdr_class;
    port1 <= hdr_port;
  end

  // register block
  logic [LANES-1:0] lane_enable;
  logic [SELECT_BITS-1:0] range_select;
  logic [MASK_BITS-1:0] range_mask;
  logic [5:0] read_index;
  logic [LANES-1:0][5:0] lane_read_map;
  logic [LANES-1:0][86:0] lane_read_profile;
  logic [32:0] read_range_word;
  logic [PORT_CLASS_BITS:0] read_port_class_word;
  logic [LANES-1:0][CLASSES-1:0] map_write;
  logic [5:0] map_write_data;
  logic [LANES-1:0][PROFILES-1:0] profile_write;
  logic [86:0] profile_write_data;
  logic [RANGES-1:0] range_write;
  logic [32:0] range_write_data;
  logic [PORTS-1:0] port_class_write;
  logic [PORT_CLASS_BITS:0] port_class_write_data;
  logic [LANES-1:0] map_error;
  logic [LANES-1:0] profile_error;
  logic range_error;
  logic port_class_error;

  kb_tile_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk                  (clk),
    .local_reset          (local_reset),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .lane_enable          (lane_enable),
    .range_select         (range_select),
    .range_mask           (range_mask),
    .read_index           (read_index),
    .lane_read_map        (lane_read_map),
    .lane_read_profile    (lane_read_profile),
    .read_range_word      (read_range_word),
    .read_port_class_word (read_port_class_word),
    .map_write            (map_write),
    .map_write_data       (map_write_data),
    .profile_write        (profile_write),
    .profile_write_data   (profile_write_data),
    .range_write          (range_write),
    .range_write_data     (range_write_data),
    .port_class_write     (port_class_write),
    .port_class_write_data(port_class_write_data),
    .map_error            (map_error),
    .profile_error        (profile_error),
    .range_error          (range_error),
    .port_class_error     (port_class_error)
  );

  // shared lookups, clocked while any lane's gate is open
  logic [LANES-1:0] lane_gate_enable;
  logic [HDR_BITS-1:0] container3;
  logic [RANGES-1:0] hits4;
  logic [PORT_CLASS_BITS-1:0] port_class4;
  logic shared_error4;

  kb_shared_lookup u_shared (
    .clk                  (clk),
    .local_reset          (local_reset),
    .scan_en              (scan_en),
    .gate_enable          (|lane_gate_enable),
    .valid1               (valid1),
    .lookup_enable        (|lane_enable),
    .container1           (container1),
    .port1                (port1),
    .range_select         (range_select),
    .range_mask           (range_mask),
    .range_write          (range_write),
    .range_write_data     (range_write_data),
    .port_class_write     (port_class_write),
    .port_class_write_data(port_class_write_data),
    .read_index           (read_index),
    .read_range_word      (read_range_word),
    .read_port_class_word (read_port_class_word),
    .container3           (container3),
    .hits4                (hits4),
    .port_class4          (port_class4),
    .shared_error4        (shared_error4),
    .range_error          (range_error),
    .port_class_error     (port_class_error)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kb_lane u_lane (
      .clk               (clk),
      .local_reset       (local_reset),
      .scan_en           (scan_en),
      .valid1            (valid1),
      .lane_enable       (lane_enable[lane]),
      .class1            (class1),
      .container3        (container3),
      .hits4             (hits4),
      .port_class4       (port_class4),
      .shared_error4     (shared_error4),
      .map_write         (map_write[lane]),
      .map_write_data    (map_write_data),
      .profile_write     (profile_write[lane]),
      .profile_write_data(profile_write_data),
      .read_index        (read_index),
      .read_map_word     (lane_read_map[lane]),
      .read_profile_entry(lane_read_profile[lane]),
      .gate_enable       (lane_gate_enable[lane]),
      .map_error         (map_error[lane]),
      .profile_error     (profile_error[lane]),
      .key_data          (key_data[lane*KEY_BITS +: KEY_BITS]),
      .key_tag           (key_tag[lane*LANE_TAG_BITS +: LANE_TAG_BITS]),
      .key_valid         (key_valid[lane*SEGMENTS +: SEGMENTS])
    );
  end

  // scan chains
  assign scan_out = '0;

endmodule
