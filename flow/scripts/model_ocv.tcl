# On-chip variation in a timing model from write_timing_model
#
# write_timing_model leaves the session's derates out of the model, while a level above
# derates the model's arcs as one cell and not the paths behind each input's setup and
# hold. Each input's setup and hold values are therefore raised by what the derates take
# from its worst path into the level. Run P8 measured up to 7.9 ps of hold and 11.3 ps of
# setup at FF for the partition. flow/celaeno_lpm/abstract.tcl makes the same correction
# to the models that the top is built on.
#
# The model also takes each input's setup and hold at one slew, that of the driving cell
# in its session (about 11 ps). A level above may reach the pin with far more: on
# sign-off S17, a scan port's wire reached a partition pin at 167.7 ps, which made the
# partition's first buffer 121.3 ps slow, and flat timing read setup 46.8 ps worse than
# the top with the model. Each input's setup and hold are therefore written as tables
# over the pin's slew (slew_sweep, input_slews and slew_tables).

namespace eval model_ocv {
  # The slews (ps) at which each input's setup and hold are tabled, up to the library's
  # limit of 320 ps
  variable slews {5 10 20 40 80 160 320}
  variable template constraint_slew
  # The slew limit (ps) that the model gives each tabled input. The top's timing repair
  # does not put repeaters on a wire with one load, while its electrical repair does so
  # for a slew limit: on run C11 the tables alone left a 150 um wire from a scan port's
  # BUFx16f at 304 ps on u_pipe2/scan_in[2], 57.3 ps short of setup.
  variable slew_limit 100

  # {input {hold setup}}: the worst slack from each input other than a clock, "" where no
  # path starts there.
  proc input_slacks {} {
    set found {}
    foreach port [all_inputs -no_clocks] {
      set slacks {}
      foreach min_max {min max} {
        set paths [find_timing_paths -path_delay $min_max -from $port -group_path_count 1 \
          -endpoint_path_count 1]
        lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
      }
      dict set found [get_full_name $port] $slacks
    }
    return $found
  }

