# timing repair against the built trees
# The port budgets count from the registers' mean clock arrival, which exists
# only once the trees stand: read the constraints again, marked built, so that
# every port delay takes its reference pin, then repair setup and hold.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
