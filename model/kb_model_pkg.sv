// Reference model of the key builder, untimed, for the testbench's scoreboard
package kb_model_pkg;

  localparam int TILES = 8;
  localparam int CONTAINERS = 40;
  localparam int SLOTS = 8;
  localparam int RANGES = 16;
  localparam int PORTS = 64;
  localparam int CLASSES = 64;
  localparam int ENTRIES = 16;
  localparam int MAX_LANES = 3;

  localparam logic [31:0] ID_BASE = 32'h4B42_0100;

  // STATUS bits
  localparam int STATUS_PROFILE = 4;
  localparam int STATUS_RANGE = 8;
  localparam int STATUS_PORT = 9;
  localparam int STATUS_COMMIT = 12;
  localparam int STATUS_SEGMENTS = 13;

  // tile register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_RANGE_FIELD = 12'h002;
  localparam logic [11:0] ADDR_STAGE0 = 12'h004;
  localparam logic [11:0] ADDR_STAGE1 = 12'h005;
  localparam logic [11:0] ADDR_COMMIT = 12'h006;
  localparam logic [11:0] ADDR_RANGE = 12'h040;
  localparam logic [11:0] ADDR_PORT_CLASS = 12'h080;
  localparam logic [11:0] ADDR_LANE = 12'h200;
  localparam logic [11:0] LANE_STRIDE = 12'h100;
  localparam logic [11:0] OFFSET_PROFILE = 12'h080;

  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [3:0] TARGET_ALL = 4'd15;
  localparam logic [15:0] ADDR_ID = 16'h8000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h8001;

  typedef struct packed {
    logic         valid;
    logic [5:0]   packet_class;
    logic [5:0]   port;
    logic [639:0] containers;
  } header_t;

  typedef struct packed {
    logic        valid0;
    logic        valid1;
    logic [3:0]  tag0;
    logic [3:0]  tag1;
    logic [79:0] segment0;
    logic [79:0] segment1;
  } lane_key_t;

  typedef struct packed {
    logic [47:0] selects;
    logic [31:0] masks;
    logic        two_segments;
    logic [1:0]  chain;
    logic [2:0]  key_type;
  } profile_t;

  // Field catalogue
  function automatic logic [5:0] field_select(logic [5:0] id);
    if (id == 0)
      return 6'd0;
    if (id <= 40)
      return id - 6'd1;
    if (id <= 52)
      return id - 6'd41;
    return id - 6'd53;
  endfunction

  function automatic logic [3:0] field_mask(logic [5:0] id);
    if (id == 0)
      return 4'b0000;
    if (id <= 40)
      return 4'b1111;
    if (id <= 52)
      return 4'b0111;
    return 4'b0011;
  endfunction

  function automatic logic [15:0] nibble_bits(logic [3:0] mask);
    return {{4{mask[3]}}, {4{mask[2]}}, {4{mask[1]}}, {4{mask[0]}}};
  endfunction

  function automatic logic [15:0] container_of(header_t header, logic [5:0] select);
    return header.containers[16*select +: 16];
  endfunction

  function automatic logic odd_parity_profile(profile_t entry);
    return ~^entry;
  endfunction

  function automatic profile_t expand_profile(logic [23:0] stage0, logic [29:0] stage1);
    profile_t entry;
    logic [47:0] ids;
    ids = {stage1[23:0], stage0[23:0]};
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry.selects[6*slot +: 6] = field_select(ids[6*slot +: 6]);
      entry.masks[4*slot +: 4] = field_mask(ids[6*slot +: 6]);
    end
    entry.two_segments = stage1[24];
    entry.chain = stage1[26:25];
    entry.key_type = stage1[29:27];
    return entry;
  endfunction

  // Small random source, so that a seed gives the same stimulus in every simulator
  class kb_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
      if (state == 0)
        state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform enough for stimulus: 0 to limit-1
    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return word() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class kb_tile_model;
    int lanes;

    logic [MAX_LANES-1:0] lane_enable;
    logic force_parity;
    logic [15:0] status;
    logic [5:0] range_field;
    logic [23:0] stage0;
    logic [29:0] stage1;
    logic stage0_written;
    logic stage1_written;

    // Table words with their stored parity, and whether the bench has written them
    logic [31:0] range_word[RANGES];
    logic range_parity[RANGES];
    bit range_known[RANGES];
    logic [7:0] port_class[PORTS];
    logic port_parity[PORTS];
    bit port_known[PORTS];
    logic [4:0] class_map[MAX_LANES][CLASSES];
    logic map_parity[MAX_LANES][CLASSES];
    bit map_known[MAX_LANES][CLASSES];
    profile_t profile[MAX_LANES][ENTRIES];
    logic profile_parity[MAX_LANES][ENTRIES];
    bit profile_known[MAX_LANES][ENTRIES];

    // Parity events of the last call. A few reads are left open by the
    // interface document (a profile named by a bad or disabled class map
    // word), so their bits are only in event_may.
    logic [15:0] event_must;
    logic [15:0] event_may;
    bit unknown;

    function new(int lane_count);
      lanes = lane_count;
      for (int r = 0; r < RANGES; r++)
        range_known[r] = 0;
      for (int p = 0; p < PORTS; p++)
        port_known[p] = 0;
      for (int l = 0; l < MAX_LANES; l++) begin
        for (int c = 0; c < CLASSES; c++)
          map_known[l][c] = 0;
        for (int e = 0; e < ENTRIES; e++)
          profile_known[l][e] = 0;
      end
      core_reset();
    endfunction

    function kb_tile_model copy();
      kb_tile_model other;
      other = new(lanes);
      other.lane_enable = lane_enable;
      other.force_parity = force_parity;
      other.status = status;
      other.range_field = range_field;
      other.stage0 = stage0;
      other.stage1 = stage1;
      other.stage0_written = stage0_written;
      other.stage1_written = stage1_written;
      other.range_word = range_word;
      other.range_parity = range_parity;
      other.range_known = range_known;
      other.port_class = port_class;
      other.port_parity = port_parity;
      other.port_known = port_known;
      other.class_map = class_map;
      other.map_parity = map_parity;
      other.map_known = map_known;
      other.profile = profile;
      other.profile_parity = profile_parity;
      other.profile_known = profile_known;
      return other;
    endfunction

    function void core_reset();
      lane_enable = '0;
      force_parity = 0;
      status = '0;
      range_field = '0;
      stage0 = '0;
      stage1 = '0;
      stage0_written = 0;
      stage1_written = 0;
    endfunction

    function logic [15:0] status_mask();
      logic [15:0] mask;
      mask = '0;
      for (int l = 0; l < lanes; l++) begin
        mask[l] = 1'b1;
        mask[STATUS_PROFILE + l] = 1'b1;
      end
      mask[STATUS_RANGE] = 1'b1;
      mask[STATUS_PORT] = 1'b1;
      mask[STATUS_COMMIT] = 1'b1;
      mask[STATUS_SEGMENTS] = 1'b1;
      return mask;
    endfunction

    function bit map_good(int lane, int packet_class);
      return (^{map_parity[lane][packet_class], class_map[lane][packet_class]}) == 1'b1;
    endfunction

    function bit profile_good(int lane, int entry);
      return (^{profile_parity[lane][entry], profile[lane][entry]}) == 1'b1;
    endfunction

    function bit range_good(int r);
      return (^{range_parity[r], range_word[r]}) == 1'b1;
    endfunction

    function bit port_good(int p);
      return (^{port_parity[p], port_class[p]}) == 1'b1;
    endfunction

    function logic [15:0] range_hits(header_t header);
      logic [15:0] value;
      logic [15:0] hits;
      value = container_of(header, field_select(range_field)) & nibble_bits(field_mask(range_field));
      for (int r = 0; r < RANGES; r++)
        hits[r] = (range_word[r][15:0] <= value) && (value <= range_word[r][31:16]);
      return hits;
    endfunction

    function logic [15:0] slot_value(header_t header, profile_t entry, int slot);
      return container_of(header, entry.selects[6*slot +: 6]) & nibble_bits(entry.masks[4*slot +: 4]);
    endfunction

    // One header through every lane of the tile
    function void lookup(header_t header, output lane_key_t keys[MAX_LANES]);
      bit shared_good;
      logic [15:0] hits;
      logic [7:0] class_of_port;

      event_must = '0;
      event_may = '0;
      unknown = 0;
      for (int l = 0; l < MAX_LANES; l++)
        keys[l] = '0;
      if (!header.valid || (lane_enable & ((1 << lanes) - 1)) == 0)
        return;

      // Shared lookups
      shared_good = 1;
      for (int r = 0; r < RANGES; r++) begin
        if (!range_known[r])
          unknown = 1;
        else if (!range_good(r))
          shared_good = 0;
      end
      if (!shared_good)
        event_must[STATUS_RANGE] = 1'b1;
      if (!port_known[header.port])
        unknown = 1;
      else if (!port_good(header.port)) begin
        shared_good = 0;
        event_must[STATUS_PORT] = 1'b1;
      end
      hits = range_hits(header);
      class_of_port = port_class[header.port];

      // Lanes
      for (int l = 0; l < lanes; l++) begin
        logic [4:0] map_word;
        logic [3:0] entry_number;
        profile_t entry;
        if (!lane_enable[l])
          continue;
        if (!map_known[l][header.packet_class]) begin
          unknown = 1;
          continue;
        end
        map_word = class_map[l][header.packet_class];
        entry_number = map_word[3:0];
        if (!map_good(l, header.packet_class)) begin
          event_must[l] = 1'b1;
          event_may[STATUS_PROFILE + l] = 1'b1;
          continue;
        end
        if (!map_word[4]) begin
          if (!profile_known[l][entry_number] || !profile_good(l, entry_number))
            event_may[STATUS_PROFILE + l] = 1'b1;
          continue;
        end
        if (!profile_known[l][entry_number]) begin
          unknown = 1;
          continue;
        end
        if (!profile_good(l, entry_number)) begin
          event_must[STATUS_PROFILE + l] = 1'b1;
          continue;
        end
        if (!shared_good)
          continue;
        entry = profile[l][entry_number];
        keys[l].valid0 = 1'b1;
        keys[l].valid1 = entry.two_segments;
        keys[l].tag0 = {entry.chain, 1'b0, ~entry.two_segments};
        keys[l].segment0 = {entry_number, entry.two_segments, entry.key_type, class_of_port, hits,
                            slot_value(header, entry, 0), slot_value(header, entry, 1),
                            slot_value(header, entry, 2)};
        if (entry.two_segments) begin
          keys[l].tag1 = {entry.chain, 1'b1, 1'b1};
          keys[l].segment1 = {slot_value(header, entry, 3), slot_value(header, entry, 4),
                              slot_value(header, entry, 5), slot_value(header, entry, 6),
                              slot_value(header, entry, 7)};
        end
      end
      event_may |= event_must;
      status |= event_must;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      event_must = '0;
      event_may = '0;
      unknown = 0;
      if (address == ADDR_CONTROL) begin
        lane_enable = data[MAX_LANES-1:0] & ((1 << lanes) - 1);
        force_parity = data[8];
      end else if (address == ADDR_STATUS) begin
        status &= ~data[15:0];
      end else if (address == ADDR_RANGE_FIELD) begin
        range_field = data[5:0];
      end else if (address == ADDR_STAGE0) begin
        stage0 = data[23:0];
        stage0_written = 1;
      end else if (address == ADDR_STAGE1) begin
        stage1 = data[29:0];
        stage1_written = 1;
      end else if (address == ADDR_COMMIT) begin
        int lane;
        int entry_number;
        bit refused_segments;
        lane = data[5:4];
        entry_number = data[3:0];
        refused_segments = !stage1[24] && ({stage1[23:0], stage0[23:18]} != 0);
        if (!stage0_written || !stage1_written || lane >= lanes) begin
          event_must[STATUS_COMMIT] = 1'b1;
          if (refused_segments)
            event_may[STATUS_SEGMENTS] = 1'b1;
        end else if (refused_segments) begin
          event_must[STATUS_SEGMENTS] = 1'b1;
        end else begin
          profile[lane][entry_number] = expand_profile(stage0, stage1);
          profile_parity[lane][entry_number] = odd_parity_profile(profile[lane][entry_number]) ^ force_parity;
          profile_known[lane][entry_number] = 1;
        end
        stage0_written = 0;
        stage1_written = 0;
      end else if (address >= ADDR_RANGE && address < ADDR_RANGE + RANGES) begin
        range_word[address - ADDR_RANGE] = data;
        range_parity[address - ADDR_RANGE] = (~^data) ^ force_parity;
        range_known[address - ADDR_RANGE] = 1;
      end else if (address >= ADDR_PORT_CLASS && address < ADDR_PORT_CLASS + PORTS) begin
        port_class[address - ADDR_PORT_CLASS] = data[7:0];
        port_parity[address - ADDR_PORT_CLASS] = (~^data[7:0]) ^ force_parity;
        port_known[address - ADDR_PORT_CLASS] = 1;
      end else begin
        for (int l = 0; l < lanes; l++) begin
          logic [11:0] base;
          base = ADDR_LANE + LANE_STRIDE * l;
          if (address >= base && address < base + CLASSES) begin
            class_map[l][address - base] = data[4:0];
            map_parity[l][address - base] = (~^data[4:0]) ^ force_parity;
            map_known[l][address - base] = 1;
          end
        end
      end
      event_may |= event_must;
      status |= event_must;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      logic [31:0] data;
      event_must = '0;
      event_may = '0;
      unknown = 0;
      data = '0;
      if (address == ADDR_CONTROL) begin
        data[MAX_LANES-1:0] = lane_enable;
        data[8] = force_parity;
      end else if (address == ADDR_STATUS) begin
        data[15:0] = status;
      end else if (address == ADDR_RANGE_FIELD) begin
        data[5:0] = range_field;
      end else if (address == ADDR_STAGE0) begin
        data[23:0] = stage0;
      end else if (address == ADDR_STAGE1) begin
        data[29:0] = stage1;
      end else if (address == ADDR_COMMIT) begin
        data[1:0] = {stage1_written, stage0_written};
      end else if (address >= ADDR_RANGE && address < ADDR_RANGE + RANGES) begin
        int r;
        r = address - ADDR_RANGE;
        unknown = !range_known[r];
        data = range_word[r];
        if (!range_good(r))
          event_must[STATUS_RANGE] = 1'b1;
      end else if (address >= ADDR_PORT_CLASS && address < ADDR_PORT_CLASS + PORTS) begin
        int p;
        p = address - ADDR_PORT_CLASS;
        unknown = !port_known[p];
        data = {port_parity[p], 23'd0, port_class[p]};
        if (!port_good(p))
          event_must[STATUS_PORT] = 1'b1;
      end else begin
        for (int l = 0; l < lanes; l++) begin
          logic [11:0] base;
          base = ADDR_LANE + LANE_STRIDE * l;
          if (address >= base && address < base + CLASSES) begin
            int c;
            c = address - base;
            unknown = !map_known[l][c];
            data = {map_parity[l][c], 26'd0, class_map[l][c]};
            if (!map_good(l, c))
              event_must[l] = 1'b1;
          end else if (address >= base + OFFSET_PROFILE && address < base + OFFSET_PROFILE + 4 * ENTRIES) begin
            int e;
            int w;
            profile_t entry;
            e = (address - base - OFFSET_PROFILE) / 4;
            w = (address - base - OFFSET_PROFILE) % 4;
            entry = profile[l][e];
            unknown = !profile_known[l][e];
            case (w)
              0: data = {profile_parity[l][e], 7'd0, entry.selects[23:0]};
              1: data = {profile_parity[l][e], 7'd0, entry.selects[47:24]};
              2: data = entry.masks;
              default: data = {profile_parity[l][e], 25'd0, entry.key_type, entry.chain, entry.two_segments};
            endcase
            if (!profile_good(l, e))
              event_must[STATUS_PROFILE + l] = 1'b1;
          end
        end
      end
      event_may |= event_must;
      status |= event_must;
      return data;
    endfunction
  endclass

  class kb_model;
    int lanes;
    kb_tile_model tile[TILES];
    logic [31:0] scratch;

    // Results of the last call, a mask a tile
    logic [15:0] event_must[TILES];
    logic [15:0] event_may[TILES];
    bit unknown;
    lane_key_t keys[TILES*MAX_LANES];

    function new(int lane_count);
      lanes = lane_count;
      for (int t = 0; t < TILES; t++)
        tile[t] = new(lane_count);
      scratch = '0;
      clear_events();
    endfunction

    function kb_model copy();
      kb_model other;
      other = new(lanes);
      for (int t = 0; t < TILES; t++)
        other.tile[t] = tile[t].copy();
      other.scratch = scratch;
      return other;
    endfunction

    function void clear_events();
      for (int t = 0; t < TILES; t++) begin
        event_must[t] = '0;
        event_may[t] = '0;
      end
      unknown = 0;
    endfunction

    function void collect(int t);
      event_must[t] |= tile[t].event_must;
      event_may[t] |= tile[t].event_may;
      unknown |= tile[t].unknown;
    endfunction

    function void core_reset();
      for (int t = 0; t < TILES; t++)
        tile[t].core_reset();
      scratch = '0;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      clear_events();
      if (address[15:12] < TILES) begin
        tile[address[15:12]].write(address[11:0], data);
        collect(address[15:12]);
      end else if (address[15:12] == TARGET_ALL) begin
        for (int t = 0; t < TILES; t++) begin
          tile[t].write(address[11:0], data);
          collect(t);
        end
      end else if (address == ADDR_SCRATCH) begin
        scratch = data;
      end
    endfunction

    // A broadcast read returns tile 0's value; only tile 0's parity events are counted
    function logic [31:0] read(logic [15:0] address);
      logic [31:0] data;
      clear_events();
      data = '0;
      if (address[15:12] < TILES) begin
        data = tile[address[15:12]].read(address[11:0]);
        collect(address[15:12]);
      end else if (address[15:12] == TARGET_ALL) begin
        data = tile[0].read(address[11:0]);
        collect(0);
      end else if (address == ADDR_ID) begin
        data = ID_BASE + lanes;
      end else if (address == ADDR_SCRATCH) begin
        data = scratch;
      end
      return data;
    endfunction

    function void lookup(header_t header);
      lane_key_t tile_keys[MAX_LANES];
      clear_events();
      for (int t = 0; t < TILES; t++) begin
        tile[t].lookup(header, tile_keys);
        for (int l = 0; l < lanes; l++)
          keys[t*lanes + l] = tile_keys[l];
        collect(t);
      end
    endfunction
  endclass

endpackage
