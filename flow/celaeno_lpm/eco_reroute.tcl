# Whole route of the top's ECO database, in a session of its own
read_db $::env(ECO_REROUTE_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file [file join $::env(REPORTS_DIR) 6_3_eco_congestion_full.rpt] -verbose
detailed_route -output_drc $::env(ECO_REROUTE_DRC) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
write_db $::env(ECO_REROUTE_OUT)
