# Read-back of the netlist with supply pins: linked on the LEF views, every supply pin on
# its rail
source flow/scripts/open.tcl
set design $::env(DESIGN_NAME)
set netlist [file join $out views ${design}_pg.v]
set report [file join $reports 7_views_supplies.txt]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(VIEW_MACRO_LEFS)] {
  read_lef $lef
}
if {![file exists $netlist] || [file size $netlist] == 0} {
  utl::error FLW 60 "view $netlist is missing or empty"
}
read_verilog $netlist
link_design $design

# A power pin must sit on VDD and a ground pin on VSS, and both rails must be ports.
set block [ord::get_db_block]
foreach rail {VDD VSS} {
  if {[$block findBTerm $rail] eq "NULL"} {
    utl::error FLW 61 "${design}_pg.v has no port $rail"
  }
}
set pins 0
set wrong {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $rail} {
      lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $wrong] || !$pins} {
  utl::error FLW 62 "$pins supply pins, [llength $wrong] off their rail ([lrange $wrong 0 3])"
}

set channel [open $report w]
puts $channel "${design}_pg.v: [llength [$block getInsts]] instances, $pins supply pins, each on its rail"
close $channel
