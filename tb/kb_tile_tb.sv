// Self-checking testbench of one kb_tile, driven at its own ports
`timescale 1ns/1ps

module kb_tile_tb;
  import kb_model_pkg::*;

  localparam int LANES = kb_pkg::LANES;
  localparam int CHAINS = kb_pkg::TILE_CHAINS;
  localparam int SEGMENTS = LANES * 2;
  localparam int ALL_LANES = (1 << LANES) - 1;
  localparam int LATENCY = 5;
  localparam int ACK_DELAY = 3;
  localparam int RST_MIN_CYCLES = 36;
  localparam int RESET_REACH = 2;
  localparam int POWER_UP_EDGES = 8;
  localparam int WINDOW_BEFORE = 4;
  localparam int DEPTH = 16;
  localparam int ALTERNATIVES = 4;
  localparam int MAX_ERRORS = 8;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic [639:0] hdr_container = '0;
  logic [5:0] hdr_class = '0;
  logic [5:0] hdr_port = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [SEGMENTS*80-1:0] key_data;
  logic [SEGMENTS*4-1:0] key_tag;
  logic [SEGMENTS-1:0] key_valid;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kb_tile dut (.*);

  // Run settings
  string test_name = "traffic";
  int unsigned seed = 1;
  real period_ns = 0.671;
  real clk_high_ns = 0.335;
  real clk_low_ns = 0.336;
  real watchdog_ns = 20000.0;
  int errors = 0;
  bit verbose = 1'b0;

  kb_random rng;
  kb_tile_model model;
  kb_tile_model model_next;

  // Stimulus
  header_t next_header = '0;
  header_t directed[$];
  int traffic_percent = 0;
  int class_pool[$];
  int port_pool[$];
  int gap_max = 0;

  // Edges and the reset as sampled at them. The tile registers rst_n once
  // more inside, so its outputs show the reset RESET_REACH edges after the
  // first edge that samples rst_n low.
  int edges = 0;
  logic reset_before = 1'b0;
  int reset_start_edge = 1;
  int reset_end_edge = -1;

  // From a random start the answer register can hold a stale word one edge
  // longer than RESET_REACH, so the first reset is judged only after the 8
  // core cycles that the interface document allows the core reset to act.
  int judge_from = 1 + POWER_UP_EDGES;

  // Reset as driven: rst_n is low from time zero for the minimum length
  bit resetting = 1'b1;
  int reset_cycles = RST_MIN_CYCLES;
  int reset_drive_edge = 0;
  int resets_posted = 1;
  int resets_done = 0;

  // Scoreboard, one slot for each header edge still in the pipeline
  header_t sb_header[DEPTH];
  int sb_edge[DEPTH];
  int sb_alternatives[DEPTH];
  bit sb_optional[DEPTH];
  bit sb_used[DEPTH];
  lane_key_t sb_key[DEPTH][ALTERNATIVES][MAX_LANES];
  logic [15:0] sb_must[DEPTH][ALTERNATIVES];
  logic [15:0] sb_may[DEPTH];
  longint keys_checked = 0;
  bit probe_armed = 1'b0;
  int probe_edge = -1;
  int first_key_edge = -1;

  // Sticky status bits that must be set and that may be set
  logic [15:0] status_must = '0;
  logic [15:0] status_may = '0;
  logic [15:0] may_since_clear = '0;

  // Register port
  typedef enum int {PORT_IDLE, PORT_CAPTURED, PORT_IGNORED, PORT_EITHER} port_state_t;
  port_state_t port_state = PORT_IDLE;
  int capture_edge = 0;
  bit transfer_write = 1'b0;
  logic [11:0] transfer_address = '0;
  logic [31:0] transfer_data = '0;
  logic [31:0] transfer_rdata = '0;
  bit transfer_acked = 1'b0;
  bit pending_write = 1'b0;
  logic [15:0] transfer_status_must = '0;
  logic [15:0] transfer_events_must = '0;

  // Requests waiting to be driven. after_reset >= 0 asks for the request to
  // be sampled that many edges after the first edge that samples rst_n high
  // at the end of reset number reset_number.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int gap;
    int after_reset;
    int reset_number;
  } request_t;
  request_t requests[$];
  int requests_posted = 0;
  int requests_done = 0;
  bit driving = 1'b0;
  int free_since = 0;
  int transfers = 0;
  int ignored = 0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (time %0.3f ns, edge %0d)", message, $realtime, edges);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic bit in_reset_window(int edge_number);
    return edge_number >= reset_start_edge
           && (reset_end_edge < reset_start_edge || edge_number <= reset_end_edge + RESET_REACH);
  endfunction

  // Scoreboard

  function automatic void add_alternative(int slot, kb_tile_model source);
    int alternative;
    lane_key_t keys[MAX_LANES];
    alternative = sb_alternatives[slot];
    if (alternative >= ALTERNATIVES)
      return;
    source.lookup(sb_header[slot], keys);
    if (source.unknown)
      fail($sformatf("stimulus reached a table word that was never written (header edge %0d)", sb_edge[slot]));
    for (int l = 0; l < MAX_LANES; l++)
      sb_key[slot][alternative][l] = keys[l];
    sb_must[slot][alternative] = source.event_must;
    sb_may[slot] |= source.event_may;
    status_may |= source.event_may;
    may_since_clear |= source.event_may;
    sb_alternatives[slot] = alternative + 1;
  endfunction

  function automatic void record_header(int edge_number, header_t header);
    int slot;
    slot = edge_number % DEPTH;
    sb_header[slot] = header;
    sb_edge[slot] = edge_number;
    sb_alternatives[slot] = 0;
    sb_optional[slot] = 1'b0;
    sb_used[slot] = 1'b1;
    sb_may[slot] = '0;
    if (probe_armed && header.valid) begin
      probe_edge = edge_number;
      probe_armed = 1'b0;
    end
    add_alternative(slot, model);
    if (pending_write)
      add_alternative(slot, model_next);
  endfunction

  function automatic lane_key_t observed_lane(int l);
    lane_key_t key;
    key.valid0 = key_valid[2*l];
    key.valid1 = key_valid[2*l+1];
    key.tag0 = key_tag[8*l +: 4];
    key.tag1 = key_tag[8*l+4 +: 4];
    key.segment0 = key_data[160*l +: 80];
    key.segment1 = key_data[160*l+80 +: 80];
    return key;
  endfunction

  function automatic bit segment_allowed(int slot, int l, bit segment, lane_key_t seen);
    for (int a = 0; a < sb_alternatives[slot]; a++) begin
      lane_key_t expected;
      expected = sb_key[slot][a][l];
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
    logic [15:0] must;

    // Zero while invalid
    for (int s = 0; s < SEGMENTS; s++) begin
      if (key_valid[s] !== 1'b1 && key_valid[s] !== 1'b0)
        fail($sformatf("key_valid[%0d] is unknown", s));
      else if (key_valid[s] === 1'b0 && (key_data[80*s +: 80] !== '0 || key_tag[4*s +: 4] !== '0))
        fail($sformatf("segment %0d is not zero while invalid: data %h tag %h", s, key_data[80*s +: 80], key_tag[4*s +: 4]));
    end

    header_edge = edge_number - LATENCY;
    if (header_edge < 1 || !sb_used[header_edge % DEPTH] || sb_edge[header_edge % DEPTH] != header_edge) begin
      if (key_valid !== '0)
        fail("key with no header");
      return;
    end
    slot = header_edge % DEPTH;

    for (int l = 0; l < LANES; l++) begin
      lane_key_t seen;
      bit matched;
      seen = observed_lane(l);
      matched = 1'b0;
      for (int a = 0; a < sb_alternatives[slot]; a++)
        if (seen === sb_key[slot][a][l])
          matched = 1'b1;
      if (!matched && sb_optional[slot])
        matched = (!seen.valid0 || segment_allowed(slot, l, 1'b0, seen))
                  && (!seen.valid1 || segment_allowed(slot, l, 1'b1, seen));
      if (!matched) begin
        lane_key_t expected;
        expected = sb_key[slot][0][l];
        fail($sformatf("lane %0d, header edge %0d (class %0d port %0d): seen v%b%b tags %h %h data %h %h, expected v%b%b tags %h %h data %h %h%s",
                       l, header_edge, sb_header[slot].packet_class, sb_header[slot].port,
                       seen.valid0, seen.valid1, seen.tag0, seen.tag1, seen.segment0, seen.segment1,
                       expected.valid0, expected.valid1, expected.tag0, expected.tag1, expected.segment0, expected.segment1,
                       sb_alternatives[slot] > 1 ? " (or another allowed key)" : ""));
      end
      if (seen.valid0 === 1'b1) begin
        keys_checked++;
        if (first_key_edge < 0 && probe_edge > 0 && header_edge >= probe_edge)
          first_key_edge = edge_number;
      end
    end

    // Parity events that this header must have raised
    if (!sb_optional[slot]) begin
      must = '1;
      for (int a = 0; a < sb_alternatives[slot]; a++)
        must &= sb_must[slot][a];
      status_must |= must;
    end
    sb_used[slot] = 1'b0;
  endfunction

  // Reset as seen at the tile's pins

  function automatic void begin_reset();
    model.core_reset();
    status_must = '0;
    status_may = '0;
    may_since_clear = '0;
    if (port_state == PORT_CAPTURED || port_state == PORT_EITHER)
      fail("bench: a register transfer was in flight when the reset began");

    // Keys leaving in the first edges may still be those of headers in flight
    for (int slot = 0; slot < DEPTH; slot++)
      if (sb_used[slot]) begin
        if (sb_edge[slot] + LATENCY >= edges + RESET_REACH) begin
          sb_alternatives[slot] = 1;
          for (int l = 0; l < MAX_LANES; l++)
            sb_key[slot][0][l] = '0;
          sb_must[slot][0] = '0;
        end else begin
          sb_optional[slot] = 1'b1;
        end
      end
  endfunction

  function automatic void track_reset();
    if (rst_n !== 1'b0 && rst_n !== 1'b1)
      fail("rst_n is unknown");
    if (rst_n === 1'b0 && reset_before === 1'b1) begin
      reset_start_edge = edges;
      begin_reset();
    end
    if (rst_n === 1'b1 && reset_before === 1'b0)
      reset_end_edge = edges;
  endfunction

  // Register port

  function automatic void check_status_read(logic [31:0] data);
    if (data[31:16] !== '0 || (data[15:0] & ~model.status_mask()) !== '0)
      fail($sformatf("STATUS reads %h, with bits outside its fields", data));
    else if ((data[15:0] & transfer_status_must) !== transfer_status_must)
      fail($sformatf("STATUS reads %h, bits %h must be set", data, transfer_status_must));
    else if ((data[15:0] & ~status_may) !== '0)
      fail($sformatf("STATUS reads %h, only bits %h may be set", data, status_may));
  endfunction

  function automatic void complete_transfer();
    logic [31:0] expected;
    transfer_acked = 1'b1;
    transfer_rdata = cfg_rdata;
    if (verbose)
      $display("%0.3f ns: %s %h data %h acknowledged with %h", $realtime, transfer_write ? "write" : "read",
               transfer_address, transfer_data, cfg_rdata);
    if (transfer_write) begin
      model = model_next;
      pending_write = 1'b0;
      status_must |= transfer_events_must;
      if (transfer_address == ADDR_STATUS) begin
        logic [15:0] cleared;
        cleared = transfer_data[15:0];
        status_must &= ~cleared;
        status_may = (status_may & ~cleared) | (may_since_clear & cleared) | status_must;
      end
    end else begin
      expected = model.read(transfer_address);
      if (model.unknown)
        fail($sformatf("bench: read of %h reached a table word that was never written", transfer_address));
      status_must |= model.event_must;
      status_may |= model.event_may;
      if (transfer_address == ADDR_STATUS)
        check_status_read(cfg_rdata);
      else if (cfg_rdata !== expected)
        fail($sformatf("read of %h gave %h, expected %h", transfer_address, cfg_rdata, expected));
    end
  endfunction

  function automatic void capture_request();
    if (port_state != PORT_IDLE)
      fail("bench: a request while another is outstanding");
    transfer_write = cfg_write;
    transfer_address = cfg_addr;
    transfer_data = cfg_wdata;
    transfer_acked = 1'b0;
    capture_edge = edges;
    transfers++;
    if (verbose)
      $display("%0.3f ns: request sampled at edge %0d, rst_n %b then %b", $realtime, edges, reset_before, rst_n);

    // The tile's own reset register still holds it at the edge that first
    // samples rst_n high, so a request there may be taken or ignored.
    if (reset_before === 1'b0 && rst_n === 1'b1)
      port_state = PORT_EITHER;
    else if (reset_before === 1'b0 || rst_n === 1'b0)
      port_state = PORT_IGNORED;
    else
      port_state = PORT_CAPTURED;
    if (port_state == PORT_IGNORED) begin
      ignored++;
      return;
    end

    if (transfer_write) begin
      model_next = model.copy();
      model_next.write(transfer_address, transfer_data);
      pending_write = 1'b1;
      status_may |= model_next.event_may;
      transfer_events_must = model_next.event_must;

      // Headers near the write may see either value
      for (int slot = 0; slot < DEPTH; slot++)
        if (sb_used[slot] && sb_edge[slot] >= edges - WINDOW_BEFORE)
          add_alternative(slot, model_next);

      if (transfer_address == ADDR_STATUS) begin
        may_since_clear = '0;
        for (int slot = 0; slot < DEPTH; slot++)
          if (sb_used[slot])
            may_since_clear |= sb_may[slot];
      end
    end else begin
      transfer_status_must = status_must;
    end
  endfunction

  function automatic void check_port();
    bit due;
    due = port_state != PORT_IDLE && edges == capture_edge + ACK_DELAY;

    if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
      fail("cfg_ack is unknown");
    end else if (cfg_ack === 1'b1) begin
      if (due && (port_state == PORT_CAPTURED || port_state == PORT_EITHER))
        complete_transfer();
      else if (in_reset_window(edges))
        fail("cfg_ack high while the tile is in reset or has just left it");
      else
        fail("cfg_ack with no request 3 cycles before");
    end else if (due && port_state == PORT_CAPTURED) begin
      fail($sformatf("no cfg_ack 3 cycles after the %s of %h", transfer_write ? "write" : "read", transfer_address));
    end
    if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
      fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));

    if (due) begin
      if (port_state == PORT_EITHER)
        $display("request at the edge that ends the reset: %s", transfer_acked ? "taken" : "ignored");
      port_state = PORT_IDLE;
      pending_write = 1'b0;
      requests_done++;
      free_since = edges;
    end

    if (cfg_req !== 1'b0 && cfg_req !== 1'b1)
      fail("bench: cfg_req is unknown");
    else if (cfg_req === 1'b1)
      capture_request();
  endfunction

  // Stimulus

  function automatic logic [639:0] random_containers();
    logic [639:0] containers;
    for (int c = 0; c < CONTAINERS; c++) begin
      logic [31:0] r;
      r = rng.word();
      case (r[2:0])
        0, 1, 2, 3: containers[16*c +: 16] = r[31:16];
        4, 5: containers[16*c +: 16] = {7'd0, r[24:16]};
        6: containers[16*c +: 16] = {r[31:28], 4'd0, r[23:16]};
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

  // Only the block below drives the tile's inputs. A task resumed by a clock
  // edge can run before the clocked processes of that time step in the
  // bench's Verilator build, so its nonblocking assignments would reach the
  // tile at the same edge.

  function automatic void drive_reset();
    if (!resetting && resets_done < resets_posted) begin
      resetting = 1'b1;
      reset_drive_edge = edges;
      rst_n <= 1'b0;
    end else if (resetting && edges == reset_drive_edge + reset_cycles) begin
      resetting = 1'b0;
      resets_done++;
      rst_n <= 1'b1;
    end
  endfunction

  function automatic void drive_port_idle();
    cfg_req <= 1'b0;
    cfg_write <= rng.word() & 1;
    cfg_addr <= rng.word();
    cfg_wdata <= rng.word();
  endfunction

  function automatic void drive_port();
    request_t request;
    bit go;
    if (driving) begin
      drive_port_idle();
      driving = 1'b0;
      return;
    end
    if (port_state != PORT_IDLE || requests.size() == 0)
      return;
    request = requests[0];
    if (request.after_reset >= 0)
      go = resets_done == request.reset_number && !resetting
           && edges == reset_drive_edge + reset_cycles + request.after_reset;
    else
      go = edges >= free_since + request.gap;
    if (!go)
      return;
    void'(requests.pop_front());
    cfg_req <= 1'b1;
    cfg_write <= request.write;
    cfg_addr <= request.address;
    cfg_wdata <= request.write ? request.data : rng.word();
    driving = 1'b1;
  endfunction

  // Everything is sampled here, before any of this edge's assignments land
  always @(posedge clk) begin
    edges++;
    track_reset();
    if (edges >= judge_from)
      check_keys(edges);
    record_header(edges, next_header);
    if (edges >= judge_from)
      check_port();
    else if (cfg_req === 1'b1)
      fail("bench: a request before the tile's outputs are judged");
    reset_before = rst_n;

    drive_reset();
    drive_port();
    next_header = make_header();
    hdr_valid <= next_header.valid;
    hdr_container <= next_header.containers;
    hdr_class <= next_header.packet_class;
    hdr_port <= next_header.port;
  end

  // Clock, waits and resets

  task automatic run_clock();
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // rst_n low for exactly `cycles` sampling edges
  task automatic post_reset(int cycles);
    wait (!resetting && resets_done == resets_posted);
    reset_cycles = cycles;
    resets_posted++;
  endtask

  task automatic reset_tile(int cycles);
    post_reset(cycles);
    wait (resets_done == resets_posted);
  endtask

  task automatic drain();
    traffic_percent = 0;
    wait_core(LATENCY + 4);
  endtask

  // Register transfers, one at a time

  task automatic post_request(bit write, logic [11:0] address, logic [31:0] data, int after_reset);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.gap = rng.below(gap_max + 1);
    request.after_reset = after_reset;
    request.reset_number = resets_posted;
    requests.push_back(request);
  endtask

  task automatic reg_transfer(bit write, logic [11:0] address, logic [31:0] data, int after_reset = -1);
    int ticket;
    ticket = requests_posted;
    requests_posted++;
    post_request(write, address, data, after_reset);
    wait (requests_done > ticket);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    reg_transfer(1'b1, address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, 32'd0);
    data = transfer_rdata;
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  function automatic logic [11:0] map_offset(int lane, int packet_class);
    return ADDR_LANE + LANE_STRIDE * lane + packet_class;
  endfunction

  function automatic logic [11:0] profile_offset(int lane, int entry, int word);
    return ADDR_LANE + LANE_STRIDE * lane + OFFSET_PROFILE + 4 * entry + word;
  endfunction

  // Configuration

  function automatic logic [47:0] random_ids(int fields);
    logic [47:0] ids;
    ids = '0;
    for (int slot = 0; slot < fields; slot++)
      ids[6*slot +: 6] = rng.below(64);
    return ids;
  endfunction

  task automatic write_profile(int lane, int entry, logic [47:0] ids, bit two_segments, logic [1:0] chain,
                               logic [2:0] key_type);
    reg_write(ADDR_STAGE0, {rng.word() & 32'hFF00_0000, ids[23:0]});
    reg_write(ADDR_STAGE1, {rng.word() & 32'hC000_0000, key_type, chain, two_segments, ids[47:24]});
    reg_write(ADDR_COMMIT, {26'd0, lane[1:0], entry[3:0]});
  endtask

  task automatic write_random_profile(int lane, int entry);
    bit two_segments;
    two_segments = rng.chance(60);
    write_profile(lane, entry, random_ids(two_segments ? SLOTS : 1 + rng.below(3)), two_segments,
                  rng.below(4), rng.below(8));
  endtask

  function automatic logic [31:0] random_range(int r);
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
    return {high, low};
  endfunction

  task automatic set_pools(int classes, int ports);
    class_pool.delete();
    port_pool.delete();
    for (int c = 0; c < classes; c++)
      class_pool.push_back((c * 17 + 3) % CLASSES);
    for (int p = 0; p < ports; p++)
      port_pool.push_back((p * 23 + 5) % PORTS);
  endtask

  // Every range word, and the ports and classes of the pools
  task automatic bring_up_lean();
    for (int r = 0; r < RANGES; r++)
      reg_write(ADDR_RANGE + r, random_range(r));
    foreach (port_pool[i])
      reg_write(ADDR_PORT_CLASS + port_pool[i], rng.word());
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 4; e++)
        write_random_profile(l, e);
      foreach (class_pool[i])
        reg_write(map_offset(l, class_pool[i]), (rng.word() & 32'hFFFF_FFE0) | 32'h10 | ((i + l) % 4));
    end
    reg_write(ADDR_RANGE_FIELD, rng.below(64));
    reg_write(ADDR_STATUS, 32'hFFFF);
  endtask

  // Every table word, each class mapped on each lane, a few of them disabled
  task automatic bring_up_full();
    for (int r = 0; r < RANGES; r++)
      reg_write(ADDR_RANGE + r, random_range(r));
    for (int p = 0; p < PORTS; p++)
      reg_write(ADDR_PORT_CLASS + p, rng.word());
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++)
        write_random_profile(l, e);
      for (int c = 0; c < CLASSES; c++)
        reg_write(map_offset(l, c), (rng.word() & 32'hFFFF_FFEF) | (rng.chance(85) ? 32'h10 : 32'h0));
    end
    reg_write(ADDR_RANGE_FIELD, rng.below(64));
    reg_write(ADDR_STATUS, 32'hFFFF);
  endtask

  task automatic check_control_registers();
    logic [11:0] offsets[6] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_RANGE_FIELD, ADDR_STAGE0, ADDR_STAGE1, ADDR_COMMIT};
    foreach (offsets[i])
      reg_check(offsets[i]);
  endtask

  task automatic check_profile_entry(int lane, int entry);
    for (int w = 0; w < 4; w++)
      reg_check(profile_offset(lane, entry, w));
  endtask

  // Table words of the pools, which a core reset must leave
  task automatic check_tables_lean();
    reg_check(ADDR_RANGE + rng.below(RANGES));
    foreach (port_pool[i])
      reg_check(ADDR_PORT_CLASS + port_pool[i]);
    for (int l = 0; l < LANES; l++) begin
      reg_check(map_offset(l, class_pool[rng.below(class_pool.size())]));
      check_profile_entry(l, rng.below(4));
    end
  endtask

  // Tests

  task automatic transfer_after_reset(bit write, logic [11:0] address, logic [31:0] data, int offset);
    reg_transfer(write, address, data, offset);
    if (capture_edge != reset_end_edge + offset)
      fail($sformatf("bench: the request after the reset was sampled at edge %0d, the reset ended at %0d",
                     capture_edge, reset_end_edge));
  endtask

  // A core reset of `cycles` edges with requests presented while the tile is
  // in it, then one request sampled `offset` edges after the first edge that
  // samples rst_n high
  task automatic reset_with_requests(int cycles, int offset, bit write, logic [11:0] address, logic [31:0] data);
    int ignored_before;
    post_reset(cycles);
    wait (resetting);
    wait_core(1 + rng.below(4));
    ignored_before = ignored;
    reg_write(ADDR_CONTROL, 32'h0000_01FF);
    reg_write(ADDR_PORT_CLASS + port_pool[0], ~model.port_class[port_pool[0]]);
    reg_write(map_offset(rng.below(LANES), class_pool[0]), rng.word());
    reg_write(ADDR_STAGE0, rng.word());
    reg_check(ADDR_RANGE + rng.below(RANGES));
    if (ignored != ignored_before + 5 || !resetting)
      fail("bench: the requests meant for the reset were not all sampled in it");
    transfer_after_reset(write, address, data, offset);
  endtask

  task automatic run_reset();

    // Reset values, the first read in the cycle after the reset ended
    transfer_after_reset(1'b0, ADDR_CONTROL, 32'd0, 1);
    check_control_registers();
    set_pools(4, 4);
    bring_up_lean();

    // Minimum reset in mid-traffic; a table write in the first cycle after it
    reg_write(ADDR_CONTROL, ALL_LANES);
    traffic_percent = 100;
    wait_core(30);
    reg_write(ADDR_STAGE0, rng.word());
    reg_write(ADDR_STAGE1, rng.word());
    reset_with_requests(RST_MIN_CYCLES, 1, 1'b1, ADDR_PORT_CLASS + port_pool[1], rng.word());
    reg_check(ADDR_PORT_CLASS + port_pool[1]);
    check_control_registers();
    check_tables_lean();

    // Lanes back on in the first cycle after a longer reset
    wait_core(20);
    reset_with_requests(RST_MIN_CYCLES + rng.below(30), 1, 1'b1, ADDR_CONTROL, ALL_LANES);
    wait_core(40);

    // A request in the edge at which rst_n is first sampled high
    reset_with_requests(RST_MIN_CYCLES, 0, 1'b1, ADDR_PORT_CLASS + port_pool[2], rng.word());
    reg_check(ADDR_PORT_CLASS + port_pool[2]);
    reset_with_requests(RST_MIN_CYCLES, 0, 1'b0, ADDR_RANGE + rng.below(RANGES), 32'd0);
    check_control_registers();

    // A staged word does not survive a reset, so the commit is refused
    reg_write(ADDR_STAGE0, random_ids(3));
    reset_tile(RST_MIN_CYCLES);
    reg_check(ADDR_COMMIT);
    reg_write(ADDR_STAGE1, {2'b00, 3'd2, 2'd1, 1'b1, 24'(random_ids(4))});
    reg_check(ADDR_COMMIT);
    reg_write(ADDR_COMMIT, 32'h0000_0012);
    reg_check(ADDR_STATUS);
    check_profile_entry(1, 2);
    reg_write(ADDR_STATUS, 32'h0000_1000);

    // Keys again after the tables came through every reset
    reg_write(ADDR_RANGE_FIELD, rng.below(64));
    reg_write(ADDR_CONTROL, ALL_LANES);
    reg_write(ADDR_PORT_CLASS + port_pool[3], rng.word());
    traffic_percent = 90;
    wait_core(60);
    reg_check(ADDR_STATUS);
    drain();
  endtask

  task automatic run_registers();
    logic [11:0] unmapped[14] = '{12'h003, 12'h007, 12'h03F, 12'h050, 12'h07F, 12'h0C0, 12'h1FF, 12'h240,
                                  12'h2C0, 12'h3FF, 12'h47F, 12'h500, 12'h5C0, 12'hFFF};
    int index_words[8] = '{0, 1, 2, 4, 8, 16, 32, 63};
    int lane;
    int entry;
    logic [31:0] value;
    gap_max = 2;

    // Reset values
    check_control_registers();

    // Control registers read back, with their unused bits
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_RANGE_FIELD, 32'hFFFF_FFEA);
    reg_check(ADDR_RANGE_FIELD);
    reg_write(ADDR_RANGE_FIELD, rng.word());
    reg_check(ADDR_RANGE_FIELD);

    // Table words on every index bit
    for (int i = 0; i < 5; i++)
      reg_write(ADDR_RANGE + (i == 4 ? 15 : 1 << i) - (i == 0 ? 1 : 0), rng.word());
    foreach (index_words[i])
      reg_write(ADDR_PORT_CLASS + index_words[i], rng.word());
    for (int l = 0; l < LANES; l++)
      foreach (index_words[i])
        reg_write(map_offset(l, index_words[i]), rng.word());
    for (int i = 0; i < 5; i++)
      reg_check(ADDR_RANGE + (i == 4 ? 15 : 1 << i) - (i == 0 ? 1 : 0));
    foreach (index_words[i])
      reg_check(ADDR_PORT_CLASS + index_words[i]);
    for (int l = 0; l < LANES; l++)
      foreach (index_words[i])
        reg_check(map_offset(l, index_words[i]));

    // Every read data bit at 0 and at 1
    value = rng.word();
    reg_write(ADDR_RANGE + 7, value);
    reg_write(ADDR_RANGE + 8, ~value);
    reg_check(ADDR_RANGE + 7);
    reg_check(ADDR_RANGE + 8);

    // Staging flags and a commit
    lane = rng.below(LANES);
    entry = 1 + rng.below(14);
    reg_write(ADDR_STAGE0, 32'hFFFF_FFFF);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STAGE0);
    reg_write(ADDR_STAGE1, 32'hC100_0000 | rng.word());
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STAGE1);
    reg_write(ADDR_STAGE0, rng.word());
    reg_write(ADDR_COMMIT, {26'd0, lane[1:0], entry[3:0]});
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STATUS);
    check_profile_entry(lane, entry);
    for (int l = 0; l < LANES; l++) begin
      write_profile(l, 0, random_ids(8), 1'b1, rng.below(4), rng.below(8));
      write_profile(l, 15, random_ids(3), 1'b0, rng.below(4), rng.below(8));
      check_profile_entry(l, 0);
      check_profile_entry(l, 15);
    end

    // Refused commits leave the entry: a staging word missing, a field in
    // slots 3 to 7 of a one-segment profile, a lane at or above LANES
    reg_write(ADDR_STAGE1, {2'b00, 3'd5, 2'd1, 1'b1, 24'(random_ids(4))});
    reg_write(ADDR_COMMIT, {26'd0, lane[1:0], entry[3:0]});
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_1000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STAGE0, {8'd0, 24'(random_ids(4)) | 24'h040000});
    reg_write(ADDR_STAGE1, 32'd0);
    reg_write(ADDR_COMMIT, {26'd0, lane[1:0], entry[3:0]});
    reg_check(ADDR_STATUS);
    reg_check(ADDR_COMMIT);
    for (int bad_lane = LANES; bad_lane < 4; bad_lane++) begin
      reg_write(ADDR_STAGE0, random_ids(4));
      reg_write(ADDR_STAGE1, {2'b00, 3'd2, 2'd2, 1'b1, 24'(random_ids(4))});
      reg_write(ADDR_COMMIT, {26'd0, bad_lane[1:0], entry[3:0]});
      reg_check(ADDR_STATUS);
    end
    reg_write(ADDR_STATUS, 32'h0000_2000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS);
    check_profile_entry(lane, entry);

    // Unmapped addresses read zero and ignore writes, profile words are read only
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], rng.word());
      reg_check(unmapped[i]);
    end
    reg_write(profile_offset(lane, entry, rng.below(4)), rng.word());
    check_profile_entry(lane, entry);
    check_control_registers();
    reg_check(ADDR_PORT_CLASS);
    reg_check(map_offset(0, 0));

    // Wrong parity forced on every kind of table word, then read
    reg_write(ADDR_CONTROL, 32'h100);
    reg_write(ADDR_RANGE + 3, rng.word());
    reg_write(ADDR_PORT_CLASS + 60, rng.word());
    reg_write(map_offset(LANES - 1, 50), rng.word());
    write_profile(0, 1, random_ids(8), 1'b1, 2'd1, 3'd1);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_RANGE + 3);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PORT_CLASS + 60);
    reg_check(map_offset(LANES - 1, 50));
    reg_check(ADDR_STATUS);
    reg_check(profile_offset(0, 1, 2));
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0300);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'hFFFF);
    reg_check(ADDR_STATUS);

    // Back to back, with random fields while the port is idle
    gap_max = 0;
    for (int r = 0; r < RANGES; r++)
      reg_write(ADDR_RANGE + r, rng.word());
    for (int i = 0; i < 16; i++) begin
      logic [11:0] address;
      address = rng.chance(50) ? ADDR_RANGE + rng.below(RANGES) : ADDR_RANGE_FIELD;
      if (rng.chance(50))
        reg_write(address, rng.word());
      else
        reg_check(address);
    end
  endtask

  // Back-to-back headers through every table, with writes under traffic and
  // wrong parity planted in each kind of word
  task automatic run_traffic();
    int lane;
    int entry;
    int target_class;
    int target_port;
    header_t probe;

    bring_up_full();
    reg_write(ADDR_CONTROL, ALL_LANES);

    // Latency of one header alone
    wait_core(LATENCY + 2);
    probe = make_header();
    probe.valid = 1'b1;
    for (int c = 0; c < CLASSES; c++)
      if (model.class_map[0][c][4] && model.map_good(0, c)) begin
        probe.packet_class = c;
        break;
      end
    probe_armed = 1'b1;
    directed.push_back(probe);
    wait_core(LATENCY + 4);
    $display("FIGURE tile_latency_cycles %0d", first_key_edge - probe_edge);
    if (first_key_edge - probe_edge != LATENCY)
      fail($sformatf("first key %0d cycles after its header", first_key_edge - probe_edge));

    // Every cycle a header
    traffic_percent = 100;
    wait_core(300);

    // Writes under traffic
    gap_max = 3;
    for (int i = 0; i < 40; i++) begin
      case (rng.below(7))
        0: write_random_profile(rng.below(LANES), rng.below(ENTRIES));
        1: reg_write(map_offset(rng.below(LANES), rng.below(CLASSES)), (rng.word() & 32'hFFFF_FFEF) | 32'h10);
        2: reg_write(ADDR_RANGE + rng.below(RANGES), random_range(rng.below(4)));
        3: reg_write(ADDR_PORT_CLASS + rng.below(PORTS), rng.word());
        4: reg_write(ADDR_RANGE_FIELD, rng.below(64));
        5: reg_write(ADDR_CONTROL, rng.below(ALL_LANES + 1));
        default: reg_check(ADDR_STATUS);
      endcase
    end
    reg_write(ADDR_CONTROL, ALL_LANES);
    wait_core(20);
    reg_check(ADDR_STATUS);

    // Bad class map word and bad profile entry, on classes that traffic uses
    lane = rng.below(LANES);
    target_class = rng.below(CLASSES);
    entry = rng.below(ENTRIES);
    class_pool.delete();
    class_pool.push_back(target_class);
    class_pool.push_back((target_class + 1) % CLASSES);
    reg_write(map_offset((lane + 1) % LANES, target_class), 32'h10 | entry);
    reg_write(ADDR_CONTROL, 32'h100 | ALL_LANES);
    reg_write(map_offset(lane, target_class), 32'h10 | rng.below(ENTRIES));
    write_random_profile((lane + 1) % LANES, entry);
    reg_write(ADDR_CONTROL, ALL_LANES);
    wait_core(40);
    reg_check(ADDR_STATUS);
    reg_write(map_offset(lane, target_class), 32'h10 | rng.below(ENTRIES));
    write_random_profile((lane + 1) % LANES, entry);
    reg_write(ADDR_STATUS, 32'hFFFF);
    wait_core(20);
    reg_check(ADDR_STATUS);

    // Bad range word drops every lane
    class_pool.delete();
    reg_write(ADDR_CONTROL, 32'h100 | ALL_LANES);
    reg_write(ADDR_RANGE + 11, random_range(3));
    reg_write(ADDR_CONTROL, ALL_LANES);
    wait_core(30);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_RANGE + 11, random_range(3));
    reg_write(ADDR_STATUS, 32'hFFFF);
    wait_core(20);
    reg_check(ADDR_STATUS);

    // Bad port class word, on a port that traffic uses
    target_port = rng.below(PORTS);
    port_pool.delete();
    port_pool.push_back(target_port);
    port_pool.push_back((target_port + 9) % PORTS);
    reg_write(ADDR_CONTROL, 32'h100 | ALL_LANES);
    reg_write(ADDR_PORT_CLASS + target_port, rng.word());
    reg_write(ADDR_CONTROL, ALL_LANES);
    wait_core(30);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_PORT_CLASS + target_port, rng.word());
    reg_write(ADDR_STATUS, 32'hFFFF);
    port_pool.delete();

    // Lanes off with headers in flight, and on again
    wait_core(20);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_core(12);
    reg_write(ADDR_CONTROL, 32'h1 << rng.below(LANES));
    wait_core(12);
    reg_write(ADDR_CONTROL, ALL_LANES);
    wait_core(40);
    drain();
    reg_check(ADDR_STATUS);
  endtask

  task automatic read_plusargs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
  endtask

  initial begin : main
    read_plusargs();
    rng = new(seed);
    model = new(LANES);
    model_next = model.copy();
    for (int slot = 0; slot < DEPTH; slot++)
      sb_used[slot] = 1'b0;
    fork
      run_clock();
    join_none

    wait (resets_done == 1);

    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        $finish;
      end
    join_none
    case (test_name)
      "reset": run_reset();
      "registers": run_registers();
      "traffic": run_traffic();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    $display("keys checked %0d, transfers %0d (%0d ignored in reset), edges %0d", keys_checked, transfers, ignored, edges);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
