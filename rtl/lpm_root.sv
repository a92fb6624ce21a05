module lpm_root
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // r1 read of the lookup copy
  input  logic                         lookup_valid,
  input  logic [KEY_W-1:0]             lookup_key,
  output logic [ROOT_CHILD_CODE_W-1:0] child_cw,
  output logic [5:0]                   child_index,
  output logic                         field_single,
  output logic                         field_double,
  output logic                         count_double,
  output logic [ROOT_KEYS-1:0]         path_double,

  // corrected child from r2
  input  logic                         child_fix_en,
  input  logic [5:0]                   child_fix_index,
  input  logic [ROOT_CHILD_CODE_W-1:0] child_fix_cw,
  output logic                         child_fix_applied,

  // staging copy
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

  // error injection into the lookup copy
  input  logic                         inj_root_we,
  input  logic [1:0]                   inj_root_kind,
  input  logic [5:0]                   inj_root_idx,
  input  logic [ROOT_KEY_CODE_W-1:0]   inj_root_mask
);

  localparam int KCW = ROOT_KEY_CODE_W;
  localparam int CCW = ROOT_CHILD_CODE_W;
  localparam int NCW = ROOT_COUNT_CODE_W;

  logic [ROOT_KEYS-1:0][KCW-1:0]     lookup_key_q;
  logic [ROOT_CHILDREN-1:0][CCW-1:0] lookup_child_q;
  logic [NCW-1:0]                    lookup_count_q;
  logic [ROOT_KEYS-1:0][KCW-1:0]     staging_key_q;
  logic [ROOT_CHILDREN-1:0][CCW-1:0] staging_child_q;
  logic [NCW-1:0]                    staging_count_q;

  logic lookup_clk;
  logic staging_clk;

  // count and key correctors
  logic [ROOT_COUNT_W-1:0] count_data;
  logic [NCW-1:0]          count_corrected;
  logic                    count_single;

  lpm_secded_dec #(.DATA_W(ROOT_COUNT_W)) u_count_dec (
    .codeword  (lookup_count_q),
    .data      (count_data),
    .corrected (count_corrected),
    .single    (count_single),
    .double    (count_double)
  );

  logic [ROOT_KEYS-1:0][KEY_W-1:0] key_data;
  logic [ROOT_KEYS-1:0][KCW-1:0]   key_corrected;
  logic [ROOT_KEYS-1:0]            key_single;
  logic [ROOT_KEYS-1:0]            key_double;
  logic [ROOT_KEYS-1:0]            key_valid;
  logic [ROOT_KEYS-1:0]            key_below;

  // keys compare in parallel, a key at or above the count never compares below
  localparam int KEY_CHECK_W = secded_check_bits(KEY_W);

  for (genvar i = 0; i < ROOT_KEYS; i++) begin : g_key
    logic [KEY_CHECK_W-1:0] syndrome;
    logic [KCW-1:0]         flipped;

    lpm_secded_dec #(.DATA_W(KEY_W)) u_key_dec (
      .codeword  (lookup_key_q[i]),
      .data      (),
      .corrected (key_corrected[i]),
      .single    (key_single[i]),
      .double    (key_double[i])
    );

    // the compare takes the bit flipped by the syndrome alone, without the overall parity,
    // to keep that xor tree off the r1 path. it equals the corrected data for zero or one
    // error, and a double error is flagged and forces a miss anyway.
    for (genvar check = 0; check < KEY_CHECK_W; check++) begin : g_syndrome
      localparam logic [KCW-1:0] MASK = KCW'(secded_mask(KCW - 1, check)) | KCW'(1) << (1 << check);
      assign syndrome[check] = ^(lookup_key_q[i] & MASK);
    end

    assign flipped = lookup_key_q[i] ^ (KCW'(1) << syndrome);

    // data bits sit between the check bits at positions 1, 2, 4, 8, 16 and 32
    assign key_data[i] = {flipped[38:33], flipped[31:17], flipped[15:9], flipped[7:5], flipped[3]};

    assign key_valid[i] = count_data > 6'(i);
    assign key_below[i] = key_valid[i] && key_data[i] <= lookup_key;
  end

  // child select
  // a binary search over key_below, as a tree of two-way choices, so that exactly one child is
  // taken even when a double error in a key or in the count leaves key_below out of order.
  // node n has the halves 2n and 2n+1, child i is node 64+i, and each key decides one node.
  localparam int CHOICE_W = CCW + 6;

  logic [2*ROOT_CHILDREN-1:1][CHOICE_W-1:0] choice;

  for (genvar i = 0; i < ROOT_CHILDREN; i++) begin : g_leaf
    assign choice[ROOT_CHILDREN+i] = {6'(i), lookup_child_q[i]};
  end

  for (genvar node = 1; node < ROOT_CHILDREN; node++) begin : g_node
    localparam int DEPTH = $clog2(node + 1) - 1;
    localparam int SPAN = ROOT_CHILDREN >> DEPTH;
    localparam int SPLIT = (node - (1 << DEPTH)) * SPAN + SPAN / 2 - 1;

    assign choice[node] = (choice[2*node+1] & {CHOICE_W{key_below[SPLIT]}}) |
                          (choice[2*node] & {CHOICE_W{!key_below[SPLIT]}});
  end

  assign {child_index, child_cw} = choice[1];

  // errors on the path: the count and the keys below it
  logic [ROOT_KEYS-1:0] path_single;

  assign path_single = key_single & key_valid;
  assign path_double = key_double & key_valid;
  assign field_single = count_single || |path_single;
  assign field_double = count_double || |path_double;

  // writers of the lookup copy
  logic lookup_written;
  logic written_q;
  logic count_fix;
  logic [ROOT_KEYS-1:0] key_fix;
  logic [ROOT_KEYS-1:0] inj_key_hit;
  logic [ROOT_CHILDREN-1:0] inj_child_hit;
  logic inj_count_hit;
  logic [ROOT_CHILDREN-1:0] child_fix_hit;
  logic lookup_enable;

  assign lookup_written = stg_commit || inj_root_we;

  // a corrected child comes from a read two edges back, so a commit or injection at the
  // previous edge may already have replaced it, and the fix is then dropped.
  assign child_fix_applied = child_fix_en && !lookup_written && !written_q;

  assign count_fix = lookup_valid && count_single && !lookup_written;
  assign key_fix = path_single & {ROOT_KEYS{lookup_valid && !lookup_written}};

  for (genvar i = 0; i < ROOT_CHILDREN; i++) begin : g_select
    assign inj_child_hit[i] = inj_root_we && inj_root_kind == 2'd1 && inj_root_idx == 6'(i);
    assign child_fix_hit[i] = child_fix_applied && child_fix_index == 6'(i);
    if (i < ROOT_KEYS) begin : g_key_hit
      assign inj_key_hit[i] = inj_root_we && inj_root_kind == 2'd0 && inj_root_idx == 6'(i);
    end
  end

  assign inj_count_hit = inj_root_we && (inj_root_kind == 2'd2 ||
                                         (inj_root_kind == 2'd0 && inj_root_idx == 6'd63));

  assign lookup_enable = rst || lookup_written || child_fix_applied || count_fix || |key_fix;

  lpm_clock_gate u_cg_root_lookup (
    .clk       (clk),
    .enable    (lookup_enable),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      written_q <= 1'b0;
    else
      written_q <= lookup_written;
  end

  // lookup copy: reset, commit, injection, then write-back
  for (genvar i = 0; i < ROOT_KEYS; i++) begin : g_lookup_key
    always_ff @(posedge lookup_clk) begin
      if (rst)
        lookup_key_q[i] <= '0;
      else if (stg_commit)
        lookup_key_q[i] <= staging_key_q[i];
      else if (inj_key_hit[i])
        lookup_key_q[i] <= lookup_key_q[i] ^ inj_root_mask;
      else if (key_fix[i])
        lookup_key_q[i] <= key_corrected[i];
    end
  end

  for (genvar i = 0; i < ROOT_CHILDREN; i++) begin : g_lookup_child
    always_ff @(posedge lookup_clk) begin
      if (rst)
        lookup_child_q[i] <= '0;
      else if (stg_commit)
        lookup_child_q[i] <= staging_child_q[i];
      else if (inj_child_hit[i])
        lookup_child_q[i] <= lookup_child_q[i] ^ inj_root_mask[CCW-1:0];
      else if (child_fix_hit[i])
        lookup_child_q[i] <= child_fix_cw;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (rst)
      lookup_count_q <= '0;
    else if (stg_commit)
      lookup_count_q <= staging_count_q;
    else if (inj_count_hit)
      lookup_count_q <= lookup_count_q ^ inj_root_mask[NCW-1:0];
    else if (count_fix)
      lookup_count_q <= count_corrected;
  end

  // staging copy: load, else shift then write at the index
  logic staging_enable;

  assign staging_enable = rst || stg_load || stg_key_we || stg_child_we || stg_count_we ||
                          stg_ins_en || stg_del_en;

  lpm_clock_gate u_cg_root_staging (
    .clk       (clk),
    .enable    (staging_enable),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  logic [ROOT_KEYS-1:0][KCW-1:0]     shifted_key;
  logic [ROOT_CHILDREN-1:0][CCW-1:0] shifted_child;

  // an insert opens key at and child at+1, a delete closes them
  for (genvar i = 0; i < ROOT_KEYS; i++) begin : g_shift_key
    logic [KCW-1:0] below;
    logic [KCW-1:0] above;

    if (i == 0) begin : g_first
      assign below = staging_key_q[i];
    end else begin : g_below
      assign below = staging_key_q[i-1];
    end

    if (i == ROOT_KEYS - 1) begin : g_last
      assign above = staging_key_q[i];
    end else begin : g_above
      assign above = staging_key_q[i+1];
    end

    assign shifted_key[i] = (stg_ins_en && 6'(i) > stg_ins_at) ? below :
                            (stg_del_en && 6'(i) >= stg_del_at) ? above : staging_key_q[i];
  end

  for (genvar i = 0; i < ROOT_CHILDREN; i++) begin : g_shift_child
    logic [CCW-1:0] below;
    logic [CCW-1:0] above;

    if (i == 0) begin : g_first
      assign below = staging_child_q[i];
    end else begin : g_below
      assign below = staging_child_q[i-1];
    end

    if (i == ROOT_CHILDREN - 1) begin : g_last
      assign above = staging_child_q[i];
    end else begin : g_above
      assign above = staging_child_q[i+1];
    end

    assign shifted_child[i] = (stg_ins_en && 7'(i) > 7'(stg_ins_at) + 7'd1) ? below :
                              (stg_del_en && 6'(i) > stg_del_at) ? above : staging_child_q[i];
  end

  for (genvar i = 0; i < ROOT_KEYS; i++) begin : g_staging_key
    always_ff @(posedge staging_clk) begin
      if (rst)
        staging_key_q[i] <= '0;
      else if (stg_load)
        staging_key_q[i] <= lookup_key_q[i];
      else if (stg_key_we && stg_key_idx == 6'(i))
        staging_key_q[i] <= stg_key_wcw;
      else
        staging_key_q[i] <= shifted_key[i];
    end
  end

  for (genvar i = 0; i < ROOT_CHILDREN; i++) begin : g_staging_child
    always_ff @(posedge staging_clk) begin
      if (rst)
        staging_child_q[i] <= '0;
      else if (stg_load)
        staging_child_q[i] <= lookup_child_q[i];
      else if (stg_child_we && stg_child_idx == 6'(i))
        staging_child_q[i] <= stg_child_wcw;
      else
        staging_child_q[i] <= shifted_child[i];
    end
  end

  always_ff @(posedge staging_clk) begin
    if (rst)
      staging_count_q <= '0;
    else if (stg_load)
      staging_count_q <= lookup_count_q;
    else if (stg_count_we)
      staging_count_q <= stg_count_wcw;
  end

  // staging reads, key 63 does not exist and reads as zero
  logic [ROOT_CHILDREN-1:0][KCW-1:0] staging_key_read;

  assign staging_key_read = {KCW'(0), staging_key_q};
  assign stg_key_cw = staging_key_read[stg_key_idx];
  assign stg_child_cw = staging_child_q[stg_child_idx];
  assign stg_count_cw = staging_count_q;

endmodule
