# Flat timing of the top with every partition copy in place, one mode and corner

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc readable {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "inputs: $variable is not set"
    }
    foreach file $::env($variable) {
        if {![file readable $file]} {
            fail "inputs: cannot read $file ($variable)"
        }
    }
    return $::env($variable)
}

# Parasitics and netlist of one level from its database
# Both come from the same database, so that their net names agree. A level
# that is not routed yet gets estimates from its placement.
if {[info exists ::env(IEX_PARASITICS_ODB)]} {
    foreach lib [readable IEX_LIBS] {
        read_liberty $lib
    }
    read_db [readable IEX_PARASITICS_ODB]
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::env(IEX_PARASITICS) eq "estimated"} {
        estimate_parasitics -placement -spef_file $::env(IEX_SPEF)
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(IEX_SPEF)
    }
    write_verilog $::env(IEX_NETLIST)
    puts "flat_timing: $::env(IEX_PARASITICS) [file tail $::env(IEX_SPEF)] from [file tail $::env(IEX_PARASITICS_ODB)]"
    exit 0
}

set mode $::env(IEX_MODE)
set corner $::env(IEX_CORNER)

# Port budgets
# The constraints take each clock's port budgets at the register nearest the
# mean clock arrival. At the top's own timing the partitions are macros, so
# that mean is over the top's registers; here every partition register would
# count too, and the budgets would move by the partitions' insertion delay.
# A session of the top alone, with the partition's timing view, first writes
# the reference register of each clock (IEX_PORT_REFERENCE_FILE); the flat
# session then takes the budgets at those same registers.
if {[info exists ::env(IEX_PORT_REFERENCE_FILE)]} {
    foreach lib [concat [readable IEX_LIBS] [readable IEX_PARTITION_VIEW]] {
        read_liberty $lib
    }
    read_verilog [readable IEX_TOP_NETLIST]
    link_design $::env(IEX_TOP)
    if {[catch {read_spef [readable IEX_TOP_SPEF]} message]} {
        fail "parasitics: $::env(IEX_TOP_SPEF) does not fit $::env(IEX_TOP): $message"
    }
    set ::env(IEX_MODE) $mode
    set ::clock_tree_built $::env(IEX_TOP_TREE_BUILT)
    read_sdc [readable IEX_SDC_FILE]
    set references {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set budget [at_mean_arrival $clock]
        set at [lsearch -exact $budget -reference_pin]
        if {$at < 0} {
            fail "port budgets: $clock has no reference register in $::env(IEX_TOP) alone"
        }
        set pin [get_full_name [lindex $budget [expr {$at + 1}]]]
        lappend references $clock $pin
        puts "flat_timing: $mode $corner $clock port budgets at $pin, as at the top alone"
    }
    set file [open $::env(IEX_PORT_REFERENCE_FILE) w]
    puts $file $references
    close $file
    exit 0
}
set port_references {}
if {[info exists ::env(IEX_PORT_REFERENCES)]} {
    set file [open [readable IEX_PORT_REFERENCES]]
    set port_references [read -nonewline $file]
    close $file
    if {[llength $port_references] == 0 || [llength $port_references] % 2} {
        fail "port budgets: [file tail $::env(IEX_PORT_REFERENCES)] holds no clock and register pairs"
    }
}
if {$mode ni {func shift}} {
    fail "inputs: IEX_MODE must be func or shift, not $mode"
}
set sides {slow {max setup} fast {min hold}}
if {![dict exists $sides $corner]} {
    fail "inputs: IEX_CORNER must be slow or fast, not $corner"
}
lassign [dict get $sides $corner] side check
set top_estimated [expr {$::env(IEX_TOP_PARASITICS) eq "estimated"}]
set top_tree_built $::env(IEX_TOP_TREE_BUILT)
set path_count [expr {[info exists ::env(IEX_PATHS)] ? $::env(IEX_PATHS) : 10}]

# Netlists of both levels
foreach lib [readable IEX_LIBS] {
    read_liberty $lib
}
read_verilog [readable IEX_TOP_NETLIST]
read_verilog [readable IEX_PARTITION_NETLIST]
link_design -hier $::env(IEX_TOP)

set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        lappend partitions [get_full_name $cell]
    }
}
if {![llength $partitions]} {
    fail "netlists: no partition copy in $::env(IEX_TOP)"
}

