module lpm_err_counter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic        gated_clk;
  logic [32:0] sum;

  lpm_clock_gate u_cg_count (
    .clk       (clk),
    .enable    (clear || increment != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign sum = {1'b0, count} + {31'd0, increment};

  // saturate at 2^32 - 1
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
