# Flat OpenSTA session of the top and its partition copies, one corner and one mode

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Times in ps, whatever unit the first Liberty file gave the session
proc ps {value} {
  return [expr {1e12 * [sta::time_ui_sta $value]}]
}

# Reports go to their own file, and the tool's messages to the session log.
proc report_file {path command} {
  sta::redirect_file_end
  sta::redirect_file_begin $path
  set failed [catch {uplevel 1 $command} message]
  sta::redirect_file_end
  sta::redirect_file_append_begin $::session_log
  if {$failed} {
    error $message
  }
}

proc figure {text} {
  sta::redirect_file_end
  puts $text
  sta::redirect_file_append_begin $::session_log
}

# Level of a pin or instance: the partition copy that holds it, or top
proc level_of {name} {
  foreach pipe $::pipes {
    if {[string match "$pipe/*" $name]} {
      return $pipe
    }
  }
  return top
}

# Inputs
if {![info exists mode]} {
  set mode [setting FLAT_MODE func]
}
if {$mode ni {func shift bist}} {
  error "FLAT_MODE is $mode, not func, shift or bist"
}
set corner [setting FLAT_CORNER SS]
if {$corner ni {SS FF}} {
  error "FLAT_CORNER is $corner, not SS or FF"
}
set design [setting FLAT_DESIGN celaeno_lpm]
set pipe_design [setting FLAT_PIPE_DESIGN lpm_pipe]
set pipes [setting FLAT_PIPES {u_pipe0 u_pipe1 u_pipe2 u_pipe3}]
if {$pipes eq "none"} {
  set pipes {}
}
set top_dir [setting FLAT_TOP_DIR build/signoff/celaeno_lpm]
set pipe_dir [setting FLAT_PIPE_DIR build/signoff/lpm_pipe]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set top_parasitics [setting FLAT_TOP_PARASITICS $top_dir/parasitics]
set pipe_netlist [setting FLAT_PIPE_NETLIST $pipe_dir/layout/final.v]
set pipe_parasitics [setting FLAT_PIPE_PARASITICS $pipe_dir/parasitics]
set sdc [setting FLAT_SDC_PREFIX constraints/${design}_]$mode.sdc
foreach path [list $top_netlist $sdc] {
  readable $path
}
if {$top_parasitics ne "none"} {
  readable $top_parasitics/$corner.spef
}
if {[llength $pipes]} {
  readable $pipe_netlist
  if {$pipe_parasitics ne "none"} {
    readable $pipe_parasitics/$corner.spef
  }
}
set out_dir [file join [setting FLAT_OUT build/checks_flat] $check ${mode}_$corner]
file mkdir $out_dir
set session_log $out_dir/session.log
sta::redirect_file_begin $session_log

# Liberty
# The kit's lists are those of flow/asap7.mk, from the unzipped copies that make kit writes.
# The fakeram views are typical only and serve at every corner.
set lib_dir [setting FLAT_LIB_DIR build/kit]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
      error "expected one ${group} ${vt} ${corner} Liberty file in $lib_dir, found [llength $found] (make kit)"
    }
    lappend libraries {*}$found
  }
}
set macro_libraries [lsort [glob -nocomplain [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM/fakeram*.lib]]
if {![llength $macro_libraries]} {
  error "no fakeram Liberty files under the platform"
}

foreach library $libraries {
  read_liberty $library
}
set kit_names [lmap library [get_libs *] {get_name $library}]
foreach library $macro_libraries {
  read_liberty $library
}
set macro_cells {}
foreach library [get_libs *] {
  if {[get_name $library] ni $kit_names} {
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend macro_cells [get_name $cell]
    }
  }
}

# Netlists
# The partition's own netlist is linked under each copy. Its Liberty abstract is never read.
read_verilog $top_netlist
if {[llength $pipes]} {
  read_verilog $pipe_netlist
}
if {![link_design $design]} {
  error "$design did not link, see $session_log"
}

# Every cell with pins must have a timing view. Taps and fill have none.
set unlinked {}
set instances [get_cells -hierarchical *]
foreach inst $instances {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "NULL"} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr unlinked $cell
    }
  }
}
if {[dict size $unlinked]} {
  error "cells without a timing view: $unlinked"
}
foreach pipe $pipes {
  set inst [get_cells -quiet $pipe]
  if {![llength $inst] || ![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne $pipe_design} {
    error "$pipe is not a linked $pipe_design"
  }
}

# Parasitics
# Each copy takes the partition's SPEF under its own path. "none" leaves a level without
# wires, which is only an estimate.
set estimated {}
if {$top_parasitics eq "none"} {
  lappend estimated $design
} else {
  read_spef $top_parasitics/$corner.spef
}
foreach pipe $pipes {
  if {$pipe_parasitics eq "none"} {
    lappend estimated $pipe
  } else {
    read_spef -path $pipe $pipe_parasitics/$corner.spef
  }
}

# Every driven net must be annotated. Dummy clock loads drive no net and are left out.
if {![llength $estimated]} {
  report_file $out_dir/annotation.rpt {report_parasitic_annotation -report_unannotated}
  set channel [open $out_dir/annotation.rpt]
  set annotation [split [read $channel] "\n"]
  close $channel
  if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]
      || [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}] < 0} {
    error "unparsed annotation report $out_dir/annotation.rpt"
  }
  set bare {}
  foreach line $annotation {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] ne "NULL"} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] driven nets without parasitics, first [lindex $bare 0], see $out_dir/annotation.rpt"
  }
}

# Clock gates
# The kit's ICG has a falling-only arc from CLK to GCLK under the condition ENA + SE, and
# OpenSTA turns off the plain arc, with its rising edge, once that condition is known to
# be true. Shift holds scan_en at 1, which would stop the clock at every gate, so the
# gates' test pins are held at 0 in every mode. In shift this only adds the enable checks
# that the gates ignore there.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == SE"]
if {[llength $gate_pins]} {
  set_case_analysis 0 $gate_pins
}

# Constraints
# The mode's SDC places its port budgets at the mean clock arrival, which it measures
# only once it knows that the tree is built.
# As in the flow, a constraint warning such as a name that matches nothing stops the
# session while the SDC is read.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_saved
proc ::sta::sta_warn {id message} {
  error "constraint warning $id: $message"
}
set failed [catch {read_sdc $sdc} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_saved ::sta::sta_warn
if {$failed} {
  error $message
}
set_propagated_clock [all_clocks]

# The top's SDC derates only its bank macros. The partition's table macros have the same
# typical-only view, so they get the partition's 10% here as well.
if {[llength $pipes]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}

if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

figure "session_${mode}_$corner $design [llength $instances] instances, [llength $pipes] partition copies"
foreach level $estimated {
  figure "parasitics_${mode}_$corner $level none (estimate)"
}

# Static IR drop, when asked for
if {[setting FLAT_DROP_SCALE none] ne "none"} {
  source [file join [file dirname [info script]] drop_derate.tcl]
}