# Parasitics
# Each copy takes the partition's own file under its instance path.
set partition_spef [readable IEX_PARTITION_SPEF]
foreach instance $partitions {
    if {[catch {read_spef -path $instance $partition_spef} message]} {
        fail "parasitics: $partition_spef does not fit $instance: $message"
    }
}
if {[catch {read_spef [readable IEX_TOP_SPEF]} message]} {
    fail "parasitics: $::env(IEX_TOP_SPEF) does not fit $::env(IEX_TOP): $message"
}

# Every driven net must have parasitics. Ties, and drivers without a load
# (unused SRAM outputs, open scan ports), are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    if {![get_property $pin is_port]} {
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
        if {![llength $inputs]} {
            continue
        }
    }
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
        set level $::env(IEX_TOP)
    }
    dict lappend missing $level $name
}
dict for {level names} $missing {
    puts "FAIL parasitics: [llength $names] driven nets of $level have none, for example [lrange $names 0 2]"
}
if {[dict size $missing]} {
    exit 1
}

# Constraints
# With port references given, the constraints' budget helper is replaced,
# once its file is sourced, by one that returns those registers.
proc ::iex_port_budgets {command code result op} {
    if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::iex_flat_mean_arrival] ne ""} {
        return
    }
    rename ::at_mean_arrival ::iex_flat_mean_arrival
    proc ::at_mean_arrival {clock} {
        global port_references
        if {![dict exists $port_references $clock]} {
            fail "port budgets: no reference register given for $clock"
        }
        set pin [get_pins -quiet [dict get $port_references $clock]]
        if {$pin eq ""} {
            fail "port budgets: [dict get $port_references $clock] ($clock) is not in $::env(IEX_TOP)"
        }
        list -clock $clock -reference_pin $pin
    }
}
if {[llength $port_references]} {
    trace add execution source leave ::iex_port_budgets
}
set ::env(IEX_MODE) $mode
set ::clock_tree_built $top_tree_built
read_sdc [readable IEX_SDC_FILE]
if {[llength $port_references]} {
    trace remove execution source leave ::iex_port_budgets
    if {[info commands ::iex_flat_mean_arrival] eq ""} {
        fail "port budgets: the constraints never sourced the budget helper, so the references were not applied"
    }
}
set_propagated_clock [all_clocks]

# Clock sinks of the partitions: registers, memories and clock gates
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
        lappend sinks $pin
    }
}
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] {
    if {[lindex [split [get_full_name $cell] /] 0] ni $partitions} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
}

