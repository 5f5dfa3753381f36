# Top scan chains
# Each clock domain gets chains of its own: the core_clk flops go to scan_in[16] to
# scan_in[25] and the ring_clk flops to scan_in[26]. Chains 0 to 15 belong to the partitions
# and stay as the RTL connects them. Synchronizer first stages and both stages of the reset
# synchronizers stay off the chains, so that scan never drives a crossing.
set block [ord::get_db_block]

proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Flops off the chains
# A reset synchronizer's second stage carries the name of the top's wire, so it is found by
# its first stage, whose output it takes, often through an inverter that synthesis placed
# between them.
set excluded {}
foreach inst [$block getInsts] {
  if {[string match *stage1_q* [$inst getName]]} {
    lappend excluded $inst
  }
}
proc flops_fed_by {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $flops
}
foreach port {core_rst_n ring_rst_n} {
  foreach first [[[$block findBTerm $port] getNet] getITerms] {
    lappend excluded [$first getInst]
    lappend excluded {*}[flops_fed_by [[[$first getInst] findITerm QN] getNet]]
  }
}

# Chain members by domain, in serpentine order through bands of ten rows from the south
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $excluded} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
}
if {[dict keys $domains] ne {core_clk ring_clk}} {
  utl::error FLW 102 "scan flops on clocks other than core_clk and ring_clk: [dict keys $domains]"
}

set chains [dict create core_clk {16 17 18 19 20 21 22 23 24 25} ring_clk {26}]
dict for {clock numbers} $chains {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $domains $clock]]]]
  set length [expr {([llength $flops] + [llength $numbers] - 1) / [llength $numbers]}]
  if {$length > 800} {
    utl::error FLW 104 "$clock needs chains of $length flops, over the 800 allowed"
  }
  foreach chain $numbers {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the chain's output low, and the tie gives way to the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {[llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          utl::error FLW 104 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    $port connect $previous
    utl::info FLW 103 "scan chain $chain on $clock: [llength $members] flops"
  }
}

# Unstitched flops
foreach inst $excluded {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
  }
}
