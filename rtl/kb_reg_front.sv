// Register port front end on reg_clk.
// A request is captured into held fields and passed to the core clock as a
// level, and the core answers with an acknowledge level and a read data
// register that is stable while the acknowledge is high. The front end gives
// cfg_ack for one cycle when it sees the acknowledge, drops its request, and
// takes nothing more until the core is idle again and out of reset.
module kb_reg_front
  import kb_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reset_n,

  // register port
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic                     cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  // core side, launched on clk
  input  logic                     core_reset_n,
  input  logic                     core_ack,
  input  logic                     core_busy,
  input  logic [CFG_DATA_BITS-1:0] core_read_data,

  // held request, read on clk
  output logic                     request,
  output logic                     held_write,
  output logic [CFG_ADDR_BITS-1:0] held_addr,
  output logic [CFG_DATA_BITS-1:0] held_wdata,
  output logic                     held_replay
);

  logic core_ready;
  logic ack_seen;
  logic busy_seen;
  logic start;

  // crossings from clk
  kb_sync u_core_reset_sync (
    .clk(reg_clk),
    .d  (core_reset_n),
    .q  (core_ready)
  );

  kb_sync u_ack_sync (
    .clk(reg_clk),
    .d  (core_ack),
    .q  (ack_seen)
  );

  kb_sync u_busy_sync (
    .clk(reg_clk),
    .d  (core_busy),
    .q  (busy_seen)
  );

  // The core's busy level covers the whole of its part of a transfer, and
  // its acknowledge can lag it by one edge after the crossing. Waiting for
  // both to be low keeps a transfer left over from a register reset from
  // acknowledging the next one.
  assign start = cfg_req && !request && !cfg_ack && core_ready && !ack_seen && !busy_seen;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (start) begin
      request <= 1'b1;
    end else if (request && ack_seen) begin
      request <= 1'b0;
      cfg_ack <= 1'b1;
      cfg_rdata <= core_read_data;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end
  end

  // held fields
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
      held_replay <= 1'b0;
    end else if (request && !core_ready) begin
      held_replay <= 1'b1;
    end
  end

endmodule
