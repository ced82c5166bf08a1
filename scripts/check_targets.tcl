# Routed layout of one level against the targets that sign-off does not measure

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

set level $::env(IEX_LEVEL)
if {$level ni {channel top}} {
    stop "inputs: IEX_LEVEL must be channel or top, not $level"
}
foreach variable {IEX_ODB IEX_NETLIST IEX_LIBS} {
    if {![info exists ::env($variable)]} {
        stop "inputs: $variable is not set"
    }
    foreach file $::env($variable) {
        if {![file readable $file]} {
            stop "inputs: cannot read $file ($variable)"
        }
    }
}

# Targets
set target_utilization 62.0
set utilization_tolerance 1.0
set target_aspect 1.2
set aspect_tolerance 0.06
set die_area_limit 7.0
set channel_limit 30.0
set hold_limit 2.0
set signal_layers [dict get {channel {Metal2 Metal5} top {Metal2 TopMetal1}} $level]
set grid_layers [dict get {channel {Metal1 Metal5 TopMetal1} top {Metal1 Metal5 TopMetal1 TopMetal2}} $level]
set supply_pin_layer [dict get {channel TopMetal1 top TopMetal2} $level]

# Known misses
# A row "floorplan_ITEM figure and reason" (or targets_ITEM) in the pending
# file turns a miss of ITEM into PENDING, which does not fail the check. A
# row targets_LEVEL_ITEM or floorplan_LEVEL_ITEM (LEVEL channel or top)
# does so for one level only.
set pending {}
if {[info exists ::env(IEX_PENDING)] && [file readable $::env(IEX_PENDING)]} {
    set channel [open $::env(IEX_PENDING) r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(?:targets|floorplan)_(channel|top)_([a-z_]+)\s+(\S.*)$} $line -> row_level item reason]} {
            if {$row_level eq $level} {
                dict set pending $item $reason
            }
        } elseif {[regexp {^(?:floorplan|targets)_([a-z_]+)\s+(\S.*)$} $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $channel
}

set failures {}
set pending_misses {}
proc verdict {ok item detail} {
    global failures pending_misses pending
    if {$ok} {
        puts "PASS $item: $detail"
    } elseif {[dict exists $pending $item]} {
        puts "PENDING $item: $detail (pending: [dict get $pending $item])"
        lappend pending_misses $item
    } else {
        puts "FAIL $item: $detail"
        lappend failures $item
    }
}

foreach lib $::env(IEX_LIBS) {
    read_liberty $lib
}
read_db $::env(IEX_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Bad inputs for the cases target
# IEX_CASE names one fault. It is made in this database, which is written to
# IEX_CASE_ODB and then checked like any other.
if {[info exists ::env(IEX_CASE)]} {
    set case $::env(IEX_CASE)
    set x0 [$die xMin]
    set y0 [$die yMin]
    set um [expr {int($dbu)}]
    switch $case {
        hold_buffers {
            # Unplaced buffers named as the hold repair names them, 3% of the cell area
            set master [[ord::get_db] findMaster sg13g2_buf_4]
            set area 0.0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getType] eq "CORE"} {
                    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
                }
            }
            set count [expr {int(0.03 * $area / ([$master getWidth] * [$master getHeight])) + 1}]
            for {set index 0} {$index < $count} {incr index} {
                odb::dbInst_create $block $master hold_case_$index
            }
        }
        routing_layers {
            # One signal wire on TopMetal1
            set net [odb::dbNet_create $block case_net]
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath [$tech findLayer TopMetal1] ROUTED
            $encoder addPoint [expr {$x0 + 20 * $um}] [expr {$y0 + 20 * $um}]
            $encoder addPoint [expr {$x0 + 80 * $um}] [expr {$y0 + 20 * $um}]
            $encoder end
        }
        supply_layers {
            # A VDD strap on Metal3
            set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
            odb::dbSBox_create $swire [$tech findLayer Metal3] [expr {$x0 + 10 * $um}] [expr {$y0 + 10 * $um}] \
                [expr {$x0 + 90 * $um}] [expr {$y0 + 12 * $um}] STRIPE
        }
        pin_edges {
            # A second pin of the first signal port, on TopMetal1 at the north edge
            foreach term [$block getBTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    break
                }
            }
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin [$tech findLayer TopMetal1] [expr {$x0 + 50 * $um}] [expr {[$die yMax] - 2 * $um}] \
                [expr {$x0 + 52 * $um}] [$die yMax]
            $pin setPlacementStatus FIRM
        }
        macro_orientation {
            # The first macro mirrored
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    $inst setPlacementStatus PLACED
                    $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]
                    break
                }
            }
        }
        channels {
            # The upper east partition moved 40 um further east
            set inst [$block findInst u_channel2]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 40 * $um}] $y
        }
        outline {
            # A die 10% taller
            odb::dbBlock_setDieArea $block [odb::Rect [$die xMin] [$die yMin] [$die xMax] \
                [expr {[$die yMin] + int(1.1 * ([$die yMax] - [$die yMin]))}]]
        }
        default {
            stop "inputs: no case $case"
        }
    }
    write_db $::env(IEX_CASE_ODB)
    puts "check_targets: case $case written to [file tail $::env(IEX_CASE_ODB)]"
    exit 0
}

