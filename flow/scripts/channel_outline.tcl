# Partition outline from the starting utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# A fixed outline, once frozen, wins
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    puts "outline: fixed at $::env(DIE_AREA)"
    return
}

# Cell and macro area as synthesized, with scan
set cell_area 0.0
set macro_area 0.0
set bank_height 0.0
set bank_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Flops count at their scan twin's area, since scan_swap.tcl swaps them
    # in after the floorplan
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL" && $twin ne $master} {
        set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set bank_height [expr {max($bank_height, double([$master getHeight]) / $dbu)}]
        incr bank_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the target utilization and shape
set utilization [expr {$::env(IEX_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(IEX_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# The banks stand in one column, each over its own pin channel
set column_height [expr {$bank_count * ($bank_height + $::env(IEX_BANK_CHANNEL_MIN))}]
if {$column_height > $core_height} {
    error "outline: $bank_count banks with [format %.0f $::env(IEX_BANK_CHANNEL_MIN)] um channels need\
           [format %.1f $column_height] um, the core is [format %.1f $core_height] um high"
}

# The core stands one row and two sites inside the die, so that no rail ends
# on its edge. In the top the halo round the partition adds to this gap.
set margin_x [expr {2 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
