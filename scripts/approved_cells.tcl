#!/usr/bin/env tclsh
# Restricted cell list from the installed kit's Liberty: tclsh approved_cells.tcl OUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: approved_cells.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]

if {![info exists ::env(PDK_ROOT)]} {
    puts stderr "approved_cells: PDK_ROOT is not set"
    exit 1
}
set lib_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib]
set lib_files [lsort [glob -nocomplain -directory $lib_dir sg13g2_stdcell_*.lib]]
if {![llength $lib_files]} {
    puts stderr "approved_cells: no Liberty found in $lib_dir"
    exit 1
}

# Cut a Liberty file into cell bodies
proc read_cells {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set starts [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set cells {}
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set name_range [lindex $starts [expr {2 * $i + 1}]]
        set name [string range $text {*}$name_range]
        set from [lindex $starts [expr {2 * $i}] 0]
        if {$i + 1 < $count} {
            set to [expr {[lindex $starts [expr {2 * $i + 2}] 0] - 1}]
        } else {
            set to end
        }
        dict set cells $name [string range $text $from $to]
    }
    return $cells
}

# Removal rules: name, reason, test on name and body
set rules {
    latch {latch} {
        [regexp {\n\s*latch\s*\(} $body] && ![regexp {clock_gating_integrated_cell} $body]
    }
    keeper {bus keeper, holds state like a latch} {
        [regexp {direction\s*:\s*"?inout} $body] && ![regexp {direction\s*:\s*"?output} $body]
    }
    tristate {tristate output} {
        [regexp {\n\s*three_state\s*:} $body]
    }
    delay {delay cell} {
        [regexp {^sg13g2_dly} $name]
    }
    four_input {four-input NAND, NOR or mux} {
        [regexp {^sg13g2_(nand4|nor4|mux4)[a-z]*_[0-9]+$} $name]
    }
    aoi_221 {2-2-1 AOI or OAI} {
        [regexp {^sg13g2_(a221oi|o221ai)[a-z]*_[0-9]+$} $name]
    }
    set_reset_flop {flop with both set and reset} {
        [regexp {\n\s*ff\s*\(([^\}]*)\}} $body -> ff_body]
        && [regexp {\mclear\s*:} $ff_body] && [regexp {\mpreset\s*:} $ff_body]
    }
    drive_16 {drive-16 buffer or inverter} {
        [regexp {^sg13g2_(buf|inv)_([0-9]+)$} $name -> kind drive] && $drive >= 16
    }
}

# Every corner must list the same cells
set all_cells {}
set cell_sets {}
foreach path $lib_files {
    set cells [read_cells $path]
    if {![dict size $cells]} {
        puts stderr "approved_cells: no cells read from $path"
        exit 1
    }
    lappend cell_sets [file tail $path] [lsort [dict keys $cells]]
    if {![dict size $all_cells]} {
        set all_cells $cells
    }
}
set reference [lindex $cell_sets 1]
foreach {file names} $cell_sets {
    if {$names ne $reference} {
        puts stderr "approved_cells: $file lists other cells than [lindex $cell_sets 0]"
        exit 1
    }
}

# Classify
set removed {}
set approved {}
set hits {}
foreach {rule reason test} $rules {
    dict set hits $rule 0
}
foreach name [lsort [dict keys $all_cells]] {
    set body [dict get $all_cells $name]
    set why ""
    foreach {rule reason test} $rules {
        if $test {
            dict incr hits $rule
            if {$why eq ""} {
                set why $reason
            }
        }
    }
    if {$why eq ""} {
        lappend approved $name
    } else {
        lappend removed [list $name $why]
    }
}

# A rule that matches nothing means the kit's names or Liberty have moved,
# and a removed kind could slip through under a new name
set missing {}
dict for {rule count} $hits {
    if {$count == 0} {
        lappend missing $rule
    }
}
if {[llength $missing]} {
    puts stderr "approved_cells: rules that match no cell of the kit: [join $missing {, }]"
    exit 1
}

# Cells that must stay whatever the rules say
foreach keep {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo sg13g2_antennanp} {
    if {$keep ni $approved} {
        puts stderr "approved_cells: $keep was removed or is missing from the kit"
        exit 1
    }
}

# Write the lists
file mkdir $out_dir
set channel [open [file join $out_dir approved.txt] w]
puts $channel [join $approved \n]
close $channel

set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join [lmap entry $removed {lindex $entry 0}] \n]
close $channel

set channel [open [file join $out_dir removed.tsv] w]
foreach entry $removed {
    puts $channel [join $entry \t]
}
close $channel

puts "approved_cells: [llength $approved] approved, [llength $removed] removed, from [llength $lib_files] Liberty files"
