# The layout tool's own options for clock tree, routing and finishing, read by flow/backend_common.tcl
export LAYOUT_HOOKS := tools/layout_hooks.tcl
