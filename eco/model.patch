diff -ruN a/model/kb_model_pkg.sv b/model/kb_model_pkg.sv
--- a/model/kb_model_pkg.sv	2026-12-27 02:01:56.664841821 +0000
+++ b/model/kb_model_pkg.sv	2026-12-27 02:05:28.119447784 +0000
@@ -11,6 +11,8 @@
   localparam int MAX_LANES = 3;
 
   localparam logic [31:0] ID_BASE = 32'h4B42_0100;
+  // Revision 1.1: major 1, minor 1 (interface document, Registers of kb_top)
+  localparam logic [31:0] ID_BASE_R1_1 = 32'h4B42_0110;
 
   // STATUS bits
   localparam int STATUS_PROFILE = 4;
@@ -23,6 +25,7 @@
   localparam logic [11:0] ADDR_CONTROL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h001;
   localparam logic [11:0] ADDR_RANGE_FIELD = 12'h002;
+  localparam logic [11:0] ADDR_ERROR_LOCATION = 12'h003;
   localparam logic [11:0] ADDR_STAGE0 = 12'h004;
   localparam logic [11:0] ADDR_STAGE1 = 12'h005;
   localparam logic [11:0] ADDR_COMMIT = 12'h006;
@@ -37,6 +40,29 @@
   localparam logic [15:0] ADDR_ID = 16'h8000;
   localparam logic [15:0] ADDR_SCRATCH = 16'h8001;
 