  # Each timed input's delay becomes 0 at its clock's ideal edge. A model's arcs count
  # from the clock port, while a budget at the mean arrival counts from a register's clock
  # pin, whose own derated latency would otherwise count as the input's loss.
  proc zero_input_delays {} {
    foreach port [all_inputs -no_clocks] {
      set paths [find_timing_paths -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set clock [get_property [lindex $paths 0] startpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} {
        continue
      }
      set_input_delay 0 -clock $clock $port
    }
  }

  # {input {hold_add setup_add}} for the inputs timed both ways in both sessions
  proc derate_loss {plain derated} {
    set loss {}
    dict for {name slacks} $plain {
      lassign $slacks hold setup
      lassign [dict get $derated $name] hold_derated setup_derated
      if {"" in [list $hold $setup $hold_derated $setup_derated]} {
        continue
      }
      dict set loss $name [list [expr {max(0.0, $hold - $hold_derated)}] \
        [expr {max(0.0, $setup - $setup_derated)}]]
    }
    return $loss
  }

  # Rewrite the model: in each listed input's block, every value of its hold_rising and
  # setup_rising groups. Each value must be a single number, since the model was written
  # at one slew on each pin, and each group must have its rise and its fall value.
  proc raise_checks {lib_file loss} {
    set channel [open $lib_file]
    set lines [split [read $channel] \n]
    close $channel
    set pin ""
    set type ""
    set groups 0
    set changed 0
    set result {}
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set type ""
      } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
        set type $name
        if {[dict exists $loss $pin] && $type in {hold_rising setup_rising}} {
          incr groups
        }
      } elseif {[dict exists $loss $pin] && $type in {hold_rising setup_rising}
          && [regexp {^\s*values\(} $line]} {
        if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
          utl::error FLW 48 "model $lib_file: unparsed constraint of $pin: [string trim $line]"
        }
        lassign [dict get $loss $pin] hold_add setup_add
        set add [expr {$type eq "hold_rising" ? $hold_add : $setup_add}]
        set line "$head[format %.5f [expr {$value + $add}]]$tail"
        incr changed
      }
      lappend result $line
    }
    if {$groups < 2 * [dict size $loss] || $changed != 2 * $groups} {
      utl::error FLW 49 "model $lib_file: $changed values in $groups setup and hold groups\
        for [dict size $loss] inputs"
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $result \n]
    close $channel
    set worst_hold 0.0
    set worst_setup 0.0
    dict for {name adds} $loss {
      set worst_hold [expr {max($worst_hold, [lindex $adds 0])}]
      set worst_setup [expr {max($worst_setup, [lindex $adds 1])}]
    }
    return [list [dict size $loss] $worst_hold $worst_setup]
  }

  # {input {hold_slacks setup_slacks}}: each input's worst slacks with the inputs given each
  # of the slews in turn. A driving cell takes precedence over a transition, so the inputs
  # must have none yet.
  proc slew_sweep {} {
    variable slews
    set ports [all_inputs -no_clocks]
    set holds {}
    set setups {}
    set sweep {}
    foreach slew $slews {
      set_input_transition $slew $ports
      dict for {name slacks} [input_slacks] {
        dict lappend holds $name [lindex $slacks 0]
        dict lappend setups $name [lindex $slacks 1]
      }
    }
    foreach name [dict keys $holds] {
      if {"" ni [concat [dict get $holds $name] [dict get $setups $name]]} {
        dict set sweep $name [list [dict get $holds $name] [dict get $setups $name]]
      }
    }
    return $sweep
  }

  # {input slew}: the slew at each timed input in this session, that of its driving cell
  proc input_slews {} {
    set found {}
    foreach port [all_inputs -no_clocks] {
      set paths [find_timing_paths -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set start [get_property [lindex $paths 0] startpoint]
        dict set found [get_full_name $port] [get_property $start slew_max]
      }
    }
    return $found
  }

  # A slack at a slew between the sweep's points, linear between them and held at the ends
  proc slack_at {values slew} {
    variable slews
    if {$slew <= [lindex $slews 0]} {
      return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set low_value [lindex $values [expr {$i - 1}]]
        set high_value [lindex $values $i]
        return [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / double($high - $low)}]
      }
    }
    return [lindex $values end]
  }

  # Rewrite the model's setup and hold values of each swept input as tables over the
  # constrained pin's slew. Each table holds the model's value at the input's own slew in
  # the session, and adds what the slack loses at each other slew, never less than 0.
  # Setup thus grows with a slower pin and hold with a faster one. Each such input also
  # gets the slew limit.
  proc slew_tables {lib_file sweep input_slews} {
    variable slews
    variable template
    variable slew_limit
    set adds {}
    set worst_hold 0.0
    set worst_setup 0.0
    dict for {name values} $sweep {
      if {![dict exists $input_slews $name]} {
        continue
      }
      set slew [dict get $input_slews $name]
      set pair {}
      foreach kind_values $values {
        set at_slew [slack_at $kind_values $slew]
        lappend pair [lmap value $kind_values {expr {max(0.0, $at_slew - $value)}}]
      }
      dict set adds $name $pair
      set worst_hold [expr {max($worst_hold, [lindex $pair 0 0])}]
      set worst_setup [expr {max($worst_setup, [lindex $pair 1 end])}]
    }
    set channel [open $lib_file]
    set lines [split [read $channel] \n]
    close $channel
    if {[lsearch -regexp $lines "lu_table_template\\($template\\)"] >= 0} {
      utl::error FLW 63 "model $lib_file: template $template is there already"
    }
    set pin ""
    set type ""
    set groups 0
    set changed 0
    set inserted 0
    set limits 0
    set result {}
    foreach line $lines {
      if {!$inserted && [regexp {^\s*cell\s*\(} $line]} {
        lappend result "  lu_table_template($template) \{" \
          "    variable_1 : constrained_pin_transition;" \
          "    index_1(\"[join $slews {, }]\");" "  \}"
        set inserted 1
      }
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set type ""
      } elseif {[dict exists $adds $pin] && $type eq ""
          && [regexp {^(\s*)direction : input;} $line -> indent]} {
        lappend result $line
        set line "${indent}max_transition : $slew_limit;"
        incr limits
      } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
        set type $name
        if {[dict exists $adds $pin] && $type in {hold_rising setup_rising}} {
          incr groups
        }
      } elseif {[dict exists $adds $pin] && $type in {hold_rising setup_rising}} {
        if {[regexp {^(\s*(?:rise|fall)_constraint)\((\w+)\)(.*)$} $line -> head table tail]} {
          if {$table ne "scalar"} {
            utl::error FLW 64 "model $lib_file: $pin has a $table table, a single value expected"
          }
          set line "$head\($template\)$tail"
        } elseif {[regexp {^\s*values\(} $line]} {
          if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
            utl::error FLW 64 "model $lib_file: unparsed constraint of $pin: [string trim $line]"
          }
          set kind [expr {$type eq "hold_rising" ? 0 : 1}]
          set row [lmap add [lindex [dict get $adds $pin] $kind] {format %.5f [expr {$value + $add}]}]
          set line "$head[join $row {, }]$tail"
          incr changed
        }
      }
      lappend result $line
    }
    if {!$inserted || $groups < 2 * [dict size $adds] || $changed != 2 * $groups
        || $limits != [dict size $adds]} {
      utl::error FLW 65 "model $lib_file: $changed tables in $groups setup and hold groups\
        and $limits slew limits for [dict size $adds] inputs"
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $result \n]
    close $channel
    return [list [dict size $adds] $worst_hold $worst_setup]
  }
}
