--- a/tb/kb_tile_tb.sv
+++ b/tb/kb_tile_tb.sv
@@ -18,6 +18,17 @@
   localparam int ALTERNATIVES = 4;
   localparam int MAX_ERRORS = 8;
 
+  // ERROR_LOCATION, revision 1.1 (interface document, ERROR_LOCATION)
+  localparam logic [11:0] EL_ADDR = 12'h003;
+  localparam int EL_MAP = 0;
+  localparam int EL_PROFILE = 1;
+  localparam int EL_RANGE = 2;
+  localparam int EL_PORT = 3;
+  localparam int EL_HISTORY = 16;
+  // edges from the header's S1 to the load of its location
+  localparam int EL_SHARED_DELAY = 4;
+  localparam int EL_PROFILE_DELAY = 5;
+
   // Design ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -80,6 +91,8 @@
   int reset_cycles = RST_MIN_CYCLES;
   int reset_drive_edge = 0;
   int resets_posted = 1;
+  // First edge that may sample rst_n low for the next posted reset
+  int reset_sample_edge = -1;
   int resets_done = 0;
 
   // Scoreboard, one slot for each header edge still in the pipeline
@@ -91,16 +104,50 @@
   lane_key_t sb_key[DEPTH][ALTERNATIVES][MAX_LANES];
   logic [15:0] sb_must[DEPTH][ALTERNATIVES];
   logic [15:0] sb_may[DEPTH];
+  // Error locations of each header and alternative, one a tier: class map,
+  // profile, range, port class (0 where the tier has no event)
+  logic [31:0] sb_loc[DEPTH][ALTERNATIVES][4];
+  bit sb_loc_unsure[DEPTH][4];
   longint keys_checked = 0;
   bit probe_armed = 1'b0;
   int probe_edge = -1;
   int first_key_edge = -1;
 
+  // Sustained window of the workload run: keys of the headers sampled in it,
+  // and the times of its first and last header edges
+  int window_cycles_armed = 0;
+  int window_first = -1;
+  int window_last = -1;
+  longint window_keys = 0;
+  realtime window_start_time = 0;
+  realtime window_end_time = 0;
+  int container_style = 0;
+
   // Sticky status bits that must be set and that may be set
   logic [15:0] status_must = '0;
   logic [15:0] status_may = '0;
   logic [15:0] may_since_clear = '0;
 
+  // ERROR_LOCATION as the interface document defines it, edge by edge:
+  // el_now is the value after the last edge, el_known whether the bench can
+  // tell it (a header near a table write or an open parity case makes it
+  // unknown until a clear that needs no match)
+  logic [31:0] el_now = '0;
+  bit el_known = 1'b0;
+  logic [31:0] el_hist[EL_HISTORY];
+  bit el_hist_known[EL_HISTORY];
+  int el_hist_edge[EL_HISTORY];
+  logic [31:0] el_read_value = '0;
+  int el_read_edge = -1;
+  int el_reads_checked = 0;
+  int el_reads_open = 0;
+  int el_captures = 0;
+  int el_clears = 0;
+  logic [11:0] last_request_address = '0;
+
+  // Headers scheduled at a sampling edge
+  header_t sched_headers[int];
+
   // Register port
   typedef enum int {PORT_IDLE, PORT_CAPTURED, PORT_IGNORED, PORT_EITHER} port_state_t;
   port_state_t port_state = PORT_IDLE;
@@ -124,6 +171,7 @@
     int gap;
     int after_reset;
     int reset_number;
+    int at_edge;
   } request_t;
   request_t requests[$];
   int requests_posted = 0;
@@ -150,14 +198,233 @@
            && (reset_end_edge < reset_start_edge || edge_number <= reset_end_edge + RESET_REACH);
   endfunction
 
