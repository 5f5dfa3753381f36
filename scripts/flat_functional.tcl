# Flat setup and hold over functional paths only, one mode at one corner

set check flat_functional
if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # Scan data paths
  # A path that starts at a scan_in port, ends at a scan_out port or ends at a scan flop's
  # SI pin only moves shift data. The partitions' own scan pins need no rule of their own,
  # because in flat timing their paths end at an SI pin inside the copy or at a port.
  set scan_inputs [get_ports -quiet {scan_in[*]}]
  set scan_outputs [get_ports -quiet {scan_out[*]}]
  set scan_data_pins [get_pins -quiet -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
  if {![llength $scan_inputs] || ![llength $scan_outputs] || ![llength $scan_data_pins]} {
    error "found [llength $scan_inputs] scan_in ports, [llength $scan_outputs] scan_out ports and\
      [llength $scan_data_pins] SI pins, so the scan paths cannot be told apart"
  }
  set excluded {}
  foreach object [concat $scan_inputs $scan_outputs $scan_data_pins] {
    dict set excluded [get_full_name $object] 1
  }
  figure [format "functional_excluded_%s_%s %d scan_in ports, %d scan_out ports, %d SI pins" \
    $mode $corner [llength $scan_inputs] [llength $scan_outputs] [llength $scan_data_pins]]

  # Every path, as flat_timing reads it
  set sides {max setup min hold}
  foreach {side name} $sides {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "no constrained $name path"
    }
    set path [lindex $paths 0]
    figure [format "all_%s_%s_%s_wns_ps %.1f %s -> %s" $name $mode $corner [ps [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  # Functional paths
  # The scan paths are cut only in this session, for both checks.
  set_false_path -from $scan_inputs
  set_false_path -to $scan_outputs
  set_false_path -to $scan_data_pins

  set failed 0
  foreach {side name} $sides {
    set key functional_${name}_${mode}_$corner
    set worst [worst_slack -$side]
    if {$worst > 1e20} {
      error "no constrained functional $name path"
    }

    set classes {}
    set listing {}
    set failing 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      if {[dict exists $excluded $from] || [dict exists $excluded $to]} {
        error "the false paths left the scan path $from -> $to in the $name listing"
      }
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
    if {![llength $listing]} {
      error "no functional $name endpoint"
    }
    set listing [lsort -real -index 0 $listing]
    if {abs([ps [lindex $listing 0 0]] - [ps $worst]) > 0.05} {
      error "the worst functional $name endpoint reads [ps [lindex $listing 0 0]] ps, worst_slack [ps $worst] ps"
    }

    set channel [open $out_dir/${name}_endpoints.txt w]
    foreach row $listing {
      lassign $row slack class from to
      puts $channel [format "%10.1f  %-15s %s -> %s" [ps $slack] $class $from $to]
    }
    close $channel
    report_file $out_dir/$name.rpt {
      report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }

    lassign [lindex $listing 0] slack class from to
    figure [format "%s_wns_ps %.1f %s %s -> %s" $key [ps $worst] $class $from $to]
    figure [format "%s_tns_ps %.1f" $key [ps [total_negative_slack -$side]]]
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
