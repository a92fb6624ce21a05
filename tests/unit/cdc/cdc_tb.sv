`timescale 1ps/1ps

module cdc_tb;
  import lpm_pkg::*;

  // run settings
  int unsigned seed = 1;
  int episodes = 200;
  int reset_ps = 40000;
  int errors = 0;
  int checks = 0;

  // clocks, pins
  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic        upd_valid_pin = 1'b0;
  logic [63:0] upd_data_pin = '0;
  logic        reg_req_pin = 1'b0;
  logic        reg_write_pin = 1'b0;
  logic [7:0]  reg_addr_pin = '0;
  logic [31:0] reg_wdata_pin = '0;

  // port registers of the top
  logic        upd_valid_q;
  logic [63:0] upd_data_q;
  logic        reg_req_q;
  logic        reg_write_q;
  logic [7:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;

  always_ff @(posedge clk_ctl) begin
    upd_valid_q <= upd_valid_pin;
    upd_data_q <= upd_data_pin;
    reg_req_q <= reg_req_pin;
    reg_write_q <= reg_write_pin;
    reg_addr_q <= reg_addr_pin;
    reg_wdata_q <= reg_wdata_pin;
  end

  // units under test
  logic        core_reset;
  logic        ctl_reset;
  logic        ctl_open;
  logic        ctl_core_up;
  logic        core_closing;
  logic        queue_settled;
  logic        init_done;
  logic        upd_ready;
  logic        q_valid;
  logic [63:0] q_word;
  logic        q_parity_error;
  logic        q_pop = 1'b0;
  logic        q_nonempty;
  logic        queue_parity_error;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        upd_done;
  logic [3:0]  upd_status;
  logic        inject_busy;
  logic [31:0] slice_base;
  logic [31:0] slice_last;
  logic [31:0] inject_target;
  logic [31:0] inject_bits;
  logic        inject_go;

  lpm_reset_ctrl u_reset (
    .clk_core      (clk_core),
    .clk_ctl       (clk_ctl),
    .rst_core_n    (rst_core_n),
    .rst_ctl_n     (rst_ctl_n),
    .test_mode     (test_mode),
    .init_done     (init_done),
    .queue_settled (queue_settled),
    .core_reset    (core_reset),
    .ctl_reset     (ctl_reset),
    .ctl_open      (ctl_open),
    .ctl_core_up   (ctl_core_up),
    .core_closing  (core_closing)
  );

  lpm_update_queue u_queue (
    .clk_ctl            (clk_ctl),
    .clk_core           (clk_core),
    .ctl_reset          (ctl_reset),
    .ctl_open           (ctl_open),
    .ctl_core_up        (ctl_core_up),
    .upd_valid          (upd_valid_q),
    .upd_data           (upd_data_q),
    .upd_ready          (upd_ready),
    .queue_settled      (queue_settled),
    .core_reset         (core_reset),
    .init_done          (init_done),
    .q_valid            (q_valid),
    .q_word             (q_word),
    .q_parity_error     (q_parity_error),
    .q_pop              (q_pop),
    .q_nonempty         (q_nonempty),
    .queue_parity_error (queue_parity_error)
  );

  lpm_regs u_regs (
    .clk_ctl              (clk_ctl),
    .ctl_reset            (ctl_reset),
    .ctl_open             (ctl_open),
    .reg_req              (reg_req_q),
    .reg_write            (reg_write_q),
    .reg_addr             (reg_addr_q),
    .reg_wdata            (reg_wdata_q),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .upd_busy             (1'b0),
    .queue_nonempty       (q_nonempty),
    .inject_busy          (inject_busy),
    .upd_done             (upd_done),
    .upd_status           (upd_status),
    .root_count           (6'd5),
    .corrected_events     (2'd0),
    .uncorrectable_events (2'd0),
    .uncorr_location      (32'd0),
    .uncorr_location_we   (1'b0),
    .free_level1_count    (7'd63),
    .free_leaf_count      (10'd767),
    .queue_parity_error   (queue_parity_error),
    .slice_base           (slice_base),
    .slice_last           (slice_last),
    .inject_target        (inject_target),
    .inject_bits          (inject_bits),
    .inject_go            (inject_go)
  );

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // clocks with jitter, so that every phase between them is visited
  int core_half = 500;
  int ctl_half = 2000;
  int core_half_jitter = 25;
  int ctl_half_jitter = 60;
  bit spec_clocks = 1'b1;
  int phase_ps = -1;

  // +phase_ps locks the clocks without jitter, with a clk_core edge that many ps after every clk_ctl edge
  initial begin
    if ($value$plusargs("core_half_ps=%d", core_half)) begin
    end
    if ($value$plusargs("ctl_half_ps=%d", ctl_half)) begin
    end
    if ($value$plusargs("phase_ps=%d", phase_ps)) begin
    end
    spec_clocks = core_half == 500 && ctl_half == 2000;
    if (phase_ps >= 0) begin
      core_half_jitter = 0;
      ctl_half_jitter = 0;
      #(1 + ctl_half + phase_ps - core_half);
    end else begin
      core_half_jitter = core_half / 20;
      ctl_half_jitter = ctl_half / 33;
      #($urandom_range(2 * core_half - 1, 0));
    end
    forever begin
      #(core_half + $urandom_range(2 * core_half_jitter, 0) - core_half_jitter);
      clk_core = !clk_core;
    end
  end

  initial begin
    #1;
    if (phase_ps < 0) begin
      #($urandom_range(2 * ctl_half - 1, 0));
    end
    forever begin
      #(ctl_half + $urandom_range(2 * ctl_half_jitter, 0) - ctl_half_jitter);
      clk_ctl = !clk_ctl;
    end
  end

  // updater stand-in: initialisation, pops, status
  int init_cycles = 20;
  int init_count;
  int pop_percent = 50;
  int done_count;
  int inject_timer;
  longint init_done_rise_ps = 0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      init_done <= 1'b0;
      init_count <= 0;
      upd_done <= 1'b0;
      upd_status <= '0;
      inject_busy <= 1'b0;
      inject_timer <= 0;
    end else begin
      if (!init_done) begin
        if (init_count >= init_cycles) begin
          init_done <= 1'b1;
        end else begin
          init_count <= init_count + 1;
        end
      end
      upd_done <= q_valid && q_pop;
      upd_status <= ($urandom_range(3, 0) == 0) ? STATUS_NOT_FOUND : STATUS_OK;
      if (inject_go) begin
        inject_busy <= 1'b1;
        inject_timer <= 2;
      end else if (inject_timer > 0) begin
        inject_timer <= inject_timer - 1;
      end else begin
        inject_busy <= 1'b0;
      end
    end
  end

  bit powered = 1'b0;
  always @(posedge clk_core) begin
    if (core_reset === 1'b1) begin
      powered = 1'b1;
    end
  end

  always @(negedge clk_core) begin
    q_pop = armed && init_done && !core_reset && q_valid && ($urandom_range(99, 0) < pop_percent);
  end

  // counter reference
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      done_count <= 0;
    end else if (upd_done && upd_status == STATUS_OK) begin
      done_count <= done_count + 1;
    end
  end

  // stamped at the change itself, because a clk_core sample lags by a whole clk_core cycle
  always @(posedge init_done) begin
    init_done_rise_ps = $time;
  end

  // update word scoreboard
  int unsigned send_seq = 0;
  int valid_percent = 80;
  bit sending = 1'b0;
  bit accepted[int unsigned];
  int mark[int unsigned];
  bit popped[int unsigned];
  longint last_popped = -1;
  int reset_id = 0;
  int window_id = 0;
  int window_edges = 0;
  bit reset_reopened[int];
  bit reset_core_applied[int];
  bit reset_has_core[int];
  int words_popped = 0;
  int words_dropped = 0;

  function automatic logic [30:0] word_check(input int unsigned seq);
    logic [31:0] mixed;
    mixed = (seq * 32'd2654435761) ^ 32'h5A5A_5A5A;
    return mixed[30:0];
  endfunction

  always @(posedge clk_ctl) begin
    if (upd_valid_pin && upd_ready) begin
      accepted[send_seq] = 1'b1;
      if (trace) $display("%0t taken %0d window %0d", $time, send_seq, window_id);
      mark[send_seq] = window_id;
      send_seq++;
    end
    if (window_id != 0) begin
      window_edges--;
      if (window_edges == 0) begin
        window_id = 0;
      end
    end
    upd_valid_pin <= sending && ($urandom_range(99, 0) < valid_percent);
    upd_data_pin <= {1'($urandom_range(1, 0)), send_seq, word_check(send_seq)};
  end

  always @(posedge clk_core) begin
    int unsigned seq;
    if (armed && q_valid && q_pop) begin
      seq = q_word[62:31];
      checks++;
      if (q_parity_error || ^q_word !== 1'b0) begin
        fail($sformatf("parity error on word %0d", seq));
      end
      if (q_word[30:0] !== word_check(seq)) begin
        fail($sformatf("word %0d payload damaged", seq));
      end
      if (!accepted.exists(seq)) begin
        fail($sformatf("word %0d popped but never taken", seq));
      end else if (longint'(seq) <= last_popped) begin
        fail($sformatf("word %0d popped after word %0d (stale or repeated)", seq, last_popped));
      end else begin
        for (longint skipped = last_popped + 1; skipped < seq; skipped++) begin
          if (mark[int'(skipped)] == 0) begin
            fail($sformatf("word %0d lost", skipped));
          end
          words_dropped++;
        end
        if (mark[seq] != 0 && (reset_reopened[mark[seq]] ||
            (reset_has_core[mark[seq]] && reset_core_applied[mark[seq]]))) begin
          fail($sformatf("word %0d popped after the reset that flushed it", seq));
        end
        last_popped = seq;
        if (trace) $display("%0t popped %0d", $time, seq);
        popped[seq] = 1'b1;
        words_popped++;
      end
    end
  end

  // a reset pin falls: unread words and words taken until upd_ready falls may be dropped
  bit trace = 1'b0;

  task automatic mark_reset(input bit with_core);
    reset_id++;
    if (trace) $display("%0t reset %0d core %0d: last popped %0d, sent %0d", $time, reset_id, with_core, last_popped, send_seq);
    reset_has_core[reset_id] = with_core;
    reset_reopened[reset_id] = 1'b0;
    reset_core_applied[reset_id] = 1'b0;
    reset_closed[reset_id] = 1'b0;
    reset_edges[reset_id] = 0;
    for (longint seq = last_popped + 1; seq < longint'(send_seq); seq++) begin
      mark[int'(seq)] = reset_id;
    end
    window_id = reset_id;
    window_edges = 5;
  endtask

  logic core_reset_prev = 1'b0;
  always @(posedge clk_core) begin
    if (trace && core_reset !== core_reset_prev) $display("%0t core_reset %0d", $time, core_reset);
    if (core_reset && !core_reset_prev) begin
      for (int id = 1; id <= reset_id; id++) begin
        reset_core_applied[id] = 1'b1;
      end
    end
    core_reset_prev = core_reset;
  end

  logic upd_ready_prev = 1'b0;
  bit reset_closed[int];
  int reset_edges[int];
  always @(posedge clk_ctl) begin
    for (int id = 1; id <= reset_id; id++) begin
      if (upd_ready && !upd_ready_prev && reset_closed.exists(id) && reset_closed[id]) begin
        reset_reopened[id] = 1'b1;
      end
      // the closing that belongs to this reset is certain only from the 5th edge after its pin fell
      if (reset_edges[id] < 5) begin
        reset_edges[id]++;
      end else if (ctl_open === 1'b0) begin
        reset_closed[id] = 1'b1;
      end
    end
    upd_ready_prev = upd_ready;
  end

  always @(u_regs.request_ctl or u_regs.ack_core or reg_ack or ctl_open or inject_go or inject_busy or reg_req_pin or u_regs.request_core or u_regs.ack_ctl) begin
    if (trace) $display("%0t req_pin %b request_ctl %b request_core %b ack_core %b ack_ctl %b reg_ack %b open %b go %b busy %b",
                        $time, reg_req_pin, u_regs.request_ctl, u_regs.request_core, u_regs.ack_core, u_regs.ack_ctl, reg_ack, ctl_open, inject_go, inject_busy);
  end

  always @(u_reset.ctl_reset or u_reset.core_down or u_reset.open_q or u_reset.reopen or queue_settled or u_reset.init_done_ctl or u_reset.hold_core or rst_core_n or rst_ctl_n) begin
    if (trace) $display("%0t pins %b%b ctl_reset %b core_down %b open_q %b reopen %b settled %b init_done_ctl %b hold %b",
                        $time, rst_core_n, rst_ctl_n, u_reset.ctl_reset, u_reset.core_down, u_reset.open_q, u_reset.reopen, queue_settled, u_reset.init_done_ctl, u_reset.hold_core);
  end

  // slow path into the write pointer's synchronizer
  int write_pointer_delay_ps = 0;
  logic [6:0] write_gray_late;

  initial begin
    write_gray_late = u_queue.write_gray;
    forever begin
      @(u_queue.write_gray);
      fork
        begin
          automatic logic [6:0] value = u_queue.write_gray;
          #(write_pointer_delay_ps);
          write_gray_late = value;
        end
      join_none
    end
  end

  initial begin
    if ($value$plusargs("write_pointer_delay_ps=%d", write_pointer_delay_ps) && write_pointer_delay_ps > 0) begin
      force u_queue.u_sync_write_pointer.d = write_gray_late;
    end
  end

  // the core fetches only words that the clk_ctl side has written, checked once the core reset has acted
  always @(posedge clk_core) begin
    logic [6:0] words;
    if (powered && u_queue.fetch === 1'b1 && !$isunknown(u_queue.write_bin) && !$isunknown(u_queue.read_bin)) begin
      words = u_queue.write_bin - u_queue.read_bin;
      checks++;
      if (words == 0 || words > 64) begin
        fail($sformatf("fetch at read pointer %0d with write pointer %0d, synchronized Gray %07b",
                       u_queue.read_bin, u_queue.write_bin, u_queue.write_gray_core));
      end
    end
  end

  // x checks once the first reset has ended
  bit armed = 1'b0;
  always @(posedge clk_ctl) begin
    if (armed && ($isunknown(upd_ready) || $isunknown(reg_ack) || $isunknown(ctl_open))) begin
      fail("upd_ready, reg_ack or ctl_open unknown");
    end
    if (armed && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      fail("reg_rdata unknown while reg_ack");
    end
  end
  always @(posedge clk_core) begin
    if (armed && ($isunknown(q_valid) || $isunknown(core_reset) || $isunknown(init_done) ||
        $isunknown(inject_go) || $isunknown(slice_base) || $isunknown(q_nonempty))) begin
      fail("core-side control unknown");
    end
    if (armed && q_valid === 1'b1 && $isunknown(q_word)) begin
      fail("q_word unknown while q_valid");
    end
  end

  // register scoreboard
  localparam int ADDR_COUNT = 256;
  logic [31:0] reset_value [ADDR_COUNT];
  logic [31:0] last_issued [ADDR_COUNT];
  bit          issued_any [ADDR_COUNT];
  logic [31:0] possible [ADDR_COUNT][$];
  logic [31:0] pre_reset [ADDR_COUNT][$];
  int          access_id = 0;
  bit          access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  bit          access_live = 1'b0;
  int          access_core_resets = 0;
  int          access_ctl_resets = 0;
  int          access_go_pulses = 0;
  bit          master_keeps_req = 1'b0;
  bit          access_keeps = 1'b0;
  int          ack_rise_max = 0;
  int          ack_fall_max = 0;
  int          accesses_done = 0;
  int          accesses_abandoned = 0;

  function automatic bit writable(input logic [7:0] addr);
    return addr == REG_SLICE_BASE || addr == REG_SLICE_LAST || addr == REG_INJECT_TARGET ||
           addr == REG_INJECT_BITS;
  endfunction

  function automatic bit in_possible(input logic [7:0] addr, input logic [31:0] value);
    foreach (possible[addr][i]) begin
      if (possible[addr][i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic set_possible(input logic [7:0] addr, input logic [31:0] value);
    possible[addr].delete();
    possible[addr].push_back(value);
  endtask

  initial begin
    for (int a = 0; a < ADDR_COUNT; a++) begin
      reset_value[a] = '0;
      issued_any[a] = 1'b0;
    end
    reset_value[REG_SLICE_LAST] = '1;
    foreach (possible[a]) begin
      possible[a].push_back(reset_value[a]);
    end
  end

  // every change of a writable register must come from the latest write issued to it
  logic [31:0] seen [4];
  logic [7:0]  watched [4] = '{REG_SLICE_BASE, REG_SLICE_LAST, REG_INJECT_TARGET, REG_INJECT_BITS};
  logic monitor_reset_prev = 1'b0;
  always @(posedge clk_core) begin
    logic [31:0] now [4];
    bit reset_recent;
    reset_recent = core_reset || monitor_reset_prev;
    monitor_reset_prev = core_reset;
    now[0] = slice_base;
    now[1] = slice_last;
    now[2] = inject_target;
    now[3] = inject_bits;
    if (armed) begin
      for (int i = 0; i < 4; i++) begin
        if (now[i] !== seen[i]) begin
          checks++;
          if (now[i] === reset_value[watched[i]]) begin
            if (!reset_recent) begin
              if (!(issued_any[watched[i]] && last_issued[watched[i]] == now[i])) begin
                fail($sformatf("register %0h returned to its reset value without a core reset", watched[i]));
              end
            end
          end else if (!(issued_any[watched[i]] && last_issued[watched[i]] == now[i])) begin
            fail($sformatf("phantom write %08h to register %0h", now[i], watched[i]));
          end
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      seen[i] = now[i];
    end
    if (armed && inject_go) begin
      checks++;
      access_go_pulses++;
      if (!(access_write && access_addr == REG_INJECT_GO)) begin
        fail("INJECT_GO pulse without an INJECT_GO write");
      end else if (access_go_pulses > 1 + access_core_resets + (access_keeps ? access_ctl_resets : 0)) begin
        fail("INJECT_GO write performed twice");
      end
    end
  end

  // register master
  int reg_gap_max = 20;
  int done_low;
  int done_high;

  task automatic reg_access();
    logic [7:0]  addr;
    logic [31:0] data;
    bit          write;
    int          pick;
    int          edges;
    int          core_resets_at_start;
    int          resets_at_start;
    bit          abandoned;
    logic [31:0] value;
    int          count_low;
    logic [31:0] earlier [$];
    bit          open_at_start;

    pick = $urandom_range(11, 0);
    case (pick)
      0, 1: addr = REG_SLICE_BASE;
      2:    addr = REG_SLICE_LAST;
      3:    addr = REG_INJECT_TARGET;
      4:    addr = REG_INJECT_BITS;
      5:    addr = REG_INJECT_GO;
      6:    addr = REG_ID;
      7:    addr = REG_STATUS;
      8, 9: addr = REG_UPDATES_DONE;
      10:   addr = 8'h2B;
      default: addr = REG_QUEUE_PARITY_ERRORS;
    endcase
    write = (writable(addr) || addr == REG_INJECT_GO) && $urandom_range(2, 0) != 0;
    data = {8'(access_id), 24'($urandom)};
    if (addr == REG_SLICE_LAST && data == '1) begin
      data = 32'h1234_5678;
    end

    access_id++;
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_core_resets = 0;
    access_ctl_resets = 0;
    access_go_pulses = 0;
    access_keeps = master_keeps_req;
    access_live = 1'b1;
    if (write && writable(addr)) begin
      last_issued[addr] = data;
      issued_any[addr] = 1'b1;
      possible[addr].push_back(data);
    end
    // a core reset already under way counts as one met by this access
    if (!rst_core_n || core_reset !== 1'b0 || init_done !== 1'b1) begin
      access_core_resets++;
    end
    if (!rst_ctl_n || ctl_reset !== 1'b0) begin
      access_ctl_resets++;
    end
    core_resets_at_start = reset_id;
    count_low = done_count;
    earlier = possible[addr];

    @(posedge clk_ctl);
    reg_req_pin <= 1'b1;
    reg_write_pin <= write;
    reg_addr_pin <= addr;
    reg_wdata_pin <= data;
    edges = 0;
    abandoned = 1'b0;
    @(posedge clk_ctl);
    open_at_start = ctl_open === 1'b1 && rst_ctl_n && rst_core_n && reset_id == core_resets_at_start;
    edges++;

    // wait for the acknowledge
    forever begin
      @(posedge clk_ctl);
      edges++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (!access_keeps && !rst_ctl_n) begin
        abandoned = 1'b1;
        break;
      end
      if (edges > 4000) begin
        fail($sformatf("no acknowledge for access %0d", access_id));
        break;
      end
    end

    if (abandoned) begin
      reg_req_pin <= 1'b0;
      accesses_abandoned++;
      wait (rst_ctl_n);
      access_live = 1'b0;
      return;
    end

    value = reg_rdata;
    done_high = done_count;
    if (trace) $display("%0t access %0d addr %0h write %0d data %08h: ack after %0d edges, read %08h, core resets %0d",
                        $time, access_id, addr, write, data, edges, value, access_core_resets);
    if (open_at_start && reset_id == core_resets_at_start && edges > ack_rise_max) begin
      ack_rise_max = edges;
    end
    if (spec_clocks && open_at_start && reset_id == core_resets_at_start && edges > 8) begin
      fail($sformatf("acknowledge took %0d clk_ctl edges", edges));
    end

    // check the outcome
    checks++;
    if (write && writable(addr)) begin
      if (access_core_resets == 0) begin
        set_possible(addr, data);
      end else begin
        set_possible(addr, data);
        possible[addr].push_back(reset_value[addr]);
      end
    end else if (!write) begin
      if (writable(addr)) begin
        if (!in_possible(addr, value) && !(access_core_resets > 0 && (value inside {earlier} || value inside {pre_reset[addr]}))) begin
          fail($sformatf("read of %0h gave %08h", addr, value));
        end
      end else if (addr == REG_ID) begin
        if (value != ID_VALUE) fail("ID read wrong");
      end else if (addr == REG_STATUS) begin
        if (value[0] !== 1'b1) fail("STATUS read before initialisation ended");
        if (value[15:8] != 8'd5) fail("STATUS root count wrong");
      end else if (addr == REG_UPDATES_DONE) begin
        if (access_core_resets == 0 && (int'(value) < count_low || int'(value) > done_high)) begin
          fail($sformatf("UPDATES_DONE read %0d outside [%0d, %0d]", value, count_low, done_high));
        end
      end else if (addr == REG_INJECT_GO || addr == 8'h2B) begin
        if (value != 0) fail("write-only or unmapped address read non-zero");
      end
    end

    // release
    @(posedge clk_ctl);
    reg_req_pin <= 1'b0;
    edges = 0;
    forever begin
      @(posedge clk_ctl);
      edges++;
      if (reg_ack === 1'b0) begin
        break;
      end
      if (edges > 4000) begin
        fail("acknowledge never fell");
        break;
      end
    end
    if (edges > ack_fall_max) begin
      ack_fall_max = edges;
    end
    if (spec_clocks && edges > 8) begin
      fail($sformatf("acknowledge fell %0d clk_ctl edges after the request", edges));
    end
    accesses_done++;
    access_live = 1'b0;
  endtask

  bit master_run = 1'b0;
  initial begin
    wait (master_run);
    forever begin
      if (rst_ctl_n) begin
        reg_access();
      end else if (!master_keeps_req) begin
        wait (rst_ctl_n);
      end else begin
        reg_access();
      end
      repeat ($urandom_range(reg_gap_max, 0)) @(posedge clk_ctl);
    end
  end

  // resets
  longint core_rise_ps;
  longint ctl_rise_ps;
  longint core_fall_ps;
  longint ctl_fall_ps;
  int     ready_latency_max [3];
  int     reopen_count [3];

  task automatic core_pin_low();
    core_fall_ps = $time;
    mark_reset(1'b1);
    if (access_live) begin
      access_core_resets++;
    end
    foreach (possible[a]) begin
      if (writable(8'(a))) begin
        if (!access_live) begin
          pre_reset[a].delete();
        end
        foreach (possible[a][i]) begin
          pre_reset[a].push_back(possible[a][i]);
        end
        if (access_live && access_write && access_addr == 8'(a)) begin
          set_possible(8'(a), reset_value[a]);
          possible[a].push_back(access_data);
        end else begin
          set_possible(8'(a), reset_value[a]);
        end
      end
    end
    rst_core_n = 1'b0;
  endtask

  task automatic ctl_pin_low();
    ctl_fall_ps = $time;
    mark_reset(1'b0);
    if (access_live) begin
      access_ctl_resets++;
    end
    rst_ctl_n = 1'b0;
  endtask

  // upd_ready and reg_ack must be 0 by the 4th clk_ctl edge after a pin falls
  task automatic check_closing();
    repeat (4) @(posedge clk_ctl);
    #1;
    if (upd_ready !== 1'b0) fail("upd_ready still 1 four clk_ctl edges after a reset pin fell");
  endtask

  task automatic check_ack_closing();
    repeat (4) @(posedge clk_ctl);
    #1;
    if (reg_ack !== 1'b0) fail("reg_ack still 1 four clk_ctl edges after rst_ctl_n fell");
  endtask

  task automatic run_reset(input int kind, input int offset_ps);
    // kind 0 core, 1 control, 2 both (ctl pin offset_ps after the core pin, may be negative)
    longint start;
    longint wait_ps;
    start = $time;
    if (kind == 0) begin
      core_pin_low();
      fork
        check_closing();
      join_none
      #(reset_ps);
      rst_core_n = 1'b1;
      core_rise_ps = $time;
    end else if (kind == 1) begin
      ctl_pin_low();
      fork
        check_closing();
        check_ack_closing();
      join_none
      #(reset_ps);
      rst_ctl_n = 1'b1;
      ctl_rise_ps = $time;
    end else begin
      fork
        begin
          if (offset_ps < 0) #(-offset_ps);
          core_pin_low();
          fork
            check_closing();
          join_none
          #(reset_ps);
          rst_core_n = 1'b1;
          core_rise_ps = $time;
        end
        begin
          if (offset_ps > 0) #(offset_ps);
          ctl_pin_low();
          #(reset_ps);
          rst_ctl_n = 1'b1;
          ctl_rise_ps = $time;
        end
      join
    end

    // ports reopen
    wait_ps = 0;
    while (upd_ready !== 1'b1 && wait_ps < 3000000) begin
      #100;
      wait_ps = $time - start;
    end
    if (upd_ready !== 1'b1) begin
      fail($sformatf("upd_ready did not rise after reset kind %0d", kind));
      return;
    end
    begin
      longint latency;
      longint limit;
      if (kind == 1) begin
        latency = $time - ctl_rise_ps;
        limit = 10 * 2 * ctl_half + 5 * 2 * core_half;
      end else begin
        latency = $time - init_done_rise_ps;
        if (kind == 2 && ctl_rise_ps > init_done_rise_ps) begin
          latency = $time - ctl_rise_ps;
        end
        limit = (kind == 0 ? 4 : 16) * 2 * (ctl_half + ctl_half_jitter) + 2 * core_half;
        // the flush after init_done has six clk_core steps, which the specified bound takes at 1 ns each
        if (kind == 2 && !spec_clocks) begin
          limit = 12 * 2 * (ctl_half + ctl_half_jitter) + 6 * 2 * (core_half + core_half_jitter);
        end
        if (init_done_rise_ps < core_rise_ps) begin
          fail("init_done did not rise after the core reset");
        end
        if (init_done_rise_ps - core_rise_ps > 72 * 2 * core_half) begin
          fail("initialisation ended late");
        end
      end
      if (int'(latency / 1000) > ready_latency_max[kind]) begin
        ready_latency_max[kind] = int'(latency / 1000);
      end
      reopen_count[kind]++;
      if (latency > limit) begin
        fail($sformatf("upd_ready rose %0d ps after the reset (kind %0d)", latency, kind));
      end
    end
  endtask

  // drain: stop sending, take every word, then every word not popped must have been droppable
  task automatic drain();
    int saved;
    sending = 1'b0;
    saved = pop_percent;
    pop_percent = 100;
    repeat (6) @(posedge clk_ctl);
    wait (!q_nonempty && !q_valid);
    repeat (20) @(posedge clk_core);
    wait (!q_nonempty && !q_valid);
    repeat (20) @(posedge clk_core);
    for (longint seq = last_popped + 1; seq < longint'(send_seq); seq++) begin
      checks++;
      if (mark[int'(seq)] == 0) begin
        fail($sformatf("word %0d lost (found at drain)", seq));
      end
    end
    pop_percent = saved;
    sending = 1'b1;
  endtask

  // counter saturation, on its own instance
  logic        sat_clear = 1'b1;
  logic [1:0]  sat_increment = 2'd0;
  logic [31:0] sat_count;

  lpm_err_counter u_saturation (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .clear     (sat_clear),
    .increment (sat_increment),
    .count     (sat_count)
  );

  task automatic saturation_test();
    @(negedge clk_core);
    sat_clear = 1'b0;
    sat_increment = 2'd2;
    @(negedge clk_core);
    if (sat_count != 32'd2) fail("counter did not count 2");
    force u_saturation.count = 32'hFFFF_FFFC;
    @(negedge clk_core);
    release u_saturation.count;
    sat_increment = 2'd1;
    @(negedge clk_core);
    if (sat_count != 32'hFFFF_FFFD) fail($sformatf("counter %08h, expected FFFFFFFD", sat_count));
    sat_increment = 2'd2;
    @(negedge clk_core);
    if (sat_count != 32'hFFFF_FFFF) fail($sformatf("counter %08h, expected FFFFFFFF", sat_count));
    @(negedge clk_core);
    if (sat_count != 32'hFFFF_FFFF) fail("counter wrapped");
    sat_increment = 2'd0;
    @(negedge clk_core);
    if (sat_count != 32'hFFFF_FFFF) fail("counter moved without increment");
    sat_clear = 1'b1;
    @(negedge clk_core);
    if (sat_count != 32'd0) fail("counter did not clear");
    checks += 6;
  endtask

  initial begin
    int kind;
    int offset;
    int trigger;
    longint delay;
    int kinds [3];
    int only_kind = -1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("episodes=%d", episodes)) begin
    end
    if ($value$plusargs("reset_ps=%d", reset_ps)) begin
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    #2;
    $display("cdc_tb seed %0d episodes %0d reset %0d ps, clk_core %0d ps, clk_ctl %0d ps", seed, episodes, reset_ps,
             2 * core_half, 2 * ctl_half);

    // power-up: both pins low together
    init_cycles = $urandom_range(60, 2);
    #(reset_ps);
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    core_rise_ps = $time;
    ctl_rise_ps = $time;
    wait (upd_ready === 1'b1);
    #1;
    armed = 1'b1;
    seen[0] = slice_base;
    seen[1] = slice_last;
    seen[2] = inject_target;
    seen[3] = inject_bits;
    master_run = 1'b1;
    sending = 1'b1;
    saturation_test();

    if ($value$plusargs("kind=%d", only_kind)) begin
    end
    for (int episode = 0; episode < episodes; episode++) begin
      kind = only_kind >= 0 ? only_kind : $urandom_range(2, 0);
      kinds[kind]++;
      offset = $urandom_range(100000, 0) - 50000;
      pop_percent = ($urandom_range(3, 0) == 0) ? 3 : $urandom_range(100, 10);
      valid_percent = $urandom_range(100, 30);
      master_keeps_req = $urandom_range(1, 0);
      init_cycles = ($urandom_range(4, 0) == 0) ? 1 : $urandom_range(60, 2);
      trigger = $urandom_range(1, 0);

      // run, then assert the reset in a chosen phase of a register access
      repeat ($urandom_range(400, 20)) @(posedge clk_ctl);
      if (trigger == 1) begin
        wait (reg_req_pin === 1'b1);
        delay = (longint'(episode) * 1237 + $urandom_range(999, 0)) % (45 * ctl_half);
        #(delay);
      end
      run_reset(kind, offset);

      if (episode % 4 == 3) begin
        repeat ($urandom_range(200, 20)) @(posedge clk_ctl);
        drain();
      end
    end

    repeat (200) @(posedge clk_ctl);
    drain();
    master_run = 1'b0;

    $display("resets: core %0d, control %0d, both %0d", kinds[0], kinds[1], kinds[2]);
    $display("words taken %0d, popped %0d, dropped by resets %0d", send_seq, words_popped, send_seq - words_popped);
    $display("register accesses completed %0d, abandoned by the master %0d", accesses_done, accesses_abandoned);
    $display("reg_ack rise max %0d clk_ctl edges, fall max %0d", ack_rise_max, ack_fall_max);
    $display("upd_ready reopen max: core %0d ns after init_done, control %0d ns after the pin, both %0d ns after init_done",
             ready_latency_max[0], ready_latency_max[1], ready_latency_max[2]);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0 && words_popped > 0 && accesses_done > 0) begin
      $display("CDC PASS");
    end else begin
      $display("CDC FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    longint limit_ps;
    limit_ps = 64'd2_000_000_000;
    if ($value$plusargs("limit_ps=%d", limit_ps)) begin
    end
    #(limit_ps);
    $display("FAIL watchdog");
    $display("CDC FAIL");
    $finish;
  end

endmodule
