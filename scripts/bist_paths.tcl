# Functional paths from the BIST-active registers of the top and of every partition copy

set check bist_paths
set mode func
if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # Synthesis names the register of lpm_bist's bist_active_q after the wire that it drives,
  # bist_active at the top and ctl_bist_busy in the partition, and each bank's copy
  # bist_active_reg. The BIST-mode SDCs use the same names.
  set copies {}
  for {set bank 0} {$bank < 8} {incr bank} {
    lappend copies "u_spine.g_bank\[$bank\].u_bank.bist_active_reg"
  }
  set names [concat [list [setting FLAT_BIST_REGISTER bist_active_reg]] [setting FLAT_BIST_COPIES $copies]]
  foreach pipe $pipes {
    lappend names $pipe/[setting FLAT_PIPE_BIST_REGISTER ctl_bist_busy_reg]
  }
  set registers {}
  # Names are compared without the escapes of bus brackets.
  foreach register [all_registers -cells] {
    dict set registers [string map {\\ {}} [get_full_name $register]] $register
  }

  set failed 0
  set worst {}
  set channel [open $out_dir/untimed.txt w]
  foreach name $names {
    if {![dict exists $registers $name]} {
      figure "bist_${corner}_missing $name"
      set failed 1
      continue
    }
    set register [dict get $registers $name]
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    # An output that drives nothing ends the trace without being a timing endpoint. The
    # partition's ctl_bist_busy port is one, since the top leaves it open.
    set ends {}
    set unloaded 0
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      if {[$pin is_top_level_port] || [$pin is_load]} {
        lappend ends [get_full_name $pin]
      } else {
        incr unloaded
      }
    }
    figure "bist_${corner}_${name}_endpoints [llength $ends] ($unloaded unloaded outputs left out)"
    if {![llength $ends]} {
      set failed 1
      continue
    }

    # Every endpoint that the register reaches through enabled arcs must have a constrained
    # path from it, for setup and for hold. Those left unconstrained or cut by an exception
    # are listed in untimed.txt.
    foreach {side kind} {max setup min hold} {
      set timed {}
      foreach end [find_timing_paths -from $register -path_delay $side -group_path_count 10000000 \
                     -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $timed $pin] || $slack < [dict get $timed $pin]} {
          dict set timed $pin $slack
        }
      }
      set untimed {}
      foreach end $ends {
        if {![dict exists $timed $end]} {
          lappend untimed $end
        }
      }
      if {[llength $untimed]} {
        set unconstrained {}
        foreach end [find_timing_paths -from $register -path_delay $side -group_path_count 10000000 \
                       -endpoint_path_count 1 -unconstrained] {
          dict set unconstrained [get_full_name [get_property $end endpoint]] 1
        }
        foreach end $untimed {
          puts $channel "$kind $name -> $end [expr {[dict exists $unconstrained $end] ? "unconstrained" : "cut by an exception or unclocked"}]"
        }
        set failed 1
      }
      figure "bist_${corner}_${name}_${kind}_untimed [llength $untimed]"

      if {[dict size $timed]} {
        lassign [lsort -real -stride 2 -index 1 $timed] end slack
        figure [format "bist_%s_%s_%s_slack_ps %.1f to %s" $corner $name $kind [ps $slack] $end]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $slack "$name -> $end"]
        }
      }
    }
  }
  close $channel

  foreach kind {setup hold} {
    if {![dict exists $worst $kind]} {
      figure "bist_${corner}_${kind}_wns_ps none"
      set failed 1
      continue
    }
    lassign [dict get $worst $kind] slack path
    figure [format "bist_%s_%s_wns_ps %.1f %s" $corner $kind [ps $slack] $path]
    if {$slack < 0} {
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
