// Four-state reset run of kb_top
`timescale 1ns/1ps

module kb_fourstate_tb;
  import kb_pkg::*;

  localparam int KEY_SEGMENTS = TILES * LANES * SEGMENTS;
  localparam real CLK_LOW_NS = 0.336;
  localparam real CLK_HIGH_NS = 0.335;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.013;
  localparam real RESET_FALL_NS = 2.0;
  localparam real RST_MIN_NS = 24.0;
  localparam real REG_RST_MIN_NS = 16.0;

  // keys in flight, 8 core cycles
  localparam int KEY_SETTLE_EDGES = 8;

  // synchronizer and front end
  localparam int REG_SETTLE_EDGES = 3;

  localparam int ACK_TIMEOUT_EDGES = 64;
  localparam int TAIL_CORE_CYCLES = 200;
  localparam int MAX_REPORTS = 20;

  // design ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic hdr_valid = 1'b0;
  logic [HDR_BITS-1:0] hdr_container = '0;
  logic [CLASS_BITS-1:0] hdr_class = '0;
  logic [PORT_BITS-1:0] hdr_port = '0;
  logic [KEY_SEGMENTS*SEGMENT_BITS-1:0] key_data;
  logic [KEY_SEGMENTS*TAG_BITS-1:0] key_tag;
  logic [KEY_SEGMENTS-1:0] key_valid;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [CFG_DATA_BITS-1:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kb_top dut (.*);

  int errors = 0;
  int core_edges_since_fall = -1;
  int reg_edges_since_fall = -1;
  int core_checks = 0;
  int reg_checks = 0;
  int reads_done = 0;
  bit finished = 1'b0;
  bit started_unknown = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("FOURSTATE ERROR %s (time %0.3f ns)", message, $realtime);
  endfunction

  // clocks
  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // edges since the resets fell
  always @(posedge clk)
    if (core_edges_since_fall >= 0)
      core_edges_since_fall++;

  always @(posedge reg_clk)
    if (reg_edges_since_fall >= 0)
      reg_edges_since_fall++;

  // unknown start
  always @(negedge clk)
    if (core_edges_since_fall == 0 && $isunknown(key_valid))
      started_unknown = 1'b1;

  // core outputs, mid-cycle
  always @(negedge clk) begin
    if (!finished && core_edges_since_fall >= KEY_SETTLE_EDGES) begin
      core_checks++;
      for (int k = 0; k < KEY_SEGMENTS; k++) begin
        if ($isunknown(key_valid[k]))
          fail($sformatf("key_valid[%0d] is %b, %0d core edges after rst_n fell",
                         k, key_valid[k], core_edges_since_fall));
        else if (key_valid[k])
          fail($sformatf("key_valid[%0d] is set with no header", k));
        else if (key_data[k*SEGMENT_BITS +: SEGMENT_BITS] !== '0
                 || key_tag[k*TAG_BITS +: TAG_BITS] !== '0)
          fail($sformatf("segment %0d has key_data %h and key_tag %b while key_valid is low",
                         k, key_data[k*SEGMENT_BITS +: SEGMENT_BITS], key_tag[k*TAG_BITS +: TAG_BITS]));
      end
      for (int c = 0; c < CHAINS; c++)
        if ($isunknown(scan_out[c]))
          fail($sformatf("scan_out[%0d] is %b", c, scan_out[c]));
    end
  end

  // register outputs, mid-cycle
  always @(negedge reg_clk) begin
    if (!finished && reg_edges_since_fall >= REG_SETTLE_EDGES) begin
      reg_checks++;
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack is %b, %0d reg_clk edges after reg_rst_n fell",
                       cfg_ack, reg_edges_since_fall));
      else if (!cfg_ack && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
    end
  end

  // one read
  task automatic read_check(logic [CFG_ADDR_BITS-1:0] address, logic [CFG_DATA_BITS-1:0] expected);
    int edges;
    @(posedge reg_clk);
    cfg_req <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= address;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < ACK_TIMEOUT_EDGES);
    cfg_req <= 1'b0;
    if (cfg_ack !== 1'b1)
      fail($sformatf("read of %h: no acknowledge within %0d reg_clk edges (cfg_ack %b)",
                     address, ACK_TIMEOUT_EDGES, cfg_ack));
    else if (cfg_rdata !== expected)
      fail($sformatf("read of %h returned %h, expected %h", address, cfg_rdata, expected));
    else
      $display("FOURSTATE read %h = %h after %0d reg_clk edges", address, cfg_rdata, edges);
    reads_done++;
  endtask

  initial begin
    #(RESET_FALL_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_edges_since_fall = 0;
    reg_edges_since_fall = 0;
    fork
      #(RST_MIN_NS) rst_n = 1'b1;
      #(REG_RST_MIN_NS) reg_rst_n = 1'b1;
    join

    // top registers, then both bus ends
    read_check(16'h8000, 32'h4B42_0100 + CFG_DATA_BITS'(LANES));
    read_check(16'h8001, 32'h0);
    read_check(16'h0000, 32'h0);
    read_check(16'h7001, 32'h0);

    repeat (TAIL_CORE_CYCLES) @(posedge clk);
    finished = 1'b1;

    if (!started_unknown)
      fail("key_valid was known before the resets, so the flops did not start unknown");
    if (core_checks == 0 || reg_checks == 0 || reads_done != 4)
      fail($sformatf("the run was incomplete: %0d core cycles, %0d reg_clk cycles and %0d reads checked",
                     core_checks, reg_checks, reads_done));
    if (errors == 0) begin
      $display("FOURSTATE PASS %0d core cycles and %0d reg_clk cycles checked, %0d reads acknowledged",
               core_checks, reg_checks, reads_done);
      $finish;
    end
    $display("FOURSTATE FAIL %0d errors", errors);
    $fatal(1, "four-state check failed");
  end

endmodule
