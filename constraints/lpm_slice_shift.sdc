create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]

# shift through every chain, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
# shift through every chain, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
