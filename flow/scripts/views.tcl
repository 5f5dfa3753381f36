# Timing model of a routed level, one corner a session, with the derates' loss added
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

# Driving cells
# write_timing_model would add the driver's delay to every arc of a clock port, while the
# level above drives the pin from its own tree. The partition's SDC leaves the driver out
# under ::timing_model_view, and the top's drives every input, so a driving cell on a clock
# source port is dropped here while the SDC is read. The other inputs' driving cells wait
# until each input's setup and hold have been taken over the pin's slew, since a driving
# cell takes precedence over a transition.
set ::timing_model_view 1
set ::clock_tree_built 1
set ::drive_cells {}
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_any
proc ::sta::set_drive_cell_cmd {library cell port args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {[get_full_name $port] ni $clock_ports} {
    lappend ::drive_cells [list $library $cell $port {*}$args]
  }
}

# Constraints on the extracted tree
# The SPEF is read again after the SDC, whose loads would otherwise be timed wrongly.
set spef [file join $views ${design}_$corner.spef]
read_spef $spef
read_constraints

# Clock pins' slew
# The model's arcs are single values, taken at the clock pins' slew of this session. A
# tree like the top's reaches a partition's clock pin with about 23 ps at FF and 37 ps at
# SS (run R8), and the clock ports of either level are given that slew.
set clock_slew [dict get {fast 23 slow 37} $corner]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {[llength $port]} {
      set_input_transition $clock_slew $port
    }
  }
}

# Output loads
# write_timing_model indexes each output arc by the load at the pin and adds the load that
# the constraints set on the port to every index, so the SDC's 10 fF would count twice: on
# the views of run R20 the partition's output arcs lay 19 ps above its abstract's, which is
# written without a load. The model is written with no load on its outputs.
set_load 0 [all_outputs]
read_spef $spef

# Each input's setup and hold over the pin's slew, with the constraints' derates
source flow/scripts/model_ocv.tcl
set sweep [model_ocv::slew_sweep]
foreach call $::drive_cells {
  ::sta::set_drive_cell_any {*}$call
}
if {![llength $::drive_cells]} {
  utl::error FLW 67 "the constraints of $design give no input a driving cell"
}

# The model, with the derates' loss added to each input's setup and hold
set lib_file [file join $views ${design}_$corner.lib]
set input_slews [model_ocv::input_slews]
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
model_ocv::zero_input_delays
set derated [model_ocv::input_slacks]
unset_timing_derate
set plain [model_ocv::input_slacks]
lassign [model_ocv::raise_checks $lib_file [model_ocv::derate_loss $plain $derated]] inputs hold setup
utl::info FLW 50 "model $corner: $inputs inputs' setup and hold raised by the derates,\
  at most [format %.1f $hold] ps hold and [format %.1f $setup] ps setup"
lassign [model_ocv::slew_tables $lib_file $sweep $input_slews] inputs hold setup
utl::info FLW 66 "model $corner: $inputs inputs' setup and hold tabled over the pin's slew, at most\
  [format %.1f $hold] ps more hold at 5 ps and [format %.1f $setup] ps more setup at 320 ps"