+  // ERROR_LOCATION (revision 1.1): fields and tables
+  localparam int LOCATION_VALID = 31;
+  localparam int LOCATION_SOURCE = 23;
+  localparam int LOCATION_CLASS_MAP = 0;
+  localparam int LOCATION_PROFILE = 1;
+  localparam int LOCATION_RANGE = 2;
+  localparam int LOCATION_PORT = 3;
+
+  // The value ERROR_LOCATION reads for an event: table, lane, source (0 lookup, 1 register read), word
+  function automatic logic [31:0] location_value(int table_kind, int lane, bit source, int word);
+    return {1'b1, 1'b0, 2'(table_kind), 2'b00, 2'(lane), source, 17'd0, 6'(word)};
+  endfunction
+
+  // The STATUS bit of the table and lane that a location names
+  function automatic int location_status_bit(logic [31:0] location);
+    case (location[29:28])
+      2'd0: return int'(location[25:24]);
+      2'd1: return STATUS_PROFILE + int'(location[25:24]);
+      2'd2: return STATUS_RANGE;
+      default: return STATUS_PORT;
+    endcase
+  endfunction
+
   typedef struct packed {
     logic         valid;
     logic [5:0]   packet_class;
@@ -177,8 +203,27 @@
     logic [15:0] event_may;
     bit unknown;
 
+    // Revision 1.1: ERROR_LOCATION, and the location events of the last call,
+    // each the first by priority of its kind (0 if none). A lookup finds its
+    // class map, range and port class errors at one edge and its profile
+    // error one edge later; a register read finds its error at its own edge.
+    // With location_timed clear each call captures its own events at once
+    // (class map, then range or port class, then profile); with it set the
+    // caller captures them by capture_location() in the order of their edges.
+    logic [31:0] error_location;
+    logic [31:0] location_map;
+    logic [31:0] location_shared;
+    logic [31:0] location_profile;
+    logic [31:0] location_read;
+    bit location_timed;
+
     function new(int lane_count);
       lanes = lane_count;
+      location_timed = 0;
+      location_map = '0;
+      location_shared = '0;
+      location_profile = '0;
+      location_read = '0;
       for (int r = 0; r < RANGES; r++)
         range_known[r] = 0;
       for (int p = 0; p < PORTS; p++)
@@ -215,6 +260,8 @@
       other.profile = profile;
       other.profile_parity = profile_parity;
       other.profile_known = profile_known;
+      other.error_location = error_location;
+      other.location_timed = location_timed;
       return other;
     endfunction
 
@@ -227,6 +274,29 @@
       stage1 = '0;
       stage0_written = 0;
       stage1_written = 0;
+      error_location = '0;
+    endfunction
+
+    // An error event: loaded only while valid is clear
+    function void capture_location(logic [31:0] candidate);
+      if (candidate[LOCATION_VALID] && !error_location[LOCATION_VALID])
+        error_location = candidate;
+    endfunction
+
+    // The clearing writes: bit 31 to ERROR_LOCATION, or a STATUS write with 1
+    // in the bit of the table and lane held
+    function void clear_location(logic [11:0] address, logic [31:0] data);
+      if (address == ADDR_ERROR_LOCATION && data[LOCATION_VALID])
+        error_location = '0;
+      else if (address == ADDR_STATUS && error_location[LOCATION_VALID] && data[location_status_bit(error_location)])
+        error_location = '0;
+    endfunction
+
+    function void clear_location_events();
+      location_map = '0;
+      location_shared = '0;
+      location_profile = '0;
+      location_read = '0;
     endfunction
 
     function logic [15:0] status_mask();
@@ -281,6 +351,7 @@
       event_must = '0;
       event_may = '0;
       unknown = 0;
+      clear_location_events();
       for (int l = 0; l < MAX_LANES; l++)
         keys[l] = '0;
       if (!header.valid || (lane_enable & ((1 << lanes) - 1)) == 0)
@@ -291,8 +362,11 @@
       for (int r = 0; r < RANGES; r++) begin
         if (!range_known[r])
           unknown = 1;
-        else if (!range_good(r))
+        else if (!range_good(r)) begin
           shared_good = 0;
+          if (!location_shared[LOCATION_VALID])
+            location_shared = location_value(LOCATION_RANGE, 0, 1'b0, r);
+        end
       end
       if (!shared_good)
         event_must[STATUS_RANGE] = 1'b1;
@@ -301,6 +375,8 @@
       else if (!port_good(header.port)) begin
         shared_good = 0;
         event_must[STATUS_PORT] = 1'b1;
+        if (!location_shared[LOCATION_VALID])
+          location_shared = location_value(LOCATION_PORT, 0, 1'b0, header.port);
       end
       hits = range_hits(header);
       class_of_port = port_class[header.port];
@@ -321,6 +397,8 @@
         if (!map_good(l, header.packet_class)) begin
           event_must[l] = 1'b1;
           event_may[STATUS_PROFILE + l] = 1'b1;
+          if (!location_map[LOCATION_VALID])
+            location_map = location_value(LOCATION_CLASS_MAP, l, 1'b0, header.packet_class);
           continue;
         end
         if (!map_word[4]) begin
@@ -334,6 +412,8 @@
         end
         if (!profile_good(l, entry_number)) begin
           event_must[STATUS_PROFILE + l] = 1'b1;
+          if (!location_profile[LOCATION_VALID])
+            location_profile = location_value(LOCATION_PROFILE, l, 1'b0, entry_number);
           continue;
         end
         if (!shared_good)
@@ -354,12 +434,19 @@
       end
       event_may |= event_must;
       status |= event_must;
+      if (!location_timed) begin
+        capture_location(location_map);
+        capture_location(location_shared);
+        capture_location(location_profile);
+      end
     endfunction
 
     function void write(logic [11:0] address, logic [31:0] data);
       event_must = '0;
       event_may = '0;
       unknown = 0;
+      clear_location_events();
+      clear_location(address, data);
       if (address == ADDR_CONTROL) begin
         lane_enable = data[MAX_LANES-1:0] & ((1 << lanes) - 1);
         force_parity = data[8];
@@ -421,12 +508,15 @@
       event_must = '0;
       event_may = '0;
       unknown = 0;
+      clear_location_events();
       data = '0;
       if (address == ADDR_CONTROL) begin
         data[MAX_LANES-1:0] = lane_enable;
         data[8] = force_parity;
       end else if (address == ADDR_STATUS) begin
         data[15:0] = status;
+      end else if (address == ADDR_ERROR_LOCATION) begin
+        data = error_location;
       end else if (address == ADDR_RANGE_FIELD) begin
         data[5:0] = range_field;
       end else if (address == ADDR_STAGE0) begin
@@ -440,15 +530,19 @@
         r = address - ADDR_RANGE;
         unknown = !range_known[r];
         data = range_word[r];
-        if (!range_good(r))
+        if (!range_good(r)) begin
           event_must[STATUS_RANGE] = 1'b1;
+          location_read = location_value(LOCATION_RANGE, 0, 1'b1, r);
+        end
       end else if (address >= ADDR_PORT_CLASS && address < ADDR_PORT_CLASS + PORTS) begin
         int p;
         p = address - ADDR_PORT_CLASS;
         unknown = !port_known[p];
         data = {port_parity[p], 23'd0, port_class[p]};
-        if (!port_good(p))
+        if (!port_good(p)) begin
           event_must[STATUS_PORT] = 1'b1;
+          location_read = location_value(LOCATION_PORT, 0, 1'b1, p);
+        end
       end else begin
         for (int l = 0; l < lanes; l++) begin
           logic [11:0] base;
@@ -458,8 +552,10 @@
             c = address - base;
             unknown = !map_known[l][c];
             data = {map_parity[l][c], 26'd0, class_map[l][c]};
-            if (!map_good(l, c))
+            if (!map_good(l, c)) begin
               event_must[l] = 1'b1;
+              location_read = location_value(LOCATION_CLASS_MAP, l, 1'b1, c);
+            end
           end else if (address >= base + OFFSET_PROFILE && address < base + OFFSET_PROFILE + 4 * ENTRIES) begin
             int e;
             int w;
@@ -474,13 +570,17 @@
               2: data = entry.masks;
               default: data = {profile_parity[l][e], 25'd0, entry.key_type, entry.chain, entry.two_segments};
             endcase
-            if (!profile_good(l, e))
+            if (!profile_good(l, e)) begin
               event_must[STATUS_PROFILE + l] = 1'b1;
+              location_read = location_value(LOCATION_PROFILE, l, 1'b1, e);
+            end
           end
         end
       end
       event_may |= event_must;
       status |= event_must;
+      if (!location_timed)
+        capture_location(location_read);
       return data;
     endfunction
   endclass
@@ -560,13 +660,19 @@
         data = tile[0].read(address[11:0]);
         collect(0);
       end else if (address == ADDR_ID) begin
-        data = ID_BASE + lanes;
+        data = ID_BASE_R1_1 + lanes;
       end else if (address == ADDR_SCRATCH) begin
         data = scratch;
       end
       return data;
     endfunction
 
+    // Revision 1.1: whether each tile's calls capture their own location events
+    function void set_location_timed(bit timed);
+      for (int t = 0; t < TILES; t++)
+        tile[t].location_timed = timed;
+    endfunction
+
     function void lookup(header_t header);
       lane_key_t tile_keys[MAX_LANES];
       clear_events();
