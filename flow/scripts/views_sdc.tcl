# Constraints of one mode, written out flat on the final database
# The mode files count the port budgets from this layout's mean clock arrival, through
# the sign-off command's helper, so the view holds the resolved reference pins instead.
source flow/scripts/open.tcl
set mode $::env(VIEW_MODE)
set design $::env(DESIGN_NAME)
set views [file join $out views]

read_libraries
read_db [file join $out 6_final.odb]
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner [file join $views ${design}_$corner.spef]
}

# read_constraints stops on any STA warning, so a name that matches nothing in this
# database stops the view too.
set ::env(SDC_FLOW) $::env(VIEW_SDC)
read_constraints
write_sdc -no_timestamp [file join $views ${design}_$mode.sdc]
