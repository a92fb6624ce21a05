`timescale 1ns/1ps

module scan_shift_tb;
  localparam int Chains = 8;
  localparam int CtlChain = 7;
  localparam int Tail = 64;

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

  int cycles_core;
  int cycles_ctl;
  int seed;
  logic sent[Chains][];
  logic seen[Chains][];
  bit [31:0] state[Chains];

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // the pattern changes and scan_out is sampled half a period before each rising edge
  task automatic shift(input bit core, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if ((chain == CtlChain) == core) continue;
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #5;
      if (core) clk_core = 1; else clk_ctl = 1;
      #5;
      if (core) clk_core = 0; else clk_ctl = 0;
    end
  endtask

  function automatic bit repeats(int chain, int cycles, int delay, logic parity, int from);
    for (int cycle = from; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ parity)) return 0;
    return 1;
  endfunction

  // the flush length is the delay at which scan_out repeats scan_in, found over the whole window
  task automatic measure(int chain, int cycles);
    int length = -1;
    logic parity = 1'bx;
    int first_known = -1;
    int unknown_after = 0;

    for (int delay = 1; delay <= cycles - Tail && length < 0; delay++)
      for (int polarity = 0; polarity < 2 && length < 0; polarity++)
        if (repeats(chain, cycles, delay, polarity[0], cycles - Tail) &&
            repeats(chain, cycles, delay, polarity[0], delay)) begin
          length = delay;
          parity = polarity[0];
        end

    for (int cycle = 0; cycle < cycles; cycle++)
      if (!$isunknown(seen[chain][cycle])) begin
        first_known = cycle;
        break;
      end
    if (length > 0)
      for (int cycle = length; cycle < cycles; cycle++)
        if ($isunknown(seen[chain][cycle])) unknown_after++;

    if (length > 0)
      $display("flush: chain %0d length %0d parity %0d first_known %0d unknown_after %0d window %0d",
               chain, length, parity, first_known, unknown_after, cycles);
    else
      $display("flush: chain %0d length none parity - first_known %0d unknown_after - window %0d",
               chain, first_known, cycles);
  endtask

  initial begin
    if (!$value$plusargs("cycles_core=%d", cycles_core) || !$value$plusargs("cycles_ctl=%d", cycles_ctl)) begin
      $display("flush: error: +cycles_core and +cycles_ctl are required");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int cycles = chain == CtlChain ? cycles_ctl : cycles_core;
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain + 1);
    end

    // clk_ctl rests while clk_core shifts, and the reverse, so a flop on the other clock stops its chain
    #20;
    shift(1, cycles_core);
    #20;
    shift(0, cycles_ctl);

    for (int chain = 0; chain < Chains; chain++)
      measure(chain, chain == CtlChain ? cycles_ctl : cycles_core);
    $display("flush: done");
    $finish;
  end
endmodule
