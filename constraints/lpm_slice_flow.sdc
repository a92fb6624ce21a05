# layout only: scan_en and test_mode are left free, so that repair sees shift paths and fixes their hold
unset_case_analysis [get_ports scan_en]
# layout only: scan_en and test_mode are left free, so that repair sees shift paths and fixes their hold
unset_case_analysis [get_ports test_mode]
# layout only: scan_en and test_mode change between shift and capture, with the 10 ns test clock, so their
# paths get half that period rather than a crossing window of the functional clocks
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
