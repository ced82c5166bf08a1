# After the tree

set macro_clocks [file join [file dirname [info script]] macro_clocks.tcl]

# Taps onto legal sites, every other cell held
# macro_clocks.tcl leaves each tap buffer off the site grid. Given one such
# cell, detailed_placement legalizes the whole core again: in the partition
# it moved 11,600 cells by up to 490 um, clock buffers and gates among them,
# after the tree was balanced.
proc ::iex_place_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach entry $::iex_clock_taps {
        foreach name [lindex $entry 2] {
            dict set taps $name 1
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $taps [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Macro clock pins on the tree
source $macro_clocks
::iex_place_taps

# Clock tree held through repair
# Repair resizes clock gates, moves registers between leaves for useful
# skew and places cells again, tree buffers among them. In the partition
# that spread the registers of one bank by 0.4 ns, against a window of
# 0.35 ns for the bank's clock advance. Where the level asks for it, the
# tree's cells and nets are held from here on, and its cells and the
# registers stay where they stood when the tree was built.
proc ::iex_hold_clock_tree {hold} {
    if {![info exists ::env(IEX_HOLD_CLOCK_TREE)] || !$::env(IEX_HOLD_CLOCK_TREE)} {
        return
    }
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys $::iex_tree_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        $net setDoNotTouch $hold
        incr count
        if {!$hold} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
        }

        # macro_clocks.tcl moves its taps again after repair
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_tap* [$inst getName]]} {
                $inst setPlacementStatus FIRM
            }
        }
    }
    puts "post_cts: [expr {$hold ? {held} : {released}}] $count clock nets"
}
::iex_hold_clock_tree 1

# Port budgets follow the built tree
# The constraints measure port budgets from the mean clock arrival, which
# exists only once the tree is built, so they are read again here before the
# timing repair that the stock step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(IEX_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Repair resizes clock gates, which moves registers behind them by up to
# 0.2 ns, so the macro taps are set again and hold repaired once more.
::iex_hold_clock_tree 0
source $macro_clocks
::iex_place_taps
::iex_hold_clock_tree 1
read_sdc $::env(IEX_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
