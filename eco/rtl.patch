diff -ruN a/rtl/kb_core_regs.sv b/rtl/kb_core_regs.sv
--- a/rtl/kb_core_regs.sv	2026-12-27 14:53:27.882780659 +0000
+++ b/rtl/kb_core_regs.sv	2026-12-27 14:53:27.891408075 +0000
@@ -31,7 +31,8 @@
   input  logic [CFG_DATA_BITS-1:0]            bus_rdata
 );
 
-  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = 32'h4B42_0100 + CFG_DATA_BITS'(LANES);
+  // major revision 1, minor 1, lane count
+  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = 32'h4B42_0110 + CFG_DATA_BITS'(LANES);
 
   localparam logic [3:0] TARGET_TOP = 4'd8;
   localparam logic [3:0] TARGET_ALL = 4'd15;
diff -ruN a/rtl/kb_lane.sv b/rtl/kb_lane.sv
--- a/rtl/kb_lane.sv	2026-12-27 14:53:27.882947816 +0000
+++ b/rtl/kb_lane.sv	2026-12-27 14:53:27.891706421 +0000
@@ -33,6 +33,7 @@
   output logic gate_enable,
   output logic map_error,
   output logic profile_error,
+  output logic [3:0] profile_error_entry,
 
   output logic [SEGMENTS*SEGMENT_BITS-1:0] key_data,
   output logic [SEGMENTS*TAG_BITS-1:0] key_tag,
@@ -201,6 +202,7 @@
   end
 
   assign profile_error = profile_error4;
+  assign profile_error_entry = profile_number4;
 
   // S5: masks, segments, tags
   logic [SLOTS-1:0][CONTAINER_BITS-1:0] fields4;
diff -ruN a/rtl/kb_reg_front.sv b/rtl/kb_reg_front.sv
--- a/rtl/kb_reg_front.sv	2026-12-27 14:53:27.883060736 +0000
+++ b/rtl/kb_reg_front.sv	2026-12-27 15:21:00.836712660 +0000
@@ -1,9 +1,9 @@
 // Register port front end on reg_clk.
-// A request is captured into held fields and passed to the core clock as a
-// level, and the core answers with an acknowledge level and a read data
-// register that is stable while the acknowledge is high. The front end gives
-// cfg_ack for one cycle when it sees the acknowledge, drops its request, and
-// takes nothing more until the core is idle again and out of reset.
+// A request is captured into held fields as soon as the port is idle, and is
+// passed to the core clock as a level once the core is seen idle and out of
+// reset. The core answers with an acknowledge level and a read data register
+// that is stable while the acknowledge is high. The front end gives cfg_ack
+// for one cycle when it sees the acknowledge, and drops its request.
 module kb_reg_front
   import kb_pkg::*;
 (
@@ -35,7 +35,9 @@
   logic core_ready;
   logic ack_seen;
   logic busy_seen;
+  logic taken;
   logic start;
+  logic launch;
 
   // crossings from clk
   kb_sync u_core_reset_sync (
@@ -56,21 +58,25 @@
     .q  (busy_seen)
   );
 
-  // The core's busy level covers the whole of its part of a transfer, and
-  // its acknowledge can lag it by one edge after the crossing. Waiting for
-  // both to be low keeps a transfer left over from a register reset from
-  // acknowledging the next one.
-  assign start = cfg_req && !request && !cfg_ack && core_ready && !ack_seen && !busy_seen;
+  // A transfer is captured at the first edge after the cfg_ack cycle, while
+  // the core may still show the last one's acknowledge and busy levels.
+  // Waiting for both to be low before raising the request keeps a transfer
+  // left over from a register reset from acknowledging the next one.
+  assign start = cfg_req && !taken && !cfg_ack && core_ready;
+  assign launch = (start || taken) && !request && core_ready && !ack_seen && !busy_seen;
 
   // handshake
   always_ff @(posedge reg_clk) begin
     if (!reset_n) begin
+      taken <= 1'b0;
       request <= 1'b0;
       cfg_ack <= 1'b0;
       cfg_rdata <= '0;
-    end else if (start) begin
-      request <= 1'b1;
+    end else if (start || launch) begin
+      taken <= 1'b1;
+      request <= launch;
     end else if (request && ack_seen) begin
+      taken <= 1'b0;
       request <= 1'b0;
       cfg_ack <= 1'b1;
       cfg_rdata <= core_read_data;
@@ -87,7 +93,7 @@
       held_addr <= cfg_addr;
       held_wdata <= cfg_wdata;
       held_replay <= 1'b0;
-    end else if (request && !core_ready) begin
+    end else if (taken && !core_ready) begin
       held_replay <= 1'b1;
     end
   end
diff -ruN a/rtl/kb_shared_lookup.sv b/rtl/kb_shared_lookup.sv
--- a/rtl/kb_shared_lookup.sv	2026-12-27 14:53:27.883117705 +0000
+++ b/rtl/kb_shared_lookup.sv	2026-12-27 14:53:27.891926927 +0000
@@ -14,6 +14,7 @@
   input  logic valid1,
   input  logic lookup_enable,
   input  logic [HDR_BITS-1:0] container1,
+  input  logic [CLASS_BITS-1:0] class1,
   input  logic [PORT_BITS-1:0] port1,
   input  logic [SELECT_BITS-1:0] range_select,
   input  logic [MASK_BITS-1:0] range_mask,
@@ -32,7 +33,11 @@
   output logic [PORT_CLASS_BITS-1:0] port_class4,
   output logic shared_error4,
   output logic range_error,
-  output logic port_class_error
+  output logic port_class_error,
+
+  output logic [CLASS_BITS-1:0] class3,
+  output logic [PORT_BITS-1:0] port3,
+  output logic [RANGES-1:0] range_error_words
 );
 
   // lookup clock
