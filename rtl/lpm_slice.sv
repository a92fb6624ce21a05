module lpm_slice
  import lpm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,

  input  logic        lkp_valid,
  input  logic [31:0] lkp_key,
  input  logic [15:0] lkp_tag,
  output logic        lkp_ready,
  output logic        res_valid,
  output logic [15:0] res_tag,
  output logic [11:0] res_next_hop,
  output logic        res_hit,
  output logic        res_corrected,
  output logic        res_uncorrectable,

  input  logic        upd_valid,
  input  logic [63:0] upd_data,
  output logic        upd_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // the chains are stitched after placement, which reconnects scan_out
  assign scan_out = '0;

  // clk_ctl port registers
  logic        upd_valid_q;
  logic [63:0] upd_data_q;
  logic        reg_req_q;
  logic        reg_write_q;
  logic [7:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;

  always_ff @(posedge clk_ctl) begin
    upd_valid_q <= upd_valid;
    upd_data_q <= upd_data;
    reg_req_q <= reg_req;
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // resets
  logic core_reset;
  logic ctl_reset;
  logic ctl_open;
  logic ctl_core_up;
  logic core_closing;
  logic queue_settled;
  logic init_done;

  lpm_reset_ctrl u_reset (
    .clk_core      (clk_core),
    .clk_ctl       (clk_ctl),
    .rst_core_n    (rst_core_n),
    .rst_ctl_n     (rst_ctl_n),
    .test_mode     (test_mode),
    .init_done     (init_done),
    .queue_settled (queue_settled),
    .core_reset    (core_reset),
    .ctl_reset     (ctl_reset),
    .ctl_open      (ctl_open),
    .ctl_core_up   (ctl_core_up),
    .core_closing  (core_closing)
  );

  // update queue
  logic        q_valid;
  logic [63:0] q_word;
  logic        q_pop;
  logic        q_nonempty;
  logic        queue_parity_error;

  lpm_update_queue u_queue (
    .clk_ctl            (clk_ctl),
    .clk_core           (clk_core),
    .scan_en            (scan_en),
    .ctl_reset          (ctl_reset),
    .ctl_open           (ctl_open),
    .ctl_core_up        (ctl_core_up),
    .upd_valid          (upd_valid_q),
    .upd_data           (upd_data_q),
    .upd_ready          (upd_ready),
    .queue_settled      (queue_settled),
    .core_reset         (core_reset),
    .init_done          (init_done),
    .q_valid            (q_valid),
    .q_word             (q_word),
    .q_parity_error     (),
    .q_pop              (q_pop),
    .q_nonempty         (q_nonempty),
    .queue_parity_error (queue_parity_error)
  );

  // updater
  logic [31:0]                  slice_base;
  logic [31:0]                  slice_last;
  logic                         stg_load;
  logic                         stg_commit;
  logic [5:0]                   stg_key_idx;
  logic [ROOT_KEY_CODE_W-1:0]   stg_key_cw;
  logic [5:0]                   stg_child_idx;
  logic [ROOT_CHILD_CODE_W-1:0] stg_child_cw;
  logic [ROOT_COUNT_CODE_W-1:0] stg_count_cw;
  logic                         stg_key_we;
  logic [ROOT_KEY_CODE_W-1:0]   stg_key_wcw;
  logic                         stg_child_we;
  logic [ROOT_CHILD_CODE_W-1:0] stg_child_wcw;
  logic                         stg_count_we;
  logic [ROOT_COUNT_CODE_W-1:0] stg_count_wcw;
  logic                         stg_ins_en;
  logic [5:0]                   stg_ins_at;
  logic                         stg_del_en;
  logic [5:0]                   stg_del_at;
  logic                         slot_request;
  logic                         slot_level1;
  logic                         slot_leaf;
  logic                         u_l1_en;
  logic                         u_l1_we;
  logic [5:0]                   u_l1_addr;
  logic [LEVEL1_CODE_W-1:0]     u_l1_wcw;
  logic                         u_leaf_en;
  logic                         u_leaf_we;
  logic [1:0]                   u_leaf_bank;
  logic [7:0]                   u_leaf_row;
  logic [LEAF_CODE_W-1:0]       u_leaf_wcw;
  logic                         u_l1_rvalid;
  logic [LEVEL1_DATA_W-1:0]     u_l1_rdata;
  logic                         u_l1_single;
  logic                         u_l1_double;
  logic                         u_leaf_rvalid;
  logic [LEAF_DATA_W-1:0]       u_leaf_rdata;
  logic                         u_leaf_single;
  logic                         u_leaf_double;
  logic                         scrub_valid;
  logic [1:0]                   scrub_level;
  logic [9:0]                   scrub_addr;
  logic                         scrub_accept;
  logic                         inject_go;
  logic [31:0]                  inject_target;
  logic [31:0]                  inject_bits;
  logic                         inject_busy;
  logic                         inj_root_we;
  logic [1:0]                   inj_root_kind;
  logic [5:0]                   inj_root_idx;
  logic [ROOT_KEY_CODE_W-1:0]   inj_root_mask;
  logic                         upd_busy;
  logic                         upd_done;
  logic [3:0]                   upd_status;
  logic [1:0]                   upd_corrected_events;
  logic [1:0]                   upd_uncorrectable_events;
  logic [31:0]                  upd_uncorr_location;
  logic                         upd_uncorr_location_we;
  logic [6:0]                   free_level1_count;
  logic [9:0]                   free_leaf_count;
  logic [5:0]                   root_count;

  lpm_updater u_updater (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .q_valid              (q_valid),
    .q_word               (q_word),
    .q_pop                (q_pop),
    .slice_base           (slice_base),
    .slice_last           (slice_last),
    .stg_load             (stg_load),
    .stg_commit           (stg_commit),
    .stg_key_idx          (stg_key_idx),
    .stg_key_cw           (stg_key_cw),
    .stg_child_idx        (stg_child_idx),
    .stg_child_cw         (stg_child_cw),
    .stg_count_cw         (stg_count_cw),
    .stg_key_we           (stg_key_we),
    .stg_key_wcw          (stg_key_wcw),
    .stg_child_we         (stg_child_we),
    .stg_child_wcw        (stg_child_wcw),
    .stg_count_we         (stg_count_we),
    .stg_count_wcw        (stg_count_wcw),
    .stg_ins_en           (stg_ins_en),
    .stg_ins_at           (stg_ins_at),
    .stg_del_en           (stg_del_en),
    .stg_del_at           (stg_del_at),
    .slot_request         (slot_request),
    .init_active          (),
    .slot_level1          (slot_level1),
    .slot_leaf            (slot_leaf),
    .u_l1_en              (u_l1_en),
    .u_l1_we              (u_l1_we),
    .u_l1_addr            (u_l1_addr),
    .u_l1_wcw             (u_l1_wcw),
    .u_leaf_en            (u_leaf_en),
    .u_leaf_we            (u_leaf_we),
    .u_leaf_bank          (u_leaf_bank),
    .u_leaf_row           (u_leaf_row),
    .u_leaf_wcw           (u_leaf_wcw),
    .u_l1_rvalid          (u_l1_rvalid),
    .u_l1_rdata           (u_l1_rdata),
    .u_l1_single          (u_l1_single),
    .u_l1_double          (u_l1_double),
    .u_leaf_rvalid        (u_leaf_rvalid),
    .u_leaf_rdata         (u_leaf_rdata),
    .u_leaf_single        (u_leaf_single),
    .u_leaf_double        (u_leaf_double),
    .scrub_valid          (scrub_valid),
    .scrub_level          (scrub_level[1]),
    .scrub_addr           (scrub_addr),
    .scrub_accept         (scrub_accept),
    .inject_go            (inject_go),
    .inject_target        (inject_target),
    .inject_bits          (inject_bits),
    .inject_busy          (inject_busy),
    .inj_root_we          (inj_root_we),
    .inj_root_kind        (inj_root_kind),
    .inj_root_idx         (inj_root_idx),
    .inj_root_mask        (inj_root_mask),
    .init_done            (init_done),
    .upd_busy             (upd_busy),
    .upd_done             (upd_done),
    .upd_status           (upd_status),
    .corrected_events     (upd_corrected_events),
    .uncorrectable_events (upd_uncorrectable_events),
    .uncorr_location      (upd_uncorr_location),
    .uncorr_location_we   (upd_uncorr_location_we),
    .free_level1_count    (free_level1_count),
    .free_leaf_count      (free_leaf_count),
    .root_count           (root_count),
    .queue_parity_error   ()
  );

  // lookup pipeline
  logic [1:0]  corrected_events;
  logic [1:0]  uncorrectable_events;
  logic [31:0] uncorr_location;
  logic        uncorr_location_we;

  lpm_lookup u_lookup (
    .clk                      (clk_core),
    .rst                      (core_reset),
    .scan_en                  (scan_en),
    .lkp_valid                (lkp_valid),
    .lkp_key                  (lkp_key),
    .lkp_tag                  (lkp_tag),
    .lkp_ready                (lkp_ready),
    .res_valid                (res_valid),
    .res_tag                  (res_tag),
    .res_next_hop             (res_next_hop),
    .res_hit                  (res_hit),
    .res_corrected            (res_corrected),
    .res_uncorrectable        (res_uncorrectable),
    .slice_base               (slice_base),
    .slice_last               (slice_last),
    .init_done                (init_done),
    .core_closing             (core_closing),
    .slot_request             (slot_request),
    .slot_level1              (slot_level1),
    .slot_leaf                (slot_leaf),
    .u_l1_en                  (u_l1_en),
    .u_l1_we                  (u_l1_we),
    .u_l1_addr                (u_l1_addr),
    .u_l1_wcw                 (u_l1_wcw),
    .u_leaf_en                (u_leaf_en),
    .u_leaf_we                (u_leaf_we),
    .u_leaf_bank              (u_leaf_bank),
    .u_leaf_row               (u_leaf_row),
    .u_leaf_wcw               (u_leaf_wcw),
    .u_l1_rvalid              (u_l1_rvalid),
    .u_l1_rdata               (u_l1_rdata),
    .u_l1_single              (u_l1_single),
    .u_l1_double              (u_l1_double),
    .u_leaf_rvalid            (u_leaf_rvalid),
    .u_leaf_rdata             (u_leaf_rdata),
    .u_leaf_single            (u_leaf_single),
    .u_leaf_double            (u_leaf_double),
    .stg_load                 (stg_load),
    .stg_commit               (stg_commit),
    .stg_key_idx              (stg_key_idx),
    .stg_key_cw               (stg_key_cw),
    .stg_child_idx            (stg_child_idx),
    .stg_child_cw             (stg_child_cw),
    .stg_count_cw             (stg_count_cw),
    .stg_key_we               (stg_key_we),
    .stg_key_wcw              (stg_key_wcw),
    .stg_child_we             (stg_child_we),
    .stg_child_wcw            (stg_child_wcw),
    .stg_count_we             (stg_count_we),
    .stg_count_wcw            (stg_count_wcw),
    .stg_ins_en               (stg_ins_en),
    .stg_ins_at               (stg_ins_at),
    .stg_del_en               (stg_del_en),
    .stg_del_at               (stg_del_at),
    .inj_root_we              (inj_root_we),
    .inj_root_kind            (inj_root_kind),
    .inj_root_idx             (inj_root_idx),
    .inj_root_mask            (inj_root_mask),
    .scrub_valid              (scrub_valid),
    .scrub_level              (scrub_level),
    .scrub_addr               (scrub_addr),
    .scrub_accept             (scrub_accept),
    .upd_corrected_events     (upd_corrected_events),
    .upd_uncorrectable_events (upd_uncorrectable_events),
    .upd_uncorr_location      (upd_uncorr_location),
    .upd_uncorr_location_we   (upd_uncorr_location_we),
    .corrected_events         (corrected_events),
    .uncorrectable_events     (uncorrectable_events),
    .uncorr_location          (uncorr_location),
    .uncorr_location_we       (uncorr_location_we)
  );

  // registers
  lpm_regs u_regs (
    .clk_ctl              (clk_ctl),
    .ctl_reset            (ctl_reset),
    .ctl_open             (ctl_open),
    .reg_req              (reg_req_q),
    .reg_write            (reg_write_q),
    .reg_addr             (reg_addr_q),
    .reg_wdata            (reg_wdata_q),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .upd_busy             (upd_busy),
    .queue_nonempty       (q_nonempty),
    .inject_busy          (inject_busy),
    .upd_done             (upd_done),
    .upd_status           (upd_status),
    .root_count           (root_count),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events),
    .uncorr_location      (uncorr_location),
    .uncorr_location_we   (uncorr_location_we),
    .free_level1_count    (free_level1_count),
    .free_leaf_count      (free_leaf_count),
    .queue_parity_error   (queue_parity_error),
    .slice_base           (slice_base),
    .slice_last           (slice_last),
    .inject_target        (inject_target),
    .inject_bits          (inject_bits),
    .inject_go            (inject_go)
  );

endmodule
