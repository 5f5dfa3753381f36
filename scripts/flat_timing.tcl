# Flat setup and hold across both levels, one mode at one corner

set check flat_timing
if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # Worst path to every endpoint, by the levels it joins
  set failed 0
  foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    if {$worst > 1e20} {
      error "no constrained $name path"
    }
    set total [total_negative_slack -$side]
    set key ${name}_${mode}_$corner

    set classes {}
    set listing {}
    set failing 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      set from_level [level_of $from]
      set to_level [level_of $to]
      if {$from_level ne $to_level} {
        set class between_levels
      } elseif {$from_level eq "top"} {
        set class top
      } else {
        set class partitions
      }
      dict incr classes "$class endpoints"
      dict incr classes "$class failing" [expr {$slack < 0}]
      incr failing [expr {$slack < 0}]
      if {![dict exists $classes "$class worst"] || $slack < [dict get $classes "$class worst"]} {
        dict set classes "$class worst" $slack
        dict set classes "$class path" "$from -> $to"
      }
      lappend listing [list $slack $class $from $to]
    }

    set channel [open $out_dir/${name}_endpoints.txt w]
    foreach row [lsort -real -index 0 $listing] {
      lassign $row slack class from to
      puts $channel [format "%10.1f  %-15s %s -> %s" [ps $slack] $class $from $to]
    }
    close $channel
    report_file $out_dir/$name.rpt {
      report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }

    if {[info procs drop_path_listing] ne ""} {
      set worst_ends [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side -group_path_count 10 \
        -endpoint_path_count 1] {list [get_property $end slack] $end}]]
      drop_path_listing [lmap row [lrange $worst_ends 0 9] {lindex $row 1}] $out_dir/${name}_drop_paths.txt
    }

    figure [format "%s_wns_ps %.1f" $key [ps $worst]]
    figure [format "%s_tns_ps %.1f" $key [ps $total]]
    figure [format "%s_failing_endpoints %d of %d" $key $failing [llength $listing]]
    foreach class {top partitions between_levels} {
      if {[dict exists $classes "$class worst"]} {
        figure [format "%s_%s_wns_ps %.1f (%d of %d endpoints failing) %s" $key $class \
          [ps [dict get $classes "$class worst"]] [dict get $classes "$class failing"] \
          [dict get $classes "$class endpoints"] [dict get $classes "$class path"]]
      } else {
        figure "${key}_${class}_wns_ps none"
      }
    }
    if {$worst < 0} {
      set failed 1
    }
  }
  set status $failed
} message]} {
  catch {sta::redirect_file_end}
  puts stderr "$check: $message"
  set status 2
}
exit $status
