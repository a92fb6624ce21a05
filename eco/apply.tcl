# functional ECO on the routed database: the cone patch, the gates it leaves dead, placement of the new
# cells around locked start cells, repair of the new cells' paths and routing of the nets that changed

define_corners slow fast
foreach lib $::env(LPM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LPM_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LPM_DB)
read_sdc $::env(LPM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(LPM_OUT)

# start cells and their placement status, kept to lock them and to restore them at the end
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

# net of a source: a new net, a port, or an output pin of a start cell
proc eco_source {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
      set net [$bterm getNet]
    }
    pin {
      set net [[eco_iterm [eco_inst [lindex $args 0]] [lindex $args 1]] getNet]
    }
  }
  if {$net eq "NULL"} { error "eco: source $kind $args has no net" }
  return $net
}

# the patch
global_route -start_incremental
set touched [dict create]
set added {}
set patch [open $::env(LPM_PATCH) r]
set lines [split [read $patch] "\n"]
close $patch
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set words $line
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco: no master $master_name" }
      lappend added [odb::dbInst_create $block $master $name]
    }
    drive {
      lassign $words - net_name name pin
      set net [odb::dbNet_create $block $net_name]
      [eco_iterm [eco_inst $name] $pin] connect $net
    }
    connect {
      set net [eco_source {*}[lrange $words 3 end]]
      [eco_iterm [eco_inst [lindex $words 1]] [lindex $words 2]] connect $net
      dict set touched [$net getName] 1
    }
    rewire {
      set iterm [eco_iterm [eco_inst [lindex $words 1]] [lindex $words 2]]
      set old [$iterm getNet]
      set net [eco_source {*}[lrange $words 3 end]]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] 1
      if {$old ne "NULL"} { dict set touched [$old getName] 1 }
    }
    default {
      error "eco: cannot read the patch line: $line"
    }
  }
}
puts "eco: [llength $added] cells added"

# gates left without a reader, back through their cones
proc eco_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[string match ICG* [$master getName]] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}

set removed {}
set queue [dict keys $touched]
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {![eco_dead $inst]} { continue }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
        dict set touched [[$input getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
      }
    }
  }
}
puts "eco: [llength $removed] cells removed"
set channel [open $out/removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel

# first places: the mean of the placed cells each new cell connects to, spread in a few passes
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} { continue }
        if {![dict exists $start_status [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} { continue }
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} { error "eco: [$inst getName] connects to nothing placed" }
}

# start cells stay where they are
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement

# repair of the new cells' paths only: every start cell and net is left as it is
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(LPM_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(LPM_HOLD_MARGIN)
detailed_placement
check_placement

# nets with new pins, and nets that lost pins, are routed again
global_route -end_incremental
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    lappend rerouted $name
    continue
  }
  if {![dict exists $touched $name]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route"
set channel [open $out/rerouted.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter 64

# start cells get their status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

write_db $out/5_2_route.odb


# netlist for the equivalence check, without the scan outputs
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/eco_for_equiv.v
