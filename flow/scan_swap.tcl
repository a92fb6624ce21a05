set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# every plain flop has a mux-D twin of the same drive and flavor
# SDFHx<n> keeps the QN-only output and the function of DFFHQNx<n> while SE is low.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "no scan twin SDFHx${drive}_ASAP7_75t_$flavor for $master_name"
  }

  # the netlist keeps the flop's name, so the old instance steps aside first
  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_swapped"
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    set scan_flop [odb::dbInst_create $block $twin $name 0 $module]
  } else {
    set scan_flop [odb::dbInst_create $block $twin $name]
  }
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

if {[llength $refused] > 0} {
  utl::error FLW 902 "[llength $refused] flops have no scan twin, first: [lindex $refused 0]"
}
if {$swapped == 0} {
  utl::error FLW 903 "no flop was swapped to a scan flop"
}
utl::info FLW 904 "scan swap: $swapped flops now SDFH"