+  // ERROR_LOCATION expectation, from the interface document alone
+
+  function automatic logic [31:0] el_value(int table_id, int lane, bit source, int word);
+    logic [31:0] value;
+    value = '0;
+    value[31] = 1'b1;
+    value[29:28] = table_id[1:0];
+    value[25:24] = lane[1:0];
+    value[23] = source;
+    value[5:0] = word[5:0];
+    return value;
+  endfunction
+
+  // The STATUS bit of the table and lane that a location holds
+  function automatic int el_status_bit(logic [31:0] value);
+    case (value[29:28])
+      2'd0: return value[25:24];
+      2'd1: return STATUS_PROFILE + value[25:24];
+      2'd2: return STATUS_RANGE;
+      default: return STATUS_PORT;
+    endcase
+  endfunction
+
+  function automatic string el_text(logic [31:0] value);
+    string tables[4] = '{"class map", "profile", "range", "port class"};
+    if (value === '0)
+      return "empty (0)";
+    return $sformatf("%h (valid %b, %s, lane %0d, %s, word %0d)", value, value[31], tables[value[29:28]],
+                     value[25:24], value[23] ? "register read" : "lookup", value[5:0]);
+  endfunction
+
+  // The error events of one header on one state of the tables, a tier each.
+  // A profile named by a class map word that is disabled or bad is not
+  // checked (When a lane gives a key), but the model leaves it open, so such
+  // a profile with bad parity makes the profile tier unsure.
+  function automatic void el_lookup_events(kb_tile_model m, header_t header, output logic [31:0] tiers[4],
+                                          output bit unsure[4]);
+    for (int t = 0; t < 4; t++) begin
+      tiers[t] = '0;
+      unsure[t] = 1'b0;
+    end
+    if (!header.valid || (m.lane_enable & ALL_LANES) == 0)
+      return;
+    for (int r = RANGES - 1; r >= 0; r--)
+      if (m.range_known[r] && !m.range_good(r))
+        tiers[EL_RANGE] = el_value(EL_RANGE, 0, 1'b0, r);
+    if (m.port_known[header.port] && !m.port_good(header.port))
+      tiers[EL_PORT] = el_value(EL_PORT, 0, 1'b0, header.port);
+    for (int l = LANES - 1; l >= 0; l--) begin
+      logic [4:0] map_word;
+      bit profile_bad;
+      if (!m.lane_enable[l] || !m.map_known[l][header.packet_class])
+        continue;
+      map_word = m.class_map[l][header.packet_class];
+      profile_bad = m.profile_known[l][map_word[3:0]] && !m.profile_good(l, map_word[3:0]);
+      if (!m.map_good(l, header.packet_class)) begin
+        tiers[EL_MAP] = el_value(EL_MAP, l, 1'b0, header.packet_class);
+        if (profile_bad)
+          unsure[EL_PROFILE] = 1'b1;
+      end else if (profile_bad) begin
+        if (map_word[4])
+          tiers[EL_PROFILE] = el_value(EL_PROFILE, l, 1'b0, map_word[3:0]);
+        else
+          unsure[EL_PROFILE] = 1'b1;
+      end
+    end
+  endfunction
+
+  // The event of a register read of a table word, 0 if its parity is good
+  function automatic logic [31:0] el_read_event(kb_tile_model m, logic [11:0] address);
+    if (address >= ADDR_RANGE && address < ADDR_RANGE + RANGES) begin
+      if (!m.range_good(address - ADDR_RANGE))
+        return el_value(EL_RANGE, 0, 1'b1, address - ADDR_RANGE);
+    end else if (address >= ADDR_PORT_CLASS && address < ADDR_PORT_CLASS + PORTS) begin
+      if (!m.port_good(address - ADDR_PORT_CLASS))
+        return el_value(EL_PORT, 0, 1'b1, address - ADDR_PORT_CLASS);
+    end else begin
+      for (int l = 0; l < LANES; l++) begin
+        logic [11:0] base;
+        base = ADDR_LANE + LANE_STRIDE * l;
+        if (address >= base && address < base + CLASSES) begin
+          if (!m.map_good(l, address - base))
+            return el_value(EL_MAP, l, 1'b1, address - base);
+        end else if (address >= base + OFFSET_PROFILE && address < base + OFFSET_PROFILE + 4 * ENTRIES) begin
+          if (!m.profile_good(l, (address - base - OFFSET_PROFILE) / 4))
+            return el_value(EL_PROFILE, l, 1'b1, (address - base - OFFSET_PROFILE) / 4);
+        end
+      end
+    end
+    return '0;
+  endfunction
+
+  // One lookup tier of the header sampled at edge_number: its value, or unsure
+  function automatic void el_tier(int edge_number, int tier, output logic [31:0] value, output bit unsure);
+    int slot;
+    value = '0;
+    unsure = 1'b0;
+    if (edge_number < 1)
+      return;
+    slot = edge_number % DEPTH;
+    if (sb_edge[slot] != edge_number)
+      return;
+    if (sb_optional[slot] || sb_loc_unsure[slot][tier]) begin
+      unsure = 1'b1;
+      return;
+    end
+    if (sb_alternatives[slot] == 0)
+      return;
+    value = sb_loc[slot][0][tier];
+    for (int a = 1; a < sb_alternatives[slot]; a++)
+      if (sb_loc[slot][a][tier] !== value)
+        unsure = 1'b1;
+  endfunction
+
+  // ERROR_LOCATION at this edge: a clearing write acts one edge after it acts
+  // on STATUS, matched against the value held before this edge; the events
+  // whose STATUS bits were set at the previous edge are captured by priority
+  // while valid is clear or the register is being cleared.
+  function automatic void el_step();
+    logic [31:0] old;
+    logic [31:0] next;
+    logic [31:0] candidates[5];
+    bit open[5];
+    bit known;
+    bit clear;
+    int slot;
+
+    if (rst_n !== 1'b1 || reset_before !== 1'b1) begin
+      // In the core reset, and at the first edge that samples rst_n high
+      // (the tile's reset register still holds it) the register is cleared.
+      el_known = rst_n === 1'b1 && reset_before === 1'b0;
+      el_now = '0;
+    end else begin
+      old = el_now;
+      known = el_known;
+      clear = 1'b0;
+
+      // A write sampled two edges ago acts on ERROR_LOCATION now
+      if (port_state != PORT_IDLE && port_state != PORT_IGNORED && transfer_write && capture_edge == edges - 2) begin
+        bit clearing;
+        clearing = 1'b0;
+        if (transfer_address == EL_ADDR && transfer_data[31]) begin
+          clearing = 1'b1;
+          if (port_state == PORT_CAPTURED)
+            known = 1'b1;
+        end else if (transfer_address == ADDR_STATUS && known && old[31] && transfer_data[el_status_bit(old)]) begin
+          clearing = 1'b1;
+        end
+        if (clearing) begin
+          clear = 1'b1;
+          el_clears++;
+          if (port_state == PORT_EITHER)
+            known = 1'b0;
+        end
+      end
+      next = clear ? 32'd0 : old;
+
+      // Events in priority order: class map (header of edge - 4), profile
+      // (edge - 5), range and port class (edge - 4), then a register read
+      el_tier(edges - EL_SHARED_DELAY, EL_MAP, candidates[0], open[0]);
+      el_tier(edges - EL_PROFILE_DELAY, EL_PROFILE, candidates[1], open[1]);
+      el_tier(edges - EL_SHARED_DELAY, EL_RANGE, candidates[2], open[2]);
+      el_tier(edges - EL_SHARED_DELAY, EL_PORT, candidates[3], open[3]);
+      candidates[4] = el_read_edge == edges ? el_read_value : 32'd0;
+      open[4] = 1'b0;
+      if (!next[31]) begin
+        for (int t = 0; t < 5; t++) begin
+          if (open[t]) begin
+            known = 1'b0;
+            break;
+          end
+          if (candidates[t] !== '0) begin
+            next = candidates[t];
+            if (known)
+              el_captures++;
+            break;
+          end
+        end
+      end
+      el_now = next;
+      el_known = known;
+    end
+    slot = edges % EL_HISTORY;
+    el_hist[slot] = el_now;
+    el_hist_known[slot] = el_known;
+    el_hist_edge[slot] = edges;
+  endfunction
+
+  // A read sampled at edge c is performed at edge c + 1: it returns the value
+  // from after edge c, or, if a capture or clear happens at edge c + 1, the
+  // value from after it
+  function automatic void el_check_read(logic [31:0] data);
+    int earlier;
+    int later;
+    earlier = capture_edge % EL_HISTORY;
+    later = (capture_edge + 1) % EL_HISTORY;
+    if (el_hist_edge[earlier] != capture_edge || el_hist_edge[later] != capture_edge + 1
+        || !el_hist_known[earlier] || !el_hist_known[later]) begin
+      el_reads_open++;
+      return;
+    end
+    el_reads_checked++;
+    if (data !== el_hist[earlier] && data !== el_hist[later])
+      fail($sformatf("ERROR_LOCATION reads %s, expected %s%s", el_text(data), el_text(el_hist[earlier]),
+                     el_hist[later] !== el_hist[earlier] ? {" or ", el_text(el_hist[later])} : ""));
+  endfunction
+
   // Scoreboard
 
   function automatic void add_alternative(int slot, kb_tile_model source);
     int alternative;
     lane_key_t keys[MAX_LANES];
     alternative = sb_alternatives[slot];
-    if (alternative >= ALTERNATIVES)
+    if (alternative >= ALTERNATIVES) begin
+      for (int t = 0; t < 4; t++)
+        sb_loc_unsure[slot][t] = 1'b1;
       return;
+    end
+    begin
+      logic [31:0] tiers[4];
+      bit unsure[4];
+      el_lookup_events(source, sb_header[slot], tiers, unsure);
+      for (int t = 0; t < 4; t++) begin
+        sb_loc[slot][alternative][t] = tiers[t];
+        sb_loc_unsure[slot][t] |= unsure[t];
+      end
+    end
     source.lookup(sb_header[slot], keys);
     if (source.unknown)
       fail($sformatf("stimulus reached a table word that was never written (header edge %0d)", sb_edge[slot]));
@@ -179,10 +446,19 @@
     sb_optional[slot] = 1'b0;
     sb_used[slot] = 1'b1;
     sb_may[slot] = '0;
+    for (int t = 0; t < 4; t++)
+      sb_loc_unsure[slot][t] = 1'b0;
     if (probe_armed && header.valid) begin
       probe_edge = edge_number;
       probe_armed = 1'b0;
     end
+    if (window_cycles_armed > 0 && header.valid && window_first < 0) begin
+      window_first = edge_number;
+      window_last = edge_number + window_cycles_armed - 1;
+      window_start_time = $realtime;
+    end
+    if (edge_number == window_last)
+      window_end_time = $realtime;
     add_alternative(slot, model);
     if (pending_write)
       add_alternative(slot, model_next);
@@ -254,6 +530,8 @@
       end
       if (seen.valid0 === 1'b1) begin
         keys_checked++;
+        if (header_edge >= window_first && header_edge <= window_last)
+          window_keys++;
         if (first_key_edge < 0 && probe_edge > 0 && header_edge >= probe_edge)
           first_key_edge = edge_number;
       end
@@ -276,8 +554,15 @@
     status_must = '0;
     status_may = '0;
     may_since_clear = '0;
-    if (port_state == PORT_CAPTURED || port_state == PORT_EITHER)
+    // A read whose answer falls in the reset is ignored. An earlier answer is
+    // still given, and is judged against the model after its reset, so the
+    // runs cut only reads of table words, which a core reset keeps.
+    if (port_state == PORT_CAPTURED && !transfer_write) begin
+      if (capture_edge + ACK_DELAY >= edges + RESET_REACH)
+        port_state = PORT_IGNORED;
+    end else if (port_state == PORT_CAPTURED || port_state == PORT_EITHER) begin
       fail("bench: a register transfer was in flight when the reset began");
+    end
 
     // Keys leaving in the first edges may still be those of headers in flight
     for (int slot = 0; slot < DEPTH; slot++)
@@ -333,6 +618,8 @@
         status_may = (status_may & ~cleared) | (may_since_clear & cleared) | status_must;
       end
     end else begin
+      el_read_value = el_read_event(model, transfer_address);
+      el_read_edge = edges;
       expected = model.read(transfer_address);
       if (model.unknown)
         fail($sformatf("bench: read of %h reached a table word that was never written", transfer_address));
@@ -340,6 +627,8 @@
       status_may |= model.event_may;
       if (transfer_address == ADDR_STATUS)
         check_status_read(cfg_rdata);
+      else if (transfer_address == EL_ADDR)
+        el_check_read(cfg_rdata);
       else if (cfg_rdata !== expected)
         fail($sformatf("read of %h gave %h, expected %h", transfer_address, cfg_rdata, expected));
     end
@@ -434,6 +723,9 @@
     for (int c = 0; c < CONTAINERS; c++) begin
       logic [31:0] r;
       r = rng.word();
+      if (container_style == 1)
+        containers[16*c +: 16] = r[31:16];
+      else
       case (r[2:0])
         0, 1, 2, 3: containers[16*c +: 16] = r[31:16];
         4, 5: containers[16*c +: 16] = {7'd0, r[24:16]};
@@ -446,6 +738,11 @@
 
   function automatic header_t make_header();
     header_t header;
+    if (sched_headers.exists(edges + 1)) begin
+      header = sched_headers[edges + 1];
+      sched_headers.delete(edges + 1);
+      return header;
+    end
     if (directed.size() > 0)
       return directed.pop_front();
     header.valid = rng.chance(traffic_percent);
@@ -461,7 +758,7 @@
   // tile at the same edge.
 
   function automatic void drive_reset();
-    if (!resetting && resets_done < resets_posted) begin
+    if (!resetting && resets_done < resets_posted && edges + 1 >= reset_sample_edge) begin
       resetting = 1'b1;
       reset_drive_edge = edges;
       rst_n <= 1'b0;
@@ -472,10 +769,17 @@
     end
   endfunction
 
+  // After the request cycle the address changes to one whose word index
+  // (bits 5:0, and the profile entry in bits 5:2) differs, so that a tile
+  // that took the index from cfg_addr after the request would be caught
   function automatic void drive_port_idle();
+    logic [11:0] address;
     cfg_req <= 1'b0;
     cfg_write <= rng.word() & 1;
-    cfg_addr <= rng.word();
+    address = rng.word();
+    if (address[5:0] == last_request_address[5:0] || address[5:2] == last_request_address[5:2])
+      address ^= 12'h015;
+    cfg_addr <= address;
     cfg_wdata <= rng.word();
   endfunction
 
@@ -490,7 +794,11 @@
     if (port_state != PORT_IDLE || requests.size() == 0)
       return;
     request = requests[0];
-    if (request.after_reset >= 0)
+    if (request.at_edge >= 0) begin
+      if (edges + 1 > request.at_edge)
+        fail($sformatf("bench: a request scheduled for edge %0d could not be sampled there", request.at_edge));
+      go = edges + 1 >= request.at_edge;
+    end else if (request.after_reset >= 0)
       go = resets_done == request.reset_number && !resetting
            && edges == reset_drive_edge + reset_cycles + request.after_reset;
     else
@@ -501,6 +809,7 @@
     cfg_req <= 1'b1;
     cfg_write <= request.write;
     cfg_addr <= request.address;
+    last_request_address = request.address;
     cfg_wdata <= request.write ? request.data : rng.word();
     driving = 1'b1;
   endfunction
@@ -516,6 +825,7 @@
       check_port();
     else if (cfg_req === 1'b1)
       fail("bench: a request before the tile's outputs are judged");
+    el_step();
     reset_before = rst_n;
 
     drive_reset();
@@ -561,8 +871,9 @@
 
   // Register transfers, one at a time
 
-  task automatic post_request(bit write, logic [11:0] address, logic [31:0] data, int after_reset);
+  task automatic post_request(bit write, logic [11:0] address, logic [31:0] data, int after_reset, int at_edge);
     request_t request;
+    request.at_edge = at_edge;
     request.write = write;
     request.address = address;
     request.data = data;
@@ -572,11 +883,12 @@
     requests.push_back(request);
   endtask
 
-  task automatic reg_transfer(bit write, logic [11:0] address, logic [31:0] data, int after_reset = -1);
+  task automatic reg_transfer(bit write, logic [11:0] address, logic [31:0] data, int after_reset = -1,
+                              int at_edge = -1);
     int ticket;
     ticket = requests_posted;
     requests_posted++;
-    post_request(write, address, data, after_reset);
+    post_request(write, address, data, after_reset, at_edge);
     wait (requests_done > ticket);
   endtask
 
@@ -687,7 +999,8 @@
   endtask
 
   task automatic check_control_registers();
-    logic [11:0] offsets[6] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_RANGE_FIELD, ADDR_STAGE0, ADDR_STAGE1, ADDR_COMMIT};
+    logic [11:0] offsets[7] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_RANGE_FIELD, EL_ADDR, ADDR_STAGE0, ADDR_STAGE1,
+                                ADDR_COMMIT};
     foreach (offsets[i])
       reg_check(offsets[i]);
   endtask
@@ -736,6 +1049,25 @@
     transfer_after_reset(write, address, data, offset);
   endtask
 
+  // A read of a non-zero table word sampled at edge k, with rst_n first
+  // sampled low at edge k + cut
+  task automatic read_cut_by_reset(logic [11:0] address, int cut);
+    int request_edge;
+    request_edge = edges + 4;
+    reset_sample_edge = request_edge + cut;
+    post_reset(RST_MIN_CYCLES);
+    reg_transfer(1'b0, address, 32'd0, -1, request_edge);
+    if (capture_edge != request_edge || reset_start_edge != request_edge + cut)
+      fail($sformatf("bench: the read was sampled at edge %0d and the reset at %0d, meant for %0d and %0d",
+                     capture_edge, reset_start_edge, request_edge, request_edge + cut));
+    if (transfer_acked != (cut + RESET_REACH > ACK_DELAY))
+      fail($sformatf("read of %h cut by a reset %0d edges later was %s", address, cut,
+                     transfer_acked ? "acknowledged" : "not acknowledged"));
+    wait (resets_done == resets_posted);
+    wait_core(RESET_REACH + 2);
+    reg_check(address);
+  endtask
+
   task automatic run_reset();
 
     // Reset values, the first read in the cycle after the reset ended
@@ -777,6 +1109,18 @@
     check_profile_entry(1, 2);
     reg_write(ADDR_STATUS, 32'h0000_1000);
 
+    // Reads cut by a reset 1, 2 and 3 edges after the request
+    for (int cut = 1; cut <= ACK_DELAY; cut++) begin
+      int r;
+      int p;
+      r = rng.below(RANGES);
+      p = port_pool[rng.below(port_pool.size())];
+      reg_write(ADDR_RANGE + r, rng.word() | 32'h0001_0001);
+      read_cut_by_reset(ADDR_RANGE + r, cut);
+      reg_write(ADDR_PORT_CLASS + p, rng.word() | 32'h0000_0001);
+      read_cut_by_reset(ADDR_PORT_CLASS + p, cut);
+    end
+
     // Keys again after the tables came through every reset
     reg_write(ADDR_RANGE_FIELD, rng.below(64));
     reg_write(ADDR_CONTROL, ALL_LANES);
@@ -788,7 +1132,7 @@
   endtask
 
   task automatic run_registers();
-    logic [11:0] unmapped[14] = '{12'h003, 12'h007, 12'h03F, 12'h050, 12'h07F, 12'h0C0, 12'h1FF, 12'h240,
+    logic [11:0] unmapped[14] = '{12'h008, 12'h007, 12'h03F, 12'h050, 12'h07F, 12'h0C0, 12'h1FF, 12'h240,
                                   12'h2C0, 12'h3FF, 12'h47F, 12'h500, 12'h5C0, 12'hFFF};
     int index_words[8] = '{0, 1, 2, 4, 8, 16, 32, 63};
     int lane;
@@ -867,6 +1211,14 @@
     reg_write(ADDR_COMMIT, {26'd0, lane[1:0], entry[3:0]});
     reg_check(ADDR_STATUS);
     reg_check(ADDR_COMMIT);
+    // the same with slot 3 empty and a field in slots 4 to 7
+    reg_write(ADDR_STATUS, 32'h0000_2000);
+    reg_write(ADDR_STAGE0, {8'd0, 6'd0, 18'(random_ids(3))});
+    reg_write(ADDR_STAGE1, {2'b00, 3'(rng.below(8)), 2'(rng.below(4)), 1'b0,
+                            24'(random_ids(4)) | (24'h1 << (6 * rng.below(4)))});
+    reg_write(ADDR_COMMIT, {26'd0, lane[1:0], entry[3:0]});
+    reg_check(ADDR_STATUS);
+    check_profile_entry(lane, entry);
     for (int bad_lane = LANES; bad_lane < 4; bad_lane++) begin
       reg_write(ADDR_STAGE0, random_ids(4));
       reg_write(ADDR_STAGE1, {2'b00, 3'd2, 2'd2, 1'b1, 24'(random_ids(4))});
@@ -900,17 +1252,24 @@
     reg_write(ADDR_CONTROL, 32'h0);
     reg_write(ADDR_STATUS, 32'hFFFF);
     reg_check(ADDR_STATUS);
+    reg_check(EL_ADDR);
     reg_check(ADDR_RANGE + 3);
     reg_check(ADDR_STATUS);
+    el_expect(el_value(EL_RANGE, 0, 1'b1, 3), "after a register read of a bad range word");
     reg_check(ADDR_PORT_CLASS + 60);
     reg_check(map_offset(LANES - 1, 50));
     reg_check(ADDR_STATUS);
     reg_check(profile_offset(0, 1, 2));
     reg_check(ADDR_STATUS);
+    el_expect(el_value(EL_RANGE, 0, 1'b1, 3), "held while valid");
     reg_write(ADDR_STATUS, 32'h0000_0300);
     reg_check(ADDR_STATUS);
+    el_expect('0, "after a STATUS write of bits 8 and 9");
+    reg_check(map_offset(LANES - 1, 50));
+    el_expect(el_value(EL_MAP, LANES - 1, 1'b1, 50), "after a register read of a bad class map word");
     reg_write(ADDR_STATUS, 32'hFFFF);
     reg_check(ADDR_STATUS);
+    reg_check(EL_ADDR);
 
     // Back to back, with random fields while the port is idle
     gap_max = 0;
@@ -1031,6 +1390,640 @@
     wait_core(40);
     drain();
     reg_check(ADDR_STATUS);
+    reg_check(EL_ADDR);
+    reg_write(EL_ADDR, 32'h8000_0000 | rng.word());
+    reg_check(EL_ADDR);
+  endtask
+
+  // ERROR_LOCATION (revision 1.1), directed cases at exact edges. Each case
+  // gives the value that the interface document defines and compares the
+  // reads with it; every read of the register is also compared with the
+  // edge-by-edge expectation (el_step).
+
+  int el_method = 0;
+
+  task automatic el_expect(logic [31:0] expected, string what);
+    logic [31:0] data;
+    reg_read(EL_ADDR, data);
+    if (data !== expected)
+      fail($sformatf("ERROR_LOCATION %s: reads %s, expected %s", what, el_text(data), el_text(expected)));
+  endtask
+
+  // A read of ERROR_LOCATION sampled at edge at_edge
+  task automatic el_read_at(int at_edge, output logic [31:0] data);
+    reg_transfer(1'b0, EL_ADDR, 32'd0, -1, at_edge);
+    data = transfer_rdata;
+  endtask
+
+  // Class c names entry el_entry(l, c) on lane l, so classes that differ
+  // modulo ENTRIES name different entries on every lane
+  function automatic int el_entry(int lane, int packet_class);
+    return (5 * packet_class + 3 * lane) % ENTRIES;
+  endfunction
+
+  function automatic void el_header(int edge_number, int packet_class, int port);
+    header_t header;
+    header.valid = 1'b1;
+    header.containers = random_containers();
+    header.packet_class = packet_class;
+    header.port = port;
+    sched_headers[edge_number] = header;
+  endfunction
+
+  // Three classes that name different entries, three different ports
+  function automatic void el_pick(output int classes[3], output int ports[3]);
+    classes[0] = rng.below(CLASSES);
+    do
+      classes[1] = rng.below(CLASSES);
+    while (classes[1] % ENTRIES == classes[0] % ENTRIES);
+    do
+      classes[2] = rng.below(CLASSES);
+    while (classes[2] % ENTRIES == classes[0] % ENTRIES || classes[2] % ENTRIES == classes[1] % ENTRIES);
+    ports[0] = rng.below(PORTS);
+    do
+      ports[1] = rng.below(PORTS);
+    while (ports[1] == ports[0]);
+    do
+      ports[2] = rng.below(PORTS);
+    while (ports[2] == ports[0] || ports[2] == ports[1]);
+  endfunction
+
+  task automatic el_force(bit on);
+    reg_write(ADDR_CONTROL, (on ? 32'h100 : 32'h0) | ALL_LANES);
+  endtask
+
+  // Table words as the location cases keep them; with CONTROL.force_parity
+  // set around them they are written with bad parity
+  task automatic el_map(int lane, int packet_class);
+    reg_write(map_offset(lane, packet_class), (rng.word() & 32'hFFFF_FFE0) | 32'h10 | el_entry(lane, packet_class));
+  endtask
+
+  task automatic el_range(int r);
+    reg_write(ADDR_RANGE + r, random_range(r));
+  endtask
+
+  task automatic el_port(int p);
+    reg_write(ADDR_PORT_CLASS + p, rng.word());
+  endtask
+
+  // Every table word good, every class enabled on every lane, lanes on
+  task automatic el_bring_up();
+    for (int r = 0; r < RANGES; r++)
+      el_range(r);
+    for (int p = 0; p < PORTS; p++)
+      el_port(p);
+    for (int l = 0; l < LANES; l++) begin
+      for (int e = 0; e < ENTRIES; e++)
+        write_random_profile(l, e);
+      for (int c = 0; c < CLASSES; c++)
+        el_map(l, c);
+    end
+    reg_write(ADDR_RANGE_FIELD, rng.below(64));
+    reg_write(ADDR_CONTROL, ALL_LANES);
+    reg_write(ADDR_STATUS, 32'hFFFF);
+    reg_write(EL_ADDR, 32'h8000_0000);
+  endtask
+
+  // Plant (bad = 1) or repair one error of a kind: class map or profile of a
+  // lane, range, port class
+  task automatic el_word(int table_id, int lane, int index, bit bad);
+    if (bad)
+      el_force(1'b1);
+    case (table_id)
+      EL_MAP: el_map(lane, index);
+      EL_PROFILE: write_random_profile(lane, index);
+      EL_RANGE: el_range(index);
+      default: el_port(index);
+    endcase
+    if (bad)
+      el_force(1'b0);
+  endtask
+
+  // Clear a location that holds `held`, in turn by each documented way, and
+  // on the way show that the writes that must not clear it leave it
+  task automatic el_clear(logic [31:0] held);
+    int bit_number;
+    bit_number = el_status_bit(held);
+    case (el_method % 4)
+      0: reg_write(EL_ADDR, 32'h8000_0000 | rng.word());
+      1: begin
+        reg_write(ADDR_STATUS, 32'hFFFF & ~(32'h1 << bit_number));
+        el_expect(held, "after a STATUS write of every other bit");
+        reg_write(ADDR_STATUS, 32'h1 << bit_number);
+      end
+      2: begin
+        reg_write(EL_ADDR, rng.word() & 32'h7FFF_FFFF);
+        el_expect(held, "after a write to it with bit 31 clear");
+        reg_write(ADDR_STATUS, (rng.word() & 32'hFFFF_FFFF) | (32'h1 << bit_number));
+      end
+      default: begin
+        reg_write(ADDR_STATUS, rng.word() & ~(32'h1 << bit_number));
+        el_expect(held, "after a STATUS write of random other bits");
+        reg_write(EL_ADDR, 32'hFFFF_FFFF);
+      end
+    endcase
+    el_method++;
+    el_expect('0, "after a clear");
+  endtask
+
+  // The kinds of error: class map of lane 0 to LANES-1, profile of lane 0
+  // to LANES-1, range, port class
+  function automatic int el_kind_table(int kind);
+    return kind < LANES ? EL_MAP : kind < 2 * LANES ? EL_PROFILE : kind == 2 * LANES ? EL_RANGE : EL_PORT;
+  endfunction
+
+  function automatic int el_kind_lane(int kind);
+    return kind < 2 * LANES ? kind % LANES : 0;
+  endfunction
+
+  // A lookup error of one kind in the middle of three headers with other
+  // classes and ports, and a read of ERROR_LOCATION sampled `offset` edges
+  // after the edge that must load it
+  task automatic el_lookup_case(int kind, int offset);
+    int classes[3];
+    int ports[3];
+    int table_id;
+    int lane;
+    int index;
+    int ranges[$];
+    int s;
+    int load;
+    logic [31:0] expected;
+    logic [31:0] data;
+    el_pick(classes, ports);
+    table_id = el_kind_table(kind);
+    lane = el_kind_lane(kind);
+    case (table_id)
+      EL_MAP: begin
+        index = classes[1];
+        el_word(EL_MAP, lane, index, 1'b1);
+        expected = el_value(EL_MAP, lane, 1'b0, classes[1]);
+      end
+      EL_PROFILE: begin
+        index = el_entry(lane, classes[1]);
+        el_word(EL_PROFILE, lane, index, 1'b1);
+        expected = el_value(EL_PROFILE, lane, 1'b0, index);
+      end
+      EL_RANGE: begin
+        // one to three bad words: the lowest is named
+        int count;
+        count = 1 + rng.below(3);
+        el_force(1'b1);
+        while (ranges.size() < count) begin
+          int r;
+          r = rng.below(RANGES);
+          if (!(r inside {ranges})) begin
+            ranges.push_back(r);
+            el_range(r);
+          end
+        end
+        el_force(1'b0);
+        ranges.sort();
+        expected = el_value(EL_RANGE, 0, 1'b0, ranges[0]);
+      end
+      default: begin
+        index = ports[1];
+        el_word(EL_PORT, 0, index, 1'b1);
+        expected = el_value(EL_PORT, 0, 1'b0, ports[1]);
+      end
+    endcase
+
+    // Range words are read by every header, so that case has one header
+    s = edges + 12;
+    if (table_id != EL_RANGE)
+      el_header(s - 1, classes[0], ports[0]);
+    el_header(s, classes[1], ports[1]);
+    if (table_id != EL_RANGE)
+      el_header(s + 1, classes[2], ports[2]);
+    load = s + (table_id == EL_PROFILE ? EL_PROFILE_DELAY : EL_SHARED_DELAY);
+    el_read_at(load + offset, data);
+    if (offset <= -2 && data !== '0)
+      fail($sformatf("ERROR_LOCATION read sampled %0d edges before the edge that loads %s: reads %s",
+                     -offset, el_text(expected), el_text(data)));
+    else if (offset >= 0 && data !== expected)
+      fail($sformatf("ERROR_LOCATION read sampled at the edge that loads %s (+%0d): reads %s",
+                     el_text(expected), offset, el_text(data)));
+    else if (data !== '0 && data !== expected)
+      fail($sformatf("ERROR_LOCATION read that meets the capture of %s reads %s", el_text(expected), el_text(data)));
+    wait_core(8);
+    el_expect(expected, "after a lookup error");
+
+    // repair, then clear
+    if (table_id == EL_RANGE)
+      foreach (ranges[i])
+        el_range(ranges[i]);
+    else
+      el_word(table_id, lane, index, 1'b0);
+    el_clear(expected);
+  endtask
+
+  // A register read of a bad word of one kind; cfg_addr changes right after
+  // the request cycle (drive_port_idle)
+  task automatic el_read_case(int kind);
+    int table_id;
+    int lane;
+    int index;
+    logic [11:0] address;
+    logic [31:0] expected;
+    table_id = el_kind_table(kind);
+    lane = el_kind_lane(kind);
+    case (table_id)
+      EL_MAP: begin
+        index = rng.below(CLASSES);
+        address = map_offset(lane, index);
+      end
+      EL_PROFILE: begin
+        index = rng.below(ENTRIES);
+        address = profile_offset(lane, index, rng.below(4));
+      end
+      EL_RANGE: begin
+        index = rng.below(RANGES);
+        address = ADDR_RANGE + index;
+      end
+      default: begin
+        index = rng.below(PORTS);
+        address = ADDR_PORT_CLASS + index;
+      end
+    endcase
+    el_word(table_id, lane, index, 1'b1);
+    expected = el_value(table_id, lane, 1'b1, index);
+    reg_check(address);
+    el_expect(expected, "after a register read of a bad word");
+    // held: the same read again, and a lookup error of the highest priority
+    reg_check(address);
+    el_header(edges + 4, rng.below(CLASSES), rng.below(PORTS));
+    wait_core(12);
+    el_expect(expected, "held while valid");
+    el_word(table_id, lane, index, 1'b0);
+    el_clear(expected);
+  endtask
+
+  // Several events whose STATUS bits are set at one edge
+  task automatic el_priority_cases();
+    int classes[3];
+    int ports[3];
+    int s;
+    int lane_map;
+    int lane_profile;
+    int read_lane;
+    int read_edge;
+    logic [31:0] expected;
+    logic [31:0] read_error;
+
+    // Class map errors of several lanes in one header: the lowest lane
+    for (int mask = 1; mask < (1 << LANES); mask++) begin
+      int lowest;
+      if ($countones(mask) < 2)
+        continue;
+      el_pick(classes, ports);
+      el_force(1'b1);
+      lowest = -1;
+      for (int l = LANES - 1; l >= 0; l--)
+        if (mask[l]) begin
+          el_map(l, classes[1]);
+          lowest = l;
+        end
+      el_force(1'b0);
+      s = edges + 10;
+      el_header(s, classes[1], ports[1]);
+      el_header(s + 1, classes[0], ports[0]);
+      wait_core(14);
+      expected = el_value(EL_MAP, lowest, 1'b0, classes[1]);
+      el_expect(expected, $sformatf("class map errors on lanes %b", mask[LANES-1:0]));
+      for (int l = 0; l < LANES; l++)
+        if (mask[l])
+          el_map(l, classes[1]);
+      el_clear(expected);
+    end
+
+    // Profile errors of several lanes in one header: the lowest lane
+    for (int mask = 1; mask < (1 << LANES); mask++) begin
+      int lowest;
+      if ($countones(mask) < 2)
+        continue;
+      el_pick(classes, ports);
+      el_force(1'b1);
+      lowest = -1;
+      for (int l = LANES - 1; l >= 0; l--)
+        if (mask[l]) begin
+          write_random_profile(l, el_entry(l, classes[1]));
+          lowest = l;
+        end
+      el_force(1'b0);
+      s = edges + 10;
+      el_header(s, classes[1], ports[1]);
+      el_header(s + 1, classes[0], ports[0]);
+      wait_core(14);
+      expected = el_value(EL_PROFILE, lowest, 1'b0, el_entry(lowest, classes[1]));
+      el_expect(expected, $sformatf("profile errors on lanes %b", mask[LANES-1:0]));
+      for (int l = 0; l < LANES; l++)
+        if (mask[l])
+          write_random_profile(l, el_entry(l, classes[1]));
+      el_clear(expected);
+    end
+
+    // A profile error of one header and a class map error of the header
+    // behind it meet: the class map error is captured. Two headers behind,
+    // the profile error is first.
+    for (int gap = 1; gap <= 2; gap++) begin
+      el_pick(classes, ports);
+      lane_profile = rng.below(LANES);
+      lane_map = rng.below(LANES);
+      el_force(1'b1);
+      write_random_profile(lane_profile, el_entry(lane_profile, classes[0]));
+      el_map(lane_map, classes[1]);
+      el_force(1'b0);
+      s = edges + 10;
+      el_header(s, classes[0], ports[0]);
+      el_header(s + gap, classes[1], ports[1]);
+      el_header(s + gap + 1, classes[2], ports[2]);
+      wait_core(16);
+      expected = gap == 1 ? el_value(EL_MAP, lane_map, 1'b0, classes[1])
+                          : el_value(EL_PROFILE, lane_profile, 1'b0, el_entry(lane_profile, classes[0]));
+      el_expect(expected, $sformatf("a profile error and a class map error %0d headers behind", gap));
+      write_random_profile(lane_profile, el_entry(lane_profile, classes[0]));
+      el_map(lane_map, classes[1]);
+      el_clear(expected);
+    end
+
+    // A profile error and a port class error of the header behind: profile
+    el_pick(classes, ports);
+    lane_profile = rng.below(LANES);
+    el_force(1'b1);
+    write_random_profile(lane_profile, el_entry(lane_profile, classes[0]));
+    el_port(ports[1]);
+    el_force(1'b0);
+    s = edges + 10;
+    el_header(s, classes[0], ports[0]);
+    el_header(s + 1, classes[1], ports[1]);
+    wait_core(16);
+    expected = el_value(EL_PROFILE, lane_profile, 1'b0, el_entry(lane_profile, classes[0]));
+    el_expect(expected, "a profile error and a port class error of the header behind");
+    write_random_profile(lane_profile, el_entry(lane_profile, classes[0]));
+    el_port(ports[1]);
+    el_clear(expected);
+
+    // One header: class map and port class; class map and range; range and port class
+    for (int pair = 0; pair < 3; pair++) begin
+      int r;
+      el_pick(classes, ports);
+      lane_map = rng.below(LANES);
+      r = rng.below(RANGES);
+      el_force(1'b1);
+      if (pair != 2)
+        el_map(lane_map, classes[1]);
+      if (pair != 1)
+        el_port(ports[1]);
+      if (pair != 0)
+        el_range(r);
+      el_force(1'b0);
+      s = edges + 10;
+      el_header(s, classes[1], ports[1]);
+      wait_core(14);
+      expected = pair == 2 ? el_value(EL_RANGE, 0, 1'b0, r) : el_value(EL_MAP, lane_map, 1'b0, classes[1]);
+      el_expect(expected, $sformatf("two errors of one header (case %0d)", pair));
+      if (pair != 2)
+        el_map(lane_map, classes[1]);
+      if (pair != 1)
+        el_port(ports[1]);
+      if (pair != 0)
+        el_range(r);
+      el_clear(expected);
+    end
+
+    // A lookup error against a register read's error (class map word of
+    // another class). The read's STATUS bit is set at the edge that raises
+    // cfg_ack, two edges after the request is sampled.
+    for (int variant = 0; variant < 6; variant++) begin
+      int kind_table;
+      int header_edge;
+      int status_edge;
+      bit lookup_first;
+      int r;
+      el_pick(classes, ports);
+      read_lane = rng.below(LANES);
+      lane_map = rng.below(LANES);
+      r = rng.below(RANGES);
+      // variant: 0 class map same edge, 1 class map one edge later, 2 profile
+      // same edge, 3 profile one edge later, 4 port class same edge, 5 range same edge
+      kind_table = variant < 2 ? EL_MAP : variant < 4 ? EL_PROFILE : variant == 4 ? EL_PORT : EL_RANGE;
+      lookup_first = variant != 1 && variant != 3;
+      el_force(1'b1);
+      el_map(read_lane, classes[2]);
+      case (kind_table)
+        EL_MAP: el_map(lane_map, classes[1]);
+        EL_PROFILE: write_random_profile(lane_map, el_entry(lane_map, classes[1]));
+        EL_PORT: el_port(ports[1]);
+        default: el_range(r);
+      endcase
+      el_force(1'b0);
+      read_edge = edges + 12;
+      status_edge = read_edge + 2 + (lookup_first ? 0 : 1);
+      header_edge = status_edge - (kind_table == EL_PROFILE ? EL_PROFILE_DELAY : EL_SHARED_DELAY) + 1;
+      el_header(header_edge, classes[1], ports[1]);
+      if (kind_table != EL_RANGE)
+        el_header(header_edge + 1, classes[0], ports[0]);
+      reg_transfer(1'b0, map_offset(read_lane, classes[2]), 32'd0, -1, read_edge);
+      wait_core(10);
+      read_error = el_value(EL_MAP, read_lane, 1'b1, classes[2]);
+      case (kind_table)
+        EL_MAP: expected = el_value(EL_MAP, lane_map, 1'b0, classes[1]);
+        EL_PROFILE: expected = el_value(EL_PROFILE, lane_map, 1'b0, el_entry(lane_map, classes[1]));
+        EL_PORT: expected = el_value(EL_PORT, 0, 1'b0, ports[1]);
+        default: expected = el_value(EL_RANGE, 0, 1'b0, r);
+      endcase
+      if (!lookup_first)
+        expected = read_error;
+      el_expect(expected, $sformatf("a register read's error and a lookup error (case %0d)", variant));
+      el_map(read_lane, classes[2]);
+      case (kind_table)
+        EL_MAP: el_map(lane_map, classes[1]);
+        EL_PROFILE: write_random_profile(lane_map, el_entry(lane_map, classes[1]));
+        EL_PORT: el_port(ports[1]);
+        default: el_range(r);
+      endcase
+      el_clear(expected);
+    end
+  endtask
+
+  // A clearing write and an error event meet. The write is sampled at edge
+  // c, acts on STATUS at c + 1 and on ERROR_LOCATION at c + 2. The event sets
+  // its STATUS bit at c + delta. held: the register holds another error (a
+  // register read of a bad port class word) that the write clears; else it
+  // is empty and a STATUS write names the event's own bit.
+  task automatic el_meet_case(bit by_status, bit held, int delta, bit profile_event);
+    int classes[3];
+    int ports[3];
+    int lane;
+    int port_word;
+    int c;
+    int header_edge;
+    logic [31:0] event_value;
+    logic [31:0] held_value;
+    logic [31:0] expected;
+    logic [31:0] data;
+    el_pick(classes, ports);
+    lane = rng.below(LANES);
+    port_word = rng.below(PORTS);
+    el_force(1'b1);
+    if (profile_event)
+      write_random_profile(lane, el_entry(lane, classes[1]));
+    else
+      el_map(lane, classes[1]);
+    if (held)
+      el_port(port_word);
+    el_force(1'b0);
+    event_value = profile_event ? el_value(EL_PROFILE, lane, 1'b0, el_entry(lane, classes[1]))
+                                : el_value(EL_MAP, lane, 1'b0, classes[1]);
+    held_value = el_value(EL_PORT, 0, 1'b1, port_word);
+    if (held) begin
+      reg_check(ADDR_PORT_CLASS + port_word);
+      el_expect(held_value, "before a clear that meets an error");
+    end
+
+    if (by_status) begin
+      data = held ? 32'h1 << STATUS_PORT : 32'h1 << el_status_bit(event_value);
+      if (held && rng.chance(50))
+        data |= 32'h1 << el_status_bit(event_value);
+    end else begin
+      data = 32'h8000_0000 | rng.word();
+    end
+    c = edges + 14;
+    header_edge = c + delta - (profile_event ? EL_PROFILE_DELAY : EL_SHARED_DELAY) + 1;
+    el_header(header_edge - 1, classes[0], ports[0]);
+    el_header(header_edge, classes[1], ports[1]);
+    el_header(header_edge + 1, classes[2], ports[2]);
+    reg_transfer(1'b1, by_status ? ADDR_STATUS : EL_ADDR, data, -1, c);
+    wait_core(8);
+
+    // The event's location is loaded at c + delta + 1, the clear at c + 2
+    if (delta + 1 >= 2)
+      expected = event_value;
+    else
+      expected = '0;
+    el_expect(expected, $sformatf("%s write sampled at edge c, %s, an error that sets STATUS at c%s%0d",
+                                  by_status ? "a STATUS" : "an ERROR_LOCATION", held ? "holding another error" : "empty",
+                                  delta < 0 ? "" : "+", delta));
+    if (profile_event)
+      write_random_profile(lane, el_entry(lane, classes[1]));
+    else
+      el_map(lane, classes[1]);
+    if (held)
+      el_port(port_word);
+    if (expected !== '0)
+      el_clear(expected);
+  endtask
+
+  task automatic run_location();
+    int classes[3];
+    int ports[3];
+    int s;
+    int opens;
+    logic [31:0] expected;
+    el_bring_up();
+    el_expect('0, "after bring-up");
+
+    // Each table and lane from a lookup, read at 2, 1 and 0 edges from the load
+    for (int kind = 0; kind < 2 * LANES + 2; kind++)
+      for (int offset = -2; offset <= 0; offset++)
+        el_lookup_case(kind, offset);
+
+    // Each table and lane from a register read
+    for (int kind = 0; kind < 2 * LANES + 2; kind++)
+      el_read_case(kind);
+
+    el_priority_cases();
+
+    // Clears that meet an error, and the edges around them
+    for (int by_status = 0; by_status < 2; by_status++)
+      for (int held = 0; held < 2; held++)
+        for (int delta = -1; delta <= 2; delta++)
+          el_meet_case(by_status, held, delta, rng.chance(50));
+
+    // A core reset clears it. With every lane disabled afterwards no lookup
+    // is checked, then the lanes again capture.
+    el_pick(classes, ports);
+    el_word(EL_PORT, 0, ports[1], 1'b1);
+    el_header(edges + 4, classes[1], ports[1]);
+    wait_core(12);
+    expected = el_value(EL_PORT, 0, 1'b0, ports[1]);
+    el_expect(expected, "before a core reset");
+    reset_tile(RST_MIN_CYCLES);
+    el_expect('0, "after a core reset");
+    el_header(edges + 4, classes[1], ports[1]);
+    wait_core(12);
+    el_expect('0, "after a header that no enabled lane took");
+    reg_write(ADDR_CONTROL, ALL_LANES);
+    el_header(edges + 4, classes[1], ports[1]);
+    wait_core(12);
+    el_expect(expected, "after the reset, with the lanes on again");
+    el_word(EL_PORT, 0, ports[1], 1'b0);
+    el_clear(expected);
+
+    opens = el_reads_open;
+    if (opens != 0)
+      fail($sformatf("bench: %0d reads of ERROR_LOCATION in the location test had no edge-exact expectation", opens));
+  endtask
+
+  // Peak workload: every lane on a two-segment profile, every class mapped,
+  // then back-to-back headers with random contents over a sustained window
+  // whose first and last header edges are printed for power and IR drop
+
+  // Index k puts container (k + 5*slot + 8*lane) mod 40 into each slot
+  function automatic logic [47:0] crossbar_ids(int lane, int index);
+    logic [47:0] ids;
+    for (int slot = 0; slot < SLOTS; slot++)
+      ids[6*slot +: 6] = 6'(1 + (index + 5 * slot + 8 * lane) % CONTAINERS);
+    return ids;
+  endfunction
+
+  task automatic run_workload();
+    container_style = 1;
+    class_pool.delete();
+    port_pool.delete();
+    for (int r = 0; r < RANGES; r++)
+      reg_write(ADDR_RANGE + r, random_range(r));
+    for (int p = 0; p < PORTS; p++)
+      reg_write(ADDR_PORT_CLASS + p, rng.word());
+    for (int l = 0; l < LANES; l++) begin
+      for (int e = 0; e < ENTRIES; e++)
+        write_profile(l, e, crossbar_ids(l, 3 * e + l), 1'b1, rng.below(4), rng.below(8));
+      for (int c = 0; c < CLASSES; c++)
+        reg_write(map_offset(l, c), 32'h10 | (c + 7 * l) % ENTRIES);
+    end
+    reg_write(ADDR_RANGE_FIELD, 6'd41 + rng.below(12));
+    reg_write(ADDR_STATUS, 32'hFFFF);
+    reg_write(ADDR_CONTROL, ALL_LANES);
+
+    // Latency of a lone header
+    wait_core(4);
+    probe_armed = 1'b1;
+    directed.push_back(make_header());
+    directed[0].valid = 1'b1;
+    wait_core(LATENCY + 6);
+
+    // Sustained window of back-to-back headers
+    window_cycles_armed = 1200;
+    traffic_percent = 100;
+    wait (window_last > 0 && edges > window_last + LATENCY);
+
+    // Entries rewritten under traffic, still two segments
+    gap_max = 2;
+    for (int i = 0; i < 2; i++)
+      for (int l = 0; l < LANES; l++)
+        write_profile(l, (5 * i + 3 * l) % ENTRIES, crossbar_ids(l, 40 + 7 * i + l), 1'b1, rng.below(4), rng.below(8));
+    wait_core(100);
+    drain();
+    reg_check(ADDR_STATUS);
+    reg_check(EL_ADDR);
+    $display("FIGURE key_rate_pct %0d", window_keys * 100 / (window_cycles_armed * LANES));
+    $display("FIGURE tile_latency_cycles %0d", first_key_edge - probe_edge);
+    $display("FIGURE window_start_ns %0d", longint'(window_start_time));
+    $display("FIGURE window_end_ns %0d", longint'(window_end_time));
+    if (window_keys * 100 / (window_cycles_armed * LANES) < 100)
+      fail("key rate under one key a lane each cycle");
+    if (first_key_edge - probe_edge != LATENCY)
+      fail($sformatf("first key %0d cycles after its header", first_key_edge - probe_edge));
   endtask
 
   task automatic read_plusargs();
@@ -1066,11 +2059,15 @@
       "reset": run_reset();
       "registers": run_registers();
       "traffic": run_traffic();
+      "location": run_location();
+      "workload": run_workload();
       default: fail({"unknown test ", test_name});
     endcase
 
     drain();
     $display("keys checked %0d, transfers %0d (%0d ignored in reset), edges %0d", keys_checked, transfers, ignored, edges);
+    $display("ERROR_LOCATION: %0d reads checked, %0d left open, %0d captures, %0d clears", el_reads_checked,
+             el_reads_open, el_captures, el_clears);
     if (errors == 0)
       $display("BENCH PASS");
     $finish;
