# Libraries, corners and constraints for the OpenROAD stages

set out $::env(OUT_DIR)
set reports $::env(REPORTS_DIR)

# Corners
proc read_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# Constraints
# A name that matches nothing is only a warning in OpenSTA. While the SDC is read, every
# STA warning stops the stage instead, so a stale constraint never passes quietly.
proc read_constraints {} {
  rename ::sta::sta_warn ::sta::sta_warn_saved
  proc ::sta::sta_warn {id msg} {
    utl::error FLW 1 "constraint warning STA-$id: $msg"
  }
  set failed [catch {read_sdc $::env(SDC_FLOW)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_saved ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

proc load_stage {db} {
  read_libraries
  read_db $db
  read_constraints
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Electrical repair
# A level may cap the length of an unbuffered wire (REPAIR_MAX_WIRE_UM), so that a long
# net from a port or between blocks gets repeaters even where its slew and load pass, and
# may keep a slew margin (REPAIR_SLEW_MARGIN, percent) against the detailed routes.
proc repair_electrical {} {
  set options {}
  if {[info exists ::env(REPAIR_MAX_WIRE_UM)] && $::env(REPAIR_MAX_WIRE_UM) ne ""} {
    lappend options -max_wire_length $::env(REPAIR_MAX_WIRE_UM)
  }
  if {[info exists ::env(REPAIR_SLEW_MARGIN)] && $::env(REPAIR_SLEW_MARGIN) ne ""} {
    lappend options -slew_margin $::env(REPAIR_SLEW_MARGIN)
  }
  repair_design {*}$options
}