@@ -98,6 +103,8 @@
   logic [CONTAINER_BITS-1:0] range_value2;
   logic [PORT_CLASS_BITS:0] port_class_word2;
   logic [HDR_BITS-1:0] container2;
+  logic [CLASS_BITS-1:0] class2;
+  logic [PORT_BITS-1:0] port2;
 
   assign containers1 = container1;
 
@@ -120,6 +127,13 @@
     container2 <= container1;
   end
 
+  // The class and port ride beside the reads, so that an error at S3 can
+  // name the word of its own header.
+  always_ff @(posedge lookup_clk) begin
+    class2 <= class1;
+    port2 <= port1;
+  end
+
   // S3: range compares, parity of every word read
   logic [RANGES-1:0] hits2;
   logic [RANGES-1:0] range_bad2;
@@ -127,6 +141,7 @@
   logic port_class_error3;
   logic [RANGES-1:0] hits3;
   logic [PORT_CLASS_BITS-1:0] port_class3;
+  logic [RANGES-1:0] range_bad3;
 
   for (genvar word = 0; word < RANGES; word++) begin : g_compare
     logic [CONTAINER_BITS-1:0] low;
@@ -154,10 +169,14 @@
     hits3 <= hits2;
     port_class3 <= port_class_word2[PORT_CLASS_BITS-1:0];
     container3 <= container2;
+    class3 <= class2;
+    port3 <= port2;
+    range_bad3 <= range_bad2;
   end
 
   assign range_error = range_error3;
   assign port_class_error = port_class_error3;
+  assign range_error_words = range_bad3;
 
   // S4: results for the key registers
   always_ff @(posedge lookup_clk) begin
diff -ruN a/rtl/kb_tile.sv b/rtl/kb_tile.sv
--- a/rtl/kb_tile.sv	2026-12-27 14:53:27.883288475 +0000
+++ b/rtl/kb_tile.sv	2026-12-27 14:53:27.892129631 +0000
@@ -85,6 +85,10 @@
   logic [LANES-1:0] profile_error;
   logic range_error;
   logic port_class_error;
+  logic [LANES-1:0][3:0] profile_error_entry;
+  logic [CLASS_BITS-1:0] class3;
+  logic [PORT_BITS-1:0] port3;
+  logic [RANGES-1:0] range_error_words;
 
   kb_tile_regs #(
     .LANES(LANES)
@@ -116,7 +120,11 @@
     .map_error            (map_error),
     .profile_error        (profile_error),
     .range_error          (range_error),
