// One key lane: class map, profile table, field crossbar and key register.
// A header taken by the lane reads its class map word at S2 and the profile that
// the word names at S3, fills the eight key slots from the delayed containers at
// S4, and leaves as one or two key segments at S5. Both tables and every pipeline
// register sit behind clock gates, so an idle lane draws no clock power. A profile
// entry holds the fields of its PROFILE read words 0 to 3 from the bottom up, with
// the parity bit on top.
module kb_lane
  import kb_pkg::*;
(
  input  logic clk,
  input  logic local_reset,
  input  logic scan_en,

  input  logic valid1,
  input  logic lane_enable,
  input  logic [CLASS_BITS-1:0] class1,
  input  logic [HDR_BITS-1:0] container3,

  input  logic [RANGES-1:0] hits4,
  input  logic [PORT_CLASS_BITS-1:0] port_class4,
  input  logic shared_error4,

  input  logic [CLASSES-1:0] map_write,
  input  logic [5:0] map_write_data,
  input  logic [PROFILES-1:0] profile_write,
  input  logic [86:0] profile_write_data,

  input  logic [5:0] read_index,
  output logic [5:0] read_map_word,
  output logic [86:0] read_profile_entry,

  output logic gate_enable,
  output logic map_error,
  output logic profile_error,

  output logic [SEGMENTS*SEGMENT_BITS-1:0] key_data,
  output logic [SEGMENTS*TAG_BITS-1:0] key_tag,
  output logic [SEGMENTS-1:0] key_valid
);

  // profile entry fields
  localparam int MASK_LSB = SLOTS * SELECT_BITS;
  localparam int SEGMENT_FLAG = MASK_LSB + SLOTS * MASK_BITS;
  localparam int CHAIN_LSB = SEGMENT_FLAG + 1;
  localparam int TYPE_LSB = CHAIN_LSB + 2;
  localparam int PROFILE_BITS = TYPE_LSB + 3;

  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;

  // lane clock
  logic lane_clk;

  assign gate_enable = local_reset | (valid1 & lane_enable) | valid2 | valid3 | valid4 | valid5;

  kb_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // class map words
  logic [CLASSES-1:0][5:0] map_words;

  for (genvar word = 0; word < CLASSES; word++) begin : g_map
    logic word_clk;
    logic [5:0] stored;

    kb_clock_gate u_gate (
      .clk        (clk),
      .enable     (map_write[word]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= map_write_data;
    end

    assign map_words[word] = stored;
  end

  // profile entries
  logic [PROFILES-1:0][PROFILE_BITS:0] profile_entries;

  for (genvar entry = 0; entry < PROFILES; entry++) begin : g_profile
    logic entry_clk;
    logic [PROFILE_BITS:0] stored;

    kb_clock_gate u_gate (
      .clk        (clk),
      .enable     (profile_write[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= profile_write_data;
    end

    assign profile_entries[entry] = stored;
  end

  // register port reads
  assign read_map_word = map_words[read_index];
  assign read_profile_entry = profile_entries[read_index[5:2]];

  // S2: class map read
  logic [5:0] map_word2;

  always_ff @(posedge lane_clk) begin
    if (local_reset)
      valid2 <= 1'b0;
    else
      valid2 <= valid1 & lane_enable;
  end

  always_ff @(posedge lane_clk) begin
    map_word2 <= map_words[class1];
  end

  // S3: profile read, map parity
  logic map_good2;
  logic live3;
  logic map_error3;
  logic [3:0] profile_number3;
  logic [PROFILE_BITS:0] profile3;

  assign map_good2 = ^map_word2;

  always_ff @(posedge lane_clk) begin
    if (local_reset) begin
      valid3 <= 1'b0;
      live3 <= 1'b0;
      map_error3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      live3 <= valid2 & map_word2[4] & map_good2;
      map_error3 <= valid2 & ~map_good2;
    end
  end

  always_ff @(posedge lane_clk) begin
    profile_number3 <= map_word2[3:0];
    profile3 <= profile_entries[map_word2[3:0]];
  end

  assign map_error = map_error3;

  // S4: field crossbar, profile parity
  logic profile_good3;
  logic [CONTAINERS-1:0][CONTAINER_BITS-1:0] containers3;
  logic live4;
  logic profile_error4;
  logic [SLOTS-1:0][CONTAINER_BITS-1:0] slots3;
  logic [SLOTS-1:0][CONTAINER_BITS-1:0] slots4;
  logic [SLOTS*MASK_BITS-1:0] masks4;
  logic two_segments4;
  logic [1:0] chain4;
  logic [2:0] key_type4;
  logic [3:0] profile_number4;

  assign profile_good3 = ^profile3;
  assign containers3 = container3;

  always_ff @(posedge lane_clk) begin
    if (local_reset) begin
      valid4 <= 1'b0;
      live4 <= 1'b0;
      profile_error4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      live4 <= live3 & profile_good3;
      profile_error4 <= live3 & ~profile_good3;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [SELECT_BITS-1:0] select;

    assign select = profile3[slot*SELECT_BITS +: SELECT_BITS];

    kb_slot_mux u_mux (
      .containers(containers3),
      .select    (select),
      .slot      (slots3[slot])
    );
  end

  always_ff @(posedge lane_clk) begin
    slots4 <= slots3;
    masks4 <= profile3[MASK_LSB +: SLOTS*MASK_BITS];
    two_segments4 <= profile3[SEGMENT_FLAG];
    chain4 <= profile3[CHAIN_LSB +: 2];
    key_type4 <= profile3[TYPE_LSB +: 3];
    profile_number4 <= profile_number3;
  end

  assign profile_error = profile_error4;

  // S5: masks, segments, tags
  logic [SLOTS-1:0][CONTAINER_BITS-1:0] fields4;
  logic [SEGMENT_BITS-1:0] segment0;
  logic [SEGMENT_BITS-1:0] segment1;
  logic key_valid0;
  logic key_valid1;
  logic [1:0] segment0_chain5;
  logic [1:0] segment1_chain5;
  logic segment0_last5;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_field
    assign fields4[slot] = slots4[slot] & nibble_mask(masks4[slot*MASK_BITS +: MASK_BITS]);
  end

  assign segment0 = {profile_number4, two_segments4, key_type4, port_class4, hits4, fields4[0], fields4[1], fields4[2]};
  assign segment1 = {fields4[3], fields4[4], fields4[5], fields4[6], fields4[7]};

  // The reset term keeps the data at zero on the edge where key_valid is reset
  // with a key still in S4.
  assign key_valid0 = live4 & ~shared_error4 & ~local_reset;
  assign key_valid1 = key_valid0 & two_segments4;

  always_ff @(posedge lane_clk) begin
    if (local_reset)
      key_valid <= '0;
    else
      key_valid <= {key_valid1, key_valid0};
  end

  // Invalid segments are loaded as zero rather than held, because the key
  // outputs must read zero whenever their valid is low.
  always_ff @(posedge lane_clk) begin
    key_data[SEGMENT_BITS-1:0] <= key_valid0 ? segment0 : '0;
    key_data[2*SEGMENT_BITS-1:SEGMENT_BITS] <= key_valid1 ? segment1 : '0;
    segment0_chain5 <= key_valid0 ? chain4 : '0;
    segment1_chain5 <= key_valid1 ? chain4 : '0;
    segment0_last5 <= key_valid0 & ~two_segments4;
  end

  // tags: chain, segment, last
  assign key_tag[TAG_BITS-1:0] = {segment0_chain5, 1'b0, segment0_last5};
  assign key_tag[2*TAG_BITS-1:TAG_BITS] = {segment1_chain5, key_valid[1], key_valid[1]};

  // segment 1 is never valid without segment 0
  assign valid5 = key_valid[0];

endmodule
