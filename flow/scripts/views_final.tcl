# Abstract, netlists and parasitics of a routed level for the level above
source flow/scripts/open.tcl
set design $::env(DESIGN_NAME)
set views [file join $out views]
file mkdir $views
read_db [file join $out 6_final.odb]

# Abstract
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]

# Netlists
# Fill cells hold no devices, so both netlists leave them out. The taps stay.
write_verilog -remove_cells $::env(FILL_CELLS) [file join $views $design.v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) [file join $views ${design}_pg.v]

# Parasitics
# We extract again from the final database, because an ECO can rename nets after the
# flow's own extraction (run R1). The kit has one set of rules, so sign-off extracts
# every corner alike, with these via resistances, and each corner gets the same file.
# The via resistances are set in the units of the Liberty, so one is read first.
read_liberty [lindex $::env(SLOW_LIBS) 0]
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  write_spef [file join $views ${design}_$corner.spef]
}
