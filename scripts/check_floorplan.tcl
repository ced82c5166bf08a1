# Placed design and flow settings against the floorplan targets

set level $::env(IEX_LEVEL)
set netlist $::env(IEX_NETLIST)
set config $::env(IEX_CONFIG)
if {$level ni {channel top}} {
    puts "FAIL level: IEX_LEVEL must be channel or top, not $level"
    exit 1
}
foreach file [list $::env(IEX_ODB) $netlist $config] {
    if {![file readable $file]} {
        puts "FAIL inputs: cannot read $file"
        exit 1
    }
}

# Targets
set target_utilization 62.0
set utilization_tolerance 1.0
set target_aspect 1.2
set aspect_tolerance 0.06
set channel_limit 30.0
set die_area_limit 7.0
set max_layer [dict get {channel Metal5 top TopMetal1} $level]
set supply_layer [dict get {channel TopMetal1 top TopMetal2} $level]

# Listed misses
# A row "floorplan_ITEM reason" in the pending file lets ITEM fail without
# failing the check, until the outline is fixed; "floorplan_LEVEL_ITEM"
# (LEVEL channel or top) does so for one level only.
set pending_file [expr {[info exists ::env(IEX_PENDING)] ? $::env(IEX_PENDING) : "signoff/pending"}]
set listed {}
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^floorplan_(?:(channel|top)_)?([a-z_]+)\s+\S} $line -> row_level item]} {
            if {$row_level eq "" || $row_level eq $level} {
                lappend listed $item
            }
        }
    }
    close $channel
}

set failures {}
set listed_failures {}
proc verdict {ok name detail} {
    global failures listed_failures listed
    if {$ok} {
        puts "PASS $name: $detail"
    } elseif {$name in $listed} {
        puts "FAIL $name: $detail (listed in pending)"
        lappend listed_failures $name
    } else {
        puts "FAIL $name: $detail"
        lappend failures $name
    }
}

# Flow settings
set settings {}
set channel [open $config r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
proc setting {name} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return ""
}

verdict [expr {[setting IEX_UTILIZATION] ne "" && abs([setting IEX_UTILIZATION] - $target_utilization) < 1e-6}] \
    setting_utilization "IEX_UTILIZATION = [setting IEX_UTILIZATION], target $target_utilization"
verdict [expr {[setting MAX_ROUTING_LAYER] eq $max_layer}] setting_layers \
    "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER], target $max_layer"
if {$level eq "top"} {
    set width [setting IEX_CHANNEL_WIDTH]
    verdict [expr {$width ne "" && $width <= $channel_limit}] setting_channel \
        "IEX_CHANNEL_WIDTH = $width, at most $channel_limit"
}

# Database
read_db $::env(IEX_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]

# Starting utilization: cells and macros as synthesized, each flop at its
# scan twin's area, over the core the level may fill (at the top, the core
# less its partitions)
set channel [open $netlist r]
set text [read $channel]
close $channel
set counts {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\($} $text] {
    dict incr counts $master
}
set own_area 0.0
dict for {master count} $counts {
    set cell [[ord::get_db] findMaster $master]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
    if {$twin ne "NULL"} {
        set cell $twin
    }
    if {$cell ne "NULL" && $master ne "iex_channel"} {
        set own_area [expr {$own_area + $count * [$cell getWidth] * [$cell getHeight] / $dbu / $dbu}]
    }
}
set partition_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iex_channel"} {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set partition_area [expr {$partition_area + $width * $height / $dbu / $dbu}]
        }
    }
}
if {$own_area == 0.0} {
    verdict 0 utilization "no cells of the netlist $netlist are known to the database"
} else {
    set utilization [expr {100.0 * $own_area / ($core_area - $partition_area)}]
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
        [format "%.1f%% (%.0f um2 over %.0f um2), target %.0f%% within %.0f" $utilization $own_area \
            [expr {$core_area - $partition_area}] $target_utilization $utilization_tolerance]
}

