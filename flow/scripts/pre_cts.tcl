# Macro clock pins off the core clock

# The tree builder balances macro clock pins with the registers. We want
# them early instead, so they leave the root net here, and macro_clocks.tcl
# hangs each one on the built tree at its own advance.
set block [ord::get_db_block]
set root [[$block findBTerm $::env(IEX_TAP_CLOCK)] getNet]

set ::iex_detached_clock_pins {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend ::iex_detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
puts "pre_cts: [llength $::iex_detached_clock_pins] macro clock pins taken off [$root getName]"
