{
  "top": "lpm_slice",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_secded_enc.sv",
    "rtl/lpm_secded_dec.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_err_counter.sv",
    "rtl/lpm_sram_level1.sv",
    "rtl/lpm_sram_leaf.sv",
    "rtl/lpm_regfile.sv",
    "rtl/lpm_root.sv",
    "rtl/lpm_arbiter.sv",
    "rtl/lpm_lookup.sv",
    "rtl/lpm_prefix_conv.sv",
    "rtl/lpm_free_nodes.sv",
    "rtl/lpm_updater.sv",
    "rtl/lpm_update_queue.sv",
    "rtl/lpm_regs.sv",
    "rtl/lpm_reset_ctrl.sv",
    "rtl/lpm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctl",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_slice_tb",
    "files": [
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/lpm_tb_items.sv",
      "tb/lpm_ref_model.sv",
      "tb/lpm_lpm_ref.sv",
      "tb/lpm_scoreboard.sv",
      "tb/lpm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=ranges",
      "+test=nested",
      "+test=split_merge",
      "+test=errors",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=regs",
      "+test=workload",
      "+test=xcheck"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lpm_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lpm_slice_func.sdc",
      "constraints/lpm_slice_common.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
