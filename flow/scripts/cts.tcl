# Clock tree and repair at both corners
source flow/scripts/open.tcl
source flow/scripts/supplies.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/report.tcl
load_stage [file join $out 4_place.odb]

# Clock wires
# The platform's estimate for clock wires (51 ohm/um) is about M2's, while the tree is
# routed on M4 to M6.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Clock gates
# Every gate drives its registers directly, so it is sized for that load, and a gate with
# more registers than one can drive is split into copies. The tree builder then balances
# each gate as one sink against the free registers. A gate with a tree of its own below
# it would be balanced only by whole levels.
# A gate whose registers lie further apart than CLOCK_GATE_SPAN_UM (half the perimeter of
# their box), where a level sets it, is split in two by location, since its wire then
# gives its far registers too slow an edge.
proc sink_span_um {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
set span_splits 0
foreach gate [clock_gates] {
  set sinks [sinks_of_net [gated_net $gate]]
  if {[llength $sinks] > $::env(CLOCK_GATE_SINKS)} {
    split_gate $gate $::env(CLOCK_GATE_SINKS)
  } elseif {[info exists ::env(CLOCK_GATE_SPAN_UM)] && [llength $sinks] > 1
      && [sink_span_um $sinks] > $::env(CLOCK_GATE_SPAN_UM)} {
    split_gate $gate [expr {([llength $sinks] + 1) / 2}]
    incr span_splits
  }
}
utl::info FLW 51 "$span_splits clock gates split in two by the span of their registers"

foreach gate [clock_gates] {
  resize_instance $gate $::env(CLOCK_GATE_CELL)
}

# Macro clock pins
# The tree builder puts SRAMs on a tree of their own, balanced against the clock gates
# rather than the registers. Their pins are taken off the clock until the register tree
# stands.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [get_property [sta::find_pin [$iterm getName]] is_register_clock]} {
        $iterm disconnect
        lappend macro_pins $iterm
      }
    }
  }
}

# Tree
set clock_net [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getName]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -clk_nets $clock_net

# Macros on the register tree
# The macros of a pair face each other across a channel, and their clock pins share a
# buffer at the channel's mouth. A macro needs 50 ps of hold on every input at every
# corner, and the buffer's heavy load makes it slower than a leaf buffer, so it hangs
# two levels above the leaves and the macros are clocked a little ahead of the registers
# that write them. Their read paths have time to spare.
set groups {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [[lindex $groups $index 0] getAvgXY] found group_x group_y
    if {abs($group_x - $x) + abs($group_y - $y) <= $::env(CLOCK_MACRO_GROUP_UM) * [$block getDbUnitsPerMicron]} {
      lset groups $index [concat [lindex $groups $index] $iterm]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $iterm]
  }
}
set count 0
foreach group $groups {
  buffer_from_tree $group $::env(CLOCK_MACRO_BUFFER) $::env(CLOCK_MACRO_LEVELS) "clkbuf_macros_$count"
  incr count
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
report_tree 5_1_tree
write_db [file join $out 5_1_tree.odb]

# Repair
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
detailed_placement
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 10 "placement is not legal after the tree: $message"
}
check_supplies

write_db [file join $out 5_cts.odb]

estimate_parasitics -placement
report_tree 5_cts
report_stage 5_cts
