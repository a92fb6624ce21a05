#!/usr/bin/env tclsh
# usage: tclsh make_platform.tcl [-check] KIT_PLATFORM_DIR OUT_DIR

# V9 and Pad go too. Left in, V9 follows M7 in the layer order with no via definition, and the
# router's own checker stops on that cut layer (DRT-0233) before it checks a wire.
set removed {M8 M9 V7 V8 V9 Pad}
set removed_pattern {\m(M8|M9|V7|V8|V9|Pad)\M}

proc read_lines {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}

proc names_removed {text} {
    return [regexp $::removed_pattern $text]
}

# technology lef: whole LAYER, VIA and VIARULE blocks
proc lef_blocks {lines} {
    set blocks {}
    set current {}
    set name ""
    foreach line $lines {
        if {$name eq "" && [regexp {^(LAYER|VIA|VIARULE) +(\S+)} $line -> kind block_name]} {
            if {[llength $current] > 0} { lappend blocks [list plain $current] }
            set current [list $line]
            set name $block_name
            continue
        }
        lappend current $line
        if {$name ne "" && [regexp "^END +[string map {. \\.} $name]\\s*$" $line]} {
            lappend blocks [list block $current]
            set current {}
            set name ""
        }
    }
    if {[llength $current] > 0} { lappend blocks [list plain $current] }
    return $blocks
}

proc block_removed {block} {
    lassign $block kind lines
    if {$kind ne "block"} { return 0 }
    set head [lindex $lines 0]
    if {[regexp {^LAYER +(\S+)} $head -> name]} {
        return [expr {[lsearch -exact $::removed $name] >= 0}]
    }
    foreach line $lines {
        if {[regexp {^\s*LAYER +(\S+)} $line -> name] && [lsearch -exact $::removed $name] >= 0} {
            return 1
        }
    }
    return 0
}

proc strip_lef {lines} {
    set kept {}
    foreach block [lef_blocks $lines] {
        if {![block_removed $block]} { lappend kept {*}[lindex $block 1] }
    }
    return $kept
}

# one line for each layer
proc strip_lines {lines} {
    set kept {}
    foreach line $lines {
        if {![names_removed $line]} { lappend kept $line }
    }
    return $kept
}

# klayout layer properties: whole <properties> entries
proc strip_lyp {lines} {
    set kept {}
    set entry {}
    set inside 0
    foreach line $lines {
        if {!$inside && [string trim $line] eq "<properties>"} {
            set inside 1
            set entry [list $line]
            continue
        }
        if {$inside} {
            lappend entry $line
            if {[string trim $line] eq "</properties>"} {
                set inside 0
                set name ""
                foreach item $entry { regexp {<name>(.*)</name>} $item -> name }
                if {![names_removed $name]} { lappend kept {*}$entry }
            }
            continue
        }
        lappend kept $line
    }
    return $kept
}

