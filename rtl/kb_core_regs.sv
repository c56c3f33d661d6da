// Core side of the register port.
// Once the front end's request is seen, the held fields are copied and
// decoded, and the request goes to one tile, to all eight, or to the top's own
// registers. The answer is loaded into the read data register, and the
// acknowledge stays high until the request is seen low. After a core reset a
// replayed request performs only table writes and reads, and any other write
// is acknowledged without effect.
module kb_core_regs
  import kb_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  // front end, launched on reg_clk
  input  logic                                request,
  input  logic                                held_write,
  input  logic [CFG_ADDR_BITS-1:0]            held_addr,
  input  logic [CFG_DATA_BITS-1:0]            held_wdata,
  input  logic                                held_replay,
  output logic                                core_ack,
  output logic                                core_busy,
  output logic [CFG_DATA_BITS-1:0]            read_data,

  // tile bus
  output logic [TILES-1:0]                    bus_req,
  output logic [TILES-1:0]                    bus_read,
  output logic                                bus_write,
  output logic [TILE_ADDR_BITS-1:0]           bus_addr,
  output logic [CFG_DATA_BITS-1:0]            bus_wdata,
  input  logic [TILES-1:0]                    bus_ack,
  input  logic [CFG_DATA_BITS-1:0]            bus_rdata
);

  localparam logic [CFG_DATA_BITS-1:0] ID_VALUE = 32'h4B42_0100 + CFG_DATA_BITS'(LANES);

  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [3:0] TARGET_ALL = 4'd15;

  logic                     request_seen;
  logic                     start;
  logic                     decoding;
  logic                     issuing;
  logic                     waiting;
  logic                     finishing;
  logic                     command_replay;
  logic [3:0]               command_target;
  logic [TILES-1:0]         pending;
  logic                     sending;
  logic                     read_id;
  logic                     read_scratch;
  logic                     write_scratch;
  logic [CFG_DATA_BITS-1:0] scratch;

  logic                     to_tile;
  logic                     to_all;
  logic                     to_top;
  logic                     table_word;
  logic                     discard;
  logic                     send;
  logic [TILES-1:0]         targets;
  logic [TILES-1:0]         reader;
  logic                     answered;
  logic [CFG_DATA_BITS-1:0] tile_read;

  kb_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // decode
  assign to_tile = !command_target[3];
  assign to_all = command_target == TARGET_ALL;
  assign to_top = command_target == TARGET_TOP;

  // range words, port class words and the class map of each lane
  always_comb begin
    table_word = bus_addr[11:4] == 8'h04 || bus_addr[11:6] == 6'h02;
    for (int lane = 0; lane < LANES; lane++) begin
      if (bus_addr[11:8] == 4'(2 + lane) && bus_addr[7:6] == 2'b00)
        table_word = 1'b1;
    end
  end

  assign discard = command_replay && bus_write && !(table_word && (to_tile || to_all));
  assign send = (to_tile || to_all) && !discard;

  // a broadcast read returns tile 0
  always_comb begin
    targets = '0;
    reader = '0;
    if (to_all) begin
      targets = '1;
      reader[0] = !bus_write;
    end else if (to_tile) begin
      targets[command_target[2:0]] = 1'b1;
      reader[command_target[2:0]] = !bus_write;
    end
  end

  // answers, merged by the relay
  assign answered = (pending & ~bus_ack) == '0;

  assign tile_read = bus_rdata;

  // command fields, copied once the request is seen
  assign start = request_seen && !core_busy;

  always_ff @(posedge clk) begin
    if (start) begin
      command_replay <= held_replay;
      command_target <= held_addr[15:12];
      bus_write <= held_write;
      bus_addr <= held_addr[TILE_ADDR_BITS-1:0];
      bus_wdata <= held_wdata;
    end
  end

  // decoded command
  always_ff @(posedge clk) begin
    if (decoding) begin
      sending <= send;
      read_id <= to_top && !bus_write && bus_addr == 12'h000;
      read_scratch <= to_top && !bus_write && bus_addr == 12'h001;
      write_scratch <= to_top && bus_write && !discard && bus_addr == 12'h001;
    end
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_busy <= 1'b0;
      decoding <= 1'b0;
      issuing <= 1'b0;
      waiting <= 1'b0;
      finishing <= 1'b0;
      core_ack <= 1'b0;
      bus_req <= '0;
      bus_read <= '0;
      pending <= '0;
    end else begin
      core_busy <= start || (core_busy && !(core_ack && !request_seen));
      decoding <= start;
      issuing <= decoding;
      waiting <= (issuing && sending) || (waiting && !answered);
      finishing <= (issuing && !sending) || (waiting && answered);
      core_ack <= finishing || (core_ack && request_seen);
      if (issuing && sending)
        bus_req <= pending;
      else
        bus_req <= '0;
      if (decoding) begin
        bus_read <= reader;
        pending <= targets;
      end else begin
        pending <= pending & ~bus_ack;
      end
    end
  end

  // Read data is held, not reset, because the front end samples it only
  // while core_ack is high and it must survive a core reset in that window.
  always_ff @(posedge clk) begin
    if (issuing && read_id)
      read_data <= ID_VALUE;
    else if (issuing && read_scratch)
      read_data <= scratch;
    else if (issuing)
      read_data <= '0;
    else if (waiting)
      read_data <= read_data | tile_read;
  end

  // top registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      scratch <= '0;
    else if (issuing && write_scratch)
      scratch <= bus_wdata;
  end

endmodule
