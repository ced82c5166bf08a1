# Figures of a saved stage for the run table

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(IEX_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(IEX_ODB)
set ::env(IEX_MODE) func
set ::clock_tree_built $::env(IEX_TREE_BUILT)
read_sdc $::env(IEX_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr {[info exists ::env(IEX_ROUTED)] && $::env(IEX_ROUTED)}]
set extracted 0
if {$routed} {
    # A layout with shorts cannot be extracted: the figures then come from
    # the global routes, and the timing counts as not met.
    set spef [file rootname $::env(IEX_ODB)].report.spef
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules} message]} {
        puts "extraction: refused ($message), timed on the global routes"
        estimate_parasitics -global_routing
    } else {
        write_spef $spef
        read_spef $spef
        set extracted 1
    }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "figures: stage %s cells %d cell_area_um2 %.0f setup_wns_ns %.3f setup_tns_ns %.2f hold_wns_ns %.3f" \
    $::env(IEX_STAGE) $cells $cell_area $setup_wns $setup_tns $hold_wns]
puts [format "timing: setup %.4f ns, hold %.4f ns" $setup_wns $hold_wns]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# A routed stage must meet timing and route clean, unless the miss stands in
# signoff/pending under flow_timing or flow_routing, or under the level's
# own row (flow_timing_LEVEL, flow_routing_LEVEL). A timing row waives only
# the checks, slacks and endpoints that it names.
if {$routed} {
    source [file join [file dirname [info script]] timing_waiver.tcl]
    set rows [pending_rows $::env(IEX_PENDING)]

    set drc_count 0
    set channel [open $::env(IEX_DRC_REPORT) r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr drc_count
        }
    }
    close $channel
    set open_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr open_nets
        }
    }
    puts [format "routing: %d router DRC violations, %d nets without wires" $drc_count $open_nets]

    # the row that covers a failure: the level's own, else the shared one
    proc covering_row {rows failure level} {
        foreach name [list ${failure}_$level $failure] {
            if {[dict exists $rows $name]} {
                return $name
            }
        }
        return {}
    }
    set level [$block getName]

    if {!$extracted} {
        puts "FAIL: flow_timing (no extraction, so no waiver can be judged)"
        exit 1
    }
    set misses {}
    foreach {check delay worst} [list setup max $setup_wns hold min $hold_wns] {
        if {$worst >= 0} {
            continue
        }
        set endpoints {}
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0] {
            if {[get_property $path_end slack] < 0} {
                lappend endpoints [get_full_name [get_property $path_end endpoint]]
            }
        }
        set endpoints [lsort -unique $endpoints]
        puts [format "timing miss: %s %.4f ns at %d endpoints: %s" $check $worst [llength $endpoints] \
                  [join [lrange $endpoints 0 19] " "]]
        lappend misses $check $worst $endpoints
    }
    if {[llength $misses]} {
        set name [covering_row $rows flow_timing $level]
        if {$name eq ""} {
            puts "FAIL: flow_timing"
            exit 1
        }
        foreach {check worst endpoints} $misses {
            set problems [waiver_problems [dict get $rows $name] $check $worst $endpoints]
            if {[llength $problems]} {
                puts "FAIL: flow_timing, beyond the waiver of $name: [join $problems {; }]"
                exit 1
            }
        }
        puts "PENDING: $name"
    }
    if {$drc_count > 0 || $open_nets > 0} {
        set name [covering_row $rows flow_routing $level]
        if {$name eq ""} {
            puts "FAIL: flow_routing"
            exit 1
        }
        puts "PENDING: $name"
    }
}
