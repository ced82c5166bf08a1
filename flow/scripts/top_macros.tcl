# Partitions, FIFO banks and fiducial table

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set site_width 0.48
set row_height 3.78

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Partitions in the four corners by the channel number in their name, each
# pin group on the edge that faces the spine and in the half nearer the
# spine's end. place_macro keeps a macro
# inside the core, which stops short of the die's corners, so the partitions
# are placed in the database directly.
set corners {
    0 {west upper R0}
    1 {west lower MX}
    2 {east upper MY}
    3 {east lower R180}
}
set found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iex_channel" || ![regexp {(\d+)} [$inst getName] -> index]} {
        continue
    }
    lassign [dict get $corners $index] side row orientation
    lassign [size_of $inst] width height
    set x [expr {$side eq "west" ? 0.0 : $die_width - $width}]
    set y [expr {$row eq "lower" ? 0.0 : $die_height - $height}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr found
    set box [$inst getBBox]
    puts [format "partition %s at %.2f %.2f %s, box %.2f %.2f %.2f %.2f" [$inst getName] $x $y $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {$found != 4} {
    error "top_macros: expected four partitions, placed $found"
}
set spine_bottom $height
set spine_top [expr {$die_height - $height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# FIFO banks as two facing rows along the spine's edges, each flush with the
# partitions beside it and its pins toward the channel in between. The ID
# banks (0 and 2) take the east side, nearer the merger, and the position
# banks (1 and 3) the west side.
# With the rows in the middle of the spine, the top's cells also filled the
# strips between the rows and the partitions, and nets between those and
# the channel crossed the banks, over which only Metal5 and TopMetal1 are
# free: global routing overflowed there, and most of the detailed router's
# violations (Metal5 and TopMetal1 shorts and spacing) lay over the banks.
set slots {
    1 {west upper R0}
    0 {east upper R0}
    3 {west lower MX}
    2 {east lower MX}
}
# The gap between the banks of a row continues the channel between the
# lower partitions, up which the south ports' nets and the partitions'
# clock chains run: IEX_FIFO_GAP um wide, and at least the two halos.
set gap [expr {max(2 * [lindex $::env(MACRO_PLACE_HALO) 0], $::env(IEX_FIFO_GAP))}]
set found 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_2P_256x32* $master] || ![regexp {u_bank(\d)} [$inst getName] -> index]} {
        continue
    }
    lassign [dict get $slots $index] side row orientation
    lassign [size_of $inst] width height
    set x [expr {$side eq "west" ? $die_width / 2 - $gap / 2 - $width : $die_width / 2 + $gap / 2}]
    set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
    if {$row eq "upper"} {
        set y [snap [expr {$spine_top - $halo_y - $height}] $row_height]
    } else {
        set y [expr {ceil(($spine_bottom + $halo_y) / $row_height - 1e-6) * $row_height}]
    }
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr found
    puts [format "fifo bank %d: %s at %.2f %.2f %s" $index [$inst getName] $x $y $orientation]
    if {$side eq "west"} {
        set fifo_west $x
    }
}
if {$found != 4} {
    error "top_macros: expected four FIFO banks, placed $found"
}

# Fiducial table in the middle of the west end, pins down into the spine. It
# leaves the FIFO channel's mouth open, and the input registers room by the
# west pins.
set found 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [size_of $inst] width height
    set x [snap [expr {($fifo_west - $width) / 2}] $site_width]
    set y [snap [expr {$spine_middle - $height / 2}] $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr found
    puts [format "fiducial table: %s at %.2f %.2f R0" [$inst getName] $x $y]
}
if {$found != 1} {
    error "top_macros: expected one fiducial table, placed $found"
}

# Repair settings that the make include gives for this level, kept in the
# database for every later stage
if {[info exists ::env(IEX_REPAIR_SETTINGS)] && [file exists $::env(IEX_REPAIR_SETTINGS)]} {
    source $::env(IEX_REPAIR_SETTINGS)
}
