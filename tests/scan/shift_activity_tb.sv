`timescale 1ns/1ps

module shift_activity_tb;
  localparam int Chains = 8;
  localparam real Period = 10.0;

  logic clk_core = 0;
  logic clk_ctl = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  lpm_slice dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .rst_core_n(1'b1),
    .rst_ctl_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lkp_valid(1'b0),
    .lkp_key(32'h0),
    .lkp_tag(16'h0),
    .lkp_ready(),
    .upd_valid(1'b0),
    .upd_data(64'h0),
    .upd_ready(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'h0),
    .reg_wdata(32'h0),
    .reg_rdata(),
    .reg_ack(),
    .res_valid(),
    .res_hit(),
    .res_corrected(),
    .res_uncorrectable(),
    .res_next_hop(),
    .res_tag()
  );

  int fill;
  int window;
  int seed;
  string pattern;
  bit [31:0] state[Chains];
  int toggles[Chains];
  logic [7:0] last_out;
  int unknown_cycles;

  function automatic bit next_bit(int chain, int cycle);
    bit [31:0] value = state[chain];
    if (pattern == "alternating") return cycle[0];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // memory contents
  // The memories start at X in their models. Random words stand for the contents a tester leaves,
  // so that read data toggles instead of staying X.
  `define FILL_MEMORY(path, words, width) \
    for (int word = 0; word < words; word++) \
      for (int bit_index = 0; bit_index < width; bit_index += 32) \
        path.mem[word][bit_index +: 32] = $urandom;

  initial begin
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b0_keya.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b0_keyb.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b0_span.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b1_keya.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b1_keyb.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b1_span.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b2_keya.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b2_keyb.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_leaf_ram_b2_span.u_macro , 256, 128)
    `FILL_MEMORY(dut.\u_lookup.u_level1_ram0.u_macro , 64, 256)
    `FILL_MEMORY(dut.\u_lookup.u_level1_ram1.u_macro , 64, 256)
    `FILL_MEMORY(dut.\u_queue.u_regfile.u_macro , 64, 64)
  end

  // both clocks shift together; scan_in changes on the falling edge
  task automatic shift(input int first, input int cycles, input bit count);
    for (int cycle = first; cycle < first + cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) scan_in[chain] = next_bit(chain, cycle);
      #(Period / 2);
      clk_core = 1;
      clk_ctl = 1;
      #(Period / 2);
      clk_core = 0;
      clk_ctl = 0;
      if (count) begin
        if ($isunknown(scan_out)) unknown_cycles++;
        for (int chain = 0; chain < Chains; chain++)
          if (scan_out[chain] !== last_out[chain]) toggles[chain]++;
      end
      last_out = scan_out;
    end
  endtask

  initial begin
    if (!$value$plusargs("fill=%d", fill) || !$value$plusargs("window=%d", window)) begin
      $display("activity: error: +fill and +window are required");
      $fatal(1);
    end
    if (!$value$plusargs("pattern=%s", pattern)) pattern = "random";
    if (pattern != "random" && pattern != "alternating") begin
      $display("activity: error: pattern %s is neither random nor alternating", pattern);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < Chains; chain++) state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain + 1);

    shift(0, fill, 0);
    $display("activity: window from %0t", $time);
    shift(fill, window, 1);

    for (int chain = 0; chain < Chains; chain++)
      $display("activity: chain %0d scan_out toggles %0d in %0d cycles", chain, toggles[chain], window);
    $display("activity: %0d cycles with scan_out unknown", unknown_cycles);
    $display("activity: done");
    $finish;
  end
endmodule
