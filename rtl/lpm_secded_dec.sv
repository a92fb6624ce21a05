module lpm_secded_dec #(
  parameter int DATA_W = 32,
  localparam int CHECK_W = lpm_pkg::secded_check_bits(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W + 1
) (
  input  logic [CODE_W-1:0] codeword,
  output logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] corrected,
  output logic              single,
  output logic              double
);

  localparam int LAST = DATA_W + CHECK_W;

  logic [CHECK_W-1:0] syndrome;
  logic overall;

  for (genvar check = 0; check < CHECK_W; check++) begin : g_syndrome
    localparam logic [LAST:0] MASK = lpm_pkg::secded_mask(LAST, check) | (LAST+1)'(1) << (1 << check);
    assign syndrome[check] = ^(codeword & MASK);
  end

  assign overall = ^codeword;

  // a syndrome beyond the last position can only come from several flips
  assign single = overall && (int'(syndrome) <= LAST);
  assign double = (!overall && syndrome != '0) || (overall && int'(syndrome) > LAST);

  assign corrected = codeword ^ ((LAST+1)'(single) << syndrome);

  for (genvar index = 0; index < DATA_W; index++) begin : g_data
    localparam int POSITION = lpm_pkg::secded_data_position(index);
    assign data[index] = corrected[POSITION];
  end

endmodule
