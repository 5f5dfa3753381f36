# Top clock trees: registers and banks from the tree builder, partitions on branches of their own
source flow/scripts/open.tcl
source flow/scripts/supplies.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/report.tcl
source flow/celaeno_lpm/clock_branches.tcl
load_stage [file join $out 4_place.odb]

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Clock gates
# As in the partition, every gate drives its registers directly, split into copies of at
# most CLOCK_GATE_SINKS registers, so the tree builder balances each gate as one sink.
foreach gate [clock_gates] {
  if {[llength [sinks_of_net [gated_net $gate]]] > $::env(CLOCK_GATE_SINKS)} {
    split_gate $gate $::env(CLOCK_GATE_SINKS)
  }
}
foreach gate [clock_gates] {
  resize_instance $gate $::env(CLOCK_GATE_CELL)
}

# Macro clock pins
# Banks and partitions come off the clock until the register tree stands.
set block [ord::get_db_block]
set bank_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta::find_pin [$iterm getName]] is_register_clock]} {
      $iterm disconnect
      if {[[$inst getMaster] getName] eq "lpm_pipe"} {
        lappend partition_pins $iterm
      } else {
        lappend bank_pins $iterm
      }
    }
  }
}

# Trees of both clocks
set clock_nets {}
foreach port $::env(CLOCK_PORTS) {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
# The tree's root nets get no double spacing (-apply_ndr none): with it, the placement
# estimate read them 55 ps slower than extraction did at SS (run R6), and the partitions'
# branches, which have no such rule, were balanced against that reading.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets [join $clock_nets]
set_propagated_clock [all_clocks]

# Banks
# Each bank's clock pin gets a buffer two levels above the leaves, as the partition's
# macros do, so a bank is clocked slightly ahead of the capture flops that it feeds. Only
# leaves on the free tree count: a buffer that placement left below a clock gate would
# lead up to the gate's enable.
rename leaf_buffers all_leaf_buffers
proc leaf_buffers {} {
  set leaves {}
  foreach leaf [all_leaf_buffers] {
    set inst $leaf
    while {1} {
      set driver [[[buffer_input $inst] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        lappend leaves $leaf
        break
      }
      set cell [[sta::find_instance [[$driver getInst] getName]] liberty_cell]
      if {![$cell is_buffer]} {
        break
      }
      set inst [$driver getInst]
    }
  }
  return $leaves
}
set count 0
foreach iterm $bank_pins {
  buffer_from_tree [list $iterm] $::env(CLOCK_MACRO_BUFFER) $::env(CLOCK_MACRO_LEVELS) "clkbuf_bank_$count"
  incr count
}
detailed_placement

# Partitions
# Each partition's pin gets a branch of its own from the port. A partition's registers lie
# PIPE_CLOCK_LATENCY_PS behind its pin, and the branches and the top's tree are balanced
# so that they come with the top's registers.
build_branches $::env(CLOCK_BRANCH_PORT) $partition_pins
balance_branches $::env(CLOCK_BRANCH_PORT) $partition_pins
detailed_placement

# Every macro must now be clocked.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach iterm [concat $bank_pins $partition_pins] {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  if {![dict exists [::clock_arrival::at_vertex $vertex rise] core_clk]} {
    utl::error FLW 24 "[$iterm getName] is not clocked by core_clk"
  }
}

# Port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_tree 5_1_tree
report_branches 5_1_tree $partition_pins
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
report_branches 5_cts $partition_pins
report_stage 5_cts
