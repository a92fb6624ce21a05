# file: rtl/lpm_updater.sv
# expect: lkp_ready is x
/^      init_done <= 1'b0;$/d
