module updater_tb;
  import lpm_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #1 clk = ~clk;

  // dut ports
  logic q_valid;
  logic [63:0] q_word;
  logic q_pop;
  logic [31:0] slice_base = 32'h0;
  logic [31:0] slice_last = 32'hFFFF_FFFF;
  logic stg_load, stg_commit;
  logic [5:0] stg_key_idx, stg_child_idx;
  logic [38:0] stg_key_cw;
  logic [30:0] stg_child_cw;
  logic [10:0] stg_count_cw;
  logic stg_key_we, stg_child_we, stg_count_we, stg_ins_en, stg_del_en;
  logic [38:0] stg_key_wcw;
  logic [30:0] stg_child_wcw;
  logic [10:0] stg_count_wcw;
  logic [5:0] stg_ins_at, stg_del_at;
  logic slot_request, init_active;
  logic slot_level1, slot_leaf;
  logic u_l1_en, u_l1_we, u_leaf_en, u_leaf_we;
  logic [5:0] u_l1_addr;
  logic [511:0] u_l1_wcw;
  logic [1:0] u_leaf_bank;
  logic [7:0] u_leaf_row;
  logic [383:0] u_leaf_wcw;
  logic u_l1_rvalid = 1'b0, u_l1_single = 1'b0, u_l1_double = 1'b0;
  logic [493:0] u_l1_rdata = '0;
  logic u_leaf_rvalid = 1'b0, u_leaf_single = 1'b0, u_leaf_double = 1'b0;
  logic [359:0] u_leaf_rdata = '0;
  logic scrub_valid = 1'b0, scrub_level = 1'b0, scrub_accept;
  logic [9:0] scrub_addr = '0;
  logic inject_go = 1'b0, inject_busy;
  logic [31:0] inject_target = '0, inject_bits = '0;
  logic inj_root_we;
  logic [1:0] inj_root_kind;
  logic [5:0] inj_root_idx;
  logic [38:0] inj_root_mask;
  logic init_done, upd_busy, upd_done;
  logic [3:0] upd_status;
  logic [1:0] corrected_events, uncorrectable_events;
  logic [31:0] uncorr_location;
  logic uncorr_location_we;
  logic [6:0] free_level1_count;
  logic [9:0] free_leaf_count;
  logic [5:0] root_count;
  logic queue_parity_error;

  lpm_updater dut (.*, .scan_en(1'b0));

  // control outputs are never unknown once reset has been applied
  always @(posedge clk) begin
    if (!reset && $isunknown({q_pop, stg_load, stg_commit, stg_key_we, stg_child_we, stg_count_we, stg_ins_en,
                              stg_del_en, slot_request, u_l1_en, u_leaf_en, scrub_accept, inject_busy, inj_root_we,
                              init_done, upd_busy, upd_done, upd_status, corrected_events, uncorrectable_events,
                              uncorr_location_we, free_level1_count, free_leaf_count, root_count,
                              queue_parity_error, stg_key_idx, stg_child_idx})) begin
      errors++;
      $display("UNKNOWN control output at %0t", $time);
    end
  end

  // leaves are handed out round-robin over the banks
  logic [1:0] last_alloc_bank = 2'd0;
  always @(posedge clk) begin
    if (!reset && dut.u_free.leaf_alloc) begin
      if (dut.u_free.leaf_alloc_ptr.bank != ((last_alloc_bank == 2'd2) ? 2'd0 : last_alloc_bank + 2'd1)
          && free_leaf_count > 10'd300) begin
        errors++;
        $display("ROUND-ROBIN leaf bank %0d after bank %0d", dut.u_free.leaf_alloc_ptr.bank, last_alloc_bank);
      end
      last_alloc_bank <= dut.u_free.leaf_alloc_ptr.bank;
    end
  end

  // root copies
  logic [38:0] lk_key [64];
  logic [30:0] lk_child [64];
  logic [10:0] lk_count;
  logic [38:0] sg_key [64];
  logic [30:0] sg_child [64];
  logic [10:0] sg_count;

  assign stg_key_cw = sg_key[stg_key_idx];
  assign stg_child_cw = sg_child[stg_child_idx];
  assign stg_count_cw = sg_count;

  initial begin
    for (int i = 0; i < 64; i++) begin
      lk_key[i] = '0; lk_child[i] = '0; sg_key[i] = '0; sg_child[i] = '0;
    end
    lk_count = '0; sg_count = '0;
  end

  always @(posedge clk) begin
    if (stg_load) begin
      for (int i = 0; i < 64; i++) begin
        sg_key[i] <= lk_key[i]; sg_child[i] <= lk_child[i];
      end
      sg_count <= lk_count;
    end
    if (stg_commit) begin
      for (int i = 0; i < 64; i++) begin
        lk_key[i] <= sg_key[i]; lk_child[i] <= sg_child[i];
      end
      lk_count <= sg_count;
    end
    if (stg_key_we) sg_key[stg_key_idx] <= stg_key_wcw;
    if (stg_child_we) sg_child[stg_child_idx] <= stg_child_wcw;
    if (stg_count_we) sg_count <= stg_count_wcw;
    if (stg_ins_en) begin
      for (int i = 63; i >= 1; i--) if (i > stg_ins_at) sg_key[i] <= sg_key[i-1];
      for (int i = 63; i >= 1; i--) if (i > stg_ins_at + 1) sg_child[i] <= sg_child[i-1];
    end
    if (stg_del_en) begin
      for (int i = 0; i < 63; i++) if (i >= stg_del_at) sg_key[i] <= sg_key[i+1];
      for (int i = 0; i < 63; i++) if (i >= stg_del_at + 1) sg_child[i] <= sg_child[i+1];
    end
    if (inj_root_we) begin
      if (inj_root_kind == 0) lk_key[inj_root_idx] <= lk_key[inj_root_idx] ^ inj_root_mask;
      if (inj_root_kind == 1) lk_child[inj_root_idx] <= lk_child[inj_root_idx] ^ inj_root_mask[30:0];
      if (inj_root_kind == 2) lk_count <= lk_count ^ inj_root_mask[10:0];
    end
  end

  // macros
  logic [511:0] l1_mem [64];
  logic [383:0] leaf_mem [3][256];
  logic [2:0] phase = '0;
  always @(posedge clk) phase <= phase + 3'd1;
  assign slot_level1 = phase == 3'd1;
  assign slot_leaf = phase == 3'd3;

  logic [511:0] l1_read_cw;
  logic [383:0] leaf_read_cw;
  logic l1_read_pending = 1'b0, leaf_read_pending = 1'b0;
  logic [1:0] injected_l1 = 2'b0;
  int l1_writes = 0, leaf_writes = 0, l1_reads = 0, leaf_reads = 0;

  function automatic logic [1023:0] cw_data(logic [1023:0] cw, int width);
    /*verilator no_inline_task*/
    logic [1023:0] d;
    d = '0;
    for (int i = 0; i < width; i++) d[i] = cw[secded_data_position(i)];
    return d;
  endfunction

  function automatic logic [493:0] l1_data(logic [511:0] cw);
    /*verilator no_inline_task*/
    logic [1023:0] lo, hi;
    lo = cw_data(1024'(cw[255:0]), 247);
    hi = cw_data(1024'(cw[511:256]), 247);
    return {hi[246:0], lo[246:0]};
  endfunction

  function automatic logic [359:0] leaf_data(logic [383:0] cw);
    /*verilator no_inline_task*/
    logic [1023:0] a, b, c;
    a = cw_data(1024'(cw[127:0]), 120);
    b = cw_data(1024'(cw[255:128]), 120);
    c = cw_data(1024'(cw[383:256]), 120);
    return {c[119:0], b[119:0], a[119:0]};
  endfunction

  // read data passes the correctors one cycle after the macro edge
  logic [511:0] l1_held_cw;
  logic [383:0] leaf_held_cw;
  logic [493:0] l1_fixed;
  logic [359:0] leaf_fixed;
  logic [1:0] l1_single_word, l1_double_word;
  logic [2:0] leaf_single_word, leaf_double_word;

  for (genvar w = 0; w < 2; w++) begin : g_l1_dec
    lpm_secded_dec #(.DATA_W(247)) u_dec (
      .codeword (l1_held_cw[w*256 +: 256]), .data (l1_fixed[w*247 +: 247]), .corrected (),
      .single (l1_single_word[w]), .double (l1_double_word[w]));
  end
  for (genvar w = 0; w < 3; w++) begin : g_leaf_dec
    lpm_secded_dec #(.DATA_W(120)) u_dec (
      .codeword (leaf_held_cw[w*128 +: 128]), .data (leaf_fixed[w*120 +: 120]), .corrected (),
      .single (leaf_single_word[w]), .double (leaf_double_word[w]));
  end

  always @(posedge clk) begin
    u_l1_rvalid <= 1'b0;
    u_leaf_rvalid <= 1'b0;
    if (l1_read_pending) begin
      u_l1_rvalid <= 1'b1;
      u_l1_rdata <= l1_fixed;
      u_l1_single <= |l1_single_word;
      u_l1_double <= |l1_double_word;
      l1_read_pending <= 1'b0;
    end
    if (leaf_read_pending) begin
      u_leaf_rvalid <= 1'b1;
      u_leaf_rdata <= leaf_fixed;
      u_leaf_single <= |leaf_single_word;
      u_leaf_double <= |leaf_double_word;
      leaf_read_pending <= 1'b0;
    end
    if (slot_level1 && u_l1_en) begin
      if (u_l1_we) begin
        l1_mem[u_l1_addr] <= u_l1_wcw;
        l1_writes++;
      end else begin
        l1_held_cw <= l1_mem[u_l1_addr];
        l1_read_pending <= 1'b1;
        l1_reads++;
      end
    end
    if (slot_leaf && u_leaf_en) begin
      assert (u_leaf_bank != 2'd3);
      if (u_leaf_we) begin
        leaf_mem[u_leaf_bank][u_leaf_row] <= u_leaf_wcw;
        leaf_writes++;
      end else begin
        leaf_held_cw <= leaf_mem[u_leaf_bank][u_leaf_row];
        leaf_read_pending <= 1'b1;
        leaf_reads++;
      end
    end
  end

  // separator replacements reached, by level
  int replaced_level1 = 0, replaced_root = 0;
  always @(posedge clk) begin
    if (!reset && dut.state == dut.S_ROTATE) begin
      if (dut.rotate_root) replaced_root++;
      else replaced_level1++;
    end
  end

  // endpoints tested in an edit pass (specification, Reserve and refusal). lo_removed rises in the edit phase only
  // when lo is tested there; hi_removed rises there when hi1 is tested at the end of its own pass (from
  // S_L1_LOOP) or in lo's leaf (from S_LEAF_REMOVE_NEXT)
  int edit_tested_lo = 0, edit_tested_hi_own = 0, edit_tested_hi_in_lo = 0;
  logic lo_removed_q = 1'b0, hi_removed_q = 1'b0;
  logic hi_from_loop = 1'b0;
  always @(posedge clk) begin
    if (!reset && !dut.removal_phase) begin
      if (dut.lo_removed && !lo_removed_q) edit_tested_lo++;
      if (dut.hi_removed && !hi_removed_q) begin
        if (hi_from_loop) edit_tested_hi_own++;
        else edit_tested_hi_in_lo++;
      end
    end
    lo_removed_q <= dut.lo_removed;
    hi_removed_q <= dut.hi_removed;
    hi_from_loop <= dut.state == dut.S_L1_LOOP;
  end

  int corrected_total = 0, uncorrectable_total = 0;
  logic [31:0] last_location = '0;
  always @(posedge clk) begin
    corrected_total += int'(corrected_events);
    uncorrectable_total += int'(uncorrectable_events);
    if (uncorr_location_we) last_location <= uncorr_location;
  end

  // queue
  logic [63:0] queue [$];
  assign q_valid = queue.size() != 0;
  assign q_word = (queue.size() != 0) ? queue[0] : '0;
  always @(posedge clk) if (q_pop) void'(queue.pop_front());

  // reference routes
  typedef struct {
    logic [31:0] prefix;
    int len;
    logic [11:0] hop;
  } route_t;
  route_t routes [$];
  int errors = 0;

  function automatic logic [31:0] mask_of(int len);
    /*verilator no_inline_task*/
    return (len == 0) ? 32'h0 : ~((33'h1 << (32 - len)) - 1);
  endfunction

  function automatic int find_route(logic [31:0] prefix, int len);
    for (int i = 0; i < routes.size(); i++)
      if (routes[i].len == len && routes[i].prefix == (prefix & mask_of(len))) return i;
    return -1;
  endfunction

  function automatic int best_route(logic [31:0] address, int below_len);
    int best;
    best = -1;
    for (int i = 0; i < routes.size(); i++)
      if (routes[i].len < below_len && (address & mask_of(routes[i].len)) == routes[i].prefix)
        if (best < 0 || routes[i].len > routes[best].len) best = i;
    return best;
  endfunction

  // lookup through the committed tree
  function automatic logic [12:0] tree_lookup(logic [31:0] address);
    logic [1023:0] d;
    int count, index, node, j, s;
    logic [18:0] entry0, entry1, entry2;
    level1_node_t l1;
    leaf_node_t leaf;
    leaf_ptr_t ptr;
    if (address < slice_base || address > slice_last) return 13'd0;
    d = cw_data(1024'(lk_count), 6);
    count = int'(d[5:0]);
    index = 0;
    for (int i = 0; i < count; i++) begin
      d = cw_data(1024'(lk_key[i]), 32);
      if (d[31:0] <= address) index++;
    end
    d = cw_data(1024'(lk_child[index]), 25);
    node = int'(d[24:19]);
    entry0 = d[18:0];
    l1 = unpack_level1(l1_data(l1_mem[node]));
    j = 0;
    for (int i = 0; i < int'(l1.count); i++) if (l1.key[i] <= address) j++;
    entry1 = l1.entry[j];
    ptr = l1.ptr[j];
    leaf = unpack_leaf(leaf_data(leaf_mem[ptr.bank][ptr.row]));
    s = 0;
    for (int i = 0; i < int'(leaf.count); i++) if (leaf.key[i] <= address) s++;
    entry2 = leaf.entry[s];
    if (entry2[18]) return {1'b1, entry2[11:0]};
    if (entry1[18]) return {1'b1, entry1[11:0]};
    if (entry0[18]) return {1'b1, entry0[11:0]};
    return 13'd0;
  endfunction

  function automatic logic [12:0] ref_lookup(logic [31:0] address);
    int best;
    if (address < slice_base || address > slice_last) return 13'd0;
    best = best_route(address, 33);
    if (best < 0) return 13'd0;
    return {1'b1, routes[best].hop};
  endfunction

  task automatic check_address(logic [31:0] address, string what);
    logic [12:0] got, want;
    got = tree_lookup(address);
    want = ref_lookup(address);
    if (got !== want) begin
      errors++;
      if (errors < 20)
        $display("MISMATCH %s at %h: tree %h, reference %h", what, address, got, want);
    end
  endtask

  task automatic check_all(string what, int random_count);
    for (int i = 0; i < routes.size(); i++) begin
      logic [31:0] lo;
      logic [32:0] hi1;
      lo = routes[i].prefix;
      hi1 = {1'b0, lo} + (33'h1 << (32 - routes[i].len));
      check_address(lo, what);
      check_address(lo - 1, what);
      check_address(hi1[31:0], what);
      check_address(32'(hi1 - 1), what);
      check_address(lo + 32'($urandom_range(0, 1000)), what);
    end
    for (int i = 0; i < random_count; i++) check_address($urandom(), what);
  endtask

  // one update through the queue, returns the status
  int cycles_total = 0;
  int kind_cycles [2] = '{0, 0};
  int kind_count [2] = '{0, 0};
  int kind_max [2] = '{0, 0};
  int updates_total = 0;
  int taken_max [2][2] = '{'{0, 0}, '{0, 0}};
  task automatic run_update(logic op_delete, logic [31:0] prefix, int len, logic [11:0] hop,
                            int cover_len, logic cover_valid, output logic [3:0] status);
    logic [62:0] payload;
    int start;
    payload = {op_delete, prefix, 6'(len), hop, 6'(cover_len), cover_valid, 5'd0};
    if (updates_total == dump_at) dump_tree("before");
    queue.push_back({^payload, payload});
    start = $time;
    begin
      int start_free [2];
      int least_free [2];
      start_free = '{int'(free_level1_count), int'(free_leaf_count)};
      least_free = start_free;
      @(posedge clk);
      while (!upd_done) begin
        @(posedge clk);
        if (int'(free_level1_count) < least_free[0]) least_free[0] = int'(free_level1_count);
        if (int'(free_leaf_count) < least_free[1]) least_free[1] = int'(free_leaf_count);
      end
      // nodes taken by one update, against the reserve that the refusal rule keeps
      for (int level = 0; level < 2; level++) begin
        if (start_free[level] - least_free[level] > taken_max[op_delete][level])
          taken_max[op_delete][level] = start_free[level] - least_free[level];
      end
      if (start_free[0] - least_free[0] > RESERVE_LEVEL1 || start_free[1] - least_free[1] > RESERVE_LEAVES) begin
        errors++;
        $display("RESERVE %s %h/%0d took %0d level-1 nodes and %0d leaves", op_delete ? "delete" : "insert", prefix,
                 len, start_free[0] - least_free[0], start_free[1] - least_free[1]);
      end
    end
    status = upd_status;
    if (updates_total == dump_at) dump_tree("after");
    if (verbose) $display("op %0d %s %h/%0d hop %h cover %0d/%0d -> status %0d", updates_total,
                          op_delete ? "del" : "ins", prefix, len, hop, cover_valid, cover_len, status);
    cycles_total += ($time - start) / 2;
    updates_total++;
    if (status == STATUS_OK) begin
      kind_cycles[op_delete] += ($time - start) / 2;
      kind_count[op_delete]++;
      if (($time - start) / 2 > kind_max[op_delete]) kind_max[op_delete] = ($time - start) / 2;
    end
    while (dut.u_free.release_busy) @(posedge clk);
  endtask

  task automatic do_insert(logic [31:0] prefix, int len, logic [11:0] hop);
    logic [3:0] status;
    logic [3:0] expect_status;
    logic [31:0] lo;
    logic [32:0] hi1;
    int before_l1, before_leaf, before_root;
    lo = prefix & mask_of(len);
    hi1 = {1'b0, lo} + (33'h1 << (32 - len));
    before_l1 = free_level1_count;
    before_leaf = free_leaf_count;
    before_root = root_count;
    run_update(1'b0, prefix, len, hop, 0, 1'b0, status);
    if (len > 32) expect_status = STATUS_BAD_LENGTH;
    else if (hi1 <= {1'b0, slice_base} || lo > slice_last) expect_status = STATUS_OUTSIDE;
    else if (before_l1 < 12 || before_leaf < 12 || before_root > 61) expect_status = STATUS_FULL;
    else expect_status = STATUS_OK;
    if (status == STATUS_FULL) full_seen++;
    if (status != expect_status) begin
      errors++;
      $display("STATUS insert %h/%0d: got %0d expected %0d", prefix, len, status, expect_status);
    end
    if (status == STATUS_OK) begin
      int found;
      found = find_route(prefix, len);
      if (found >= 0) routes[found].hop = hop;
      else routes.push_back('{prefix & mask_of(len), len, hop});
    end
  endtask

  task automatic do_delete(logic [31:0] prefix, int len);
    logic [3:0] status;
    int found, covering;
    logic [31:0] lo;
    logic [32:0] hi1;
    lo = prefix & mask_of(len);
    hi1 = {1'b0, lo} + (33'h1 << (32 - len));
    found = find_route(prefix, len);
    covering = best_route(lo, len);
    if (covering >= 0)
      run_update(1'b1, prefix, len, routes[covering].hop, routes[covering].len, 1'b1, status);
    else
      run_update(1'b1, prefix, len, 12'h0, 0, 1'b0, status);
    if (hi1 <= {1'b0, slice_base} || lo > slice_last) begin
      if (status != STATUS_OUTSIDE) begin
        errors++;
        $display("STATUS delete %h/%0d: got %0d expected OUTSIDE", prefix, len, status);
      end
    end else if (found < 0) begin
      if (status != STATUS_NOT_FOUND) begin
        errors++;
        $display("STATUS delete %h/%0d: got %0d expected NOT_FOUND", prefix, len, status);
      end
    end else begin
      if (status != STATUS_OK && status != STATUS_NOT_FOUND) begin
        errors++;
        $display("STATUS delete %h/%0d: got %0d", prefix, len, status);
      end
      routes.delete(found);
    end
  endtask

  // every node in use is reachable from the committed root exactly once
  task automatic check_nodes(string what);
    logic [1023:0] d;
    int count, nodes, leaves;
    bit seen_node [64];
    bit seen_leaf [768];
    level1_node_t l1;
    leaf_ptr_t ptr;
    nodes = 0;
    leaves = 0;
    d = cw_data(1024'(lk_count), 6);
    count = int'(d[5:0]);
    for (int i = 0; i <= count; i++) begin
      int node;
      d = cw_data(1024'(lk_child[i]), 25);
      node = int'(d[24:19]);
      if (seen_node[node]) begin
        errors++;
        $display("NODES %s: level-1 node %0d reached twice", what, node);
      end
      seen_node[node] = 1'b1;
      nodes++;
      l1 = unpack_level1(l1_data(l1_mem[node]));
      for (int j = 0; j <= int'(l1.count); j++) begin
        ptr = l1.ptr[j];
        if (seen_leaf[ptr.bank * 256 + ptr.row]) begin
          errors++;
          $display("NODES %s: leaf %0d/%0d reached twice", what, ptr.bank, ptr.row);
        end
        seen_leaf[ptr.bank * 256 + ptr.row] = 1'b1;
        leaves++;
      end
    end
    if (64 - nodes != free_level1_count || 768 - leaves != free_leaf_count) begin
      errors++;
      $display("NODES %s: %0d level-1 nodes and %0d leaves reachable, free counts %0d and %0d", what, nodes, leaves,
               free_level1_count, free_leaf_count);
    end
  endtask

  function automatic int popcount(logic [511:0] value);
    int n;
    n = 0;
    for (int i = 0; i < 512; i++) n += int'(value[i]);
    return n;
  endfunction

  task automatic inject(logic [31:0] target, logic [31:0] bits);
    @(negedge clk);
    inject_target = target;
    inject_bits = bits;
    inject_go = 1'b1;
    @(negedge clk);
    inject_go = 1'b0;
    @(posedge clk);
    while (inject_busy) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic scrub(logic level, logic [9:0] address);
    @(negedge clk);
    scrub_level = level;
    scrub_addr = address;
    scrub_valid = 1'b1;
    @(posedge clk);
    while (!scrub_accept) @(posedge clk);
    @(negedge clk);
    scrub_valid = 1'b0;
    repeat (40) @(posedge clk);
  endtask

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR TEST %s", what);
    end
  endtask

  task automatic run_error_test();
    logic [511:0] before_l1;
    logic [383:0] before_leaf;
    logic [1023:0] d;
    int node, corrected0, uncorrectable0, free_l1, free_leaf;
    logic [3:0] status;
    do_insert(32'h0A000000, 8, 12'h111);
    do_insert(32'h0A010000, 16, 12'h222);
    do_insert(32'h0A010100, 24, 12'h333);
    check_all("error setup", 10);
    d = cw_data(1024'(lk_child[0]), 25);
    node = int'(d[24:19]);

    // single error injected into level-1 word 1, then scrubbed
    before_l1 = l1_mem[node];
    inject((32'(node) << 8) | 32'h6, 32'd7);
    expect_true(popcount(l1_mem[node] ^ before_l1) == 1 && (l1_mem[node] ^ before_l1) == (512'h1 << 263),
                "level-1 injection flips bit 7 of word 1");
    corrected0 = corrected_total;
    scrub(1'b0, 10'(node));
    expect_true(l1_mem[node] == before_l1, "scrub restores the level-1 word");
    expect_true(corrected_total == corrected0 + 1, "scrub counts one correction");

    // double error into the leaf of 0A010100: the next update through it is abandoned
    begin
      level1_node_t l1;
      leaf_ptr_t ptr;
      int j;
      l1 = unpack_level1(l1_data(l1_mem[node]));
      j = 0;
      for (int i = 0; i < int'(l1.count); i++) if (l1.key[i] <= 32'h0A010100) j++;
      ptr = l1.ptr[j];
      before_leaf = leaf_mem[ptr.bank][ptr.row];
      inject((32'(ptr.row) << 8) | (32'(ptr.bank) << 4) | (32'd2 << 2) | 32'd3, 32'h8014_0003);
      expect_true(popcount(512'(leaf_mem[ptr.bank][ptr.row] ^ before_leaf)) == 2, "leaf double injection");
      free_l1 = free_level1_count;
      free_leaf = free_leaf_count;
      uncorrectable0 = uncorrectable_total;
      run_update(1'b0, 32'h0A010180, 25, 12'h444, 0, 1'b0, status);
      expect_true(status == STATUS_UNCORRECTABLE, "update through a double error is UNCORRECTABLE");
      expect_true(free_level1_count == free_l1 && free_leaf_count == free_leaf, "abandoned update returns its nodes");
      expect_true(uncorrectable_total == uncorrectable0 + 1, "one uncorrectable count");
      expect_true(last_location == {1'b1, 15'b0, ptr.row, 4'b0, 2'(ptr.bank), 2'd2}, "location of the leaf");
      // repair the word the way a reload would
      leaf_mem[ptr.bank][ptr.row] = before_leaf;
      check_all("after abandon", 10);
    end

    // root injection goes to the lookup copy
    begin
      logic [38:0] before_key;
      before_key = lk_key[0];
      inject(32'h0, 32'd4);
      expect_true((lk_key[0] ^ before_key) == 39'h10, "root key injection");
      lk_key[0] = before_key;
    end

    // a scrub of a free leaf is dropped without a slot access
    begin
      int reads0;
      reads0 = leaf_reads;
      scrub(1'b1, {2'd2, 8'd200});
      expect_true(leaf_reads == reads0, "scrub of a free leaf is dropped");
    end

    // single error in a span word is corrected by the next update that reads the leaf
    begin
      level1_node_t l1;
      leaf_ptr_t ptr;
      int j;
      d = cw_data(1024'(lk_child[0]), 25);
      node = int'(d[24:19]);
      l1 = unpack_level1(l1_data(l1_mem[node]));
      j = 0;
      for (int i = 0; i < int'(l1.count); i++) if (l1.key[i] <= 32'h0A010100) j++;
      ptr = l1.ptr[j];
      inject((32'(ptr.row) << 8) | (32'(ptr.bank) << 4) | (32'd2 << 2) | 32'd3, 32'd11);
      corrected0 = corrected_total;
      do_insert(32'h0A010180, 25, 12'h444);
      expect_true(corrected_total >= corrected0 + 1, "update read corrects the span word");
      check_all("after corrected update", 10);
    end

    // queue parity
    begin
      logic [62:0] payload;
      payload = {1'b0, 32'h0B000000, 6'd8, 12'h1, 6'd0, 1'b0, 5'd0};
      queue.push_back({~^payload, payload});
      @(posedge clk);
      while (!upd_done) @(posedge clk);
      expect_true(upd_status == STATUS_PARITY, "parity error status");
    end
    check_all("errors end", 10);
  endtask

  // scrub requests held high throughout
  int scrubs_taken = 0;
  always @(posedge clk) if (scrub_accept) scrubs_taken++;

  // cycles from now until the queue word is taken, or the limit
  task automatic wait_pop(int limit, string what);
    int cycles = 0;
    while (!q_pop && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    expect_true(q_pop, $sformatf("%s: queue word taken within %0d cycles", what, limit));
    if (verbose) $display("%s: queue word taken after %0d cycles", what, cycles);
    if (!q_pop) scrub_valid = 1'b0;
    while (!upd_done) @(posedge clk);
  endtask

  // the word may arrive during a scrub, and then waits for that scrub, one injection and one more scrub,
  // two slots each, at most 48 cycles; 8 more cover the slot phase
  localparam int POP_LIMIT = 56;

  task automatic run_scrub_test();
    logic [1023:0] d;
    logic [511:0] before_l1;
    logic [62:0] payload;
    int node, taken0;
    do_insert(32'h0A000000, 8, 12'h111);
    do_insert(32'h0A010000, 16, 12'h222);
    payload = {1'b0, 32'h0A000000, 6'd40, 12'h111, 6'd0, 1'b0, 5'd0};

    // a free leaf, which no scrub serves, then a level-1 node in use, read and written back
    for (int kind = 0; kind < 2; kind++) begin
      d = cw_data(1024'(lk_child[0]), 25);
      node = int'(d[24:19]);
      before_l1 = l1_mem[node];
      @(negedge clk);
      scrub_level = kind == 0;
      scrub_addr = (kind == 0) ? {2'd2, 8'd200} : 10'(node);
      scrub_valid = 1'b1;
      repeat (20) @(posedge clk);
      taken0 = scrubs_taken;
      repeat (80) @(posedge clk);
      expect_true(scrubs_taken - taken0 >= ((kind == 0) ? 20 : 4), "scrubs served back to back with nothing waiting");

      @(negedge clk);
      queue.push_back({^payload, payload});
      wait_pop(POP_LIMIT, "bad length under scrubs");
      expect_true(upd_status == STATUS_BAD_LENGTH, "bad length status under scrubs");

      // an injection and a queue word together
      @(negedge clk);
      inject_target = (32'(node) << 8) | 32'h6;
      inject_bits = 32'd7;
      inject_go = 1'b1;
      queue.push_back({^payload, payload});
      @(negedge clk);
      inject_go = 1'b0;
      wait_pop(POP_LIMIT, "injection and queue word under scrubs");
      expect_true(!inject_busy, "injection served before the queue word");
      if (kind == 1) expect_true(l1_mem[node] == before_l1, "held scrub repairs the injected word before the queue word");
      l1_mem[node] = before_l1;

      taken0 = scrubs_taken;
      do_insert(32'h0A020000, 16, 12'h333);
      expect_true(scrubs_taken > taken0, "scrubs served during an update's run");
      do_delete(32'h0A020000, 16);
      check_all($sformatf("scrubs %0d", kind), 10);
    end
    @(negedge clk);
    scrub_valid = 1'b0;
    repeat (40) @(posedge clk);
  endtask

  task automatic dump_tree(string what);
    logic [1023:0] d;
    int count;
    level1_node_t l1;
    leaf_node_t leaf;
    leaf_ptr_t ptr;
    d = cw_data(1024'(lk_count), 6);
    count = int'(d[5:0]);
    $display("TREE %s: root count %0d", what, count);
    for (int i = 0; i <= count; i++) begin
      int node;
      logic [18:0] entry;
      d = cw_data(1024'(lk_child[i]), 25);
      node = int'(d[24:19]);
      entry = d[18:0];
      if (i > 0) begin
        d = cw_data(1024'(lk_key[i-1]), 32);
        $display("  root key %h", d[31:0]);
      end
      $display("  child %0d node %0d entry %h", i, node, entry);
      l1 = unpack_level1(l1_data(l1_mem[node]));
      for (int j = 0; j <= int'(l1.count); j++) begin
        if (j > 0) $display("    l1 key %h", l1.key[j-1]);
        ptr = l1.ptr[j];
        $display("    l1 child %0d leaf %0d/%0d entry %h", j, ptr.bank, ptr.row, l1.entry[j]);
        leaf = unpack_leaf(leaf_data(leaf_mem[ptr.bank][ptr.row]));
        for (int k = 0; k <= int'(leaf.count); k++) begin
          if (k > 0) $display("        leaf key %h", leaf.key[k-1]);
          $display("      span %0d entry %h", k, leaf.entry[k]);
        end
      end
    end
  endtask

  function automatic bit covers_range(logic [18:0] entry, logic [32:0] low, logic [32:0] high);
    logic [31:0] m;
    m = mask_of(int'(entry[17:12]));
    return (low[31:0] & m) == (32'(high - 33'd1) & m);
  endfunction

  // highest-entry rule and sorted keys inside every range
  task automatic check_rules(string what);
    logic [1023:0] d;
    int count;
    level1_node_t l1;
    leaf_node_t leaf;
    leaf_ptr_t ptr;
    logic [32:0] root_low, root_high, l1_low, l1_high, previous;
    d = cw_data(1024'(lk_count), 6);
    count = int'(d[5:0]);
    root_low = {1'b0, slice_base};
    for (int i = 0; i <= count; i++) begin
      int node;
      logic [18:0] entry0;
      d = cw_data(1024'(lk_child[i]), 25);
      node = int'(d[24:19]);
      entry0 = d[18:0];
      if (i < count) begin
        d = cw_data(1024'(lk_key[i]), 32);
        root_high = {1'b0, d[31:0]};
      end else begin
        root_high = {1'b0, slice_last} + 33'd1;
      end
      if (root_high <= root_low) begin
        errors++;
        $display("RULE %s: root key %0d out of order", what, i);
      end
      l1 = unpack_level1(l1_data(l1_mem[node]));
      l1_low = root_low;
      for (int j = 0; j <= int'(l1.count); j++) begin
        l1_high = (j < int'(l1.count)) ? {1'b0, l1.key[j]} : root_high;
        if (l1_high <= l1_low) begin
          errors++;
          $display("RULE %s: level-1 node %0d key %0d out of range", what, node, j);
        end
        if (l1.entry[j][18] && covers_range(l1.entry[j], root_low, root_high)) begin
          errors++;
          $display("RULE %s: level-1 node %0d child %0d holds %h covering its root child %0d", what, node, j,
                   l1.entry[j], i);
        end
        ptr = l1.ptr[j];
        leaf = unpack_leaf(leaf_data(leaf_mem[ptr.bank][ptr.row]));
        previous = l1_low;
        for (int k = 0; k <= int'(leaf.count); k++) begin
          logic [32:0] high;
          high = (k < int'(leaf.count)) ? {1'b0, leaf.key[k]} : l1_high;
          if (high <= previous) begin
            errors++;
            $display("RULE %s: leaf %0d/%0d key %0d out of range", what, ptr.bank, ptr.row, k);
          end
          if (leaf.entry[k][18] && covers_range(leaf.entry[k], l1_low, l1_high)) begin
            errors++;
            $display("RULE %s: leaf %0d/%0d span %0d holds %h covering its level-1 child", what, ptr.bank,
                     ptr.row, k, leaf.entry[k]);
          end
          previous = high;
        end
        l1_low = l1_high;
      end
      root_low = root_high;
    end
  endtask

  // every stored key is the lo or hi1 of an installed route, so none is redundant
  function automatic bit is_endpoint(logic [31:0] key);
    for (int i = 0; i < routes.size(); i++) begin
      logic [32:0] hi1;
      hi1 = {1'b0, routes[i].prefix} + (33'h1 << (32 - routes[i].len));
      if (routes[i].prefix == key || hi1 == {1'b0, key}) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_endpoints(string what);
    logic [1023:0] d;
    int count;
    level1_node_t l1;
    leaf_node_t leaf;
    leaf_ptr_t ptr;
    d = cw_data(1024'(lk_count), 6);
    count = int'(d[5:0]);
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        d = cw_data(1024'(lk_key[i]), 32);
        if (!is_endpoint(d[31:0])) begin
          errors++;
          $display("REDUNDANT %s: root key %0d (%h)", what, i, d[31:0]);
        end
      end
      d = cw_data(1024'(lk_child[i]), 25);
      l1 = unpack_level1(l1_data(l1_mem[int'(d[24:19])]));
      for (int j = 0; j <= int'(l1.count); j++) begin
        if (j < int'(l1.count) && !is_endpoint(l1.key[j])) begin
          errors++;
          $display("REDUNDANT %s: level-1 node %0d key %0d (%h)", what, int'(d[24:19]), j, l1.key[j]);
        end
        ptr = l1.ptr[j];
        leaf = unpack_leaf(leaf_data(leaf_mem[ptr.bank][ptr.row]));
        for (int k = 0; k < int'(leaf.count); k++) begin
          if (!is_endpoint(leaf.key[k])) begin
            errors++;
            $display("REDUNDANT %s: leaf %0d/%0d key %0d (%h)", what, ptr.bank, ptr.row, k, leaf.key[k]);
          end
        end
      end
    end
  endtask

  // with no route installed the tree is the one that initialisation leaves
  task automatic check_initial(string what);
    logic [1023:0] d;
    level1_node_t l1;
    leaf_node_t leaf;
    d = cw_data(1024'(lk_count), 6);
    l1 = unpack_level1(l1_data(l1_mem[int'(cw_data(1024'(lk_child[0]), 25) >> 19) & 63]));
    leaf = unpack_leaf(leaf_data(leaf_mem[l1.ptr[0].bank][l1.ptr[0].row]));
    if (d[5:0] != 6'd0 || root_count != 6'd0 || l1.count != '0 || leaf.count != '0
        || free_level1_count != 7'd63 || free_leaf_count != 10'd767) begin
      errors++;
      $display("NOT INITIAL %s: root keys %0d, level-1 keys %0d, leaf keys %0d, free level-1 %0d, free leaves %0d",
               what, d[5:0], l1.count, leaf.count, free_level1_count, free_leaf_count);
    end
  endtask

  // rounds of host inserts, then deletes of the same hosts in random order
  task automatic run_churn(int rounds, int hosts);
    logic [31:0] installed [$];
    for (int round = 0; round < rounds; round++) begin
      installed.delete();
      while (installed.size() < hosts) begin
        logic [31:0] host;
        host = $urandom_range(0, 1) ? $urandom() : (region | 32'($urandom_range(0, 4095)));
        if (find_route(host, 32) < 0) begin
          do_insert(host, 32, 12'h1);
          installed.push_back(host);
          check_endpoints($sformatf("round %0d insert", round));
        end
      end
      installed.shuffle();
      foreach (installed[i]) begin
        do_delete(installed[i], 32);
        check_endpoints($sformatf("round %0d delete", round));
        if (!no_check) begin
          check_all($sformatf("round %0d delete", round), 2);
          check_nodes($sformatf("round %0d delete", round));
          check_rules($sformatf("round %0d delete", round));
        end
      end
      check_initial($sformatf("after round %0d", round));
      if (errors > 20) break;
    end
  endtask

  // hosts under a covering route of every length, whose endpoints show that route on both sides once they go
  task automatic run_cover(int hosts);
    for (int length = 1; length <= 31; length++) begin
      logic [31:0] covering;
      logic [31:0] installed [$];
      covering = region & mask_of(length);
      do_insert(covering, length, 12'(length));
      installed.delete();
      while (installed.size() < hosts && installed.size() < (1 << (32 - length)) - 2) begin
        logic [31:0] host;
        host = covering | (32'($urandom()) & ~mask_of(length));
        if (host != covering && host != 32'(({1'b0, covering} + (33'h1 << (32 - length))) - 33'd1)
            && find_route(host, 32) < 0) begin
          do_insert(host, 32, 12'h1);
          installed.push_back(host);
        end
      end
      installed.shuffle();
      foreach (installed[i]) begin
        do_delete(installed[i], 32);
        check_endpoints($sformatf("cover /%0d", length));
      end
      check_all($sformatf("cover /%0d", length), 4);
      check_rules($sformatf("cover /%0d", length));
      do_delete(covering, length);
      check_initial($sformatf("cover /%0d deleted", length));
      if (errors > 20) break;
    end
  endtask

  // whether the committed root holds the key as a separator
  function automatic bit root_key_is(logic [31:0] key);
    logic [1023:0] d;
    int count;
    d = cw_data(1024'(lk_count), 6);
    count = int'(d[5:0]);
    for (int i = 0; i < count; i++) begin
      d = cw_data(1024'(lk_key[i]), 32);
      if (d[31:0] == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A root separator that a delete makes redundant is replaced by the first key of the leaf to its right, and
  // the level-1 node to its right then lies inside a route that its children hold (specification, Endpoint
  // redundancy and Shrink). The inserts below leave 0A7F_0000, the lo of 0A7F_0000/16, as the root key in front
  // of the level-1 node [0A7F_0000, 0A88_0000) of four leaves, the last three of which lie inside 0A80_0000/9
  // and hold it. The delete of the /16 makes 0A80_0000 the root key; the node then lies inside the /9, which
  // must be hoisted into its root child entry while every leaf entry that held it inherits (check_rules). The
  // delete of the /9 must then leave no trace. The whole-block bench runs the same sequence (split_merge run).
  task automatic run_shrink_root();
    for (int i = 14; i >= 0; i--) do_insert(32'h0A81_0000 + 32'(i) * 32'h1_0000, 24, 12'h200 + 12'(i));
    do_insert(32'h0A80_0000, 9, 12'h0F0);
    do_insert(32'h0A7F_0000, 16, 12'h0D0);
    for (int i = 5; i >= 0; i--) do_insert(32'h0A10_0000 + 32'(i) * 32'h1_0000, 24, 12'h100 + 12'(i));
    if (verbose) dump_tree("shrink_root filled");
    if (!root_key_is(32'h0A7F_0000) || root_key_is(32'h0A80_0000)) begin
      errors++;
      $display("SHAPE shrink_root: 0A7F_0000 is not a root key or 0A80_0000 is, so the case tests no root shrink");
    end
    check_rules("shrink_root filled");
    do_delete(32'h0A7F_0000, 16);
    if (verbose) dump_tree("shrink_root /16 deleted");
    if (root_key_is(32'h0A7F_0000) || !root_key_is(32'h0A80_0000)) begin
      errors++;
      $display("SHAPE shrink_root: the delete of the /16 did not replace root key 0A7F_0000 by 0A80_0000");
    end
    check_rules("shrink_root /16 deleted");
    check_endpoints("shrink_root /16 deleted");
    check_all("shrink_root /16 deleted", 4);
    do_delete(32'h0A80_0000, 9);
    check_rules("shrink_root /9 deleted");
    check_endpoints("shrink_root /9 deleted");
    check_all("shrink_root /9 deleted", 4);
    // an address outside the /24 routes in each /16 of the node
    for (int i = 0; i < 8; i++) check_address(32'h0A80_8000 + 32'(i) * 32'h1_0000, "shrink_root /9 deleted");
    while (routes.size() > 0) do_delete(routes[0].prefix, routes[0].len);
    check_rules("shrink_root emptied");
    check_initial("shrink_root emptied");
  endtask

  string test_name;
  int seed;
  int operations;
  logic [31:0] region;
  bit no_check;
  bit verbose;
  int dump_at;
  int delete_percent;
  int check_every;
  int full_seen = 0;

  function automatic logic [31:0] random_prefix();
    case ($urandom_range(0, 4))
      0: return region | 32'($urandom_range(0, 255) << 8);
      3: return slice_edge();
      1: return region | 32'($urandom_range(0, 65535));
      2: return region | 32'($urandom_range(0, 15) << 12);
      default: return $urandom();
    endcase
  endfunction

  // prefixes around the slice boundaries
  function automatic logic [31:0] slice_edge();
    logic [31:0] edges [6];
    edges = '{slice_base, slice_base - 32'h100, slice_last - 32'hFF, slice_last + 32'h1, slice_base + 32'h8000,
              slice_last - 32'h7FFF};
    return edges[$urandom_range(0, 5)];
  endfunction

  function automatic int random_len();
    /*verilator no_inline_task*/
    int lengths [9] = '{8, 12, 16, 20, 22, 24, 26, 28, 32};
    if ($urandom_range(0, 40) == 0) return 0;
    return lengths[$urandom_range(0, 8)];
  endfunction

  initial begin
    logic [3:0] status;
    int init_cycles;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ops=%d", operations)) operations = 400;
    no_check = $test$plusargs("nocheck");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("dump_at=%d", dump_at)) dump_at = -1;
    if (!$value$plusargs("delete_percent=%d", delete_percent)) delete_percent = 35;
    if (!$value$plusargs("check_every=%d", check_every)) check_every = 1;
    void'($urandom(seed));
    region = 32'h0A00_0000;
    if (test_name == "slice") begin
      slice_base = 32'h0A10_0000;
      slice_last = 32'h0A3F_FFFF;
      region = 32'h0A20_0000;
    end
    repeat (3) @(posedge clk);
    reset = 1'b0;
    init_cycles = 0;
    while (!init_done) begin
      @(posedge clk);
      init_cycles++;
    end
    $display("init took %0d cycles", init_cycles);
    if (init_cycles > 64) begin
      errors++;
      $display("init too slow");
    end
    repeat (10) @(posedge clk);
    check_all("empty", 20);

    if (test_name == "errors") begin
      run_error_test();
    end else if (test_name == "scrubs") begin
      run_scrub_test();
    end else if (test_name == "churn") begin
      int rounds;
      int hosts;
      if (!$value$plusargs("rounds=%d", rounds)) rounds = 6;
      if (!$value$plusargs("hosts=%d", hosts)) hosts = 40;
      run_churn(rounds, hosts);
    end else if (test_name == "shrink_root") begin
      run_shrink_root();
    end else if (test_name == "cover") begin
      int hosts;
      if (!$value$plusargs("hosts=%d", hosts)) hosts = 24;
      run_cover(hosts);
    end else if (test_name == "basic") begin
      do_insert(32'h0A000000, 8, 12'h111);
      check_all("one", 20);
      do_insert(32'h0A010000, 16, 12'h222);
      check_all("two", 20);
      do_insert(32'h0A010100, 24, 12'h333);
      check_all("three", 20);
      do_insert(32'h00000000, 0, 12'h444);
      check_all("default", 20);
      do_delete(32'h0A010000, 16);
      check_all("del16", 20);
      do_delete(32'h0A000000, 8);
      check_all("del8", 20);
      do_delete(32'h0A010100, 24);
      do_delete(32'h00000000, 0);
      check_all("empty again", 20);
      do_delete(32'h0A010100, 24);
      do_insert(32'h0A010100, 40, 12'h555);
    end else begin
      for (int op = 0; op < operations; op++) begin
        if (routes.size() > 0 && $urandom_range(0, 99) < delete_percent) begin
          int pick;
          pick = $urandom_range(0, routes.size() - 1);
          do_delete(routes[pick].prefix, routes[pick].len);
        end else if ($urandom_range(0, 99) < 3) begin
          do_delete(random_prefix(), random_len());
        end else begin
          do_insert(random_prefix(), random_len(), 12'($urandom()));
        end
        if (!no_check && op % check_every == 0) begin
          check_endpoints($sformatf("op %0d", op));
          check_all($sformatf("op %0d", op), 4);
          check_nodes($sformatf("op %0d", op));
          check_rules($sformatf("op %0d", updates_total - 1));
        end
        if (errors > 20) break;
      end
      while (routes.size() > 0) begin
        do_delete(routes[0].prefix, routes[0].len);
        if (!no_check && routes.size() % check_every == 0) begin
          check_all("drain", 2);
          check_endpoints("drain");
          check_rules("drain");
        end
        if (errors > 20) break;
      end
    end
    check_nodes("end");
    check_rules("end");
    if (test_name != "errors") check_endpoints("end");
    if (test_name != "errors" && routes.size() == 0) check_initial("end");
    $display("routes %0d, root keys %0d, free level-1 %0d, free leaves %0d", routes.size(), root_count,
             free_level1_count, free_leaf_count);
    $display("FULL refusals %0d", full_seen);
    $display("separators replaced: %0d level-1, %0d root", replaced_level1, replaced_root);
    $display("most nodes taken by one insert %0d level-1 and %0d leaves, by one delete %0d and %0d", taken_max[0][0],
             taken_max[0][1], taken_max[1][0], taken_max[1][1]);
    $display("committed inserts %0d, mean %0d, max %0d cycles; committed deletes %0d, mean %0d, max %0d cycles",
             kind_count[0], kind_count[0] ? kind_cycles[0] / kind_count[0] : 0, kind_max[0],
             kind_count[1], kind_count[1] ? kind_cycles[1] / kind_count[1] : 0, kind_max[1]);
    $display("endpoints tested in an edit pass: lo %0d, hi1 %0d in its own pass and %0d in lo's leaf, of %0d committed deletes",
             edit_tested_lo, edit_tested_hi_own, edit_tested_hi_in_lo, kind_count[1]);
    $display("updates %0d, mean cycles per update %0d, slot accesses l1 %0d/%0d leaf %0d/%0d", updates_total,
             updates_total ? cycles_total / updates_total : 0, l1_reads, l1_writes, leaf_reads, leaf_writes);
    // a run of ten or more deletes must test some lo and some hi1 in their own edit passes; without it each
    // endpoint takes a removal walk, which keeps the tree right but slows every delete
    if (kind_count[1] >= 10 && (edit_tested_lo == 0 || edit_tested_hi_own == 0)) begin
      $display("ERROR: %0d committed deletes and no lo or no hi1 tested in its own edit pass", kind_count[1]);
      errors++;
    end
    if (errors == 0) $display("UNIT PASS");
    else $fatal(1, "UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "UNIT FAIL (watchdog)");
  end
endmodule
