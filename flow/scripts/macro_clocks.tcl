# Macro clock pins on the built tree, ahead of their registers

# Each macro clock pin that pre_cts.tcl took off gets a chain of
# IEX_TAP_STAGES buffers of its own, tapped from the tree net whose arrival
# lands the pin its advance ahead of the registers that talk to the macro.
# The chain starts beside the tap net's driver, since a long wire on a tree
# net would delay every register below it. IEX_MACRO_ADVANCE gives, for each
# kind of macro, a master pattern, the least and most advance in ns at the
# slow corner and the least at the fast corner. Sourced again after a
# repair, the script only moves taps that have drifted, since resizing clock
# gates shifts the registers.

# Only on a level whose pre_cts.tcl took macro pins off the tree
if {![info exists ::iex_detached_clock_pins]} {
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm $::env(IEX_TAP_CLOCK)] getNet]

proc ::iex_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc ::iex_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a net is driven from: its driver's pin, or the port
proc ::iex_driver_xy {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [::iex_center [lindex [$net getBTerms] 0]]
    }
    ::iex_center $driver
}

# Tree nets of the core clock
# Nets behind a clock gate belong to the tree, but only ungated nets of the
# clock's own polarity can feed a macro. The top's tree is built of
# inverters, so each net keeps the parity of the inversions above it.
set ::iex_tree_nets [dict create [$root getName] 1]
set ::iex_taps [list $root]
set queue [list [list $root 0]]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set is_buffer [string match sg13g2_buf_* $master]
        set is_inverter [string match sg13g2_inv_* $master]
        if {!$is_buffer && !$is_inverter && ![string match sg13g2_*lgcp_* $master]} {
            continue
        }
        set next_parity [expr {$is_inverter ? !$parity : $parity}]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set next [$output getNet]
            if {![dict exists $::iex_tree_nets [$next getName]]} {
                dict set ::iex_tree_nets [$next getName] 1
                lappend queue [list $next $next_parity]
                if {($is_buffer || $is_inverter) && !$next_parity && ![string match clock_tap* [$inst getName]]} {
                    lappend ::iex_taps $next
                }
            }
        }
    }
}
puts "macro_clocks: [dict size $::iex_tree_nets] tree nets, [llength $::iex_taps] ungated"

# Registers that talk to a macro: those that drive its inputs and those
# that its outputs reach, on the core clock only
proc ::iex_talking_registers {inst_name} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[get_property $pin is_clock]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set clock_pins {}
    if {[llength $inputs] > 0} {
        set clock_pins [get_fanin -to $inputs -flat -startpoints_only]
    }
    if {[llength $outputs] > 0} {
        foreach end [get_fanout -from $outputs -flat -endpoints_only] {
            foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
                if {[get_property $pin is_register_clock]} {
                    lappend clock_pins $pin
                }
            }
        }
    }
    set registers {}
    foreach pin $clock_pins {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[get_property $pin is_register_clock] && $clocks eq [list $::env(IEX_TAP_CLOCK)]} {
            dict set registers [get_full_name $pin] $pin
        }
    }
    dict values $registers
}

# Spreads a chain evenly from a driver's place to the pin, upright first
# and then across, as the wire would run from the port up the channel
# between two partitions and then along the spine
proc ::iex_spread_chain {chain from to} {
    set count [llength $chain]
    lassign $from from_x from_y
    lassign $to to_x to_y
    set upright [expr {abs($to_y - $from_y)}]
    set length [expr {$upright + abs($to_x - $from_x)}]
    set index 0
    foreach buffer $chain {
        set run [expr {double($index) / $count * $length}]
        if {$run <= $upright} {
            set x $from_x
            set y [expr {$from_y + ($to_y > $from_y ? $run : -$run)}]
        } else {
            set across [expr {$run - $upright}]
            set x [expr {$from_x + ($to_x > $from_x ? $across : -$across)}]
            set y $to_y
        }
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        incr index
    }
}

