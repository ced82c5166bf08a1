# Scan flops in place of plain ones

# The swap runs before the power grid and keeps each instance's name and
# place. Scan data is tied low until scan_stitch.tcl links the chains.
set block [ord::get_db_block]
set db [ord::get_db]

set approved {}
set approved_file [file join $::env(IEX_BUILD) lib approved.txt]
set channel [open $approved_file r]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        dict set approved [string trim $line] 1
    }
}
close $channel

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_swap: no scan_en port net"
}
set scan_enable [$scan_enable getNet]

# Shared low tie for every scan data pin
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

# Swap
# A master with other pins cannot be swapped in place, so each flop is made
# again under its own name. Clock gates are latches and take scan_en
# already. Any other sequential cell without an approved scan twin stops the
# flow.
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [regexp {lgcp_} $name] || [regexp {^sg13g2_sdf} $name]} {
        continue
    }
    if {![regexp {^sg13g2_(df[a-z]*_[0-9]+)$} $name -> kind]} {
        error "scan_swap: [$inst getName] is a $name, which has no scan twin"
    }
    set twin sg13g2_s$kind
    if {![dict exists $approved $twin]} {
        error "scan_swap: $twin, the twin of $name, is not on the approved list"
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $tie_net
    dict incr swapped "$name $twin"
}

dict for {pair count} $swapped {
    puts "scan_swap: $count [lindex $pair 0] to [lindex $pair 1]"
}
puts "scan_swap: [expr {[llength [$tie_net getITerms]] - 1}] scan data pins tied low"
