// Lookups that every lane of the tile shares: range unit, port class table and
// the container delay. At S2 we pick the range field out of the header and read the
// port class word, at S3 we compare the field against all 16 ranges and check the
// parity of every word read, and S4 hands the results to the lanes' key registers.
// The pipeline runs on its own gated clock, open whenever any lane's gate is open.
module kb_shared_lookup
  import kb_pkg::*;
(
  input  logic clk,
  input  logic local_reset,
  input  logic scan_en,
  input  logic gate_enable,

  input  logic valid1,
  input  logic lookup_enable,
  input  logic [HDR_BITS-1:0] container1,
  input  logic [PORT_BITS-1:0] port1,
  input  logic [SELECT_BITS-1:0] range_select,
  input  logic [MASK_BITS-1:0] range_mask,

  input  logic [RANGES-1:0] range_write,
  input  logic [32:0] range_write_data,
  input  logic [PORTS-1:0] port_class_write,
  input  logic [PORT_CLASS_BITS:0] port_class_write_data,

  input  logic [5:0] read_index,
  output logic [32:0] read_range_word,
  output logic [PORT_CLASS_BITS:0] read_port_class_word,

  output logic [HDR_BITS-1:0] container3,
  output logic [RANGES-1:0] hits4,
  output logic [PORT_CLASS_BITS-1:0] port_class4,
  output logic shared_error4,
  output logic range_error,
  output logic port_class_error
);

  // lookup clock
  logic lookup_clk;

  kb_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  // range words, high bound above low bound
  logic [RANGES-1:0][32:0] range_words;

  for (genvar word = 0; word < RANGES; word++) begin : g_range
    logic word_clk;
    logic [32:0] stored;

    kb_clock_gate u_gate (
      .clk        (clk),
      .enable     (range_write[word]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= range_write_data;
    end

    assign range_words[word] = stored;
  end

  // port class words
  logic [PORTS-1:0][PORT_CLASS_BITS:0] port_class_words;

  for (genvar word = 0; word < PORTS; word++) begin : g_port_class
    logic word_clk;
    logic [PORT_CLASS_BITS:0] stored;

    kb_clock_gate u_gate (
      .clk        (clk),
      .enable     (port_class_write[word]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= port_class_write_data;
    end

    assign port_class_words[word] = stored;
  end

  // register port reads
  assign read_range_word = range_words[read_index[3:0]];
  assign read_port_class_word = port_class_words[read_index];

  // S2: range field, port class read
  logic [CONTAINERS-1:0][CONTAINER_BITS-1:0] containers1;
  logic [CONTAINER_BITS-1:0] range_container1;
  logic lookup_valid2;
  logic [CONTAINER_BITS-1:0] range_value2;
  logic [PORT_CLASS_BITS:0] port_class_word2;
  logic [HDR_BITS-1:0] container2;

  assign containers1 = container1;

  kb_slot_mux u_range_mux (
    .containers(containers1),
    .select    (range_select),
    .slot      (range_container1)
  );

  always_ff @(posedge lookup_clk) begin
    if (local_reset)
      lookup_valid2 <= 1'b0;
    else
      lookup_valid2 <= valid1 & lookup_enable;
  end

  always_ff @(posedge lookup_clk) begin
    range_value2 <= range_container1 & nibble_mask(range_mask);
    port_class_word2 <= port_class_words[port1];
    container2 <= container1;
  end

  // S3: range compares, parity of every word read
  logic [RANGES-1:0] hits2;
  logic [RANGES-1:0] range_bad2;
  logic range_error3;
  logic port_class_error3;
  logic [RANGES-1:0] hits3;
  logic [PORT_CLASS_BITS-1:0] port_class3;

  for (genvar word = 0; word < RANGES; word++) begin : g_compare
    logic [CONTAINER_BITS-1:0] low;
    logic [CONTAINER_BITS-1:0] high;

    assign low = range_words[word][15:0];
    assign high = range_words[word][31:16];
    assign hits2[word] = (range_value2 >= low) & (range_value2 <= high);
    assign range_bad2[word] = ~^range_words[word];
  end

  // Errors are qualified here and the registers are reset, so a word left in
  // the stopped pipeline can never raise a status bit later.
  always_ff @(posedge lookup_clk) begin
    if (local_reset) begin
      range_error3 <= 1'b0;
      port_class_error3 <= 1'b0;
    end else begin
      range_error3 <= lookup_valid2 & (|range_bad2);
      port_class_error3 <= lookup_valid2 & ~^port_class_word2;
    end
  end

  always_ff @(posedge lookup_clk) begin
    hits3 <= hits2;
    port_class3 <= port_class_word2[PORT_CLASS_BITS-1:0];
    container3 <= container2;
  end

  assign range_error = range_error3;
  assign port_class_error = port_class_error3;

  // S4: results for the key registers
  always_ff @(posedge lookup_clk) begin
    if (local_reset)
      shared_error4 <= 1'b0;
    else
      shared_error4 <= range_error3 | port_class_error3;
  end

  always_ff @(posedge lookup_clk) begin
    hits4 <= hits3;
    port_class4 <= port_class3;
  end

endmodule