# How far a macro pin lands outside what its registers allow: at the slow
# corner outside first to last, and at the fast corner (the least arrival
# over the corners) after fast_last
proc ::iex_tap_miss {pin first last fast_last} {
    set slow [::iex_arrival $pin]
    set fast [get_property $pin arrival_min_rise]
    expr {max(0.0, $first - $slow, $slow - $last) + max(0.0, $fast - $fast_last)}
}

# Moves a tap buffer's input along the tree until the macro pin lands
# inside its limits, then trims by the buffer's size. The first guess takes
# the buffer and its wire at 0.12 ns, and each try corrects that from the
# timer. A long wire scales less than the tree between corners, so a miss at
# the fast corner moves the aim earlier.
proc ::iex_tune_tap {chain pin pin_iterm first last fast_last} {
    set fanout_limit 8
    set margin 0.01
    set first [expr {$first + $margin}]
    set last [expr {$last - $margin}]
    set fast_last [expr {$fast_last - $margin}]
    set target [expr {max(0.0, ($first + $last) / 2)}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set head [lindex $chain 0]
    set input [$head findITerm A]
    lassign [::iex_center $pin_iterm] pin_x pin_y
    set start [$input getNet]
    set start_xy [::iex_driver_xy $start]
    ::iex_spread_chain $chain $start_xy [list $pin_x $pin_y]
    estimate_parasitics -placement
    set best [list $start [::iex_tap_miss $pin $first $last $fast_last] $start_xy]
    set wire_delay 0.12
    set tried [dict create [[$input getNet] getName] 1]
    for {set attempt 0} {$attempt < 16 && [lindex $best 1] > 0} {incr attempt} {
        set choice ""
        set choice_cost 1e9
        foreach net $::iex_taps {
            if {[dict exists $tried [$net getName]] || [llength [$net getITerms]] > $fanout_limit} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set driver_arrival 0.0
            } else {
                set driver_arrival [::iex_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
                if {$driver_arrival eq ""} {
                    continue
                }
            }
            set driver_xy [::iex_driver_xy $net]
            set miss [expr {abs($driver_arrival + $wire_delay - $target)}]
            set distance [expr {(abs([lindex $driver_xy 0] - $pin_x) + abs([lindex $driver_xy 1] - $pin_y)) / double($dbu)}]
            set cost [expr {max($miss, 0.01) + $distance * 1e-3}]
            if {$cost < $choice_cost} {
                set choice $net
                set choice_cost $cost
                set choice_arrival $driver_arrival
                set choice_xy $driver_xy
            }
        }
        if {$choice eq ""} {
            break
        }
        dict set tried [$choice getName] 1
        $input disconnect
        $input connect $choice
        ::iex_spread_chain $chain $choice_xy [list $pin_x $pin_y]
        estimate_parasitics -placement
        set miss [::iex_tap_miss $pin $first $last $fast_last]
        if {$miss < [lindex $best 1]} {
            set best [list $choice $miss $choice_xy]
        }
        set arrival [::iex_arrival $pin]
        set wire_delay [expr {$arrival - $choice_arrival}]
        set fast_excess [expr {[get_property $pin arrival_min_rise] - $fast_last}]
        if {$fast_excess > 0} {
            set target [expr {max($first, min($target, $arrival) - 2 * $fast_excess)}]
        }
    }
    # Each try spread the chain from its own tap, so the best is spread
    # again even where it is the net the chain started on.
    $input disconnect
    $input connect [lindex $best 0]
    ::iex_spread_chain $chain [lindex $best 2] [list $pin_x $pin_y]
    estimate_parasitics -placement

    # Trim by the size of the last buffer
    set buffer_inst [lindex $chain end]
    set best_master [[$buffer_inst getMaster] getName]
    foreach size {2 4 8} {
        if {[lindex $best 1] <= 0} {
            break
        }
        $buffer_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        estimate_parasitics -placement
        set miss [::iex_tap_miss $pin $first $last $fast_last]
        if {$miss < [lindex $best 1]} {
            set best [lreplace $best 1 1 $miss]
            set best_master sg13g2_buf_$size
        }
    }
    $buffer_inst swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
}

# Arrivals as the advance check takes them, propagated and without derate.
# The caller reads the constraints again afterwards.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# A chain for each detached pin, first on the root net
if {![info exists ::iex_clock_taps]} {
    set ::iex_clock_taps {}
}
foreach entry $::iex_detached_clock_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    $iterm connect $root
    lassign [::iex_center $iterm] pin_x pin_y
    set box [$inst getBBox]
    set buffer_y [expr {[$inst getOrient] in {R0 MY} ? [$box yMin] - 8 * $dbu : [$box yMax] + 8 * $dbu}]
    set stages $::env(IEX_TAP_STAGES)
    set cell sg13g2_buf_4

    # A long chain from the port
    # A partition's clock pin must be reached early across the spine, and
    # one buffer on a 1.5 mm wire took 1.2 to 1.5 ns, so a far pin of a
    # master that IEX_TAP_REACH names gets a stronger buffer for every so
    # many um from the port.
    set reach ""
    if {[info exists ::env(IEX_TAP_REACH)]} {
        foreach {pattern length} $::env(IEX_TAP_REACH) {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set reach $length
            }
        }
    }
    if {$reach ne ""} {
        lassign [::iex_center [lindex [$root getBTerms] 0]] port_x port_y
        set distance [expr {(abs($port_x - $pin_x) + abs($port_y - $pin_y)) / double($dbu)}]
        set reach_stages [expr {int(ceil($distance / $reach))}]
        if {$reach_stages > $stages} {
            set stages $reach_stages
            set cell sg13g2_buf_8
        }
    }
    set load [get_pins $inst_name/$pin_name]
    set chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
            -buffer_name clock_tap -net_name clock_tap]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        [[$buffer_inst findITerm X] getNet] setSigType CLOCK
        set chain [linsert $chain 0 [$buffer_inst getName]]
        set load [get_pins [get_full_name $buffer]/A]
    }
    lappend ::iex_clock_taps [list $inst_name $pin_name $chain]
}
set ::iex_detached_clock_pins {}
estimate_parasitics -placement

