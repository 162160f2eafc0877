# Functional timing view of a routed level for its ECO, with sign-off's parasitics of it (ECO_SPEF_FILES, slow
# then fast). The parasitics are read before the constraints, because the SDC sets the port budgets from the
# register nearest the mean clock arrival. Measured without wires, that register's clock came 18 ps early at
# SS and 17 ps early at FF in the lane, so hold repair delayed ray_valid for 94 endpoints that sign-off passes.
# Sign-off's parasitics replace the placement estimates on every net they name, and new nets keep the
# estimates.
estimate_parasitics -placement
foreach corner {slow fast} spef $::env(ECO_SPEF_FILES) {
  read_spef -corner $corner $spef
}

# The ECO repairs the functional mode as sign-off times it, with the mode selects held. The flow's own view
# leaves them free and reports hold misses on them that sign-off never sees.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
