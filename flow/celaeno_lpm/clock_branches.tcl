# Partition clock branches: placed buffer chains from the clock port to each partition pin

# Mean latency of a clock's own registers at one corner, in ps; macros and partitions are
# left out, as sign-off leaves them out.
proc register_latency {clock corner} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  dict for {pin corners} $pins {
    set sum [expr {$sum + [dict get $corners $corner]}]
  }
  return [expr {1e12 * $sum / [dict size $pins]}]
}

proc pin_latency {iterm corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {1e12 * [dict get [lindex [dict values $times] 0] $corner]}]
}

proc place_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Points at most step apart along a path of straight segments, from its start to its end
proc points_along {corners step} {
  set lengths {}
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set spans [expr {max(1, int(ceil($total / $step)))}]
  set points {}
  for {set index 0} {$index <= $spans} {incr index} {
    set rest [expr {min($index * $total / $spans, $total)}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] length $lengths {
      if {$rest <= $length + 1} {
        set fraction [expr {$length > 0 ? min(1.0, $rest / $length) : 0}]
        lappend points [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
                             [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set rest [expr {$rest - $length}]
    }
  }
  return $points
}

# Each branch runs along the north strip to the spine, down the spine's centre and across
# it to the edge nearest the partition's pin, with a buffer at most CLOCK_BRANCH_STEP_UM
# apart. The last buffer drives the pin over the bank column, which has no rows. Branches
# that arrive early get delay buffers at their start, one round for all of them at a time.
proc build_branches {port iterms target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set strip_y [expr {[$core yMax] - $::env(TOP_STRIP_UM) * $dbu / 2}]
  set step [expr {$::env(CLOCK_BRANCH_STEP_UM) * $dbu}]
  set port_box [[$block findBTerm $port] getBBox]
  set port_x [$port_box xCenter]

  # Spine edges, from the bank columns
  set west [$core xMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "lpm_pipe"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  set inset [expr {2 * $dbu}]

  # One entry buffer at the port feeds every branch, so the port's load and the tree's
  # latency stay as they were measured.
  set root [clock_net clkbranch_entry_clk]
  place_buffer clkbranch_entry $::env(CLOCK_BRANCH_BUFFER) $port_x $strip_y \
    [[$block findBTerm $port] getNet] $root

  set starts {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set edge_x [expr {$pin_x < $middle ? $west + $inset : $east - $inset}]
    set corners [list [list $port_x $strip_y] [list $middle $strip_y] [list $middle $pin_y] \
                      [list $edge_x $pin_y]]
    set input $root
    set count 0
    foreach point [points_along $corners $step] {
      set output [clock_net "clkbranch_${name}_${count}_clk"]
      set inst [place_buffer "clkbranch_${name}_$count" $::env(CLOCK_BRANCH_BUFFER) {*}$point $input $output]
      if {$count == 0} {
        dict set starts $iterm $inst
      }
      set input $output
      incr count
    }
    $iterm connect $input
    utl::info FLW 21 "$name: $count branch buffers"
  }

  set pad 0
  while {1} {
    estimate_parasitics -placement
    set early {}
    foreach iterm $iterms {
      set latency [pin_latency $iterm slow]
      if {$latency < $target - $::env(CLOCK_BRANCH_TOLERANCE_PS)} {
        lappend early $iterm
      }
    }
    if {![llength $early] || $pad >= 40} {
      break
    }
    foreach iterm $early {
      set first [dict get $starts $iterm]
      set input [[buffer_input $first] getNet]
      set output [clock_net "clkbranch_pad_${pad}_clk"]
      lassign [$first getLocation] x y
      set inst [place_buffer "clkbranch_pad_$pad" $::env(CLOCK_DELAY_BUFFER) $x [expr {$y - $dbu}] \
                  $input $output]
      [buffer_input $first] disconnect
      [buffer_input $first] connect $output
      dict set starts $iterm $inst
      incr pad
    }
  }
  utl::info FLW 22 "$pad delay buffers on the partition branches"
}

proc report_branches {stage iterms} {
  set channel [open [file join $::env(REPORTS_DIR) ${stage}_branches.txt] w]
  foreach corner {slow fast} {
    set registers [register_latency core_clk $corner]
    set partition [dict get $::env(PIPE_CLOCK_LATENCY_PS) $corner]
    puts $channel [format "%s: top registers mean %.1f ps, partition registers %.1f ps behind their pin" \
      $corner $registers $partition]
    foreach iterm $iterms {
      set latency [pin_latency $iterm $corner]
      puts $channel [format "  %s pin %.1f ps, its registers' mean %.1f ps" \
        [[$iterm getInst] getName] $latency [expr {$latency + $partition}]]
    }
  }
  close $channel
}
