--- a/tb/kb_tb.sv
+++ b/tb/kb_tb.sv
@@ -82,6 +82,25 @@
   logic [15:0] sb_must[DEPTH][ALTERNATIVES][TILES];
   logic [15:0] sb_may[DEPTH][TILES];
 
+  // ERROR_LOCATION (revision 1.1). The model captures in edge order: a header
+  // sampled at the pins at edge h reaches the tile at h + 2 (S1), so its class
+  // map, range and port class errors load the register at h + 6 and its
+  // profile errors at h + 7. For each header: the first event of each kind,
+  // and whether the alternatives of the header disagree on it.
+  localparam int LOCATION_EDGES = 6;
+  logic [31:0] sb_loc_map[DEPTH][TILES];
+  logic [31:0] sb_loc_shared[DEPTH][TILES];
+  logic [31:0] sb_loc_profile[DEPTH][TILES];
+  bit sb_loc_split[DEPTH][TILES];
+  // A tile whose location the bench cannot tell (an event met a write or read
+  // in flight, or the alternatives of a header disagree): its reads are
+  // checked for their form only until a clear that no event meets
+  bit location_open[TILES] = '{default: 1'b0};
+  // An event of the tile since the transfer in flight was captured
+  bit location_activity[TILES] = '{default: 1'b0};
+  bit location_clearing[TILES] = '{default: 1'b0};
+  bit location_was_valid[TILES] = '{default: 1'b0};
+
   // Crossbar coverage: bits of each container seen at 1 and at 0 in each slot of each lane
   bit report_coverage = 1'b0;
   logic [15:0] seen_one[TILES][MAX_LANES][SLOTS][CONTAINERS];
@@ -129,6 +148,9 @@
   realtime transfer_present_time = 0;
   realtime transfer_capture_time = 0;
   realtime last_ack_time = -1.0;
+  int transfer_capture_edge = 0;
+  int capture_spacing = 0;
+  int ack_cycles = 0;
   bit pending_write = 1'b0;
   logic [15:0] transfer_status_must[TILES];
   logic [15:0] transfer_events_must[TILES];
@@ -151,6 +173,10 @@
     return (address[15:12] < TILES || address[15:12] == ALL) && address[11:0] == ADDR_STATUS;
   endfunction
 
+  function automatic bit location_address(logic [15:0] address);
+    return (address[15:12] < TILES || address[15:12] == ALL) && address[11:0] == ADDR_ERROR_LOCATION;
+  endfunction
+
   function automatic bit table_address(logic [15:0] address);
     logic [11:0] offset;
     offset = address[11:0];
@@ -216,6 +242,17 @@
       fail($sformatf("stimulus reached a table word that was never written (header edge %0d)", sb_edge[slot]));
     for (int k = 0; k < KEY_LANES; k++)
       sb_key[slot][alternative][k] = source.keys[k];
+    for (int t = 0; t < TILES; t++)
+      if (alternative == 0) begin
+        sb_loc_map[slot][t] = source.tile[t].location_map;
+        sb_loc_shared[slot][t] = source.tile[t].location_shared;
+        sb_loc_profile[slot][t] = source.tile[t].location_profile;
+        sb_loc_split[slot][t] = 1'b0;
+      end else if (sb_loc_map[slot][t] !== source.tile[t].location_map
+                   || sb_loc_shared[slot][t] !== source.tile[t].location_shared
+                   || sb_loc_profile[slot][t] !== source.tile[t].location_profile) begin
+        sb_loc_split[slot][t] = 1'b1;
+      end
     if (report_coverage && alternative == 0 && sb_header[slot].valid)
       note_coverage(sb_header[slot], source);
     for (int t = 0; t < TILES; t++) begin
@@ -345,6 +382,44 @@
     sb_used[slot] = 1'b0;
   endfunction
 
