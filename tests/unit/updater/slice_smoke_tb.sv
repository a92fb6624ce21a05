`timescale 1ns / 1ps
module slice_smoke_tb;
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

  always #0.5 clk_core = ~clk_core;
  always #2 clk_ctl = ~clk_ctl;

  lpm_slice dut (.*, .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h0));

  task automatic send_update(logic op_delete, logic [31:0] prefix, int len, logic [11:0] hop, int cover_len,
                             logic cover_valid);
    @(negedge clk_ctl);
    upd_data = {1'b0, op_delete, prefix, 6'(len), hop, 6'(cover_len), cover_valid, 5'd0};
    upd_valid = 1'b1;
    @(posedge clk_ctl);
    while (!upd_ready) @(posedge clk_ctl);
    @(negedge clk_ctl);
    upd_valid = 1'b0;
  endtask

  task automatic lookup(logic [31:0] key, logic expect_hit, logic [11:0] expect_hop);
    @(negedge clk_core);
    lkp_key = key;
    lkp_tag = lkp_tag + 16'd1;
    lkp_valid = 1'b1;
    @(posedge clk_core);
    while (!lkp_ready) @(posedge clk_core);
    @(negedge clk_core);
    lkp_valid = 1'b0;
    while (!(res_valid && res_tag == lkp_tag)) @(posedge clk_core);
    $display("lookup %h: hit %b hop %h", key, res_hit, res_next_hop);
    if (res_hit !== expect_hit || (expect_hit && res_next_hop !== expect_hop)) begin
      errors++;
      $display("LOOKUP %h: hit %b hop %h, expected %b %h", key, res_hit, res_next_hop, expect_hit, expect_hop);
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    @(negedge clk_ctl);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(posedge clk_ctl);
    value = reg_rdata;
    @(negedge clk_ctl);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge clk_ctl);
  endtask

  // completed updates, OK or rejected
  task automatic wait_updates(int total);
    logic [31:0] done, rejected;
    do begin
      repeat (50) @(posedge clk_ctl);
      read_register(8'h04, done);
      read_register(8'h05, rejected);
    end while (int'(done) + int'(rejected) < total);
  endtask

  // rounds of 40 host inserts and their deletes, each leaving the initial FREE_NODES and no root key, then 34
  // hosts and one more insert with no refusal
  task automatic run_churn(int rounds);
    logic [31:0] initial_free, free_nodes, status, rejected;
    logic [31:0] hosts [$];
    int sent;
    sent = 0;
    read_register(8'h09, initial_free);
    for (int round = 0; round < rounds; round++) begin
      hosts.delete();
      while (hosts.size() < 40) begin
        logic [31:0] host;
        host = $urandom();
        if (!(host inside {hosts})) hosts.push_back(host);
      end
      foreach (hosts[i]) send_update(1'b0, hosts[i], 32, 12'h1, 0, 1'b0);
      sent += 40;
      wait_updates(sent);
      hosts.shuffle();
      foreach (hosts[i]) send_update(1'b1, hosts[i], 32, 12'h0, 0, 1'b0);
      sent += 40;
      wait_updates(sent);
      repeat (20) @(posedge clk_core);
      read_register(8'h09, free_nodes);
      read_register(8'h03, status);
      if (free_nodes != initial_free || status[15:8] != 8'd0) begin
        errors++;
        $display("CHURN round %0d: FREE_NODES %h (initial %h), STATUS %h", round, free_nodes, initial_free, status);
      end
      if (round % 10 == 0) $display("round %0d: FREE_NODES %h, STATUS %h", round, free_nodes, status);
      lookup(hosts[0], 1'b0, 12'h0);
      if (errors > 5) break;
    end
    read_register(8'h05, rejected);
    if (rejected != 32'd0) begin
      errors++;
      $display("CHURN: %0d updates rejected", rejected);
    end
    hosts.delete();
    while (hosts.size() < 34) begin
      logic [31:0] host;
      host = $urandom();
      if (!(host inside {hosts})) hosts.push_back(host);
    end
    foreach (hosts[i]) send_update(1'b0, hosts[i], 32, 12'h2, 0, 1'b0);
    sent += 34;
    wait_updates(sent);
    send_update(1'b0, 32'h0A000000, 8, 12'h3, 0, 1'b0);
    sent += 1;
    wait_updates(sent);
    read_register(8'h05, rejected);
    read_register(8'h03, status);
    if (rejected != 32'd0) begin
      errors++;
      $display("CHURN: insert into a table of 34 routes refused, STATUS %h, %0d rejected", status, rejected);
    end
    lookup(hosts[0], 1'b1, 12'h2);
    lookup(32'h0A000001, 1'b1, 12'h3);
  endtask

  int churn_rounds;

  initial begin
    #40;
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    while (!lkp_ready) @(posedge clk_core);
    $display("ready after reset");
    if ($value$plusargs("churn=%d", churn_rounds)) begin
      run_churn(churn_rounds);
      if (errors == 0) $display("SMOKE PASS");
      else $fatal(1, "SMOKE FAIL");
      $finish;
    end
    lookup(32'h0A000001, 1'b0, 12'h0);
    send_update(1'b0, 32'h0A000000, 8, 12'h111, 0, 1'b0);
    send_update(1'b0, 32'h0A010000, 16, 12'h222, 0, 1'b0);
    send_update(1'b0, 32'h0A010100, 24, 12'h333, 0, 1'b0);
    repeat (2000) @(posedge clk_core);
    lookup(32'h0A000001, 1'b1, 12'h111);
    lookup(32'h0A010001, 1'b1, 12'h222);
    lookup(32'h0A010101, 1'b1, 12'h333);
    lookup(32'h0A0101FF, 1'b1, 12'h333);
    lookup(32'h0A010200, 1'b1, 12'h222);
    lookup(32'h0B000000, 1'b0, 12'h0);
    send_update(1'b1, 32'h0A010000, 16, 12'h111, 8, 1'b1);
    repeat (2000) @(posedge clk_core);
    lookup(32'h0A010001, 1'b1, 12'h111);
    lookup(32'h0A010101, 1'b1, 12'h333);
    if (errors == 0) $display("SMOKE PASS");
    else $fatal(1, "SMOKE FAIL");
    $finish;
  end

  initial begin
    if ($test$plusargs("churn=")) #50000000;
    else #100000;
    $fatal(1, "SMOKE FAIL (watchdog)");
  end
endmodule
