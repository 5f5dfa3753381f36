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
# apart. The last buffer drives the pin over the bank column, which has no rows. The
# branches are balanced afterwards, on global-route parasitics (balance_branches).
proc build_branches {port iterms} {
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

  set ::branch_starts $starts
}

# Balance
# The top's tree and the branches are balanced on the placement estimate, which the
# extracted layout of run R6 matched within 5 ps on the branches' wires. It read the
# tree's root nets 55 ps slower than extraction, because the tree builder had given them
# double spacing; the tree is therefore built without that rule. Run R6 had also only
# delayed the branches, while the southern ones, the longest paths from the port, came
# 50 ps after the top's registers already at the tree stage. Here the top's tree is
# delayed as well: a buffer at its root when the top's registers come early, one on each
# branch whose partition's registers come early, a round at a time. Early and late are
# judged on the mean of the slow and fast corners, so that neither corner takes the whole
# difference between the branches' wire delays and the buffers' cell delays. A buffer
# goes in only where it brings its group closer to the target, that is where the group is
# short by more than half a buffer's delay (measured on the first buffers that go in) and
# by more than CLOCK_BRANCH_TOLERANCE_PS. The target is the latest group that has no delay
# buffer yet, so that a group that a buffer took past it does not raise it. With the
# latest group of all as the target, the groups overtook each other a buffer at a time
# without end.
proc delay_buffer {name input output x y} {
  return [place_buffer $name $::env(CLOCK_DELAY_BUFFER) $x $y $input $output]
}

proc balance_branches {port iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set entry [$block findInst clkbranch_entry]
  lassign [$entry getLocation] port_x port_y
  set tolerance $::env(CLOCK_BRANCH_TOLERANCE_PS)
  set root_pads 0
  set branch_pads 0
  set step 0.0
  set padded {}
  set previous {}
  set anchors [concat $iterms top]
  for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set top 0.0
    foreach corner {slow fast} {
      set top [expr {$top + [register_latency core_clk $corner] / 2}]
    }
    set arrivals {}
    foreach iterm $iterms {
      set arrival 0.0
      foreach corner {slow fast} {
        set behind [dict get $::env(PIPE_CLOCK_LATENCY_PS) $corner]
        set arrival [expr {$arrival + ([pin_latency $iterm $corner] + $behind) / 2}]
      }
      dict set arrivals $iterm $arrival
    }
    dict set arrivals top $top
    set target [tcl::mathfunc::max {*}[lmap group $anchors {dict get $arrivals $group}]]
    foreach group $padded {
      set step [expr {max($step, [dict get $arrivals $group] - [dict get $previous $group])}]
    }
    set threshold [expr {max($tolerance, $step / 2)}]
    utl::info FLW 25 [format "balance round %d (mean of corners, target %.1f ps): top registers %.1f ps, partition registers %s ps" \
      $round $target $top [join [lmap iterm $iterms {format %.1f [dict get $arrivals $iterm]}] " "]]
    set early {}
    foreach iterm $iterms {
      if {[dict get $arrivals $iterm] < $target - $threshold} {
        lappend early $iterm
      }
    }
    set top_early [expr {$top < $target - $threshold}]
    if {!$top_early && ![llength $early]} {
      break
    }
    if {$round >= 40} {
      utl::error FLW 26 "the clock branches are not balanced after 40 rounds"
    }

    set previous $arrivals
    set padded $early
    if {$top_early} {
      lappend padded top
    }
    foreach group $padded {
      set anchors [lsearch -all -inline -exact -not $anchors $group]
    }
    if {$top_early} {
      # Every load of the port but the branches' entry moves behind a new buffer at the port.
      set output [clock_net "clkbranch_root_pad_${root_pads}_clk"]
      set loads [lmap iterm [sinks_of_net $port_net] {
        expr {[$iterm getInst] eq $entry ? [continue] : $iterm}
      }]
      delay_buffer "clkbranch_root_pad_$root_pads" $port_net $output $port_x \
        [expr {$port_y - ($root_pads + 1) * $dbu}]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      incr root_pads
    }
    foreach iterm $early {
      set first [dict get $::branch_starts $iterm]
      set input [[buffer_input $first] getNet]
      set output [clock_net "clkbranch_pad_${branch_pads}_clk"]
      lassign [$first getLocation] x y
      set inst [delay_buffer "clkbranch_pad_$branch_pads" $input $output $x [expr {$y - $dbu}]]
      [buffer_input $first] disconnect
      [buffer_input $first] connect $output
      dict set ::branch_starts $iterm $inst
      incr branch_pads
    }
  }
  utl::info FLW 22 [format "%d delay buffers at the top tree's root, %d on the partition branches, %.1f ps each" \
    $root_pads $branch_pads $step]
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