+  // One location event of tile t: into the model, and into the model of a write in flight
+  function automatic void location_event(int t, logic [31:0] candidate, bit split);
+    if (split && !model.tile[t].error_location[LOCATION_VALID])
+      location_open[t] = 1'b1;
+    if (!candidate[LOCATION_VALID])
+      return;
+    location_activity[t] = 1'b1;
+    model.tile[t].capture_location(candidate);
+    if (pending_write)
+      model_next.tile[t].capture_location(candidate);
+  endfunction
+
+  // The events that load ERROR_LOCATION at this edge, by priority: class map
+  // errors, then profile errors (of the header one edge earlier), then range
+  // and port class errors
+  function automatic void location_edge(int edge_number);
+    int map_edge;
+    int map_slot;
+    int profile_slot;
+    bit map_here;
+    bit profile_here;
+    map_edge = edge_number - LOCATION_EDGES;
+    if (map_edge < 2)
+      return;
+    map_slot = map_edge % DEPTH;
+    profile_slot = (map_edge - 1) % DEPTH;
+    map_here = sb_edge[map_slot] == map_edge && !sb_optional[map_slot] && sb_alternatives[map_slot] > 0;
+    profile_here = sb_edge[profile_slot] == map_edge - 1 && !sb_optional[profile_slot] && sb_alternatives[profile_slot] > 0;
+    for (int t = 0; t < TILES; t++) begin
+      if (map_here)
+        location_event(t, sb_loc_map[map_slot][t], sb_loc_split[map_slot][t]);
+      if (profile_here)
+        location_event(t, sb_loc_profile[profile_slot][t], sb_loc_split[profile_slot][t]);
+      if (map_here)
+        location_event(t, sb_loc_shared[map_slot][t], 1'b0);
+    end
+  endfunction
+
   function automatic logic [639:0] random_containers();
     logic [639:0] containers;
     for (int c = 0; c < CONTAINERS; c++) begin
@@ -382,6 +457,7 @@
       judge_keys = 1'b1;
     if (judge_keys)
       check_keys(core_edges);
+    location_edge(core_edges);
     record_header(core_edges, next_header);
     next_header = make_header();
     hdr_valid <= next_header.valid;
@@ -402,7 +478,15 @@
 
   function automatic void capture_transfer();
     transfer_capture_time = $realtime;
+    capture_spacing = reg_edges - transfer_capture_edge;
+    transfer_capture_edge = reg_edges;
     transfer_crossed = 0;
+    for (int t = 0; t < TILES; t++) begin
+      location_activity[t] = 1'b0;
+      location_was_valid[t] = model.tile[t].error_location[LOCATION_VALID];
+      location_clearing[t] = transfer_write && (transfer_address[15:12] == t || transfer_address[15:12] == ALL)
+                             && (transfer_address[11:0] == ADDR_STATUS || transfer_address[11:0] == ADDR_ERROR_LOCATION);
+    end
     if (!rst_n && core_reset_reg_edges <= SYNC_EDGES)
       transfer_crossed = 2;
     if (transfer_write) begin
@@ -446,6 +530,19 @@
       fail($sformatf("STATUS of tile %0d reads %h, only bits %h may be set", t, data, status_may[t]));
   endfunction
 
+  // ERROR_LOCATION: its form always; its value unless the bench cannot tell
+  // it, when a capture or clear met the read the value before or after it
+  function automatic void check_location_read(int t, logic [31:0] data, logic [31:0] expected);
+    if (data !== 0 && (data[LOCATION_VALID] !== 1'b1 || (data & 32'h4C7F_FFC0) !== 0 || data[25:24] >= LANES
+                       || (data[29] === 1'b1 && data[25:24] !== 2'd0)))
+      fail($sformatf("ERROR_LOCATION of tile %0d reads %h, which is not a location", t, data));
+    else if (location_open[t])
+      return;
+    else if (data !== expected && data !== transfer_read_before)
+      fail($sformatf("ERROR_LOCATION of tile %0d reads %h, expected %h%s", t, data, expected,
+                     transfer_read_before !== expected ? $sformatf(" or %h", transfer_read_before) : ""));
+  endfunction
+
   function automatic void complete_write();
     int first_tile;
     int last_tile;
@@ -461,8 +558,15 @@
       return;
     end
     model = model_next;
-    for (int t = 0; t < TILES; t++)
+    for (int t = 0; t < TILES; t++) begin
       status_must[t] |= transfer_events_must[t];
+      // An event met a clearing write: either order is possible
+      if (location_clearing[t] && location_activity[t])
+        location_open[t] = 1'b1;
+      else if (location_clearing[t] && !model.tile[t].error_location[LOCATION_VALID])
+        location_open[t] = 1'b0;
+      location_clearing[t] = 1'b0;
+    end
     if (status_address(transfer_address)) begin
       first_tile = transfer_address[15:12] == ALL ? 0 : transfer_address[15:12];
       last_tile = transfer_address[15:12] == ALL ? TILES - 1 : transfer_address[15:12];
@@ -481,6 +585,15 @@
     expected = model.read(transfer_address);
     if (model.unknown)
       fail($sformatf("read of %h reached a table word that was never written", transfer_address));
+    if (transfer_address[15:12] < TILES || transfer_address[15:12] == ALL) begin
+      t = transfer_address[15:12] == ALL ? 0 : transfer_address[15:12];
+      if (model.tile[t].location_read[LOCATION_VALID]) begin
+        // A register read's event, after the lookups' events that it met or not
+        if (location_activity[t] && !location_was_valid[t])
+          location_open[t] = 1'b1;
+        model.tile[t].capture_location(model.tile[t].location_read);
+      end
+    end
     for (int i = 0; i < TILES; i++) begin
       status_must[i] |= model.event_must[i];
       status_may[i] |= model.event_may[i];
@@ -490,6 +603,9 @@
     if (status_address(transfer_address)) begin
       t = transfer_address[15:12] == ALL ? 0 : transfer_address[15:12];
       check_status_read(t, transfer_rdata);