# Pin edges
proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
if {$level eq "channel"} {
    set edges {{.*} bottom}
} else {
    set edges {
        {^(pix[0-3]_|cmap_|test_mode$|scan_en$|scan_in|scan_out)} left
        {^inten_} right
        {^(ring_|clk$|rst_n$)} bottom
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set signal_pins 0
set high_pins {}
set routing_levels {}
foreach layer [[$block getTech] getLayers] {
    dict set routing_levels [$layer getName] [$layer getRoutingLevel]
}
set max_level [dict get $routing_levels $max_layer]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set wanted ""
    foreach {pattern edge} $edges {
        if {[regexp $pattern $name]} {
            set wanted $edge
            break
        }
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        set edge [pin_edge $box]
        if {$wanted eq "" || $edge ne $wanted || ($level eq "channel" && [$box xMax] > $middle)} {
            lappend misplaced "$name ($edge)"
        }
        foreach shape [$pin getBoxes] {
            if {[dict get $routing_levels [[$shape getTechLayer] getName]] > $max_level} {
                lappend high_pins $name
            }
        }
    }
}
set edge_rule [expr {$level eq "channel" ? "bottom edge, west half" : "west, east and south by interface"}]
verdict [expr {$signal_pins > 0 && ![llength $misplaced]}] pin_edges \
    "$signal_pins signal pins, [llength $misplaced] off the $edge_rule[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
verdict [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins above $max_layer"

# Supply pins
set supply_layers {}
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} {
        lappend supply_layers "$net none"
        continue
    }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            lappend supply_layers "$net [[$shape getTechLayer] getName]"
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq [list "VDD $supply_layer" "VSS $supply_layer"]}] supply_pins \
    "[join $supply_layers {, }], target $supply_layer"

# Macros and partitions
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc box_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
set wrong {}
if {$level eq "channel"} {
    foreach inst $macros {
        if {[$inst getOrient] ne "R0"} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    verdict [expr {[llength $macros] == 5 && ![llength $wrong]}] macro_orientation \
        "[llength $macros] banks, [llength $wrong] not R0 [lrange $wrong 0 4]"
} else {
    set corners {
        0 {R0 west upper}
        1 {MX west lower}
        2 {MY east upper}
        3 {R180 east lower}
    }
    set boxes {}
    foreach inst $macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne "iex_channel"} {
            continue
        }
        if {![regexp {(\d+)} $name -> index] || ![dict exists $corners $index]} {
            lappend wrong "$name has no channel number"
            continue
        }
        lassign [dict get $corners $index] orientation side row
        lassign [box_of $inst] x0 y0 x1 y1
        dict set boxes $index [list $x0 $y0 $x1 $y1]
        set at_side [expr {$side eq "west" ? $x0 <= 0.01 : $x1 >= $die_width - 0.01}]
        set at_row [expr {$row eq "lower" ? $y0 <= 0.01 : $y1 >= $die_height - 0.01}]
        if {[$inst getOrient] ne $orientation || !$at_side || !$at_row} {
            lappend wrong "$name [$inst getOrient] at [format %.1f,%.1f $x0 $y0]"
        }
    }
    verdict [expr {[dict size $boxes] == 4 && ![llength $wrong]}] partition_placement \
        "R0, MX, MY, R180 in the upper west, lower west, upper east and lower east corners[expr {[llength $wrong] ? ": $wrong" : ""}]"

    set channels {}
    if {[dict size $boxes] == 4} {
        foreach {west east} {0 2 1 3} {
            lappend channels [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
        }
    }
    set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 1e9}]
    verdict [expr {[llength $channels] == 2 && $widest <= $channel_limit && [tcl::mathfunc::min {*}$channels] > 0}] \
        channels [format "%s um between the partitions, at most %.0f" [join [lmap c $channels {format %.2f $c}] {, }] $channel_limit]

    set aspect [expr {$die_width / $die_height}]
    verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] die_aspect \
        [format "%.2f x %.2f um, %.3f:1, target %.1f:1 within %.2f" $die_width $die_height $aspect $target_aspect $aspect_tolerance]

    set die_area [expr {$die_width * $die_height / 1e6}]
    verdict [expr {$die_area <= $die_area_limit}] die_area [format "%.3f mm2, at most %.1f" $die_area $die_area_limit]

    set spine_middle [expr {$die_height / 2}]
    set wrong {}
    set fifo 0
    foreach inst $macros {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq "iex_channel"} {
            continue
        }
        lassign [box_of $inst] x0 y0 x1 y1
        if {[string match RM_IHPSG13_2P_256x32* $master]} {
            incr fifo
            set wanted [expr {$y0 >= $spine_middle ? "R0" : "MX"}]
        } else {
            set wanted R0
        }
        if {[$inst getOrient] ne $wanted} {
            lappend wrong "$name [$inst getOrient], not $wanted"
        }
    }
    verdict [expr {$fifo == 4 && [llength $macros] == 9 && ![llength $wrong]}] macro_orientation \
        "$fifo FIFO banks, upper row R0 and lower row MX, table R0[expr {[llength $wrong] ? ": $wrong" : ""}]"
}

if {[llength $failures]} {
    puts "check_floorplan: $level FAIL, not listed: [join $failures {, }]"
    exit 1
}
if {[llength $listed_failures]} {
    puts "check_floorplan: $level PASS with listed misses: [join $listed_failures {, }]"
    exit 0
}
puts "check_floorplan: $level PASS"
exit 0
