rtl/lpm_pkg.sv
rtl/lpm_secded_enc.sv
rtl/lpm_secded_dec.sv
rtl/lpm_clock_gate.sv
rtl/lpm_sync.sv
rtl/lpm_reset_sync.sv
rtl/lpm_err_counter.sv
rtl/lpm_sram_level1.sv
rtl/lpm_sram_leaf.sv
rtl/lpm_regfile.sv
rtl/lpm_root.sv
rtl/lpm_arbiter.sv
rtl/lpm_lookup.sv
rtl/lpm_prefix_conv.sv
rtl/lpm_free_nodes.sv
rtl/lpm_updater.sv
rtl/lpm_update_queue.sv
rtl/lpm_regs.sv
rtl/lpm_reset_ctrl.sv
rtl/lpm_slice.sv
