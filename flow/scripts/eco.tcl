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
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 40 "timing ECO: $unrouted signal nets without wires before the repair"
global_route -start_incremental

# New and split nets have no extracted parasitics, and the resizer would time them as
# wires without load. With placement as the source of estimates, it estimates each net
# that it changes from its Steiner tree, and every untouched net keeps its extracted
# parasitics. Global routes as the source stop the repair (RSZ-0074), because the guides
# kept after detailed routing do not reach every pin.
est::set_parasitics_src placement

# Slew and load limits on the extracted routes. The estimates before routing read a few
# long nets of many loads below their limits that the routes put over them (run P7: 59
# pins of a 96-load select net in the partition at up to 0.387 ns, against 0.32 ns).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose

report_parasitic_annotation

# A swap to another Vt keeps the cell's outline and pins, so such a cell keeps its place
# and its wires like an untouched one.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] ne $master
      && [regsub {_[A-Z]+$} [dict get $before $name] ""] eq [regsub {_[A-Z]+$} $master ""]} {
    incr swapped
  }
  if {![dict exists $before $name]
      || [regsub {_[A-Z]+$} [dict get $before $name] ""] ne [regsub {_[A-Z]+$} $master ""]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 30 "timing ECO: [llength $changed] new or resized cells, $swapped Vt swaps in place"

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

  # Every net on a new or resized cell is routed again, and so is every other signal net of
  # the untouched cells on those nets. The router picks a cell's access points together,
  # and an untouched flop whose D net alone was routed again lost its only access point to
  # the kept wires of its other pins (DRT-1231). Clock nets keep their wires.
  # The repair also leaves nets of cells that keep their outline without wires (188 in a
  # trial on run R20's routes, beside the Vt swaps), so every net without a wire counts.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  set neighbours {}
  foreach net [dict values $nets] {
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $nets [$next getName]]} {
          dict set neighbours [$next getName] $next
        }
      }
    }
  }
  set rerouted 0
  set channel [open [file join $out 6_3_eco_rerouted.txt] w]
  foreach net [concat [dict values $nets] [dict values $neighbours]] {
    puts $channel [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  close $channel
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  utl::info FLW 39 "timing ECO: [dict size $nets] nets on new or resized cells or without wires, and [dict size $neighbours] nets of their neighbours, $rerouted routed ones ripped up, $unrouted signal nets to route"
  global_route -end_incremental -congestion_report_file [file join $reports 6_3_eco_congestion.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
} else {
  global_route -end_incremental
  file copy -force [file join $reports 6_2_route_drc.rpt] $drc_report
}

write_db [file join $out 6_3_eco.odb]
