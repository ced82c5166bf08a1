# Partition pins

# Every signal pin goes in one group on the south edge, in the west half. In
# the top that edge faces the spine, and the mirrored copies turn the group
# toward the spine's nearer end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]

set signals {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend signals [$term getName]
    }
}
set_io_pin_constraint -pin_names $signals -region [format "bottom:%.2f-%.2f" $west $middle]
puts "pins: [llength $signals] on bottom:[format %.2f-%.2f $west $middle]"