# Two passes, since taps that share a net shift one another
foreach pass {1 2} {
    foreach entry $::iex_clock_taps {
        lassign $entry inst_name pin_name chain_names
        set master [[[$block findInst $inst_name] getMaster] getName]
        set advance ""
        foreach {pattern least most fast_least} $::env(IEX_MACRO_ADVANCE) {
            if {[string match $pattern $master]} {
                set advance [list $least $most $fast_least]
                break
            }
        }
        if {$advance eq ""} {
            error "macro_clocks: no advance given for $master ($inst_name)"
        }
        lassign $advance least most fast_least
        set slow_arrivals {}
        set fast_arrivals {}
        foreach pin [::iex_talking_registers $inst_name] {
            set value [::iex_arrival $pin]
            if {$value ne ""} {
                lappend slow_arrivals $value
                lappend fast_arrivals [get_property $pin arrival_min_rise]
            }
        }
        if {[llength $slow_arrivals] == 0} {
            error "macro_clocks: no registers on $::env(IEX_TAP_CLOCK) talk to $inst_name"
        }
        set early [tcl::mathfunc::min {*}$slow_arrivals]
        set late [tcl::mathfunc::max {*}$slow_arrivals]
        set fast_early [tcl::mathfunc::min {*}$fast_arrivals]
        set first [expr {$late - $most}]
        set last [expr {$early - $least}]
        set chain [lmap name $chain_names {$block findInst $name}]
        set pin [get_pins $inst_name/$pin_name]
        unset_dont_touch [get_cells $chain_names]
        ::iex_tune_tap $chain $pin [[$block findInst $inst_name] findITerm $pin_name] \
            $first $last [expr {$fast_early - $fast_least}]
        set_dont_touch [get_cells $chain_names]
        if {$pass == 2} {
            set arrival [::iex_arrival $pin]
            set fast_arrival [get_property $pin arrival_min_rise]
            puts [format "macro_clocks: %s/%s on %s, %.3f ns, advance %.3f to %.3f, at the fast corner from %.3f" \
                $inst_name $pin_name [[[[lindex $chain 0] findITerm A] getNet] getName] $arrival \
                [expr {$early - $arrival}] [expr {$late - $arrival}] [expr {$fast_early - $fast_arrival}]]
        }
    }
}
