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

# The partition's derates, from its own constraints
set channel [open $::env(PIPE_SDC)]
set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate }]
close $channel
if {[llength $derates] != 4} {
  utl::error FLW 47 "expected 4 set_timing_derate lines in $::env(PIPE_SDC), found [llength $derates]"
}
proc apply_derates {} {
  foreach line $::derates {
    eval $line
  }
}

# Each input's setup and hold over the pin's slew, with the derates and before the inputs
# get their driving cell (flow/scripts/model_ocv.tcl)
source flow/scripts/model_ocv.tcl
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock core_clk $inputs
apply_derates
set sweep [model_ocv::slew_sweep]
unset_timing_derate
unset_input_delay -clock core_clk $inputs

# The model, at the slew of a BUFx2 on each input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set lib_file [file join $out lpm_pipe_$corner.lib]
write_timing_model -library_name lpm_pipe_$corner -cell_name lpm_pipe $lib_file

# On-chip variation inside the model
# write_timing_model leaves the derates out, while the top's sign-off derates the model's
# arcs as one cell and not the partition's own clock and data paths behind each input's
# setup and hold. Flat timing reads them with the partition's derates: on run P8 at FF,
# hold at the inputs was up to 7.9 ps worse than the model said. Each input's setup and
# hold values therefore get the difference that the derates make to its worst path into
# the partition, with the derates of the partition's own constraints.
set_input_delay 0 -clock core_clk $inputs
set input_slews [model_ocv::input_slews]
set plain [model_ocv::input_slacks]
apply_derates
set derated [model_ocv::input_slacks]
lassign [model_ocv::raise_checks $lib_file [model_ocv::derate_loss $plain $derated]] count hold setup
utl::info FLW 45 "model $corner: $count inputs' setup and hold raised by the derates, at most\
  [format %.1f $hold] ps hold and [format %.1f $setup] ps setup"
lassign [model_ocv::slew_tables $lib_file $sweep $input_slews] count hold setup
utl::info FLW 66 "model $corner: $count inputs' setup and hold tabled over the pin's slew, at most\
  [format %.1f $hold] ps more hold at 5 ps and [format %.1f $setup] ps more setup at 320 ps"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out lpm_pipe.lef]
}
