# Fill, final database and netlist, extraction and reports
source flow/scripts/open.tcl
source flow/scripts/supplies.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/report.tcl
set ::clock_tree_built 1
load_stage [file join $out 6_3_eco.odb]

# Fill
# Every row is filled, because the decks need the wells and implants continuous. Fill
# cells carry no metal but their rails, so they go in after routing. The placer fills
# between cells of one Vt with that Vt's filler.
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 16 "placement is not legal after fill: $message"
}
check_supplies

# Final views
# The database is written before extraction, which would drop the router's patches.
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $out 6_final.v]

# Parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
set spef [file join $out 6_final.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# Constraints
# The port budgets are read again on the extracted tree, and the SPEF after them, because
# a load set after a SPEF is timed wrongly until the SPEF is read again.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

report_tree 6_final
report_stage 6_final
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $reports 6_final_hold.txt]

# Router's violations, from its own report
set violations 0
set channel [open [file join $reports 6_3_eco_drc.rpt]]
foreach line [split [read $channel] \n] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $channel

# Slew and load limits on the extracted routes, from the Liberty and the SDC
set electrical [sta::max_slew_violation_count]
set electrical_cap [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators > [file join $reports 6_final_electrical.txt]

set channel [open [file join $reports 6_final.txt] a]
puts $channel "detailed route: $violations violations"
puts $channel "slew limit missed at $electrical pins, load limit at $electrical_cap pins"
close $channel
