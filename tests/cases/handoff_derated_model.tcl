# The slow model written under the derates: the timing script with their
# removal made a no-op.
rename unset_timing_derate {}
proc unset_timing_derate {} {}
source [file join [file dirname [info script]] .. .. flow handoff_timing.tcl]
