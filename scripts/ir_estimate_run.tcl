# layout
if {[info exists ::env(LPM_IR_LAYOUT)]} {
  read_db $::env(LPM_IR_LAYOUT)
} else {
  foreach lef $::env(LPM_IR_LEFS) { read_lef $lef }
  read_def $::env(LPM_IR_DEF)
}

if {[info exists ::env(LPM_IR_LIBS)]} {
  foreach lib $::env(LPM_IR_LIBS) { read_liberty $lib }
}

# the kit's sheet and cut resistances, in ohms
# The derived technology file states none, and the drop solver refuses a
# layer without one.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

source [file dirname [info script]]/../flow/ir_estimate.tcl
