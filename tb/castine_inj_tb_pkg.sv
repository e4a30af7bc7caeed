package castine_inj_tb_pkg;

  localparam int TILES = 1024;
  localparam int CLASSES = 4;
  localparam int SLOTS = 64;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TILE = 12'h004;
  localparam logic [11:0] ADDR_CREDIT = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_RETRY = 12'h010;
  localparam logic [11:0] ADDR_CMD = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_ABANDONS = 12'h02C;
  localparam logic [11:0] ADDR_ABANDON_INFO = 12'h030;
  localparam logic [11:0] ADDR_RETRANSMITTED = 12'h034;
  localparam logic [11:0] ADDR_NOTICES_LOST = 12'h038;
  localparam logic [11:0] ADDR_FRAMING = 12'h03C;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h040;

  localparam logic [31:0] CMD_INIT = 32'h01;
  localparam logic [31:0] CMD_DRAIN = 32'h02;
  localparam logic [31:0] CMD_RESUME = 32'h04;
  localparam logic [31:0] CMD_RECOMPUTE = 32'h08;
  localparam logic [31:0] CMD_CLEAR = 32'h10;

  localparam int STATUS_ROUTES = 0;
  localparam int STATUS_SEARCHING = 1;
  localparam int STATUS_INIT_BUSY = 2;
  localparam int STATUS_DRAINING = 3;
  localparam int STATUS_IDLE = 4;
  localparam int STATUS_ABANDONED = 5;
  localparam int STATUS_NOTICE_LOST = 6;
  localparam int STATUS_RESYNC_LOST = 7;

  localparam int DIR_NORTH = 0;
  localparam int DIR_EAST = 1;
  localparam int DIR_SOUTH = 2;
  localparam int DIR_WEST = 3;

  typedef enum logic [2:0] {
    FATE_QUEUED,
    FATE_ACCEPTED,
    FATE_SENT,
    FATE_DELIVERED,
    FATE_DROPPED,
    FATE_LOST
  } fate_t;

  typedef struct packed {
    logic [1023:0] data;
    logic [9:0] dest;
    logic [9:0] src;
    logic [7:0] seq;
    logic [5:0] slot;
    logic [1:0] tc;
    logic [2:0] len;
    logic no_last;
    logic may_drop;
    logic may_lose;
    logic lose_first;
    logic corrupt_first;
    logic stale_ack;
    logic latency_probe;
    logic before_commit;
    logic [2:0] replays;
    fate_t fate;
    logic [31:0] accept_cycle;
    logic [31:0] link_cycle;
  } packet_t;

  typedef struct packed {
    logic [31:0] due;
    logic [1:0] kind;
    logic [1:0] tc;
    logic [5:0] slot;
    logic [7:0] seq;
    logic [9:0] tile;
    logic [7:0] status;
  } an_record_t;

  typedef struct packed {
    logic [31:0] due;
    logic [31:0] id;
    logic [1023:0] data;
    logic [31:0] crc;
    logic [9:0] src;
    logic [9:0] endpoint;
    logic [7:0] seq;
    logic [5:0] slot;
    logic [1:0] tc;
    logic [2:0] len;
    logic sync;
    logic corrupted;
    logic misrouted;
  } transit_t;

  function automatic int tile_x(input int tile);
    return tile % 32;
  endfunction

  function automatic int tile_y(input int tile);
    return tile / 32;
  endfunction

  function automatic int make_tile(input int x, input int y);
    return y * 32 + x;
  endfunction

  // neighbour in a direction, or -1 at the mesh edge
  function automatic int neighbour(input int tile, input int dir);
    int x;
    int y;
    x = tile_x(tile);
    y = tile_y(tile);
    case (dir)
      DIR_NORTH: y = y + 1;
      DIR_EAST: x = x + 1;
      DIR_SOUTH: y = y - 1;
      default: x = x - 1;
    endcase
    if (x < 0 || x > 31 || y < 0 || y > 31) return -1;
    return make_tile(x, y);
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[31] ^ data_bit;
    crc = {crc[30:0], 1'b0};
    if (feedback) crc = crc ^ 32'h04C11DB7;
    return crc;
  endfunction

  function automatic logic [31:0] packet_crc(input logic sync, input logic [1:0] tc,
                                             input logic [5:0] slot, input logic [7:0] seq,
                                             input logic [9:0] src, input logic [9:0] dest,
                                             input logic [1023:0] data, input int len);
    logic [47:0] prefix;
    logic [31:0] crc;
    prefix = {3'b000, sync, tc, slot, seq, src, dest, 8'h00};
    crc = 32'hFFFFFFFF;
    for (int i = 47; i >= 0; i--) crc = crc_step(crc, prefix[i]);
    for (int flit = 0; flit < len; flit++) begin
      for (int i = 255; i >= 0; i--) crc = crc_step(crc, data[flit * 256 + i]);
    end
    return ~crc;
  endfunction

  // one more hop on a route, or 0 when it would need an eighth segment
  function automatic logic [63:0] extend_route(input logic [63:0] route, input int dir);
    int count;
    logic [6:0] last;
    count = int'(route[62:60]);
    if (count > 0) begin
      last = route[7 * (count - 1) +: 7];
      if (int'(last[6:5]) == dir) begin
        last[4:0] = last[4:0] + 5'd1;
        route[7 * (count - 1) +: 7] = last;
        return route;
      end
    end
    if (count == 7) return 64'd0;
    route[7 * count +: 7] = {dir[1:0], 5'd1};
    route[62:60] = 3'(count + 1);
    return route;
  endfunction

endpackage