set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]

# Starting utilization: cells and macros as synthesized, each flop at its
# scan twin's area, over the core that the level may fill (at the top, the
# core less its partitions)
set channel [open $::env(IEX_NETLIST) r]
set text [read $channel]
close $channel
set counts {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\(} $text] {
    dict incr counts $master
}
set own_area 0.0
dict for {master count} $counts {
    set cell [[ord::get_db] findMaster $master]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
    if {$twin ne "NULL"} {
        set cell $twin
    }
    if {$cell ne "NULL" && ![string match iex_channel* $master]} {
        set own_area [expr {$own_area + $count * [$cell getWidth] * [$cell getHeight] / $dbu / $dbu}]
    }
}
set partitions {}
set partition_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iex_channel"} {
        lappend partitions $inst
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set partition_area [expr {$partition_area + $width * $height / $dbu / $dbu}]
        }
    }
}
if {$own_area == 0.0} {
    verdict 0 utilization "no cell of $::env(IEX_NETLIST) is known to the database"
} else {
    set free_area [expr {$core_area - $partition_area}]
    set utilization [expr {100.0 * $own_area / $free_area}]
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
        [format "%.1f%% (%.0f um2 as synthesized over %.0f um2), target %.0f%% within %.0f" \
            $utilization $own_area $free_area $target_utilization $utilization_tolerance]
}

# Outline
if {$level eq "top"} {
    set aspect [expr {$die_width / $die_height}]
    verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] die_aspect \
        [format "%.2f x %.2f um, %.3f:1, target %.1f:1 within %.2f" $die_width $die_height $aspect $target_aspect $aspect_tolerance]
    set die_area [expr {$die_width * $die_height / 1e6}]
    verdict [expr {$die_area <= $die_area_limit}] die_area [format "%.3f mm2, at most %.1f" $die_area $die_area_limit]
}

# Signal pins: edge, and layers as the plan gives them
set routing_level {}
foreach layer [$tech getLayers] {
    dict set routing_level [$layer getName] [$layer getRoutingLevel]
}
proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
if {$level eq "channel"} {
    set pin_rules {{.*} south {Metal2}}
} else {
    set pin_rules {
        {^(pix[0-3]_|cmap_|test_mode$|scan_en$|scan_in|scan_out)} west {Metal3 Metal5}
        {^inten_} east {Metal3 Metal5}
        {^(ring_|clk$|rst_n$)} south {Metal2 Metal4}
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set signal_pins 0
set off_edge {}
set off_layer {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$term getName]
    set wanted_edge none
    set wanted_layers {}
    foreach {pattern edge layers} $pin_rules {
        if {[regexp $pattern $name]} {
            set wanted_edge $edge
            set wanted_layers $layers
            break
        }
    }
    foreach pin [$term getBPins] {
        set edge [pin_edge [$pin getBBox]]
        if {$edge ne $wanted_edge || ($level eq "channel" && [[$pin getBBox] xMax] > $middle)} {
            lappend off_edge "$name ($edge)"
        }
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $wanted_layers} {
                lappend off_layer "$name ([[$box getTechLayer] getName])"
            }
        }
    }
}
set edge_rule [expr {$level eq "channel" ? "south edge, west half" : "west, east and south by interface"}]
verdict [expr {$signal_pins > 0 && ![llength $off_edge]}] pin_edges \
    "$signal_pins signal pins, [llength $off_edge] off the $edge_rule [lrange $off_edge 0 4]"
verdict [expr {$signal_pins > 0 && ![llength $off_layer]}] pin_layers \
    "[llength $off_layer] signal pins off their layers [lrange $off_layer 0 4]"

# Supply pins and grid layers
set supply_nets {}
set grid_found {}
set pin_found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supply_nets [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr grid_found [[$box getTechLayer] getName]
            }
        }
    }
    set term [$block findBTerm [$net getName]]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict incr pin_found "[$net getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
