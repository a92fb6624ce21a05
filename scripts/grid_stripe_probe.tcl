# macro M4 supply stripes joined to the M6 strap of their net above them
# The stacks from the M7 tap straps miss a stripe that runs under an M6 strap.
# This pass puts LPM_STRIPE_CUTS single cuts of V4 and V5 along each overlap,
# or pdngen's full arrays (a cut every 58 nm) when it is 0.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name stripes
if {$::env(LPM_STRIPE_CUTS) > 0} {
  add_pdn_connect -grid stripes -layers {M4 M6} -max_columns $::env(LPM_STRIPE_CUTS)
} else {
  add_pdn_connect -grid stripes -layers {M4 M6} -fixed_vias {VIA45 VIA56}
}
pdngen
