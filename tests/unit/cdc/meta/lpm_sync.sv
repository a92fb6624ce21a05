module lpm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] late;

  // a bit that changes may resolve to its old value for one extra cycle, bit by bit
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== sync_stage1[i] && !late[i] && $urandom_range(1, 0) == 1) begin
        late[i] <= 1'b1;
      end else begin
        late[i] <= 1'b0;
        sync_stage1[i] <= d[i];
      end
    end
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
