# Bank clock taps trimmed on the routed partition

# The taps are set on estimated wires, and routing moves both the banks and
# their registers by up to 0.2 ns. Each round times the routed partition on
# extracted wires, moves every bank that lies outside its window to another
# tree net or other buffer sizes, and routes the touched nets again.

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(IEX_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(IEX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(IEX_MODE) func
set ::clock_tree_built 1
read_sdc $::env(IEX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate

# Window at the slow corner and least advance at the fast one, in ns
# The fast corner is read as the least arrival over both corners, which
# comes out up to 0.025 ns below what a fast-only session reads, so the
# fast margin covers that.
lassign $::env(IEX_TAP_WINDOW) least most fast_least
set margin 0.01
set fast_margin 0.02
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set reach 900
set rounds 6
set spef [file rootname $::env(IEX_ODB_OUT)].taps.spef

proc ::iex_extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $::spef
    read_spef $::spef
}

proc ::iex_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::iex_talking_registers {inst} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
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
    set clocked {}
    foreach pin [dict values $registers] {
        if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq [list $::env(IEX_TAP_CLOCK)]} {
            lappend clocked $pin
        }
    }
    return $clocked
}

# Window of a bank: slow from first to last, fast up to fast_last
proc ::iex_window {registers} {
    global least most fast_least margin fast_margin
    set slow {}
    set fast {}
    foreach pin $registers {
        lappend slow [get_property $pin arrival_max_rise]
        lappend fast [get_property $pin arrival_min_rise]
    }
    set early [tcl::mathfunc::min {*}$slow]
    set late [tcl::mathfunc::max {*}$slow]
    set fast_early [tcl::mathfunc::min {*}$fast]
    list [expr {$late - $most + $margin}] [expr {$early - $least - $margin}] \
        [expr {$fast_early - $fast_least - $fast_margin}] $early $late $fast_early
}

proc ::iex_miss {bank_pin window} {
    lassign $window first last fast_last
    set bank [get_property $bank_pin arrival_max_rise]
    set bank_fast [get_property $bank_pin arrival_min_rise]
    expr {max(0.0, $first - $bank) + max(0.0, $bank - $last) + max(0.0, $bank_fast - $fast_last)}
}