-    .port_class_error     (port_class_error)
+    .port_class_error     (port_class_error),
+    .map_error_class      (class3),
+    .profile_error_entry  (profile_error_entry),
+    .range_error_words    (range_error_words),
+    .port_class_error_port(port3)
   );
 
   // shared lookups, clocked while any lane's gate is open
@@ -134,6 +142,7 @@
     .valid1               (valid1),
     .lookup_enable        (|lane_enable),
     .container1           (container1),
+    .class1               (class1),
     .port1                (port1),
     .range_select         (range_select),
     .range_mask           (range_mask),
@@ -149,7 +158,10 @@
     .port_class4          (port_class4),
     .shared_error4        (shared_error4),
     .range_error          (range_error),
-    .port_class_error     (port_class_error)
+    .port_class_error     (port_class_error),
+    .class3               (class3),
+    .port3                (port3),
+    .range_error_words    (range_error_words)
   );
 
   // lanes
@@ -175,6 +187,7 @@
       .gate_enable       (lane_gate_enable[lane]),
       .map_error         (map_error[lane]),
       .profile_error     (profile_error[lane]),
+      .profile_error_entry(profile_error_entry[lane]),
       .key_data          (key_data[lane*KEY_BITS +: KEY_BITS]),
       .key_tag           (key_tag[lane*LANE_TAG_BITS +: LANE_TAG_BITS]),
       .key_valid         (key_valid[lane*SEGMENTS +: SEGMENTS])
diff -ruN a/rtl/kb_tile_regs.sv b/rtl/kb_tile_regs.sv
--- a/rtl/kb_tile_regs.sv	2026-12-27 14:53:27.883537487 +0000
+++ b/rtl/kb_tile_regs.sv	2026-12-27 14:54:05.664015833 +0000
@@ -38,7 +38,12 @@
   input  logic [LANES-1:0] map_error,
   input  logic [LANES-1:0] profile_error,
   input  logic range_error,
-  input  logic port_class_error
+  input  logic port_class_error,
+
+  input  logic [kb_pkg::CLASS_BITS-1:0] map_error_class,
+  input  logic [LANES-1:0][3:0] profile_error_entry,
+  input  logic [kb_pkg::RANGES-1:0] range_error_words,
+  input  logic [kb_pkg::PORT_BITS-1:0] port_class_error_port
 );
 
   import kb_pkg::*;
@@ -69,6 +74,7 @@
   logic select_control;
   logic select_status;
   logic select_range_field;
+  logic select_location;
   logic select_stage0;
   logic select_stage1;
   logic select_commit;
