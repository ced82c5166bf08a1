# Scan chains by clock domain and location

# Runs after the placement without pins, so that the chains follow where the
# flops landed, the pin placer sees the chain ends and the full placement
# pulls each chain together. A partition below brings its own chains, read
# from its chain report, which the top joins to its own segments.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(IEX_SCAN_MAX_LENGTH)
set ::iex_scan_links 0

# Clock domain of a clock net: the port behind its buffers and clock gates
proc ::iex_scan_domain {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_*lgcp_* [$master getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by a [$master getName]"
        }
    }
    error "scan_stitch: a clock net reaches no port"
}

proc ::iex_scan_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order of {inst x y} entries. The stripes run across the
# group's shorter side, and the stripe width that gives the shortest links
# for evenly spread flops is sqrt(3 * area / count).
proc ::iex_scan_serpentine {entries} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripe [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $entries]))}]
    if {$width >= $height} {
        set across 1
        set along 2
        set origin [tcl::mathfunc::min {*}$xs]
    } else {
        set across 2
        set along 1
        set origin [tcl::mathfunc::min {*}$ys]
    }
    set keyed {}
    foreach entry $entries {
        set index [expr {int(([lindex $entry $across] - $origin) / $stripe)}]
        set position [lindex $entry $along]
        if {$index % 2} {
            set position [expr {-$position}]
        }
        lappend keyed [list $index $position $entry]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed {lindex $item 2}
}

# Cuts a list into count pieces whose sizes differ by one at most
proc ::iex_scan_split {items count} {
    set pieces {}
    set start 0
    set total [llength $items]
    for {set piece 0} {$piece < $count} {incr piece} {
        set size [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
        lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $pieces
}

# A segment may not end on the first stage of a synchronizer (iex_sync,
# iex_reset_sync), since its output would then leave through a scan port or
# a partition pin, nor on a flop that drives a port. The nearest flop
# before it that may end the segment is moved to the end.
proc ::iex_scan_may_end {entry} {
    set inst [lindex $entry 0]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {_sync\.stage1\$|_reset(_sync)?\.stages(\[0\])?\$} $name]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

proc ::iex_scan_fix_end {entries} {
    for {set index [expr {[llength $entries] - 1}]} {$index >= 0} {incr index -1} {
        if {[::iex_scan_may_end [lindex $entries $index]]} {
            set entry [lindex $entries $index]
            return [concat [lreplace $entries $index $index] [list $entry]]
        }
    }
    error "scan_stitch: no flop of a segment may end it"
}

# Net that a flop's Q drives, made if Q is open
proc ::iex_scan_q_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_link_[incr ::iex_scan_links]]
        $iterm connect $net
    }
    $iterm getNet
}

proc ::iex_scan_link {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Removes the tie cell of a net that has no load left
proc ::iex_scan_untie {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
}

# Input port net of scan_in[k]
proc ::iex_scan_in_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $port]
    }
    $bterm getNet
}

# The net that reaches scan_out[k] moves onto the port's own net
proc ::iex_scan_out_join {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port"
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $port_net
    }
    ::iex_scan_untie $port_net
    if {[llength [$port_net getITerms]] > 0} {
        error "scan_stitch: $port drives more than a tie cell"
    }
    foreach iterm [$net getITerms] {
        ::iex_scan_link $iterm $port_net
    }
    odb::dbNet_destroy $net
}

# Scan flops and their domains
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} {
        set domain [::iex_scan_domain [[$inst findITerm CLK] getNet]]
        dict lappend flops $domain [list $inst {*}[::iex_scan_center $inst]]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp_* [$master getName]]} {
        puts "scan_stitch: [$inst getName] ([$master getName]) is not a scan flop"
        incr plain
    }
}
if {$plain > 0} {
    error "scan_stitch: $plain flops are not scan flops"
}
dict for {domain entries} $flops {
    puts "scan_stitch: [llength $entries] flops on $domain"
}

# Chains given to each domain, as "clk 0-5 ring_clk 6"
set ports {}
foreach {domain range} $::env(IEX_SCAN_CHAINS) {
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
        dict lappend ports $domain $chain
    }
}

