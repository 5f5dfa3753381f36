# Read-back of a level's abstract and timing models as the level above uses them: one
# instance in a wrapper, placed in a floorplan and timed at both corners
source flow/scripts/open.tcl
set design $::env(DESIGN_NAME)
set views [file join $out views]
set report [file join $reports 7_views_macro.txt]

proc view {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 50 "view $path is missing or empty"
  }
  return $path
}

# Abstract and models
# The cell LEFs give the placement site.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_lef [view [file join $views $design.lef]]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 51 "$design.lef holds no macro $design"
}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [view [file join $views ${design}_$corner.lib]]
  if {![llength [get_lib_cells -quiet ${design}_$corner/$design]]} {
    utl::error FLW 52 "${design}_$corner.lib holds no cell $design"
  }
}

# Pins of the abstract, the signal pins gathered into buses
set lef_pins {}
set ports [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bit 0
  if {![regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    set bit ""
  }
  dict lappend ports $name $bit
  set direction($name) [string tolower [$mterm getIoType]]
}

# Every pin of the abstract must be a pin of each model, and the reverse. The models
# list the supply pins too, as inputs without arcs.
foreach corner {slow fast} {
  set lib_pins {}
  foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  if {[llength $missing] || [llength $extra]} {
    utl::error FLW 53 "${design}_$corner.lib lacks [llength $missing] pins of the LEF ([lrange $missing 0 3])\
      and has [llength $extra] others ([lrange $extra 0 3])"
  }
}

# Wrapper
set declarations {}
set connections {}
dict for {name bits} $ports {
  set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:0\] "}]
  lappend declarations "  $direction($name) $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper [file join $out ${design}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_$design ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper

# Floorplan with a 10 um margin around the instance
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 20}] [expr {$height + 20}]] \
  -core_area [list 5 5 [expr {$width + 15}] [expr {$height + 15}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_macro -macro_name u_$design -location {10 10} -orientation R0
set inst [[ord::get_db_block] findInst u_$design]
if {![$inst isPlaced]} {
  utl::error FLW 54 "u_$design could not be placed"
}

# Clocks as the mode constraints give them, propagated as after the level above has its
# tree, so that each model's clock-to-output counts whole. Every other port switches at
# the clock edge.
set channel [open [view [file join $views ${design}_func.sdc]]]
foreach line [split [read $channel] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $channel
if {![llength [all_clocks]]} {
  utl::error FLW 55 "${design}_func.sdc creates no clock"
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Each corner's model must time paths, and the fast one must switch its outputs sooner.
set lines [list "$design.lef and both models: [llength $lef_pins] pins, u_$design placed in a $width x $height um outline"]
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -to [all_outputs] -path_delay max -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 56 "the $corner model times no path to an output"
  }
  set output($corner) [get_property [lindex [get_property $path points] end] arrival]
  lappend lines [format "%s model: latest output at %.1f ps (%s)" $corner $output($corner) \
    [get_full_name [get_property $path endpoint]]]
}
if {$output(fast) >= $output(slow)} {
  utl::error FLW 57 "the fast model's outputs are no earlier than the slow model's"
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
