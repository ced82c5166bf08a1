# Top power grid

# Supplies, the SRAMs' and partitions' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channel rails, under TopMetal1 straps that reach TopMetal2
# One strap runs up the middle of the channel between the partitions. It
# feeds the channel's rows and joins the TopMetal2 straps over the upper and
# lower partitions to those of the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set channel_middle [expr {$die_width / 2}]
set strap_pitch 75.6
set strap_width 2.2
set strap_spacing 1.64
set strap_offset [expr {fmod($channel_middle - ($strap_width + $strap_spacing) / 2 - $core_left, $strap_pitch)}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 straps are their supply pins, and TopMetal2 drops onto them.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "iex_channel"} {
        lappend partitions $master
    } elseif {[[$inst getMaster] isBlock]} {
        lappend srams $master
    }
}
define_pdn_grid -name partition_grid -macro -cells [lsort -unique $partitions] -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# SRAM supplies
# Their VDD!, VDDARRAY! and VSS! run upright on Metal4, which the cell grid
# never reaches, so Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $srams] -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
