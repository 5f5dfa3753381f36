# Global and detailed routing
source flow/scripts/open.tcl
source flow/scripts/supplies.tcl
source flow/scripts/report.tcl
set ::clock_tree_built 1
load_stage [file join $out 5_cts.odb]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
read_constraints

# Global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file [file join $reports 6_1_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 6_1_global

# Repair on global-route parasitics
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 6_1_congestion_repair.rpt]
estimate_parasitics -global_routing
write_db [file join $out 6_1_global.odb]

# Detailed route
# A run that has not converged by DETAILED_ROUTE_ITERATIONS stops there, and the stage
# reports what is left.
set drc_report [file join $reports 6_2_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

# Antennas
# The kit's LEF gives no antenna rules, so the check finds nothing on this kit. It still
# runs, so that a LEF with rules stops the flow here.
if {[check_antennas -report_file [file join $reports 6_2_antennas.txt]]} {
  utl::error FLW 15 "antenna violations after routing"
}
write_db [file join $out 6_2_route.odb]
