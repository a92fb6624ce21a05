`timescale 1ns / 1ps
module slice_scrub_tb;
  import lpm_pkg::*;

  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic lkp_valid = 1'b0;
  logic [31:0] lkp_key = '0;
  logic [15:0] lkp_tag = '0;
  logic lkp_ready, res_valid, res_hit, res_corrected, res_uncorrectable, upd_ready, reg_ack;
  logic [15:0] res_tag;
  logic [11:0] res_next_hop;
  logic upd_valid = 1'b0;
  logic [63:0] upd_data = '0;
  logic reg_req = 1'b0, reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [7:0] scan_out;
  int errors = 0;

  // a queue word must be taken within six update slots of the end of the work in progress; the
  // limits below add the word's own run and the register port's polling
  localparam int WORD_LIMIT_CYCLES = 400;
  localparam int QUIET_CYCLES = 800;

  always #0.5 clk_core = ~clk_core;
  always #2 clk_ctl = ~clk_ctl;

  lpm_slice dut (.*, .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h0));

  // free-running lookups with random keys
  bit lookups_on = 1'b0;
  int ready_low = 0;
  longint core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (lookups_on && !lkp_ready) ready_low <= ready_low + 1;
  end

  always @(negedge clk_core) begin
    lkp_valid <= lookups_on;
    if (lookups_on && lkp_ready) begin
      lkp_key <= $urandom;
      lkp_tag <= lkp_tag + 16'd1;
    end
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  task automatic reg_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int cycles = 0;
    @(negedge clk_ctl);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge clk_ctl);
      cycles++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for register %h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 200) begin
      @(negedge clk_ctl);
      cycles++;
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_write_value(logic [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (!status[0] && tries < 100);
    if (!status[0]) fail("init_done never rose");
  endtask

  task automatic send_word(logic op_delete, logic [31:0] prefix, int len, logic [11:0] hop);
    logic [62:0] payload;
    int cycles = 0;
    payload = {op_delete, prefix, 6'(len), hop, 6'd0, 1'b0, 5'd0};
    @(negedge clk_ctl);
    upd_data = {^payload, payload};
    upd_valid = 1'b1;
    @(posedge clk_ctl);
    while (!upd_ready && cycles < 1000) begin
      @(posedge clk_ctl);
      cycles++;
    end
    if (!upd_ready) fail("upd_ready stayed 0");
    @(negedge clk_ctl);
    upd_valid = 1'b0;
  endtask

  // waits until the queue is empty and the updater idle, and checks the last status
  task automatic expect_done(logic [3:0] expected, string what);
    logic [31:0] status;
    longint start = core_cycles;
    do reg_read(REG_STATUS, status);
    while ((status[2] || status[1]) && core_cycles - start < WORD_LIMIT_CYCLES);
    if (status[2] || status[1])
      fail($sformatf("%s: not done after %0d cycles, STATUS %h", what, core_cycles - start, status));
    else if (status[7:4] != expected)
      fail($sformatf("%s: status %0d, expected %0d", what, status[7:4], expected));
    else
      $display("%s: status %0d within %0d cycles", what, status[7:4], core_cycles - start);
  endtask

  initial begin
    int first_bit, second_bit;
    logic [31:0] corrected0, corrected1;
    if (!$value$plusargs("first=%d", first_bit)) first_bit = 196;
    if (!$value$plusargs("second=%d", second_bit)) second_bit = 178;

    // both resets, then the core reset alone, for the initial tree
    #40;
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    wait_init();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #40;
    rst_core_n = 1'b1;
    wait_init();

    // double error in the leaf pointers of level-1 node 0
    reg_write_value(REG_INJECT_TARGET, 32'h0000_0002);
    reg_write_value(REG_INJECT_BITS, {1'b1, 6'd0, 9'(second_bit), 7'd0, 9'(first_bit)});
    reg_write_value(REG_INJECT_GO, 32'h1);
    begin
      logic [31:0] status;
      int tries = 0;
      do begin
        reg_read(REG_STATUS, status);
        tries++;
      end while (status[3] && tries < 100);
      if (status[3]) fail("injection never completed");
    end

    lookups_on = 1'b1;
    repeat (200) @(posedge clk_core);
    send_word(1'b0, 32'h0A000000, 40, 12'h111);
    expect_done(STATUS_BAD_LENGTH, "bad length under lookups");
    send_word(1'b0, 32'h0A000000, 8, 12'h111);
    expect_done(STATUS_UNCORRECTABLE, "insert through the broken pointer");

    // no request is left to serve, so lookups keep every cycle
    reg_read(REG_CORRECTED, corrected0);
    repeat (20) @(posedge clk_core);
    ready_low = 0;
    repeat (QUIET_CYCLES) @(posedge clk_core);
    reg_read(REG_CORRECTED, corrected1);
    $display("lkp_ready low in %0d of %0d cycles, CORRECTED %0d to %0d", ready_low, QUIET_CYCLES,
             corrected0, corrected1);
    if (ready_low != 0) fail($sformatf("lkp_ready low in %0d cycles with nothing queued", ready_low));

    lookups_on = 1'b0;
    repeat (20) @(posedge clk_core);
    if (errors == 0) $display("SCRUB PASS");
    else $fatal(1, "SCRUB FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "SCRUB FAIL (watchdog)");
  end
endmodule
