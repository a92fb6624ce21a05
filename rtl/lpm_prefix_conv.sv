module lpm_prefix_conv
  import lpm_pkg::*;
(
  input  logic [KEY_W-1:0] prefix,
  input  logic [LEN_W-1:0] len,
  input  logic [KEY_W-1:0] slice_base,
  input  logic [KEY_W-1:0] slice_last,
  output logic [KEY_W-1:0] lo,
  output logic             lo_stored,
  output logic [KEY_W:0]   hi1,
  output logic             hi1_stored,
  output logic             outside,
  output logic             bad_length
);

  logic [KEY_W-1:0] host_mask;
  logic [KEY_W:0] block_size;

  // host bits and block size for lengths 0..32
  always_comb begin
    host_mask = '1;
    block_size = {1'b1, {KEY_W{1'b0}}};
    for (int length = 1; length <= KEY_W; length++) begin
      if (len == LEN_W'(length)) begin
        host_mask = KEY_W'((64'd1 << (KEY_W - length)) - 64'd1);
        block_size = (KEY_W+1)'(64'd1 << (KEY_W - length));
      end
    end
  end

  assign bad_length = len > LEN_W'(KEY_W);
  assign lo = prefix & ~host_mask;
  assign hi1 = {1'b0, lo} + block_size;
  assign lo_stored = lo > slice_base;
  assign hi1_stored = hi1 <= {1'b0, slice_last};
  assign outside = (hi1 <= {1'b0, slice_base}) || (lo > slice_last) || (slice_base > slice_last);

endmodule
