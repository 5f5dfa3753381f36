# Timing ECO on the routed database, with parasitics extracted from the routes
source flow/scripts/open.tcl
source flow/scripts/supplies.tcl
source flow/scripts/report.tcl
set ::clock_tree_built 1
load_stage [file join $out 6_2_route.odb]
set block [ord::get_db_block]
set drc_report [file join $reports 6_3_eco_drc.rpt]

# Parasitics from extract.tcl
# As in the final stage, the constraints are read again after the SPEF, so that the
# port budgets follow the extracted tree.
set spef [file join $out 6_3_eco.spef]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage 6_3_eco_before

# Repair
# Existing cells are locked, so legalisation moves only the new and resized ones.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Slew and load limits on the extracted routes. The estimates before routing read a few
# long nets of many loads below their limits that the routes put over them (run P7: 59
# pins of a 96-load select net in the partition at up to 0.387 ns, against 0.32 ns).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 30 "timing ECO: [llength $changed] new or resized cells"

if {[llength $changed] > 0} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 31 "placement is not legal after the timing ECO: $message"
  }
  check_supplies

  # Every net on a new or resized cell is routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file [file join $reports 6_3_eco_congestion.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
} else {
  global_route -end_incremental
  file copy -force [file join $reports 6_2_route_drc.rpt] $drc_report
}

write_db [file join $out 6_3_eco.odb]