set stray_grid {}
foreach layer [dict keys $grid_found] {
    if {$layer ni $grid_layers} {
        lappend stray_grid $layer
    }
}
verdict [expr {[dict size $grid_found] && ![llength $stray_grid]}] supply_layers \
    "grid on [join [lsort [dict keys $grid_found]] {, }], allowed [join $grid_layers {, }]"
set wanted_pins [lsort [lmap net $supply_nets {string cat "$net $supply_pin_layer"}]]
verdict [expr {[llength $supply_nets] && [lsort [dict keys $pin_found]] eq $wanted_pins}] supply_pins \
    "[join [lsort [dict keys $pin_found]] {, }], target $supply_pin_layer"

# Signal wiring layers
lassign $signal_layers low_layer high_layer
set low [dict get $routing_level $low_layer]
set high [dict get $routing_level $high_layer]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed_nets 0
set layer_shapes {}
set stray_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        dict incr layer_shapes $layer
        set value [dict get $routing_level $layer]
        if {$value < $low || $value > $high} {
            dict set stray_nets [$net getName] $layer
        }
    }
}
if {!$routed_nets} {
    verdict 0 routing_layers "no signal net has wires, so the level is not routed and cannot be measured"
} else {
    verdict [expr {![dict size $stray_nets]}] routing_layers \
        "$routed_nets routed nets, segments by layer: $layer_shapes; [dict size $stray_nets] nets outside $low_layer to $high_layer [lrange $stray_nets 0 5]"
}

# Hold buffers
# The hold repair names every buffer that it inserts holdN, and no other step
# uses that name, so the buffers are told apart by name and Liberty function.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set cell [get_lib_cells -quiet */[$master getName]]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
}
if {!$routed_nets} {
    verdict 0 hold_buffers "$hold_count hold buffers before routing, which is no final figure"
} else {
    set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
    verdict [expr {$share < $hold_limit}] hold_buffers \
        [format "%d buffers, %.0f um2, %.2f%% of %.0f um2 of cells, under %.0f%%" $hold_count $hold_area $share $cell_area $hold_limit]
}

# Macros, partitions and channels
proc box_of {inst} {
    global dbu
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "iex_channel"} {
        lappend macros $inst
    }
}
set wrong {}
if {$level eq "channel"} {
    foreach inst $macros {
        if {[$inst getOrient] ne "R0"} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    verdict [expr {[llength $macros] == 5 && ![llength $wrong]}] macro_orientation \
        "[llength $macros] banks, R0 wanted[expr {[llength $wrong] ? ": $wrong" : ""}]"
} else {
    set corners {
        0 {R0 west upper}
        1 {MX west lower}
        2 {MY east upper}
        3 {R180 east lower}
    }
    set boxes {}
    foreach inst $partitions {
        set name [$inst getName]
        if {![regexp {(\d+)$} $name -> index] || ![dict exists $corners $index]} {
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
    set fifo 0
    foreach inst $macros {
        lassign [box_of $inst] x0 y0 x1 y1
        if {[string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
            incr fifo
            set orientation [expr {$y0 >= $die_height / 2 ? "R0" : "MX"}]
        } else {
            set orientation R0
        }
        if {[$inst getOrient] ne $orientation} {
            lappend wrong "[$inst getName] [$inst getOrient], not $orientation"
        }
    }
    verdict [expr {[dict size $boxes] == 4 && $fifo == 4 && [llength $macros] == 5 && ![llength $wrong]}] \
        macro_orientation "partitions R0, MX, MY, R180 in the upper west, lower west, upper east and lower east\
            corners, FIFO rows R0 and MX, table R0[expr {[llength $wrong] ? ": $wrong" : ""}]"

    set widths {}
    if {[dict size $boxes] == 4} {
        foreach {west east} {0 2 1 3} {
            lappend widths [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
        }
    }
    verdict [expr {[llength $widths] == 2 && [tcl::mathfunc::max {*}$widths] <= $channel_limit
            && [tcl::mathfunc::min {*}$widths] > 0}] channels \
        [format "%s um between the partitions, at most %.0f" [join [lmap width $widths {format %.2f $width}] {, }] $channel_limit]
}

if {[llength $failures]} {
    puts "check_targets: $level FAIL [join $failures {, }]"
    exit 1
}
if {[llength $pending_misses]} {
    puts "check_targets: $level PENDING [join $pending_misses {, }], the other targets met"
    exit 0
}
puts "check_targets: $level PASS"
exit 0
