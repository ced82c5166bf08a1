# Bank clock taps trimmed on the routed partition

# The taps are set on estimated wires, and routing moves both the banks and
# their registers by up to 0.2 ns. Each round times the routed partition on
# extracted wires, moves every bank that lies outside its window to another
# tree net or other buffer sizes, and routes the touched nets again. The
# timing ECO follows, so that it repairs against the clocks left here.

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
# The fast corner is read as the least arrival over both corners. On the
# routed partition that read every bank's fast advance 0.034 to 0.041 ns
# below a session of the fast corner alone, as the advance check takes it,
# so the aim at the fast corner may lie 0.03 ns below the least advance.
lassign $::env(IEX_TAP_WINDOW) least most fast_least
set margin 0.01
set fast_margin -0.03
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

# Tree cells from a register's clock pin up to its clock gate, or nothing
# where no gate lies above it
proc ::iex_gated_path {block pin} {
    set cells {}
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return $cells
        }
        if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
            return {}
        }
        if {[string match clock_tap* [$inst getName]]} {
            return {}
        }
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
}

# Whether a clock gate lies above a register
proc ::iex_gated {block pin} {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return 1
        }
        if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Loads on a net, its driver left out
proc ::iex_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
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

# A register's clock pin moved to another leaf, both nets routed again
proc ::iex_move_register {iterm leaf} {
    global moved_nets
    set net [$iterm getNet]
    set held_net [$net isDoNotTouch]
    set held_leaf [$leaf isDoNotTouch]
    $net setDoNotTouch 0
    $leaf setDoNotTouch 0
    $iterm disconnect
    $iterm connect $leaf
    $net setDoNotTouch $held_net
    $leaf setDoNotTouch $held_leaf
    dict set moved_nets [$net getName] $net
    dict set moved_nets [$leaf getName] $leaf
    puts "tap_eco: [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]"
}

# Nets routed again, and then every net that the router's check still
# finds in a violation
# A cell that is sized up and legalized can land on wires of nets that were
# not touched, which the incremental router leaves as shorts.
proc ::iex_route_again {nets} {
    set report [file rootname $::env(IEX_ODB_OUT)].drc.rpt
    for {set pass 1} {$pass <= 4} {incr pass} {
        global_route -start_incremental
        foreach net [dict values $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -droute_end_iter 64
        drt::check_drc -output_file $report
        set nets {}
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
                continue
            }
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set source $name
                }
                set net [[ord::get_db_block] findNet $source]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        close $file
        if {[dict size $nets] == 0} {
            return
        }
        puts "tap_eco: [dict size $nets] nets in violations, routed again"
    }
    error "tap_eco: violations left after four routing passes (see $report)"
}

