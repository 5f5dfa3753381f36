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

# write_timing_model includes the source latency in the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lpm_pipe_$corner -cell_name lpm_pipe [file join $out lpm_pipe_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out lpm_pipe.lef]
}
