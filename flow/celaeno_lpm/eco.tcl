# The top's timing ECO: the shared stage, with a second hold pass and a mending step
# Inputs to the southern partitions have a narrow window. Before the tree was balanced to
# them (tree C6), their clock branches reached the pins about 50 ps after the top's
# registers at FF, so a path from a top port or register needed about 66 ps of delay at FF
# and could take no more than about 170 ps at SS. A pass that aims at the 8 ps margin
# gives up on such a path when the delay that the margin asks for would break setup, and
# run R4 kept -7.9 ps at u_pipe1/pipe_req_valid with +30.8 ps of setup left. A second pass
# at zero margin added nothing there either (run R5), because the resizer's own hold
# buffer (BUFx2, RVT) adds about 30 ps at SS. Each endpoint still short of hold at FF then
# gets one LVT BUFx2 (about 10 ps at FF and 22 ps at SS) in front of it, and the log gives
# its hold and setup after, with a warning where setup at SS then misses. With tree C6,
# the extracted routes of run R7 still read hold -30.1 ps at FF on 435 inputs of the two
# southern partitions, which the two passes closed on the ECO's parasitics.
set ::eco_hold_buffer BUFx2_ASAP7_75t_L
# The top's ECO keeps ECO_HOLD_MARGIN_PS of hold and ECO_SLEW_MARGIN_PCT of slew, as
# derived in the settings, against what its own incremental route moves.
set ::env(ECO_HOLD_MARGIN_PS) $::env(TOP_ECO_HOLD_MARGIN_PS)
rename repair_design repair_design_stage
proc repair_design {args} {
  set index [lsearch $args -slew_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::env(TOP_ECO_SLEW_MARGIN_PCT)
  }
  repair_design_stage {*}$args
  eco_mend_slew
}

# The repair estimates a net that it would buffer from placement, so an untouched wire
# whose extracted slew is over the limit can pass as repaired unchanged. In runs R21 and
# R22 the router took the 85 um wire from a BUFx24 at the south edge to u_pipe3/scan_in[1]
# on layers that gave it 18.4 fF and 113.7 ps at the pin, against 12.2 fF and 70.9 ps on
# the same run of wire to scan_in[0], and the repair left it so. Each input pin still
# over its limit on the extracted routes gets a buffer halfway along its wire.
proc eco_mend_slew {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set report [file join $::reports 6_3_eco_slew.txt]
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set load [$block findITerm $name]
    if {$load eq "NULL" || ![$load isInputSignal]} {
      utl::warn FLW 43 "ECO slew mend: $name is not an input pin of a cell, left as it is"
      continue
    }
    set driver [[$load getNet] getFirstOutput]
    lassign [$load getAvgXY] ok load_x load_y
    lassign [$driver getAvgXY] ok driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $micron}]
    set y [expr {($load_y + $driver_y) / 2.0 / $micron}]
    set buffer "eco_slew_$count"
    insert_buffer -buffer_cell $::eco_slew_buffer -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name $buffer -net_name "${buffer}_net"
    utl::info FLW 44 "ECO slew mend: $buffer placed at ([format %.1f $x], [format %.1f $y]) um before $name"
    incr count
  }
  utl::info FLW 45 "$count ECO slew buffers inserted by name"
}
set ::eco_slew_buffer BUFx12_ASAP7_75t_R

proc eco_hold_violators {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 0] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

