module lpm_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic pin_synced;

  // the pin is taken as data; no flop has an asynchronous reset
  lpm_sync #(.WIDTH(1)) u_sync_pin (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (pin_synced)
  );

  // scan capture drives reset straight from the pin
  assign reset = test_mode ? !reset_pin_n : !pin_synced;

endmodule
