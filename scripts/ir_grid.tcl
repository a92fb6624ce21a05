read_db $::env(LPM_IR_DB)

# sign-off's sheet and cut resistances, in ohm per square and per cut
set resistance {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401}
set tech [ord::get_db_tech]
dict for {layer ohms} $resistance { [$tech findLayer $layer] setResistance $ohms }

source [file join [file dirname [info script]] .. flow ir_estimate.tcl]
