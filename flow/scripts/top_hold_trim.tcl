# Hold buffers that the routed clocks no longer need

# Until global routing, clock wires are estimated at the platform's clock
# wire resistance, about four times that of Metal4, where the tree is
# routed. The long tap chains to the partitions and memories then likely
# read late, and the repair after the tree fixes hold against those late
# clocks (runs/top-hold-trim.rst). On the
# routed top of the flow of commit 428e825, 1,552 of its 2,348 hold buffers
# lay on paths with more than 0.3 ns of hold slack at the fast corner, and
# none on a path with less than 0.5 ns of setup slack. A trim ahead of
# global routing, on those estimates, found 132 to take out.
# After the global route's repair, on its wires, each hold buffer is taken
# out where every path through it keeps IEX_HOLD_TRIM_MARGIN of hold slack
# without the buffer's own delay, at every corner, and IEX_HOLD_TRIM_SETUP
# of setup slack. The repair on the routed top mends hold again wherever
# the extracted wires read worse.

if {![info exists ::env(IEX_HOLD_TRIM_MARGIN)] || $::env(IEX_HOLD_TRIM_MARGIN) eq ""} {
    return
}
set margin $::env(IEX_HOLD_TRIM_MARGIN)
set setup_floor $::env(IEX_HOLD_TRIM_SETUP)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental

proc ::iex_hold_delay {name} {
    set delay 0.0
    foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/X] arrival_min_$edge]
        if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e6 && abs($out) < 1e6} {
            set delay [expr {max($delay, $out - $in)}]
        }
    }
    return $delay
}

# The hold repair names every buffer that it inserts holdN, and no other step
# does. The loosest come first, so that a chain loses its buffers one by
# one while the timer follows.
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst isDoNotTouch]} {
        continue
    }
    set slack [get_property [get_pins $name/X] slack_min]
    if {[string is double -strict $slack]} {
        lappend candidates [list $slack $name]
    }
}
set before [llength $candidates]
set cells [llength [$block getInsts]]
set removed 0
set area 0.0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set pin [get_pins $name/X]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
        continue
    }
    if {$setup < $setup_floor || $hold - [::iex_hold_delay $name] < $margin} {
        continue
    }
    # An empty or unmatched argument would strip every buffer.
    if {[llength [get_cells -quiet $name]] != 1} {
        error "top_hold_trim: $name is not one cell"
    }
    set master [$inst getMaster]
    remove_buffers [get_cells $name]
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    incr removed
}
if {[llength [$block getInsts]] != $cells - $removed} {
    error "top_hold_trim: $removed buffers taken out, but [expr {$cells - [llength [$block getInsts]]}] cells are gone"
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "top_hold_trim: %d of %d hold buffers taken out (%.0f um2), hold kept %.3f ns, setup %.3f ns" \
    $removed $before $area $margin $setup_floor]
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