@@ -84,6 +90,7 @@
   assign select_control = control_space & (addr_a[2:0] == 3'h0);
   assign select_status = control_space & (addr_a[2:0] == 3'h1);
   assign select_range_field = control_space & (addr_a[2:0] == 3'h2);
+  assign select_location = control_space & (addr_a[2:0] == 3'h3);
   assign select_stage0 = control_space & (addr_a[2:0] == 3'h4);
   assign select_stage1 = control_space & (addr_a[2:0] == 3'h5);
   assign select_commit = control_space & (addr_a[2:0] == 3'h6);
@@ -217,7 +224,7 @@
     end
   end
 
-  // register read word, bits 31:30 always zero
+  // register read word; bit 31 is the location's valid, read on its own path
   logic [29:0] register_word;
   logic [LANES-1:0] status_map;
   logic [LANES-1:0] status_profile;
@@ -225,6 +232,11 @@
   logic status_port_class;
   logic status_commit;
   logic status_segment;
+  logic location_valid;
+  logic [1:0] location_table;
+  logic [1:0] location_lane;
+  logic location_source;
+  logic [5:0] location_word;
 
   always_comb begin
     register_word = '0;
@@ -242,6 +254,12 @@
     end
     if (select_range_field)
       register_word[FIELD_ID_BITS-1:0] = range_field;
+    if (select_location) begin
+      register_word[29:28] = location_table;
+      register_word[25:24] = location_lane;
+      register_word[23] = location_source;
+      register_word[5:0] = location_word;
+    end
     if (select_stage0)
       register_word[23:0] = stage0;
     if (select_stage1)
@@ -260,7 +278,9 @@
   logic read_range_b;
   logic read_port_class_b;
   logic [1:0] read_word_b;
+  logic [5:2] read_index_b;
   logic [29:0] register_word_b;
+  logic location_valid_b;
   logic [LANES-1:0][5:0] map_word_b;
   logic [LANES-1:0][86:0] profile_entry_b;
   logic [32:0] range_word_b;
@@ -286,7 +306,9 @@
 
   always_ff @(posedge clk) begin
     read_word_b <= addr_a[1:0];
+    read_index_b <= addr_a[5:2];
     register_word_b <= register_word;
+    location_valid_b <= select_location & location_valid;
     map_word_b <= lane_read_map;
     profile_entry_b <= lane_read_profile;
     range_word_b <= read_range_word;
@@ -303,7 +325,7 @@
   always_comb begin
     read_data_b = '0;
     if (read_register_b)
-      read_data_b = {2'b0, register_word_b};
+      read_data_b = {location_valid_b, 1'b0, register_word_b};
     if (read_range_b)
       read_data_b = range_word_b[31:0];
     if (read_port_class_b)
@@ -338,7 +360,10 @@
   end
 
   always_ff @(posedge clk) begin
-    cfg_rdata <= read_data_b;
+    if (local_reset)
+      cfg_rdata <= '0;
+    else
+      cfg_rdata <= read_data_b;
   end
 
   // STATUS: an event wins over a clearing write in the same cycle
@@ -376,4 +401,198 @@
     end
   end
 
+  // ERROR_LOCATION: the first parity error since the last clear
+  // The errors and their words are registered once before the capture, which
+  // keeps the capture off the parity trees, so the location follows STATUS
+  // by one cycle. Clears are delayed with them to keep the two in step.
+  logic lookup_error;
+  logic map_any;
+  logic profile_any;
+  logic [LANES-1:0] map_first;
+  logic [LANES-1:0] profile_first;
+  logic [1:0] lookup_table;
+  logic [1:0] lookup_lane;
+  logic [5:0] lookup_word;
+  logic [3:0] range_word;
+
+  // lookups: the lowest lane of the first table that failed
+  assign map_any = |map_error;
+  assign profile_any = |profile_error;
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      map_first[lane] = map_error[lane];
+      profile_first[lane] = profile_error[lane] & ~map_any;
+      for (int lower = 0; lower < lane; lower++) begin
+        map_first[lane] = map_first[lane] & ~map_error[lower];
+        profile_first[lane] = profile_first[lane] & ~profile_error[lower];
+      end
+    end
+  end
+
+  always_comb begin
+    lookup_lane = '0;
+    lookup_word = map_any ? map_error_class : (profile_any ? '0 : port_class_error_port);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (map_first[lane] | profile_first[lane])
+        lookup_lane = lookup_lane | 2'(lane);
+      if (profile_first[lane])
+        lookup_word = lookup_word | {2'b0, profile_error_entry[lane]};
+    end
+  end
+
+  assign lookup_table[1] = ~map_any & ~profile_any;
+  assign lookup_table[0] = ~map_any & (profile_any | ~range_error);
+  assign lookup_error = map_any | profile_any | range_error | port_class_error;
+
+  // lowest failing range word, kept apart until the capture
+  always_comb begin
+    range_word = '0;
+    for (int word = RANGES - 1; word >= 0; word--) begin
+      if (range_error_words[word])
+        range_word = 4'(word);
+    end
+  end
+
+  // the register read at stage C
+  logic [1:0] read_table;
+  logic [1:0] read_lane;
+  logic [5:0] read_word;
+
+  always_comb begin
+    read_table = 2'd3;
+    read_lane = '0;
+    read_word = {read_index_b, read_word_b};
+    if (read_range_b)
+      read_table = 2'd2;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (read_profile_b[lane]) begin
+        read_table = 2'd1;
+        read_lane = 2'(lane);
+        read_word = {2'b0, read_index_b};
+      end
+      if (read_map_b[lane]) begin
+        read_table = 2'd0;
+        read_lane = 2'(lane);
+      end
+    end
+  end
+
+  // stage E: the winning error and the clearing writes. The read words'
+  // parity comes straight off their trees and is qualified by the read after
+  // the register, since the trees leave no time for more.
+  logic lookup_error_e;
+  logic [LANES-1:0] map_read_bad_e;
+  logic [LANES-1:0] profile_read_bad_e;
+  logic range_read_bad_e;
+  logic port_class_read_bad_e;
+  logic [LANES-1:0] read_map_e;
+  logic [LANES-1:0] read_profile_e;
+  logic read_range_e;
+  logic read_port_class_e;
+  logic read_error_e;
+  logic error_e;
+  logic [1:0] error_table_e;
+  logic [1:0] error_lane_e;
+  logic error_source_e;
+  logic [5:0] error_word_e;
+  logic [3:0] range_word_e;
+  logic clear_location_e;
+  logic [LANES-1:0] clear_map_e;
+  logic [LANES-1:0] clear_profile_e;
+  logic clear_range_e;
+  logic clear_port_class_e;
+
+  always_ff @(posedge clk) begin
+    if (local_reset) begin
+      lookup_error_e <= 1'b0;
+      read_map_e <= '0;
+      read_profile_e <= '0;
+      read_range_e <= 1'b0;
+      read_port_class_e <= 1'b0;
+      clear_location_e <= 1'b0;
+      clear_map_e <= '0;
+      clear_profile_e <= '0;
+      clear_range_e <= 1'b0;
+      clear_port_class_e <= 1'b0;
+    end else begin
+      lookup_error_e <= lookup_error;
+      read_map_e <= read_map_b;
+      read_profile_e <= read_profile_b;
+      read_range_e <= read_range_b;
+      read_port_class_e <= read_port_class_b;
+      clear_location_e <= write_request & select_location & wdata_a[31];
+      clear_map_e <= clear_map;
+      clear_profile_e <= clear_profile;
+      clear_range_e <= clear_range;
+      clear_port_class_e <= clear_port_class;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    error_table_e <= lookup_error ? lookup_table : read_table;
+    error_lane_e <= lookup_error ? lookup_lane : read_lane;
+    error_source_e <= ~lookup_error;
+    error_word_e <= lookup_error ? lookup_word : read_word;
+    range_word_e <= range_word;
+    for (int lane = 0; lane < LANES; lane++) begin
+      map_read_bad_e[lane] <= ~^map_word_b[lane];
+      profile_read_bad_e[lane] <= ~^profile_entry_b[lane];
+    end
+    range_read_bad_e <= ~^range_word_b;
+    port_class_read_bad_e <= ~^port_class_word_b;
+  end
+
+  assign read_error_e = (|(read_map_e & map_read_bad_e)) | (|(read_profile_e & profile_read_bad_e))
+      | (read_range_e & range_read_bad_e) | (read_port_class_e & port_class_read_bad_e);
+  assign error_e = lookup_error_e | read_error_e;
+
+  // capture, with a clear matched against the held table and lane
+  logic location_status_clear;
+  logic location_clear;
+
+  always_comb begin
+    location_status_clear = 1'b0;
+    case (location_table)
+      2'd0: begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (location_lane == 2'(lane))
+            location_status_clear = clear_map_e[lane];
+        end
+      end
+      2'd1: begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (location_lane == 2'(lane))
+            location_status_clear = clear_profile_e[lane];
+        end
+      end
+      2'd2: location_status_clear = clear_range_e;
+      default: location_status_clear = clear_port_class_e;
+    endcase
+  end
+
+  assign location_clear = clear_location_e | location_status_clear;
+
+  always_ff @(posedge clk) begin
+    if (local_reset) begin
+      location_valid <= 1'b0;
+      location_table <= '0;
+      location_lane <= '0;
+      location_source <= 1'b0;
+      location_word <= '0;
+    end else if (error_e & (~location_valid | location_clear)) begin
+      location_valid <= 1'b1;
+      location_table <= error_table_e;
+      location_lane <= error_lane_e;
+      location_source <= error_source_e;
+      location_word <= (error_table_e == 2'd2) & ~error_source_e ? {2'b0, range_word_e} : error_word_e;
+    end else if (location_clear) begin
+      location_valid <= 1'b0;
+      location_table <= '0;
+      location_lane <= '0;
+      location_source <= 1'b0;
+      location_word <= '0;
+    end
+  end
+
 endmodule
