# Parasitics of the routed database, for the timing ECO
# Extraction drops the router's patches from the database in memory, and a detailed route
# in the same session then found 250,000 violations, so it runs in a session of its own.
source flow/scripts/open.tcl
read_db [file join $out 6_2_route.odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $out 6_3_eco.spef]
