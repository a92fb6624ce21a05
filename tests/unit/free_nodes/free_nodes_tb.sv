module free_nodes_tb;
  import lpm_pkg::*;

  localparam int LEAVES = LEAF_BANKS * LEAF_ROWS;
  localparam int OFFER_CYCLES = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #1 clk = ~clk;

  logic l1_alloc = 1'b0;
  logic [LEVEL1_PTR_W-1:0] l1_alloc_node;
  logic l1_alloc_ready;
  logic leaf_alloc = 1'b0;
  leaf_ptr_t leaf_alloc_ptr;
  logic leaf_alloc_ready;
  logic l1_retire = 1'b0;
  logic [LEVEL1_PTR_W-1:0] l1_retire_node = '0;
  logic leaf_retire = 1'b0;
  leaf_ptr_t leaf_retire_ptr = '0;
  logic commit = 1'b0;
  logic abandon = 1'b0;
  logic [LEVEL1_PTR_W-1:0] l1_query_node = '0;
  logic l1_query_fresh, l1_query_free;
  leaf_ptr_t leaf_query_ptr = '0;
  logic leaf_query_fresh, leaf_query_free;
  logic release_busy;
  logic [6:0] free_level1_count;
  logic [9:0] free_leaf_count;

  lpm_free_nodes dut (.*, .scan_en(1'b0));

  int errors = 0;
  bit leaf_taken [LEAVES];
  bit node_taken [LEVEL1_NODES];

  task automatic error(string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  function automatic int index_of(leaf_ptr_t ptr);
    return int'(ptr.bank) * LEAF_ROWS + int'(ptr.row);
  endfunction

  // inputs change on the falling edge, outputs are sampled on the rising edge
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic settle();
    pulse(commit);
    do @(posedge clk); while (release_busy);
    repeat (3) @(posedge clk);
  endtask

  task automatic take_leaf(output leaf_ptr_t ptr, output bit offered);
    int cycles = 0;
    @(negedge clk);
    while (!leaf_alloc_ready && cycles < OFFER_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    offered = leaf_alloc_ready;
    ptr = leaf_alloc_ptr;
    if (!offered)
      return;
    leaf_alloc = 1'b1;
    @(negedge clk);
    leaf_alloc = 1'b0;
  endtask

  task automatic take_node(output logic [LEVEL1_PTR_W-1:0] node, output bit offered);
    int cycles = 0;
    @(negedge clk);
    while (!l1_alloc_ready && cycles < OFFER_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    offered = l1_alloc_ready;
    node = l1_alloc_node;
    if (!offered)
      return;
    l1_alloc = 1'b1;
    @(negedge clk);
    l1_alloc = 1'b0;
  endtask

  // the leaves taken since the last commit are fresh, whichever list entry holds them
  task automatic check_fresh(leaf_ptr_t batch[$], bit expected);
    foreach (batch[i]) begin
      @(negedge clk);
      leaf_query_ptr = batch[i];
      @(negedge clk);
      if (leaf_query_fresh != expected)
        error($sformatf("leaf %0d/%0d, taken %0d of %0d in its update, reads fresh %0d", batch[i].bank, batch[i].row,
                        i + 1, batch.size(), leaf_query_fresh));
      if (leaf_query_free)
        error($sformatf("leaf %0d/%0d reads free after it was taken", batch[i].bank, batch[i].row));
    end
  endtask

  // every leaf allocated, eight to a commit as an update would
  task automatic fill_leaves();
    leaf_ptr_t ptr;
    leaf_ptr_t batch[$];
    bit offered;
    int taken = 0;
    while (taken < LEAVES - 1) begin
      take_leaf(ptr, offered);
      if (!offered) begin
        error($sformatf("no leaf offered with %0d free", free_leaf_count));
        return;
      end
      if (ptr.bank >= LEAF_BANKS || leaf_taken[index_of(ptr)])
        error($sformatf("leaf %0d/%0d handed out twice or invalid", ptr.bank, ptr.row));
      else
        leaf_taken[index_of(ptr)] = 1'b1;
      taken++;
      batch.push_back(ptr);
      check_fresh(batch, 1'b1);
      if (taken % 8 == 0) begin
        settle();
        check_fresh(batch, 1'b0);
        batch.delete();
      end
    end
    settle();
    if (free_leaf_count != 0)
      error($sformatf("%0d free leaves counted after every leaf was taken", free_leaf_count));
    repeat (OFFER_CYCLES) @(posedge clk);
    if (leaf_alloc_ready)
      error("a leaf is offered with none free");
  endtask

  // each leaf in turn is the only free one and must be the one offered
  task automatic lone_leaves();
    leaf_ptr_t ptr;
    leaf_ptr_t lone;
    bit offered;
    for (int index = 0; index < LEAVES; index++) begin
      lone.bank = 2'(index / LEAF_ROWS);
      lone.row = 8'(index % LEAF_ROWS);
      @(negedge clk);
      leaf_retire_ptr = lone;
      pulse(leaf_retire);
      settle();
      if (free_leaf_count != 1)
        error($sformatf("leaf %0d/%0d released: %0d free counted, expected 1", lone.bank, lone.row, free_leaf_count));
      take_leaf(ptr, offered);
      if (!offered) begin
        error($sformatf("leaf %0d/%0d is the only free leaf and is never offered", lone.bank, lone.row));
        return;
      end else if (ptr != lone)
        error($sformatf("leaf %0d/%0d offered while only %0d/%0d is free", ptr.bank, ptr.row, lone.bank, lone.row));
      settle();
    end
  endtask

  task automatic fill_nodes();
    logic [LEVEL1_PTR_W-1:0] node;
    bit offered;
    for (int taken = 0; taken < LEVEL1_NODES - 1; taken++) begin
      take_node(node, offered);
      if (!offered) begin
        error($sformatf("no level-1 node offered with %0d free", free_level1_count));
        return;
      end
      if (node_taken[node])
        error($sformatf("level-1 node %0d handed out twice", node));
      node_taken[node] = 1'b1;
      if (taken % 8 == 7)
        settle();
    end
    settle();
    if (free_level1_count != 0)
      error($sformatf("%0d free level-1 nodes counted after every node was taken", free_level1_count));
  endtask

  task automatic lone_nodes();
    logic [LEVEL1_PTR_W-1:0] node;
    bit offered;
    for (int lone = 0; lone < LEVEL1_NODES; lone++) begin
      @(negedge clk);
      l1_retire_node = LEVEL1_PTR_W'(lone);
      pulse(l1_retire);
      settle();
      if (free_level1_count != 1)
        error($sformatf("level-1 node %0d released: %0d free counted, expected 1", lone, free_level1_count));
      take_node(node, offered);
      if (!offered) begin
        error($sformatf("level-1 node %0d is the only free node and is never offered", lone));
        return;
      end else if (node != LEVEL1_PTR_W'(lone))
        error($sformatf("level-1 node %0d offered while only %0d is free", node, lone));
      settle();
    end
  endtask

  initial begin
    leaf_taken[0] = 1'b1;
    node_taken[0] = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (4) @(posedge clk);
    if (free_leaf_count != 10'(LEAVES - 1) || free_level1_count != 7'(LEVEL1_NODES - 1))
      error($sformatf("after reset %0d leaves and %0d level-1 nodes free", free_leaf_count, free_level1_count));

    fill_leaves();
    lone_leaves();
    fill_nodes();
    lone_nodes();

    if (errors == 0) $display("UNIT PASS");
    else $fatal(1, "UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "UNIT FAIL (watchdog)");
  end
endmodule