# klayout technology: layer map entries, connections and symbols
proc strip_lyt {lines} {
    set kept {}
    foreach line $lines {
        if {[string match *layer_map(* $line]} {
            regsub -all {'(M8|M9|V7|V8|V9|Pad)(\.[A-Z]+)? : [0-9]+/[0-9]+';} $line {} line
            lappend kept $line
        } elseif {![names_removed $line]} {
            lappend kept $line
        }
    }
    return $kept
}

# openlane settings: entries of the RC lists; the list's closing quote moves up
proc strip_openlane {lines} {
    set kept {}
    foreach line $lines {
        if {[names_removed $line]} {
            if {[string index $line end] eq "\""} {
                set last [lindex $kept end]
                regsub {,\\$} $last "\"" last
                lset kept end $last
            }
            continue
        }
        lappend kept $line
    }
    return $kept
}

set edits {
    lef/asap7_tech_1x_201209.lef strip_lef
    openRoad/make_tracks.tcl strip_lines
    setRC.tcl strip_lines
    KLayout/asap7.lyp strip_lyp
    KLayout/asap7.lyt strip_lyt
    openlane/config.tcl strip_openlane
}

# files that keep the removed names on purpose: the kit's own rule deck
set untouched_with_names {drc/asap7.lydrc}

proc relative_files {root} {
    set files {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set dir [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach path [lsort [glob -nocomplain -directory $dir *]] {
            if {[file isdirectory $path]} {
                lappend pending $path
            } else {
                lappend files [string range $path [expr {[string length $root] + 1}] end]
            }
        }
    }
    return $files
}

# check: the derived file is the kit's file less whole units that name a removed layer
proc check_file {relative original derived} {
    set failures {}
    set source_lines [read_lines $original]
    set derived_lines [read_lines $derived]

    if {[string match *.lef $relative]} {
        set units {}
        foreach block [lef_blocks $source_lines] {
            lappend units [list [block_removed $block] [lindex $block 1]]
        }
    } else {
        set units {}
        set entry {}
        set name ""
        foreach line $source_lines {
            if {[string match *.lyp $relative] && [string trim $line] eq "<properties>"} {
                set entry [list $line]
                continue
            }
            if {[llength $entry] > 0} {
                lappend entry $line
                regexp {<name>(.*)</name>} $line -> name
                if {[string trim $line] eq "</properties>"} {
                    lappend units [list [names_removed $name] $entry]
                    set entry {}
                }
                continue
            }
            lappend units [list [names_removed $line] [list $line]]
        }
    }

    set expected {}
    set removed_count 0
    foreach unit $units {
        lassign $unit flag lines
        if {!$flag} {
            lappend expected {*}$lines
            continue
        }
        incr removed_count
        set first [lindex $lines 0]
        if {[string match *layer_map(* $first]} {
            regsub -all {'(M8|M9|V7|V8|V9|Pad)(\.[A-Z]+)? : [0-9]+/[0-9]+';} $first {} first
            lappend expected $first
        } elseif {[string match openlane/* $relative] && [string index $first end] eq "\""} {
            set last [lindex $expected end]
            regsub {,\\$} $last "\"" last
            lset expected end $last
        }
    }
    if {$removed_count == 0} {
        lappend failures "$relative: nothing to remove"
    }

    set count [expr {max([llength $expected], [llength $derived_lines])}]
    for {set k 0} {$k < $count} {incr k} {
        if {[lindex $expected $k] ne [lindex $derived_lines $k]} {
            lappend failures "$relative:[expr {$k + 1}]: derived line differs: [lindex $derived_lines $k]"
            break
        }
    }
    for {set k 0} {$k < [llength $derived_lines]} {incr k} {
        if {[names_removed [lindex $derived_lines $k]]} {
            lappend failures "$relative:[expr {$k + 1}]: still names a removed layer"
        }
    }
    return $failures
}

proc check_platform {source target} {
    set failures {}
    set source_files [relative_files $source]
    set target_files [relative_files $target]
    if {$source_files ne $target_files} {
        lappend failures "file lists differ between $source and $target"
    }
    array set edited $::edits
    foreach relative $source_files {
        set original [file join $source $relative]
        set derived [file join $target $relative]
        if {![file exists $derived]} { continue }
        if {[info exists edited($relative)]} {
            lappend failures {*}[check_file $relative $original $derived]
            continue
        }
        set channel [open $original r]
        fconfigure $channel -translation binary
        set a [read $channel]
        close $channel
        set channel [open $derived r]
        fconfigure $channel -translation binary
        set b [read $channel]
        close $channel
        if {$a ne $b} {
            lappend failures "$relative: differs from the kit's file"
        } elseif {[lsearch -exact $::untouched_with_names $relative] < 0 \
                && ![string match lib/* $relative] && ![string match gds/* $relative] \
                && [names_removed $b]} {
            lappend failures "$relative: names a removed layer and was not edited"
        }
    }
    return $failures
}

# main
set check_only 0
if {[lindex $argv 0] eq "-check"} {
    set check_only 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh make_platform.tcl \[-check\] KIT_PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv source target
set source [file normalize $source]
set target [file normalize $target]
if {![file isdirectory $source]} {
    puts stderr "error: no platform folder $source"
    exit 2
}

if {!$check_only} {
    file delete -force $target
    file mkdir [file dirname $target]
    exec cp -rL $source $target
    exec chmod -R u+w $target
    foreach {relative procedure} $edits {
        set path [file join $target $relative]
        write_lines $path [$procedure [read_lines [file join $source $relative]]]
    }
}

set failures [check_platform $source $target]
if {[llength $failures] > 0} {
    foreach failure $failures { puts stderr "error: $failure" }
    puts stderr "platform check failed: [llength $failures] problem(s)"
    exit 1
}
puts "platform check passed: [expr {[llength $edits] / 2}] files edited, the rest identical to the kit"
