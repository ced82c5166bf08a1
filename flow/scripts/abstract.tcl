# Partition views for one corner

# One corner a session: with several loaded, the fast view takes the slow
# clock to output and hides hold misses at the top.
set corner $::env(IEX_CORNER)
set views $::env(IEX_VIEWS)
file mkdir $views

foreach lib $::env(IEX_LIBS) {
    read_liberty $lib
}
read_db $::env(IEX_ODB)

# Without the input drivers, whose cell would count into every arc
set ::env(IEX_DRIVERS) 0
set ::env(IEX_MODE) func
set ::clock_tree_built $::env(IEX_TREE_BUILT)
read_sdc $::env(IEX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$::env(IEX_ROUTED)} {
    set spef [file join $views $::env(DESIGN_NAME)_$corner.spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The top adds the source latency itself
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner [file join $views $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
}
