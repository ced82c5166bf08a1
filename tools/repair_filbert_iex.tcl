# Repair settings of the top level, sourced after macro placement

# The top's cells take 66% of a core that the outline fixes, and the first
# routed tops missed setup on long spine wires with weak repeaters. At
# post-CTS repair the tool reported that further steps gained less than
# they cost at its default weighing of area against period.
set_opt_config -effort high -area_per_period 20
