module lpm_secded_enc #(
  parameter int DATA_W = 32,
  localparam int CHECK_W = lpm_pkg::secded_check_bits(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W + 1
) (
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] codeword
);

  localparam int LAST = DATA_W + CHECK_W;

  logic [LAST:0] spread;

  // data bits at the positions that are not powers of two
  for (genvar position = 0; position <= LAST; position++) begin : g_spread
    if (position == 0 || lpm_pkg::is_power_of_two(position)) begin : g_check_position
      assign spread[position] = 1'b0;
    end else begin : g_data_position
      localparam int INDEX = lpm_pkg::secded_data_index(position);
      assign spread[position] = data[INDEX];
    end
  end

  // check bit c covers every position with bit c set
  for (genvar check = 0; check < CHECK_W; check++) begin : g_check
    localparam logic [LAST:0] MASK = lpm_pkg::secded_mask(LAST, check);
    assign codeword[1 << check] = ^(spread & MASK);
  end

  for (genvar index = 0; index < DATA_W; index++) begin : g_data
    localparam int POSITION = lpm_pkg::secded_data_position(index);
    assign codeword[POSITION] = data[index];
  end

  assign codeword[0] = ^{codeword[LAST:1]};

endmodule
