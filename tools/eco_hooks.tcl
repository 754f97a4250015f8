# Place-and-route settings of the release 1.6 ECO stage that are the tool's own
# Repair may spend area on the new cones: at the default price it stopped the copied counter's
# adder 100 ps short of the clock with 87% of the rows still free.
set_opt_config -effort high -area_per_period 20
