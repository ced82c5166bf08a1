# Top level ahead of global routing

source [file join [file dirname [info script]] global_route.tcl]

# Diodes at the partition boundary
# The partition's abstract carries no antenna values, so the router's
# antenna repair does not see the gates behind a partition input, nor that
# a gate driven from inside a partition has no diode below the top's metal.
# In the first whole top run 18 nets into partition inputs broke the ratio
# (up to 278). Each partition input and each top gate that a partition
# drives gets a diode beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

proc ::iex_place_diode {block diode net x y name} {
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set partition_diodes 0
set gate_diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {clk ring_clk}} {
            continue
        }

        # Inputs: beside the pin, just outside the partition's edge
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            set margin [expr {6 * $dbu}]
            if {$y <= [$outline yMin] + $margin} {
                set y [expr {[$outline yMin] - $margin}]
            } elseif {$y >= [$outline yMax] - $margin} {
                set y [expr {[$outline yMax] + $margin}]
            } elseif {$x <= [$outline xMin] + $margin} {
                set x [expr {[$outline xMin] - $margin}]
            } else {
                set x [expr {[$outline xMax] + $margin}]
            }
            set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $dbu))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - 4 * $dbu))}]
            iex_place_diode $block $diode $net $x $y "block_diode_[incr partition_diodes]"
            continue
        }

        # Outputs: beside each top gate on the net
        foreach sink [$net getITerms] {
            set gate [$sink getInst]
            if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            lassign [$gate getLocation] x y
            iex_place_diode $block $diode $net $x $y "gate_diode_[incr gate_diodes]"
        }
    }
}
puts "top_global_route: $partition_diodes diodes at partition inputs, $gate_diodes at gates that partitions drive"

global_connect
detailed_placement
check_placement -verbose

# Reset inputs held
# rst_n and ring_rst_n climb the lower west channel to the spine. The global
# route's repair buffers nets ahead of reset pins against crosstalk, but the
# channel has no room for the buffers, so they were legalized in clumps at
# its mouth and the wire ran down and back up for each of them. In the top of
# the flow of commit 48d97fa that grew the path from rst_n to its
# synchronizer from 7 buffers to 54 and 1.9 ns to 8.0 ns, against a bound of
# 6.45 ns. The buffers that the placement's repair gave these nets are kept
# from here on.
proc ::iex_hold_port_tree {net} {
    set held 0
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        incr held
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr held [::iex_hold_port_tree [$output getNet]]
            }
        }
    }
    return $held
}

foreach port {rst_n ring_rst_n} {
    set held [::iex_hold_port_tree [[$block findBTerm $port] getNet]]
    puts "top_global_route: $port keeps its $held buffers"
}
