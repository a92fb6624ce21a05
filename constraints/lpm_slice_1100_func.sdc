create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ctl -period 4000 [get_ports clk_ctl]

# test controls held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test controls held off in functional mode
set_case_analysis 0 [get_ports test_mode]
