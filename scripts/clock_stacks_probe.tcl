# the clock cells' rail stacks (flow/clock_stacks.tcl) added to a routed
# database, for the drop estimate only: LPM_DB in, LPM_OUT out; the signal
# wires are left as they are, so the result is not a layout
# The stacks' script runs inside a procedure, as at the start of the global
# route.
read_db $::env(LPM_DB)
proc add_clock_stacks {} { source [file dirname [info script]]/../flow/clock_stacks.tcl }
add_clock_stacks
write_db $::env(LPM_OUT)
