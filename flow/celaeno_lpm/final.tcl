# The top's final stage: the shared one, after a hold mend by Vt swap
# The timing ECO repairs hold on its own parasitics, which its incremental route can still
# move by a few ps. A swap to a slower flavor of the same cell needs no routing, so the
# last hold misses are mended so, on the extracted routes: flow/celaeno_lpm/hold_swap.tcl,
# in a session of its own, lists the swaps, and they are applied here before fill.
set ::env(HOLD_SWAP_MARGIN_PS) 5
set ::env(HOLD_SWAP_SETUP_MARGIN_PS) 10
# The branch trim stops where setup out of a partition would fall under 20 ps, as this
# session reads it through the partition's timing model. With the scan data paths timed in
# shift alone, the paths out of a partition that bind are functional, and those lost up
# to 15 ps under the static drop at 1.25 times the virus power (run D6: +41.5 ps flat
# between the levels, +26.6 ps with the drop).
set ::env(BRANCH_TRIM_SETUP_MARGIN_PS) 20
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
  flow/celaeno_lpm/hold_swap.tcl >@ stdout 2>@ stderr

rename filler_placement filler_placement_once
proc filler_placement {args} {
  set channel [open [file join $::out 6_4_hold_swaps.txt]]
  set count 0
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name old new
    # STA's names: the database escapes the brackets of these names.
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $old} {
      utl::error FLW 43 "hold swap names $name as $old, which the database does not hold"
    }
    replace_cell $cell [lindex [get_lib_cells */$new] 0]
    incr count
  }
  close $channel
  utl::info FLW 44 "$count hold swaps applied"
  filler_placement_once {*}$args
}

source flow/scripts/final.tcl