# Tree nets of the clock that a tap may hang on: ungated and of the clock's
# own polarity, since the tree is built of inverters
set root [[$block findBTerm $::env(IEX_TAP_CLOCK)] getNet]
set taps [list $root]
set seen [dict create [$root getName] 1]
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
        if {(!$is_buffer && !$is_inverter) || [string match clock_tap* [$inst getName]]} {
            continue
        }
        set next_parity [expr {$is_inverter ? !$parity : $parity}]
        set output [$inst findITerm [expr {$is_inverter ? "Y" : "X"}]]
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
            continue
        }
        dict set seen [$next getName] 1
        lappend queue [list $next $next_parity]
        if {!$next_parity} {
            lappend taps $next
        }
    }
}
set leaves {}
foreach net $taps {
    if {[$net getFirstOutput] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
puts "tap_eco: [llength $taps] tree nets to tap, [llength $leaves] of them leaves"

# Each bank's chain, from the tree back to the buffer at its clock pin
set banks {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_memory]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        }
    }
    set chain {}
    set net [[$block findITerm [get_full_name $clock_pin]] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_tap* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set chain [linsert $chain 0 $buffer]
        set net [[$buffer findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
        error "tap_eco: no tap chain at [get_full_name $clock_pin]"
    }
    foreach buffer $chain {
        $buffer setDoNotTouch 0
    }
    lappend banks [list [get_full_name $inst] $clock_pin $chain [::iex_talking_registers $inst]]
}

# Every combination of sizes, the best kept
proc ::iex_best_sizes {clock_pin chain window} {
    set combinations {{}}
    foreach buffer $chain {
        set next {}
        foreach combination $combinations {
            foreach size $::sizes {
                lappend next [concat $combination $size]
            }
        }
        set combinations $next
    }
    set best_masters [lmap buffer $chain {[$buffer getMaster] getName}]
    set best [::iex_miss $clock_pin $window]
    lassign $window first last
    set best_middle [expr {abs([get_property $clock_pin arrival_max_rise] - ($first + $last) / 2)}]
    foreach combination $combinations {
        foreach buffer $chain master $combination {
            if {[[$buffer getMaster] getName] ne $master} {
                $buffer swapMaster [[ord::get_db] findMaster $master]
            }
        }
        set miss [::iex_miss $clock_pin $window]
        set middle [expr {abs([get_property $clock_pin arrival_max_rise] - ($first + $last) / 2)}]
        if {$miss < $best - 1e-4 || ($miss < $best + 1e-4 && $middle < $best_middle)} {
            set best $miss
            set best_middle $middle
            set best_masters $combination
        }
    }
    foreach buffer $chain master $best_masters {
        if {[[$buffer getMaster] getName] ne $master} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
    }
    return $best
}

# Rounds of moves, each routed and extracted again
# A bank does not go back to a net it has left, and the last round only
# resizes.
set tried {}
for {set round 1} {$round <= $rounds} {incr round} {
    ::iex_extract
    set touched {}
    set moved_nets {}
    set outside 0
    foreach entry $banks {
        lassign $entry name clock_pin chain registers
        set window [::iex_window $registers]
        set miss [::iex_miss $clock_pin $window]
        lassign $window first last fast_last early late fast_early
        set bank [get_property $clock_pin arrival_max_rise]
        puts [format "tap_eco: round %d %s on %s, advance %.3f to %.3f, at the fast corner from %.3f, outside by %.3f" \
            $round $name [[[[lindex $chain 0] findITerm A] getNet] getName] [expr {$early - $bank}] [expr {$late - $bank}] \
            [expr {$fast_early - [get_property $clock_pin arrival_min_rise]}] $miss]
        if {$miss <= 0} {
            continue
        }
        incr outside

        # A register far behind the rest of its bank goes to a nearer leaf
        # that the tree reaches earlier. A leaf net routed round a bank can
        # clock one register 0.2 ns after all the others.
        set arrivals [lsort -real -index 1 [lmap pin $registers {list $pin [get_property $pin arrival_max_rise]}]]
        set latest [lindex $arrivals end]
        set second [lindex $arrivals end-1 1]
        if {[lindex $latest 1] - $second > 0.1} {
            set register_iterm [$block findITerm [get_full_name [lindex $latest 0]]]
            set register_net [$register_iterm getNet]
            lassign [::iex_center $register_iterm] register_x register_y
            set leaf ""
            set leaf_arrival 1e9
            foreach net $leaves {
                if {$net eq $register_net} {
                    continue
                }
                set driver [$net getFirstOutput]
                lassign [::iex_center $driver] driver_x driver_y
                if {(abs($driver_x - $register_x) + abs($driver_y - $register_y)) / double($dbu) > 80} {
                    continue
                }
                set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
                if {$arrival < $second && abs($arrival - $second + 0.05) < abs($leaf_arrival - $second + 0.05)} {
                    set leaf $net
                    set leaf_arrival $arrival
                }
            }
            if {$leaf ne ""} {
                foreach net [list $register_net $leaf] {
                    set net_held($net) [$net isDoNotTouch]
                    $net setDoNotTouch 0
                }
                $register_iterm disconnect
                $register_iterm connect $leaf
                foreach net [list $register_net $leaf] {
                    $net setDoNotTouch $net_held($net)
                    dict set moved_nets [$net getName] $net
                }
                puts "tap_eco: [[$register_iterm getInst] getName] moved from [$register_net getName] to [$leaf getName]"
                continue
            }
        }
        set before [lmap buffer $chain {[$buffer getMaster] getName}]
        set miss [::iex_best_sizes $clock_pin $chain $window]
        foreach buffer $chain master $before {
            if {[[$buffer getMaster] getName] ne $master} {
                dict set touched [$buffer getName] 1
            }
        }
        if {$miss <= 0} {
            continue
        }
        set bank [get_property $clock_pin arrival_max_rise]
        set bank_fast [get_property $clock_pin arrival_min_rise]

        # Another tree net near the chain's head, by the arrival of its
        # driver, with the buffers at their middle size
        set head [lindex $chain 0]
        set input [$head findITerm A]
        set current [$input getNet]
        set current_driver [$current getFirstOutput]
        set current_arrival [expr {$current_driver eq "NULL" ? 0.0 : \
            [get_property [get_pins [[$current_driver getInst] getName]/[[$current_driver getMTerm] getName]] arrival_max_rise]}]
        set target [expr {($first + $last) / 2}]
        if {$bank_fast > $fast_last} {
            set target [expr {max($first, min($target, $bank - ($bank_fast - $fast_last) / 0.4))}]
        }
        lassign [::iex_center $input] head_x head_y
        set choice ""
        set choice_error 1e9
        foreach net $taps {
            if {$net eq $current || ([dict exists $tried $name] && [$net getName] in [dict get $tried $name])} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set driver_xy [::iex_center [lindex [$net getBTerms] 0]]
                set arrival 0.0
            } else {
                set driver_xy [::iex_center $driver]
                set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
            }
            set distance [expr {(abs([lindex $driver_xy 0] - $head_x) + abs([lindex $driver_xy 1] - $head_y)) / double($dbu)}]
            if {$distance > $reach} {
                continue
            }
            # Smaller buffers can add up to about 0.2 ns afterwards, so a
            # net that lands early counts half
            set landing [expr {$bank + $arrival - $current_arrival}]
            set error [expr {$landing < $target ? 0.5 * ($target - $landing) : $landing - $target}]
            if {$error < $choice_error} {
                set choice $net
                set choice_error $error
            }
        }
        puts [format "tap_eco: %s head at (%.0f, %.0f), bank %.3f, aim %.3f, nearest tree net %s off by %.3f" \
            $name [expr {$head_x / double($dbu)}] [expr {$head_y / double($dbu)}] $bank $target \
            [expr {$choice eq "" ? "none" : [$choice getName]}] $choice_error]
        set current_error [expr {$bank < $target ? 0.5 * ($target - $bank) : $bank - $target}]
        dict lappend tried $name [$current getName]
        if {$round < $rounds && $choice ne "" && $choice_error < $current_error} {
            dict set touched [$head getName] 1
            dict set moved_nets [$current getName] $current
            dict set moved_nets [$choice getName] $choice
            set held_current [$current isDoNotTouch]
            set held_choice [$choice isDoNotTouch]
            $current setDoNotTouch 0
            $choice setDoNotTouch 0
            $input disconnect
            $input connect $choice
            $current setDoNotTouch $held_current
            $choice setDoNotTouch $held_choice
            puts "tap_eco: $name moved from [$current getName] to [$choice getName]"
        }
    }
    if {$outside == 0 || [dict size $touched] == 0} {
        break
    }

    # Changed buffers legalized with every other cell held, and the nets on
    # their pins routed again
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $touched [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set nets $moved_nets
    foreach name [dict keys $touched] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    puts "tap_eco: round $round, [dict size $nets] nets routed again"
    global_route -start_incremental
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64
}

foreach entry $banks {
    foreach buffer [lindex $entry 2] {
        $buffer setDoNotTouch 1
    }
}
write_db $::env(IEX_ODB_OUT)
