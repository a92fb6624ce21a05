module lpm_free_nodes
  import lpm_pkg::*;
#(
  parameter int RELEASE_DELAY = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    l1_alloc,
  output logic [LEVEL1_PTR_W-1:0] l1_alloc_node,
  output logic                    l1_alloc_ready,
  input  logic                    leaf_alloc,
  output leaf_ptr_t               leaf_alloc_ptr,
  output logic                    leaf_alloc_ready,

  input  logic                    l1_retire,
  input  logic [LEVEL1_PTR_W-1:0] l1_retire_node,
  input  logic                    leaf_retire,
  input  leaf_ptr_t               leaf_retire_ptr,

  input  logic                    commit,
  input  logic                    abandon,

  input  logic [LEVEL1_PTR_W-1:0] l1_query_node,
  output logic                    l1_query_fresh,
  output logic                    l1_query_free,
  input  leaf_ptr_t               leaf_query_ptr,
  output logic                    leaf_query_fresh,
  output logic                    leaf_query_free,

  output logic                    release_busy,
  output logic [6:0]              free_level1_count,
  output logic [9:0]              free_leaf_count
);

  localparam int LEAVES = LEAF_BANKS * LEAF_ROWS;
  localparam int LIST_LENGTH = 8;
  localparam int LIST_W = 4;
  localparam int MAP_GROUP = 16;
  localparam int MAP_GROUP_W = 4;
  localparam int MAP_GROUPS = LEAVES / MAP_GROUP;

  logic [LEVEL1_NODES-1:0] l1_free;
  logic [LEVEL1_NODES-1:0] l1_fresh;
  logic [LEVEL1_NODES-1:0] l1_retired;
  logic [LEAVES-1:0] leaf_free;
  logic leaf_query_fresh_list;

  logic [6:0] l1_fresh_count;
  logic [6:0] l1_retired_count;

  logic [3:0] release_timer;
  logic expire;

  logic [9:0] leaf_alloc_index;
  logic [9:0] leaf_query_index;

  // lowest free node, registered
  logic [LEVEL1_PTR_W-1:0] l1_lowest;
  logic l1_any;
  logic [LEVEL1_PTR_W-1:0] l1_candidate;
  logic l1_candidate_valid;
  logic [LEAF_BANKS-1:0] bank_any;
  logic [LEAF_ROWS-1:0] bank_free;
  logic [7:0] row_lowest;
  logic row_any;
  logic [1:0] target_bank;
  logic target_valid;
  logic [7:0] row_candidate;
  logic row_candidate_valid;
  logic [1:0] row_candidate_bank;
  logic [1:0] alloc_stale;
  logic leaf_return_pending;
  logic [1:0] next_bank;
  logic [1:0] chosen_bank;
  logic chosen_valid;

  always_comb begin
    l1_lowest = '0;
    l1_any = 1'b0;
    for (int node = LEVEL1_NODES - 1; node >= 0; node--) begin
      if (l1_free[node]) begin
        l1_lowest = LEVEL1_PTR_W'(node);
        l1_any = 1'b1;
      end
    end
  end

  // leaves go round-robin over the banks: pick the bank, then its lowest free row, a cycle each
  for (genvar bank = 0; bank < LEAF_BANKS; bank++) begin : g_bank
    assign bank_any[bank] = |leaf_free[bank * LEAF_ROWS +: LEAF_ROWS];
  end

  always_comb begin
    chosen_bank = next_bank;
    chosen_valid = 1'b0;
    for (int step = LEAF_BANKS - 1; step >= 0; step--) begin
      logic [1:0] bank;
      bank = (32'(next_bank) + 32'(step) >= LEAF_BANKS) ? 2'(32'(next_bank) + 32'(step) - LEAF_BANKS)
                                                         : 2'(32'(next_bank) + 32'(step));
      if ((bank < 2'(LEAF_BANKS)) ? bank_any[bank] : 1'b0) begin
        chosen_bank = bank;
        chosen_valid = 1'b1;
      end
    end
  end

  always_comb begin
    case (target_bank)
      2'd0: bank_free = leaf_free[0 +: LEAF_ROWS];
      2'd1: bank_free = leaf_free[LEAF_ROWS +: LEAF_ROWS];
      default: bank_free = leaf_free[2 * LEAF_ROWS +: LEAF_ROWS];
    endcase
    row_lowest = '0;
    row_any = 1'b0;
    for (int row = LEAF_ROWS - 1; row >= 0; row--) begin
      if (bank_free[row]) begin
        row_lowest = 8'(row);
        row_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_candidate <= '0;
      l1_candidate_valid <= 1'b0;
      target_bank <= '0;
      target_valid <= 1'b0;
      row_candidate <= '0;
      row_candidate_valid <= 1'b0;
      row_candidate_bank <= '0;
      alloc_stale <= '0;
    end else begin
      l1_candidate <= l1_lowest;
      l1_candidate_valid <= l1_any;
      target_bank <= chosen_bank;
      target_valid <= chosen_valid;
      row_candidate <= row_lowest;
      row_candidate_valid <= row_any && target_valid;
      row_candidate_bank <= target_bank;
      alloc_stale <= {alloc_stale[0], l1_alloc || leaf_alloc};
    end
  end

  assign l1_alloc_node = l1_candidate;
  assign l1_alloc_ready = l1_candidate_valid && alloc_stale == '0;
  assign leaf_alloc_ptr.bank = row_candidate_bank;
  assign leaf_alloc_ptr.row = row_candidate;
  assign leaf_alloc_ready = row_candidate_valid && alloc_stale == '0 && !leaf_return_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_bank <= 2'd1;
    end else if (leaf_alloc) begin
      next_bank <= (leaf_alloc_ptr.bank == 2'(LEAF_BANKS - 1)) ? 2'd0 : leaf_alloc_ptr.bank + 2'd1;
    end
  end

  assign leaf_alloc_index = 10'(leaf_alloc_ptr.bank) * 10'(LEAF_ROWS) + 10'(leaf_alloc_ptr.row);
  assign leaf_query_index = 10'(leaf_query_ptr.bank) * 10'(LEAF_ROWS) + 10'(leaf_query_ptr.row);

  assign l1_query_fresh = l1_fresh[l1_query_node];
  assign l1_query_free = l1_free[l1_query_node];
  assign leaf_query_fresh = leaf_query_fresh_list;
  assign leaf_query_free = (leaf_query_index < 10'(LEAVES)) ? leaf_free[leaf_query_index] : 1'b0;

  // delayed release
  assign expire = release_timer == 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_timer <= '0;
    end else if (commit) begin
      release_timer <= 4'(RELEASE_DELAY);
    end else if (release_timer != 4'd0) begin
      release_timer <= release_timer - 4'd1;
    end
  end

  // level-1 maps
  logic [LEVEL1_NODES-1:0] l1_taken;
  logic [LEVEL1_NODES-1:0] l1_retiring;

  assign l1_taken = l1_alloc ? (LEVEL1_NODES'(1) << l1_alloc_node) : '0;
  assign l1_retiring = l1_retire ? (LEVEL1_NODES'(1) << l1_retire_node) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_free <= {{(LEVEL1_NODES-1){1'b1}}, 1'b0};
      l1_fresh <= '0;
      l1_retired <= '0;
    end else begin
      l1_free <= (l1_free & ~l1_taken) | (abandon ? l1_fresh : '0) | (expire ? l1_retired : '0);
      l1_fresh <= (commit || abandon) ? '0 : (l1_fresh | l1_taken);
      l1_retired <= (abandon || expire) ? '0 : (l1_retired | l1_retiring);
    end
  end

  logic l1_retire_new;
  assign l1_retire_new = l1_retire && !l1_retired[l1_retire_node];

  always_ff @(posedge clk) begin
    if (reset) begin
      free_level1_count <= 7'(LEVEL1_NODES - 1);
      l1_fresh_count <= '0;
      l1_retired_count <= '0;
    end else begin
      free_level1_count <= free_level1_count - 7'(l1_alloc)
                           + (abandon ? l1_fresh_count : 7'd0)
                           + (expire ? l1_retired_count : 7'd0);
      l1_fresh_count <= (commit || abandon) ? 7'd0 : l1_fresh_count + 7'(l1_alloc);
      l1_retired_count <= (abandon || expire) ? 7'd0 : l1_retired_count + 7'(l1_retire_new);
    end
  end

  // Leaves allocated or retired by the running update are kept in short lists, not in maps, to save
  // area. They go back to the free map one per cycle, so a release of n leaves ends n - 1 edges after
  // the release delay and an abandon n edges after it.
  leaf_ptr_t [LIST_LENGTH-1:0] fresh_list;
  logic [LIST_W-1:0] fresh_used;
  leaf_ptr_t [LIST_LENGTH-1:0] retired_list;
  logic [LIST_W-1:0] retired_used;
  logic returning_fresh;
  logic returning_retired;
  logic [LIST_W-1:0] return_index;
  leaf_ptr_t return_ptr;
  logic leaf_return;
  logic leaf_changing;
  logic [MAP_GROUP-1:0] leaf_change_bit;
  logic [9:0] leaf_return_index;
  logic [9:0] leaf_change_index;
  logic retire_listed;
  logic retire_new;

  always_comb begin
    leaf_query_fresh_list = 1'b0;
    retire_listed = 1'b0;
    for (int entry = 0; entry < LIST_LENGTH; entry++) begin
      if (LIST_W'(entry) < fresh_used && fresh_list[entry] == leaf_query_ptr) begin
        leaf_query_fresh_list = 1'b1;
      end
      if (LIST_W'(entry) < retired_used && retired_list[entry] == leaf_retire_ptr) begin
        retire_listed = 1'b1;
      end
    end
  end

  assign return_ptr = (return_index >= LIST_W'(LIST_LENGTH)) ? '0
                      : (returning_fresh ? fresh_list[return_index] : retired_list[return_index]);
  assign leaf_return = (returning_fresh || returning_retired) && !leaf_alloc;
  assign leaf_return_index = 10'(return_ptr.bank) * 10'(LEAF_ROWS) + 10'(return_ptr.row);
  assign leaf_return_pending = returning_fresh || returning_retired;
  assign retire_new = leaf_retire && !retire_listed;
  assign release_busy = release_timer != 4'd0 || leaf_return_pending;
  assign leaf_change_index = leaf_alloc ? leaf_alloc_index : leaf_return_index;
  assign leaf_changing = leaf_alloc || leaf_return;
  assign leaf_change_bit = MAP_GROUP'(1) << leaf_change_index[MAP_GROUP_W-1:0];

  // leaf map in groups of 16, each on its own gated clock
  for (genvar group = 0; group < MAP_GROUPS; group++) begin : g_leaf_map
    localparam logic [MAP_GROUP-1:0] GROUP_RESET = (group == 0) ? {{(MAP_GROUP-1){1'b1}}, 1'b0} : '1;
    logic group_clk;
    logic [MAP_GROUP-1:0] group_free;

    lpm_clock_gate u_cg_leaf_map (
      .clk       (clk),
      .enable    (reset || (leaf_changing && leaf_change_index[9:MAP_GROUP_W] == (10 - MAP_GROUP_W)'(group))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        group_free <= GROUP_RESET;
      end else begin
        group_free <= (group_free & ~leaf_change_bit) | (leaf_return ? leaf_change_bit : '0);
      end
    end

    assign leaf_free[group * MAP_GROUP +: MAP_GROUP] = group_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_used <= '0;
      retired_used <= '0;
      returning_fresh <= 1'b0;
      returning_retired <= 1'b0;
      return_index <= '0;
      free_leaf_count <= 10'(LEAVES - 1);
    end else begin
      free_leaf_count <= free_leaf_count - 10'(leaf_alloc) + 10'(leaf_return);
      if (leaf_alloc) begin
        fresh_used <= fresh_used + LIST_W'(1);
      end
      if (retire_new) begin
        retired_used <= retired_used + LIST_W'(1);
      end
      if (commit) begin
        fresh_used <= '0;
      end
      if (abandon) begin
        retired_used <= '0;
        returning_fresh <= fresh_used != '0;
        return_index <= '0;
      end
      if (expire) begin
        returning_retired <= retired_used != '0;
        return_index <= '0;
      end
      if (leaf_return) begin
        return_index <= return_index + LIST_W'(1);
        if (returning_fresh && return_index + LIST_W'(1) == fresh_used) begin
          returning_fresh <= 1'b0;
          fresh_used <= '0;
        end
        if (returning_retired && return_index + LIST_W'(1) == retired_used) begin
          returning_retired <= 1'b0;
          retired_used <= '0;
        end
      end
    end
  end

  logic lists_clk;

  lpm_clock_gate u_cg_leaf_lists (
    .clk       (clk),
    .enable    (reset || leaf_alloc || retire_new),
    .scan_en   (scan_en),
    .gated_clk (lists_clk)
  );

  always_ff @(posedge lists_clk) begin
    if (reset) begin
      fresh_list <= '0;
      retired_list <= '0;
    end else begin
      if (leaf_alloc) begin
        fresh_list[fresh_used] <= leaf_alloc_ptr;
      end
      if (retire_new) begin
        retired_list[retired_used] <= leaf_retire_ptr;
      end
    end
  end

  // the updater never allocates or retires while a commit or an abandon is applied
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((commit || abandon) && (l1_alloc || leaf_alloc || l1_retire || leaf_retire)));
      assert (!(l1_alloc && !l1_alloc_ready));
      assert (!(leaf_alloc && !leaf_alloc_ready));
      assert (!(leaf_alloc && fresh_used == LIST_W'(LIST_LENGTH)));
      assert (!(leaf_retire && !retire_listed && retired_used == LIST_W'(LIST_LENGTH)));
      assert (!((abandon || commit) && (returning_fresh || returning_retired)));
    end
  end

endmodule
