# The top's timing ECO: the shared stage, with a second hold pass and a mending step
# Inputs to the southern partitions have a narrow window: their clock branches reach the
# pins about 50 ps after the top's registers at FF, so a path from a top port or register
# needs about 66 ps of delay at FF and may take no more than about 170 ps at SS. A pass
# that aims at the 8 ps margin gives up on such a path when the delay that the margin
# asks for would break setup, and run R4 kept -7.9 ps at u_pipe1/pipe_req_valid with
# +30.8 ps of setup left. A second pass at zero margin added nothing there either (run
# R5), because the resizer's own hold buffer (BUFx2, RVT) adds about 30 ps at SS. Each
# endpoint still short of hold at FF then gets one LVT BUFx2 (about 10 ps at FF and
# 22 ps at SS) in front of it, and the log gives its hold and setup after, with a warning
# where setup at SS then misses.
set ::eco_hold_buffer BUFx2_ASAP7_75t_L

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

rename repair_timing repair_timing_stage
proc repair_timing {args} {
  repair_timing_stage {*}$args
  if {"-hold" in $args} {
    repair_timing_stage -hold -hold_margin 0 -verbose
    eco_mend_hold
  }
}
source flow/scripts/eco.tcl
