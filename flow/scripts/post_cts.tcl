# Port budgets follow the built tree

# The constraints measure port budgets from the mean clock arrival, which
# exists only once the tree is built, so they are read again here before the
# timing repair that the stock step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(IEX_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
