# Ahead of the stock final report

# Extraction keeps no parasitics on a layout with shorts (RCX-0577) and
# stops the final stage before the stage report can list the router's
# violations. With violations left, the stock report times on the global
# routes instead, and the stage report says that the routed level was not
# extracted.
set drc_report [file join $::env(RESULTS_DIR) 5_route_drc.rpt]
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
}
if {$violations > 0} {
    puts "final_report: $violations router violations left, so no extraction here"
    set ::env(RCX_RULES) ""
}
