# Release 1.6 ECO: the equivalence round of the next-state comparison, and the place-and-route
# settings of the ECO stage that are the tool's own
export ECO_EQUIVALENCE := tools/eco_points.sh
export ECO_HOOKS := tools/eco_hooks.tcl
