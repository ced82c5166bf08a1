# DEF and netlist of a saved stage, for the checks that read no database

read_db $::env(IEX_ODB)

# OpenROAD's DEF reader refuses a placement blockage that is both soft and
# tied to a component or given a density, which is how the macro halos and
# the pin channels are written. They only steer placement, so the export
# leaves them out.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

write_def $::env(IEX_DEF)
write_verilog $::env(IEX_VERILOG)
