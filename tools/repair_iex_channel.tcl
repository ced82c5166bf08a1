# Repair settings of the partition, sourced after macro placement

# As at the top: the outline is fixed, and the route ECO at default effort
# stopped 0.1 ns short on some runs.
set_opt_config -effort high -area_per_period 20
