# Antenna ECO on a routed level: a diode for each pin that OpenROAD's
# checker reads above an antenna limit, then the net is routed again
#
# IEX_ANTENNA_NETS lists one violated pin a line (net, instance/pin, layer),
# as antenna_nets.tcl writes it. Each gets a diode of its own under the
# net's wire on that layer, joined to the net; only the new diodes may move
# in legalisation, and only the nets that got one lose their wires and are
# routed again.

read_db $::env(IEX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

set entries {}
set in [open $::env(IEX_ANTENNA_NETS) r]
while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend entries $line
    }
}
close $in

# Segments of a net's wire on one layer, as {x1 y1 x2 y2}
proc ::iex_layer_segments {net layer_name} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    # Decoder codes: 0 to 2 start a path, 4 and 5 give a point, 6 and 7 a
    # via, 12 ends the wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} {
            break
        }
        if {$op in {0 1 2}} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op in {4 5}} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {} && $layer eq $layer_name} {
                lappend segments [concat $previous $point]
            }
            set previous $point
        } elseif {$op in {6 7}} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $segments
}

# One diode for each violated pin and layer. It goes to the middle of the
# net's segment on that layer that comes nearest the pin, so that the router
# can join it below that layer; the pin itself often lies among the diodes
# put in ahead of global routing, where legalisation moves a new one far.
set nets {}
set added {}
set round $::env(IEX_ANTENNA_ROUND)
foreach entry $entries {
    lassign $entry net_name pin layer_name
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "antenna_eco: no pin $pin in the layout"
    }
    set net [$iterm getNet]
    if {[$net getName] ne $net_name} {
        error "antenna_eco: $pin is on [$net getName], not $net_name"
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
        lassign [[$iterm getInst] getLocation] px py
    }
    set best {}
    set best_distance {}
    foreach segment [iex_layer_segments $net $layer_name] {
        lassign $segment x1 y1 x2 y2
        set nx [expr {max(min($x1, $x2), min($px, max($x1, $x2)))}]
        set ny [expr {max(min($y1, $y2), min($py, max($y1, $y2)))}]
        set distance [expr {abs($nx - $px) + abs($ny - $py)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $segment
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "antenna_eco: [$net getName] has no wire on $layer_name"
    }
    lassign $best x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $dbu))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 4 * $dbu))}]

    set name "antenna_eco_${round}_[expr {[llength $added] + 1}]"
    set new [odb::dbInst_create $block $diode $name]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    [$new findITerm A] connect $net
    lappend added $new
    if {$net ni $nets} {
        lappend nets $net
    }
    puts "antenna_eco: $name for $pin on [$net getName], $layer_name segment ($x1 $y1) to ($x2 $y2)"
}

# Only the new diodes move: every other cell is held where it is
set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_connect
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Route the nets that got a diode again
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 64
drt::check_drc -output_file $::env(IEX_DRC_OUT)

puts "antenna_eco: [llength $added] diodes on [llength $nets] nets"
write_db $::env(IEX_ODB_OUT)
