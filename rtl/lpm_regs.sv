module lpm_regs
  import lpm_pkg::*;
(
  // clk_ctl side
  input  logic        clk_ctl,
  input  logic        ctl_reset,
  input  logic        ctl_open,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk_core side
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        upd_busy,
  input  logic        queue_nonempty,
  input  logic        inject_busy,
  input  logic        upd_done,
  input  logic [3:0]  upd_status,
  input  logic [5:0]  root_count,
  input  logic [1:0]  corrected_events,
  input  logic [1:0]  uncorrectable_events,
  input  logic [31:0] uncorr_location,
  input  logic        uncorr_location_we,
  input  logic [6:0]  free_level1_count,
  input  logic [9:0]  free_leaf_count,
  input  logic        queue_parity_error,
  output logic [31:0] slice_base,
  output logic [31:0] slice_last,
  output logic [31:0] inject_target,
  output logic [31:0] inject_bits,
  output logic        inject_go
);

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_WAIT = 2'd1,
    PORT_DONE = 2'd2
  } port_state_t;

  // clk_ctl side
  port_state_t port_state;
  logic        request_ctl;
  logic        ack_ctl;
  logic        start;
  logic        write_ctl;
  logic [7:0]  addr_ctl;
  logic [31:0] wdata_ctl;

  // clk_core side
  logic        request_core;
  logic        ack_core;
  logic        serve;
  logic        write_strobe;
  logic [31:0] rdata_core;
  logic [31:0] read_value;
  logic [3:0]  last_status;
  logic [31:0] location;
  logic [31:0] updates_done;
  logic [31:0] updates_rejected;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] parity_errors;

  // port handshake
  lpm_sync #(.WIDTH(1)) u_sync_ack (
    .clk (clk_ctl),
    .d   (ack_core),
    .q   (ack_ctl)
  );

  // a new access waits for the acknowledge of the last one to read 0, also after a control reset
  assign start = port_state == PORT_IDLE && ctl_open && reg_req && !ack_ctl;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      port_state <= PORT_IDLE;
      request_ctl <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            request_ctl <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_ctl) begin
            request_ctl <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= rdata_core;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          request_ctl <= 1'b0;
          reg_ack <= 1'b0;
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // held for the core while request_ctl is high; a control reset leaves them
  always_ff @(posedge clk_ctl) begin
    if (start) begin
      write_ctl <= reg_write;
      addr_ctl <= reg_addr;
      wdata_ctl <= reg_wdata;
    end
  end

  // access in clk_core
  lpm_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk_core),
    .d   (request_ctl),
    .q   (request_core)
  );

  assign serve = request_core && !ack_core && !core_reset && init_done;
  assign write_strobe = serve && write_ctl;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ack_core <= 1'b0;
    end else if (serve) begin
      ack_core <= 1'b1;
    end else if (!request_core) begin
      ack_core <= 1'b0;
    end
  end

  // kept through a core reset, because clk_ctl can still see the old acknowledge and take this data
  always_ff @(posedge clk_core) begin
    if (serve) begin
      rdata_core <= read_value;
    end
  end

  // read data
  always_comb begin
    case (addr_ctl)
      REG_ID:                  read_value = ID_VALUE;
      REG_SLICE_BASE:          read_value = slice_base;
      REG_SLICE_LAST:          read_value = slice_last;
      REG_STATUS:              read_value = {16'd0, 2'd0, root_count, last_status, inject_busy, queue_nonempty, upd_busy, init_done};
      REG_UPDATES_DONE:        read_value = updates_done;
      REG_UPDATES_REJECTED:    read_value = updates_rejected;
      REG_CORRECTED:           read_value = corrected;
      REG_UNCORRECTABLE:       read_value = uncorrectable;
      REG_UNCORR_LOCATION:     read_value = location;
      REG_FREE_NODES:          read_value = {6'd0, free_leaf_count, 9'd0, free_level1_count};
      REG_QUEUE_PARITY_ERRORS: read_value = parity_errors;
      REG_INJECT_TARGET:       read_value = inject_target;
      REG_INJECT_BITS:         read_value = inject_bits;
      default:                 read_value = '0;
    endcase
  end

  // writable registers and status
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slice_base <= '0;
      slice_last <= '1;
      inject_target <= '0;
      inject_bits <= '0;
      inject_go <= 1'b0;
      last_status <= '0;
      location <= '0;
    end else begin
      if (write_strobe && addr_ctl == REG_SLICE_BASE) begin
        slice_base <= wdata_ctl;
      end
      if (write_strobe && addr_ctl == REG_SLICE_LAST) begin
        slice_last <= wdata_ctl;
      end
      if (write_strobe && addr_ctl == REG_INJECT_TARGET) begin
        inject_target <= wdata_ctl;
      end
      if (write_strobe && addr_ctl == REG_INJECT_BITS) begin
        inject_bits <= wdata_ctl;
      end
      inject_go <= write_strobe && addr_ctl == REG_INJECT_GO && !inject_busy;
      if (upd_done) begin
        last_status <= upd_status;
      end
      if (uncorr_location_we) begin
        location <= uncorr_location;
      end
    end
  end

  // counters
  lpm_err_counter u_count_updates_done (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .clear     (core_reset),
    .increment ({1'b0, upd_done && upd_status == STATUS_OK}),
    .count     (updates_done)
  );

  lpm_err_counter u_count_updates_rejected (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .clear     (core_reset),
    .increment ({1'b0, upd_done && upd_status != STATUS_OK}),
    .count     (updates_rejected)
  );

  lpm_err_counter u_count_corrected (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .clear     (core_reset),
    .increment (corrected_events),
    .count     (corrected)
  );

  lpm_err_counter u_count_uncorrectable (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .clear     (core_reset),
    .increment (uncorrectable_events),
    .count     (uncorrectable)
  );

  lpm_err_counter u_count_parity_errors (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .clear     (core_reset),
    .increment ({1'b0, queue_parity_error}),
    .count     (parity_errors)
  );

endmodule
