# file: rtl/lpm_arbiter.sv
# expect: a_level1_free
s/^  assign slot_level1 = !init_done || bubble_delay_q\[1\];$/  assign slot_level1 = !init_done || bubble_delay_q[2];/
