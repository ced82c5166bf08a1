# Top outline: four partitions around a spine at the starting utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# A fixed outline, once frozen, wins
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    puts "outline: fixed at $::env(DIE_AREA)"
    return
}

# The top's own cells and macros, and the partitions
set cell_area 0.0
set macro_area 0.0
set partitions {}
set fifo_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Flops at their scan twin's area, as in the partition's outline
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL" && $twin ne $master} {
        set master $twin
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master getName] eq "iex_channel"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        if {[string match RM_IHPSG13_2P_256x32* [$master getName]]} {
            set fifo_height [expr {max($fifo_height, $height)}]
        }
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
if {[llength $partitions] != 4} {
    error "outline: expected four iex_channel partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# Two partitions and a channel across
set channel [expr {ceil($::env(IEX_CHANNEL_WIDTH) / $site_width) * $site_width}]
set die_width [expr {2 * $partition_width + $channel}]

# The core stands one row and two sites inside the die, so that no rail
# ends on its edge, while the partitions fill the die's corners.
set margin_x [expr {2 * $site_width}]
set margin_y $row_height

# The spine takes what the top's own area needs at the target utilization.
# The channels between the partitions hold rows of the top too.
set utilization [expr {$::env(IEX_UTILIZATION) / 100.0}]
set free_area [expr {($cell_area + $macro_area) / $utilization}]
set partition_in_core [expr {4 * ($partition_width - $margin_x) * ($partition_height - $margin_y)}]
set spine [expr {($free_area + $partition_in_core) / ($die_width - 2 * $margin_x)
                 - 2 * $partition_height + 2 * $margin_y}]
set spine [expr {round($spine / $row_height) * $row_height}]

# The FIFO's two facing rows must fit in it
set fifo_stack [expr {2 * $fifo_height + $::env(IEX_FIFO_CHANNEL)}]
if {$spine < $fifo_stack} {
    puts [format "outline: WARNING the spine of %.1f um is lower than the FIFO rows, %.1f um; it is raised, so\
                  the utilization falls below the target" $spine $fifo_stack]
    set spine [expr {ceil($fifo_stack / $row_height) * $row_height}]
}
set die_height [expr {2 * $partition_height + $spine}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set available [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $partition_in_core}]
puts [format "outline: cells %.0f um2, macros %.0f um2, partitions %.2f x %.2f um, channel %.2f um,\
              spine %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $cell_area $macro_area $partition_width $partition_height $channel $spine $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / $available}]]
