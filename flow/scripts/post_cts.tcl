# After the tree

# Macro clock pins on the tree
set macro_clocks [file join [file dirname [info script]] macro_clocks.tcl]
source $macro_clocks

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
source $macro_clocks
read_sdc $::env(IEX_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
