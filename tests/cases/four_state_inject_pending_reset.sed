# file: rtl/lpm_updater.sv
# expect: lkp_ready is x
/^      inject_pending <= 1'b0;$/d
