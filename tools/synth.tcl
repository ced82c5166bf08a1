# Synthesis of one level, set up by the SYNTH_ variables of tools.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Approved cells only
set channel [open $::env(SYNTH_DONT_USE) r]
set dont_use [split [string trim [read $channel]] \n]
close $channel
set_dont_use $dont_use

# Registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength $::env(SYNTH_RESETS)]} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Units stay apart only in the count run, with logic still optimized across
# their borders, so that its cells add up to nearly those of the real run
if {$::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}

# Sources; a hardened partition stays a black box
set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages [file join $out_dir stages]

report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_estimate > [file join $out_dir estimate.txt]
report_checks -path_count 4 > [file join $out_dir paths.txt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir synth.v]
