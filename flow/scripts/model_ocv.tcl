# On-chip variation in a timing model from write_timing_model
#
# write_timing_model leaves the session's derates out of the model, while a level above
# derates the model's arcs as one cell and not the paths behind each input's setup and
# hold. Each input's setup and hold values are therefore raised by what the derates take
# from its worst path into the level. Run P8 measured up to 7.9 ps of hold and 11.3 ps of
# setup at FF for the partition. flow/celaeno_lpm/abstract.tcl makes the same correction
# to the models that the top is built on.

namespace eval model_ocv {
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
}
