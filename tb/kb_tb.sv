// Self-checking testbench of kb_top
`timescale 1ns/1ps

module kb_tb;
  import kb_model_pkg::*;

  localparam int LANES = kb_pkg::LANES;
  localparam int CHAINS = kb_pkg::CHAINS;
  localparam int KEY_LANES = TILES * LANES;
  localparam int KEY_SEGMENTS = KEY_LANES * 2;
  localparam int LATENCY = 8;
  localparam int DEPTH = 16;
  localparam int ALTERNATIVES = 3;
  localparam int LEAN_ENTRIES = 4;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int RST_MIN_NS = 24;
  localparam int REG_RST_MIN_NS = 16;
  localparam int SYNC_EDGES = 4;
  localparam int ACK_TIMEOUT_EDGES = 64;
  localparam int MAX_ERRORS = 8;
  localparam logic [3:0] ALL = TARGET_ALL;

  // Design ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [639:0] hdr_container = '0;
  logic [5:0] hdr_class = '0;
  logic [5:0] hdr_port = '0;
  logic [KEY_SEGMENTS*80-1:0] key_data;
  logic [KEY_SEGMENTS*4-1:0] key_tag;
  logic [KEY_SEGMENTS-1:0] key_valid;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kb_top dut (.*);

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.671;
  real clk_high_ns = 0.335;
  real clk_low_ns = 0.336;
  real reg_phase_ns = 1.013;
  real watchdog_ns = 20000.0;
  int errors = 0;
  bit verbose = 1'b0;

  kb_random rng;
  kb_model model;
  kb_model model_next;
  kb_model model_before_reset;

  // Stimulus
  header_t next_header = '0;
  header_t directed[$];
  int traffic_percent = 0;
  int container_style = 0;
  int class_pool[$];
  int port_pool[$];
  int crossbar_next[MAX_LANES];

  // Scoreboard, one slot for each header edge still in the pipeline
  int core_edges = 0;
  bit judge_keys = 1'b0;
  header_t sb_header[DEPTH];
  int sb_edge[DEPTH];
  realtime sb_time[DEPTH];
  int sb_alternatives[DEPTH];
  bit sb_optional[DEPTH];
  bit sb_used[DEPTH];
  lane_key_t sb_key[DEPTH][ALTERNATIVES][KEY_LANES];
  logic [15:0] sb_must[DEPTH][ALTERNATIVES][TILES];
  logic [15:0] sb_may[DEPTH][TILES];

  // Crossbar coverage: bits of each container seen at 1 and at 0 in each slot of each lane
  bit report_coverage = 1'b0;
  logic [15:0] seen_one[TILES][MAX_LANES][SLOTS][CONTAINERS];
  logic [15:0] seen_zero[TILES][MAX_LANES][SLOTS][CONTAINERS];

  // Sticky status that must be set and that may be set, for each tile
  logic [15:0] status_must[TILES];
  logic [15:0] status_may[TILES];
  logic [15:0] may_since_clear[TILES];

  // Figures
  int window_first = -1;
  int window_last = -1;
  longint window_keys = 0;
  int probe_edge = -1;
  int first_key_edge = -1;
  longint keys_checked = 0;
  bit probe_armed = 1'b0;
  int window_cycles_armed = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;

  // Core reset bookkeeping
  realtime reset_fall_time = -1.0;
  int reset_fall_edge = -100;

  // Register port
  typedef enum int {PORT_IDLE, PORT_PRESENTED, PORT_IN_FLIGHT, PORT_ABANDONED} port_state_t;
  port_state_t port_state = PORT_IDLE;
  int reg_edges = 0;
  bit judge_port = 1'b0;
  logic ack_before = 1'b0;
  int core_reset_reg_edges = 0;
  bit transfer_write = 1'b0;
  logic [15:0] transfer_address = '0;
  logic [31:0] transfer_data = '0;
  logic [31:0] transfer_rdata = '0;
  logic [31:0] transfer_read_before = '0;
  bit transfer_done = 1'b0;
  bit transfer_acked = 1'b0;
  bit transfer_uncertain = 1'b0;
  bit transfer_check_read = 1'b1;
  int transfer_crossed = 0;
  int transfer_edges = 0;
  realtime transfer_present_time = 0;
  realtime transfer_capture_time = 0;
  realtime last_ack_time = -1.0;
  bit pending_write = 1'b0;
  logic [15:0] transfer_status_must[TILES];
  logic [15:0] transfer_events_must[TILES];
  int abandon_edges = 0;
  realtime reg_reset_fall_time = -1.0;
  bit abandoned_ack = 1'b0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (time %0.3f ns, core edge %0d)", message, $realtime, core_edges);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic bit status_address(logic [15:0] address);
    return (address[15:12] < TILES || address[15:12] == ALL) && address[11:0] == ADDR_STATUS;
  endfunction

  function automatic bit table_address(logic [15:0] address);
    logic [11:0] offset;
    offset = address[11:0];
    if (!(address[15:12] < TILES || address[15:12] == ALL))
      return 1'b0;
    if (offset >= ADDR_RANGE && offset < ADDR_RANGE + RANGES)
      return 1'b1;
    if (offset >= ADDR_PORT_CLASS && offset < ADDR_PORT_CLASS + PORTS)
      return 1'b1;
    for (int l = 0; l < LANES; l++)
      if (offset >= ADDR_LANE + LANE_STRIDE * l && offset < ADDR_LANE + LANE_STRIDE * l + CLASSES)
        return 1'b1;
    return 1'b0;
  endfunction

  // Scoreboard

  function automatic void note_coverage(header_t header, kb_model source);
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < LANES; l++) begin
        lane_key_t key;
        profile_t entry;
        key = source.keys[t*LANES + l];
        if (!key.valid0)
          continue;
        entry = source.tile[t].profile[l][source.tile[t].class_map[l][header.packet_class][3:0]];
        for (int s = 0; s < (key.valid1 ? SLOTS : 3); s++) begin
          logic [5:0] select;
          logic [15:0] bits;
          logic [15:0] value;
          select = entry.selects[6*s +: 6];
          bits = nibble_bits(entry.masks[4*s +: 4]);
          value = container_of(header, select);
          seen_one[t][l][s][select] |= value & bits;
          seen_zero[t][l][s][select] |= ~value & bits;
        end
      end
  endfunction

  // One line for each tile, lane and slot: the containers whose every bit was seen at 0 and at 1
  function automatic void print_coverage();
    int full;
    full = 0;
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < LANES; l++)
        for (int s = 0; s < SLOTS; s++) begin
          logic [CONTAINERS-1:0] shown;
          for (int c = 0; c < CONTAINERS; c++)
            shown[c] = (seen_one[t][l][s][c] & seen_zero[t][l][s][c]) == 16'hFFFF;
          full += $countones(shown);
          $display("coverage tile %0d lane %0d slot %0d containers %h", t, l, s, shown);
        end
    $display("coverage %0d of %0d", full, TILES * LANES * SLOTS * CONTAINERS);
  endfunction

  function automatic void add_alternative(int slot, kb_model source);
    int alternative;
    alternative = sb_alternatives[slot];
    if (alternative >= ALTERNATIVES)
      return;
    source.lookup(sb_header[slot]);
    if (source.unknown)
      fail($sformatf("stimulus reached a table word that was never written (header edge %0d)", sb_edge[slot]));
    for (int k = 0; k < KEY_LANES; k++)
      sb_key[slot][alternative][k] = source.keys[k];
    if (report_coverage && alternative == 0 && sb_header[slot].valid)
      note_coverage(sb_header[slot], source);
    for (int t = 0; t < TILES; t++) begin
      sb_must[slot][alternative][t] = source.event_must[t];
      sb_may[slot][t] |= source.event_may[t];
      status_may[t] |= source.event_may[t];
      may_since_clear[t] |= source.event_may[t];
    end
    sb_alternatives[slot] = alternative + 1;
  endfunction

  function automatic void record_header(int edge_number, header_t header);
    int slot;
    slot = edge_number % DEPTH;
    sb_header[slot] = header;
    sb_edge[slot] = edge_number;
    sb_time[slot] = $realtime;
    sb_alternatives[slot] = 0;
    sb_optional[slot] = 1'b0;
    sb_used[slot] = 1'b1;
    for (int t = 0; t < TILES; t++)
      sb_may[slot][t] = '0;
    if (probe_armed && header.valid) begin
      probe_edge = edge_number;
      probe_armed = 1'b0;
    end
    if (window_cycles_armed > 0 && header.valid && window_first < 0) begin
      window_first = edge_number;
      window_last = edge_number + window_cycles_armed - 1;
      window_start_time = $realtime;
    end
    if (edge_number == window_last)
      window_end_time = $realtime;
    add_alternative(slot, model);
    if (pending_write)
      add_alternative(slot, model_next);
    if (edge_number == reset_fall_edge) begin
      add_alternative(slot, model_before_reset);
      sb_optional[slot] = 1'b1;
    end
  endfunction

  function automatic lane_key_t observed_lane(int k);
    lane_key_t key;
    key.valid0 = key_valid[2*k];
    key.valid1 = key_valid[2*k+1];
    key.tag0 = key_tag[8*k +: 4];
    key.tag1 = key_tag[8*k+4 +: 4];
    key.segment0 = key_data[160*k +: 80];
    key.segment1 = key_data[160*k+80 +: 80];
    return key;
  endfunction

  function automatic bit segment_allowed(int slot, int k, bit segment, lane_key_t seen);
    for (int a = 0; a < sb_alternatives[slot]; a++) begin
      lane_key_t expected;
      expected = sb_key[slot][a][k];
      if (segment == 0 && expected.valid0 && seen.tag0 == expected.tag0 && seen.segment0 == expected.segment0)
        return 1'b1;
      if (segment == 1 && expected.valid1 && seen.tag1 == expected.tag1 && seen.segment1 == expected.segment1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_keys(int edge_number);
    int header_edge;
    int slot;
    int delivered;

    // Zero while invalid
    for (int s = 0; s < KEY_SEGMENTS; s++) begin
      if (key_valid[s] !== 1'b1 && key_valid[s] !== 1'b0)
        fail($sformatf("key_valid[%0d] is unknown", s));
      else if (key_valid[s] === 1'b0 && (key_data[80*s +: 80] !== '0 || key_tag[4*s +: 4] !== '0))
        fail($sformatf("segment %0d is not zero while invalid: data %h tag %h", s, key_data[80*s +: 80], key_tag[4*s +: 4]));
    end

    header_edge = edge_number - LATENCY;
    slot = header_edge % DEPTH;
    if (header_edge < 1 || !sb_used[slot] || sb_edge[slot] != header_edge) begin
      if (key_valid !== '0)
        fail("key with no header");
      return;
    end

    delivered = 0;
    for (int k = 0; k < KEY_LANES; k++) begin
      lane_key_t seen;
      bit matched;
      seen = observed_lane(k);
      matched = 1'b0;
      for (int a = 0; a < sb_alternatives[slot]; a++)
        if (seen === sb_key[slot][a][k])
          matched = 1'b1;
      if (!matched && sb_optional[slot])
        matched = (!seen.valid0 || segment_allowed(slot, k, 1'b0, seen))
                  && (!seen.valid1 || segment_allowed(slot, k, 1'b1, seen));
      if (!matched) begin
        lane_key_t expected;
        expected = sb_key[slot][0][k];
        fail($sformatf("tile %0d lane %0d, header edge %0d (class %0d port %0d): seen v%b%b tags %h %h data %h %h, expected v%b%b tags %h %h data %h %h%s",
                       k / LANES, k % LANES, header_edge, sb_header[slot].packet_class, sb_header[slot].port,
                       seen.valid0, seen.valid1, seen.tag0, seen.tag1, seen.segment0, seen.segment1,
                       expected.valid0, expected.valid1, expected.tag0, expected.tag1, expected.segment0, expected.segment1,
                       sb_alternatives[slot] > 1 ? " (or another allowed key)" : ""));
      end
      if (seen.valid0 === 1'b1)
        delivered++;
    end
    keys_checked += delivered;
    if (header_edge >= window_first && header_edge <= window_last)
      window_keys += delivered;
    if (probe_edge > 0 && first_key_edge < 0 && delivered > 0)
      first_key_edge = edge_number;

    // Parity events that this header must have raised
    if (!sb_optional[slot]) begin
      for (int t = 0; t < TILES; t++) begin
        logic [15:0] must;
        must = '1;
        for (int a = 0; a < sb_alternatives[slot]; a++)
          must &= sb_must[slot][a][t];
        status_must[t] |= must;
      end
    end
    sb_used[slot] = 1'b0;
  endfunction

  function automatic logic [639:0] random_containers();
    logic [639:0] containers;
    for (int c = 0; c < CONTAINERS; c++) begin
      logic [31:0] r;
      r = rng.word();
      if (container_style == 0)
        containers[16*c +: 16] = r[31:16];
      else
        case (r[2:0])
          0, 1, 2: containers[16*c +: 16] = r[31:16];
          3, 4: containers[16*c +: 16] = {7'd0, r[24:16]};
          5: containers[16*c +: 16] = {r[31:28], 4'd0, r[23:16]};
          6: containers[16*c +: 16] = {r[31:28], 3'd0, r[24:16]};
          default: containers[16*c +: 16] = {r[31:30], 14'd0} | {12'd0, r[19:16]};
        endcase
    end
    return containers;
  endfunction

  function automatic header_t make_header();
    header_t header;
    if (directed.size() > 0)
      return directed.pop_front();
    header.valid = rng.chance(traffic_percent);
    header.containers = random_containers();
    header.packet_class = class_pool.size() > 0 ? class_pool[rng.below(class_pool.size())] : rng.below(CLASSES);
    header.port = port_pool.size() > 0 ? port_pool[rng.below(port_pool.size())] : rng.below(PORTS);
    return header;
  endfunction

  // Core clock side: keys seen at this edge, then the header sampled at it
  always @(posedge clk) begin
    core_edges++;
    if (core_edges == LATENCY + 2)
      judge_keys = 1'b1;
    if (judge_keys)
      check_keys(core_edges);
    record_header(core_edges, next_header);
    next_header = make_header();
    hdr_valid <= next_header.valid;
    hdr_container <= next_header.containers;
    hdr_class <= next_header.packet_class;
    hdr_port <= next_header.port;
  end

  // Register port. Only the requesting task drives it, because Verilator does
  // not order nonblocking assignments of two processes in one time step.

  function automatic void drive_port_idle();
    cfg_req <= 1'b0;
    cfg_write <= rng.word() & 1;
    cfg_addr <= rng.word();
    cfg_wdata <= rng.word();
  endfunction

  function automatic void capture_transfer();
    transfer_capture_time = $realtime;
    transfer_crossed = 0;
    if (!rst_n && core_reset_reg_edges <= SYNC_EDGES)
      transfer_crossed = 2;
    if (transfer_write) begin
      model_next = model.copy();
      model_next.write(transfer_address, transfer_data);
      pending_write = 1'b1;
      for (int t = 0; t < TILES; t++) begin
        status_may[t] |= model_next.event_may[t];
        transfer_events_must[t] = model_next.event_must[t];
      end

      // Headers near the write may see either value
      for (int slot = 0; slot < DEPTH; slot++)
        if (sb_used[slot] && sb_time[slot] > $realtime - 4.0 * period_ns - 0.001)
          add_alternative(slot, model_next);

      if (status_address(transfer_address))
        for (int t = 0; t < TILES; t++) begin
          may_since_clear[t] = '0;
          for (int slot = 0; slot < DEPTH; slot++)
            if (sb_used[slot])
              may_since_clear[t] |= sb_may[slot][t];
        end
    end else begin
      transfer_read_before = model.read(transfer_address);
      for (int t = 0; t < TILES; t++) begin
        status_may[t] |= model.event_may[t];
        transfer_status_must[t] = status_must[t];
      end
    end
  endfunction

  function automatic void check_status_read(int t, logic [31:0] data);
    if (data[31:16] !== '0 || (data[15:0] & ~model.tile[t].status_mask()) !== '0)
      fail($sformatf("STATUS of tile %0d reads %h, with bits outside its fields", t, data));
    else if (transfer_crossed != 0)
      return;
    else if ((data[15:0] & transfer_status_must[t]) !== transfer_status_must[t])
      fail($sformatf("STATUS of tile %0d reads %h, bits %h must be set", t, data, transfer_status_must[t]));
    else if ((data[15:0] & ~status_may[t]) !== '0)
      fail($sformatf("STATUS of tile %0d reads %h, only bits %h may be set", t, data, status_may[t]));
  endfunction

  function automatic void complete_write();
    int first_tile;
    int last_tile;
    if (cfg_rdata !== '0)
      fail($sformatf("write to %h acknowledged with read data %h", transfer_address, cfg_rdata));
    pending_write = 1'b0;
    if (transfer_crossed != 0) begin
      // The core reset met this write
      if (table_address(transfer_address))
        model.write(transfer_address, transfer_data);
      else if (transfer_crossed == 2 || transfer_address[11:0] == ADDR_COMMIT)
        transfer_uncertain = 1'b1;
      return;
    end
    model = model_next;
    for (int t = 0; t < TILES; t++)
      status_must[t] |= transfer_events_must[t];
    if (status_address(transfer_address)) begin
      first_tile = transfer_address[15:12] == ALL ? 0 : transfer_address[15:12];
      last_tile = transfer_address[15:12] == ALL ? TILES - 1 : transfer_address[15:12];
      for (int t = first_tile; t <= last_tile; t++) begin
        logic [15:0] cleared;
        cleared = transfer_data[15:0];
        status_must[t] &= ~cleared;
        status_may[t] = (status_may[t] & ~cleared) | (may_since_clear[t] & cleared) | status_must[t];
      end
    end
  endfunction

  function automatic void complete_read();
    logic [31:0] expected;
    int t;
    expected = model.read(transfer_address);
    if (model.unknown)
      fail($sformatf("read of %h reached a table word that was never written", transfer_address));
    for (int i = 0; i < TILES; i++) begin
      status_must[i] |= model.event_must[i];
      status_may[i] |= model.event_may[i];
    end
    if (!transfer_check_read)
      return;
    if (status_address(transfer_address)) begin
      t = transfer_address[15:12] == ALL ? 0 : transfer_address[15:12];
      check_status_read(t, transfer_rdata);
    end else if (transfer_crossed == 1) begin
      if (transfer_rdata !== expected && transfer_rdata !== transfer_read_before)
        fail($sformatf("read of %h across a core reset gave %h, expected %h or %h", transfer_address, transfer_rdata,
                       transfer_read_before, expected));
    end else if (transfer_crossed == 2) begin
      transfer_read_before = model_before_reset.read(transfer_address);
      if (transfer_rdata !== expected && transfer_rdata !== transfer_read_before)
        fail($sformatf("read of %h near a core reset gave %h, expected %h or %h", transfer_address, transfer_rdata,
                       transfer_read_before, expected));
    end else if (transfer_rdata !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", transfer_address, transfer_rdata, expected));
    end
  endfunction

  function automatic void complete_transfer();
    if (verbose)
      $display("%0.3f ns: %s %h data %h, acknowledged with %h after %0.3f ns", $realtime, transfer_write ? "write" : "read",
               transfer_address, transfer_data, cfg_rdata, $realtime - transfer_capture_time);
    transfer_rdata = cfg_rdata;
    transfer_acked = 1'b1;
    port_state = PORT_IDLE;
    last_ack_time = $realtime;
    if (transfer_write)
      complete_write();
    else
      complete_read();
    transfer_done = 1'b1;
  endfunction

  always @(posedge reg_clk) begin
    reg_edges++;
    if (!rst_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    if (reg_edges == SYNC_EDGES)
      judge_port = 1'b1;

    if (judge_port) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack is unknown");
      if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack === 1'b1 && ack_before === 1'b1)
        fail("cfg_ack high for more than one cycle");
      if (cfg_ack === 1'b1 && !rst_n && core_reset_reg_edges > SYNC_EDGES + 1)
        fail("cfg_ack while the core is in reset");
    end

    case (port_state)
      PORT_PRESENTED: begin
        if ($realtime > transfer_present_time) begin
          if (cfg_ack === 1'b1 && judge_port)
            fail("cfg_ack before the request was captured");
          capture_transfer();
          port_state = PORT_IN_FLIGHT;
          transfer_edges = 0;
        end
      end
      PORT_IN_FLIGHT: begin
        if (cfg_ack === 1'b1)
          complete_transfer();
        else if (rst_n && reg_rst_n) begin
          transfer_edges++;
          if (verbose && transfer_edges < 4)
            $display("%0.3f ns: waiting for cfg_ack, cfg_req %b cfg_addr %h", $realtime, cfg_req, cfg_addr);
          if (transfer_edges == ACK_TIMEOUT_EDGES)
            fail($sformatf("no cfg_ack for the transfer to %h", transfer_address));
        end
      end
      PORT_ABANDONED: begin
        if (cfg_ack === 1'b1)
          abandoned_ack = 1'b1;
        abandon_edges--;
        if (abandon_edges <= 0) begin
          port_state = PORT_IDLE;
          transfer_done = 1'b1;
        end
      end
      default: begin
        if (cfg_ack === 1'b1 && judge_port)
          fail("cfg_ack with no transfer");
      end
    endcase

    // A register reset abandons the transfer
    if (!reg_rst_n && transfer_present_time < reg_reset_fall_time
        && (port_state == PORT_PRESENTED || port_state == PORT_IN_FLIGHT)) begin
      port_state = PORT_ABANDONED;
      abandon_edges = 2;
      abandoned_ack = 1'b0;
      pending_write = 1'b0;
    end
    ack_before = cfg_ack;
  end

  task automatic reg_transfer(bit write, logic [15:0] address, logic [31:0] data);
    if (last_ack_time != $realtime)
      @(posedge reg_clk);
    transfer_write = write;
    transfer_address = address;
    transfer_data = data;
    transfer_done = 1'b0;
    transfer_acked = 1'b0;
    transfer_uncertain = 1'b0;
    transfer_crossed = 0;
    transfer_present_time = $realtime;
    port_state = PORT_PRESENTED;
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? data : rng.word();
    wait (transfer_done);
    drive_port_idle();
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    reg_transfer(1'b1, address, data);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, 32'd0);
    data = transfer_rdata;
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  function automatic logic [15:0] tile_address(logic [3:0] target, logic [11:0] offset);
    return {target, offset};
  endfunction

  function automatic logic [11:0] map_offset(int lane, int packet_class);
    return ADDR_LANE + LANE_STRIDE * lane + packet_class;
  endfunction

  function automatic logic [11:0] profile_offset(int lane, int entry, int word);
    return ADDR_LANE + LANE_STRIDE * lane + OFFSET_PROFILE + 4 * entry + word;
  endfunction

  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    reset_fall_edge = core_edges + 1;
    model_before_reset = model.copy();
    model.core_reset();
    if (pending_write)
      model_next.core_reset();
    if (port_state == PORT_IN_FLIGHT)
      transfer_crossed = 1;
    else if (port_state == PORT_PRESENTED)
      transfer_crossed = 2;
    for (int slot = 0; slot < DEPTH; slot++)
      if (sb_used[slot])
        sb_optional[slot] = 1'b1;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      status_must[t] = '0;
      status_may[t] = '0;
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic reg_reset_pulse(real length_ns);
    reg_rst_n = 1'b0;
    reg_reset_fall_time = $realtime;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Both resets from time zero, at their minimum length and a little more by seed
  task automatic initial_reset();
    real core_ns;
    real reg_ns;
    core_ns = RST_MIN_NS + 0.001 * rng.below(3000);
    reg_ns = REG_RST_MIN_NS + 0.001 * rng.below(3000);
    reset_fall_time = 0.0;
    reg_reset_fall_time = 0.0;
    reset_fall_edge = 1;
    model_before_reset = model.copy();
    fork
      begin
        #(core_ns);
        core_reset_release();
      end
      begin
        #(reg_ns);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic drain();
    traffic_percent = 0;
    wait_core(LATENCY + 4);
  endtask

  // Configuration

  task automatic write_ranges(logic [3:0] target);
    for (int r = 0; r < RANGES; r++) begin
      logic [15:0] low;
      logic [15:0] high;
      low = rng.below(400);
      case (r % 4)
        0: high = low;
        1: high = low + rng.below(300);
        2: begin
          high = low;
          low = high + 1 + rng.below(50);
        end
        default: begin
          low = rng.chance(50) ? 16'd0 : low;
          high = rng.chance(50) ? 16'hFFFF : 16'h4000 + rng.below(16'h8000);
        end
      endcase
      reg_write(tile_address(target, ADDR_RANGE + r), {high, low});
    end
  endtask

  task automatic write_port_classes(logic [3:0] target, int count);
    for (int p = 0; p < count; p++)
      reg_write(tile_address(target, ADDR_PORT_CLASS + p), rng.word());
  endtask

  task automatic write_profile(logic [3:0] target, int lane, int entry, logic [47:0] ids, bit two_segments,
                               logic [1:0] chain, logic [2:0] key_type);
    reg_write(tile_address(target, ADDR_STAGE0), {rng.word() & 32'hFF00_0000, ids[23:0]});
    reg_write(tile_address(target, ADDR_STAGE1), {2'b00, key_type, chain, two_segments, ids[47:24]});
    reg_write(tile_address(target, ADDR_COMMIT), {26'd0, lane[1:0], entry[3:0]});
  endtask

  function automatic logic [23:0] random_four();
    logic [47:0] ids;
    ids = random_ids(4);
    return ids[23:0];
  endfunction

  function automatic logic [47:0] random_ids(int fields);
    logic [47:0] ids;
    ids = '0;
    for (int slot = 0; slot < fields; slot++)
      ids[6*slot +: 6] = rng.below(64);
    return ids;
  endfunction

  // Crossbar profiles: index k puts container (k + 5*slot + 8*lane) mod 40 into each
  // slot, so that 40 consecutive indices bring every container into every slot of a
  // lane, and the lanes differ in every entry
  function automatic logic [47:0] crossbar_ids(int lane, int index, int fields);
    logic [47:0] ids;
    ids = '0;
    for (int slot = 0; slot < fields; slot++)
      ids[6*slot +: 6] = 6'(1 + (index + 5 * slot + 8 * lane) % CONTAINERS);
    return ids;
  endfunction

  // First crossbar index of each run, so that the runs together reach all 40
  function automatic int crossbar_base();
    case (test_name)
      "workload": return 0;
      "parity": return 19;
      "lane_toggle": return 24;
      "reset_traffic": return 28;
      "reset_min": return seed % 2 == 1 ? 32 : 36;
      default: return 0;
    endcase
  endfunction

  task automatic write_crossbar_profile(logic [3:0] target, int lane, int entry);
    write_profile(target, lane, entry, crossbar_ids(lane, crossbar_next[lane], SLOTS), 1'b1, rng.below(4), rng.below(8));
    crossbar_next[lane]++;
  endtask

  // Slots 0 to 3 staged tile by tile and the rest in every tile at once, so that
  // one commit gives each tile its own entry
  task automatic write_tile_profiles(int lane, int entry, int index);
    logic [47:0] ids;
    ids = crossbar_ids(lane, index, SLOTS);
    for (int t = 0; t < TILES; t++) begin
      logic [47:0] tile_ids;
      tile_ids = crossbar_ids(lane, index + CONTAINERS - 3 * t, 4);
      reg_write(tile_address(t, ADDR_STAGE0), {rng.word() & 32'hFF00_0000, tile_ids[23:0]});
    end
    reg_write(tile_address(ALL, ADDR_STAGE1), {2'b00, 3'(rng.below(8)), 2'(rng.below(4)), 1'b1, ids[47:24]});
    reg_write(tile_address(ALL, ADDR_COMMIT), {26'd0, lane[1:0], entry[3:0]});
  endtask

  // Range fields that differ from tile to tile, so that a swapped tile shows
  function automatic logic [5:0] tile_range_field(int t);
    logic [5:0] fields[TILES] = '{6'd41, 6'd2, 6'd55, 6'd0, 6'd45, 6'd40, 6'd63, 6'd20};
    return fields[t];
  endfunction

  task automatic write_range_fields();
    for (int t = 0; t < TILES; t++)
      reg_write(tile_address(t, ADDR_RANGE_FIELD), {26'd0, tile_range_field(t)});
  endtask

  task automatic set_pools(int classes, int ports);
    class_pool.delete();
    port_pool.delete();
    for (int c = 0; c < classes; c++)
      class_pool.push_back((c * 17 + 3) % CLASSES);
    for (int p = 0; p < ports; p++)
      port_pool.push_back(p);
  endtask

  // Lean bring-up: every range word, the ports and classes in the pools, four
  // crossbar profiles a lane, each named by a class
  task automatic bring_up_lean();
    write_ranges(ALL);
    write_port_classes(ALL, port_pool.size());
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < LEAN_ENTRIES; e++)
        write_crossbar_profile(ALL, l, e);
      foreach (class_pool[i])
        reg_write(tile_address(ALL, map_offset(l, class_pool[i])), 32'h10 | (i + l) % LEAN_ENTRIES);
    end
    write_range_fields();
    reg_write(tile_address(ALL, ADDR_STATUS), 32'hFFFF);
  endtask

  task automatic enable_lanes(logic [3:0] target, int mask);
    reg_write(tile_address(target, ADDR_CONTROL), mask);
  endtask

  task automatic check_status_all();
    for (int t = 0; t < TILES; t++)
      reg_check(tile_address(t, ADDR_STATUS));
  endtask

  // Hand-worked key of the interface document's layout
  task automatic check_model_examples();
    kb_model example;
    header_t header;
    lane_key_t key;
    example = new(LANES);
    example.write(16'h0002, 32'd41);
    example.write(16'h0040, 32'h00C8_0064);
    example.write(16'h0041, 32'h0096_0096);
    example.write(16'h0042, 32'h0096_0097);
    example.write(16'h0043, 32'h0095_0000);
    example.write(16'h0044, 32'hFFFF_A096);
    for (int r = 5; r < RANGES; r++)
      example.write(16'h0040 + r, 32'hFFFF_0000);
    example.write(16'h0085, 32'h5A);
    example.write(16'h0207, 32'h13);
    example.write(16'h0004, 32'h00A3_6A81);
    example.write(16'h0005, 32'h2DD3_F500);
    example.write(16'h0006, 32'h0000_0003);
    example.write(16'h0000, 32'h1);
    header = '0;
    header.valid = 1'b1;
    header.packet_class = 7;
    header.port = 5;
    header.containers[16*0 +: 16] = 16'hA096;
    header.containers[16*1 +: 16] = 16'h1234;
    header.containers[16*10 +: 16] = 16'hBEEF;
    header.containers[16*11 +: 16] = 16'hC0DE;
    header.containers[16*19 +: 16] = 16'h5555;
    header.containers[16*39 +: 16] = 16'hFACE;
    example.lookup(header);
    key = example.keys[0];
    if (!key.valid0 || !key.valid1 || key.tag0 != 4'h8 || key.tag1 != 4'hB
        || key.segment0 != 80'h3D5A_FFE3_A096_0234_0034 || key.segment1 != 80'hFACE_0000_5555_00EF_00DE)
      fail($sformatf("model example key: v%b%b tags %h %h data %h %h", key.valid0, key.valid1, key.tag0, key.tag1,
                     key.segment0, key.segment1));
    if (example.read(16'h028C) != 32'h809C_1040 || example.read(16'h028D) != 32'h802C_A4C0
        || example.read(16'h028E) != 32'h73F0_F37F || example.read(16'h028F) != 32'h8000_002D)
      fail("model example profile words");

    // One-segment profile with a field in slot 5 is refused
    example.write(16'h0004, 32'h0000_0041);
    example.write(16'h0005, 32'h0000_0500);
    example.write(16'h0006, 32'h0000_0003);
    if (example.event_must[0] != 16'h2000 || example.read(16'h028C) != 32'h809C_1040)
      fail("model example refused commit");

    // Bad port class word drops both lanes
    example.write(16'h0000, 32'h103);
    example.write(16'h0085, 32'h5A);
    example.write(16'h0000, 32'h3);
    example.write(16'h0307, 32'h13);
    example.lookup(header);
    if (example.keys[0].valid0 || example.keys[1].valid0 || example.event_must[0] != 16'h0200)
      fail("model example port class parity");
  endtask

  // Runs

  task automatic run_workload();
    set_pools(CLASSES, PORTS);
    container_style = 0;
    write_ranges(ALL);
    write_port_classes(ALL, PORTS);

    // Every entry of every lane, and every class
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++)
        write_crossbar_profile(ALL, l, e);
      for (int c = 0; c < CLASSES; c++)
        reg_write(tile_address(ALL, map_offset(l, c)), 32'h10 | (c + 7 * l) % ENTRIES);
    end
    write_range_fields();
    reg_write(tile_address(ALL, ADDR_STATUS), 32'hFFFF);
    enable_lanes(ALL, (1 << LANES) - 1);

    // Latency of a lone header
    wait_core(4);
    probe_armed = 1'b1;
    directed.push_back(make_header());
    directed[0].valid = 1'b1;
    wait_core(LATENCY + 6);

    // Sustained window of back-to-back headers
    window_cycles_armed = 1200;
    traffic_percent = 100;
    wait (window_last > 0 && core_edges > window_last);

    // Entries rewritten under traffic: three more crossbar profiles a lane, and
    // one entry a lane that differs from tile to tile
    for (int i = 0; i < 3; i++)
      for (int l = 0; l < LANES; l++)
        write_crossbar_profile(ALL, l, (3 * i + 5 * l) % ENTRIES);
    for (int l = 0; l < LANES; l++)
      write_tile_profiles(l, (4 + 5 * l) % ENTRIES, (4 + 5 * l) % ENTRIES);

    // Every class map word again with all five bits and the parity bit the
    // other way, so every class is now disabled and only the parity check
    // reads the words
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < CLASSES; c++)
        reg_write(tile_address(ALL, map_offset(l, c)), 32'(((c + 7 * l) % ENTRIES) ^ 15));
    wait_core(200);
    drain();
    check_status_all();
    $display("FIGURE key_rate_pct %0d", window_keys * 100 / (window_cycles_armed * KEY_LANES));
    $display("FIGURE latency_cycles %0d", first_key_edge - probe_edge);
    $display("FIGURE window_start_ns %0d", longint'(window_start_time));
    $display("FIGURE window_end_ns %0d", longint'(window_end_time));
    if (window_keys * 100 / (window_cycles_armed * KEY_LANES) < 100)
      fail("key rate under one key a lane each cycle");
    if (first_key_edge < 0 || first_key_edge - probe_edge > 9)
      fail("latency over 9 cycles");
  endtask

  task automatic check_profile_entry(logic [3:0] target, int lane, int entry);
    for (int w = 0; w < 4; w++)
      reg_check(tile_address(target, profile_offset(lane, entry, w)));
  endtask

  task automatic run_registers();
    logic [11:0] control_offsets[6] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_RANGE_FIELD, ADDR_STAGE0, ADDR_STAGE1, ADDR_COMMIT};
    int index_words[8] = '{0, 1, 2, 4, 8, 16, 32, 63};
    logic [15:0] unmapped[16] = '{16'h0003, 16'h0007, 16'h003F, 16'h0050, 16'h00C0, 16'h01FF, 16'h0240, 16'h02C0,
                                  16'h03FF, 16'h0400, 16'h0FFF, 16'h8002, 16'h8FFF, 16'h9002, 16'hE002, 16'hF0C0};
    int t;
    int other;
    int lane;
    int entry;
    logic [31:0] value;
    t = rng.below(TILES);
    other = (t + 1 + rng.below(TILES - 1)) % TILES;

    // Reset values
    foreach (control_offsets[j])
      reg_check(tile_address(t, control_offsets[j]));
    reg_check(tile_address(other, ADDR_CONTROL));
    reg_check(ADDR_ID);
    reg_check(ADDR_SCRATCH);

    // Registers read back
    reg_write(tile_address(t, ADDR_CONTROL), 32'hFFFF_FFFF);
    reg_check(tile_address(t, ADDR_CONTROL));
    reg_write(tile_address(t, ADDR_CONTROL), 32'h0);
    reg_write(tile_address(t, ADDR_RANGE_FIELD), 32'hFFFF_FFEA);
    reg_check(tile_address(t, ADDR_RANGE_FIELD));
    reg_write(ADDR_SCRATCH, rng.word());
    reg_check(ADDR_SCRATCH);
    reg_write(ADDR_ID, rng.word());
    reg_check(ADDR_ID);

    // Table words on every index bit, written to every tile and then to one
    reg_write(tile_address(ALL, ADDR_RANGE + 5), rng.word());
    reg_write(tile_address(ALL, ADDR_PORT_CLASS + 37), rng.word());
    for (int l = 0; l < LANES; l++)
      reg_write(tile_address(ALL, map_offset(l, 21)), rng.word());
    for (int i = 0; i < 5; i++)
      reg_write(tile_address(t, ADDR_RANGE + (i == 4 ? 15 : 1 << i) - (i == 0 ? 1 : 0)), rng.word());
    reg_write(tile_address(t, ADDR_RANGE + 5), rng.word());
    foreach (index_words[i])
      reg_write(tile_address(t, ADDR_PORT_CLASS + index_words[i]), rng.word());
    reg_write(tile_address(t, ADDR_PORT_CLASS + 37), rng.word());
    for (int l = 0; l < LANES; l++) begin
      foreach (index_words[i])
        reg_write(tile_address(t, map_offset(l, index_words[i])), rng.word());
      reg_write(tile_address(t, map_offset(l, 21)), rng.word());
    end
    for (int i = 0; i < 5; i++)
      reg_check(tile_address(t, ADDR_RANGE + (i == 4 ? 15 : 1 << i) - (i == 0 ? 1 : 0)));
    reg_check(tile_address(t, ADDR_RANGE + 5));
    reg_check(tile_address(other, ADDR_RANGE + 5));
    foreach (index_words[i])
      reg_check(tile_address(t, ADDR_PORT_CLASS + index_words[i]));
    reg_check(tile_address(other, ADDR_PORT_CLASS + 37));
    for (int l = 0; l < LANES; l++) begin
      foreach (index_words[i])
        reg_check(tile_address(t, map_offset(l, index_words[i])));
      reg_check(tile_address(other, map_offset(l, 21)));
    end

    // Profile staging flags and commit
    lane = rng.below(LANES);
    entry = 1 + rng.below(14);
    reg_write(tile_address(t, ADDR_STAGE0), 32'hFFFF_FFFF);
    reg_check(tile_address(t, ADDR_COMMIT));
    reg_check(tile_address(t, ADDR_STAGE0));
    reg_write(tile_address(t, ADDR_STAGE1), 32'hC000_0000 | rng.word());
    reg_check(tile_address(t, ADDR_COMMIT));
    reg_check(tile_address(t, ADDR_STAGE1));
    reg_write(tile_address(t, ADDR_STAGE0), rng.word());
    reg_write(tile_address(t, ADDR_COMMIT), {26'd0, lane[1:0], entry[3:0]});
    reg_check(tile_address(t, ADDR_COMMIT));
    reg_check(tile_address(t, ADDR_STATUS));
    check_profile_entry(t, lane, entry);
    write_profile(t, (lane + 1) % LANES, 15, random_ids(8), 1'b1, rng.below(4), rng.below(8));
    write_profile(t, lane, 0, random_ids(8), 1'b1, rng.below(4), rng.below(8));
    check_profile_entry(t, (lane + 1) % LANES, 15);
    check_profile_entry(t, lane, 0);

    // Refused commits leave the entry
    reg_write(tile_address(t, ADDR_STAGE1), {2'b00, 3'd5, 2'd1, 1'b1, random_four()});
    reg_write(tile_address(t, ADDR_COMMIT), {26'd0, lane[1:0], entry[3:0]});
    reg_check(tile_address(t, ADDR_STATUS));
    reg_write(tile_address(t, ADDR_STAGE0), random_ids(4));
    reg_write(tile_address(t, ADDR_COMMIT), {26'd0, lane[1:0], entry[3:0]});
    reg_write(tile_address(t, ADDR_STATUS), 32'h0000_0000);
    reg_check(tile_address(t, ADDR_STATUS));
    reg_write(tile_address(t, ADDR_STATUS), 32'h0000_1000);
    reg_check(tile_address(t, ADDR_STATUS));
    for (int bad_lane = LANES; bad_lane < 4; bad_lane++) begin
      reg_write(tile_address(t, ADDR_STAGE0), random_ids(4));
      reg_write(tile_address(t, ADDR_STAGE1), {2'b00, 3'd2, 2'd2, 1'b1, random_four()});
      reg_write(tile_address(t, ADDR_COMMIT), {26'd0, bad_lane[1:0], entry[3:0]});
      reg_check(tile_address(t, ADDR_STATUS));
      reg_write(tile_address(t, ADDR_STATUS), 32'h0000_1000);
    end
    reg_write(tile_address(t, ADDR_STAGE0), {8'd0, random_four() | 24'h040000});
    reg_write(tile_address(t, ADDR_STAGE1), 32'd0);
    reg_write(tile_address(t, ADDR_COMMIT), {26'd0, lane[1:0], entry[3:0]});
    reg_check(tile_address(t, ADDR_STATUS));
    reg_write(tile_address(t, ADDR_STAGE0), random_ids(3));
    reg_write(tile_address(t, ADDR_STAGE1), 32'hC000_0000);
    reg_write(tile_address(t, ADDR_COMMIT), {26'd0, lane[1:0], entry[3:0]});
    reg_write(tile_address(t, ADDR_STATUS), 32'h0000_1000);
    reg_check(tile_address(t, ADDR_STATUS));
    reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF_FFFF);
    reg_check(tile_address(t, ADDR_STATUS));
    check_profile_entry(t, lane, entry);

    // Unmapped addresses read zero and ignore writes; the profile is read only
    foreach (unmapped[i]) begin
      logic [15:0] address;
      address = unmapped[i];
      if (address[15:12] != TARGET_TOP && address[15:12] < TILES)
        address[15:12] = t;
      reg_write(address, rng.word());
      reg_check(address);
    end
    reg_write(tile_address(t, profile_offset(lane, entry, 1)), rng.word());
    foreach (control_offsets[j])
      reg_check(tile_address(t, control_offsets[j]));
    reg_check(tile_address(1, ADDR_RANGE_FIELD));
    reg_check(tile_address(6, ADDR_RANGE_FIELD));
    reg_check(tile_address(t, ADDR_PORT_CLASS));
    reg_check(tile_address(t, map_offset(0, 0)));
    check_profile_entry(t, lane, entry);

    // Broadcast read returns tile 0
    reg_write(tile_address(ALL, ADDR_RANGE_FIELD), 32'd17);
    reg_write(tile_address(0, ADDR_RANGE_FIELD), 32'd58);
    reg_check(tile_address(ALL, ADDR_RANGE_FIELD));
    reg_check(tile_address(t == 0 ? 3 : t, ADDR_RANGE_FIELD));

    // Every read data bit at 0 and at 1 from every tile
    value = rng.word();
    reg_write(tile_address(ALL, ADDR_RANGE + 14), value);
    reg_write(tile_address(ALL, ADDR_RANGE + 15), ~value);
    for (int tile = 0; tile < TILES; tile++) begin
      reg_check(tile_address(tile, ADDR_RANGE + 14));
      reg_check(tile_address(tile, ADDR_RANGE + 15));
    end
  endtask

  task automatic plant_bad_word(logic [3:0] target, logic [11:0] offset, logic [31:0] data);
    logic [31:0] control;
    control = {23'd0, 1'b1, 5'd0, model.tile[target == ALL ? 0 : target].lane_enable};
    reg_write(tile_address(target, ADDR_CONTROL), control);
    reg_write(tile_address(target, offset), data);
    reg_write(tile_address(target, ADDR_CONTROL), control & 32'hFF);
  endtask

  // Bad words in use by traffic: every tile's STATUS is set
  task automatic traffic_status_all();
    wait_core(40);
    check_status_all();
  endtask

  // After the repair the bits stay set, a write of 0 leaves them and a write of 1 clears them
  task automatic clear_sequence(logic [15:0] bits);
    reg_check(tile_address(rng.below(TILES), ADDR_STATUS));
    reg_write(tile_address(ALL, ADDR_STATUS), ~{16'd0, bits});
    reg_check(tile_address(rng.below(TILES), ADDR_STATUS));
    reg_write(tile_address(ALL, ADDR_STATUS), {16'd0, bits});
  endtask

  task automatic run_parity();
    int tiles[2];
    int all_lanes;
    int planted[MAX_LANES];
    logic [15:0] bits;
    logic [31:0] word;
    all_lanes = (1 << LANES) - 1;
    tiles[0] = rng.below(TILES);
    tiles[1] = (tiles[0] + 1 + rng.below(TILES - 1)) % TILES;
    set_pools(4, 4);
    container_style = 1;
    bring_up_lean();
    enable_lanes(ALL, all_lanes);
    traffic_percent = 70;

    // In every tile at once, a bad class map word and a bad profile entry in each lane
    bits = '0;
    reg_write(tile_address(ALL, ADDR_CONTROL), 32'h100 | all_lanes);
    for (int l = 0; l < LANES; l++) begin
      planted[l] = model.tile[0].class_map[l][class_pool[2]][3:0];
      reg_write(tile_address(ALL, map_offset(l, class_pool[1])), model.tile[0].class_map[l][class_pool[1]]);
      write_profile(ALL, l, planted[l], random_ids(8), 1'b1, rng.below(4), rng.below(8));
      bits |= 16'(1 << l) | 16'(1 << (STATUS_PROFILE + l));
    end
    reg_write(tile_address(ALL, ADDR_CONTROL), all_lanes);
    traffic_status_all();
    for (int l = 0; l < LANES; l++) begin
      reg_write(tile_address(ALL, map_offset(l, class_pool[1])), model.tile[0].class_map[l][class_pool[1]]);
      write_crossbar_profile(ALL, l, planted[l]);
    end
    clear_sequence(bits);

    // Range word and port class word in every tile drop every lane
    word = model.tile[0].range_word[9];
    plant_bad_word(ALL, ADDR_RANGE + 9, word);
    traffic_status_all();
    reg_write(tile_address(ALL, ADDR_RANGE + 9), word);
    clear_sequence(16'(1 << STATUS_RANGE));
    word = model.tile[0].port_class[port_pool[2]];
    plant_bad_word(ALL, ADDR_PORT_CLASS + port_pool[2], word);
    traffic_status_all();
    reg_write(tile_address(ALL, ADDR_PORT_CLASS + port_pool[2]), word);
    clear_sequence(16'(1 << STATUS_PORT));

    // Register reads of bad words, in a tile with its lanes disabled
    reg_write(tile_address(tiles[0], ADDR_CONTROL), 32'h100);
    reg_write(tile_address(tiles[0], map_offset(LANES - 1, 50)), 32'h1F);
    reg_write(tile_address(tiles[0], ADDR_PORT_CLASS + 60), 32'hA5);
    reg_write(tile_address(tiles[0], ADDR_RANGE + 3), model.tile[tiles[0]].range_word[3]);
    write_profile(tiles[0], 0, 1, random_ids(8), 1'b1, 2'd1, 3'd1);
    reg_write(tile_address(tiles[0], ADDR_CONTROL), 32'h0);
    reg_write(tile_address(tiles[0], ADDR_STATUS), 32'hFFFF);
    reg_check(tile_address(tiles[0], map_offset(LANES - 1, 50)));
    reg_check(tile_address(tiles[0], ADDR_PORT_CLASS + 60));
    reg_check(tile_address(tiles[0], ADDR_RANGE + 3));
    reg_check(tile_address(tiles[0], profile_offset(0, 1, 2)));
    reg_check(tile_address(tiles[0], ADDR_STATUS));
    reg_write(tile_address(tiles[0], ADDR_RANGE + 3), model.tile[tiles[0]].range_word[3]);
    reg_write(tile_address(tiles[0], ADDR_STATUS), 32'hFFFF);

    // A bad port class word that traffic has read must not show again after repair
    plant_bad_word(tiles[1], ADDR_PORT_CLASS + port_pool[0], model.tile[tiles[1]].port_class[port_pool[0]]);
    wait_core(30);
    reg_check(tile_address(tiles[1], ADDR_STATUS));
    reg_write(tile_address(tiles[1], ADDR_CONTROL), 32'h0);
    traffic_percent = 0;
    reg_write(tile_address(tiles[1], ADDR_PORT_CLASS + port_pool[0]), model.tile[tiles[1]].port_class[port_pool[0]]);
    reg_write(tile_address(tiles[1], ADDR_STATUS), 32'hFFFF);
    reg_write(tile_address(tiles[1], ADDR_CONTROL), 32'h1 << rng.below(LANES));
    wait_core(20);
    reg_check(tile_address(tiles[1], ADDR_STATUS));
    traffic_percent = 70;
    wait_core(30);
    reg_check(tile_address(tiles[1], ADDR_STATUS));
    drain();
    check_status_all();
  endtask

  task automatic run_lane_toggle();
    int t;
    int all_lanes;
    int mask;
    all_lanes = (1 << LANES) - 1;
    set_pools(6, 6);
    container_style = 1;
    bring_up_lean();
    enable_lanes(ALL, all_lanes);
    traffic_percent = 100;
    wait_core(20);

    // One tile down to its last lane, that one too with packets in flight, and back
    t = rng.below(TILES);
    mask = all_lanes;
    for (int l = 0; l < LANES; l++) begin
      mask &= ~(1 << ((l + t) % LANES));
      enable_lanes(t, mask);
      wait_core(rng.below(12));
    end
    wait_core(LATENCY);
    enable_lanes(t, 1 << rng.below(LANES));
    enable_lanes(t, all_lanes);

    // Every lane at once, then at random
    enable_lanes(ALL, 0);
    wait_core(rng.below(8));
    enable_lanes(ALL, all_lanes);
    for (int i = 0; i < 6; i++)
      enable_lanes(rng.chance(50) ? ALL : rng.below(TILES), rng.below(all_lanes + 1));
    traffic_percent = 40;
    for (int i = 0; i < 3; i++)
      enable_lanes(rng.below(TILES), rng.below(all_lanes + 1));
    enable_lanes(ALL, all_lanes);
    wait_core(20);
  endtask

  // Range words for boundary cases, on fields that share their container
  task automatic write_boundary_ranges();
    logic [31:0] words[RANGES] = '{
      {16'd200, 16'd100}, {16'd150, 16'd150}, {16'd150, 16'd151}, {16'd0, 16'd0},
      {16'hFFFF, 16'hFFFF}, {16'hFFFF, 16'd0}, {16'd149, 16'd149}, {16'd151, 16'd151},
      {16'hFFFF, 16'd200}, {16'd300, 16'd201}, {16'hA096, 16'hA096}, {16'd99, 16'd1},
      {16'h7FFF, 16'h8000}, {16'h00FF, 16'h00FF}, {16'h0FFF, 16'h07FF}, {16'h01FF, 16'h0100}};
    for (int r = 0; r < RANGES; r++)
      reg_write(tile_address(ALL, ADDR_RANGE + r), words[r]);
  endtask

  function automatic header_t boundary_header();
    logic [15:0] values[12] = '{16'd0, 16'd1, 16'd99, 16'd100, 16'd149, 16'd150, 16'd151, 16'd200, 16'd201,
                                16'h0FFF, 16'h00FF, 16'h07FF};
    header_t header;
    header = make_header();
    header.valid = 1'b1;
    for (int c = 0; c < 12; c++)
      header.containers[16*c +: 16] = {rng.chance(80) ? 4'(1 + rng.below(15)) : 4'd0, 12'd0} | values[rng.below(12)];
    header.containers[16*39 +: 16] = rng.chance(50) ? 16'd150 : 16'hA096;
    return header;
  endfunction

  task automatic run_profiles();
    logic [5:0] fields[TILES] = '{6'd46, 6'd56, 6'd6, 6'd0, 6'd52, 6'd40, 6'd63, 6'd41};
    int enabled[$];
    set_pools(4, 4);
    container_style = 1;
    write_boundary_ranges();
    write_port_classes(ALL, port_pool.size());
    for (int t = 0; t < TILES; t++)
      reg_write(tile_address(t, ADDR_RANGE_FIELD), fields[t]);

    // One-segment profiles with at most three fields, and one two-segment profile
    write_profile(ALL, 0, 0, random_ids(3), 1'b0, 2'd1, 3'd3);
    write_profile(ALL, 0, 1, random_ids(2), 1'b0, 2'd2, 3'd5);
    write_profile(ALL, 1, 0, random_ids(8), 1'b1, 2'd3, 3'd7);
    write_profile(ALL, 1, 1, random_ids(3) | 48'd1, 1'b0, 2'd0, 3'd1);
    for (int l = 2; l < LANES; l++)
      for (int e = 0; e < 2; e++)
        write_profile(ALL, l, e, random_ids(3 - e), 1'b0, l + e, 3'd2);

    // Lane 0 maps every class, a few of them enabled
    for (int c = 0; c < CLASSES; c++) begin
      bit enable;
      enable = (c % 13) == 4;
      if (enable)
        enabled.push_back(c);
      reg_write(tile_address(ALL, map_offset(0, c)), enable ? 32'h10 | (c & 1) : rng.word() & 32'hFFFF_FFEF);
    end
    for (int l = 1; l < LANES; l++)
      foreach (enabled[i])
        reg_write(tile_address(ALL, map_offset(l, enabled[i])), 32'h10 | ((i + l) & 1));
    reg_write(tile_address(ALL, ADDR_STATUS), 32'hFFFF);

    // Every class on lane 0
    class_pool.delete();
    enable_lanes(ALL, 1);
    traffic_percent = 80;
    wait_core(60);
    for (int i = 0; i < 40; i++)
      directed.push_back(boundary_header());
    wait_core(60);

    // Both lanes on the enabled classes
    traffic_percent = 0;
    wait_core(4);
    class_pool = enabled;
    enable_lanes(ALL, (1 << LANES) - 1);
    traffic_percent = 80;
    for (int i = 0; i < 40; i++)
      directed.push_back(boundary_header());
    wait_core(60);

    // Refused one-segment commits while traffic runs: exactly two fields, in
    // slots 0 and 5, and then four fields
    write_profile(ALL, 0, 0, 48'(1 + rng.below(63)) | (48'd20 << 30), 1'b0, 2'd1, 3'd3);
    check_status_all();
    write_profile(ALL, 1, 1, random_ids(3) | (48'd7 << 18), 1'b0, 2'd0, 3'd1);
    reg_check(tile_address(rng.below(TILES), ADDR_STATUS));
    check_profile_entry(rng.below(TILES), 0, 0);
    check_profile_entry(rng.below(TILES), 1, 1);
    reg_write(tile_address(ALL, ADDR_STATUS), 32'hFFFF);
    wait_core(40);
    drain();
    check_status_all();
  endtask

  // A write that a reset abandoned or left open may or may not have been
  // performed: read the word back and accept either value.
  task automatic settle_open_write();
    bit open;
    logic [15:0] address;
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] mask;
    wait (transfer_done);
    open = transfer_write && (transfer_uncertain || !transfer_acked);
    address = transfer_address;
    written = transfer_data;
    if (!open)
      return;
    previous = model.read(address);
    transfer_check_read = 1'b0;
    reg_read(address, data);
    transfer_check_read = 1'b1;
    mask = 32'h0;
    if (address == ADDR_SCRATCH)
      mask = 32'hFFFF_FFFF;
    else if (address[11:0] >= ADDR_PORT_CLASS && address[11:0] < ADDR_PORT_CLASS + PORTS)
      mask = 32'hFF;
    if ((data & mask) === (written & mask) && (data & mask) !== (previous & mask))
      model.write(address, written);
    else if ((data & mask) !== (previous & mask))
      fail($sformatf("%h reads %h after a write that a reset left open, expected %h or %h", address, data, previous, written));
  endtask

  // Each reset alone in mid-traffic, with a request waiting for its end
  task automatic run_reset_traffic();
    logic [31:0] value;
    int t;
    set_pools(4, 4);
    container_style = 1;
    bring_up_lean();
    reg_write(ADDR_SCRATCH, rng.word());
    enable_lanes(ALL, (1 << LANES) - 1);
    traffic_percent = 90;

    // Registers away from their reset values
    reg_write(tile_address(ALL, ADDR_COMMIT), 32'h3F);
    reg_write(tile_address(ALL, ADDR_STAGE0), rng.word());
    reg_write(tile_address(ALL, ADDR_STAGE1), rng.word());
    wait_core(10);

    // Core reset alone
    t = rng.below(TILES);
    fork
      core_reset_pulse(RST_MIN_NS + 0.001 * rng.below(4000));
      begin
        wait_reg(1 + SYNC_EDGES);
        reg_check(tile_address(rng.below(TILES), ADDR_PORT_CLASS + port_pool[1]));
      end
    join
    reg_check(ADDR_SCRATCH);
    check_status_all();
    reg_check(tile_address(t, ADDR_CONTROL));
    reg_check(tile_address(t, ADDR_RANGE_FIELD));
    reg_check(tile_address(t, ADDR_STAGE0));
    reg_check(tile_address(t, ADDR_STAGE1));
    reg_check(tile_address(t, ADDR_COMMIT));

    // Tables kept their words, the range field is back to zero
    enable_lanes(ALL, (1 << LANES) - 1);
    wait_core(40);

    // Register reset alone, abandoning a write, with the next request waiting for its end
    value = rng.word();
    fork
      reg_write(ADDR_SCRATCH, value);
      begin
        wait_reg(2);
        reg_reset_pulse(REG_RST_MIN_NS + 4.0 + 0.001 * rng.below(4000));
      end
    join_any
    settle_open_write();
    wait (reg_rst_n === 1'b1);
    reg_check(tile_address(rng.below(TILES), ADDR_CONTROL));
    wait_core(30);

    // A core reset between the staging writes leaves the entry
    reg_write(tile_address(ALL, ADDR_STAGE0), random_ids(4));
    core_reset_pulse(RST_MIN_NS);
    reg_write(tile_address(ALL, ADDR_STAGE1), {2'b00, 3'd4, 2'd2, 1'b1, random_four()});
    reg_write(tile_address(ALL, ADDR_COMMIT), 32'h0000_0000);
    reg_check(tile_address(rng.below(TILES), ADDR_STATUS));
    check_profile_entry(rng.below(TILES), 0, 0);
    enable_lanes(ALL, (1 << LANES) - 1);
    wait_core(30);
  endtask

  // Random resets at their minimum length, alone and together
  task automatic run_reset_min();
    set_pools(4, 4);
    container_style = 1;
    bring_up_lean();
    enable_lanes(ALL, (1 << LANES) - 1);
    for (int round = 0; round < 4; round++) begin
      int choice;
      logic [15:0] address;
      choice = rng.below(3);
      traffic_percent = rng.below(101);
      wait_core(10 + rng.below(30));
      address = rng.chance(50) ? ADDR_SCRATCH : tile_address(rng.below(TILES), ADDR_PORT_CLASS + port_pool[rng.below(4)]);
      fork
        if (rng.chance(50))
          reg_write(address, rng.word());
        else
          reg_check(address);
        begin
          wait_reg(rng.below(8));
          #(0.001 * rng.below(4000));
          case (choice)
            0: core_reset_pulse(RST_MIN_NS);
            1: reg_reset_pulse(REG_RST_MIN_NS);
            default: begin
              real skew;
              skew = 0.001 * rng.below(20000);
              fork
                core_reset_pulse(RST_MIN_NS);
                begin
                  #(skew);
                  reg_reset_pulse(REG_RST_MIN_NS);
                end
              join
            end
          endcase
        end
      join

      // Settle anything that the resets left open
      wait_reg(1);
      settle_open_write();
      reg_check(ADDR_SCRATCH);
      reg_check(tile_address(rng.below(TILES), ADDR_CONTROL));
      reg_check(tile_address(rng.below(TILES), ADDR_PORT_CLASS + port_pool[rng.below(4)]));
      if (model.tile[0].lane_enable == 0) begin
        reg_write(tile_address(ALL, ADDR_RANGE_FIELD), rng.below(64));
        enable_lanes(ALL, (1 << LANES) - 1);
      end
      traffic_percent = 80;
      wait_core(30);
    end
  endtask

  // A core reset at each register cycle of a transfer, and a register reset likewise
  task automatic reset_during_transfer(int kind, int offset);
    int t;
    int lane;
    int entry;
    int request_delay;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [15:0] address;
    profile_t staged;
    bit uncertain;
    bit acknowledged;
    t = rng.below(TILES);
    lane = rng.below(LANES);
    entry = rng.below(2);
    request_delay = offset < 0 ? -offset : 0;
    value = rng.word();
    case (kind)
      0: address = tile_address(t, ADDR_PORT_CLASS + rng.below(4));
      1: address = rng.chance(50) ? ADDR_SCRATCH : tile_address(t, ADDR_RANGE_FIELD);
      2: address = tile_address(t, ADDR_COMMIT);
      3: address = tile_address(t, ADDR_CONTROL);
      4: address = ADDR_SCRATCH;
      default: address = ADDR_SCRATCH;
    endcase
    if (kind == 1) begin
      reg_write(address, value);
    end else if (kind == 2) begin
      old_word = model.read(tile_address(t, profile_offset(lane, entry, 0)));
      reg_write(tile_address(t, ADDR_STAGE0), random_ids(4) ^ 24'h041041);
      reg_write(tile_address(t, ADDR_STAGE1), {2'b00, 3'd1, 2'd1, 1'b1, random_four()});
      value = {26'd0, lane[1:0], entry[3:0]};
      staged = expand_profile(model.tile[t].stage0, model.tile[t].stage1);
      new_word = {8'd0, staged.selects[23:0]};
      if (new_word[23:0] == old_word[23:0]) begin
        reg_write(tile_address(t, ADDR_STAGE0), {8'd0, model.tile[t].stage0 ^ 24'h000001});
        staged = expand_profile(model.tile[t].stage0, model.tile[t].stage1);
        new_word = {8'd0, staged.selects[23:0]};
      end
    end else if (kind == 3) begin
      value = (1 << LANES) - 1;
    end

    @(posedge reg_clk);
    fork
      begin
        repeat (request_delay) @(posedge reg_clk);
        reg_transfer(kind != 1 && kind != 5, address, value);
      end
      begin
        repeat (1 + (offset < 0 ? 0 : offset)) @(posedge reg_clk);
        #(0.3 + 0.001 * rng.below(3400));
        if (kind >= 4)
          reg_reset_pulse(REG_RST_MIN_NS);
        else
          core_reset_pulse(RST_MIN_NS);
      end
    join
    uncertain = transfer_uncertain;
    acknowledged = transfer_acked;
    if (verbose)
      $display("reset at offset %0d of a transfer of kind %0d: crossed %0d, acknowledged %b, open %b",
               offset, kind, transfer_crossed, acknowledged, uncertain);
    wait_reg(1);

    // Outcomes that the interface document allows
    transfer_check_read = 1'b0;
    case (kind)
      2: begin
        reg_read(tile_address(t, ADDR_STATUS), status);
        reg_read(tile_address(t, profile_offset(lane, entry, 0)), word);
        word[31] = 1'b0;
        old_word[31] = 1'b0;
        if (uncertain) begin
          if (!((word == new_word || word == old_word) && (status == 0 || status == 32'h1000)))
            fail($sformatf("commit across a core reset at offset %0d: entry word %h (old %h, new %h), STATUS %h",
                           offset, word, old_word, new_word, status));
        end else if (word != (model.read(tile_address(t, profile_offset(lane, entry, 0))) & 32'h7FFF_FFFF)
                     || status != 0) begin
          fail($sformatf("commit before a core reset at offset %0d: entry word %h, STATUS %h", offset, word, status));
        end
        if (word == new_word)
          model.tile[t].profile[lane][entry] = staged;
        model.tile[t].profile_parity[lane][entry] = odd_parity_profile(model.tile[t].profile[lane][entry]);
        status_must[t] = status[15:0];
        status_may[t] = status[15:0];
        reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF);
      end
      3: begin
        reg_read(address, word);
        if (word !== 0 && !(uncertain && word === value))
          fail($sformatf("lane enable write across a core reset at offset %0d left CONTROL at %h", offset, word));
        model.tile[t].lane_enable = word[MAX_LANES-1:0];
        if (word != 0)
          enable_lanes(t, 0);
      end
      4, 5: begin
        reg_read(ADDR_SCRATCH, word);
        if (word !== model.scratch && !(kind == 4 && word === value && !acknowledged))
          fail($sformatf("SCRATCH reads %h after a register reset at offset %0d, expected %h", word, offset, model.scratch));
        model.scratch = word;
      end
      0: begin
        if (uncertain)
          fail("table write left uncertain");
        transfer_check_read = 1'b1;
        reg_check(address);
      end
      default: ;
    endcase
    transfer_check_read = 1'b1;
  endtask

  task automatic run_reset_transfer();
    write_port_classes(ALL, 4);
    for (int l = 0; l < LANES; l++)
      for (int e = 0; e < 2; e++)
        write_profile(ALL, l, e, random_ids(8), 1'b1, rng.below(4), rng.below(8));
    for (int kind = 0; kind < 6; kind++)
      for (int offset = (kind == 3 || kind == 2) ? -1 : 0; offset <= 6; offset++)
        reset_during_transfer(kind, offset);
  endtask

  task automatic read_plusargs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    report_coverage = $test$plusargs("coverage");
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    reg_phase_ns = 1.013 + 0.097 * (seed % 11);
  endtask

  initial begin : main
    read_plusargs();
    rng = new(seed);
    model = new(LANES);
    for (int l = 0; l < MAX_LANES; l++)
      crossbar_next[l] = crossbar_base();
    for (int t = 0; t < TILES; t++) begin
      status_must[t] = '0;
      status_may[t] = '0;
      may_since_clear[t] = '0;
    end
    for (int slot = 0; slot < DEPTH; slot++)
      sb_used[slot] = 1'b0;
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < MAX_LANES; l++)
        for (int s = 0; s < SLOTS; s++)
          for (int c = 0; c < CONTAINERS; c++) begin
            seen_one[t][l][s][c] = '0;
            seen_zero[t][l][s][c] = '0;
          end
    check_model_examples();
    fork
      run_core_clock();
      run_reg_clock();
    join_none
    initial_reset();

    watchdog_ns = test_name == "workload" ? 32000.0 : 12000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        $finish;
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "parity": run_parity();
      "lane_toggle": run_lane_toggle();
      "profiles": run_profiles();
      "reset_traffic": run_reset_traffic();
      "reset_min": run_reset_min();
      "reset_transfer": run_reset_transfer();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    $display("keys checked %0d, core edges %0d, register edges %0d", keys_checked, core_edges, reg_edges);
    if (report_coverage)
      print_coverage();
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
