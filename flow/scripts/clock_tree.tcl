# Clock tree edits on OpenDB

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gated_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

proc sinks_of_net {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Split a clock gate into copies that drive at most size registers each. The registers
# are taken in serpentine order through bands of ten rows, and every copy, the original
# too, stands at the centre of its group. Left where placement put it, the original drove
# its group over up to 100 um of wire. The copies' test enables get a buffer of their own,
# because the enable's fan-out tree was built before the copies existed.
proc split_gate {gate size} {
  set block [ord::get_db_block]
  set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set gated [gated_net $gate]
  set sinks {}
  foreach iterm [sinks_of_net $gated] {
    lassign [$iterm getAvgXY] found x y
    set row [expr {$y / $band}]
    lappend sinks [list $row [expr {$row % 2 ? $x : -$x}] $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
  set copies [expr {([llength $sinks] + $size - 1) / $size}]
  set group [expr {([llength $sinks] + $copies - 1) / $copies}]
  set gates [list $gate]
  for {set copy 0} {$copy < $copies} {incr copy} {
    set members [lrange $sinks [expr {$copy * $group}] [expr {($copy + 1) * $group - 1}]]
    if {$copy == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$copy"]
      set net [odb::dbNet_create $block "[$gated getName]_clone$copy"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      lappend gates $clone
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member row along x y iterm
      incr sum_x $x
      incr sum_y $y
      if {$copy > 0} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
  }

  # Test enable
  set enable [[$gate findITerm SE] getNet]
  set driver [$enable getFirstOutput]
  if {$copies > 1 && $driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FANOUT_TREE_BUFFER)] \
      "[$gate getName]_se_buffer"]
    set buffered [odb::dbNet_create $block "[$gate getName]_se"]
    [buffer_input $buffer] connect $enable
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $buffered
      }
    }
    set sum_x 0
    set sum_y 0
    foreach copy $gates {
      [$copy findITerm SE] disconnect
      [$copy findITerm SE] connect $buffered
      lassign [$copy getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 12 "[$gate getName] split into $copies gates"
}

# Same function and Vt, another drive strength
proc resize_instance {inst size} {
  regexp {_ASAP7_75t_\w+$} [[$inst getMaster] getName] suffix
  set master [[ord::get_db] findMaster "$size$suffix"]
  if {$master eq "NULL"} {
    utl::error FLW 11 "no cell $size$suffix for [$inst getName]"
  }
  $inst swapMaster $master
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Buffers whose output reaches register clock pins directly
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[sta::find_instance [$inst getName]] liberty_cell]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [sinks_of_net [$iterm getNet]] {
        set pin [sta::find_pin [$load getName]]
        if {![[$load getInst] isBlock] && [get_property $pin is_register_clock]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Give a group of clock pins a buffer of their own, fed from a net the given number of
# levels above the leaf buffers. Of those nets, the one whose driver stands nearest is
# taken, so that the new load hangs on a short stub.
proc buffer_from_tree {iterms buffer_cell levels name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]

  set nets {}
  foreach leaf [leaf_buffers] {
    set net [[buffer_input $leaf] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set net [[buffer_input [[$net getFirstOutput] getInst]] getNet]
    }
    lappend nets $net
  }
  set upper ""
  set best 0
  foreach net [lsort -unique $nets] {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$upper eq "" || $distance < $best} {
      set upper $net
      set best $distance
    }
  }

  # The buffer goes into the rows beside the pins, towards the core's middle.
  set core [$block getCoreArea]
  set step [expr {3 * $dbu}]
  set buffer_y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? $y + $step : $y - $step}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  $buffer setLocation $x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $upper
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::info FLW 13 "[llength $iterms] macro clock pins on $name, fed from [$upper getName]"
}

# Insertion delay and skew at each corner, over registers and over macros, as sign-off
# measures them: the latency of each clock pin midway between its early and late arrival.
proc report_tree {stage} {
  set channel [open [file join $::env(REPORTS_DIR) ${stage}_clock.txt] w]
  set macros [::clock_arrival::macros]
  set registers [::clock_arrival::latencies $macros]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      set group [expr {[dict exists $registers $clock $pin] ? "registers" : "macros"}]
      dict for {corner time} $corners {
        dict lappend times "$corner $group" [expr {1e12 * $time}]
      }
    }
    foreach key [lsort [dict keys $times]] {
      set values [lsort -real [dict get $times $key]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $channel [format "%s %s: %d clock pins, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock $key [llength $values] [lindex $values 0] [lindex $values end] $mean \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }

  set count 0
  set area 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [sinks_of_net $net] {
      set cell [[sta::find_instance [[$iterm getInst] getName]] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        incr count
        set area [expr {$area + [get_property $cell area]}]
      }
    }
  }
  puts $channel [format "clock buffers and inverters %d, %.1f um2" $count $area]
  close $channel
}
