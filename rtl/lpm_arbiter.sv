module lpm_arbiter
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     init_done,
  input  logic                     hold,
  input  logic                     slot_request,
  output logic                     lkp_ready,
  output logic                     slot_level1,
  output logic                     slot_leaf,

  // lookup requests
  input  logic                     lkp_l1_en,
  input  logic [5:0]               lkp_l1_addr,
  input  logic                     lkp_leaf_en,
  input  logic [1:0]               lkp_leaf_bank,
  input  logic [7:0]               lkp_leaf_row,

  // updater requests
  input  logic                     u_l1_en,
  input  logic                     u_l1_we,
  input  logic [5:0]               u_l1_addr,
  input  logic [LEVEL1_CODE_W-1:0] u_l1_wcw,
  input  logic                     u_leaf_en,
  input  logic                     u_leaf_we,
  input  logic [1:0]               u_leaf_bank,
  input  logic [7:0]               u_leaf_row,
  input  logic [LEAF_CODE_W-1:0]   u_leaf_wcw,

  // macro side
  output logic                     l1_enable,
  output logic                     l1_write,
  output logic [5:0]               l1_address,
  output logic [LEVEL1_CODE_W-1:0] l1_write_data,
  output logic                     l1_update_read,
  output logic [LEAF_BANKS-1:0]    leaf_enable,
  output logic                     leaf_write,
  output logic [7:0]               leaf_address,
  output logic [LEAF_CODE_W-1:0]   leaf_write_data,
  output logic [1:0]               leaf_bank,
  output logic                     leaf_update_read
);

  // slot schedule
  logic [2:0] phase_q;
  logic       ready_q;
  logic       bubble_q;
  logic [4:0] bubble_delay_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
      ready_q <= 1'b0;
      bubble_q <= 1'b0;
      bubble_delay_q <= '0;
    end else begin
      phase_q <= phase_q + 3'd1;
      ready_q <= init_done && !hold && !(slot_request && phase_q == 3'd6);
      bubble_q <= init_done && slot_request && phase_q == 3'd6;
      bubble_delay_q <= {bubble_delay_q[3:0], bubble_q};
    end
  end

  assign lkp_ready = ready_q;

  // the updater owns every cycle until initialisation ends; the bubble reaches r2 two cycles
  // after lkp_ready was low, and a2, where the leaf macros are driven, three cycles later
  assign slot_level1 = !init_done || bubble_delay_q[1];
  assign slot_leaf = !init_done || bubble_delay_q[4];

  // level-1 macros
  assign l1_enable = slot_level1 ? u_l1_en : lkp_l1_en;
  assign l1_write = slot_level1 && u_l1_en && u_l1_we;
  assign l1_address = slot_level1 ? u_l1_addr : lkp_l1_addr;
  assign l1_write_data = u_l1_wcw;
  assign l1_update_read = slot_level1 && u_l1_en && !u_l1_we;

  // leaf banks share the address, one bank is enabled. The lookup's request comes from the c1
  // registers and the updater's from its own flops, so the enables, which also open the banks'
  // clock gates, start at flops.
  logic       leaf_request;
  logic [1:0] bank_select;

  assign leaf_request = slot_leaf ? u_leaf_en : lkp_leaf_en;
  assign bank_select = slot_leaf ? u_leaf_bank : lkp_leaf_bank;

  for (genvar bank = 0; bank < LEAF_BANKS; bank++) begin : g_bank
    assign leaf_enable[bank] = leaf_request && bank_select == 2'(bank);
  end

  assign leaf_write = slot_leaf && u_leaf_en && u_leaf_we;
  assign leaf_address = slot_leaf ? u_leaf_row : lkp_leaf_row;
  assign leaf_write_data = u_leaf_wcw;
  assign leaf_bank = bank_select;
  assign leaf_update_read = slot_leaf && u_leaf_en && !u_leaf_we;

  // no lookup meets a slot, and the bubble falls on phase 7 only
`ifndef SYNTHESIS
  // The state before the first internal reset is arbitrary, so the checks start after one. They
  // take rst as sampled, because disable iff would read it after the edge that releases it.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (rst === 1'b1)
      reset_seen <= 1'b1;

  a_level1_free: assert property (@(posedge clk) reset_seen && rst === 1'b0 |->
    !(slot_level1 && lkp_l1_en));
  a_leaf_free: assert property (@(posedge clk) reset_seen && rst === 1'b0 |->
    !(slot_leaf && lkp_leaf_en));
  a_bubble_taken: assert property (@(posedge clk) reset_seen && rst === 1'b0 &&
    init_done && slot_request && phase_q == 3'd6 |=> !lkp_ready);
  a_bubble_only: assert property (@(posedge clk) reset_seen && rst === 1'b0 &&
    init_done && !hold && !(slot_request && phase_q == 3'd6) |=> lkp_ready);
`endif

endmodule
