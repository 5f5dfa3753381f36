# Partition abstract for the top: LEF outline and one Liberty timing model per session
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# One corner only. With several loaded, every model would take the slow clock-to-output.
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(PIPE_MACRO_[string toupper $corner]_LIBS)] {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
source $::env(SET_RC_TCL)

# Constraints
# The clock port gets no driving cell, because write_timing_model would add that cell's
# delay to every arc while the top drives the pin from its own tree.
create_clock -name core_clk -period $::env(CLOCK_PERIOD_PS) [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Parasitics
# A routed partition brings its SPEF and its built clock tree. A placed one has its wires
# estimated, and a bare floorplan is timed without wires.
set statuses [lmap inst [[ord::get_db_block] getInsts] {$inst getPlacementStatus}]
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} elseif {"PLACED" in $statuses} {
  estimate_parasitics -placement
}

# The clock pin's slew
# The model's arcs are single values, taken at the clock pin's slew of this session. The
# top's branches reach the partitions' clock pins with about 23 ps at FF and 37 ps at SS
# (run R8), and on run P8 a pin without a slew read hold 4.4 ps short and setup 4.5 ps
# long at FF against a pin at 20 ps. TT takes the middle value.
set clock_slew [dict get {fast 23 typical 30 slow 37} $corner]
set_input_transition $clock_slew [get_ports core_clk]

# write_timing_model includes the source latency in the model.
set_clock_latency -source 0 [all_clocks]
set lib_file [file join $out lpm_pipe_$corner.lib]
write_timing_model -library_name lpm_pipe_$corner -cell_name lpm_pipe $lib_file

# On-chip variation inside the model
# write_timing_model leaves the derates out, while the top's sign-off derates the model's
# arcs as one cell and not the partition's own clock and data paths behind each input's
# setup and hold. Flat timing reads them with the partition's derates: on run P8 at FF,
# hold at the inputs was up to 7.9 ps worse than the model said. Each input's setup and
# hold values therefore get the difference that the derates make to its worst path into
# the partition, with the derates of the partition's own constraints.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock core_clk $inputs
proc input_slack {port min_max} {
  set paths [find_timing_paths -path_delay $min_max -from $port -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set names [lmap port $inputs {get_full_name $port}]
foreach name $names {
  dict set plain $name [list [input_slack [get_ports $name] min] [input_slack [get_ports $name] max]]
}
set channel [open $::env(PIPE_SDC)]
set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate }]
close $channel
if {[llength $derates] != 4} {
  utl::error FLW 47 "expected 4 set_timing_derate lines in $::env(PIPE_SDC), found [llength $derates]"
}
foreach line $derates {
  eval $line
}
set adjust {}
set worst_hold 0
set worst_setup 0
foreach name $names {
  lassign [dict get $plain $name] hold setup
  set hold_derated [input_slack [get_ports $name] min]
  set setup_derated [input_slack [get_ports $name] max]
  if {$hold eq "" || $setup eq "" || $hold_derated eq "" || $setup_derated eq ""} {
    continue
  }
  set hold_add [expr {max(0.0, $hold - $hold_derated)}]
  set setup_add [expr {max(0.0, $setup - $setup_derated)}]
  dict set adjust $name [list $hold_add $setup_add]
  set worst_hold [expr {max($worst_hold, $hold_add)}]
  set worst_setup [expr {max($worst_setup, $setup_add)}]
}

# The values are rewritten in the model's text: in each input's block, the rise and fall
# values of its hold_rising and setup_rising groups.
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set pin ""
set type ""
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
    set type $name
  } elseif {[dict exists $adjust $pin] && $type in {hold_rising setup_rising}
      && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    lassign [dict get $adjust $pin] hold_add setup_add
    set add [expr {$type eq "hold_rising" ? $hold_add : $setup_add}]
    set line "$head[format %.5f [expr {$value + $add}]]$tail"
    incr changed
  }
  lappend result $line
}
set expected [expr {4 * [dict size $adjust]}]
if {$changed != $expected} {
  utl::error FLW 46 "model $lib_file: $changed constraint values rewritten, $expected expected"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $result \n]
close $channel
utl::info FLW 45 "model $corner: [dict size $adjust] inputs' setup and hold raised by the derates, at most [format %.1f $worst_hold] ps hold and [format %.1f $worst_setup] ps setup"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out lpm_pipe.lef]
}
