input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'lpm_slice'
verilog_design2_top: 'lpm_slice'
liberty_files: [@LIBS@]
registers: paired
mode: strict
golden_x: free
clock: ['clk_core', 'clk_ctl']
control_rule: off
threads: @THREADS@
max_reported_differences: 2000
budget_wall_s: 1200
report_json: report.json
