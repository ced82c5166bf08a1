# Timing ECO on a routed level: repair on extracted wires, route again

set platform $::env(PLATFORM_DIR)

# IEX_CORNERS = fast times hold in a session of the fast corner alone, as
# sign-off and flat timing do. With both corners loaded, the top read its
# input ports' hold up to 0.023 ns better than that.
set corners {slow fast}
if {[info exists ::env(IEX_CORNERS)] && $::env(IEX_CORNERS) ne ""} {
    set corners $::env(IEX_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(IEX_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(IEX_ODB)
set ::env(IEX_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(IEX_SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(IEX_DONT_USE)

# Input ports that meet logic
# Sign-off wants a buffer between every input port and its logic. The
# repair before the tree can fold a port's buffer into the gate behind it
# (pix3_tvalid on the top of the flow of commit 6e4aa76), so with
# IEX_PORT_BUFFERS = 1 such a port gets a buffer again, placed with every
# other cell held, and its nets are routed before the repair.
if {[info exists ::env(IEX_PORT_BUFFERS)] && $::env(IEX_PORT_BUFFERS) eq "1"} {
    set block [ord::get_db_block]
    set port_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads {}
        set bare 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set box [$bterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name port_buffer -net_name port_buffer
        lappend port_nets $net
        puts "route_eco: input port [$bterm getName] buffered"
    }
    if {[llength $port_nets] > 0} {
        set held {}
        foreach inst [$block getInsts] {
            if {[string match port_buffer* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        global_route -start_incremental
        foreach net $port_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -droute_end_iter 64
    }
}

# The extraction rules are nominal, and sign-off reads the slow corner with
# 1.12 times their capacitance, so load and slew limits keep that margin.
repair_routed_timing \
    -setup_margin $::env(IEX_SETUP_MARGIN) \
    -hold_margin $::env(IEX_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules] \
    -design_args [list -cap_margin $::env(IEX_CAP_MARGIN) -slew_margin $::env(IEX_SLEW_MARGIN)] \
    -route_args [list -droute_end_iter 64]

# Antenna margin
# Sign-off reads the layout again from its DEF, and on the top it counted
# one net at a ratio of 200.56 against 200 where this check had found none.
# Where IEX_ANTENNA_MARGIN is set, nets within that many percent of a limit
# get diodes too, and the router runs again.
if {[info exists ::env(IEX_ANTENNA_MARGIN)] && $::env(IEX_ANTENNA_MARGIN) ne ""} {
    for {set round 1} {$round <= 3} {incr round} {
        if {![repair_antennas -ratio_margin $::env(IEX_ANTENNA_MARGIN)]} {
            break
        }
        detailed_route -droute_end_iter 64
    }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
check_antennas
drt::check_drc -output_file $::env(IEX_DRC_OUT)

write_db $::env(IEX_ODB_OUT)
write_sdc -no_timestamp $::env(IEX_SDC_OUT)