# Partition segments from the partitions' chain reports
set partition_segments {}
set partition_reports {}
if {[info exists ::env(IEX_SCAN_PARTITIONS)]} {
    set partition_reports $::env(IEX_SCAN_PARTITIONS)
}
foreach {master_name report} $partition_reports {
    set channel [open $report r]
    set chains {}
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "chain"} {
            lappend chains [dict create {*}[lrange $line 2 end]]
        }
    }
    close $channel
    if {[llength $chains] == 0} {
        error "scan_stitch: no chains in $report"
    }
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend partitions [list [$inst getName] $inst]
        }
    }
    foreach entry [lsort -index 0 $partitions] {
        set inst [lindex $entry 1]
        foreach chain $chains {
            set domain [::iex_scan_domain [[$inst findITerm [dict get $chain domain]] getNet]]
            set input [$inst findITerm [dict get $chain in]]
            set output [$inst findITerm [dict get $chain out]]
            dict lappend partition_segments $domain [dict create inst [$inst getName] length [dict get $chain length] \
                input $input output $output first [dict get $chain first] last [dict get $chain last] \
                entry [::iex_scan_center $input] exit [::iex_scan_center $output]]
        }
    }
}

# Chains of each domain
# Partition segments fill the chains in order up to an even share of the
# domain's flops, and the level's own flops, in one serpentine, make up the
# rest of each chain, the chains taken from west to east.
set die [$block getDieArea]
set west_middle [list [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]]
set chains {}
foreach domain [lsort -unique [concat [dict keys $flops] [dict keys $partition_segments]]] {
    if {![dict exists $ports $domain]} {
        error "scan_stitch: no scan ports for $domain"
    }
    set chain_ports [dict get $ports $domain]
    set count [llength $chain_ports]
    set own {}
    if {[dict exists $flops $domain]} {
        set own [dict get $flops $domain]
    }
    set segments {}
    if {[dict exists $partition_segments $domain]} {
        set segments [dict get $partition_segments $domain]
    }
    set total [llength $own]
    foreach segment $segments {
        incr total [dict get $segment length]
    }
    set share [expr {double($total) / $count}]

    set assigned [lrepeat $count {}]
    set lengths [lrepeat $count 0]
    set index 0
    foreach segment $segments {
        set length [dict get $segment length]
        while {$index < $count - 1 && [lindex $lengths $index] > 0
               && [lindex $lengths $index] + $length > $share} {
            incr index
        }
        lset assigned $index [concat [lindex $assigned $index] [list $segment]]
        lset lengths $index [expr {[lindex $lengths $index] + $length}]
    }

    # Own flops for each chain, rounded so that every flop has a place
    set wanted {}
    set remaining [llength $own]
    for {set chain 0} {$chain < $count} {incr chain} {
        set want [expr {max(0, round($share - [lindex $lengths $chain]))}]
        lappend wanted [expr {$chain == $count - 1 ? $remaining : min($want, $remaining)}]
        set remaining [expr {$remaining - [lindex $wanted end]}]
    }

    # Chains west to east by their partition pins, those without any at the
    # middle of their own flops
    set own_x 0
    set serpentine {}
    if {[llength $own] > 0} {
        set own_x [expr {[tcl::mathop::+ {*}[lmap entry $own {lindex $entry 1}]] / [llength $own]}]
        set serpentine [::iex_scan_serpentine $own]
    }
    set order {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set xs [lmap segment [lindex $assigned $chain] {lindex [dict get $segment entry] 0}]
        set x $own_x
        if {[llength $xs] > 0} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        }
        lappend order [list $chain $x]
    }
    set order [lsort -integer -index 1 $order]
    set pieces [lrepeat $count {}]
    set start 0
    foreach item $order {
        set chain [lindex $item 0]
        set size [lindex $wanted $chain]
        lset pieces $chain [lrange $serpentine $start [expr {$start + $size - 1}]]
        incr start $size
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set piece [lindex $pieces $chain]
        set items {}
        if {[llength $piece] > 0} {
            set parts [expr {([llength $piece] + $max_length - 1) / $max_length}]
            foreach part [::iex_scan_split $piece $parts] {
                lappend items [dict create kind own flops $part \
                    entry [lrange [lindex $part 0] 1 2] exit [lrange [lindex $part end] 1 2]]
            }
        }
        foreach segment [lindex $assigned $chain] {
            lappend items [dict merge $segment [dict create kind partition]]
        }
        if {[llength $items] == 0} {
            error "scan_stitch: chain [lindex $chain_ports $chain] on $domain would be empty"
        }
        if {[llength $partition_reports] == 0 && [llength $items] > 1} {
            error "scan_stitch: $domain needs more than $count chains of $max_length flops"
        }
        lappend chains [dict create port [lindex $chain_ports $chain] domain $domain items $items]
    }
}

