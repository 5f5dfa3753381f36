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

# Clock gates
# In shift the kit's ICG passes no rising edge in OpenSTA once SE is known to be 1, so the
# mean clock arrival would count only the ungated registers (6.3 ps early at the
# partition's SS). The gates' test pins are held at 0 while the budgets are resolved, as
# sign-off and the read-back time them, and released before the view is written.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
if {[llength $gate_pins]} {
  set_case_analysis 0 $gate_pins
}

# read_constraints stops on any STA warning, so a name that matches nothing in this
# database stops the view too.
set ::env(SDC_FLOW) $::env(VIEW_SDC)
read_constraints
if {[llength $gate_pins]} {
  unset_case_analysis $gate_pins
}
write_sdc -no_timestamp [file join $views ${design}_$mode.sdc]
