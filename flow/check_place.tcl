set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

foreach lib $::env(LPM_LIBS) {
    read_liberty $lib
}
read_db $::env(LPM_DB)
set block [ord::get_db_block]
set out $::env(LPM_OUT)

# constraints: an object query that finds nothing is an error here, although the layout steps only warn
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {[llength $found] == 0} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(LPM_SDC)} message]} {
    fail "constraints: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}

# unconstrained endpoints: an endpoint that only a set_max_delay times, such as a reset synchronizer's
# first stage behind its asynchronous pin, is listed by check_setup although it has a required time
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Warning|There)} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} continue
    incr unconstrained
    if {$unconstrained <= 20} {
        fail "unconstrained endpoint $name"
    }
}
if {$unconstrained > 20} {
    fail "$unconstrained unconstrained endpoints in all"
}

# clocks, loops, outputs
foreach check {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay} {
    sta::redirect_string_begin
    check_setup -verbose $check
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        fail "check_setup $check:\n$text"
    }
}

# every input but the clocks and the asynchronous reset pins has a delay
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(Warning|There)} $line] || $line in {rst_core_n rst_ctl_n}} continue
    fail "input without a delay: $line"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] != 12} {
    fail "[llength $macros] macros in the design, 12 expected"
}

# legality: the cells are put on their rows in this session alone, so that check_placement judges
# the rows, the macros' halos and the blockages as detailed placement will meet them
# the buffer zones are released first, as the resize step does before its first detailed placement;
# held, they cover the row-end cells beside the macros and check_placement reports those as misplaced
source [file join [file dirname [file normalize [info script]]] release_zones.tcl]
if {[catch {detailed_placement} message]} {
    fail "detailed placement: $message"
}
if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
    fail "check_placement: $message"
}

# supplies: every supply pin on a supply net, and the grid of each net in one piece
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "$unconnected supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
        fail "supply net $net: $message"
    }
}

# timing at placement, slow corner, ideal clocks
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach group {clk_core clk_ctl} {
    set wns 0.0
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $end slack]
        set tns [expr {$tns + $slack}]
        set wns [expr {min($wns, $slack)}]
        incr failing
    }
    puts [format "setup %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" $group $wns $tns $failing]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $out/worst_paths.rpt

# views for the checks that follow
write_def $out/placed.def
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/placed_for_equiv.v

if {[llength $failures] > 0} {
    puts "placed design checks failed: [llength $failures]"
    exit 1
}
puts "placed design checks passed"
