module lpm_update_queue (
  input  logic        clk_ctl,
  input  logic        clk_core,
  input  logic        scan_en,

  // clk_ctl side
  input  logic        ctl_reset,
  input  logic        ctl_open,
  input  logic        ctl_core_up,
  input  logic        upd_valid,
  input  logic [63:0] upd_data,
  output logic        upd_ready,
  output logic        queue_settled,

  // clk_core side
  input  logic        core_reset,
  input  logic        init_done,
  output logic        q_valid,
  output logic [63:0] q_word,
  output logic        q_parity_error,
  input  logic        q_pop,
  output logic        q_nonempty,
  output logic        queue_parity_error
);

  typedef enum logic [1:0] {
    FLUSH_IDLE    = 2'd0,
    FLUSH_REQUEST = 2'd1,
    FLUSH_RELEASE = 2'd2
  } flush_state_t;

  // clk_ctl side
  logic [6:0]   write_gray;
  logic [6:0]   write_bin;
  logic [6:0]   write_bin_next;
  logic [6:0]   read_gray_ctl;
  logic [6:0]   read_bin_ctl;
  logic [6:0]   count_next;
  logic         flush_ack_ctl;
  logic         ready_q;
  logic         ready_prev;
  logic         write_now;
  logic         write_zero;
  logic         flush_request;
  flush_state_t flush_state;
  flush_state_t flush_next;
  logic [63:0]  write_word;

  // clk_core side
  logic [6:0]   write_gray_core;
  logic [6:0]   read_gray;
  logic [6:0]   read_bin;
  logic [6:0]   read_bin_next;
  logic         flush_request_core;
  logic         flush_ack;
  logic         catch_up;
  logic         head_valid;
  logic         serve;
  logic         available;
  logic         pop;
  logic         fetch;

  // pointers are held as Gray code only
  generate
    for (genvar i = 0; i < 7; i++) begin : g_gray
      assign write_bin[i] = ^write_gray[6:i];
      assign read_bin_ctl[i] = ^read_gray_ctl[6:i];
      assign read_bin[i] = ^read_gray[6:i];
    end
  endgenerate

  // write side
  lpm_sync #(.WIDTH(7)) u_sync_read_pointer (
    .clk (clk_ctl),
    .d   (read_gray),
    .q   (read_gray_ctl)
  );

  lpm_sync #(.WIDTH(1)) u_sync_flush_ack (
    .clk (clk_ctl),
    .d   (flush_ack),
    .q   (flush_ack_ctl)
  );

  // upd_valid comes through one port register, so it pairs with the ready of the cycle before
  assign write_now = upd_valid && ready_prev && !ctl_reset;
  assign write_bin_next = write_bin + {6'd0, write_now};
  assign count_next = write_bin_next - read_bin_ctl;
  assign write_word = {^upd_data[62:0], upd_data[62:0]};

  // the write pointer is zeroed only once the core has zeroed its read pointer and stopped reading
  assign write_zero = flush_state == FLUSH_REQUEST && flush_ack_ctl && ctl_core_up;

  always_comb begin
    flush_next = flush_state;
    case (flush_state)
      FLUSH_IDLE: begin
        flush_next = FLUSH_IDLE;
      end
      FLUSH_REQUEST: begin
        if (write_zero) begin
          flush_next = FLUSH_RELEASE;
        end
      end
      FLUSH_RELEASE: begin
        if (!flush_ack_ctl) begin
          flush_next = FLUSH_IDLE;
        end
      end
      default: begin
        flush_next = FLUSH_REQUEST;
      end
    endcase
  end

  // the reset holds the flush at its request, so the handshake ends after the release from any
  // power-up state, and both pointers are zero before the ports open
  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      flush_state <= FLUSH_REQUEST;
      flush_request <= 1'b1;
    end else begin
      flush_state <= flush_next;
      // held high at the edge that zeroes the write pointer, so that the zero passes its synchronizer before
      // the core sees the request fall and fetches again
      flush_request <= flush_next == FLUSH_REQUEST || write_zero;
    end

    if (write_zero) begin
      write_gray <= '0;
    end else if (write_now) begin
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end

    // room for a word taken at this edge and one more
    ready_prev <= ready_q;
    ready_q <= ctl_open && ({1'b0, count_next} + {7'd0, ready_q}) < 8'd64;
  end

  assign upd_ready = ready_q;
  assign queue_settled = flush_state == FLUSH_IDLE && read_gray_ctl == write_gray;

  // storage, each port clocked only when it writes or reads, because the macro draws its clock
  // power at every edge; the head word stays on the read port's output until the next fetch
  logic write_clk;
  logic read_clk;

  lpm_clock_gate u_cg_write (
    .clk       (clk_ctl),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  lpm_clock_gate u_cg_read (
    .clk       (clk_core),
    .enable    (fetch),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  lpm_regfile u_regfile (
    .wclk          (write_clk),
    .write_enable  (write_now),
    .write_address (write_bin[5:0]),
    .write_data    (write_word),
    .rclk          (read_clk),
    .read_enable   (fetch),
    .read_address  (read_bin[5:0]),
    .read_data     (q_word)
  );

  // read side
  lpm_sync #(.WIDTH(7)) u_sync_write_pointer (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  lpm_sync #(.WIDTH(1)) u_sync_flush_request (
    .clk (clk_core),
    .d   (flush_request),
    .q   (flush_request_core)
  );

  assign serve = !core_reset && !catch_up && !flush_request_core && !flush_ack;
  assign available = read_gray != write_gray_core;
  assign q_valid = serve && head_valid;
  assign pop = q_valid && q_pop;
  assign fetch = serve && available && (!head_valid || q_pop);
  assign read_bin_next = read_bin + 7'd1;
  assign q_nonempty = serve && (head_valid || available);
  assign q_parity_error = ^q_word;
  assign queue_parity_error = pop && q_parity_error;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      catch_up <= 1'b1;
      flush_ack <= 1'b0;
      head_valid <= 1'b0;
    end else if (catch_up) begin
      // unread words go with the table; clk_ctl holds its pointer until init_done
      read_gray <= write_gray_core;
      catch_up <= 1'b0;
    end else if (flush_ack) begin
      if (!flush_request_core) begin
        flush_ack <= 1'b0;
      end
    end else if (flush_request_core) begin
      head_valid <= 1'b0;
      if (init_done) begin
        read_gray <= '0;
        flush_ack <= 1'b1;
      end
    end else if (fetch) begin
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

endmodule
