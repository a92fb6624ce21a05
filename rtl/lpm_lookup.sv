module lpm_lookup
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // lookup port
  input  logic                         lkp_valid,
  input  logic [KEY_W-1:0]             lkp_key,
  input  logic [15:0]                  lkp_tag,
  output logic                         lkp_ready,
  output logic                         res_valid,
  output logic [15:0]                  res_tag,
  output logic [HOP_W-1:0]             res_next_hop,
  output logic                         res_hit,
  output logic                         res_corrected,
  output logic                         res_uncorrectable,

  // configuration and schedule
  input  logic [KEY_W-1:0]             slice_base,
  input  logic [KEY_W-1:0]             slice_last,
  input  logic                         init_done,
  input  logic                         core_closing,
  input  logic                         slot_request,
  output logic                         slot_level1,
  output logic                         slot_leaf,

  // updater macro access
  input  logic                         u_l1_en,
  input  logic                         u_l1_we,
  input  logic [5:0]                   u_l1_addr,
  input  logic [LEVEL1_CODE_W-1:0]     u_l1_wcw,
  input  logic                         u_leaf_en,
  input  logic                         u_leaf_we,
  input  logic [1:0]                   u_leaf_bank,
  input  logic [7:0]                   u_leaf_row,
  input  logic [LEAF_CODE_W-1:0]       u_leaf_wcw,
  output logic                         u_l1_rvalid,
  output logic [LEVEL1_DATA_W-1:0]     u_l1_rdata,
  output logic                         u_l1_single,
  output logic                         u_l1_double,
  output logic                         u_leaf_rvalid,
  output logic [LEAF_DATA_W-1:0]       u_leaf_rdata,
  output logic                         u_leaf_single,
  output logic                         u_leaf_double,

  // staging root
  input  logic                         stg_load,
  input  logic                         stg_commit,
  input  logic [5:0]                   stg_key_idx,
  output logic [ROOT_KEY_CODE_W-1:0]   stg_key_cw,
  input  logic [5:0]                   stg_child_idx,
  output logic [ROOT_CHILD_CODE_W-1:0] stg_child_cw,
  output logic [ROOT_COUNT_CODE_W-1:0] stg_count_cw,
  input  logic                         stg_key_we,
  input  logic [ROOT_KEY_CODE_W-1:0]   stg_key_wcw,
  input  logic                         stg_child_we,
  input  logic [ROOT_CHILD_CODE_W-1:0] stg_child_wcw,
  input  logic                         stg_count_we,
  input  logic [ROOT_COUNT_CODE_W-1:0] stg_count_wcw,
  input  logic                         stg_ins_en,
  input  logic [5:0]                   stg_ins_at,
  input  logic                         stg_del_en,
  input  logic [5:0]                   stg_del_at,

  // root injection
  input  logic                         inj_root_we,
  input  logic [1:0]                   inj_root_kind,
  input  logic [5:0]                   inj_root_idx,
  input  logic [ROOT_KEY_CODE_W-1:0]   inj_root_mask,

  // scrub request
  output logic                         scrub_valid,
  output logic [1:0]                   scrub_level,
  output logic [9:0]                   scrub_addr,
  input  logic                         scrub_accept,

  // error events, the updater's merged with the lookup's
  input  logic [1:0]                   upd_corrected_events,
  input  logic [1:0]                   upd_uncorrectable_events,
  input  logic [31:0]                  upd_uncorr_location,
  input  logic                         upd_uncorr_location_we,
  output logic [1:0]                   corrected_events,
  output logic [1:0]                   uncorrectable_events,
  output logic [31:0]                  uncorr_location,
  output logic                         uncorr_location_we
);

  // error location {index[7:0], bank[1:0], level[1:0]}
  localparam int LOC_W = 12;

  function automatic logic [ROOT_KEYS-1:0] index_mask(int bit_index);
    logic [ROOT_KEYS-1:0] mask;
    for (int i = 0; i < ROOT_KEYS; i++)
      mask[i] = ((i >> bit_index) & 1) == 1;
    return mask;
  endfunction

  // macro wiring
  logic                         l1_enable;
  logic                         l1_write;
  logic [5:0]                   l1_address;
  logic [LEVEL1_CODE_W-1:0]     l1_write_data;
  logic [LEVEL1_CODE_W-1:0]     l1_read_data;
  logic                         l1_update_read;
  logic [LEAF_BANKS-1:0]        leaf_enable;
  logic                         leaf_write;
  logic [7:0]                   leaf_address;
  logic [LEAF_CODE_W-1:0]       leaf_write_data;
  logic [1:0]                   leaf_bank;
  logic                         leaf_update_read;
  logic [LEAF_BANKS-1:0][LEAF_CODE_W-1:0] leaf_read_data;

  logic                         lkp_l1_en;
  logic [5:0]                   lkp_l1_addr;
  logic                         lkp_leaf_en;
  logic [1:0]                   lkp_leaf_bank;
  logic [7:0]                   lkp_leaf_row;

  // in: port register
  logic             in_take;
  logic             in_valid_q;
  logic [KEY_W-1:0] in_key_q;
  logic [15:0]      in_tag_q;

  assign in_take = lkp_valid && lkp_ready;

  // the port register stays on the free-running clock with a load enable, because a gated
  // clock here would sample the pins after a testbench's nonblocking drive in the simulator.
  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_take;
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      in_key_q <= lkp_key;
      in_tag_q <= lkp_tag;
    end
  end

  // r1: root compare and child select
  logic [ROOT_CHILD_CODE_W-1:0] root_child_cw;
  logic [5:0]                   root_child_index;
  logic                         root_single;
  logic                         root_double;
  logic                         root_count_double;
  logic [ROOT_KEYS-1:0]         root_path_double;
  logic                         child_fix_en;
  logic [ROOT_CHILD_CODE_W-1:0] child_fix_cw;
  logic                         child_fix_applied;

  logic [5:0]                   in_range;

  logic                         r1_clk;
  logic                         r1_valid_q;
  logic [5:0]                   r1_range_q;
  logic [KEY_W-1:0]             r1_key_q;
  logic [15:0]                  r1_tag_q;
  logic [ROOT_CHILD_CODE_W-1:0] r1_child_cw_q;
  logic [5:0]                   r1_child_index_q;
  logic                         r1_single_q;
  logic                         r1_double_q;
  logic                         r1_count_double_q;
  logic [ROOT_KEYS-1:0]         r1_path_double_q;

  lpm_root u_root (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lookup_valid      (in_valid_q),
    .lookup_key        (in_key_q),
    .child_cw          (root_child_cw),
    .child_index       (root_child_index),
    .field_single      (root_single),
    .field_double      (root_double),
    .count_double      (root_count_double),
    .path_double       (root_path_double),
    .child_fix_en      (child_fix_en),
    .child_fix_index   (r1_child_index_q),
    .child_fix_cw      (child_fix_cw),
    .child_fix_applied (child_fix_applied),
    .stg_load          (stg_load),
    .stg_commit        (stg_commit),
    .stg_key_idx       (stg_key_idx),
    .stg_key_cw        (stg_key_cw),
    .stg_child_idx     (stg_child_idx),
    .stg_child_cw      (stg_child_cw),
    .stg_count_cw      (stg_count_cw),
    .stg_key_we        (stg_key_we),
    .stg_key_wcw       (stg_key_wcw),
    .stg_child_we      (stg_child_we),
    .stg_child_wcw     (stg_child_wcw),
    .stg_count_we      (stg_count_we),
    .stg_count_wcw     (stg_count_wcw),
    .stg_ins_en        (stg_ins_en),
    .stg_ins_at        (stg_ins_at),
    .stg_del_en        (stg_del_en),
    .stg_del_at        (stg_del_at),
    .inj_root_we       (inj_root_we),
    .inj_root_kind     (inj_root_kind),
    .inj_root_idx      (inj_root_idx),
    .inj_root_mask     (inj_root_mask)
  );

  lpm_clock_gate u_cg_r1 (
    .clk       (clk),
    .enable    (in_valid_q),
    .scan_en   (scan_en),
    .gated_clk (r1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      r1_valid_q <= 1'b0;
    else
      r1_valid_q <= in_valid_q;
  end

  // range check in halves, compared in r1 and joined in r2, because the range registers
  // sit far from the lookup key
  assign in_range[0] = in_key_q[31:16] < slice_base[31:16];
  assign in_range[1] = in_key_q[31:16] == slice_base[31:16];
  assign in_range[2] = in_key_q[15:0] < slice_base[15:0];
  assign in_range[3] = in_key_q[31:16] > slice_last[31:16];
  assign in_range[4] = in_key_q[31:16] == slice_last[31:16];
  assign in_range[5] = in_key_q[15:0] > slice_last[15:0];

  always_ff @(posedge r1_clk) begin
    r1_range_q <= in_range;
    r1_key_q <= in_key_q;
    r1_tag_q <= in_tag_q;
    r1_child_cw_q <= root_child_cw;
    r1_child_index_q <= root_child_index;
    r1_single_q <= root_single;
    r1_double_q <= root_double;
    r1_count_double_q <= root_count_double;
    r1_path_double_q <= root_path_double;
  end

  // r2: the first double error on the path, from the flags that r1 registered, because the
  // priority over 63 keys after the root compare did not fit in r1
  logic [ROOT_KEYS-1:0] first_double;
  logic [5:0]           first_double_index;
  logic [5:0]           r1_double_field;

  assign first_double = r1_path_double_q & (~r1_path_double_q + 1'b1);

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_double_index
    localparam logic [ROOT_KEYS-1:0] WEIGHT = index_mask(bit_index);
    assign first_double_index[bit_index] = |(first_double & WEIGHT);
  end

  assign r1_double_field = r1_count_double_q ? 6'd63 : first_double_index;

  // r2: child corrector and level-1 address
  root_child_t          child;
  logic                 child_single_raw;
  logic                 child_single;
  logic                 child_double;
  logic                 fix_applied_q;
  logic [5:0]           fix_index_q;
  logic [LOC_W-1:0]     r2_location;

  lpm_secded_dec #(.DATA_W(ROOT_CHILD_W)) u_child_dec (
    .codeword  (r1_child_cw_q),
    .data      (child),
    .corrected (child_fix_cw),
    .single    (child_single_raw),
    .double    (child_double)
  );

  // the lookup one ahead wrote this child back at the last edge, after this lookup had read
  // it. its error was counted there, so it is not flagged again.
  assign child_single = child_single_raw && !(fix_applied_q && fix_index_q == r1_child_index_q);
  assign child_fix_en = r1_valid_q && child_single;

  always_ff @(posedge clk) begin
    if (rst)
      fix_applied_q <= 1'b0;
    else
      fix_applied_q <= child_fix_applied;
  end

  always_ff @(posedge clk) begin
    fix_index_q <= r1_child_index_q;
  end

  assign r2_location = r1_double_q ? {2'b00, r1_double_field, 4'd0} :
                                     {2'b01, r1_child_index_q, 4'd0};

  assign lkp_l1_en = r1_valid_q;
  assign lkp_l1_addr = child.node;

  logic             r2_clk;
  logic             r2_valid_q;
  logic [KEY_W-1:0] r2_key_q;
  logic [15:0]      r2_tag_q;
  logic [5:0]       r2_node_q;
  hop_entry_t       r2_entry_q;
  logic             r2_single_q;
  logic             r2_double_q;
  logic [LOC_W-1:0] r2_location_q;
  logic             r2_outside_q;
  logic             l1_read_q;

  lpm_clock_gate u_cg_r2 (
    .clk       (clk),
    .enable    (r1_valid_q),
    .scan_en   (scan_en),
    .gated_clk (r2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid_q <= 1'b0;
      l1_read_q <= 1'b0;
    end else begin
      r2_valid_q <= r1_valid_q;
      l1_read_q <= l1_update_read;
    end
  end

  always_ff @(posedge r2_clk) begin
    r2_key_q <= r1_key_q;
    r2_tag_q <= r1_tag_q;
    r2_node_q <= child.node;
    r2_entry_q <= child.entry;
    r2_single_q <= r1_single_q || child_single;
    r2_double_q <= r1_double_q || child_double;
    r2_location_q <= r2_location;
    r2_outside_q <= r1_range_q[0] || (r1_range_q[1] && r1_range_q[2]) ||
                    r1_range_q[3] || (r1_range_q[4] && r1_range_q[5]);
  end

  // arbiter and macros
  lpm_arbiter u_arbiter (
    .clk              (clk),
    .rst              (rst),
    .init_done        (init_done),
    .hold             (core_closing),
    .slot_request     (slot_request),
    .lkp_ready        (lkp_ready),
    .slot_level1      (slot_level1),
    .slot_leaf        (slot_leaf),
    .lkp_l1_en        (lkp_l1_en),
    .lkp_l1_addr      (lkp_l1_addr),
    .lkp_leaf_en      (lkp_leaf_en),
    .lkp_leaf_bank    (lkp_leaf_bank),
    .lkp_leaf_row     (lkp_leaf_row),
    .u_l1_en          (u_l1_en),
    .u_l1_we          (u_l1_we),
    .u_l1_addr        (u_l1_addr),
    .u_l1_wcw         (u_l1_wcw),
    .u_leaf_en        (u_leaf_en),
    .u_leaf_we        (u_leaf_we),
    .u_leaf_bank      (u_leaf_bank),
    .u_leaf_row       (u_leaf_row),
    .u_leaf_wcw       (u_leaf_wcw),
    .l1_enable        (l1_enable),
    .l1_write         (l1_write),
    .l1_address       (l1_address),
    .l1_write_data    (l1_write_data),
    .l1_update_read   (l1_update_read),
    .leaf_enable      (leaf_enable),
    .leaf_write       (leaf_write),
    .leaf_address     (leaf_address),
    .leaf_write_data  (leaf_write_data),
    .leaf_bank        (leaf_bank),
    .leaf_update_read (leaf_update_read)
  );

  // macro clocks, gated to the cycles in which the macros are enabled, because the macros
  // draw their clock power at every edge, enabled or not
  logic                  l1_clk;
  logic [LEAF_BANKS-1:0] leaf_clk;

  lpm_clock_gate u_cg_level1 (
    .clk       (clk),
    .enable    (l1_enable),
    .scan_en   (scan_en),
    .gated_clk (l1_clk)
  );

  lpm_clock_gate u_cg_leaf_b0 (
    .clk       (clk),
    .enable    (leaf_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (leaf_clk[0])
  );

  lpm_clock_gate u_cg_leaf_b1 (
    .clk       (clk),
    .enable    (leaf_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (leaf_clk[1])
  );

  lpm_clock_gate u_cg_leaf_b2 (
    .clk       (clk),
    .enable    (leaf_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (leaf_clk[2])
  );

  lpm_sram_level1 u_level1_ram0 (
    .clk        (l1_clk),
    .enable     (l1_enable),
    .write      (l1_write),
    .address    (l1_address),
    .write_data (l1_write_data[255:0]),
    .read_data  (l1_read_data[255:0])
  );

  lpm_sram_level1 u_level1_ram1 (
    .clk        (l1_clk),
    .enable     (l1_enable),
    .write      (l1_write),
    .address    (l1_address),
    .write_data (l1_write_data[511:256]),
    .read_data  (l1_read_data[511:256])
  );

  lpm_sram_leaf u_leaf_ram_b0_keya (
    .clk        (leaf_clk[0]),
    .enable     (leaf_enable[0]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[127:0]),
    .read_data  (leaf_read_data[0][127:0])
  );

  lpm_sram_leaf u_leaf_ram_b0_keyb (
    .clk        (leaf_clk[0]),
    .enable     (leaf_enable[0]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[255:128]),
    .read_data  (leaf_read_data[0][255:128])
  );

  lpm_sram_leaf u_leaf_ram_b0_span (
    .clk        (leaf_clk[0]),
    .enable     (leaf_enable[0]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[383:256]),
    .read_data  (leaf_read_data[0][383:256])
  );

  lpm_sram_leaf u_leaf_ram_b1_keya (
    .clk        (leaf_clk[1]),
    .enable     (leaf_enable[1]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[127:0]),
    .read_data  (leaf_read_data[1][127:0])
  );

  lpm_sram_leaf u_leaf_ram_b1_keyb (
    .clk        (leaf_clk[1]),
    .enable     (leaf_enable[1]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[255:128]),
    .read_data  (leaf_read_data[1][255:128])
  );

  lpm_sram_leaf u_leaf_ram_b1_span (
    .clk        (leaf_clk[1]),
    .enable     (leaf_enable[1]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[383:256]),
    .read_data  (leaf_read_data[1][383:256])
  );

  lpm_sram_leaf u_leaf_ram_b2_keya (
    .clk        (leaf_clk[2]),
    .enable     (leaf_enable[2]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[127:0]),
    .read_data  (leaf_read_data[2][127:0])
  );

  lpm_sram_leaf u_leaf_ram_b2_keyb (
    .clk        (leaf_clk[2]),
    .enable     (leaf_enable[2]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[255:128]),
    .read_data  (leaf_read_data[2][255:128])
  );

  lpm_sram_leaf u_leaf_ram_b2_span (
    .clk        (leaf_clk[2]),
    .enable     (leaf_enable[2]),
    .write      (leaf_write),
    .address    (leaf_address),
    .write_data (leaf_write_data[383:256]),
    .read_data  (leaf_read_data[2][383:256])
  );

  // m1: level-1 correctors
  logic [LEVEL1_DATA_W-1:0] l1_data;
  logic [1:0]               l1_word_single;
  logic [1:0]               l1_word_double;
  logic                     l1_single;
  logic                     l1_double;

  for (genvar word = 0; word < 2; word++) begin : g_level1_dec
    lpm_secded_dec #(.DATA_W(LEVEL1_HALF_W)) u_dec (
      .codeword  (l1_read_data[word*256 +: 256]),
      .data      (l1_data[word*LEVEL1_HALF_W +: LEVEL1_HALF_W]),
      .corrected (),
      .single    (l1_word_single[word]),
      .double    (l1_word_double[word])
    );
  end

  assign l1_single = |l1_word_single;
  assign l1_double = |l1_word_double;

  logic             m1_clk;
  logic             m1_valid_q;
  logic             m1_read_q;
  level1_node_t     m1_node_q;
  logic             m1_word_single_q;
  logic             m1_word_double_q;
  logic [KEY_W-1:0] m1_key_q;
  logic [15:0]      m1_tag_q;
  hop_entry_t       m1_entry_q;
  logic             m1_single_q;
  logic             m1_double_q;
  logic [LOC_W-1:0] m1_location_q;
  logic             m1_outside_q;
  logic [5:0]       m1_addr_q;

  lpm_clock_gate u_cg_m1 (
    .clk       (clk),
    .enable    (r2_valid_q || l1_read_q),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid_q <= 1'b0;
      m1_read_q <= 1'b0;
    end else begin
      m1_valid_q <= r2_valid_q;
      m1_read_q <= l1_read_q;
    end
  end

  always_ff @(posedge m1_clk) begin
    m1_node_q <= level1_node_t'(l1_data[LEVEL1_USED_W-1:0]);
    m1_word_single_q <= l1_single;
    m1_word_double_q <= l1_double;
    m1_key_q <= r2_key_q;
    m1_tag_q <= r2_tag_q;
    m1_entry_q <= r2_entry_q;
    m1_single_q <= r2_single_q || l1_single;
    m1_double_q <= r2_double_q || l1_double;
    m1_location_q <= r2_double_q ? r2_location_q : {2'b00, r2_node_q, 4'd1};
    m1_outside_q <= r2_outside_q;
    m1_addr_q <= r2_node_q;
  end

  assign u_l1_rvalid = m1_read_q;
  assign u_l1_rdata = LEVEL1_DATA_W'(m1_node_q);
  assign u_l1_single = m1_word_single_q;
  assign u_l1_double = m1_word_double_q;

  // c1: level-1 compare, leaf address, hop override
  logic [KEYS-1:0]   l1_below;
  leaf_ptr_t         l1_ptr;
  hop_entry_t        l1_entry;

  for (genvar j = 0; j < KEYS; j++) begin : g_level1_key
    assign l1_below[j] = m1_node_q.count > COUNT_W'(j) && m1_node_q.key[j] <= m1_key_q;
  end

  // binary search as in the root, over a power of two of children. the padded keys from KEYS
  // up never compare below, so no child above KEYS is taken.
  localparam int SEARCH_CHILDREN = 1 << $clog2(KEYS + 1);
  localparam int L1_CHOICE_W = LEAF_PTR_W + ENTRY_W;

  logic [SEARCH_CHILDREN-2:0]                    l1_search;
  logic [2*SEARCH_CHILDREN-1:1][L1_CHOICE_W-1:0] l1_choice;

  assign l1_search = (SEARCH_CHILDREN - 1)'(l1_below);

  for (genvar j = 0; j < SEARCH_CHILDREN; j++) begin : g_level1_child
    if (j <= KEYS) begin : g_used
      assign l1_choice[SEARCH_CHILDREN+j] = {m1_node_q.ptr[j], m1_node_q.entry[j]};
    end else begin : g_unused
      assign l1_choice[SEARCH_CHILDREN+j] = '0;
    end
  end

  for (genvar node = 1; node < SEARCH_CHILDREN; node++) begin : g_level1_node
    localparam int DEPTH = $clog2(node + 1) - 1;
    localparam int SPAN = SEARCH_CHILDREN >> DEPTH;
    localparam int SPLIT = (node - (1 << DEPTH)) * SPAN + SPAN / 2 - 1;

    assign l1_choice[node] = (l1_choice[2*node+1] & {L1_CHOICE_W{l1_search[SPLIT]}}) |
                             (l1_choice[2*node] & {L1_CHOICE_W{!l1_search[SPLIT]}});
  end

  assign {l1_ptr, l1_entry} = l1_choice[1];

  // c1 registers the leaf pointer, so that a2 drives the leaf macros and their clock gates from
  // flops
  logic             c1_clk;
  logic             c1_valid_q;
  logic [1:0]       c1_bank_q;
  logic [7:0]       c1_row_q;
  logic [KEY_W-1:0] c1_key_q;
  logic [15:0]      c1_tag_q;
  hop_entry_t       c1_entry_q;
  logic             c1_single_q;
  logic             c1_double_q;
  logic [LOC_W-1:0] c1_location_q;
  logic             c1_outside_q;

  lpm_clock_gate u_cg_c1 (
    .clk       (clk),
    .enable    (m1_valid_q),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      c1_valid_q <= 1'b0;
    else
      c1_valid_q <= m1_valid_q;
  end

  always_ff @(posedge c1_clk) begin
    c1_bank_q <= l1_ptr.bank;
    c1_row_q <= l1_ptr.row;
    c1_key_q <= m1_key_q;
    c1_tag_q <= m1_tag_q;
    c1_entry_q <= l1_entry.own ? l1_entry : m1_entry_q;
    c1_single_q <= m1_single_q;
    c1_double_q <= m1_double_q;
    c1_location_q <= m1_location_q;
    c1_outside_q <= m1_outside_q;
  end

  assign lkp_leaf_en = c1_valid_q;
  assign lkp_leaf_bank = c1_bank_q;
  assign lkp_leaf_row = c1_row_q;

  // a2: arbiter mux, bank enables and leaf address to the macros
  logic             a2_clk;
  logic             a2_valid_q;
  logic             leaf_read_q;
  logic [LEAF_BANKS-1:0] bank_onehot;
  logic [2:0][3:0][LEAF_BANKS-1:0] a2_select_q;
  logic [1:0]       a2_bank_q;
  logic [7:0]       a2_row_q;
  logic [KEY_W-1:0] a2_key_q;
  logic [15:0]      a2_tag_q;
  hop_entry_t       a2_entry_q;
  logic             a2_single_q;
  logic             a2_double_q;
  logic [LOC_W-1:0] a2_location_q;
  logic             a2_outside_q;

  lpm_clock_gate u_cg_a2 (
    .clk       (clk),
    .enable    (c1_valid_q || leaf_update_read),
    .scan_en   (scan_en),
    .gated_clk (a2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid_q <= 1'b0;
      leaf_read_q <= 1'b0;
    end else begin
      a2_valid_q <= c1_valid_q;
      leaf_read_q <= leaf_update_read;
    end
  end

  // bank 3 is never written and reads as bank 2
  assign bank_onehot = {leaf_bank[1], !leaf_bank[1] && leaf_bank[0], !leaf_bank[1] && !leaf_bank[0]};

  // one copy of the one-hot bank select for every quarter of each part, so that a copy stays
  // next to its part's three macros and drives 32 bits of them
  always_ff @(posedge a2_clk) begin
    a2_select_q <= {12{bank_onehot}};
  end

  always_ff @(posedge a2_clk) begin
    a2_bank_q <= leaf_bank;
    a2_row_q <= leaf_address;
    a2_key_q <= c1_key_q;
    a2_tag_q <= c1_tag_q;
    a2_entry_q <= c1_entry_q;
    a2_single_q <= c1_single_q;
    a2_double_q <= c1_double_q;
    a2_location_q <= c1_location_q;
    a2_outside_q <= c1_outside_q;
  end

  // m2: bank select and leaf correctors
  logic [LEAF_CODE_W-1:0] leaf_word;
  logic [LEAF_DATA_W-1:0] leaf_data;
  logic [2:0]             leaf_part_single;
  logic [2:0]             leaf_part_double;

  for (genvar part = 0; part < 3; part++) begin : g_leaf_dec
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      localparam int LSB = part*128 + quarter*32;

      assign leaf_word[LSB +: 32] = ({32{a2_select_q[part][quarter][0]}} & leaf_read_data[0][LSB +: 32]) |
                                    ({32{a2_select_q[part][quarter][1]}} & leaf_read_data[1][LSB +: 32]) |
                                    ({32{a2_select_q[part][quarter][2]}} & leaf_read_data[2][LSB +: 32]);
    end

    lpm_secded_dec #(.DATA_W(LEAF_PART_W)) u_dec (
      .codeword  (leaf_word[part*128 +: 128]),
      .data      (leaf_data[part*LEAF_PART_W +: LEAF_PART_W]),
      .corrected (),
      .single    (leaf_part_single[part]),
      .double    (leaf_part_double[part])
    );
  end

  logic             m2_clk;
  logic             m2_valid_q;
  logic             m2_read_q;
  leaf_node_t       m2_leaf_q;
  logic [2:0]       m2_part_single_q;
  logic [2:0]       m2_part_double_q;
  logic [KEYS-1:0][KEY_W-1:0] m2_key_q;
  logic [15:0]      m2_tag_q;
  hop_entry_t       m2_entry_q;
  logic             m2_single_q;
  logic             m2_double_q;
  logic [LOC_W-1:0] m2_location_q;
  logic             m2_outside_q;
  logic [9:0]       m2_addr_q;

  lpm_clock_gate u_cg_m2 (
    .clk       (clk),
    .enable    (a2_valid_q || leaf_read_q),
    .scan_en   (scan_en),
    .gated_clk (m2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid_q <= 1'b0;
      m2_read_q <= 1'b0;
    end else begin
      m2_valid_q <= a2_valid_q;
      m2_read_q <= leaf_read_q;
    end
  end

  always_ff @(posedge m2_clk) begin
    m2_leaf_q <= leaf_node_t'(leaf_data[LEAF_USED_W-1:0]);
    m2_part_single_q <= leaf_part_single;
    m2_part_double_q <= leaf_part_double;
    m2_key_q <= {KEYS{a2_key_q}};
    m2_tag_q <= a2_tag_q;
    m2_entry_q <= a2_entry_q;
    m2_single_q <= a2_single_q;
    m2_double_q <= a2_double_q;
    m2_location_q <= a2_double_q ? a2_location_q : {a2_row_q, a2_bank_q, 2'd2};
    m2_outside_q <= a2_outside_q;
    m2_addr_q <= {a2_bank_q, a2_row_q};
  end

  assign u_leaf_rvalid = m2_read_q;
  assign u_leaf_rdata = LEAF_DATA_W'(m2_leaf_q);

  // the parts lie far apart, so their flags are merged after the register
  logic leaf_single;
  logic leaf_double;
  logic c2_single;
  logic c2_double;

  assign leaf_single = |m2_part_single_q;
  assign leaf_double = |m2_part_double_q;
  assign c2_single = m2_single_q || leaf_single;
  assign c2_double = m2_double_q || leaf_double;

  assign u_leaf_single = leaf_single;
  assign u_leaf_double = leaf_double;

  // scrub request, one deep, from the registered flags one stage after each corrector. A lookup
  // that has met a double error asks for no scrub, because the node it reads may not be on its path
  // (a free leaf that was never written, say) and a scrub of a node with a double error writes nothing.
  logic       scrub_l1;
  logic       scrub_leaf;
  logic       scrub_valid_q;
  logic [1:0] scrub_level_q;
  logic [9:0] scrub_addr_q;

  assign scrub_l1 = m1_valid_q && m1_word_single_q && !m1_double_q;
  assign scrub_leaf = m2_valid_q && leaf_single && !c2_double;

  always_ff @(posedge clk) begin
    if (rst)
      scrub_valid_q <= 1'b0;
    else if (scrub_accept)
      scrub_valid_q <= 1'b0;
    else if (scrub_l1 || scrub_leaf)
      scrub_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!scrub_valid_q && scrub_l1) begin
      scrub_level_q <= 2'd1;
      scrub_addr_q <= {4'd0, m1_addr_q};
    end else if (!scrub_valid_q && scrub_leaf) begin
      scrub_level_q <= 2'd2;
      scrub_addr_q <= m2_addr_q;
    end
  end

  assign scrub_valid = scrub_valid_q;
  assign scrub_level = scrub_level_q;
  assign scrub_addr = scrub_addr_q;

  // c2: leaf compare, span select, result
  logic [KEYS-1:0] leaf_below;
  hop_entry_t      span_entry;
  hop_entry_t      final_entry;
  logic            hit;

  for (genvar j = 0; j < KEYS; j++) begin : g_leaf_key
    assign leaf_below[j] = m2_leaf_q.count > COUNT_W'(j) && m2_leaf_q.key[j] <= m2_key_q[j];
  end

  // binary search as in c1
  logic [SEARCH_CHILDREN-2:0]                leaf_search;
  logic [2*SEARCH_CHILDREN-1:1][ENTRY_W-1:0] leaf_choice;

  assign leaf_search = (SEARCH_CHILDREN - 1)'(leaf_below);

  for (genvar j = 0; j < SEARCH_CHILDREN; j++) begin : g_leaf_child
    if (j <= KEYS) begin : g_used
      assign leaf_choice[SEARCH_CHILDREN+j] = m2_leaf_q.entry[j];
    end else begin : g_unused
      assign leaf_choice[SEARCH_CHILDREN+j] = '0;
    end
  end

  for (genvar node = 1; node < SEARCH_CHILDREN; node++) begin : g_leaf_node
    localparam int DEPTH = $clog2(node + 1) - 1;
    localparam int SPAN = SEARCH_CHILDREN >> DEPTH;
    localparam int SPLIT = (node - (1 << DEPTH)) * SPAN + SPAN / 2 - 1;

    assign leaf_choice[node] = (leaf_choice[2*node+1] & {ENTRY_W{leaf_search[SPLIT]}}) |
                               (leaf_choice[2*node] & {ENTRY_W{!leaf_search[SPLIT]}});
  end

  assign span_entry = leaf_choice[1];

  assign final_entry = span_entry.own ? span_entry : m2_entry_q;
  assign hit = final_entry.own && !m2_outside_q && !c2_double;

  logic             c2_clk;
  logic             res_valid_q;
  logic [15:0]      res_tag_q;
  logic [HOP_W-1:0] res_next_hop_q;
  logic             res_hit_q;
  logic             res_corrected_q;
  logic             res_uncorrectable_q;
  logic             err_corrected_q;
  logic             err_uncorrectable_q;
  logic [LOC_W-1:0] err_location_q;

  lpm_clock_gate u_cg_c2 (
    .clk       (clk),
    .enable    (m2_valid_q),
    .scan_en   (scan_en),
    .gated_clk (c2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      err_corrected_q <= 1'b0;
      err_uncorrectable_q <= 1'b0;
    end else begin
      res_valid_q <= m2_valid_q;
      err_corrected_q <= m2_valid_q && c2_single;
      err_uncorrectable_q <= m2_valid_q && c2_double;
    end
  end

  always_ff @(posedge c2_clk) begin
    res_tag_q <= m2_tag_q;
    res_next_hop_q <= hit ? final_entry.hop : '0;
    res_hit_q <= hit;
    res_corrected_q <= c2_single;
    res_uncorrectable_q <= c2_double;
    err_location_q <= m2_location_q;
  end

  assign res_valid = res_valid_q;
  assign res_tag = res_tag_q;
  assign res_next_hop = res_next_hop_q;
  assign res_hit = res_hit_q;
  assign res_corrected = res_corrected_q;
  assign res_uncorrectable = res_uncorrectable_q;

  // error events: at most two from the updater and one lookup per cycle
  assign corrected_events = upd_corrected_events + 2'(err_corrected_q);
  assign uncorrectable_events = upd_uncorrectable_events + 2'(err_uncorrectable_q);
  assign uncorr_location_we = upd_uncorr_location_we || err_uncorrectable_q;
  assign uncorr_location = err_uncorrectable_q ?
                           {1'b1, 15'd0, err_location_q[11:4], 4'd0, err_location_q[3:0]} :
                           upd_uncorr_location;

`ifndef SYNTHESIS
  // The state before the first internal reset is arbitrary, so the check starts after one. It
  // takes rst as sampled, because disable iff would read it after the edge that releases it.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst === 1'b1)
      reset_seen <= 1'b1;

  a_event_range: assert property (@(posedge clk) reset_seen && rst === 1'b0 |->
    3'(upd_corrected_events) + 3'(err_corrected_q) <= 3'd3 &&
    3'(upd_uncorrectable_events) + 3'(err_uncorrectable_q) <= 3'd3);
`endif

endmodule
