# Line buffer banks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.48
set row_height 3.78

# Banks by their index in the instance name
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp {u_bank(\d+)} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 5} {
    error "channel_macros: expected five line buffer banks, found [llength $banks]"
}

# One column against the east edge, away from the pin group in the west half.
# Each bank is R0 with its pins on the bottom edge, over a pin channel that
# opens west toward the lanes, so the core height is shared out evenly.
set slot [expr {($core_top - $core_bottom) / [llength $banks]}]
foreach entry $banks {
    lassign $entry index inst
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$core_left + floor(($core_right - $core_left - $width) / $site_width) * $site_width}]
    set y [expr {$core_top - $index * $slot - $height}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d: %s at %.2f %.2f R0, channel %.1f um" $index [$inst getName] $x $y [expr {$slot - $height}]]
}

# Repair settings that the make include gives for this level, kept in the
# database for every later stage
if {[info exists ::env(IEX_REPAIR_SETTINGS)] && [file exists $::env(IEX_REPAIR_SETTINGS)]} {
    source $::env(IEX_REPAIR_SETTINGS)
}