proc eco_slack {pin min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -to [get_pins $pin] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_mend_hold {} {
  set count 0
  foreach pin [eco_hold_violators] {
    set before [eco_slack $pin min fast]
    set name "eco_hold_$count"
    insert_buffer -buffer_cell $::eco_hold_buffer -load_pins [get_pins $pin] \
      -buffer_name $name -net_name "${name}_net"
    set hold [eco_slack $pin min fast]
    set setup [eco_slack $pin max slow]
    if {$setup < 0} {
      utl::warn FLW 34 "ECO hold buffer before $pin kept: hold [format %.1f $before] -> [format %.1f $hold] ps, but setup [format %.1f $setup] ps"
    } else {
      utl::info FLW 33 "ECO hold buffer before $pin: hold [format %.1f $before] -> [format %.1f $hold] ps, setup [format %.1f $setup] ps"
    }
    incr count
  }
  utl::info FLW 35 "$count ECO hold buffers inserted by name"
}

# Setup margin and repair
# The top's ECO keeps ECO_SETUP_MARGIN_PS of setup for the static drop. Its setup repair
# only resizes and swaps threshold voltages. Rebuffering stops the stage with RSZ-0074
# ("Failed to build tree from global routes ... found route to 1 pins, expected 10") on
# u_spine.g_bank[1].u_bank.captured_word[103]_reg/QN (run R17), also with the guides
# made again by a whole global route before the repair and with estimates from placement
# for the changed nets.
rename repair_timing repair_timing_stage
proc repair_timing {args} {
  set index [lsearch $args -setup_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::env(ECO_SETUP_MARGIN_PS)
    lappend args -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing_stage {*}$args
  if {"-hold" in $args} {
    repair_timing_stage -hold -hold_margin 0 -verbose
    eco_mend_hold
  }
}
# Legalisation and detailed route of the ECO
# The new and resized cells are legalised with one site of padding on either side, so
# that none abuts an untouched cell. The router chooses each cell's access points together
# with those of the cells that abut it, and an untouched cell whose neighbour changed can
# lose the access point that its kept wire uses (DRT-1231).
rename detailed_placement detailed_placement_once
proc detailed_placement {args} {
  global changed
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement_once {*}$args
}

# Should the route still stop on DRT-1231, the named pin's cell loses the wires of all its
# nets and the route runs again, twice at most. Should it stop so a third time, or end
# with violations, the ECO falls back to routing the whole top again from new guides, as
# the route stage does: in a trial on run R20's routes the incremental route stopped on
# DRT-1231 at u_spine.g_pipe[0].u_fifo.entry_suffix[4]_reg/SE, and after that cell's nets
# were ripped up it ended with 428 violations in the dense middle of the spine.
rename detailed_route detailed_route_once
# The whole top is routed again in an openroad session of its own. A second
# detailed_route in the session that has just routed incrementally starts from the
# router's state of the first: in run R24 both ended on the same 1,282 violations, where
# a session of its own routed the same database clean.
proc detailed_route_whole {args} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  utl::warn FLW 38 "ECO: the incremental route failed; the wires of all $count routed nets destroyed, to be routed again from new guides in a session of its own"
  set unrouted [file join $::out 6_3_eco_unrouted.odb]
  set ::eco_whole_db [file join $::out 6_3_eco_whole.odb]
  write_db $unrouted
  set ::env(ECO_REROUTE_IN) $unrouted
  set ::env(ECO_REROUTE_OUT) $::eco_whole_db
  set ::env(ECO_REROUTE_DRC) [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/celaeno_lpm/eco_reroute.tcl \
    > [file join $::env(LOG_DIR) 6_3_eco_whole.log] 2>@1
  utl::info FLW 46 "ECO: the whole top routed again in its own session, [drc_count {*}$args] violations"
}

# The stage's database is then the one that the whole route wrote.
rename write_db write_db_session
proc write_db {path} {
  if {[info exists ::eco_whole_db] && [file tail $path] eq "6_3_eco.odb"} {
    file copy -force $::eco_whole_db $path
  } else {
    write_db_session $path
  }
}

proc drc_count {args} {
  set report [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      set violations [drc_count {*}$args]
      if {$violations == 0} {
        utl::info FLW 41 "ECO: the incremental route ended clean on attempt $attempt"
        return
      }
      utl::warn FLW 42 "ECO: the incremental route ended with $violations violations"
      detailed_route_whole {*}$args
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$message ne "DRT-1231" || ![llength $pins]} {
      error $message
    }
    if {$attempt >= 3} {
      detailed_route_whole {*}$args
      return
    }
    foreach {line pin} $pins {
      # The message gives the name as the database holds it, brackets escaped.
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        utl::error FLW 37 "DRT-1231 names $pin, which is no cell's pin"
      }
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      utl::warn FLW 36 "detailed route attempt $attempt stopped on $pin without access; $count nets of [$inst getName] routed again"
    }
  }
}

source flow/scripts/eco.tcl
