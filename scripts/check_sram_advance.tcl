# SRAM clock advance at one corner

# Window in ns: every register that drives an SRAM input or takes its
# output is clocked this much later than the SRAM's clock pin.
set windows {
    slow {0.85 1.2}
    fast {0.37 inf}
}
set corner $::env(IEX_CORNER)
if {![dict exists $windows $corner]} {
    puts "FAIL: no window for corner $corner"
    exit 1
}
lassign [dict get $windows $corner] window_min window_max

foreach lib $::env(IEX_LIBS) {
    read_liberty $lib
}
read_db $::env(IEX_ODB)
set ::env(IEX_MODE) func
set ::clock_tree_built 1
read_sdc $::env(IEX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate

# Extracted wires where the database is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(IEX_ODB)].advance_$corner.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "check_sram_advance: [expr {$routed ? {extracted} : {estimated}}] wires"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc clock_names {pin} {
    lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# A bank outside the window stands as pending only where the row
# sram_advance of signoff/pending names its clock pin, and its advance lies
# within the bounds that the row gives for this corner:
#   waiver: slow advance 0.74 to 1.32 ns at PIN PIN;
set waiver_low ""
set waiver_high ""
set waiver_pins {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {![file readable $pending_file]} {
    puts "FAIL: no signoff/pending at $pending_file"
    exit 1
}
set channel [open $pending_file r]
foreach line [split [read $channel] \n] {
    if {[regexp {^sram_advance\s+(.*)$} $line -> text]} {
        set clause "waiver: $corner advance (-?\[0-9.\]+) to (-?\[0-9.\]+|inf) ns at (\[^;\]+);"
        if {[regexp $clause $text -> waiver_low waiver_high names]} {
            set waiver_pins [lsearch -all -inline -not -exact [split [string trim $names] " "] {}]
        }
    }
}
close $channel

set failures 0
set pending 0
set checked 0
puts [format "%-6s %-44s %9s %9s %9s %9s %9s" corner "SRAM clock pin" registers "pin (ns)" "min adv" "max adv" result]
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_memory]} {
        continue
    }
    set inputs {}
    set outputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }

    # Registers on both sides of the macro
    set registers {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            dict set registers [get_full_name $pin] $pin
        }
    }
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {[get_property $pin is_register_clock]} {
                dict set registers [get_full_name $pin] $pin
            }
        }
    }

    foreach clock_pin $clock_pins {
        set name [get_full_name $clock_pin]
        set pin_arrival [arrival $clock_pin]
        set clocks [clock_names $clock_pin]
        set advances {}
        foreach pin [dict values $registers] {
            if {[clock_names $pin] ne $clocks} {
                continue
            }
            set register_arrival [arrival $pin]
            if {$register_arrival eq "" || $pin_arrival eq ""} {
                puts "FAIL: no clock arrival at $name or [get_full_name $pin]"
                incr failures
                continue
            }
            lappend advances [expr {$register_arrival - $pin_arrival}]
        }
        if {[llength $advances] == 0} {
            puts "FAIL: no registers on [join $clocks] talk to $name"
            incr failures
            continue
        }
        set low [tcl::mathfunc::min {*}$advances]
        set high [tcl::mathfunc::max {*}$advances]
        set result pass
        if {$low < $window_min || $high > $window_max} {
            if {[lsearch -exact $waiver_pins $name] >= 0 && $low >= $waiver_low
                    && ($waiver_high eq "inf" || $high <= $waiver_high)} {
                set result PENDING
                incr pending
            } else {
                set result FAIL
                incr failures
            }
        }
        puts [format "%-6s %-44s %9d %9.3f %9.3f %9.3f %9s" $corner $name [llength $advances] $pin_arrival $low $high $result]
        incr checked
    }
}

if {$checked == 0} {
    puts "FAIL: no SRAM clock pin found"
    exit 1
}
if {$failures > 0} {
    puts "FAIL: $failures SRAM clock pins outside $window_min to $window_max ns at the $corner corner"
    exit 1
}
if {$pending > 0} {
    puts "PENDING: sram_advance, $pending SRAM clock pins outside $window_min to $window_max ns at the $corner corner, within the row's $waiver_low to $waiver_high ns"
}
puts "check_sram_advance: [expr {$checked - $pending}] SRAM clock pins within $window_min to $window_max ns at the $corner corner"