+    end else if (location_address(transfer_address) && transfer_crossed == 0) begin
+      t = transfer_address[15:12] == ALL ? 0 : transfer_address[15:12];
+      check_location_read(t, transfer_rdata, expected);
     end else if (transfer_crossed == 1) begin
       if (transfer_rdata !== expected && transfer_rdata !== transfer_read_before)
         fail($sformatf("read of %h across a core reset gave %h, expected %h or %h", transfer_address, transfer_rdata,
@@ -510,6 +626,7 @@
                transfer_address, transfer_data, cfg_rdata, $realtime - transfer_capture_time);
     transfer_rdata = cfg_rdata;
     transfer_acked = 1'b1;
+    ack_cycles = reg_edges - 1 - transfer_capture_edge;
     port_state = PORT_IDLE;
     last_ack_time = $realtime;
     if (transfer_write)
@@ -586,9 +703,7 @@
     ack_before = cfg_ack;
   end
 
-  task automatic reg_transfer(bit write, logic [15:0] address, logic [31:0] data);
-    if (last_ack_time != $realtime)
-      @(posedge reg_clk);
+  function automatic void present_transfer(bit write, logic [15:0] address, logic [31:0] data);
     transfer_write = write;
     transfer_address = address;
     transfer_data = data;
@@ -602,6 +717,33 @@
     cfg_write <= write;
     cfg_addr <= address;
     cfg_wdata <= write ? data : rng.word();
+  endfunction
+
+  task automatic reg_transfer(bit write, logic [15:0] address, logic [31:0] data);
+    if (last_ack_time != $realtime)
+      @(posedge reg_clk);
+    present_transfer(write, address, data);
+    wait (transfer_done);
+    drive_port_idle();
+  endtask
+
+  // A transfer presented `idle` cycles after the last acknowledge, whose
+  // fields turn to other values after the capturing edge while cfg_req stays
+  // high. The change lands 0.5 ns into the cycle, so that a port capturing
+  // at that edge in either simulator's ordering still sees the old fields.
+  task automatic reg_transfer_changing(bit write, logic [15:0] address, logic [31:0] data, int idle,
+                                       bit write_after, logic [15:0] address_after, logic [31:0] data_after);
+    if (last_ack_time != $realtime)
+      @(posedge reg_clk);
+    repeat (idle) @(posedge reg_clk);
+    present_transfer(write, address, data);
+    @(posedge reg_clk);
+    #(0.5);
+    if (!transfer_done) begin
+      cfg_write <= write_after;
+      cfg_addr <= address_after;
+      cfg_wdata <= data_after;
+    end
     wait (transfer_done);
     drive_port_idle();
   endtask
@@ -656,6 +798,7 @@
     for (int t = 0; t < TILES; t++) begin
       status_must[t] = '0;
       status_may[t] = '0;
+      location_open[t] = 1'b0;
     end
   endtask
 
@@ -1138,6 +1281,7 @@
   task automatic traffic_status_all();
     wait_core(40);
     check_status_all();
+    reg_check(tile_address(core_edges % TILES, ADDR_ERROR_LOCATION));
   endtask
 
   // After the repair the bits stay set, a write of 0 leaves them and a write of 1 clears them
@@ -1146,6 +1290,7 @@
     reg_write(tile_address(ALL, ADDR_STATUS), ~{16'd0, bits});
     reg_check(tile_address(rng.below(TILES), ADDR_STATUS));
     reg_write(tile_address(ALL, ADDR_STATUS), {16'd0, bits});
+    reg_check(tile_address(core_edges % TILES, ADDR_ERROR_LOCATION));
   endtask
 
   task automatic run_parity();
@@ -1624,6 +1769,512 @@
         reset_during_transfer(kind, offset);
   endtask
 
+
+  // Register port back to back
+
+  // Cycles from the capturing edge to the edge that raises cfg_ack, by target
+  // (top register, no target, one tile, every tile), read or write, and
+  // spacing (after an idle port, back to back, one to three idle cycles);
+  // and from one capture to the next, back to back, by the earlier transfer
+  localparam int IDLE_CYCLES = 8;
+  int ack_min[4][2][3];
+  int ack_max[4][2][3];
+  int ack_count[4][2][3];
+  int spacing_min[4][2];
+  int spacing_max[4][2];
+  int spacing_count[4][2];
+  int previous_kind = -1;
+  bit previous_write = 1'b0;
+
+  function automatic int target_kind(logic [15:0] address);
+    if (address[15:12] < TILES)
+      return 2;
+    else if (address[15:12] == ALL)
+      return 3;
+    else if (address[15:12] == TARGET_TOP)
+      return 0;
+    return 1;
+  endfunction
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      0: return "top register";
+      1: return "no target";
+      2: return "one tile";
+      default: return "every tile";
+    endcase
+  endfunction
+
+  function automatic string direction_name(bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  function automatic void note_port_timing(bit write, logic [15:0] address, int idle);
+    int kind;
+    int spacing;
+    kind = target_kind(address);
+    spacing = idle >= IDLE_CYCLES ? 0 : (idle == 0 ? 1 : 2);
+    if (ack_count[kind][write][spacing] == 0 || ack_cycles < ack_min[kind][write][spacing])
+      ack_min[kind][write][spacing] = ack_cycles;
+    if (ack_count[kind][write][spacing] == 0 || ack_cycles > ack_max[kind][write][spacing])
+      ack_max[kind][write][spacing] = ack_cycles;
+    ack_count[kind][write][spacing]++;
+    if (idle == 0 && previous_kind >= 0) begin
+      if (spacing_count[previous_kind][previous_write] == 0 || capture_spacing < spacing_min[previous_kind][previous_write])
+        spacing_min[previous_kind][previous_write] = capture_spacing;
+      if (spacing_count[previous_kind][previous_write] == 0 || capture_spacing > spacing_max[previous_kind][previous_write])
+        spacing_max[previous_kind][previous_write] = capture_spacing;
+      spacing_count[previous_kind][previous_write]++;
+    end
+    previous_kind = kind;
+    previous_write = write;
+  endfunction
+
+  function automatic void print_port_timing();
+    string spacing_names[3] = '{"after an idle port", "back to back", "after 1 to 3 idle cycles"};
+    for (int kind = 0; kind < 4; kind++)
+      for (int write = 0; write < 2; write++)
+        for (int spacing = 0; spacing < 3; spacing++)
+          if (ack_count[kind][write][spacing] > 0)
+            $display("port timing: %s %s %s, cfg_ack %0d to %0d cycles after the capture (%0d transfers)",
+                     kind_name(kind), direction_name(write), spacing_names[spacing], ack_min[kind][write][spacing],
+                     ack_max[kind][write][spacing], ack_count[kind][write][spacing]);
+    for (int kind = 0; kind < 4; kind++)
+      for (int write = 0; write < 2; write++)
+        if (spacing_count[kind][write] > 0)
+          $display("port timing: %s %s then a transfer back to back, %0d to %0d cycles from capture to capture (%0d transfers)",
+                   kind_name(kind), direction_name(write), spacing_min[kind][write], spacing_max[kind][write],
+                   spacing_count[kind][write]);
+  endfunction
+
+  // Words that the run writes and reads, all of them written first
+  function automatic logic [15:0] port_address(int kind);
+    logic [11:0] offset;
+    offset = rng.chance(50) ? ADDR_RANGE + rng.below(8) : ADDR_PORT_CLASS + rng.below(8);
+    case (kind)
+      0: return rng.chance(30) ? ADDR_ID : ADDR_SCRATCH;
+      1: return 16'h9000 + rng.below(16'h6000);
+      2: return tile_address(rng.below(TILES), offset);
+      default: return tile_address(ALL, offset);
+    endcase
+  endfunction
+
+  // Transfer whose fields turn to another kind of target after the capture,
+  // a read always into a write
+  task automatic changing_transfer(bit write, logic [15:0] address, logic [31:0] data, int idle);
+    logic [15:0] other;
+    other = port_address((target_kind(address) + 1 + rng.below(3)) % 4);
+    reg_transfer_changing(write, address, data, idle, write ? rng.chance(50) : 1'b1, other, rng.word());
+    note_port_timing(write, address, idle);
+  endtask
+
+  task automatic run_back_to_back();
+    int t;
+    int other;
+    logic [31:0] value;
+    t = rng.below(TILES);
+    other = (t + 1 + rng.below(TILES - 1)) % TILES;
+    for (int kind = 0; kind < 4; kind++)
+      for (int write = 0; write < 2; write++) begin
+        spacing_count[kind][write] = 0;
+        for (int spacing = 0; spacing < 3; spacing++)
+          ack_count[kind][write][spacing] = 0;
+      end
+
+    // Table words of every tile
+    for (int i = 0; i < 8; i++) begin
+      reg_write(tile_address(ALL, ADDR_RANGE + i), rng.word());
+      reg_write(tile_address(ALL, ADDR_PORT_CLASS + i), rng.word());
+    end
+    reg_write(ADDR_SCRATCH, rng.word());
+
+    // SCRATCH: a write, a read that turns into a write, a read whose address changes
+    value = rng.word();
+    reg_transfer_changing(1'b1, ADDR_SCRATCH, value, 0, 1'b1, tile_address(t, ADDR_RANGE + 2), ~value);
+    reg_transfer_changing(1'b0, ADDR_SCRATCH, 32'd0, 0, 1'b1, ADDR_SCRATCH, ~value);
+    reg_transfer_changing(1'b0, ADDR_SCRATCH, 32'd0, 0, 1'b0, tile_address(t, ADDR_RANGE + 2), 32'd0);
+    reg_transfer_changing(1'b0, tile_address(t, ADDR_RANGE + 2), 32'd0, 0, 1'b0, ADDR_SCRATCH, 32'd0);
+
+    // One tile
+    value = rng.word();
+    reg_transfer_changing(1'b1, tile_address(t, ADDR_RANGE + 1), value, 0, 1'b1, tile_address(t, ADDR_RANGE + 2), ~value);
+    reg_transfer_changing(1'b0, tile_address(t, ADDR_RANGE + 1), 32'd0, 0, 1'b0, tile_address(t, ADDR_RANGE + 2), 32'd0);
+    reg_transfer_changing(1'b0, tile_address(t, ADDR_RANGE + 2), 32'd0, 0, 1'b1, tile_address(t, ADDR_RANGE + 2), value);
+    reg_transfer_changing(1'b0, tile_address(t, ADDR_RANGE + 2), 32'd0, 0, 1'b0, tile_address(t, ADDR_RANGE + 1), 32'd0);
+
+    // Every tile
+    value = rng.word();
+    reg_transfer_changing(1'b1, tile_address(ALL, ADDR_PORT_CLASS + 3), value, 0, 1'b1, ADDR_SCRATCH, ~value);
+    reg_transfer_changing(1'b0, tile_address(ALL, ADDR_PORT_CLASS + 3), 32'd0, 0, 1'b1,
+                          tile_address(ALL, ADDR_PORT_CLASS + 3), ~value);
+    reg_transfer_changing(1'b0, tile_address(other, ADDR_PORT_CLASS + 3), 32'd0, 0, 1'b0,
+                          tile_address(other, ADDR_PORT_CLASS + 4), 32'd0);
+    reg_transfer_changing(1'b0, ADDR_SCRATCH, 32'd0, 0, 1'b0, tile_address(t, ADDR_PORT_CLASS + 3), 32'd0);
+
+    // ID and no target
+    reg_transfer_changing(1'b0, ADDR_ID, 32'd0, 0, 1'b1, ADDR_SCRATCH, rng.word());
+    reg_transfer_changing(1'b0, 16'h9000 + rng.below(16'h6000), 32'd0, 0, 1'b0, ADDR_SCRATCH, 32'd0);
+    reg_transfer_changing(1'b1, 16'h9000 + rng.below(16'h6000), rng.word(), 0, 1'b1, ADDR_SCRATCH, rng.word());
+    reg_transfer_changing(1'b0, ADDR_SCRATCH, 32'd0, 0, 1'b0, ADDR_ID, 32'd0);
+
+    // Every kind of target after an idle port, back to back, and after one
+    // to three idle cycles, each write read back
+    for (int spacing = 0; spacing < 3; spacing++)
+      for (int round = 0; round < 6; round++)
+        for (int kind = 0; kind < 4; kind++) begin
+          logic [15:0] address;
+          address = port_address(kind);
+          changing_transfer(1'b1, address, rng.word(), spacing == 0 ? IDLE_CYCLES : spacing == 1 ? 0 : 1 + rng.below(3));
+          changing_transfer(1'b0, address, 32'd0, spacing == 0 ? IDLE_CYCLES : spacing == 1 ? 0 : 1 + rng.below(3));
+        end
+    print_port_timing();
+  endtask
+
+  // ERROR_LOCATION (revision 1.1)
+
+  // Classes, ports and entries of the location run: good ones for the
+  // headers around the bad one, and bad words of every table
+  localparam int LOC_GOOD_CLASS0 = 6;
+  localparam int LOC_GOOD_CLASS1 = 41;
+  localparam int LOC_MAP_CLASS = 27;     // class map bad in lanes 1 and LANES-1
+  localparam int LOC_MAP_CLASS2 = 52;    // class map bad in lane 1
+  localparam int LOC_MAP0_CLASS = 60;    // class map bad in lanes 0 and 1
+  localparam int LOC_PROFILE_CLASS = 13; // names a bad profile in lanes 0 and LANES-1
+  localparam int LOC_GOOD_PORT0 = 5;
+  localparam int LOC_GOOD_PORT1 = 42;
+  localparam int LOC_BAD_PORT = 29;
+  localparam int LOC_BRINGUP_PORT = 17;
+  localparam int LOC_BAD_ENTRY0 = 9;
+  localparam int LOC_BAD_ENTRY_LAST = 14;
+  localparam int LOC_BAD_RANGE_LOW = 6;
+  localparam int LOC_BAD_RANGE_HIGH = 11;
+
+  function automatic header_t location_header(int packet_class, int port);
+    header_t header;
+    header.valid = 1'b1;
+    header.containers = random_containers();
+    header.packet_class = packet_class;
+    header.port = port;
+    return header;
+  endfunction
+
+  // The header under test between two good headers of other classes and ports
+  // (or alone), then the pipeline drained
+  task automatic send_location_header(int packet_class, int port, bit neighbours = 1'b1);
+    if (neighbours)
+      directed.push_back(location_header(LOC_GOOD_CLASS0, LOC_GOOD_PORT0));
+    directed.push_back(location_header(packet_class, port));
+    if (neighbours)
+      directed.push_back(location_header(LOC_GOOD_CLASS1, LOC_GOOD_PORT1));
+    wait (directed.size() == 0);
+    wait_core(LATENCY + 4);
+  endtask
+
+  // The value the interface document gives, which the model must hold too, read back
+  task automatic check_location(int t, logic [31:0] expected, string what);
+    if (location_open[t])
+      fail($sformatf("%s: the bench cannot tell ERROR_LOCATION of tile %0d", what, t));
+    else if (model.tile[t].error_location !== expected)
+      fail($sformatf("%s: the model holds ERROR_LOCATION %h in tile %0d, the document %h", what,
+                     model.tile[t].error_location, t, expected));
+    reg_check(tile_address(t, ADDR_ERROR_LOCATION));
+  endtask
+
+  // Every tile: each holds its own register
+  task automatic check_location_all(logic [31:0] expected, string what);
+    for (int tile = 0; tile < TILES; tile++)
+      check_location(tile, expected, what);
+  endtask
+
+  task automatic clear_locations(logic [3:0] target);
+    reg_write(tile_address(target, ADDR_ERROR_LOCATION), 32'h8000_0000 | (rng.word() & 32'h7FFF_FFFF));
+  endtask
+
+  task automatic location_tables();
+    int all_lanes;
+    int last;
+    all_lanes = (1 << LANES) - 1;
+    last = LANES - 1;
+    write_ranges(ALL);
+    reg_write(tile_address(ALL, ADDR_PORT_CLASS + LOC_GOOD_PORT0), rng.word());
+    reg_write(tile_address(ALL, ADDR_PORT_CLASS + LOC_GOOD_PORT1), rng.word());
+    for (int l = 0; l < LANES; l++) begin
+      write_crossbar_profile(ALL, l, l);
+      write_crossbar_profile(ALL, l, l + 3);
+      reg_write(tile_address(ALL, map_offset(l, LOC_GOOD_CLASS0)), 32'h10 | l);
+      reg_write(tile_address(ALL, map_offset(l, LOC_GOOD_CLASS1)), 32'h10 | (l + 3));
+      if (l != 1 && l != last)
+        reg_write(tile_address(ALL, map_offset(l, LOC_MAP_CLASS)), 32'h10 | l);
+      if (l != 1)
+        reg_write(tile_address(ALL, map_offset(l, LOC_MAP_CLASS2)), 32'h10 | (l + 3));
+      if (l > 1)
+        reg_write(tile_address(ALL, map_offset(l, LOC_MAP0_CLASS)), 32'h10 | l);
+      reg_write(tile_address(ALL, map_offset(l, LOC_PROFILE_CLASS)),
+                32'h10 | (l == 0 ? LOC_BAD_ENTRY0 : l == last ? LOC_BAD_ENTRY_LAST : l + 3));
+    end
+
+    // The bad words, stored with the wrong parity
+    reg_write(tile_address(ALL, ADDR_CONTROL), 32'h100);
+    reg_write(tile_address(ALL, ADDR_PORT_CLASS + LOC_BAD_PORT), rng.word());
+    reg_write(tile_address(ALL, ADDR_PORT_CLASS + LOC_BRINGUP_PORT), rng.word());
+    reg_write(tile_address(ALL, map_offset(1, LOC_MAP_CLASS)), 32'h10 | 1);
+    reg_write(tile_address(ALL, map_offset(last, LOC_MAP_CLASS)), 32'h10 | last);
+    reg_write(tile_address(ALL, map_offset(1, LOC_MAP_CLASS2)), 32'h10 | 4);
+    reg_write(tile_address(ALL, map_offset(0, LOC_MAP0_CLASS)), 32'h10);
+    reg_write(tile_address(ALL, map_offset(1, LOC_MAP0_CLASS)), 32'h11);
+    write_crossbar_profile(ALL, 0, LOC_BAD_ENTRY0);
+    write_crossbar_profile(ALL, last, LOC_BAD_ENTRY_LAST);
+    reg_write(tile_address(ALL, ADDR_CONTROL), 32'h0);
+  endtask
+
+  // A clearing STATUS write meeting an event, swept over the offset between
+  // the write and the header. The location holds a class map error of lane 1
+  // and the write clears bit 1 while another class map error of lane 1 comes.
+  // At every offset the location is the new event's exactly when the event's
+  // STATUS bit survived the write (the event came at the write's edge or
+  // later), and zero when the write cleared it (the event came earlier and
+  // was captured, if at all, before the clear acted on the location).
+  // A write, and a header presented a number of core edges after the write
+  task automatic write_meeting_header(logic [15:0] address, logic [31:0] data, int edges, header_t header);
+    fork
+      reg_write(address, data);
+      begin
+        wait (port_state == PORT_PRESENTED);
+        wait_core(edges);
+        directed.push_back(header);
+      end
+    join
+  endtask
+
+  task automatic location_clear_sweep(int t, int first, int last_offset);
+    int survived;
+    int cleared;
+    survived = 0;
+    cleared = 0;
+    for (int k = first; k <= last_offset; k++) begin
+      int held_class;
+      int event_class;
+      logic [31:0] status;
+      logic [31:0] location;
+      logic [31:0] expected;
+      held_class = k % 2 == 0 ? LOC_MAP_CLASS : LOC_MAP_CLASS2;
+      event_class = k % 2 == 0 ? LOC_MAP_CLASS2 : LOC_MAP_CLASS;
+      send_location_header(held_class, LOC_GOOD_PORT0, 1'b0);
+      write_meeting_header(tile_address(t, ADDR_STATUS), 32'h0000_0002, k, location_header(event_class, LOC_GOOD_PORT1));
+      wait_core(LATENCY + 4);
+      reg_read(tile_address(t, ADDR_STATUS), status);
+      reg_read(tile_address(t, ADDR_ERROR_LOCATION), location);
+      expected = status[1] ? location_value(LOCATION_CLASS_MAP, 1, 1'b0, event_class) : 32'd0;
+      if (status[1])
+        survived++;
+      else
+        cleared++;
+      if (location !== expected)
+        fail($sformatf("clear meeting an error at offset %0d: STATUS %h, ERROR_LOCATION %h, expected %h", k, status,
+                       location, expected));
+      if (verbose)
+        $display("clear sweep offset %0d: STATUS %h location %h", k, status, location);
+      // The bench knows the location again
+      model.tile[t].error_location = expected;
+      location_open[t] = 1'b0;
+    end
+    if (survived == 0 || cleared == 0)
+      fail($sformatf("the clear sweep did not cross the clear: %0d events survived it, %0d were cleared", survived, cleared));
+  endtask
+
+  // Register reads of class map words with the enable bit set, in every tile
+  // and lane: the good words leave the location clear, and each bad word is
+  // captured with its own lane and word
+  localparam int LOC_READ_GOOD_CLASS = 34;
+  localparam int LOC_READ_BAD_CLASS = 47;
+
+  task automatic location_map_reads();
+    for (int l = 0; l < LANES; l++)
+      reg_write(tile_address(ALL, map_offset(l, LOC_READ_GOOD_CLASS + l)), 32'h10 | (l + 3));
+    reg_write(tile_address(ALL, ADDR_CONTROL), 32'h100 | ((1 << LANES) - 1));
+    for (int l = 0; l < LANES; l++)
+      reg_write(tile_address(ALL, map_offset(l, LOC_READ_BAD_CLASS + l)), 32'h10 | (2 * l + 8));
+    reg_write(tile_address(ALL, ADDR_CONTROL), (1 << LANES) - 1);
+
+    for (int tile = 0; tile < TILES; tile++) begin
+      for (int l = 0; l < LANES; l++)
+        reg_check(tile_address(tile, map_offset(l, LOC_READ_GOOD_CLASS + l)));
+      check_location(tile, 32'd0, "register reads of good class map words");
+    end
+    // Clear a false capture so that it cannot hide a missed one below
+    clear_locations(ALL);
+
+    for (int l = 0; l < LANES; l++) begin
+      for (int tile = 0; tile < TILES; tile++) begin
+        reg_check(tile_address(tile, map_offset(l, LOC_READ_BAD_CLASS + l)));
+        check_location(tile, location_value(LOCATION_CLASS_MAP, l, 1'b1, LOC_READ_BAD_CLASS + l),
+                       $sformatf("register read of a bad class map word of lane %0d", l));
+      end
+      reg_write(tile_address(ALL, ADDR_STATUS), 32'(1 << l));
+    end
+    check_location(rng.below(TILES), 32'd0, "STATUS write of the class map bit of the last lane");
+  endtask
+
+  task automatic run_location();
+    int t;
+    int u;
+    int v;
+    int all_lanes;
+    int last;
+    logic [31:0] map_location;
+    logic [31:0] location;
+    all_lanes = (1 << LANES) - 1;
+    last = LANES - 1;
+    t = rng.below(TILES);
+    u = (t + 1 + rng.below(TILES - 1)) % TILES;
+    v = (t + u) % TILES == t || (t + u) % TILES == u ? (t + 3) % TILES : (t + u) % TILES;
+    if (v == u)
+      v = (v + 1) % TILES;
+    traffic_percent = 0;
+
+    // Revision 1.1 ID, and the register at reset
+    reg_check(ADDR_ID);
+    check_location(t, 32'd0, "reset");
+    location_tables();
+
+    // Bring-up: a forced port class error, the word rewritten, STATUS cleared:
+    // the first class map error in traffic is captured
+    enable_lanes(ALL, all_lanes);
+    send_location_header(LOC_GOOD_CLASS0, LOC_BRINGUP_PORT);
+    check_location_all(location_value(LOCATION_PORT, 0, 1'b0, LOC_BRINGUP_PORT), "bring-up port class error");
+    reg_write(tile_address(ALL, ADDR_PORT_CLASS + LOC_BRINGUP_PORT), rng.word());
+    check_location(u, location_value(LOCATION_PORT, 0, 1'b0, LOC_BRINGUP_PORT), "bring-up word rewritten");
+    reg_write(tile_address(ALL, ADDR_STATUS), 32'hFFFF);
+    check_location(t, 32'd0, "bring-up STATUS cleared");
+    map_location = location_value(LOCATION_CLASS_MAP, 0, 1'b0, LOC_MAP0_CLASS);
+    send_location_header(LOC_MAP0_CLASS, LOC_GOOD_PORT1);
+    check_location(t, map_location, "class map error of lanes 0 and 1 in traffic");
+    check_status_all();
+
+    // Held while valid: later lookup errors and a register read error leave it
+    send_location_header(LOC_PROFILE_CLASS, LOC_BAD_PORT);
+    reg_check(tile_address(t, map_offset(last, LOC_MAP_CLASS)));
+    check_location(t, map_location, "held");
+
+    // Write 0 to bit 31 changes nothing; 1 clears, in that tile only
+    reg_write(tile_address(t, ADDR_ERROR_LOCATION), 32'h7FFF_FFFF);
+    check_location(t, map_location, "write of 0 to bit 31");
+    reg_write(tile_address(t, ADDR_ERROR_LOCATION), 32'h8000_0000);
+    check_location(t, 32'd0, "write of 1 to bit 31");
+    check_location(u, map_location, "write of 1 to bit 31 of another tile");
+
+    // Profile errors of lanes 0 and the last: lane 0 and the entry its class map word names
+    clear_locations(ALL);
+    send_location_header(LOC_PROFILE_CLASS, LOC_GOOD_PORT0);
+    check_location_all(location_value(LOCATION_PROFILE, 0, 1'b0, LOC_BAD_ENTRY0), "profile error");
+    reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF & ~32'(1 << STATUS_PROFILE));
+    check_location(t, location_value(LOCATION_PROFILE, 0, 1'b0, LOC_BAD_ENTRY0), "STATUS write of other bits");
+    reg_write(tile_address(t, ADDR_STATUS), 32'(1 << STATUS_PROFILE));
+    check_location(t, 32'd0, "STATUS write of the profile bit of lane 0");
+
+    // Class map errors of lanes 1 and the last: lane 1
+    send_location_header(LOC_MAP_CLASS, LOC_GOOD_PORT1);
+    check_location(t, location_value(LOCATION_CLASS_MAP, 1, 1'b0, LOC_MAP_CLASS), "class map error of lane 1");
+    reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF_FFFD);
+    check_location(t, location_value(LOCATION_CLASS_MAP, 1, 1'b0, LOC_MAP_CLASS), "STATUS write of other bits");
+    reg_write(tile_address(t, ADDR_STATUS), 32'h0000_0002);
+    check_location(t, 32'd0, "STATUS write of the class map bit of lane 1");
+
+    // Port class error
+    send_location_header(LOC_GOOD_CLASS1, LOC_BAD_PORT);
+    check_location(t, location_value(LOCATION_PORT, 0, 1'b0, LOC_BAD_PORT), "port class error");
+    reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF & ~32'(1 << STATUS_PORT));
+    check_location(t, location_value(LOCATION_PORT, 0, 1'b0, LOC_BAD_PORT), "STATUS write of other bits");
+    reg_write(tile_address(t, ADDR_STATUS), 32'(1 << STATUS_PORT));
+    check_location(t, 32'd0, "STATUS write of the port class bit");
+
+    // Register reads: class map of the last lane, cleared by its STATUS bit
+    reg_check(tile_address(t, map_offset(last, LOC_MAP_CLASS)));
+    check_location(t, location_value(LOCATION_CLASS_MAP, last, 1'b1, LOC_MAP_CLASS), "register read of a class map word");
+    reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF & ~32'(1 << last));
+    check_location(t, location_value(LOCATION_CLASS_MAP, last, 1'b1, LOC_MAP_CLASS), "STATUS write of other bits");
+    reg_write(tile_address(t, ADDR_STATUS), 32'(1 << last));
+    check_location(t, 32'd0, "STATUS write of the class map bit of the last lane");
+    // profile of the last lane, any word gives the entry, cleared by its STATUS bit
+    reg_check(tile_address(t, profile_offset(last, LOC_BAD_ENTRY_LAST, 2)));
+    reg_check(tile_address(t, profile_offset(0, LOC_BAD_ENTRY0, 3)));
+    check_location(t, location_value(LOCATION_PROFILE, last, 1'b1, LOC_BAD_ENTRY_LAST), "register read of a profile word");
+    reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF & ~32'(1 << (STATUS_PROFILE + last)));
+    check_location(t, location_value(LOCATION_PROFILE, last, 1'b1, LOC_BAD_ENTRY_LAST), "STATUS write of other bits");
+    reg_write(tile_address(t, ADDR_STATUS), 32'(1 << (STATUS_PROFILE + last)));
+    check_location(t, 32'd0, "STATUS write of the profile bit of the last lane");
+    // port class
+    reg_check(tile_address(t, ADDR_PORT_CLASS + LOC_BAD_PORT));
+    check_location(t, location_value(LOCATION_PORT, 0, 1'b1, LOC_BAD_PORT), "register read of a port class word");
+    clear_locations(t);
+
+    // Two bad range words: the lowest, before the port class error of the same header
+    reg_write(tile_address(ALL, ADDR_CONTROL), 32'h100 | all_lanes);
+    reg_write(tile_address(ALL, ADDR_RANGE + LOC_BAD_RANGE_HIGH), model.tile[0].range_word[LOC_BAD_RANGE_HIGH]);
+    reg_write(tile_address(ALL, ADDR_RANGE + LOC_BAD_RANGE_LOW), model.tile[0].range_word[LOC_BAD_RANGE_LOW]);
+    reg_write(tile_address(ALL, ADDR_CONTROL), all_lanes);
+    clear_locations(ALL);
+    send_location_header(LOC_GOOD_CLASS0, LOC_BAD_PORT, 1'b0);
+    check_location_all(location_value(LOCATION_RANGE, 0, 1'b0, LOC_BAD_RANGE_LOW), "range and port class errors");
+    reg_write(tile_address(t, ADDR_STATUS), 32'hFFFF & ~32'(1 << STATUS_RANGE));
+    check_location(t, location_value(LOCATION_RANGE, 0, 1'b0, LOC_BAD_RANGE_LOW), "STATUS write of other bits");
+    reg_write(tile_address(t, ADDR_STATUS), 32'(1 << STATUS_RANGE));
+    check_location(t, 32'd0, "STATUS write of the range bit");
+    // class map before range and port class in one header
+    clear_locations(ALL);
+    send_location_header(LOC_MAP_CLASS, LOC_BAD_PORT, 1'b0);
+    check_location(u, location_value(LOCATION_CLASS_MAP, 1, 1'b0, LOC_MAP_CLASS), "class map, range and port class errors");
+    // a register read of a range word: its own word
+    clear_locations(t);
+    reg_check(tile_address(t, ADDR_RANGE + LOC_BAD_RANGE_HIGH));
+    check_location(t, location_value(LOCATION_RANGE, 0, 1'b1, LOC_BAD_RANGE_HIGH), "register read of a range word");
+    reg_write(tile_address(ALL, ADDR_RANGE + LOC_BAD_RANGE_LOW), model.tile[0].range_word[LOC_BAD_RANGE_LOW]);
+    reg_write(tile_address(ALL, ADDR_RANGE + LOC_BAD_RANGE_HIGH), model.tile[0].range_word[LOC_BAD_RANGE_HIGH]);
+
+    // Events of two headers at one edge: a profile error behind a class map
+    // error of the next header, then ahead of a port class error
+    clear_locations(ALL);
+    directed.push_back(location_header(LOC_PROFILE_CLASS, LOC_GOOD_PORT0));
+    send_location_header(LOC_MAP_CLASS, LOC_GOOD_PORT1, 1'b0);
+    check_location(t, location_value(LOCATION_CLASS_MAP, 1, 1'b0, LOC_MAP_CLASS), "profile and class map errors at one edge");
+    clear_locations(ALL);
+    directed.push_back(location_header(LOC_PROFILE_CLASS, LOC_GOOD_PORT0));
+    send_location_header(LOC_GOOD_CLASS1, LOC_BAD_PORT, 1'b0);
+    check_location(u, location_value(LOCATION_PROFILE, 0, 1'b0, LOC_BAD_ENTRY0), "profile and port class errors at one edge");
+
+    // Broadcast: only a write to ERROR_LOCATION with bit 31, or to STATUS with its bit, clears every tile
+    clear_locations(ALL);
+    send_location_header(LOC_MAP0_CLASS, LOC_GOOD_PORT0);
+    reg_write(tile_address(ALL, ADDR_RANGE_FIELD), 32'h8000_0000 | rng.below(64));
+    reg_write(tile_address(ALL, 12'h013), 32'hFFFF_FFFF);
+    reg_write(tile_address(ALL, 12'h103), 32'hFFFF_FFFF);
+    reg_write(tile_address(ALL, 12'h803), 32'hFFFF_FFFF);
+    reg_write(16'h8003, 32'hFFFF_FFFF);
+    reg_write(tile_address(ALL, ADDR_STATUS), 32'hFFFF_FFFE);
+    reg_write(tile_address(ALL, ADDR_ERROR_LOCATION), 32'h7FFF_FFFF);
+    check_location(t, map_location, "broadcast writes elsewhere");
+    check_location(u, map_location, "broadcast writes elsewhere");
+    check_location(v, map_location, "broadcast writes elsewhere");
+    reg_check(tile_address(ALL, ADDR_ERROR_LOCATION));
+    clear_locations(ALL);
+    check_location_all(32'd0, "broadcast clear");
+    location_map_reads();
+
+    // A clear meeting an event, at the offsets around the write
+    location_clear_sweep(t, 4, 14);
+
+    // Core reset
+    clear_locations(ALL);
+    send_location_header(LOC_GOOD_CLASS1, LOC_BAD_PORT);
+    check_location(u, location_value(LOCATION_PORT, 0, 1'b0, LOC_BAD_PORT), "port class error before a core reset");
+    core_reset_pulse(RST_MIN_NS);
+    check_location(u, 32'd0, "core reset");
+    check_location(t, 32'd0, "core reset");
+    check_status_all();
+  endtask
+
   task automatic read_plusargs();
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1635,6 +2286,16 @@
     reg_phase_ns = 1.013 + 0.097 * (seed % 11);
   endtask
 
+  // The location run in a process of its own, which keeps the main process small
+  bit location_go = 1'b0;
+  bit location_done = 1'b0;
+
+  initial begin : location
+    wait (location_go);
+    run_location();
+    location_done = 1'b1;
+  end
+
   initial begin : main
     read_plusargs();
     rng = new(seed);
@@ -1661,6 +2322,9 @@
       run_reg_clock();
     join_none
     initial_reset();
+    // Table words are written only after the reset: from here the model
+    // captures ERROR_LOCATION in the order of the edges (location_edge)
+    model.set_location_timed(1'b1);
 
     watchdog_ns = test_name == "workload" ? 32000.0 : 12000.0;
     fork
@@ -1679,6 +2343,11 @@
       "reset_traffic": run_reset_traffic();
       "reset_min": run_reset_min();
       "reset_transfer": run_reset_transfer();
+      "back_to_back": run_back_to_back();
+      "location": begin
+        location_go = 1'b1;
+        wait (location_done);
+      end
       default: fail({"unknown test ", test_name});
     endcase
 
