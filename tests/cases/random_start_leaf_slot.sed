# file: rtl/lpm_arbiter.sv
# expect: a_leaf_free
s/^  assign slot_leaf = !init_done || bubble_delay_q\[4\];$/  assign slot_leaf = !init_done || bubble_delay_q[3];/
