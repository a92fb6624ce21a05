module lpm_updater
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // update queue
  input  logic                         q_valid,
  input  logic [QUEUE_W-1:0]           q_word,
  output logic                         q_pop,

  input  logic [KEY_W-1:0]             slice_base,
  input  logic [KEY_W-1:0]             slice_last,

  // staging root
  output logic                         stg_load,
  output logic                         stg_commit,
  output logic [5:0]                   stg_key_idx,
  input  logic [ROOT_KEY_CODE_W-1:0]   stg_key_cw,
  output logic [5:0]                   stg_child_idx,
  input  logic [ROOT_CHILD_CODE_W-1:0] stg_child_cw,
  input  logic [ROOT_COUNT_CODE_W-1:0] stg_count_cw,
  output logic                         stg_key_we,
  output logic [ROOT_KEY_CODE_W-1:0]   stg_key_wcw,
  output logic                         stg_child_we,
  output logic [ROOT_CHILD_CODE_W-1:0] stg_child_wcw,
  output logic                         stg_count_we,
  output logic [ROOT_COUNT_CODE_W-1:0] stg_count_wcw,
  output logic                         stg_ins_en,
  output logic [5:0]                   stg_ins_at,
  output logic                         stg_del_en,
  output logic [5:0]                   stg_del_at,

  // update slots
  output logic                         slot_request,
  output logic                         init_active,
  input  logic                         slot_level1,
  input  logic                         slot_leaf,
  output logic                         u_l1_en,
  output logic                         u_l1_we,
  output logic [LEVEL1_PTR_W-1:0]      u_l1_addr,
  output logic [LEVEL1_CODE_W-1:0]     u_l1_wcw,
  output logic                         u_leaf_en,
  output logic                         u_leaf_we,
  output logic [1:0]                   u_leaf_bank,
  output logic [7:0]                   u_leaf_row,
  output logic [LEAF_CODE_W-1:0]       u_leaf_wcw,
  input  logic                         u_l1_rvalid,
  input  logic [LEVEL1_DATA_W-1:0]     u_l1_rdata,
  input  logic                         u_l1_single,
  input  logic                         u_l1_double,
  input  logic                         u_leaf_rvalid,
  input  logic [LEAF_DATA_W-1:0]       u_leaf_rdata,
  input  logic                         u_leaf_single,
  input  logic                         u_leaf_double,

  // scrub requests from the lookup
  input  logic                         scrub_valid,
  input  logic                         scrub_level,
  input  logic [9:0]                   scrub_addr,
  output logic                         scrub_accept,

  // error injection
  input  logic                         inject_go,
  input  logic [31:0]                  inject_target,
  input  logic [31:0]                  inject_bits,
  output logic                         inject_busy,
  output logic                         inj_root_we,
  output logic [1:0]                   inj_root_kind,
  output logic [5:0]                   inj_root_idx,
  output logic [ROOT_KEY_CODE_W-1:0]   inj_root_mask,

  // status
  output logic                         init_done,
  output logic                         upd_busy,
  output logic                         upd_done,
  output logic [3:0]                   upd_status,
  output logic [1:0]                   corrected_events,
  output logic [1:0]                   uncorrectable_events,
  output logic [31:0]                  uncorr_location,
  output logic                         uncorr_location_we,
  output logic [6:0]                   free_level1_count,
  output logic [9:0]                   free_leaf_count,
  output logic [5:0]                   root_count,
  output logic                         queue_parity_error
);

  // A merge starts from fewer than KEYS/2 keys, so the work buffers need KEYS + KEYS/2 keys at most
  // (and KEYS + 2 for an insert of both endpoints into one leaf).
  localparam int HALF_KEYS = KEYS / 2;
  localparam int BUF_KEYS = (HALF_KEYS > 2) ? KEYS + HALF_KEYS : KEYS + 2;
  localparam logic [3:0] KEYS4 = 4'(KEYS);
  localparam hop_entry_t INHERIT = '0;

  typedef enum logic [6:0] {
    S_INIT,
    S_INIT_ROOT,
    S_INIT_COMMIT,
    S_IDLE,
    S_POP,
    S_CHECK,
    S_LOAD,
    S_COUNT,
    S_PASS,
    S_SEARCH_READ,
    S_SEARCH_STEP,
    S_FETCH_A,
    S_FETCH_B,
    S_FETCH_C,
    S_FETCH_D,
    S_FETCH_E,
    S_DESCEND,
    S_L1_READ,
    S_L1_NAV,
    S_L1_RANGE,
    S_LEAF_READ,
    S_LEAF_NAV,
    S_LEAF_RANGE,
    S_LEAF_ENDPOINT,
    S_LEAF_SECOND,
    S_LEAF_REMOVE_NEXT,
    S_SPAN_DONE,
    S_LEAF_LOOP,
    S_LEAF_REMOVE,
    S_LEFT_READ,
    S_SIDE_ROOT,
    S_SIDE_CHILD,
    S_SIDE_LEVEL1,
    S_SIDE_LEAF,
    S_SEPARATOR,
    S_ROTATE,
    S_SHRINK_HOIST,
    S_SHRINK_LINK,
    S_SHRINK_L1_HOIST,
    S_SHRINK_ROOT,
    S_L1_LOOP,
    S_MERGE_START,
    S_MERGE_READ,
    S_MERGE_APPEND,
    S_MERGE_PREPEND,
    S_MERGE_ENTRY,
    S_MERGE_CHILDREN,
    S_MERGE_LINK,
    S_L1_MERGE_START,
    S_L1_MERGE_WAIT,
    S_L1_MERGE_SEPARATOR,
    S_L1_MERGE_FAR_WAIT,
    S_L1_MERGE_FAR,
    S_L1_MERGE_READ,
    S_L1_MERGE_APPEND,
    S_L1_MERGE_PREPEND,
    S_L1_MERGE_ENTRY,
    S_L1_MERGE_CHILDREN,
    S_L1_MERGE_LINK,
    S_LEAF_SPLIT,
    S_LEAF_HOIST,
    S_LEAF_ALLOC_LEFT,
    S_LEAF_ALLOC_RIGHT,
    S_LEAF_LINK,
    S_L1_SPLIT,
    S_L1_HOIST,
    S_L1_ALLOC_LEFT,
    S_L1_ALLOC_RIGHT,
    S_WRITE_FIRST,
    S_SHIFT,
    S_WRITE_SECOND,
    S_ROOT_INSERT,
    S_ROOT_LEFT,
    S_ROOT_RIGHT,
    S_ROOT_CHILD,
    S_ROOT_DELETE,
    S_ROOT_MERGED,
    S_PASS_END,
    S_SPAN_START,
    S_SPAN_APPLY,
    S_SPAN_WRITE,
    S_SPAN_NEXT,
    S_COMMIT,
    S_ABANDON,
    S_RETURN,
    S_RETURN_WAIT,
    S_FINISH,
    S_SCRUB,
    S_SCRUB_READ,
    S_SCRUB_WRITE,
    S_INJECT,
    S_INJECT_ROOT,
    S_INJECT_READ,
    S_INJECT_WRITE
  } state_t;

  // fetch results go to the pass walk or the root span loop
  typedef enum logic {
    FETCH_PASS,
    FETCH_SPAN
  } fetch_mode_t;

  state_t state;
  fetch_mode_t fetch_mode;

  // update word
  logic op_delete;
  logic [KEY_W-1:0] word_prefix;
  logic [LEN_W-1:0] word_len;
  logic [HOP_W-1:0] word_hop;
  logic [LEN_W-1:0] cover_len;
  logic cover_valid;
  logic parity_ok;

  logic [KEY_W:0] range_lo;
  logic [KEY_W:0] range_hi;
  logic [KEY_W:0] cover_lo;
  logic [KEY_W:0] cover_hi;
  logic [KEY_W:0] slice_end;

  logic [KEY_W-1:0] conv_lo;
  logic conv_lo_stored;
  logic [KEY_W:0] conv_hi1;
  logic conv_hi1_stored;
  logic conv_outside;
  logic conv_bad_length;
  logic [KEY_W-1:0] cover_conv_lo;
  logic [KEY_W:0] cover_conv_hi1;

  hop_entry_t route_entry;
  hop_entry_t cover_entry;

  // pass state
  logic pass_hi;
  logic removal_phase;
  logic left_known;
  logic root_shifted;
  logic path_held;
  logic level1_held;
  logic root_held;
  logic [5:0] span_ridx;
  hop_entry_t side_root_entry;
  hop_entry_t side_level1_entry;
  hop_entry_t left_vis;
  logic hi_removed;
  logic lo_removed;
  logic rotate_root;
  logic [KEY_W-1:0] nav_hi;
  logic both_in_leaf;
  logic second_checked;
  logic span_needed;
  logic removed_any;
  logic [3:0] insert_at;
  logic [KEY_W-1:0] insert_key;
  logic [KEY_W-1:0] nav;
  logic holder_found;
  logic [3:0] status;

  // staging root reads
  logic [5:0] key_index;
  logic [5:0] child_index;
  logic [KEY_W-1:0] key_data;
  logic key_single;
  logic key_double;
  root_child_t child_data;
  logic child_single;
  logic child_double;
  logic [KEY_W-1:0] key_dec;
  logic key_dec_single;
  logic key_dec_double;
  logic [ROOT_CHILD_W-1:0] child_dec;
  logic child_dec_single;
  logic child_dec_double;
  logic [ROOT_COUNT_W-1:0] count_dec;
  logic count_dec_single;
  logic count_dec_double;

  logic [5:0] rcount;
  logic [6:0] search_low;
  logic [6:0] search_high;
  logic [5:0] ridx;
  logic [KEY_W:0] root_lo;
  logic [KEY_W:0] root_hi;
  logic [LEVEL1_PTR_W-1:0] root_node;
  hop_entry_t root_entry;
  logic root_dirty;
  logic root_in_cover;

  // level-1 work buffer
  logic [3:0] b1_count;
  logic [BUF_KEYS-1:0][KEY_W-1:0] b1_key;
  leaf_ptr_t [BUF_KEYS:0] b1_ptr;
  hop_entry_t [BUF_KEYS:0] b1_entry;
  logic [LEVEL1_PTR_W-1:0] b1_addr;
  logic b1_fresh;
  logic b1_dirty;
  logic [3:0] j_index;
  logic [KEY_W:0] l1_lo;
  logic [KEY_W:0] l1_hi;
  logic l1_in_cover;
  logic leaf_loaded;

  // leaf work buffer
  logic [3:0] bl_count;
  logic [BUF_KEYS-1:0][KEY_W-1:0] bl_key;
  hop_entry_t [BUF_KEYS:0] bl_entry;
  leaf_ptr_t bl_addr;
  logic bl_fresh;
  logic bl_dirty;
  logic [3:0] s_index;

  // The buffers are read by a computed index through copies padded with zeros to 16 entries, so that an
  // index past the end reads 0 and not a value that simulation and synthesis choose apart.
  logic [15:0][KEY_W-1:0] b1_key_read;
  leaf_ptr_t [15:0] b1_ptr_read;
  hop_entry_t [15:0] b1_entry_read;
  logic [15:0][KEY_W-1:0] bl_key_read;
  hop_entry_t [15:0] bl_entry_read;

  always_comb begin
    b1_key_read = '0;
    b1_ptr_read = '0;
    b1_entry_read = '0;
    bl_key_read = '0;
    bl_entry_read = '0;
    b1_key_read[BUF_KEYS-1:0] = b1_key;
    b1_ptr_read[BUF_KEYS:0] = b1_ptr;
    b1_entry_read[BUF_KEYS:0] = b1_entry;
    bl_key_read[BUF_KEYS-1:0] = bl_key;
    bl_entry_read[BUF_KEYS:0] = bl_entry;
  end

  // loops, splits and merges
  logic [3:0] loop_index;
  logic [KEY_W:0] loop_lo;
  logic [3:0] split_left;
  logic [KEY_W-1:0] split_key;
  logic leaf_split;
  logic l1_split;
  hop_entry_t hoist_left;
  hop_entry_t hoist_right;
  leaf_ptr_t leaf_left;
  leaf_ptr_t leaf_right;
  logic [LEVEL1_PTR_W-1:0] node_left;
  logic [LEVEL1_PTR_W-1:0] node_right;
  logic [3:0] l1_split_left;
  logic [KEY_W-1:0] l1_split_key;
  hop_entry_t l1_hoist_left;
  hop_entry_t l1_hoist_right;
  logic [3:0] shift_count;
  logic [3:0] l1_shift_count;

  logic merge_right;
  leaf_ptr_t sibling_ptr;
  hop_entry_t sibling_entry;
  logic [LEVEL1_USED_W-1:0] sibling_data;
  logic [3:0] sibling_count;
  logic [3:0] own_count;
  logic [KEY_W-1:0] merge_key;
  hop_entry_t merged_entry;
  hop_entry_t merged_entry_vis;
  logic own_covers_r;
  logic sibling_covers_r;
  hop_entry_t vis_own_side;
  hop_entry_t vis_sibling_side;
  logic [KEY_W:0] merge_lo;
  logic [KEY_W:0] merge_hi;
  logic [5:0] sibling_index;
  logic [5:0] separator_index;
  logic far_valid;
  logic leaf_merged;
  logic [LEVEL1_PTR_W-1:0] sibling_node;
  hop_entry_t sibling_root_entry;

  // slot requests
  logic l1_request;
  logic l1_write;
  logic [LEVEL1_PTR_W-1:0] l1_request_addr;
  logic l1_waiting;
  logic leaf_request;
  logic leaf_write;
  leaf_ptr_t leaf_request_ptr;
  logic leaf_waiting;
  logic [3:0] l1_write_count;
  logic [3:0] leaf_write_count;

  // staging writes
  logic [KEY_W-1:0] key_write_data;
  root_child_t child_write_data;
  logic [ROOT_COUNT_W-1:0] count_write_data;

  // scrub and injection
  logic service_level;
  logic [9:0] service_addr;
  logic scrub_last;
  logic scrub_turn;
  logic inject_pending;
  logic [31:0] inject_target_r;
  logic [31:0] inject_bits_r;
  logic injecting;
  logic [255:0] inject_mask;

  // events
  logic [1:0] corrected_next;
  logic [1:0] uncorrectable_next;
  logic consume_key;
  logic consume_child;
  logic consume_count;
  logic root_single_now;
  logic root_double_now;
  logic root_double_key;

  logic init_wrote;

  lpm_prefix_conv u_conv (
    .prefix     (word_prefix),
    .len        (word_len),
    .slice_base (slice_base),
    .slice_last (slice_last),
    .lo         (conv_lo),
    .lo_stored  (conv_lo_stored),
    .hi1        (conv_hi1),
    .hi1_stored (conv_hi1_stored),
    .outside    (conv_outside),
    .bad_length (conv_bad_length)
  );

  logic cover_unused_stored;
  logic cover_unused_hi_stored;
  logic cover_unused_outside;
  logic cover_unused_bad;

  lpm_prefix_conv u_cover_conv (
    .prefix     (word_prefix),
    .len        (cover_len),
    .slice_base (slice_base),
    .slice_last (slice_last),
    .lo         (cover_conv_lo),
    .lo_stored  (cover_unused_stored),
    .hi1        (cover_conv_hi1),
    .hi1_stored (cover_unused_hi_stored),
    .outside    (cover_unused_outside),
    .bad_length (cover_unused_bad)
  );

  // free nodes
  logic l1_alloc;
  logic [LEVEL1_PTR_W-1:0] l1_alloc_node;
  logic l1_alloc_ready;
  logic leaf_alloc;
  leaf_ptr_t leaf_alloc_ptr;
  logic leaf_alloc_ready;
  logic l1_retire;
  logic [LEVEL1_PTR_W-1:0] l1_retire_node;
  logic leaf_retire;
  leaf_ptr_t leaf_retire_ptr;
  logic free_commit;
  logic free_abandon;
  logic [LEVEL1_PTR_W-1:0] l1_query_node;
  logic l1_query_fresh;
  logic l1_query_free;
  leaf_ptr_t leaf_query_ptr;
  logic leaf_query_fresh;
  logic leaf_query_free;
  logic release_busy;

  lpm_free_nodes u_free (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .l1_alloc          (l1_alloc),
    .l1_alloc_node     (l1_alloc_node),
    .l1_alloc_ready    (l1_alloc_ready),
    .leaf_alloc        (leaf_alloc),
    .leaf_alloc_ptr    (leaf_alloc_ptr),
    .leaf_alloc_ready  (leaf_alloc_ready),
    .l1_retire         (l1_retire),
    .l1_retire_node    (l1_retire_node),
    .leaf_retire       (leaf_retire),
    .leaf_retire_ptr   (leaf_retire_ptr),
    .commit            (free_commit),
    .abandon           (free_abandon),
    .l1_query_node     (l1_query_node),
    .l1_query_fresh    (l1_query_fresh),
    .l1_query_free     (l1_query_free),
    .leaf_query_ptr    (leaf_query_ptr),
    .leaf_query_fresh  (leaf_query_fresh),
    .leaf_query_free   (leaf_query_free),
    .release_busy      (release_busy),
    .free_level1_count (free_level1_count),
    .free_leaf_count   (free_leaf_count)
  );

  // staging root decoders
  logic [ROOT_KEY_CODE_W-1:0] key_corrected_unused;
  logic [ROOT_CHILD_CODE_W-1:0] child_corrected_unused;
  logic [ROOT_COUNT_CODE_W-1:0] count_corrected_unused;

  lpm_secded_dec #(.DATA_W(KEY_W)) u_key_dec (
    .codeword  (stg_key_cw),
    .data      (key_dec),
    .corrected (key_corrected_unused),
    .single    (key_dec_single),
    .double    (key_dec_double)
  );

  lpm_secded_dec #(.DATA_W(ROOT_CHILD_W)) u_child_dec (
    .codeword  (stg_child_cw),
    .data      (child_dec),
    .corrected (child_corrected_unused),
    .single    (child_dec_single),
    .double    (child_dec_double)
  );

  lpm_secded_dec #(.DATA_W(ROOT_COUNT_W)) u_count_dec (
    .codeword  (stg_count_cw),
    .data      (count_dec),
    .corrected (count_corrected_unused),
    .single    (count_dec_single),
    .double    (count_dec_double)
  );

  lpm_secded_enc #(.DATA_W(KEY_W)) u_key_enc (
    .data     (key_write_data),
    .codeword (stg_key_wcw)
  );

  lpm_secded_enc #(.DATA_W(ROOT_CHILD_W)) u_child_enc (
    .data     (child_write_data),
    .codeword (stg_child_wcw)
  );

  lpm_secded_enc #(.DATA_W(ROOT_COUNT_W)) u_count_enc (
    .data     (count_write_data),
    .codeword (stg_count_wcw)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      key_data <= '0;
      key_single <= 1'b0;
      key_double <= 1'b0;
      child_data <= '0;
      child_single <= 1'b0;
      child_double <= 1'b0;
    end else begin
      key_data <= key_dec;
      key_single <= key_dec_single;
      key_double <= key_dec_double;
      child_data <= root_child_t'(child_dec);
      child_single <= child_dec_single;
      child_double <= child_dec_double;
    end
  end

  assign stg_key_idx = key_index;
  assign stg_child_idx = child_index;
  assign stg_ins_at = ridx;
  assign stg_del_at = separator_index;

  // node images for writes
  level1_node_t l1_image;
  leaf_node_t leaf_image;
  logic [LEVEL1_DATA_W-1:0] l1_image_data;
  logic [LEAF_DATA_W-1:0] leaf_image_data;
  logic [LEVEL1_CODE_W-1:0] l1_code;
  logic [LEAF_CODE_W-1:0] leaf_code;

  // unused slots are written as zero; the slot flags are registers to keep the encoders off the count
  logic [KEYS:0] l1_slot_used;
  logic [KEYS:0] leaf_slot_used;

  function automatic logic [KEYS:0] used_slots(logic [3:0] count);
    logic [KEYS:0] used;
    for (int k = 0; k <= KEYS; k++) begin
      used[k] = 4'(k) < count;
    end
    return used;
  endfunction

  always_comb begin
    l1_image = '0;
    l1_image.count = COUNT_W'(l1_write_count);
    for (int k = 0; k < KEYS; k++) begin
      if (l1_slot_used[k]) begin
        l1_image.key[k] = b1_key[k];
      end
    end
    for (int k = 0; k <= KEYS; k++) begin
      if (k == 0 || l1_slot_used[(k + KEYS) % (KEYS + 1)]) begin
        l1_image.ptr[k] = b1_ptr[k];
        l1_image.entry[k] = b1_entry[k];
      end
    end
    leaf_image = '0;
    leaf_image.count = COUNT_W'(leaf_write_count);
    for (int k = 0; k < KEYS; k++) begin
      if (leaf_slot_used[k]) begin
        leaf_image.key[k] = bl_key[k];
      end
    end
    for (int k = 0; k <= KEYS; k++) begin
      if (k == 0 || leaf_slot_used[(k + KEYS) % (KEYS + 1)]) begin
        leaf_image.entry[k] = bl_entry[k];
      end
    end
  end

  assign l1_image_data = pack_level1(l1_image);
  assign leaf_image_data = pack_leaf(leaf_image);

  lpm_secded_enc #(.DATA_W(LEVEL1_HALF_W)) u_l1_enc0 (
    .data     (l1_image_data[LEVEL1_HALF_W-1:0]),
    .codeword (l1_code[LEVEL1_CODE_W/2-1:0])
  );

  lpm_secded_enc #(.DATA_W(LEVEL1_HALF_W)) u_l1_enc1 (
    .data     (l1_image_data[LEVEL1_DATA_W-1:LEVEL1_HALF_W]),
    .codeword (l1_code[LEVEL1_CODE_W-1:LEVEL1_CODE_W/2])
  );

  for (genvar part = 0; part < 3; part++) begin : g_leaf_enc
    lpm_secded_enc #(.DATA_W(LEAF_PART_W)) u_leaf_enc (
      .data     (leaf_image_data[part*LEAF_PART_W +: LEAF_PART_W]),
      .codeword (leaf_code[part*(LEAF_CODE_W/3) +: LEAF_CODE_W/3])
    );
  end

  // injected bits go onto one macro word
  always_comb begin
    inject_mask = '0;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      if (inject_bits_r[8:0] == 9'(bit_index)) begin
        inject_mask[bit_index] = 1'b1;
      end
      if (inject_bits_r[31] && inject_bits_r[24:16] == 9'(bit_index)) begin
        inject_mask[bit_index] = 1'b1;
      end
    end
  end

  always_comb begin
    u_l1_wcw = l1_code;
    u_leaf_wcw = leaf_code;
    if (injecting) begin
      if (inject_target_r[2]) begin
        u_l1_wcw[LEVEL1_CODE_W-1:LEVEL1_CODE_W/2] = l1_code[LEVEL1_CODE_W-1:LEVEL1_CODE_W/2] ^ inject_mask;
      end else begin
        u_l1_wcw[LEVEL1_CODE_W/2-1:0] = l1_code[LEVEL1_CODE_W/2-1:0] ^ inject_mask;
      end
      case (inject_target_r[3:2])
        2'd0: u_leaf_wcw[127:0] = leaf_code[127:0] ^ inject_mask[127:0];
        2'd1: u_leaf_wcw[255:128] = leaf_code[255:128] ^ inject_mask[127:0];
        default: u_leaf_wcw[383:256] = leaf_code[383:256] ^ inject_mask[127:0];
      endcase
    end
  end

  assign u_l1_en = l1_request;
  assign u_l1_we = l1_write;
  assign u_l1_addr = l1_request_addr;
  assign u_leaf_en = leaf_request;
  assign u_leaf_we = leaf_write;
  assign u_leaf_bank = leaf_request_ptr.bank;
  assign u_leaf_row = leaf_request_ptr.row;

  assign inj_root_kind = (inject_target_r[1:0] == 2'd1) ? 2'd1 : ((inject_target_r[13:8] == 6'd63) ? 2'd2 : 2'd0);
  assign inj_root_idx = inject_target_r[13:8];
  assign inj_root_mask = inject_mask[ROOT_KEY_CODE_W-1:0];
  assign inj_root_we = state == S_INJECT_ROOT;

  // derived values
  assign slice_end = {1'b0, slice_last} + 33'd1;
  assign route_entry = '{own: 1'b1, len: word_len, hop: word_hop};
  assign cover_entry = '{own: 1'b1, len: cover_len, hop: word_hop};

  // compares against the work buffers
  logic [3:0] l1_below;
  logic [3:0] leaf_below;
  logic [3:0] leaf_below_hi;
  logic [KEY_W:0] hi_span_upper;
  logic hi_key_here;

  always_comb begin
    l1_below = '0;
    leaf_below = '0;
    leaf_below_hi = '0;
    for (int k = 0; k < KEYS + 2; k++) begin
      if (4'(k) < bl_count && bl_key[k] <= nav_hi) begin
        leaf_below_hi = leaf_below_hi + 4'd1;
      end
    end
    for (int k = 0; k < KEYS; k++) begin
      if (4'(k) < b1_count && b1_key[k] <= nav) begin
        l1_below = l1_below + 4'd1;
      end
      if (4'(k) < bl_count && bl_key[k] <= nav) begin
        leaf_below = leaf_below + 4'd1;
      end
    end
  end

  assign hi_span_upper = (leaf_below_hi == bl_count) ? l1_hi : {1'b0, bl_key_read[leaf_below_hi]};
  assign hi_key_here = leaf_below_hi < bl_count && {1'b0, bl_key_read[leaf_below_hi]} == range_hi;

  // child and span ranges in the loops
  logic [KEY_W:0] loop_hi_l1;
  logic [KEY_W:0] loop_hi_leaf;
  logic loop_inside_l1;
  logic loop_inside_leaf;
  hop_entry_t leaf_parent_vis;
  hop_entry_t loop_leaf_vis;
  hop_entry_t loop_l1_vis;
  hop_entry_t loop_leaf_entry;
  hop_entry_t loop_l1_entry;

  assign loop_hi_l1 = (loop_index == b1_count) ? root_hi : {1'b0, b1_key_read[loop_index]};
  assign loop_hi_leaf = (loop_index == bl_count) ? l1_hi : {1'b0, bl_key_read[loop_index]};
  assign loop_inside_l1 = loop_lo >= range_lo && loop_hi_l1 <= range_hi;
  assign loop_inside_leaf = loop_lo >= range_lo && loop_hi_leaf <= range_hi;
  assign loop_leaf_entry = bl_entry_read[loop_index];
  assign loop_l1_entry = b1_entry_read[loop_index];
  assign leaf_parent_vis = b1_entry_read[j_index].own ? b1_entry_read[j_index] : root_entry;
  assign loop_leaf_vis = loop_leaf_entry.own ? loop_leaf_entry : leaf_parent_vis;
  assign loop_l1_vis = loop_l1_entry.own ? loop_l1_entry : root_entry;

  // endpoint removal test
  logic [3:0] remove_at;
  logic remove_candidate;
  hop_entry_t remove_left_vis;
  hop_entry_t remove_right_vis;
  logic [KEY_W-1:0] remove_key;
  logic remove_redundant;

  // same route on both sides, none or one length whose block does not start at the key
  function automatic logic same_route(hop_entry_t left, hop_entry_t right, logic [KEY_W-1:0] key);
    logic aligned;
    aligned = key == '0;
    for (int length = 1; length <= KEY_W; length++) begin
      if (left.len == LEN_W'(length)) begin
        aligned = (key & KEY_W'((64'd1 << (KEY_W - length)) - 64'd1)) == '0;
      end
    end
    return (!left.own && !right.own) || (left.own && right.own && left.len == right.len && !aligned);
  endfunction

  assign remove_at = s_index - 4'd1;
  assign remove_candidate = op_delete && s_index != 4'd0 && s_index <= bl_count;
  assign remove_left_vis = bl_entry_read[remove_at].own ? bl_entry_read[remove_at] : leaf_parent_vis;
  assign remove_right_vis = bl_entry_read[s_index].own ? bl_entry_read[s_index] : leaf_parent_vis;
  assign remove_key = bl_key_read[remove_at];
  assign remove_redundant = same_route(remove_left_vis, remove_right_vis, remove_key);

  // A delete's endpoint that is a leaf key is tested in its own edit pass, once the holders on its path
  // have inherited. hi1's pass comes after lo's and after the root children, so it may merge and share
  // at will. In lo's pass a share with hi1's leaf could move spans that still hold the route off hi1's
  // path, and a level-1 merge could bring them down from unedited root children, so lo waits for its
  // removal walk unless its leaf keeps KEYS/2 keys or the sibling it would merge with holds none.
  logic early_lo;
  logic early_hi;

  logic lo_sibling_clear;
  logic [KEY_W:0] right_sibling_hi;

  assign right_sibling_hi = (j_index + 4'd1 == b1_count) ? root_hi : {1'b0, b1_key_read[j_index + 4'd1]};
  assign lo_sibling_clear = (j_index == b1_count || right_sibling_hi <= range_hi)
                            && (b1_count > 4'(HALF_KEYS) || rcount == 6'd0);
  assign early_lo = op_delete && !removal_phase && leaf_loaded && !pass_hi && conv_lo_stored && s_index != 4'd0
                    && (both_in_leaf || bl_count > 4'(HALF_KEYS) || b1_count == 4'd0 || lo_sibling_clear);
  assign early_hi = op_delete && !removal_phase && leaf_loaded && conv_hi1_stored && hi_key_here
                    && (pass_hi || both_in_leaf);

  // A lo that is a level-1 separator is tested in lo's pass too, with its left side read from the sibling
  // leaf. The leaf to its right lies inside the route unless hi1 is in it, and a merge or share of it
  // keeps every span that holds the route on hi1's path or under a level-1 entry that hi1's pass visits,
  // so only a level-1 merge must be ruled out. lo_separator_early decides whether lo's pass reads that
  // leaf when the leaf lies wholly inside the route.
  logic lo_separator_early;
  logic early_lo_separator;

  assign lo_separator_early = !pass_hi && !removal_phase && conv_lo_stored && j_index != 4'd0
                              && {1'b0, b1_key_read[j_index - 4'd1]} == range_lo && (b1_count > 4'(HALF_KEYS) || rcount == 6'd0);
  assign early_lo_separator = op_delete && !removal_phase && leaf_loaded && !pass_hi && conv_lo_stored
                              && s_index == 4'd0 && j_index != 4'd0 && l1_lo == range_lo
                              && (both_in_leaf || bl_count > 4'(HALF_KEYS) || b1_count > 4'(HALF_KEYS)
                                  || rcount == 6'd0);

  // separator test, with the left side from a walk of its own
  logic [KEY_W-1:0] removal_key;
  hop_entry_t span_vis;
  logic separator_redundant;

  assign removal_key = pass_hi ? range_hi[KEY_W-1:0] : range_lo[KEY_W-1:0];
  assign span_vis = bl_entry_read[s_index].own ? bl_entry_read[s_index] : leaf_parent_vis;
  assign separator_redundant = same_route(left_vis, span_vis, removal_key);

  // last span of the left sibling leaf, for a level-1 separator
  leaf_node_t left_leaf;
  hop_entry_t [15:0] left_leaf_entry;
  hop_entry_t left_last;
  hop_entry_t left_parent;

  always_comb begin
    left_leaf = unpack_leaf(u_leaf_rdata);
    left_leaf_entry = '0;
    left_leaf_entry[KEYS:0] = left_leaf.entry;
  end

  assign left_last = left_leaf_entry[4'(left_leaf.count)];
  assign left_parent = b1_entry_read[j_index - 4'd1].own ? b1_entry_read[j_index - 4'd1] : root_entry;

  // last child of the previous root child, for a root separator
  level1_node_t side_node;
  leaf_ptr_t [15:0] side_ptr;
  hop_entry_t [15:0] side_entry;

  always_comb begin
    side_node = unpack_level1(u_l1_rdata);
    side_ptr = '0;
    side_entry = '0;
    side_ptr[KEYS:0] = side_node.ptr;
    side_entry[KEYS:0] = side_node.entry;
  end

  // hoisting over the halves of a split
  logic [KEY_W:0] half_lo;
  logic [KEY_W:0] half_hi;
  logic hoist_in_left;
  logic hoist_covers;
  hop_entry_t hoist_entry;
  logic [KEY_W:0] hoist_node_lo;
  logic [KEY_W:0] hoist_node_hi;
  logic [3:0] hoist_split_left;
  logic [KEY_W-1:0] hoist_split_key;

  logic hoist_level1;
  logic hoist_whole;

  assign hoist_level1 = state == S_L1_HOIST || state == S_SHRINK_L1_HOIST;
  assign hoist_whole = state == S_SHRINK_HOIST || state == S_SHRINK_L1_HOIST;
  assign hoist_node_lo = hoist_level1 ? root_lo : l1_lo;
  assign hoist_node_hi = hoist_level1 ? root_hi : l1_hi;
  assign hoist_split_left = hoist_level1 ? l1_split_left : split_left;
  assign hoist_split_key = hoist_level1 ? l1_split_key : split_key;
  assign hoist_entry = hoist_level1 ? b1_entry_read[loop_index] : bl_entry_read[loop_index];
  assign hoist_in_left = loop_index <= hoist_split_left;
  assign half_lo = (hoist_in_left || hoist_whole) ? hoist_node_lo : {1'b0, hoist_split_key};
  assign half_hi = (hoist_in_left && !hoist_whole) ? {1'b0, hoist_split_key} : hoist_node_hi;
  assign hoist_covers = hoist_entry.own
                        && route_covers(hoist_entry.len, half_lo[KEY_W-1:0], half_lo[KEY_W-1:0],
                                        KEY_W'(half_hi - 33'd1));

  // merge of two siblings: the merged entry and the entries the children take
  logic merge_a_covers;
  logic merge_b_covers;
  hop_entry_t merge_m;
  hop_entry_t merge_vis_m;
  logic [KEY_W-1:0] merge_last;

  assign merge_last = KEY_W'(merge_hi - 33'd1);
  assign merge_a_covers = vis_own_side.own
                          && route_covers(vis_own_side.len, merge_lo[KEY_W-1:0], merge_lo[KEY_W-1:0], merge_last);
  assign merge_b_covers = vis_sibling_side.own
                          && route_covers(vis_sibling_side.len, merge_lo[KEY_W-1:0], merge_lo[KEY_W-1:0], merge_last);

  // the merged entry keeps the longer covering route, written as it was held
  always_comb begin
    hop_entry_t held_a;
    hop_entry_t held_b;
    held_a = (state == S_L1_MERGE_ENTRY) ? root_entry : b1_entry_read[j_index];
    held_b = (state == S_L1_MERGE_ENTRY) ? sibling_root_entry : sibling_entry;
    merge_m = INHERIT;
    if (merge_a_covers && (!merge_b_covers || vis_own_side.len >= vis_sibling_side.len)) begin
      merge_m = held_a.own ? held_a : INHERIT;
    end else if (merge_b_covers) begin
      merge_m = held_b.own ? held_b : INHERIT;
    end
    merge_vis_m = merge_m;
    if (!merge_m.own && state != S_L1_MERGE_ENTRY) begin
      merge_vis_m = root_entry;
    end
  end

  logic merge_child_of_own;
  hop_entry_t merge_child_vis;
  logic merge_child_keeps;

  assign merge_child_of_own = merge_right ? (loop_index <= own_count) : (loop_index > sibling_count);
  assign merge_child_vis = merge_child_of_own ? vis_own_side : vis_sibling_side;
  assign merge_child_keeps = !merge_child_vis.own
                             || (merged_entry_vis.own && merge_child_vis.len == merged_entry_vis.len)
                             || (merge_child_of_own ? own_covers_r : sibling_covers_r);

  // scrub and injection nodes
  assign l1_query_node = (state == S_L1_READ) ? root_node : service_addr[LEVEL1_PTR_W-1:0];
  assign leaf_query_ptr = (state == S_LEAF_READ) ? b1_ptr_read[j_index]
                          : ((state == S_MERGE_READ) ? sibling_ptr : leaf_ptr_t'(service_addr));

  // status flags
  assign upd_busy = !(state == S_IDLE || state == S_INIT || state == S_INIT_ROOT || state == S_INIT_COMMIT
                      || state == S_SCRUB || state == S_SCRUB_READ || state == S_SCRUB_WRITE
                      || state == S_INJECT || state == S_INJECT_ROOT || state == S_INJECT_READ
                      || state == S_INJECT_WRITE);
  assign slot_request = !init_done || upd_busy || q_valid || scrub_valid || inject_pending || state != S_IDLE;
  assign init_active = !init_done;
  assign inject_busy = inject_pending;

  assign q_pop = state == S_POP;
  assign stg_load = state == S_LOAD;
  assign stg_commit = state == S_COMMIT || state == S_INIT_COMMIT;
  assign free_commit = state == S_COMMIT;
  assign free_abandon = state == S_RETURN;
  // after a scrub, a waiting injection or queue word goes before the next scrub, so that a stream of
  // requests that repair nothing cannot hold the queue
  assign scrub_turn = scrub_valid && !(scrub_last && (inject_pending || q_valid));
  assign scrub_accept = state == S_IDLE && init_done && !release_busy && scrub_turn;

  // allocation and retirement
  assign leaf_alloc = leaf_alloc_ready
                      && ((state == S_LEAF_ALLOC_LEFT && !bl_fresh) || (state == S_LEAF_ALLOC_RIGHT && leaf_split));
  assign l1_alloc = l1_alloc_ready
                    && ((state == S_L1_ALLOC_LEFT && !b1_fresh) || (state == S_L1_ALLOC_RIGHT && l1_split));
  assign leaf_retire = (state == S_LEAF_ALLOC_LEFT && !bl_fresh && leaf_alloc_ready)
                       || (state == S_MERGE_LINK);
  assign leaf_retire_ptr = (state == S_MERGE_LINK) ? sibling_ptr : bl_addr;
  assign l1_retire = (state == S_L1_ALLOC_LEFT && !b1_fresh && l1_alloc_ready)
                     || (state == S_L1_MERGE_LINK);
  assign l1_retire_node = (state == S_L1_MERGE_LINK) ? sibling_node : b1_addr;

  always_comb begin
    corrected_next = '0;
    uncorrectable_next = '0;
    if (u_l1_rvalid && l1_waiting) begin
      corrected_next = corrected_next + 2'(u_l1_single && !u_l1_double);
      uncorrectable_next = uncorrectable_next + 2'(u_l1_double);
    end
    if (u_leaf_rvalid && leaf_waiting) begin
      corrected_next = corrected_next + 2'(u_leaf_single && !u_leaf_double);
      uncorrectable_next = uncorrectable_next + 2'(u_leaf_double);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_events <= '0;
      uncorrectable_events <= '0;
    end else begin
      corrected_events <= corrected_next + 2'(root_single_now);
      uncorrectable_events <= uncorrectable_next + 2'(root_double_now);
    end
  end

  // staging reads consumed this cycle

  assign consume_key = state == S_SEARCH_STEP
                       || (state == S_FETCH_C && ridx != 6'd0)
                       || (state == S_FETCH_E && ridx != rcount)
                       || state == S_L1_MERGE_SEPARATOR
                       || (state == S_L1_MERGE_FAR && far_valid);
  assign consume_child = state == S_FETCH_E || state == S_L1_MERGE_SEPARATOR || state == S_SIDE_CHILD;
  assign consume_count = state == S_COUNT;
  assign root_single_now = (consume_key && key_single) || (consume_child && child_single)
                           || (consume_count && count_dec_single);
  assign root_double_key = consume_key && key_double;
  assign root_double_now = root_double_key || (consume_child && child_double)
                           || (consume_count && count_dec_double);

  // the root error location uses 63 for the count and 64 + i for child i
  logic [7:0] root_location_index;
  assign root_location_index = consume_count ? 8'd63
                               : (root_double_key ? {2'b0, key_index} : 8'd64 + {2'b0, child_index});

  always_ff @(posedge clk) begin
    if (reset) begin
      uncorr_location <= '0;
      uncorr_location_we <= 1'b0;
    end else begin
      uncorr_location_we <= 1'b0;
      if (root_double_now) begin
        uncorr_location <= {1'b1, 15'b0, root_location_index, 8'b0};
        uncorr_location_we <= 1'b1;
      end else if (u_leaf_rvalid && leaf_waiting && u_leaf_double) begin
        uncorr_location <= {1'b1, 15'b0, leaf_request_ptr.row, 4'b0, leaf_request_ptr.bank, 2'd2};
        uncorr_location_we <= 1'b1;
      end else if (u_l1_rvalid && l1_waiting && u_l1_double) begin
        uncorr_location <= {1'b1, 15'b0, 2'b0, l1_request_addr, 6'b0, 2'd1};
        uncorr_location_we <= 1'b1;
      end
    end
  end

  // staging write data
  always_comb begin
    key_write_data = l1_split_key;
    child_write_data = '{node: root_node, entry: root_entry};
    count_write_data = rcount;
    case (state)
      S_INIT_ROOT: begin
        child_write_data = '0;
        count_write_data = '0;
      end
      S_ROOT_LEFT: begin
        child_write_data = '{node: node_left, entry: l1_hoist_left};
      end
      S_ROOT_RIGHT: begin
        child_write_data = '{node: node_right, entry: l1_hoist_right};
        count_write_data = rcount + 6'd1;
      end
      S_ROOT_MERGED: begin
        count_write_data = rcount - 6'd1;
      end
      default: begin
      end
    endcase
  end

  assign stg_key_we = state == S_ROOT_LEFT || (state == S_SHRINK_LINK && rotate_root);
  assign stg_child_we = state == S_INIT_ROOT || state == S_ROOT_LEFT || state == S_ROOT_RIGHT
                        || (state == S_ROOT_CHILD) || state == S_SPAN_WRITE;
  assign stg_count_we = state == S_INIT_ROOT || state == S_ROOT_RIGHT || state == S_ROOT_MERGED;
  assign stg_ins_en = state == S_ROOT_INSERT;
  assign stg_del_en = state == S_ROOT_DELETE;

  // work buffer writes, every slot on its own gated clock
  logic buffer_step;
  logic [BUF_KEYS-1:0] b1_key_load;
  logic [BUF_KEYS:0] b1_ptr_load;
  logic [BUF_KEYS:0] b1_entry_load;
  logic [BUF_KEYS-1:0] bl_key_load;
  logic [BUF_KEYS:0] bl_entry_load;
  logic sibling_load;
  logic [BUF_KEYS-1:0][KEY_W-1:0] b1_key_next;
  leaf_ptr_t [BUF_KEYS:0] b1_ptr_next;
  hop_entry_t [BUF_KEYS:0] b1_entry_next;
  logic [BUF_KEYS-1:0][KEY_W-1:0] bl_key_next;
  hop_entry_t [BUF_KEYS:0] bl_entry_next;

  logic [3:0] merge_gone;

  assign buffer_step = !(root_double_now && state != S_COUNT);
  assign merge_gone = merge_right ? j_index : j_index - 4'd1;
  assign sibling_load = buffer_step
                        && ((state == S_MERGE_READ && leaf_waiting && u_leaf_rvalid)
                            || (state == S_L1_MERGE_READ && l1_waiting && u_l1_rvalid));

  always_comb begin
    level1_node_t node;
    leaf_node_t leaf;
    level1_node_t sibling_node_data;
    leaf_node_t sibling_leaf_data;
    logic [15:0][KEY_W-1:0] sibling_node_key;
    leaf_ptr_t [15:0] sibling_node_ptr;
    hop_entry_t [15:0] sibling_node_entry;
    logic [15:0][KEY_W-1:0] sibling_leaf_key;
    hop_entry_t [15:0] sibling_leaf_entry;
    b1_key_load = '0;
    b1_ptr_load = '0;
    b1_entry_load = '0;
    bl_key_load = '0;
    bl_entry_load = '0;
    b1_key_next = '0;
    b1_ptr_next = '0;
    b1_entry_next = '0;
    bl_key_next = '0;
    bl_entry_next = '0;
    node = unpack_level1(u_l1_rdata);
    leaf = unpack_leaf(u_leaf_rdata);
    sibling_node_data = level1_node_t'(sibling_data);
    sibling_leaf_data = leaf_node_t'(sibling_data[LEAF_USED_W-1:0]);

    // sibling rows padded to 16 entries, as the buffers
    sibling_node_key = '0;
    sibling_node_ptr = '0;
    sibling_node_entry = '0;
    sibling_leaf_key = '0;
    sibling_leaf_entry = '0;
    sibling_node_key[KEYS-1:0] = sibling_node_data.key;
    sibling_node_ptr[KEYS:0] = sibling_node_data.ptr;
    sibling_node_entry[KEYS:0] = sibling_node_data.entry;
    sibling_leaf_key[KEYS-1:0] = sibling_leaf_data.key;
    sibling_leaf_entry[KEYS:0] = sibling_leaf_data.entry;

    if (buffer_step) begin
      case (state)

        // loads from the macros
        S_L1_READ: begin
          if (l1_waiting && u_l1_rvalid) begin
            for (int k = 0; k < BUF_KEYS; k++) begin
              b1_key_next[k] = (k < KEYS) ? node.key[k % KEYS] : '0;
              b1_key_load[k] = 1'b1;
            end
            for (int k = 0; k <= BUF_KEYS; k++) begin
              b1_ptr_next[k] = (k <= KEYS) ? node.ptr[k % (KEYS + 1)] : '0;
              b1_ptr_load[k] = 1'b1;
              b1_entry_next[k] = (k <= KEYS) ? node.entry[k % (KEYS + 1)] : '0;
              b1_entry_load[k] = 1'b1;
            end
          end
        end

        S_LEAF_READ: begin
          if (leaf_waiting && u_leaf_rvalid) begin
            for (int k = 0; k < BUF_KEYS; k++) begin
              bl_key_next[k] = (k < KEYS) ? leaf.key[k % KEYS] : '0;
              bl_key_load[k] = 1'b1;
            end
            for (int k = 0; k <= BUF_KEYS; k++) begin
              bl_entry_next[k] = (k <= KEYS) ? leaf.entry[k % (KEYS + 1)] : '0;
              bl_entry_load[k] = 1'b1;
            end
          end
        end

        S_SCRUB_READ: begin
          if (service_level && leaf_waiting && u_leaf_rvalid) begin
            for (int k = 0; k < BUF_KEYS; k++) begin
              bl_key_next[k] = (k < KEYS) ? leaf.key[k % KEYS] : '0;
              bl_key_load[k] = 1'b1;
            end
            for (int k = 0; k <= BUF_KEYS; k++) begin
              bl_entry_next[k] = (k <= KEYS) ? leaf.entry[k % (KEYS + 1)] : '0;
              bl_entry_load[k] = 1'b1;
            end
          end else if (!service_level && l1_waiting && u_l1_rvalid) begin
            for (int k = 0; k < BUF_KEYS; k++) begin
              b1_key_next[k] = (k < KEYS) ? node.key[k % KEYS] : '0;
              b1_key_load[k] = 1'b1;
            end
            for (int k = 0; k <= BUF_KEYS; k++) begin
              b1_ptr_next[k] = (k <= KEYS) ? node.ptr[k % (KEYS + 1)] : '0;
              b1_ptr_load[k] = 1'b1;
              b1_entry_next[k] = (k <= KEYS) ? node.entry[k % (KEYS + 1)] : '0;
              b1_entry_load[k] = 1'b1;
            end
          end
        end

        // leaf edits
        S_LEAF_ENDPOINT: begin
          for (int k = BUF_KEYS - 1; k >= 0; k--) begin
            if (4'(k) > insert_at) begin
              bl_key_next[k] = bl_key[(k + BUF_KEYS - 1) % BUF_KEYS];
              bl_key_load[k] = 1'b1;
            end else if (4'(k) == insert_at) begin
              bl_key_next[k] = insert_key;
              bl_key_load[k] = 1'b1;
            end
          end
          for (int k = BUF_KEYS; k >= 1; k--) begin
            if (4'(k) > insert_at) begin
              bl_entry_next[k] = bl_entry[k - 1];
              bl_entry_load[k] = 1'b1;
            end
          end
        end

        S_LEAF_LOOP: begin
          if (loop_inside_leaf) begin
            if (!op_delete) begin
              if (!loop_leaf_vis.own || loop_leaf_vis.len <= word_len) begin
                bl_entry_next[loop_index] = route_entry;
                bl_entry_load[loop_index] = 1'b1;
              end
            end else if (loop_leaf_entry.own && loop_leaf_entry.len == word_len) begin
              bl_entry_next[loop_index] = INHERIT;
              bl_entry_load[loop_index] = 1'b1;
              if (cover_valid && !root_in_cover && !(leaf_parent_vis.own && leaf_parent_vis.len == cover_len)) begin
                if (l1_in_cover) begin
                  b1_entry_next[j_index] = cover_entry;
                  b1_entry_load[j_index] = 1'b1;
                end else begin
                  bl_entry_next[loop_index] = cover_entry;
                  bl_entry_load[loop_index] = 1'b1;
                end
              end
            end
          end
        end

        S_LEAF_REMOVE: begin
          if (remove_candidate && remove_redundant) begin
            for (int k = 0; k < BUF_KEYS; k++) begin
              if (4'(k) >= remove_at) begin
                bl_key_next[k] = (k < BUF_KEYS - 1) ? bl_key[(k + 1) % BUF_KEYS] : '0;
                bl_key_load[k] = 1'b1;
              end
            end
            for (int k = 1; k <= BUF_KEYS; k++) begin
              if (4'(k) > remove_at) begin
                bl_entry_next[k] = (k < BUF_KEYS) ? bl_entry[(k + 1) % (BUF_KEYS + 1)] : '0;
                bl_entry_load[k] = 1'b1;
              end
            end
          end
        end

        S_SHRINK_LINK: begin
          b1_entry_next[j_index] = hoist_left;
          b1_entry_load[j_index] = 1'b1;
        end

        S_MERGE_APPEND: begin
          if (loop_index == 4'd0) begin
            bl_key_next[bl_count] = merge_key;
            bl_key_load[bl_count] = 1'b1;
          end else begin
            bl_key_next[bl_count] = sibling_leaf_key[loop_index - 4'd1];
            bl_key_load[bl_count] = 1'b1;
          end
          bl_entry_next[bl_count + 4'd1] = sibling_leaf_entry[loop_index];
          bl_entry_load[bl_count + 4'd1] = 1'b1;
        end

        S_MERGE_PREPEND: begin
          for (int k = BUF_KEYS - 1; k >= 1; k--) begin
            bl_key_next[k] = bl_key[k - 1];
            bl_key_load[k] = 1'b1;
          end
          for (int k = BUF_KEYS; k >= 1; k--) begin
            bl_entry_next[k] = bl_entry[k - 1];
            bl_entry_load[k] = 1'b1;
          end
          if (loop_index == 4'd0) begin
            bl_key_next[0] = merge_key;
            bl_key_load[0] = 1'b1;
          end else begin
            bl_key_next[0] = sibling_leaf_key[sibling_count - loop_index];
            bl_key_load[0] = 1'b1;
          end
          bl_entry_next[0] = sibling_leaf_entry[sibling_count - loop_index];
          bl_entry_load[0] = 1'b1;
        end

        S_MERGE_CHILDREN: begin
          if (!bl_entry_read[loop_index].own && !merge_child_keeps) begin
            bl_entry_next[loop_index] = merge_child_vis;
            bl_entry_load[loop_index] = 1'b1;
          end
        end

        S_LEAF_HOIST, S_SHRINK_HOIST: begin
          if (hoist_covers) begin
            bl_entry_next[loop_index] = INHERIT;
            bl_entry_load[loop_index] = 1'b1;
          end
        end

        // A replaced separator takes the leaf's first key, and the leaf drops its first span as a split's
        // right half drops its left half.
        S_SHIFT, S_ROTATE: begin
          if (state == S_ROTATE && j_index != 4'd0) begin
            b1_key_next[j_index - 4'd1] = bl_key[0];
            b1_key_load[j_index - 4'd1] = 1'b1;
          end
          if (state == S_ROTATE || (leaf_split && shift_count <= split_left && !leaf_request)) begin
            for (int k = 0; k < BUF_KEYS; k++) begin
              bl_key_next[k] = (k < BUF_KEYS - 1) ? bl_key[(k + 1) % BUF_KEYS] : '0;
              bl_key_load[k] = 1'b1;
            end
            for (int k = 0; k <= BUF_KEYS; k++) begin
              bl_entry_next[k] = (k < BUF_KEYS) ? bl_entry[(k + 1) % (BUF_KEYS + 1)] : '0;
              bl_entry_load[k] = 1'b1;
            end
          end
          if (state == S_SHIFT && l1_split && l1_shift_count <= l1_split_left && !l1_request) begin
            for (int k = 0; k < BUF_KEYS; k++) begin
              b1_key_next[k] = (k < BUF_KEYS - 1) ? b1_key[(k + 1) % BUF_KEYS] : '0;
              b1_key_load[k] = 1'b1;
            end
            for (int k = 0; k <= BUF_KEYS; k++) begin
              b1_ptr_next[k] = (k < BUF_KEYS) ? b1_ptr[(k + 1) % (BUF_KEYS + 1)] : '0;
              b1_ptr_load[k] = 1'b1;
              b1_entry_next[k] = (k < BUF_KEYS) ? b1_entry[(k + 1) % (BUF_KEYS + 1)] : '0;
              b1_entry_load[k] = 1'b1;
            end
          end
        end

        // level-1 edits
        S_L1_LOOP: begin
          if (loop_inside_l1) begin
            if (!op_delete) begin
              if (!loop_l1_vis.own || loop_l1_vis.len <= word_len) begin
                b1_entry_next[loop_index] = route_entry;
                b1_entry_load[loop_index] = 1'b1;
              end
            end else if (loop_l1_entry.own && loop_l1_entry.len == word_len) begin
              b1_entry_next[loop_index] = INHERIT;
              b1_entry_load[loop_index] = 1'b1;
              if (cover_valid && !root_in_cover && !(root_entry.own && root_entry.len == cover_len)) begin
                b1_entry_next[loop_index] = cover_entry;
                b1_entry_load[loop_index] = 1'b1;
              end
            end
          end
        end

        S_MERGE_LINK: begin
          for (int k = 0; k < BUF_KEYS; k++) begin
            if (4'(k) >= merge_gone) begin
              b1_key_next[k] = (k < BUF_KEYS - 1) ? b1_key[(k + 1) % BUF_KEYS] : '0;
              b1_key_load[k] = 1'b1;
            end
          end
          for (int k = 0; k <= BUF_KEYS; k++) begin
            if (4'(k) == merge_gone) begin
              b1_entry_next[k] = merged_entry;
              b1_entry_load[k] = 1'b1;
              b1_ptr_next[k] = bl_addr;
              b1_ptr_load[k] = 1'b1;
            end else if (4'(k) > merge_gone) begin
              b1_entry_next[k] = (k < BUF_KEYS) ? b1_entry[(k + 1) % (BUF_KEYS + 1)] : '0;
              b1_entry_load[k] = 1'b1;
              b1_ptr_next[k] = (k < BUF_KEYS) ? b1_ptr[(k + 1) % (BUF_KEYS + 1)] : '0;
              b1_ptr_load[k] = 1'b1;
            end
          end
        end

        S_LEAF_LINK: begin
          if (leaf_split) begin
            for (int k = BUF_KEYS - 1; k >= 0; k--) begin
              if (4'(k) > j_index) begin
                b1_key_next[k] = b1_key[(k + BUF_KEYS - 1) % BUF_KEYS];
                b1_key_load[k] = 1'b1;
              end else if (4'(k) == j_index) begin
                b1_key_next[k] = split_key;
                b1_key_load[k] = 1'b1;
              end
            end
            for (int k = BUF_KEYS; k >= 0; k--) begin
              if (4'(k) > j_index + 4'd1) begin
                b1_ptr_next[k] = b1_ptr[(k + BUF_KEYS) % (BUF_KEYS + 1)];
                b1_ptr_load[k] = 1'b1;
                b1_entry_next[k] = b1_entry[(k + BUF_KEYS) % (BUF_KEYS + 1)];
                b1_entry_load[k] = 1'b1;
              end else if (4'(k) == j_index + 4'd1) begin
                b1_ptr_next[k] = leaf_right;
                b1_ptr_load[k] = 1'b1;
                b1_entry_next[k] = hoist_right;
                b1_entry_load[k] = 1'b1;
              end else if (4'(k) == j_index) begin
                b1_ptr_next[k] = leaf_left;
                b1_ptr_load[k] = 1'b1;
                b1_entry_next[k] = hoist_left;
                b1_entry_load[k] = 1'b1;
              end
            end
          end else begin
            b1_ptr_next[j_index] = leaf_left;
            b1_ptr_load[j_index] = 1'b1;
          end
        end

        S_L1_MERGE_APPEND: begin
          if (loop_index == 4'd0) begin
            b1_key_next[b1_count] = merge_key;
            b1_key_load[b1_count] = 1'b1;
          end else begin
            b1_key_next[b1_count] = sibling_node_key[loop_index - 4'd1];
            b1_key_load[b1_count] = 1'b1;
          end
          b1_ptr_next[b1_count + 4'd1] = sibling_node_ptr[loop_index];
          b1_ptr_load[b1_count + 4'd1] = 1'b1;
          b1_entry_next[b1_count + 4'd1] = sibling_node_entry[loop_index];
          b1_entry_load[b1_count + 4'd1] = 1'b1;
        end

        S_L1_MERGE_PREPEND: begin
          for (int k = BUF_KEYS - 1; k >= 1; k--) begin
            b1_key_next[k] = b1_key[k - 1];
            b1_key_load[k] = 1'b1;
          end
          for (int k = BUF_KEYS; k >= 1; k--) begin
            b1_ptr_next[k] = b1_ptr[k - 1];
            b1_ptr_load[k] = 1'b1;
            b1_entry_next[k] = b1_entry[k - 1];
            b1_entry_load[k] = 1'b1;
          end
          if (loop_index == 4'd0) begin
            b1_key_next[0] = merge_key;
            b1_key_load[0] = 1'b1;
          end else begin
            b1_key_next[0] = sibling_node_key[sibling_count - loop_index];
            b1_key_load[0] = 1'b1;
          end
          b1_ptr_next[0] = sibling_node_ptr[sibling_count - loop_index];
          b1_ptr_load[0] = 1'b1;
          b1_entry_next[0] = sibling_node_entry[sibling_count - loop_index];
          b1_entry_load[0] = 1'b1;
        end

        S_L1_MERGE_CHILDREN: begin
          if (!b1_entry_read[loop_index].own && !merge_child_keeps) begin
            b1_entry_next[loop_index] = merge_child_vis;
            b1_entry_load[loop_index] = 1'b1;
          end
        end

        S_L1_HOIST, S_SHRINK_L1_HOIST: begin
          if (hoist_covers) begin
            b1_entry_next[loop_index] = INHERIT;
            b1_entry_load[loop_index] = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  logic sibling_clk;
  logic inject_clk;
  logic inject_load;

  lpm_clock_gate u_cg_sibling (
    .clk       (clk),
    .enable    (reset || sibling_load),
    .scan_en   (scan_en),
    .gated_clk (sibling_clk)
  );

  assign inject_load = inject_go && !inject_pending;

  lpm_clock_gate u_cg_inject (
    .clk       (clk),
    .enable    (reset || inject_load),
    .scan_en   (scan_en),
    .gated_clk (inject_clk)
  );

  // Only the slots written in a cycle are clocked. The next values of the others are left at zero,
  // which keeps the hold paths out of the buffer input logic.
  for (genvar k = 0; k < BUF_KEYS; k++) begin : g_key_slot
    logic level1_clk;
    logic leaf_clk;
    logic [KEY_W-1:0] level1_key;
    logic [KEY_W-1:0] leaf_key;

    lpm_clock_gate u_cg_level1_key (
      .clk       (clk),
      .enable    (reset || b1_key_load[k]),
      .scan_en   (scan_en),
      .gated_clk (level1_clk)
    );

    lpm_clock_gate u_cg_leaf_key (
      .clk       (clk),
      .enable    (reset || bl_key_load[k]),
      .scan_en   (scan_en),
      .gated_clk (leaf_clk)
    );

    always_ff @(posedge level1_clk) begin
      if (reset) begin
        level1_key <= '0;
      end else begin
        level1_key <= b1_key_next[k];
      end
    end

    always_ff @(posedge leaf_clk) begin
      if (reset) begin
        leaf_key <= '0;
      end else begin
        leaf_key <= bl_key_next[k];
      end
    end

    assign b1_key[k] = level1_key;
    assign bl_key[k] = leaf_key;
  end

  for (genvar k = 0; k <= BUF_KEYS; k++) begin : g_child_slot
    logic ptr_clk;
    logic level1_clk;
    logic leaf_clk;
    leaf_ptr_t level1_ptr;
    hop_entry_t level1_entry;
    hop_entry_t leaf_entry;

    lpm_clock_gate u_cg_level1_ptr (
      .clk       (clk),
      .enable    (reset || b1_ptr_load[k]),
      .scan_en   (scan_en),
      .gated_clk (ptr_clk)
    );

    lpm_clock_gate u_cg_level1_entry (
      .clk       (clk),
      .enable    (reset || b1_entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (level1_clk)
    );

    lpm_clock_gate u_cg_leaf_entry (
      .clk       (clk),
      .enable    (reset || bl_entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (leaf_clk)
    );

    always_ff @(posedge ptr_clk) begin
      if (reset) begin
        level1_ptr <= '0;
      end else begin
        level1_ptr <= b1_ptr_next[k];
      end
    end

    always_ff @(posedge level1_clk) begin
      if (reset) begin
        level1_entry <= '0;
      end else begin
        level1_entry <= b1_entry_next[k];
      end
    end

    always_ff @(posedge leaf_clk) begin
      if (reset) begin
        leaf_entry <= '0;
      end else begin
        leaf_entry <= bl_entry_next[k];
      end
    end

    assign b1_ptr[k] = level1_ptr;
    assign b1_entry[k] = level1_entry;
    assign bl_entry[k] = leaf_entry;
  end

  always_ff @(posedge sibling_clk) begin
    if (reset) begin
      sibling_data <= '0;
    end else if (state == S_MERGE_READ) begin
      sibling_data <= LEVEL1_USED_W'(u_leaf_rdata[LEAF_USED_W-1:0]);
    end else begin
      sibling_data <= u_l1_rdata[LEVEL1_USED_W-1:0];
    end
  end

  always_ff @(posedge inject_clk) begin
    if (reset) begin
      inject_target_r <= '0;
      inject_bits_r <= '0;
    end else begin
      inject_target_r <= inject_target;
      inject_bits_r <= inject_bits;
    end
  end

  // main sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_INIT;
      fetch_mode <= FETCH_PASS;
      init_done <= 1'b0;
      init_wrote <= 1'b0;
      upd_done <= 1'b0;
      upd_status <= STATUS_OK;
      queue_parity_error <= 1'b0;
      root_count <= '0;
      status <= STATUS_OK;
      op_delete <= 1'b0;
      word_prefix <= '0;
      word_len <= '0;
      word_hop <= '0;
      cover_len <= '0;
      cover_valid <= 1'b0;
      parity_ok <= 1'b0;
      range_lo <= '0;
      range_hi <= '0;
      cover_lo <= '0;
      cover_hi <= '0;
      pass_hi <= 1'b0;
      removal_phase <= 1'b0;
      root_shifted <= 1'b0;
      path_held <= 1'b0;
      level1_held <= 1'b0;
      root_held <= 1'b0;
      span_ridx <= '0;
      side_root_entry <= '0;
      side_level1_entry <= '0;
      left_known <= 1'b0;
      left_vis <= '0;
      hi_removed <= 1'b0;
      lo_removed <= 1'b0;
      rotate_root <= 1'b0;
      nav_hi <= '0;
      both_in_leaf <= 1'b0;
      second_checked <= 1'b0;
      span_needed <= 1'b0;
      removed_any <= 1'b0;
      insert_at <= '0;
      insert_key <= '0;
      nav <= '0;
      holder_found <= 1'b0;
      key_index <= '0;
      child_index <= '0;
      rcount <= '0;
      search_low <= '0;
      search_high <= '0;
      ridx <= '0;
      root_lo <= '0;
      root_hi <= '0;
      root_node <= '0;
      root_entry <= '0;
      root_dirty <= 1'b0;
      root_in_cover <= 1'b0;
      b1_count <= '0;
      b1_addr <= '0;
      b1_fresh <= 1'b0;
      b1_dirty <= 1'b0;
      j_index <= '0;
      l1_lo <= '0;
      l1_hi <= '0;
      l1_in_cover <= 1'b0;
      leaf_loaded <= 1'b0;
      bl_count <= '0;
      bl_addr <= '0;
      bl_fresh <= 1'b0;
      bl_dirty <= 1'b0;
      s_index <= '0;
      loop_index <= '0;
      loop_lo <= '0;
      split_left <= '0;
      split_key <= '0;
      leaf_split <= 1'b0;
      l1_split <= 1'b0;
      hoist_left <= '0;
      hoist_right <= '0;
      leaf_left <= '0;
      leaf_right <= '0;
      node_left <= '0;
      node_right <= '0;
      l1_split_left <= '0;
      l1_split_key <= '0;
      l1_hoist_left <= '0;
      l1_hoist_right <= '0;
      shift_count <= '0;
      l1_shift_count <= '0;
      merge_right <= 1'b0;
      sibling_ptr <= '0;
      sibling_entry <= '0;
      sibling_count <= '0;
      own_count <= '0;
      merge_key <= '0;
      merged_entry <= '0;
      merged_entry_vis <= '0;
      own_covers_r <= 1'b0;
      sibling_covers_r <= 1'b0;
      vis_own_side <= '0;
      vis_sibling_side <= '0;
      merge_lo <= '0;
      merge_hi <= '0;
      sibling_index <= '0;
      sibling_node <= '0;
      sibling_root_entry <= '0;
      separator_index <= '0;
      far_valid <= 1'b0;
      leaf_merged <= 1'b0;
      l1_request <= 1'b0;
      l1_write <= 1'b0;
      l1_request_addr <= '0;
      l1_waiting <= 1'b0;
      leaf_request <= 1'b0;
      leaf_write <= 1'b0;
      leaf_request_ptr <= '0;
      leaf_waiting <= 1'b0;
      l1_write_count <= '0;
      l1_slot_used <= used_slots('0);
      leaf_write_count <= '0;
      leaf_slot_used <= used_slots('0);
      service_level <= 1'b0;
      service_addr <= '0;
      scrub_last <= 1'b0;
      inject_pending <= 1'b0;
      injecting <= 1'b0;
    end else begin
      upd_done <= 1'b0;
      queue_parity_error <= 1'b0;

      // slot hand-off
      if (l1_request && slot_level1) begin
        l1_request <= 1'b0;
        l1_waiting <= !l1_write;
      end
      if (l1_waiting && u_l1_rvalid) begin
        l1_waiting <= 1'b0;
      end
      if (leaf_request && slot_leaf) begin
        leaf_request <= 1'b0;
        leaf_waiting <= !leaf_write;
      end
      if (leaf_waiting && u_leaf_rvalid) begin
        leaf_waiting <= 1'b0;
      end

      if (inject_load) begin
        inject_pending <= 1'b1;
      end

      // a double error on a staging read ends the update
      if (root_double_now && state != S_COUNT) begin
        status <= STATUS_UNCORRECTABLE;
        state <= S_ABANDON;
      end else begin
        case (state)

          // empty tree: level-1 node 0 and leaf 0 are all zero
          S_INIT: begin
            if (!init_wrote) begin
              l1_request <= 1'b1;
              l1_write <= 1'b1;
              l1_request_addr <= '0;
              l1_write_count <= '0;
              l1_slot_used <= used_slots('0);
              leaf_request <= 1'b1;
              leaf_write <= 1'b1;
              leaf_request_ptr <= '0;
              leaf_write_count <= '0;
              leaf_slot_used <= used_slots('0);
              init_wrote <= 1'b1;
            end else if (!l1_request && !leaf_request) begin
              state <= S_INIT_ROOT;
            end
          end

          S_INIT_ROOT: begin
            state <= S_INIT_COMMIT;
          end

          S_INIT_COMMIT: begin
            init_done <= 1'b1;
            root_count <= '0;
            state <= S_IDLE;
          end

          S_IDLE: begin
            if (!release_busy) begin
              if (scrub_turn) begin
                service_level <= scrub_level;
                service_addr <= scrub_addr;
                scrub_last <= 1'b1;
                state <= S_SCRUB;
              end else if (inject_pending) begin
                scrub_last <= 1'b0;
                state <= S_INJECT;
              end else if (q_valid) begin
                scrub_last <= 1'b0;
                state <= S_POP;
              end
            end
          end

          S_POP: begin
            op_delete <= q_word[62];
            word_prefix <= q_word[61:30];
            word_len <= q_word[29:24];
            word_hop <= q_word[23:12];
            cover_len <= q_word[11:6];
            cover_valid <= q_word[62] && q_word[5];
            parity_ok <= ^q_word == 1'b0;
            holder_found <= 1'b0;
            root_shifted <= 1'b0;
            path_held <= 1'b0;
            level1_held <= 1'b0;
            root_held <= 1'b0;
            state <= S_CHECK;
          end

          S_CHECK: begin
            range_lo <= conv_lo_stored ? {1'b0, conv_lo} : {1'b0, slice_base};
            range_hi <= conv_hi1_stored ? conv_hi1 : slice_end;
            cover_lo <= {1'b0, cover_conv_lo};
            cover_hi <= cover_conv_hi1;
            if (!parity_ok) begin
              status <= STATUS_PARITY;
              queue_parity_error <= 1'b1;
              state <= S_FINISH;
            end else if (conv_bad_length || (cover_valid && cover_len >= word_len)) begin
              status <= STATUS_BAD_LENGTH;
              state <= S_FINISH;
            end else if (conv_outside) begin
              status <= STATUS_OUTSIDE;
              state <= S_FINISH;
            end else begin
              state <= S_LOAD;
            end
          end

          S_LOAD: begin
            state <= S_COUNT;
          end

          S_COUNT: begin
            rcount <= count_dec;
            pass_hi <= 1'b0;
            removal_phase <= 1'b0;
            lo_removed <= 1'b0;
            hi_removed <= 1'b0;
            if (count_dec_double) begin
              status <= STATUS_UNCORRECTABLE;
              state <= S_ABANDON;
            end else if (!op_delete
                         && (free_level1_count < 7'(RESERVE_LEVEL1 + INSERT_NEED_LEVEL1)
                             || free_leaf_count < 10'(RESERVE_LEAVES + INSERT_NEED_LEAVES)
                             || count_dec > 6'(ROOT_KEYS_FOR_INSERT))) begin
              status <= STATUS_FULL;
              state <= S_FINISH;
            end else begin
              status <= STATUS_OK;
              state <= S_PASS;
            end
          end

          // one pass per endpoint: search the root for the address beside it
          S_PASS: begin
            logic skip;
            logic held_leaf;
            logic held_level1;
            logic held_root;
            logic held_next;
            skip = removal_phase && !(pass_hi ? conv_hi1_stored && !hi_removed : conv_lo_stored && !lo_removed);
            held_leaf = removal_phase && path_held && {1'b0, removal_key} >= l1_lo && {1'b0, removal_key} < l1_hi;
            held_level1 = level1_held
                          && (removal_phase ? {1'b0, removal_key} >= root_lo && {1'b0, removal_key} < root_hi
                                            : op_delete && pass_hi && range_hi > root_lo && range_hi <= root_hi);
            held_root = root_held
                        && (removal_phase ? {1'b0, removal_key} >= root_lo && {1'b0, removal_key} < root_hi
                                          : op_delete && pass_hi && range_hi > root_lo && range_hi <= root_hi);
            held_next = removal_phase && root_held && {1'b0, removal_key} == root_hi && ridx != rcount;
            nav <= pass_hi ? KEY_W'(range_hi - 33'd1) : range_lo[KEY_W-1:0];
            if (removal_phase) begin
              nav <= removal_key;
            end
            nav_hi <= KEY_W'(range_hi - 33'd1);
            both_in_leaf <= 1'b0;
            second_checked <= 1'b0;
            removed_any <= 1'b0;
            fetch_mode <= FETCH_PASS;
            search_low <= '0;
            search_high <= {1'b0, rcount};
            key_index <= rcount >> 1;
            root_dirty <= 1'b0;
            b1_dirty <= 1'b0;
            bl_dirty <= 1'b0;
            leaf_split <= 1'b0;
            l1_split <= 1'b0;
            leaf_merged <= 1'b0;

            // A removal walk whose endpoint lies under the path still held from the last walk starts at the held
            // leaf, level-1 node or root child, and so does a delete's pass for hi1, since every write of that walk
            // left the buffers equal to the macros. A separator just right of the held leaf takes its left side
            // from that leaf, and a root key just right of the held root child fetches the next child.
            if (skip) begin
              state <= S_PASS_END;
            end else if (held_leaf) begin
              leaf_loaded <= 1'b1;
              state <= S_LEAF_NAV;
            end else if (held_level1) begin
              leaf_loaded <= 1'b0;
              path_held <= 1'b0;
              if (removal_phase && path_held && {1'b0, removal_key} == l1_hi) begin
                left_vis <= bl_entry_read[bl_count].own ? bl_entry_read[bl_count] : leaf_parent_vis;
                left_known <= 1'b1;
              end
              state <= S_L1_NAV;
            end else if (held_root) begin
              leaf_loaded <= 1'b0;
              path_held <= 1'b0;
              level1_held <= 1'b0;
              state <= S_DESCEND;
            end else if (held_next) begin
              leaf_loaded <= 1'b0;
              path_held <= 1'b0;
              level1_held <= 1'b0;
              root_held <= 1'b0;
              ridx <= ridx + 6'd1;
              state <= S_FETCH_A;
            end else begin
              leaf_loaded <= 1'b0;
              path_held <= 1'b0;
              level1_held <= 1'b0;
              root_held <= 1'b0;
              state <= (rcount == 6'd0) ? S_FETCH_A : S_SEARCH_READ;
              if (rcount == 6'd0) begin
                ridx <= '0;
              end
              if (removal_phase && !pass_hi && !root_shifted) begin
                ridx <= span_ridx;
                state <= S_FETCH_A;
              end
            end
          end

          S_SEARCH_READ: begin
            state <= S_SEARCH_STEP;
          end

          S_SEARCH_STEP: begin
            logic [6:0] low;
            logic [6:0] high;
            low = search_low;
            high = search_high;
            if (key_data <= nav) begin
              low = {1'b0, key_index} + 7'd1;
            end else begin
              high = {1'b0, key_index};
            end
            search_low <= low;
            search_high <= high;
            if (low < high) begin
              key_index <= 6'((low + high) >> 1);
              state <= S_SEARCH_READ;
            end else begin
              ridx <= low[5:0];
              state <= S_FETCH_A;
            end
          end

          // bounds and child of root child ridx
          S_FETCH_A: begin
            key_index <= ridx - 6'd1;
            child_index <= ridx;
            state <= S_FETCH_B;
          end

          S_FETCH_B: begin
            state <= S_FETCH_C;
          end

          S_FETCH_C: begin
            root_lo <= (ridx == 6'd0) ? {1'b0, slice_base} : {1'b0, key_data};
            key_index <= ridx;
            state <= S_FETCH_D;
          end

          S_FETCH_D: begin
            state <= S_FETCH_E;
          end

          S_FETCH_E: begin
            logic [KEY_W:0] upper;
            upper = (ridx == rcount) ? slice_end : {1'b0, key_data};
            root_hi <= upper;
            root_node <= child_data.node;
            root_entry <= child_data.entry;
            root_in_cover <= cover_valid && root_lo >= cover_lo && upper <= cover_hi;
            root_held <= 1'b1;
            state <= (fetch_mode == FETCH_SPAN) ? S_SPAN_APPLY : S_DESCEND;
          end

          S_DESCEND: begin
            if (!pass_hi && !removal_phase) begin
              span_needed <= root_hi < range_hi || (root_lo >= range_lo && root_hi <= range_hi);
              span_ridx <= ridx;
            end
            if (root_lo >= range_lo && root_hi <= range_hi && !removal_phase) begin
              state <= S_PASS_END;
            end else begin
              l1_request <= 1'b1;
              l1_write <= 1'b0;
              l1_request_addr <= root_node;
              state <= S_L1_READ;
            end
          end

          // level-1 node on the path
          S_L1_READ: begin
            if (l1_waiting && u_l1_rvalid) begin
              level1_node_t node;
              node = unpack_level1(u_l1_rdata);
              b1_addr <= root_node;
              b1_fresh <= l1_query_fresh;
              b1_count <= 4'(node.count);
              if (u_l1_double) begin
                status <= STATUS_UNCORRECTABLE;
                state <= S_ABANDON;
              end else begin
                level1_held <= 1'b1;
                state <= S_L1_NAV;
              end
            end
          end

          S_L1_NAV: begin
            j_index <= l1_below;
            state <= S_L1_RANGE;
          end

          S_L1_RANGE: begin
            logic [KEY_W:0] lower;
            logic [KEY_W:0] upper;
            lower = (j_index == 4'd0) ? root_lo : {1'b0, b1_key_read[j_index - 4'd1]};
            upper = (j_index == b1_count) ? root_hi : {1'b0, b1_key_read[j_index]};
            l1_lo <= lower;
            l1_hi <= upper;
            l1_in_cover <= cover_valid && lower >= cover_lo && upper <= cover_hi;
            if (lower >= range_lo && upper <= range_hi && !removal_phase && !(op_delete && lo_separator_early)) begin
              loop_index <= '0;
              loop_lo <= root_lo;
              if (op_delete && !pass_hi) begin
                loop_index <= j_index;
                loop_lo <= lower;
              end
              state <= S_L1_LOOP;
            end else begin
              leaf_request <= 1'b1;
              leaf_write <= 1'b0;
              leaf_request_ptr <= b1_ptr_read[j_index];
              state <= S_LEAF_READ;
            end
          end

          // leaf on the path
          S_LEAF_READ: begin
            if (leaf_waiting && u_leaf_rvalid) begin
              leaf_node_t leaf;
              leaf = unpack_leaf(u_leaf_rdata);
              bl_addr <= b1_ptr_read[j_index];
              bl_fresh <= leaf_query_fresh;
              leaf_loaded <= 1'b1;
              bl_count <= 4'(leaf.count);
              if (u_leaf_double) begin
                status <= STATUS_UNCORRECTABLE;
                state <= S_ABANDON;
              end else begin
                path_held <= 1'b1;
                state <= S_LEAF_NAV;
              end
            end
          end

          S_LEAF_NAV: begin
            s_index <= leaf_below;
            state <= S_LEAF_RANGE;
          end

          // the endpoint must be a key here unless a level above holds it
          S_LEAF_RANGE: begin
            logic [KEY_W:0] lower;
            logic [KEY_W:0] upper;
            logic found;
            lower = (s_index == 4'd0) ? l1_lo : {1'b0, bl_key_read[s_index - 4'd1]};
            upper = (s_index == bl_count) ? l1_hi : {1'b0, bl_key_read[s_index]};
            found = pass_hi ? (upper == range_hi) : (lower == range_lo);
            loop_index <= '0;
            loop_lo <= l1_lo;
            if (op_delete && !pass_hi && !removal_phase) begin
              loop_index <= s_index;
              loop_lo <= lower;
            end
            insert_at <= s_index;
            insert_key <= pass_hi ? range_hi[KEY_W-1:0] : range_lo[KEY_W-1:0];
            both_in_leaf <= !pass_hi && range_hi <= l1_hi;
            if (removal_phase) begin
              if (lower != {1'b0, removal_key}) begin
                state <= S_PASS_END;
              end else if (s_index != 4'd0) begin
                state <= S_LEAF_REMOVE;
              end else if (left_known) begin
                state <= S_SEPARATOR;
              end else if (j_index != 4'd0) begin
                leaf_request <= 1'b1;
                leaf_write <= 1'b0;
                leaf_request_ptr <= b1_ptr_read[j_index - 4'd1];
                state <= S_LEFT_READ;
              end else begin
                child_index <= ridx - 6'd1;
                state <= S_SIDE_ROOT;
              end
            end else if (found) begin
              state <= S_LEAF_SECOND;
            end else if (op_delete) begin
              status <= STATUS_NOT_FOUND;
              state <= S_ABANDON;
            end else begin
              state <= S_LEAF_ENDPOINT;
            end
          end

          // the other endpoint falls in the same leaf
          S_LEAF_SECOND: begin
            second_checked <= 1'b1;
            insert_at <= leaf_below_hi;
            insert_key <= range_hi[KEY_W-1:0];
            if (!both_in_leaf || second_checked || hi_span_upper == range_hi) begin
              state <= S_LEAF_LOOP;
            end else if (op_delete) begin
              status <= STATUS_NOT_FOUND;
              state <= S_ABANDON;
            end else begin
              state <= S_LEAF_ENDPOINT;
            end
          end

          // new endpoint: both halves keep the span's entry
          S_LEAF_ENDPOINT: begin
            bl_count <= bl_count + 4'd1;
            bl_dirty <= 1'b1;
            state <= S_LEAF_SECOND;
          end

          // spans inside the route
          S_LEAF_LOOP: begin
            if (loop_inside_leaf) begin
              if (!op_delete) begin
                if (!loop_leaf_vis.own || loop_leaf_vis.len <= word_len) begin
                  bl_dirty <= 1'b1;
                end
              end else if (loop_leaf_entry.own && loop_leaf_entry.len == word_len) begin
                holder_found <= 1'b1;
                bl_dirty <= 1'b1;
                if (cover_valid) begin
                  if (root_in_cover) begin
                    if (!(root_entry.own && root_entry.len == cover_len)) begin
                      root_entry <= cover_entry;
                      root_dirty <= 1'b1;
                    end
                  end else if (l1_in_cover && !(leaf_parent_vis.own && leaf_parent_vis.len == cover_len)) begin
                    b1_dirty <= 1'b1;
                  end
                end
              end
            end
            loop_lo <= loop_hi_leaf;
            loop_index <= loop_index + 4'd1;
            if (loop_index == bl_count || (op_delete && loop_hi_leaf >= range_hi)) begin
              loop_index <= '0;
              loop_lo <= root_lo;
              if (op_delete && !pass_hi) begin
                loop_index <= j_index;
                loop_lo <= l1_lo;
              end
              state <= S_L1_LOOP;
            end
          end

          // a leaf key between two spans that show one route goes
          S_LEAF_REMOVE: begin
            if (remove_candidate && remove_redundant) begin
              bl_count <= bl_count - 4'd1;
              bl_dirty <= 1'b1;
              removed_any <= 1'b1;
            end
            state <= S_LEAF_REMOVE_NEXT;
          end

          S_LEAF_REMOVE_NEXT: begin
            if (!pass_hi && conv_hi1_stored && hi_key_here && !hi_removed) begin
              pass_hi <= 1'b1;
              hi_removed <= 1'b1;
              s_index <= leaf_below_hi + 4'd1;
              state <= S_LEAF_REMOVE;
            end else begin
              state <= removed_any ? S_MERGE_START : S_LEAF_SPLIT;
            end
          end

          // A redundant separator is replaced by the first key of the leaf to its right. The leaf's first span
          // joins the last span of its left neighbour, which shows the same route, so only the right side's
          // ranges shrink and need hoisting. The left side of a root separator lies under another root child
          // and is read by a walk of its own, that of a level-1 separator in the sibling leaf.
          S_LEFT_READ: begin
            if (leaf_waiting && u_leaf_rvalid) begin
              left_vis <= left_last.own ? left_last : left_parent;
              left_known <= 1'b1;
              if (u_leaf_double) begin
                status <= STATUS_UNCORRECTABLE;
                state <= S_ABANDON;
              end else begin
                state <= S_SEPARATOR;
              end
            end
          end

          // The left side of a root separator is the last span of the previous root child. Its level-1 node
          // and last leaf are read beside the held path, which the separator's test and rotation still need.
          S_SIDE_ROOT: begin
            state <= S_SIDE_CHILD;
          end

          S_SIDE_CHILD: begin
            side_root_entry <= child_data.entry;
            l1_request <= 1'b1;
            l1_write <= 1'b0;
            l1_request_addr <= child_data.node;
            state <= S_SIDE_LEVEL1;
          end

          S_SIDE_LEVEL1: begin
            if (l1_waiting && u_l1_rvalid) begin
              side_level1_entry <= side_entry[4'(side_node.count)];
              if (u_l1_double) begin
                status <= STATUS_UNCORRECTABLE;
                state <= S_ABANDON;
              end else begin
                leaf_request <= 1'b1;
                leaf_write <= 1'b0;
                leaf_request_ptr <= side_ptr[4'(side_node.count)];
                state <= S_SIDE_LEAF;
              end
            end
          end

          S_SIDE_LEAF: begin
            if (leaf_waiting && u_leaf_rvalid) begin
              left_vis <= left_last.own ? left_last
                          : (side_level1_entry.own ? side_level1_entry : side_root_entry);
              left_known <= 1'b1;
              if (u_leaf_double) begin
                status <= STATUS_UNCORRECTABLE;
                state <= S_ABANDON;
              end else begin
                state <= S_SEPARATOR;
              end
            end
          end

          S_SEPARATOR: begin
            rotate_root <= j_index == 4'd0;
            if (separator_redundant && bl_count != 4'd0) begin
              state <= S_ROTATE;
            end else begin
              state <= removal_phase ? S_PASS_END : S_LEAF_SPLIT;
            end
          end

          S_ROTATE: begin
            l1_lo <= {1'b0, bl_key[0]};
            if (rotate_root) begin
              root_lo <= {1'b0, bl_key[0]};
              l1_split_key <= bl_key[0];
              key_index <= ridx - 6'd1;
            end
            bl_count <= bl_count - 4'd1;
            bl_dirty <= 1'b1;
            b1_dirty <= 1'b1;
            removed_any <= 1'b1;
            hoist_left <= b1_entry_read[j_index];
            loop_index <= '0;
            state <= S_SHRINK_HOIST;
          end

          S_SHRINK_HOIST: begin
            if (hoist_covers && (!hoist_left.own || hoist_entry.len > hoist_left.len)) begin
              hoist_left <= hoist_entry;
            end
            loop_index <= loop_index + 4'd1;
            if (loop_index == bl_count) begin
              state <= S_SHRINK_LINK;
            end
          end

          // hoisted route into the leaf's entry, then the root child's for a root separator
          S_SHRINK_LINK: begin
            loop_index <= '0;
            l1_hoist_left <= root_entry;
            state <= rotate_root ? S_SHRINK_L1_HOIST : S_LEAF_REMOVE_NEXT;
          end

          S_SHRINK_L1_HOIST: begin
            if (hoist_covers && (!l1_hoist_left.own || hoist_entry.len > l1_hoist_left.len)) begin
              l1_hoist_left <= hoist_entry;
            end
            loop_index <= loop_index + 4'd1;
            if (loop_index == b1_count) begin
              state <= S_SHRINK_ROOT;
            end
          end

          S_SHRINK_ROOT: begin
            root_entry <= l1_hoist_left;
            root_dirty <= 1'b1;
            state <= S_LEAF_REMOVE_NEXT;
          end

          // children of the level-1 node inside the route
          S_L1_LOOP: begin
            if (loop_inside_l1) begin
              if (!op_delete) begin
                if (!loop_l1_vis.own || loop_l1_vis.len <= word_len) begin
                  b1_dirty <= 1'b1;
                end
              end else if (loop_l1_entry.own && loop_l1_entry.len == word_len) begin
                holder_found <= 1'b1;
                b1_dirty <= 1'b1;
                if (cover_valid && root_in_cover && !(root_entry.own && root_entry.len == cover_len)) begin
                  root_entry <= cover_entry;
                  root_dirty <= 1'b1;
                end
              end
            end
            loop_lo <= loop_hi_l1;
            loop_index <= loop_index + 4'd1;
            if (loop_index == b1_count || (op_delete && loop_hi_l1 >= range_hi)) begin
              state <= S_LEAF_SPLIT;
              if (early_lo) begin
                lo_removed <= 1'b1;
                state <= S_LEAF_REMOVE;
              end else if (early_lo_separator) begin
                lo_removed <= 1'b1;
                leaf_request <= 1'b1;
                leaf_write <= 1'b0;
                leaf_request_ptr <= b1_ptr_read[j_index - 4'd1];
                state <= S_LEFT_READ;
              end else if (early_hi) begin
                pass_hi <= 1'b1;
                hi_removed <= 1'b1;
                s_index <= leaf_below_hi + 4'd1;
                state <= S_LEAF_REMOVE;
              end
            end
          end

          // leaf merge or share with a sibling under the same level-1 node
          S_MERGE_START: begin
            if (bl_count >= 4'(HALF_KEYS) || b1_count == 4'd0) begin
              state <= S_LEAF_SPLIT;
            end else begin
              logic [KEY_W:0] sibling_lo;
              logic [KEY_W:0] sibling_hi;
              hop_entry_t sibling_held;
              sibling_held = (j_index < b1_count) ? b1_entry_read[j_index + 4'd1] : b1_entry_read[j_index - 4'd1];
              sibling_lo = (j_index < 4'd2) ? root_lo : {1'b0, b1_key_read[j_index - 4'd2]};
              sibling_hi = (j_index + 4'd1 == b1_count) ? root_hi : {1'b0, b1_key_read[j_index + 4'd1]};
              merge_lo <= (j_index < b1_count) ? l1_lo : sibling_lo;
              merge_hi <= (j_index < b1_count) ? sibling_hi : l1_hi;
              vis_own_side <= leaf_parent_vis;
              vis_sibling_side <= sibling_held.own ? sibling_held : root_entry;
              merge_right <= j_index < b1_count;
              sibling_ptr <= (j_index < b1_count) ? b1_ptr_read[j_index + 4'd1] : b1_ptr_read[j_index - 4'd1];
              sibling_entry <= (j_index < b1_count) ? b1_entry_read[j_index + 4'd1] : b1_entry_read[j_index - 4'd1];
              merge_key <= (j_index < b1_count) ? b1_key_read[j_index] : b1_key_read[j_index - 4'd1];
              path_held <= 1'b0;
              leaf_request <= 1'b1;
              leaf_write <= 1'b0;
              leaf_request_ptr <= (j_index < b1_count) ? b1_ptr_read[j_index + 4'd1] : b1_ptr_read[j_index - 4'd1];
              state <= S_MERGE_READ;
            end
          end

          S_MERGE_READ: begin
            if (leaf_waiting && u_leaf_rvalid) begin
              leaf_node_t leaf;
              leaf = unpack_leaf(u_leaf_rdata);
              sibling_count <= 4'(leaf.count);
              own_count <= bl_count;
              loop_index <= '0;
              if (u_leaf_double) begin
                status <= STATUS_UNCORRECTABLE;
                state <= S_ABANDON;
              end else begin
                state <= merge_right ? S_MERGE_APPEND : S_MERGE_PREPEND;
              end
            end
          end

          // right sibling: separator then its keys go after ours
          S_MERGE_APPEND: begin
            bl_count <= bl_count + 4'd1;
            loop_index <= loop_index + 4'd1;
            if (loop_index == sibling_count) begin
              state <= S_MERGE_ENTRY;
            end
          end

          // left sibling: its keys then the separator go before ours
          S_MERGE_PREPEND: begin
            bl_count <= bl_count + 4'd1;
            loop_index <= loop_index + 4'd1;
            if (loop_index == sibling_count) begin
              state <= S_MERGE_ENTRY;
            end
          end

          // merged entry from the two level-1 entries
          S_MERGE_ENTRY: begin
            merged_entry <= merge_m;
            merged_entry_vis <= merge_vis_m;
            own_covers_r <= merge_a_covers;
            sibling_covers_r <= merge_b_covers;
            loop_index <= '0;
            state <= S_MERGE_CHILDREN;
          end

          S_MERGE_CHILDREN: begin
            loop_index <= loop_index + 4'd1;
            if (loop_index == bl_count) begin
              state <= S_MERGE_LINK;
            end
          end

          // drop the separator and the sibling from the level-1 node
          S_MERGE_LINK: begin
            b1_count <= b1_count - 4'd1;
            j_index <= merge_gone;
            l1_lo <= merge_lo;
            l1_hi <= merge_hi;
            b1_dirty <= 1'b1;
            leaf_merged <= 1'b1;
            state <= S_LEAF_SPLIT;
          end

          // leaf split with hoisting into the two level-1 entries
          S_LEAF_SPLIT: begin
            loop_index <= '0;
            hoist_left <= b1_entry_read[j_index];
            hoist_right <= b1_entry_read[j_index];
            split_left <= (bl_count - 4'd1) >> 1;
            split_key <= bl_key_read[(bl_count - 4'd1) >> 1];
            if (bl_dirty && bl_count > KEYS4) begin
              leaf_split <= 1'b1;
              path_held <= 1'b0;
              state <= S_LEAF_HOIST;
            end else if (bl_dirty) begin
              state <= S_LEAF_ALLOC_LEFT;
            end else begin
              state <= S_L1_SPLIT;
            end
          end

          S_LEAF_HOIST: begin
            if (hoist_covers) begin
              if (hoist_in_left) begin
                if (!hoist_left.own || hoist_entry.len > hoist_left.len) begin
                  hoist_left <= hoist_entry;
                end
              end else if (!hoist_right.own || hoist_entry.len > hoist_right.len) begin
                hoist_right <= hoist_entry;
              end
            end
            loop_index <= loop_index + 4'd1;
            if (loop_index == bl_count) begin
              state <= S_LEAF_ALLOC_LEFT;
            end
          end

          S_LEAF_ALLOC_LEFT: begin
            if (bl_fresh) begin
              leaf_left <= bl_addr;
              state <= S_LEAF_ALLOC_RIGHT;
            end else if (leaf_alloc_ready) begin
              leaf_left <= leaf_alloc_ptr;
              state <= S_LEAF_ALLOC_RIGHT;
            end
          end

          S_LEAF_ALLOC_RIGHT: begin
            if (!leaf_split) begin
              state <= S_LEAF_LINK;
            end else if (leaf_alloc_ready) begin
              leaf_right <= leaf_alloc_ptr;
              state <= S_LEAF_LINK;
            end
          end

          // the level-1 node points at the new leaves
          // the held leaf now lives at its new address
          S_LEAF_LINK: begin
            b1_dirty <= 1'b1;
            bl_addr <= leaf_left;
            bl_fresh <= 1'b1;
            if (leaf_split) begin
              b1_count <= b1_count + 4'd1;
            end
            if (leaf_merged && !leaf_split && b1_count < 4'(HALF_KEYS) && rcount != 6'd0) begin
              state <= S_L1_MERGE_START;
            end else begin
              state <= S_L1_SPLIT;
            end
          end

          // level-1 merge or share with a sibling under the root
          S_L1_MERGE_START: begin
            path_held <= 1'b0;
            level1_held <= 1'b0;
            root_held <= 1'b0;
            merge_right <= ridx < rcount;
            sibling_index <= (ridx < rcount) ? ridx + 6'd1 : ridx - 6'd1;
            separator_index <= (ridx < rcount) ? ridx : ridx - 6'd1;
            key_index <= (ridx < rcount) ? ridx : ridx - 6'd1;
            child_index <= (ridx < rcount) ? ridx + 6'd1 : ridx - 6'd1;
            vis_own_side <= root_entry.own ? root_entry : INHERIT;
            state <= S_L1_MERGE_WAIT;
          end

          S_L1_MERGE_WAIT: begin
            state <= S_L1_MERGE_SEPARATOR;
          end

          S_L1_MERGE_SEPARATOR: begin
            merge_key <= key_data;
            sibling_node <= child_data.node;
            sibling_root_entry <= child_data.entry;
            vis_sibling_side <= child_data.entry.own ? child_data.entry : INHERIT;
            if (merge_right) begin
              far_valid <= sibling_index != rcount;
              key_index <= sibling_index;
            end else begin
              far_valid <= sibling_index != 6'd0;
              key_index <= sibling_index - 6'd1;
            end
            state <= S_L1_MERGE_FAR_WAIT;
          end

          S_L1_MERGE_FAR_WAIT: begin
            state <= S_L1_MERGE_FAR;
          end

          S_L1_MERGE_FAR: begin
            if (merge_right) begin
              merge_lo <= root_lo;
              merge_hi <= far_valid ? {1'b0, key_data} : slice_end;
            end else begin
              merge_lo <= far_valid ? {1'b0, key_data} : {1'b0, slice_base};
              merge_hi <= root_hi;
            end
            l1_request <= 1'b1;
            l1_write <= 1'b0;
            l1_request_addr <= sibling_node;
            state <= S_L1_MERGE_READ;
          end

          S_L1_MERGE_READ: begin
            if (l1_waiting && u_l1_rvalid) begin
              level1_node_t node;
              node = unpack_level1(u_l1_rdata);
              sibling_count <= 4'(node.count);
              own_count <= b1_count;
              loop_index <= '0;
              if (u_l1_double) begin
                status <= STATUS_UNCORRECTABLE;
                state <= S_ABANDON;
              end else begin
                state <= merge_right ? S_L1_MERGE_APPEND : S_L1_MERGE_PREPEND;
              end
            end
          end

          S_L1_MERGE_APPEND: begin
            b1_count <= b1_count + 4'd1;
            loop_index <= loop_index + 4'd1;
            if (loop_index == sibling_count) begin
              state <= S_L1_MERGE_ENTRY;
            end
          end

          S_L1_MERGE_PREPEND: begin
            b1_count <= b1_count + 4'd1;
            j_index <= j_index + 4'd1;
            loop_index <= loop_index + 4'd1;
            if (loop_index == sibling_count) begin
              state <= S_L1_MERGE_ENTRY;
            end
          end

          S_L1_MERGE_ENTRY: begin
            merged_entry <= merge_m;
            merged_entry_vis <= merge_vis_m;
            own_covers_r <= merge_a_covers;
            sibling_covers_r <= merge_b_covers;
            loop_index <= '0;
            state <= S_L1_MERGE_CHILDREN;
          end

          S_L1_MERGE_CHILDREN: begin
            loop_index <= loop_index + 4'd1;
            if (loop_index == b1_count) begin
              state <= S_L1_MERGE_LINK;
            end
          end

          // the root loses the separator and the sibling
          S_L1_MERGE_LINK: begin
            ridx <= separator_index;
            root_lo <= merge_lo;
            root_hi <= merge_hi;
            root_entry <= merged_entry;
            state <= S_ROOT_DELETE;
          end

          S_ROOT_DELETE: begin
            root_shifted <= 1'b1;
            state <= S_ROOT_MERGED;
          end

          S_ROOT_MERGED: begin
            rcount <= rcount - 6'd1;
            state <= S_L1_SPLIT;
          end

          // level-1 split with hoisting into the two root children
          S_L1_SPLIT: begin
            loop_index <= '0;
            l1_hoist_left <= root_entry;
            l1_hoist_right <= root_entry;
            l1_split_left <= (b1_count - 4'd1) >> 1;
            l1_split_key <= b1_key_read[(b1_count - 4'd1) >> 1];
            if (b1_dirty && b1_count > KEYS4) begin
              l1_split <= 1'b1;
              path_held <= 1'b0;
              level1_held <= 1'b0;
              root_held <= 1'b0;
              state <= S_L1_HOIST;
            end else if (b1_dirty) begin
              state <= S_L1_ALLOC_LEFT;
            end else begin
              state <= (root_dirty) ? S_ROOT_CHILD : S_PASS_END;
            end
          end

          S_L1_HOIST: begin
            if (hoist_covers) begin
              if (hoist_in_left) begin
                if (!l1_hoist_left.own || hoist_entry.len > l1_hoist_left.len) begin
                  l1_hoist_left <= hoist_entry;
                end
              end else if (!l1_hoist_right.own || hoist_entry.len > l1_hoist_right.len) begin
                l1_hoist_right <= hoist_entry;
              end
            end
            loop_index <= loop_index + 4'd1;
            if (loop_index == b1_count) begin
              state <= S_L1_ALLOC_LEFT;
            end
          end

          S_L1_ALLOC_LEFT: begin
            if (b1_fresh) begin
              node_left <= b1_addr;
              state <= S_L1_ALLOC_RIGHT;
            end else if (l1_alloc_ready) begin
              node_left <= l1_alloc_node;
              root_node <= l1_alloc_node;
              state <= S_L1_ALLOC_RIGHT;
            end
          end

          S_L1_ALLOC_RIGHT: begin
            b1_addr <= node_left;
            b1_fresh <= 1'b1;
            if (!l1_split) begin
              state <= S_WRITE_FIRST;
            end else if (l1_alloc_ready) begin
              node_right <= l1_alloc_node;
              state <= S_WRITE_FIRST;
            end
          end

          // first halves (or whole nodes) in one slot
          S_WRITE_FIRST: begin
            if (!l1_request && !leaf_request && !l1_waiting && !leaf_waiting) begin
              if (bl_dirty) begin
                leaf_request <= 1'b1;
                leaf_write <= 1'b1;
                leaf_request_ptr <= leaf_left;
                leaf_write_count <= leaf_split ? split_left : bl_count;
                leaf_slot_used <= used_slots(leaf_split ? split_left : bl_count);
              end
              l1_request <= 1'b1;
              l1_write <= 1'b1;
              l1_request_addr <= node_left;
              l1_write_count <= l1_split ? l1_split_left : b1_count;
              l1_slot_used <= used_slots(l1_split ? l1_split_left : b1_count);
              shift_count <= '0;
              l1_shift_count <= '0;
              state <= S_SHIFT;
            end
          end

          // move the right halves down to index 0
          S_SHIFT: begin
            logic leaf_more;
            logic l1_more;
            leaf_more = leaf_split && shift_count <= split_left;
            l1_more = l1_split && l1_shift_count <= l1_split_left;
            if (leaf_more && !leaf_request) begin
              bl_count <= bl_count - 4'd1;
              shift_count <= shift_count + 4'd1;
            end
            if (l1_more && !l1_request) begin
              b1_count <= b1_count - 4'd1;
              l1_shift_count <= l1_shift_count + 4'd1;
            end
            if (!leaf_more && !l1_more && !leaf_request && !l1_request) begin
              if (leaf_split) begin
                leaf_request <= 1'b1;
                leaf_write <= 1'b1;
                leaf_request_ptr <= leaf_right;
                leaf_write_count <= bl_count;
                leaf_slot_used <= used_slots(bl_count);
              end
              if (l1_split) begin
                l1_request <= 1'b1;
                l1_write <= 1'b1;
                l1_request_addr <= node_right;
                l1_write_count <= b1_count;
                l1_slot_used <= used_slots(b1_count);
              end
              state <= S_WRITE_SECOND;
            end
          end

          S_WRITE_SECOND: begin
            child_index <= ridx;
            if (!l1_request && !leaf_request) begin
              if (l1_split) begin
                state <= S_ROOT_INSERT;
              end else begin
                state <= S_ROOT_CHILD;
              end
            end
          end

          // a level-1 split adds a root key at ridx
          S_ROOT_INSERT: begin
            root_shifted <= 1'b1;
            key_index <= ridx;
            child_index <= ridx;
            state <= S_ROOT_LEFT;
          end

          S_ROOT_LEFT: begin
            child_index <= ridx + 6'd1;
            state <= S_ROOT_RIGHT;
          end

          S_ROOT_RIGHT: begin
            rcount <= rcount + 6'd1;
            state <= S_PASS_END;
          end

          S_ROOT_CHILD: begin
            state <= S_PASS_END;
          end

          // An insert edits lo's path, hi1's path and then the root children. A delete takes the root children
          // before hi1's path, so that hi1's pass is its last edit, and then walks to the endpoints left over,
          // hi1 first while its path is still held.
          S_PASS_END: begin
            if (removal_phase) begin
              pass_hi <= 1'b0;
              hi_removed <= 1'b1;
              left_known <= 1'b0;
              state <= pass_hi ? S_PASS : S_COMMIT;
            end else if (!pass_hi && !both_in_leaf && !(op_delete && span_needed)) begin
              pass_hi <= 1'b1;
              state <= S_PASS;
            end else if (span_needed && !(op_delete && pass_hi)) begin
              state <= S_SPAN_START;
            end else begin
              state <= S_SPAN_DONE;
            end
          end

          // root children inside the route
          S_SPAN_START: begin
            path_held <= 1'b0;
            level1_held <= 1'b0;
            nav <= range_lo[KEY_W-1:0];
            fetch_mode <= FETCH_SPAN;
            search_low <= '0;
            search_high <= {1'b0, rcount};
            key_index <= rcount >> 1;
            root_dirty <= 1'b0;
            state <= (rcount == 6'd0) ? S_FETCH_A : S_SEARCH_READ;
            if (rcount == 6'd0) begin
              ridx <= '0;
            end

            // a delete has not changed the root since lo's pass found its child
            if (op_delete) begin
              ridx <= span_ridx;
              state <= S_FETCH_A;
            end
          end

          S_SPAN_APPLY: begin
            logic enclosed;
            logic changed;
            hop_entry_t next_entry;
            enclosed = root_lo >= range_lo && root_hi <= range_hi;
            changed = 1'b0;
            next_entry = root_entry;
            if (enclosed) begin
              if (!op_delete) begin
                if (!root_entry.own || root_entry.len <= word_len) begin
                  next_entry = route_entry;
                  changed = 1'b1;
                end
              end else if (root_entry.own && root_entry.len == word_len) begin
                holder_found <= 1'b1;
                next_entry = cover_valid ? cover_entry : INHERIT;
                changed = 1'b1;
              end
            end
            root_entry <= next_entry;
            state <= changed ? S_SPAN_WRITE : S_SPAN_NEXT;
          end

          S_SPAN_WRITE: begin
            state <= S_SPAN_NEXT;
          end

          S_SPAN_NEXT: begin
            if (root_hi >= range_hi || ridx == rcount) begin
              state <= S_SPAN_DONE;
            end else begin
              ridx <= ridx + 6'd1;
              root_lo <= root_hi;
              key_index <= ridx + 6'd1;
              child_index <= ridx + 6'd1;
              state <= S_FETCH_D;
            end
          end

          S_SPAN_DONE: begin
            if (!op_delete) begin
              state <= S_COMMIT;
            end else if (!pass_hi && !both_in_leaf) begin
              pass_hi <= 1'b1;
              state <= S_PASS;
            end else if (!holder_found) begin
              status <= STATUS_NOT_FOUND;
              state <= S_ABANDON;
            end else begin
              removal_phase <= 1'b1;
              pass_hi <= 1'b1;
              left_known <= 1'b0;
              state <= S_PASS;
            end
          end

          S_COMMIT: begin
            root_count <= rcount;
            state <= S_FINISH;
          end

          S_ABANDON: begin
            l1_request <= 1'b0;
            leaf_request <= 1'b0;
            state <= (l1_waiting || leaf_waiting) ? S_ABANDON : S_RETURN;
          end

          // allocated nodes go back before the status is given
          S_RETURN: begin
            state <= S_RETURN_WAIT;
          end

          S_RETURN_WAIT: begin
            if (!release_busy) begin
              state <= S_FINISH;
            end
          end

          S_FINISH: begin
            upd_done <= 1'b1;
            upd_status <= status;
            state <= S_IDLE;
          end

          // scrub: read the node and write its corrected content back
          S_SCRUB: begin
            if ((service_level ? leaf_query_free : l1_query_free) || (service_level && service_addr[9:8] == 2'd3)) begin
              state <= S_IDLE;
            end else begin
              if (service_level) begin
                leaf_request <= 1'b1;
                leaf_write <= 1'b0;
                leaf_request_ptr <= leaf_ptr_t'(service_addr);
              end else begin
                l1_request <= 1'b1;
                l1_write <= 1'b0;
                l1_request_addr <= service_addr[LEVEL1_PTR_W-1:0];
              end
              state <= S_SCRUB_READ;
            end
          end

          S_SCRUB_READ: begin
            if (service_level && leaf_waiting && u_leaf_rvalid) begin
              leaf_node_t leaf;
              leaf = unpack_leaf(u_leaf_rdata);
              bl_count <= 4'(leaf.count);
              leaf_write_count <= 4'(leaf.count);
              leaf_slot_used <= used_slots(4'(leaf.count));
              if (u_leaf_double) begin
                injecting <= 1'b0;
                inject_pending <= inject_pending && !injecting;
                state <= S_IDLE;
              end else begin
                leaf_request <= 1'b1;
                leaf_write <= 1'b1;
                state <= S_SCRUB_WRITE;
              end
            end else if (!service_level && l1_waiting && u_l1_rvalid) begin
              level1_node_t node;
              node = unpack_level1(u_l1_rdata);
              b1_count <= 4'(node.count);
              l1_write_count <= 4'(node.count);
              l1_slot_used <= used_slots(4'(node.count));
              if (u_l1_double) begin
                injecting <= 1'b0;
                inject_pending <= inject_pending && !injecting;
                state <= S_IDLE;
              end else begin
                l1_request <= 1'b1;
                l1_write <= 1'b1;
                state <= S_SCRUB_WRITE;
              end
            end
          end

          S_SCRUB_WRITE: begin
            if (!l1_request && !leaf_request) begin
              injecting <= 1'b0;
              if (injecting) begin
                inject_pending <= 1'b0;
              end
              state <= S_IDLE;
            end
          end

          // injection: root fields go straight to the lookup copy
          S_INJECT: begin
            if (inject_target_r[1] == 1'b0) begin
              state <= S_INJECT_ROOT;
            end else begin
              service_level <= inject_target_r[0];
              service_addr <= inject_target_r[0] ? {inject_target_r[5:4], inject_target_r[15:8]}
                                                 : {4'b0, inject_target_r[13:8]};
              state <= S_INJECT_READ;
            end
          end

          S_INJECT_ROOT: begin
            inject_pending <= 1'b0;
            state <= S_IDLE;
          end

          S_INJECT_READ: begin
            if (service_level) begin
              leaf_request <= 1'b1;
              leaf_write <= 1'b0;
              leaf_request_ptr <= leaf_ptr_t'(service_addr);
            end else begin
              l1_request <= 1'b1;
              l1_write <= 1'b0;
              l1_request_addr <= service_addr[LEVEL1_PTR_W-1:0];
            end
            state <= S_SCRUB_READ;
            injecting <= 1'b1;
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

endmodule
