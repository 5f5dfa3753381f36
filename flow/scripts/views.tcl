# Timing model of a routed level, one corner a session
# With both corners loaded, the fast model would take the slow clock-to-output.
source flow/scripts/open.tcl
set corner $::env(VIEW_CORNER)
set corner_name [string toupper $corner]
set design $::env(DESIGN_NAME)
set views [file join $out views]

foreach lib [concat $::env(${corner_name}_LIBS) $::env(MACRO_${corner_name}_LIBS)] {
  read_liberty $lib
}
read_db [file join $out 6_final.odb]

# Clock ports without a driving cell
# write_timing_model would add the driver's delay to every arc, while the level above
# drives the pin from its own tree. The partition's SDC leaves the driver out under
# ::timing_model_view, and the top's drives every input, so a driving cell on a clock
# source port is dropped here while the SDC is read.
set ::timing_model_view 1
set ::clock_tree_built 1
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_any
proc ::sta::set_drive_cell_cmd {library cell port args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {[get_full_name $port] ni $clock_ports} {
    ::sta::set_drive_cell_any $library $cell $port {*}$args
  }
}

# Constraints on the extracted tree
# The SPEF is read again after the SDC, whose loads would otherwise be timed wrongly.
set spef [file join $views ${design}_$corner.spef]
read_spef $spef
read_constraints
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]
