# Read-back of a level's views in one mode: its netlist placed from the final DEF,
# the partitions as their LEF and Liberty views, and its parasitics at both corners
source flow/scripts/open.tcl
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set views [file join $out views]
set report [file join $reports 7_views_$mode.txt]

proc view {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 40 "view $path is missing or empty"
  }
  return $path
}

set lines {}

# Physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(VIEW_MACRO_LEFS)] {
  read_lef [view $lef]
}

# Timing views
define_corners slow fast
foreach corner {slow fast} {
  set corner_name [string toupper $corner]
  foreach lib [concat $::env(${corner_name}_LIBS) $::env(VIEW_MACRO_${corner_name}_LIBS)] {
    read_liberty -corner $corner [view $lib]
  }
}

# Netlist, placed from the final DEF, whose connectivity is not read
read_verilog [view [file join $views $design.v]]
link_design $design
read_def -incremental [file join $out 6_final.def]
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 41 "$unplaced instances of the netlist view have no place in 6_final.def"
}

# Constraints, then parasitics, which a load set after them would spoil
# read_constraints stops on any STA warning, so a name that matches nothing stops here.
set ::env(SDC_FLOW) [view [file join $views ${design}_$mode.sdc]]
read_constraints
if {![llength [all_clocks]]} {
  utl::error FLW 45 "${design}_$mode.sdc creates no clock"
}

# Clock gates
# The kit's ICG has a falling-only arc from CLK to GCLK under the condition ENA + SE,
# and OpenSTA turns off the plain arc once that condition is known to be true, so shift
# would stop the clock at every gate. As in the flat timing, the gates' test pins are
# held at 0 in every mode, which in shift only adds enable checks that the gates ignore.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
if {[llength $gate_pins]} {
  set_case_analysis 0 $gate_pins
}
foreach corner {slow fast} {
  read_spef -corner $corner [view [file join $views ${design}_$corner.spef]]
}

# Every register must be clocked and every endpoint constrained.
if {![check_setup -verbose]} {
  utl::error FLW 39 "${design}_$mode.sdc leaves paths untimed"
}

# Partitions
# Every instance of a partition must be linked to both corners' models and drive timed
# paths from their output pins.
foreach partition $::env(VIEW_PARTITIONS) {
  foreach corner {slow fast} {
    if {![llength [get_lib_cells -quiet ${partition}_$corner/$partition]]} {
      utl::error FLW 42 "${partition}_$corner.lib holds no cell $partition"
    }
  }
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $instances]} {
    utl::error FLW 43 "the netlist view has no instance of $partition"
  }
  foreach inst $instances {
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {![llength [find_timing_paths -through $outputs -scenes slow]]} {
      utl::error FLW 44 "no timed path leaves [get_full_name $inst]"
    }
  }
  lappend lines "[llength $instances] $partition placed from its LEF view and timed by its slow and fast models"
}

# Slack
foreach {corner side} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 48 "no path is timed at the $corner corner"
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  lappend lines [format "%s %s %s %.1f ps at %s" $mode $corner $check [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Every driven net must carry parasitics. OpenSTA reports the annotation of the first
# corner only, and the kit has one set of extraction rules, so the fast file must hold
# the slow one's extraction, which is compared line for line but the date. The tree's
# dummy loads drive no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]
    || [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}] < 0} {
  utl::error FLW 46 "unparsed annotation report: [lindex $annotation 0]"
}
set bare {}
foreach line $annotation {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] ne "NULL"} {
      lappend bare $name
    }
  }
}
if {[llength $bare]} {
  utl::error FLW 47 "[llength $bare] driven nets without parasitics, first [lindex $bare 0]"
}
foreach corner {slow fast} {
  set channel [open [file join $views ${design}_$corner.spef]]
  regsub {\*DATE [^\n]*} [read $channel] {} extraction($corner)
  close $channel
}
if {$extraction(slow) ne $extraction(fast)} {
  utl::error FLW 49 "${design}_fast.spef is not the extraction of ${design}_slow.spef"
}
unset extraction

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