# Clock model while the top has no tree
# The top's registers stay ideal. Each partition register keeps its own
# tree's delay from the partition's clock pin, less the partitions' mean, so
# that the partitions' pins are taken to be reached early by their insertion
# delay, as the top's tree must do. The roots get a slew of 0.1 ns, about
# what the partition's own leaves see, since the top's unbuffered clock net
# would give them tens of nanoseconds.
if {!$top_tree_built} {
    set roots {}
    foreach instance $partitions {
        foreach port [get_pins -quiet $instance/*] {
            if {[get_property $port direction] ne "input"} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/[get_property $port name]]] {
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
                        && [llength [get_property $pin clocks]]} {
                    lappend roots $pin
                }
            }
        }
    }
    set_assigned_transition 0.1 $roots

    # Root arrival of each copy and clock
    set root_arrival {}
    foreach pin $roots {
        set instance [lindex [split [get_full_name $pin] /] 0]
        foreach clock [get_property $pin clocks] {
            set key [list $instance [get_name $clock]]
            foreach edge {rise fall} {
                foreach early_late {min max} {
                    set time [get_property $pin arrival_${early_late}_$edge]
                    set id [list {*}$key $edge $early_late]
                    if {![dict exists $root_arrival $id] || $time < [dict get $root_arrival $id]} {
                        dict set root_arrival $id $time
                    }
                }
            }
        }
    }

    # Tree delay of each sink, and the mean over the registers of each clock
    set tree {}
    set sums {}
    set counts {}
    foreach pin $sinks {
        set instance [lindex [split [get_full_name $pin] /] 0]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "clocks: [get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        set clock [get_name [lindex $clocks 0]]
        set delays {}
        foreach edge {rise fall} {
            foreach early_late {min max} {
                set id [list $instance $clock $edge $early_late]
                if {![dict exists $root_arrival $id]} {
                    fail "clocks: no root of $clock found in $instance"
                }
                dict set delays $edge $early_late \
                    [expr {[get_property $pin arrival_${early_late}_$edge] - [dict get $root_arrival $id]}]
            }
        }
        lappend tree [list $pin $clock $delays]
        if {[get_property $pin is_register_clock]} {
            dict incr counts $clock
            if {![dict exists $sums $clock]} {
                dict set sums $clock 0.0
            }
            dict set sums $clock [expr {[dict get $sums $clock] + [dict get $delays rise max]}]
        }
    }

    unset_propagated_clock [all_clocks]
    set insertion {}
    dict for {clock sum} $sums {
        dict set insertion $clock [expr {$sum / [dict get $counts $clock]}]
    }
    foreach item $tree {
        lassign $item pin clock delays
        foreach edge {rise fall} {
            foreach early_late {min max} {
                set_clock_latency -clock $clock -$edge -$early_late \
                    [expr {[dict get $delays $edge $early_late] - [dict get $insertion $clock]}] $pin
            }
        }
    }
}

# Summary
puts "flat_timing: $::env(IEX_TOP) with [llength $partitions] copies of the partition ([join $partitions {, }])"
puts "flat_timing: mode $mode, corner $corner, $check"
puts [format "%-14s %-10s %s" level parasitics file]
puts [format "%-14s %-10s %s" $::env(IEX_TOP) [expr {$top_estimated ? "estimated" : "extracted"}] $::env(IEX_TOP_SPEF)]
puts [format "%-14s %-10s %s" partition extracted $partition_spef]
dict for {clock pin} $port_references {
    set flat_budget [::iex_flat_mean_arrival $clock]
    set flat_pin [get_full_name [lindex $flat_budget [expr {[lsearch -exact $flat_budget -reference_pin] + 1}]]]
    puts [format "ports: %s budgets at %s (%.3f ns), as at the top alone; the mean over both levels is at %s (%.3f ns)" \
        $clock $pin [get_property [get_pins $pin] arrival_max_rise] $flat_pin [get_property [get_pins $flat_pin] arrival_max_rise]]
}
if {$top_tree_built} {
    puts "clocks: propagated through both levels"
} else {
    puts "clocks: the top has no tree, so its registers are ideal and each partition keeps its own tree"
    dict for {clock time} $insertion {
        puts [format "clocks: %s partition insertion %.3f ns (mean over %d registers), taken as reached early by the top" \
            $clock $time [dict get $counts $clock]]
    }
}

set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $mode $corner $check $worst $total [llength $failing]]

# Failing endpoints by where their paths start and end
proc level_of {pin} {
    global partitions
    set level [lindex [split [get_full_name $pin] /] 0]
    expr {$level in $partitions ? $level : "top"}
}
set place_counts {}
set place_worst {}
foreach path_end $failing {
    set from [level_of [get_property $path_end startpoint]]
    set to [level_of [get_property $path_end endpoint]]
    set place [expr {$from eq $to ? "within $from" : "across $from to $to"}]
    set slack [get_property $path_end slack]
    dict incr place_counts $place
    if {![dict exists $place_worst $place] || $slack < [lindex [dict get $place_worst $place] 0]} {
        dict set place_worst $place [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
}
dict for {place count} $place_counts {
    lassign [dict get $place_worst $place] slack endpoint
    puts [format "failing %-28s %5d endpoints, worst %.3f ns at %s" $place $count $slack $endpoint]
}

# Worst paths across a partition boundary
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
set paths [find_timing_paths -path_delay $side -through $boundary -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]
if {![llength $paths]} {
    fail "paths: no timed path crosses a partition boundary"
}
puts "worst of [llength $paths] paths across a partition boundary:"
puts [format "%9s  %-14s %-14s %s" "slack ns" from to "startpoint -> endpoint"]
foreach path_end [lrange $paths 0 [expr {$path_count - 1}]] {
    puts [format "%9.3f  %-14s %-14s %s -> %s" [get_property $path_end slack] \
        [level_of [get_property $path_end startpoint]] [level_of [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
if {[info exists ::env(IEX_REPORT)]} {
    report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded \
        -digits 3 > $::env(IEX_REPORT)
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(IEX_REPORT)
}

if {$worst < 0} {
    puts "flat_timing: $mode $corner FAIL, negative $check slack"
    exit 1
}
if {$top_estimated || !$top_tree_built} {
    puts "flat_timing: $mode $corner met on estimated parasitics or clocks of the top, which is no sign-off figure"
    exit 0
}
puts "flat_timing: $mode $corner PASS"
exit 0
