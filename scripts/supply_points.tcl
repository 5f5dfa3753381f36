# Median input slew and output load of the cells that the supply sensitivity simulates

set check supply_points
set mode func
if {[catch {
  source [file join [file dirname [info script]] flat_session.tcl]

  # Each entry is cell:input:output, or cell:clock:output:data for a flop.
  set entries [setting SUPPLY_CELLS ""]
  if {![llength $entries]} {
    error "SUPPLY_CELLS names no cell"
  }
  set points [setting SUPPLY_POINTS $out_dir/points_$corner.tsv]

  # Total capacitance on a net, the larger figure of its rise and fall range
  proc net_load {net} {
    sta::redirect_file_end
    sta::redirect_string_begin
    set failed [catch {report_net -digits 4 [get_full_name $net]} message]
    set text [sta::redirect_string_end]
    sta::redirect_file_append_begin $::session_log
    if {$failed} {
      error $message
    }
    if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?\s} $text -> low high]} {
      error "unparsed report_net for [get_full_name $net]"
    }
    return [expr {$high eq "" ? $low : $high}]
  }

  proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
      return -
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
      return [format %.3f [lindex $sorted $middle]]
    }
    return [format %.3f [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]]
  }

  set channel [open $points.tmp w]
  puts $channel "# Operating points at $corner from $top_netlist[expr {[llength $pipes] ? " and $pipe_netlist" : ""}]"
  puts $channel "# cell\tinstances\tinput_slew_ps\tdata_slew_ps\tload_ff"
  foreach entry $entries {
    lassign [split $entry :] cell input output data
    set slews {}
    set data_slews {}
    set loads {}
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
    foreach inst $cells {
      set name [get_full_name $inst]
      set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $input"]
      set out [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $output"]
      if {![llength $pin] || ![llength $out]} {
        error "$name ($cell) has no pin $input or $output"
      }
      # Dummy clock loads drive no net.
      set net [$out net]
      if {$net eq "NULL"} {
        continue
      }
      lappend slews [get_property $pin slew_max]
      lappend loads [net_load $net]
      if {$data ne ""} {
        lappend data_slews [get_property [get_pins -of_objects $inst -filter "lib_pin_name == $data"] slew_max]
      }
    }
    set data_median [expr {$data eq "" ? "-" : [median $data_slews]}]
    puts $channel [join [list $cell [llength $slews] [median $slews] $data_median [median $loads]] \t]
    figure "points_$corner $cell [llength $slews] instances"
  }
  close $channel
  file rename -force $points.tmp $points
} message]} {
  sta::redirect_file_end
  puts stderr "supply_points: $message"
  exit 2
}
