# ----------------------------------------------------------------------------
# route.tcl : fill, global routing, repair, antennas, detailed routing
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage cts
load_timing {func shift} 1
set_dont_use $::env(DONT_USE_CELLS)

set reports $build_dir/route/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Tracks kept in reserve for detailed routing
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -cap_margin $::env(DESIGN_REPAIR_MARGIN) -slew_margin $::env(DESIGN_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement

# Incremental routing reroutes only the nets that the repair changed, and
# keeps the overflow that the first routes left. A release that allows no
# overflow routes every net again instead.
if {$::env(ROUTE_AGAIN_AFTER_REPAIR)} {
  global_route -congestion_report_file $reports/congestion_repaired.rpt -verbose
} else {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
}

repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
check_placement

# Fill cells go in before detailed routing, which then routes round them.
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

# Timing is repaired again on extracted parasitics, with the router's own
# rounds of routing and extraction.
if {[file exists $::env(POST_ROUTE_HOOK_TCL)]} {
  source $::env(POST_ROUTE_HOOK_TCL)
}

check_antennas -report_file $reports/antenna.rpt

estimate_parasitics -global_routing
report_stage route
save_stage route