# Stitch each chain, item by item from the nearest
# Pins not yet placed count as on the west edge, where the top puts them.
set report_lines {}
foreach chain $chains {
    set port [dict get $chain port]
    set in_bterm [$block findBTerm scan_in\[$port\]]
    set here [expr {[$in_bterm getFirstPinPlacementStatus] ne "NONE" ? [::iex_scan_center $in_bterm] : $west_middle}]
    set net [::iex_scan_in_net scan_in\[$port\]]
    set items [dict get $chain items]
    set length 0
    set wire 0
    set lines {}
    set first ""
    while {[llength $items] > 0} {
        set best 0
        set best_distance ""
        set best_reversed 0
        set index 0
        foreach item $items {
            foreach {point reversed} [list [dict get $item entry] 0 [dict get $item exit] 1] {
                if {$reversed && [dict get $item kind] ne "own"} {
                    continue
                }
                set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                    set best_reversed $reversed
                }
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]

        if {[dict get $item kind] eq "own"} {
            set part [dict get $item flops]
            if {$best_reversed} {
                set part [lreverse $part]
            }
            set part [::iex_scan_fix_end $part]
            set previous [lrange [lindex $part 0] 1 2]
            foreach entry $part {
                set inst [lindex $entry 0]
                ::iex_scan_link [$inst findITerm SCD] $net
                set net [::iex_scan_q_net $inst]
                set wire [expr {$wire + abs([lindex $entry 1] - [lindex $previous 0]) + abs([lindex $entry 2] - [lindex $previous 1])}]
                set previous [lrange $entry 1 2]
            }
            set first_name [string map {\\ ""} [[lindex $part 0 0] getName]]
            set last_name [string map {\\ ""} [[lindex $part end 0] getName]]
            lappend lines "segment own length [llength $part] first $first_name last $last_name"
            foreach entry $part {
                lappend lines "flop [string map {\\ ""} [[lindex $entry 0] getName]]"
            }
            incr length [llength $part]
            set here [lrange [lindex $part end] 1 2]
        } else {
            set input [dict get $item input]
            set output [dict get $item output]
            set inst_name [dict get $item inst]
            set first_name $inst_name/[dict get $item first]
            set last_name $inst_name/[dict get $item last]
            if {[$input getNet] ne "NULL"} {
                set old [$input getNet]
                $input disconnect
                ::iex_scan_untie $old
                if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
            $input connect $net
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block scan_link_[incr ::iex_scan_links]]
            } elseif {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]] > 0} {
                error "scan_stitch: $inst_name/[[$output getMTerm] getName] already drives a load"
            }
            set net [$output getNet]
            lappend lines "segment $inst_name [[$input getMTerm] getName] [[$output getMTerm] getName]\
                           length [dict get $item length] first $first_name last $last_name"
            incr length [dict get $item length]
            set here [dict get $item exit]
        }
        if {$first eq ""} {
            set first $first_name
        }
    }
    ::iex_scan_out_join scan_out\[$port\] $net
    lappend report_lines "chain $port domain [dict get $chain domain] length $length in scan_in\[$port\]\
                          out scan_out\[$port\] first $first last $last_name" {*}$lines
    puts [format "scan_stitch: chain %2d on %s, %d flops, %.1f mm between own flops" $port [dict get $chain domain] \
        $length [expr {double($wire) / $dbu / 1000}]]
}

# The shared tie is left with no scan data pin
set tie_net [$block findNet scan_data_tie]
if {$tie_net ne "NULL"} {
    set loads [expr {[llength [$tie_net getITerms]] - 1}]
    if {$loads > 0} {
        error "scan_stitch: $loads scan data pins are still tied low"
    }
    ::iex_scan_untie $tie_net
    odb::dbNet_destroy $tie_net
}

# Chain report
# A chain line gives the chain's port, domain, length and end flops. Its
# segments follow in shift order from scan_in, each an own segment with its
# flops, one line each, or a partition's chain between two of its pins.
set channel [open $::env(IEX_SCAN_REPORT) w]
puts $channel [join $report_lines "\n"]
close $channel
puts "scan_stitch: [llength $chains] chains written to $::env(IEX_SCAN_REPORT)"
