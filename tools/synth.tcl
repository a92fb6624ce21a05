# gatesyn tools/synth.tcl netlist|units PLATFORM_DIR FILE_LIST OUT_DIR THREADS SDC_FILE..
lassign $argv mode platform file_list out_dir threads
set sdc_files [lrange $argv 5 end]
set top lpm_slice
set lib_dir $platform/lib/NLDM

set_thread_count $threads
file mkdir $out_dir

# slow corner cells, then the macros; the first library sets the units (ps, fF)
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells the layout flow bars, and every flop without a scan twin so that each register can be swapped later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, so that the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist for layout is flat, so that the constraints name the same objects here and in layout.
# The count by unit comes from a second run that keeps the modules and still optimises across them;
# the converter and the arbiter hold no registers and would dissolve into their parents, so they keep
# their borders.
if {$mode eq "units"} {
    set_keep_hierarchy -all -across
    set_keep_hierarchy lpm_prefix_conv lpm_arbiter
}

# sources in file-list order
set sources {}
set includes {}
set list_dir [file dirname [file dirname [file normalize $file_list]]]
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match #* $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend includes -include $dir
        continue
    }
    lappend sources $line
}
close $channel
read_rtl -top $top {*}$includes {*}$sources

# the instantiated clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -quiet {*u_icg}]

foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

if {$mode eq "netlist"} {
    synthesize -stages $out_dir/stages
    report_results > $out_dir/results.txt
    report_estimate -path_count 4 > $out_dir/estimate.txt
    report_checks -path_count 20 > $out_dir/checks.txt
    report_cell_usage -flat > $out_dir/cells_by_type.txt
    write_netlist $out_dir/$top.v
    write_register_record $out_dir/registers.tsv
    write_hints $out_dir/hints
    exit 0
}

synthesize
report_results > $out_dir/units_results.txt
report_cell_usage > $out_dir/cells_by_module.txt
write_netlist -flat -paths $out_dir/units_flat.v

# cell count by unit, from the instance path of each cell in the flat netlist
set units {
    u_lookup.u_root         "root (in lookup)"
    u_lookup.u_arbiter      "arbiter (in lookup)"
    u_lookup                "lookup pipeline, level-1 and leaf stages"
    u_updater.u_conv        "prefix-to-endpoint converter"
    u_updater.u_cover_conv  "prefix-to-endpoint converter (cover)"
    u_updater.u_free        "free-node manager"
    u_updater               "updater"
    u_queue                 "update queue"
    u_regs                  "register block"
    u_reset                 "reset control"
    ""                      "port registers and glue (top)"
}
foreach {prefix label} $units {
    set count($prefix) 0
    set flops($prefix) 0
}
foreach vt {L R SL} { set vt_count($vt) 0 }
set total 0
set channel [open $out_dir/units_flat.v r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\\?(\S+)} $line -> ref vt name]} continue
    set unit ""
    foreach {prefix label} $units {
        if {$prefix ne "" && [string match $prefix.* $name]} {
            set unit $prefix
            break
        }
    }
    incr count($unit)
    incr total
    incr vt_count($vt)
    if {[string match *DFF* $ref]} { incr flops($unit) }
}
close $channel

set channel [open $out_dir/cells_by_unit.txt w]
puts $channel [format "%-44s %8s %8s" unit cells flops]
foreach {prefix label} $units {
    puts $channel [format "%-44s %8d %8d" $label $count($prefix) $flops($prefix)]
}
puts $channel [format "%-44s %8d" "total (macros not counted)" $total]
foreach vt {L R SL} {
    puts $channel [format "%-44s %7.1f%%" "${vt}VT share of cells" [expr {100.0 * $vt_count($vt) / max($total, 1)}]]
}
close $channel
