module lpm_reset_ctrl (
  input  logic clk_core,
  input  logic clk_ctl,
  input  logic rst_core_n,
  input  logic rst_ctl_n,
  input  logic test_mode,
  input  logic init_done,
  input  logic queue_settled,
  output logic core_reset,
  output logic ctl_reset,
  output logic ctl_open,
  output logic ctl_core_up,
  output logic core_closing
);

  logic core_down;
  logic init_done_ctl;
  logic hold_core;
  logic init_low_seen;
  logic ctl_closed;
  logic open_q;
  logic reopen;
  logic core_pin_low;
  logic closed_core;
  logic core_reset_q;

  // reset pins and init_done in clk_ctl
  lpm_reset_sync u_reset_sync_ctl (
    .clk         (clk_ctl),
    .reset_pin_n (rst_ctl_n),
    .test_mode   (test_mode),
    .reset       (ctl_reset)
  );

  lpm_reset_sync u_reset_sync_core_ctl (
    .clk         (clk_ctl),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset       (core_down)
  );

  lpm_sync #(.WIDTH(1)) u_sync_init_done (
    .clk (clk_ctl),
    .d   (init_done),
    .q   (init_done_ctl)
  );

  // closure for a core reset
  // init_done must be seen low after hold_core rises, so a stale high from before the reset cannot reopen
  assign ctl_core_up = !core_down && init_done_ctl && (!hold_core || init_low_seen);
  assign reopen = !ctl_reset && ctl_core_up && queue_settled;

  always_ff @(posedge clk_ctl) begin
    hold_core <= core_down || (hold_core && !reopen);

    if (core_down && !hold_core) begin
      init_low_seen <= 1'b0;
    end else if (hold_core && !init_done_ctl) begin
      init_low_seen <= 1'b1;
    end

    ctl_closed <= ctl_reset || (hold_core && !reopen);

    open_q <= ctl_open;
  end

  assign ctl_open = !ctl_reset && !core_down && (open_q || reopen);

  // internal core reset, applied once clk_ctl has closed its ports
  lpm_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset       (core_pin_low)
  );

  lpm_sync #(.WIDTH(1)) u_sync_closed (
    .clk (clk_core),
    .d   (ctl_closed),
    .q   (closed_core)
  );

  // lkp_ready closes on the pin, ahead of the internal reset
  assign core_closing = core_pin_low;

  always_ff @(posedge clk_core) begin
    core_reset_q <= core_pin_low && (closed_core || core_reset_q);
  end

  assign core_reset = test_mode ? !rst_core_n : core_reset_q;

endmodule