# Rounds of moves, each routed and extracted again
# A bank does not go back to a net it has left, and the last round only
# resizes.
set tried {}
set placement_status {}
set sized_banks {}
set delayed_banks {}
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

        # A gated group too late for any tap
        # Where the bank's registers spread wider than the window, those
        # behind the rest hang below a clock gate whose routed subtree runs
        # long wires on small cells (0.94 ns from the gate on six levels,
        # against 0.49 ns on four for another bank). Each cell between the
        # gate and those registers goes one size up, once: a second step
        # made one bank's spread wider, since the gate and the upper cells
        # then drive more input load. The spread keeps 0.05 ns of the window
        # free, because the fast advance runs at 0.42 to 0.44 of the slow
        # one, so its least asks about 0.03 ns above the slow least, and the
        # taps land in steps.
        set spread_limit [expr {$most - $least - 2 * $margin - 0.05}]
        if {$late - $early > $spread_limit && $round < $rounds && ![dict exists $sized_banks $name]} {
            dict set sized_banks $name 1
            set upsized 0
            set seen_cells {}
            foreach pin $registers {
                if {[get_property $pin arrival_max_rise] <= $early + $spread_limit} {
                    continue
                }
                foreach inst [::iex_gated_path $block $pin] {
                    if {[dict exists $seen_cells [$inst getName]]} {
                        continue
                    }
                    dict set seen_cells [$inst getName] 1
                    set master [[$inst getMaster] getName]
                    if {![regexp {^(sg13g2_(?:inv|buf)_)(\d+)$} $master -> family size] || $size >= 8} {
                        continue
                    }
                    set held_inst [$inst isDoNotTouch]
                    $inst setDoNotTouch 0
                    $inst swapMaster [[ord::get_db] findMaster $family[expr {$size * 2}]]
                    $inst setDoNotTouch $held_inst
                    dict set placement_status [$inst getName] [$inst getPlacementStatus]
                    $inst setPlacementStatus PLACED
                    dict set touched [$inst getName] 1
                    incr upsized
                }
            }
            puts [format "tap_eco: %s registers spread %.3f ns, over %.3f, %d tree cells behind clock gates sized up" \
                $name [expr {$late - $early}] $spread_limit $upsized]
            if {$upsized > 0} {
                continue
            }
        }

        # A register far behind the rest of its bank goes to a nearer leaf
        # that the tree reaches earlier. A leaf net routed round a bank can
        # clock one register 0.2 ns after all the others.
        set arrivals [lsort -real -index 1 [lmap pin $registers {list $pin [get_property $pin arrival_max_rise]}]]
        set latest [lindex $arrivals end]
        set second [lindex $arrivals end-1 1]
        if {[lindex $latest 1] - $second > 0.1 && $round < $rounds && ![::iex_gated $block [lindex $latest 0]]} {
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
                ::iex_move_register $register_iterm $leaf
                continue
            }
        }
        # Registers that set the fast corner's least advance
        # Where a bank misses only at the fast corner, the few registers
        # that arrive first there (on the first routed partition the line
        # buffer's request address) go to leaves up to 100 um away that the
        # tree reaches 0.02 to 0.1 ns later at the slow corner. Leaves keep
        # to eight loads, and a register below a clock gate stays put.
        set bank_fast [get_property $clock_pin arrival_min_rise]
        if {$bank_fast > $fast_last && $bank >= $first && $bank <= $last && $round < $rounds
                && ![dict exists $delayed_banks $name]} {
            dict set delayed_banks $name 1
            set fast_limit [expr {$bank_fast + $fast_least + $fast_margin}]
            set delayed 0
            foreach pin $registers {
                if {[get_property $pin arrival_min_rise] >= $fast_limit || [::iex_gated $block $pin]} {
                    continue
                }
                set register_iterm [$block findITerm [get_full_name $pin]]
                set register_net [$register_iterm getNet]
                set register_driver [$register_net getFirstOutput]
                if {$register_driver eq "NULL"} {
                    continue
                }
                set current_leaf [get_property [get_pins [[$register_driver getInst] getName]/[[$register_driver getMTerm] getName]] arrival_max_rise]
                lassign [::iex_center $register_iterm] register_x register_y
                set leaf ""
                set leaf_cost 1e9
                foreach net $leaves {
                    if {$net eq $register_net || [::iex_loads $net] >= 8} {
                        continue
                    }
                    set driver [$net getFirstOutput]
                    lassign [::iex_center $driver] driver_x driver_y
                    set distance [expr {(abs($driver_x - $register_x) + abs($driver_y - $register_y)) / double($dbu)}]
                    if {$distance > 100} {
                        continue
                    }
                    set later [expr {[get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] - $current_leaf}]
                    if {$later < 0.02 || $later > 0.1} {
                        continue
                    }
                    set cost [expr {abs($later - 0.04) + $distance * 1e-4}]
                    if {$cost < $leaf_cost} {
                        set leaf $net
                        set leaf_cost $cost
                    }
                }
                if {$leaf eq ""} {
                    continue
                }
                ::iex_move_register $register_iterm $leaf
                incr delayed
            }
            if {$delayed > 0} {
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

        # Another tree net, by the arrival of its driver. The chain runs
        # again from that driver to the pin, and about half its delay
        # scales with the run: moved from a tree net to the port, one chain
        # went from 0.351 to 0.485 ns on a run 1.68 times as long.
        set head [lindex $chain 0]
        set input [$head findITerm A]
        set current [$input getNet]
        set current_driver [$current getFirstOutput]
        set current_arrival [expr {$current_driver eq "NULL" ? 0.0 : \
            [get_property [get_pins [[$current_driver getInst] getName]/[[$current_driver getMTerm] getName]] arrival_max_rise]}]
        set current_xy [expr {$current_driver eq "NULL" ? [::iex_center [lindex [$current getBTerms] 0]] : [::iex_center $current_driver]}]
        set target [expr {($first + $last) / 2}]
        if {$bank_fast > $fast_last} {
            set target [expr {max($first, min($target, $bank - ($bank_fast - $fast_last) / 0.4))}]
        }
        lassign [::iex_center $input] head_x head_y
        lassign [::iex_center [$block findITerm [get_full_name $clock_pin]]] pin_x pin_y
        set chain_reach [expr {$reach * [llength $chain]}]
        set current_run [expr {max(1.0, (abs([lindex $current_xy 0] - $pin_x) + abs([lindex $current_xy 1] - $pin_y)) / double($dbu))}]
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
            set distance [expr {(abs([lindex $driver_xy 0] - $pin_x) + abs([lindex $driver_xy 1] - $pin_y)) / double($dbu)}]
            if {$distance > $chain_reach} {
                continue
            }
            # Smaller buffers can add up to about 0.2 ns afterwards, so a
            # net that lands early counts half
            set landing [expr {$arrival + ($bank - $current_arrival) * (0.5 + 0.5 * $distance / $current_run)}]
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

            # The chain starts again beside its new net's driver, so that
            # the tree net takes no long wire, and runs upright and then
            # across to the pin, as the channels between the banks run
            set driver [$choice getFirstOutput]
            set from [expr {$driver eq "NULL" ? [::iex_center [lindex [$choice getBTerms] 0]] : [::iex_center $driver]}]
            lassign $from from_x from_y
            set upright [expr {abs($pin_y - $from_y)}]
            set length [expr {$upright + abs($pin_x - $from_x)}]
            set count [llength $chain]
            set index 0
            foreach buffer $chain {
                set run [expr {double($index) / $count * $length}]
                if {$run <= $upright} {
                    set x $from_x
                    set y [expr {$from_y + ($pin_y > $from_y ? $run : -$run)}]
                } else {
                    set x [expr {$from_x + ($pin_x > $from_x ? $run - $upright : $upright - $run)}]
                    set y $pin_y
                }
                $buffer setLocation [expr {round($x)}] [expr {round($y)}]
                dict set touched [$buffer getName] 1
                incr index
            }
            puts "tap_eco: $name moved from [$current getName] to [$choice getName]"
        }
    }
    if {$outside == 0 || ([dict size $touched] == 0 && [dict size $moved_nets] == 0)} {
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
    dict for {cell status} $placement_status {
        [$block findInst $cell] setPlacementStatus $status
    }
    set placement_status {}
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
    ::iex_route_again $nets
}

foreach entry $banks {
    foreach buffer [lindex $entry 2] {
        $buffer setDoNotTouch 1
    }
}
write_db $::env(IEX_ODB_OUT)
