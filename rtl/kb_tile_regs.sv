// Register port of the tile and its control, status and staging registers.
// A request is captured at stage A, performed at stage B (register and table
// writes, profile commits, read data), and answered at stage C, where the parity
// of a table word that was read is checked. The tables themselves live in the
// lanes and the shared lookup, which hand us the addressed words.
module kb_tile_regs #(
  parameter int LANES = kb_pkg::LANES
) (
  input  logic clk,
  input  logic local_reset,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [kb_pkg::TILE_ADDR_BITS-1:0] cfg_addr,
  input  logic [kb_pkg::CFG_DATA_BITS-1:0] cfg_wdata,
  output logic cfg_ack,
  output logic [kb_pkg::CFG_DATA_BITS-1:0] cfg_rdata,

  output logic [LANES-1:0] lane_enable,
  output logic [kb_pkg::SELECT_BITS-1:0] range_select,
  output logic [kb_pkg::MASK_BITS-1:0] range_mask,

  output logic [5:0] read_index,
  input  logic [LANES-1:0][5:0] lane_read_map,
  input  logic [LANES-1:0][86:0] lane_read_profile,
  input  logic [32:0] read_range_word,
  input  logic [kb_pkg::PORT_CLASS_BITS:0] read_port_class_word,

  output logic [LANES-1:0][kb_pkg::CLASSES-1:0] map_write,
  output logic [5:0] map_write_data,
  output logic [LANES-1:0][kb_pkg::PROFILES-1:0] profile_write,
  output logic [86:0] profile_write_data,
  output logic [kb_pkg::RANGES-1:0] range_write,
  output logic [32:0] range_write_data,
  output logic [kb_pkg::PORTS-1:0] port_class_write,
  output logic [kb_pkg::PORT_CLASS_BITS:0] port_class_write_data,

  input  logic [LANES-1:0] map_error,
  input  logic [LANES-1:0] profile_error,
  input  logic range_error,
  input  logic port_class_error
);

  import kb_pkg::*;

  // stage A: request capture
  logic request_a;
  logic write_a;
  logic [TILE_ADDR_BITS-1:0] addr_a;
  logic [CFG_DATA_BITS-1:0] wdata_a;

  always_ff @(posedge clk) begin
    if (local_reset)
      request_a <= 1'b0;
    else
      request_a <= cfg_req;
  end

  always_ff @(posedge clk) begin
    write_a <= cfg_write;
    addr_a <= cfg_addr;
    wdata_a <= cfg_wdata;
  end

  // address decode
  logic write_request;
  logic read_request;
  logic control_space;
  logic select_control;
  logic select_status;
  logic select_range_field;
  logic select_stage0;
  logic select_stage1;
  logic select_commit;
  logic select_range;
  logic select_port_class;
  logic [LANES-1:0] select_map;
  logic [LANES-1:0] select_profile;

  assign write_request = request_a & write_a;
  assign read_request = request_a & ~write_a;

  assign control_space = addr_a[11:3] == '0;
  assign select_control = control_space & (addr_a[2:0] == 3'h0);
  assign select_status = control_space & (addr_a[2:0] == 3'h1);
  assign select_range_field = control_space & (addr_a[2:0] == 3'h2);
  assign select_stage0 = control_space & (addr_a[2:0] == 3'h4);
  assign select_stage1 = control_space & (addr_a[2:0] == 3'h5);
  assign select_commit = control_space & (addr_a[2:0] == 3'h6);
  assign select_range = addr_a[11:4] == 8'h04;
  assign select_port_class = addr_a[11:6] == 6'h02;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_decode
    logic select_lane;

    assign select_lane = addr_a[11:8] == 4'(lane + 2);
    assign select_map[lane] = select_lane & (addr_a[7:6] == 2'b00);
    assign select_profile[lane] = select_lane & (addr_a[7:6] == 2'b10);
  end

  assign read_index = addr_a[5:0];

  // CONTROL
  logic force_parity;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      lane_enable <= '0;
      force_parity <= 1'b0;
    end else if (write_request & select_control) begin
      lane_enable <= wdata_a[LANES-1:0];
      force_parity <= wdata_a[8];
    end
  end

  // RANGE_FIELD, expanded as it is written
  logic [FIELD_ID_BITS-1:0] range_field;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      range_field <= '0;
      range_select <= '0;
      range_mask <= '0;
    end else if (write_request & select_range_field) begin
      range_field <= wdata_a[FIELD_ID_BITS-1:0];
      range_select <= field_select(wdata_a[FIELD_ID_BITS-1:0]);
      range_mask <= field_mask(wdata_a[FIELD_ID_BITS-1:0]);
    end
  end

  // table writes
  always_comb begin
    for (int word = 0; word < RANGES; word++) begin
      range_write[word] = write_request & select_range & (addr_a[3:0] == 4'(word));
    end
    for (int word = 0; word < PORTS; word++) begin
      port_class_write[word] = write_request & select_port_class & (addr_a[5:0] == 6'(word));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < CLASSES; word++) begin
        map_write[lane][word] = write_request & select_map[lane] & (addr_a[5:0] == 6'(word));
      end
    end
  end

  // Each parity bit is inverted while force_parity is set, so that every
  // checker can be exercised from software.
  assign range_write_data = {~^wdata_a ^ force_parity, wdata_a};
  assign port_class_write_data = {~^wdata_a[PORT_CLASS_BITS-1:0] ^ force_parity, wdata_a[PORT_CLASS_BITS-1:0]};
  assign map_write_data = {~^wdata_a[4:0] ^ force_parity, wdata_a[4:0]};

  // STAGE0, STAGE1
  logic [23:0] stage0;
  logic [29:0] stage1;
  logic stage0_written;
  logic stage1_written;
  logic commit_request;

  assign commit_request = write_request & select_commit;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      stage0 <= '0;
      stage1 <= '0;
    end else begin
      if (write_request & select_stage0)
        stage0 <= wdata_a[23:0];
      if (write_request & select_stage1)
        stage1 <= wdata_a[29:0];
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset | commit_request) begin
      stage0_written <= 1'b0;
      stage1_written <= 1'b0;
    end else begin
      if (write_request & select_stage0)
        stage0_written <= 1'b1;
      if (write_request & select_stage1)
        stage1_written <= 1'b1;
    end
  end

  // COMMIT: expand the field IDs into the profile entry
  logic [SLOTS-1:0][FIELD_ID_BITS-1:0] field_ids;
  logic [SLOTS-1:0][SELECT_BITS-1:0] selects;
  logic [SLOTS-1:0][MASK_BITS-1:0] masks;
  logic [85:0] profile_entry;
  logic [1:0] commit_lane;
  logic [3:0] commit_entry;
  logic staging_missing;
  logic segment_overflow;
  logic commit_accept;

  assign field_ids = {stage1[23:0], stage0};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_expand
    assign selects[slot] = field_select(field_ids[slot]);
    assign masks[slot] = field_mask(field_ids[slot]);
  end

  assign profile_entry = {stage1[29:24], masks, selects};
  assign profile_write_data = {~^profile_entry ^ force_parity, profile_entry};

  assign commit_lane = wdata_a[5:4];
  assign commit_entry = wdata_a[3:0];
  assign staging_missing = ~stage0_written | ~stage1_written | (32'(commit_lane) >= LANES);
  assign segment_overflow = ~stage1[24] & ((field_ids[3] != '0) | (stage1[23:0] != '0));
  assign commit_accept = commit_request & ~staging_missing & ~segment_overflow;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < PROFILES; entry++) begin
        profile_write[lane][entry] = commit_accept & (commit_lane == 2'(lane)) & (commit_entry == 4'(entry));
      end
    end
  end

  // register read word, bits 31:30 always zero
  logic [29:0] register_word;
  logic [LANES-1:0] status_map;
  logic [LANES-1:0] status_profile;
  logic status_range;
  logic status_port_class;
  logic status_commit;
  logic status_segment;

  always_comb begin
    register_word = '0;
    if (select_control) begin
      register_word[LANES-1:0] = lane_enable;
      register_word[8] = force_parity;
    end
    if (select_status) begin
      register_word[LANES-1:0] = status_map;
      register_word[4 +: LANES] = status_profile;
      register_word[8] = status_range;
      register_word[9] = status_port_class;
      register_word[12] = status_commit;
      register_word[13] = status_segment;
    end
    if (select_range_field)
      register_word[FIELD_ID_BITS-1:0] = range_field;
    if (select_stage0)
      register_word[23:0] = stage0;
    if (select_stage1)
      register_word[29:0] = stage1;
    if (select_commit)
      register_word[1:0] = {stage1_written, stage0_written};
  end

  // stage B: read data
  // Every table's addressed word is registered and the source is chosen at
  // stage C, which keeps the wide table reads alone in this cycle.
  logic ack_b;
  logic read_register_b;
  logic [LANES-1:0] read_map_b;
  logic [LANES-1:0] read_profile_b;
  logic read_range_b;
  logic read_port_class_b;
  logic [1:0] read_word_b;
  logic [29:0] register_word_b;
  logic [LANES-1:0][5:0] map_word_b;
  logic [LANES-1:0][86:0] profile_entry_b;
  logic [32:0] range_word_b;
  logic [PORT_CLASS_BITS:0] port_class_word_b;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      ack_b <= 1'b0;
      read_register_b <= 1'b0;
      read_map_b <= '0;
      read_profile_b <= '0;
      read_range_b <= 1'b0;
      read_port_class_b <= 1'b0;
    end else begin
      ack_b <= request_a;
      read_register_b <= read_request & control_space;
      read_map_b <= {LANES{read_request}} & select_map;
      read_profile_b <= {LANES{read_request}} & select_profile;
      read_range_b <= read_request & select_range;
      read_port_class_b <= read_request & select_port_class;
    end
  end

  always_ff @(posedge clk) begin
    read_word_b <= addr_a[1:0];
    register_word_b <= register_word;
    map_word_b <= lane_read_map;
    profile_entry_b <= lane_read_profile;
    range_word_b <= read_range_word;
    port_class_word_b <= read_port_class_word;
  end

  // stage C: answer and read parity check
  logic [LANES-1:0] map_read_error;
  logic [LANES-1:0] profile_read_error;
  logic range_read_error;
  logic port_class_read_error;
  logic [CFG_DATA_BITS-1:0] read_data_b;

  always_comb begin
    read_data_b = '0;
    if (read_register_b)
      read_data_b = {2'b0, register_word_b};
    if (read_range_b)
      read_data_b = range_word_b[31:0];
    if (read_port_class_b)
      read_data_b = {port_class_word_b[PORT_CLASS_BITS], 23'b0, port_class_word_b[PORT_CLASS_BITS-1:0]};
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_map_b[lane])
        read_data_b = {map_word_b[lane][5], 26'b0, map_word_b[lane][4:0]};
      if (read_profile_b[lane]) begin
        case (read_word_b)
          2'd0: read_data_b = {profile_entry_b[lane][86], 7'b0, profile_entry_b[lane][23:0]};
          2'd1: read_data_b = {profile_entry_b[lane][86], 7'b0, profile_entry_b[lane][47:24]};
          2'd2: read_data_b = profile_entry_b[lane][79:48];
          default: read_data_b = {profile_entry_b[lane][86], 25'b0, profile_entry_b[lane][85:80]};
        endcase
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_check
    assign map_read_error[lane] = read_map_b[lane] & ~^map_word_b[lane];
    assign profile_read_error[lane] = read_profile_b[lane] & ~^profile_entry_b[lane];
  end

  assign range_read_error = read_range_b & ~^range_word_b;
  assign port_class_read_error = read_port_class_b & ~^port_class_word_b;

  always_ff @(posedge clk) begin
    if (local_reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= ack_b;
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data_b;
  end

  // STATUS: an event wins over a clearing write in the same cycle
  logic clear_status;
  logic [LANES-1:0] clear_map;
  logic [LANES-1:0] clear_profile;
  logic clear_range;
  logic clear_port_class;
  logic clear_commit;
  logic clear_segment;

  assign clear_status = write_request & select_status;
  assign clear_map = {LANES{clear_status}} & wdata_a[LANES-1:0];
  assign clear_profile = {LANES{clear_status}} & wdata_a[4 +: LANES];
  assign clear_range = clear_status & wdata_a[8];
  assign clear_port_class = clear_status & wdata_a[9];
  assign clear_commit = clear_status & wdata_a[12];
  assign clear_segment = clear_status & wdata_a[13];

  always_ff @(posedge clk) begin
    if (local_reset) begin
      status_map <= '0;
      status_profile <= '0;
      status_range <= 1'b0;
      status_port_class <= 1'b0;
      status_commit <= 1'b0;
      status_segment <= 1'b0;
    end else begin
      status_map <= (status_map & ~clear_map) | map_error | map_read_error;
      status_profile <= (status_profile & ~clear_profile) | profile_error | profile_read_error;
      status_range <= (status_range & ~clear_range) | range_error | range_read_error;
      status_port_class <= (status_port_class & ~clear_port_class) | port_class_error | port_class_read_error;
      status_commit <= (status_commit & ~clear_commit) | (commit_request & staging_missing);
      status_segment <= (status_segment & ~clear_segment) | (commit_request & ~staging_missing & segment_overflow);
    end
  end

endmodule
