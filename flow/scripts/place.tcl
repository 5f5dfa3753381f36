# Placement: timing-driven global placement, electrical repair and legalisation
source flow/scripts/open.tcl
source flow/scripts/supplies.tcl
source flow/scripts/fanout_tree.tcl
source flow/scripts/report.tcl
load_stage [file join $out 3_pdn.odb]

# First placement
# This pass only places the flops for the chain order and the loads of the fan-out trees.
global_placement -density $::env(PLACE_DENSITY)
if {$::env(SCAN_CHAINS) > 0} {
  source $::env(SCAN_STITCH_TCL)
}
foreach net $::env(FANOUT_TREE_NETS) {
  build_fanout_tree $net $::env(FANOUT_TREE_GROUP) $::env(FANOUT_TREE_BUFFER)
}
buffer_ports

# Timing-driven placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Port buffers at their pins
# Global placement pulls a port's buffer towards its loads, and the wire between pin and
# buffer then loads the driver outside the level (13 fF on the partition's pipe inputs).
# Each buffer is moved to its pin, and legalisation puts it on the nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match {input*} [$buffer getName]] && ![string match {output*} [$buffer getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
}
estimate_parasitics -placement
write_db [file join $out 4_1_global.odb]

# Constraint coverage
if {![check_setup -verbose]} {
  utl::error FLW 6 "the constraints leave paths untimed"
}

# Electrical and setup repair
repair_electrical
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
estimate_parasitics -placement

# Legalisation
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 9 "placement is not legal: $message"
}
check_supplies

write_db [file join $out 4_place.odb]

estimate_parasitics -placement
report_stage 4_place
