# Flat clock insertion and skew over every register and macro clock pin of both levels

set check flat_clock
set mode func
if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # The specification's limits, for the judged clock only
  set judged [setting FLAT_CLOCK core_clk]
  set insertion_limit [setting FLAT_INSERTION_LIMIT_PS 595]
  set skew_limit [setting FLAT_SKEW_LIMIT_PS 100]

  # Latency of each clock pin at its active edge, midway between early and late arrival,
  # as sign-off measures it. Nothing is skipped, so the macros' clock pins come too.
  set latencies [::clock_arrival::latencies {}]

  set macro_count 0
  foreach inst $instances {
    if {[get_property $inst ref_name] in $macro_cells} {
      incr macro_count
    }
  }

  set failed 0
  set channel [open $out_dir/latency.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    if {![dict exists $latencies $name]} {
      error "$name reaches no register or macro clock pin"
    }
    set key ${name}_$corner

    set groups {}
    set pins {}
    dict for {pin corners} [dict get $latencies $name] {
      set time [expr {1e12 * [lindex [dict values $corners] 0]}]
      set label [get_full_name $pin]
      set kind [expr {[[[$pin instance] cell] name] in $macro_cells ? "macros" : "registers"}]
      dict lappend groups "[level_of $label] $kind" $time
      lappend pins [list $time $label]
    }
    set pins [lsort -real -index 0 $pins]
    foreach row $pins {
      puts $channel [format "%s %8.1f  %s" $name {*}$row]
    }
    lassign [lindex $pins 0] earliest earliest_pin
    lassign [lindex $pins end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[lmap row $pins {lindex $row 0}]] / [llength $pins]}]

    if {$name eq $judged} {
      set insertion_note "(limit $insertion_limit)"
      set skew_note "(limit $skew_limit)"
    } else {
      set insertion_note "(no limit)"
      set skew_note "(no limit)"
    }
    figure [format "%s_insertion_ps %.1f %s %s" $key $latest $insertion_note $latest_pin]
    figure [format "%s_skew_ps %.1f %s" $key $skew $skew_note]
    figure [format "%s_earliest_ps %.1f %s" $key $earliest $earliest_pin]
    figure [format "%s_mean_ps %.1f" $key $mean]
    figure "${key}_pins [llength $pins]"
    foreach level [concat top $pipes] {
      foreach kind {registers macros} {
        if {[dict exists $groups "$level $kind"]} {
          set times [lsort -real [dict get $groups "$level $kind"]]
          figure [format "%s_%s_%s_ps %.1f to %.1f over %d pins" $key $level $kind \
            [lindex $times 0] [lindex $times end] [llength $times]]
        } elseif {$name eq $judged} {
          error "$name reaches no $kind of $level"
        }
      }
    }

    if {$name eq $judged} {
      set macros_reached 0
      dict for {group times} $groups {
        if {[lindex $group 1] eq "macros"} {
          incr macros_reached [llength $times]
        }
      }
      figure "${key}_macros_reached $macros_reached of $macro_count"
      if {$macros_reached < $macro_count || $latest > $insertion_limit || $skew > $skew_limit} {
        set failed 1
      }
    }
  }
  close $channel
  if {![dict exists $latencies $judged]} {
    error "no clock $judged"
  }
  set status $failed
} message]} {
  catch {sta::redirect_file_end}
  puts stderr "$check: $message"
  set status 2
}
exit $status
