# Static IR drop as an instance delay derate, on top of the on-chip variation

set drop_scale [setting FLAT_DROP_SCALE 1.25]
set drop_map [readable [setting FLAT_DROP_MAP build/checks/drop_map.csv]]
set sensitivity_file [readable [setting FLAT_SENSITIVITY flow/supply_sensitivity.csv]]
if {![string is double -strict $drop_scale] || $drop_scale <= 0} {
  error "FLAT_DROP_SCALE is $drop_scale, not a positive number"
}

# Sensitivity table
# Rows of corner, class and the delay ratio at each drop in percent; the check interpolates
# linearly between the drops and never beyond the last.
set channel [open $sensitivity_file]
set header {}
set ratios {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {![llength $header]} {
    set header $fields
    set drop_points {}
    foreach column [lrange $header 2 end] {
      if {![regexp {^ratio_(\d+(?:\.\d+)?)pct$} $column -> value]} {
        error "unparsed column $column in $sensitivity_file"
      }
      lappend drop_points $value
    }
    if {[lrange $header 0 1] ne {corner class} || [llength $drop_points] < 2 || [lindex $drop_points 0] != 0} {
      error "unparsed header in $sensitivity_file: $line"
    }
    continue
  }
  if {[llength $fields] != [llength $header]} {
    error "unparsed line in $sensitivity_file: $line"
  }
  foreach value [lrange $fields 2 end] {
    if {![string is double -strict $value] || $value < 1.0 || $value > 1.5} {
      error "ratio $value out of range in $sensitivity_file: $line"
    }
  }
  dict set ratios [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
}
close $channel
set classes {buffer inverter gate flop_clk_q flop_setup}
foreach class $classes {
  if {![dict exists $ratios $corner $class]} {
    error "$sensitivity_file has no $class row for $corner"
  }
}

proc drop_ratio {class pct} {
  set points $::drop_points
  set values [dict get $::ratios $::corner $class]
  if {$pct > [lindex $points end]} {
    error "a drop of $pct% lies beyond the characterized [lindex $points end]%"
  }
  for {set i 1} {$i < [llength $points]} {incr i} {
    set low [lindex $points [expr {$i - 1}]]
    set high [lindex $points $i]
    if {$pct <= $high} {
      set fraction [expr {($pct - $low) / ($high - $low)}]
      set a [lindex $values [expr {$i - 1}]]
      set b [lindex $values $i]
      return [expr {$a + $fraction * ($b - $a)}]
    }
  }
}

# The macros have no transistor view, so they take the most sensitive logic class.
proc drop_class {cell} {
  switch -glob -- $cell {
    BUF* - HB* { return buffer }
    INV* { return inverter }
    DFF* - SDF* - DHL* - DLL* { return flop_clk_q }
    fakeram* { return macro }
    default { return gate }
  }
}

# Drop map
set channel [open $drop_map]
set map_header {}
set drop_of {}
set map_rows 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {![llength $map_header]} {
    set map_header $fields
    if {[lindex $map_header 0] ne "instance" || [lindex $map_header end] ne "drop_pct"} {
      error "unparsed header in $drop_map: $line"
    }
    continue
  }
  set pct [lindex $fields end]
  if {[llength $fields] != [llength $map_header] || ![string is double -strict $pct] || $pct < 0} {
    error "unparsed line in $drop_map: $line"
  }
  dict set drop_of [lindex $fields 0] $pct
  incr map_rows
}
close $channel
if {!$map_rows} {
  error "$drop_map holds no instance"
}

# Derates
# Each instance replaces the session's derate with its own, so the on-chip variation
# (5%, 10% on the typical-only macros) is multiplied back in.
set groups {}
set drop_worst 0.0
set ratio_worst 1.0
set without {}
foreach inst $instances {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![dict exists $drop_of $name]} {
    lappend without $name
    continue
  }
  set pct [expr {$drop_scale * [dict get $drop_of $name]}]
  set drop_worst [expr {max($drop_worst, $pct)}]
  set class [drop_class $cell]
  if {$class eq "macro"} {
    set ratio [tcl::mathfunc::max {*}[lmap logic $classes {drop_ratio $logic $pct}]]
    set spread 0.10
  } else {
    set ratio [drop_ratio $class $pct]
    set spread 0.05
  }
  set ratio_worst [expr {max($ratio_worst, $ratio)}]
  set step [expr {int(ceil($ratio * 2000.0 - 1e-9))}]
  dict lappend groups [list $spread $step] $inst
  if {$class eq "flop_clk_q"} {
    set step [expr {int(ceil([drop_ratio flop_setup $pct] * 2000.0 - 1e-9))}]
    dict lappend groups [list check $step] $inst
  }
}
if {[llength $without]} {
  error "[llength $without] instances have no drop in $drop_map, first [lindex $without 0]"
}

# Setup checks grow with the drop. Hold checks keep their values, because a negative hold
# time would shrink under a factor above one.
dict for {key members} $groups {
  lassign $key spread step
  set ratio [expr {$step / 2000.0}]
  if {$spread eq "check"} {
    set_timing_derate -cell_check -late $ratio $members
  } else {
    set_timing_derate -cell_delay -late [expr {(1.0 + $spread) * $ratio}] $members
    set_timing_derate -cell_delay -early [expr {(1.0 - $spread) * $ratio}] $members
  }
}
figure [format "drop_%s_%s %d instances at %.2fx virus power, worst drop %.3f%%, worst delay ratio %.4f, %d derate groups" \
  $mode $corner [dict size $drop_of] $drop_scale $drop_worst $ratio_worst [dict size $groups]]

# Drop and delay of each cell on the given paths
proc drop_path_listing {path_ends path} {
  set channel [open $path w]
  foreach end $path_ends {
    puts $channel [format "slack %.1f ps  %s -> %s" [ps [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [ps [get_property $point arrival]]
      set inst [$pin instance]
      set name [string map {\\ {}} [get_full_name $inst]]
      if {[dict exists $::drop_of $name] && [$pin is_driver]} {
        set pct [expr {$::drop_scale * [dict get $::drop_of $name]}]
        set cell [get_property $inst ref_name]
        set class [drop_class $cell]
        set ratio [expr {$class eq "macro" ? "macro" : [format %.4f [drop_ratio $class $pct]]}]
        set delta [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        puts $channel [format "  %8.1f %6.1f  drop %.3f%%  ratio %s  %s (%s)" $arrival $delta $pct $ratio \
          [get_full_name $pin] $cell]
      }
      set previous $arrival
    }
  }
  close $channel
}
