# Partition power grid

# Supplies, the banks' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails under TopMetal1 straps, which are also the partition's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Bank supplies
# The banks' VDD!, VDDARRAY! and VSS! run upright on Metal4, which the cell
# grid never reaches, so Metal5 straps cross them and climb to TopMetal1.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [[$inst getMaster] getName]
    }
}
define_pdn_grid -name bank_grid -macro -cells [lsort -unique $banks] -voltage_domains CORE
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}
