# Nets that break an antenna rule on a routed level, by OpenROAD's checker
#
# Run in OpenROAD on the level's DEF. It writes IEX_ANTENNA_NETS, one line a
# violated pin: net, instance/pin and layer. The antenna ECO gives each such
# pin a diode of its own and routes the net again. An empty file means that
# the checker found none; a missing one means that this step did not finish.

foreach lef $::env(IEX_LEFS) {
    read_lef $lef
}
read_def $::env(IEX_DEF)

set report $::env(IEX_ANTENNA_NETS).rpt
set count [check_antennas -report_file $report]

# The report gives each net, then each pin, then each layer, with
# "(VIOLATED)" on the ratio that breaks the rule.
set lines {}
set net ""
set pin ""
set layer ""
set in [open $report r]
while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
        set net $name
        set pin ""
        set layer ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
        set pin $name
        set layer ""
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
        if {$net eq "" || $pin eq "" || $layer eq ""} {
            error "antenna_nets: a violated ratio outside a net, pin and layer: $line"
        }
        set entry [list $net $pin $layer]
        if {$entry ni $lines} {
            lappend lines $entry
        }
    }
}
close $in

# The checker's count of nets and the report's must agree
set nets [lsort -unique [lmap entry $lines { lindex $entry 0 }]]
if {[llength $nets] != $count} {
    error "antenna_nets: check_antennas counted $count nets, its report lists [llength $nets]"
}

set out [open $::env(IEX_ANTENNA_NETS) w]
foreach entry $lines {
    puts $out [join $entry " "]
}
close $out
puts "antenna_nets: [llength $nets] nets, [llength $lines] violated pins and layers"
