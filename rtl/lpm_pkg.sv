package lpm_pkg;

  // tree geometry
  localparam int KEYS = 5;
  localparam int ROOT_KEYS = 63;
  localparam int ROOT_CHILDREN = 64;
  localparam int LEVEL1_NODES = 64;
  localparam int LEAF_BANKS = 3;
  localparam int LEAF_ROWS = 256;

  // field widths
  localparam int KEY_W = 32;
  localparam int HOP_W = 12;
  localparam int LEN_W = 6;
  localparam int ENTRY_W = 1 + LEN_W + HOP_W;
  localparam int LEAF_PTR_W = 10;
  localparam int LEVEL1_PTR_W = 6;
  localparam int COUNT_W = 3;
  localparam int ROOT_COUNT_W = 6;
  localparam int ROOT_CHILD_W = LEVEL1_PTR_W + ENTRY_W;

  // macro words
  localparam int LEVEL1_DATA_W = 494;
  localparam int LEVEL1_HALF_W = 247;
  localparam int LEVEL1_CODE_W = 512;
  localparam int LEAF_DATA_W = 360;
  localparam int LEAF_PART_W = 120;
  localparam int LEAF_CODE_W = 384;
  localparam int ROOT_KEY_CODE_W = 39;
  localparam int ROOT_CHILD_CODE_W = 31;
  localparam int ROOT_COUNT_CODE_W = 11;
  localparam int QUEUE_W = 64;

  // update status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_FULL = 4'd1;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd2;
  localparam logic [3:0] STATUS_OUTSIDE = 4'd3;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'd4;
  localparam logic [3:0] STATUS_UNCORRECTABLE = 4'd5;
  localparam logic [3:0] STATUS_PARITY = 4'd6;

  // reserve of free nodes
  localparam int RESERVE_LEVEL1 = 6;
  localparam int RESERVE_LEAVES = 6;
  localparam int INSERT_NEED_LEVEL1 = 6;
  localparam int INSERT_NEED_LEAVES = 6;
  localparam int ROOT_KEYS_FOR_INSERT = 61;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SLICE_BASE = 8'h01;
  localparam logic [7:0] REG_SLICE_LAST = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_UPDATES_DONE = 8'h04;
  localparam logic [7:0] REG_UPDATES_REJECTED = 8'h05;
  localparam logic [7:0] REG_CORRECTED = 8'h06;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h07;
  localparam logic [7:0] REG_UNCORR_LOCATION = 8'h08;
  localparam logic [7:0] REG_FREE_NODES = 8'h09;
  localparam logic [7:0] REG_QUEUE_PARITY_ERRORS = 8'h0A;
  localparam logic [7:0] REG_INJECT_TARGET = 8'h10;
  localparam logic [7:0] REG_INJECT_BITS = 8'h11;
  localparam logic [7:0] REG_INJECT_GO = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  // hop entry: own = 0 means the entry inherits from the level above
  typedef struct packed {
    logic own;
    logic [LEN_W-1:0] len;
    logic [HOP_W-1:0] hop;
  } hop_entry_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] row;
  } leaf_ptr_t;

  typedef struct packed {
    logic [LEVEL1_PTR_W-1:0] node;
    hop_entry_t entry;
  } root_child_t;

  // field order runs from the top bit down, so count sits in the low bits
  typedef struct packed {
    hop_entry_t [KEYS:0] entry;
    leaf_ptr_t [KEYS:0] ptr;
    logic [KEYS-1:0][KEY_W-1:0] key;
    logic [COUNT_W-1:0] count;
  } level1_node_t;

  typedef struct packed {
    hop_entry_t [KEYS:0] entry;
    logic [KEYS-1:0][KEY_W-1:0] key;
    logic [COUNT_W-1:0] count;
  } leaf_node_t;

  // update word fields
  typedef struct packed {
    logic op_delete;
    logic [KEY_W-1:0] prefix;
    logic [LEN_W-1:0] len;
    logic [HOP_W-1:0] hop;
    logic [LEN_W-1:0] cover_len;
    logic cover_valid;
    logic [4:0] reserved;
  } update_word_t;

  localparam int LEVEL1_USED_W = $bits(level1_node_t);
  localparam int LEAF_USED_W = $bits(leaf_node_t);

  function automatic logic [LEVEL1_DATA_W-1:0] pack_level1(level1_node_t node);
    logic [LEVEL1_DATA_W-1:0] data;
    data = '0;
    data[LEVEL1_USED_W-1:0] = node;
    return data;
  endfunction

  function automatic level1_node_t unpack_level1(logic [LEVEL1_DATA_W-1:0] data);
    return level1_node_t'(data[LEVEL1_USED_W-1:0]);
  endfunction

  function automatic logic [LEAF_DATA_W-1:0] pack_leaf(leaf_node_t node);
    logic [LEAF_DATA_W-1:0] data;
    data = '0;
    data[LEAF_USED_W-1:0] = node;
    return data;
  endfunction

  function automatic leaf_node_t unpack_leaf(logic [LEAF_DATA_W-1:0] data);
    return leaf_node_t'(data[LEAF_USED_W-1:0]);
  endfunction

  // extended Hamming code geometry
  function automatic int secded_check_bits(int data_width);
    int check;
    check = 1;
    while ((1 << check) < data_width + check + 1) check++;
    return check;
  endfunction

  function automatic bit is_power_of_two(int value);
    return value > 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic int secded_data_position(int index);
    int position;
    int seen;
    position = 0;
    seen = -1;
    while (seen < index) begin
      position++;
      if (!is_power_of_two(position)) seen++;
    end
    return position;
  endfunction

  function automatic int secded_data_index(int position);
    int seen;
    seen = -1;
    for (int scan = 1; scan <= position; scan++)
      if (!is_power_of_two(scan)) seen++;
    return seen;
  endfunction

  // data positions that check bit c covers, the check bit itself excluded
  function automatic logic [1023:0] secded_mask(int last, int check);
    logic [1023:0] mask;
    mask = '0;
    for (int position = 1; position <= last; position++)
      if (((position >> check) & 1) == 1 && !is_power_of_two(position)) mask[position] = 1'b1;
    return mask;
  endfunction

  // a route of length len covers [low, high] when both ends share its prefix
  function automatic logic route_covers(logic [LEN_W-1:0] len, logic [KEY_W-1:0] address,
                                        logic [KEY_W-1:0] low, logic [KEY_W-1:0] high);
    logic [KEY_W-1:0] mask;
    mask = (len == 0) ? '0 : ~((KEY_W'(1) << (KEY_W - len)) - 1);
    if (len > KEY_W) mask = '1;
    return ((low & mask) == (address & mask)) && ((high & mask) == (address & mask));
  endfunction

endpackage
