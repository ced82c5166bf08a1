# Repair settings of the top level, sourced after macro placement

# The top's cells take 66% of a core that the outline fixes, and the first
# routed tops missed setup on long spine wires with weak repeaters. At
# post-CTS repair the tool reported that further steps gained less than
# they cost at its default weighing of area against period.
# -keep_cones 1 rebuilds each cone from its own leaves alone. It was set
# when, with the repairs aiming 0.3 ns above setup, the equivalence check of
# the top's final netlist ran out of its 40-minute budget; with it that
# check still ran 30 minutes without an answer, and the final stage report
# read setup +0.217 ns against +0.172 ns without it.
set_opt_config -effort high -area_per_period 20 -keep_cones 1
