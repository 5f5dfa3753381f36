# ECO on the final database: clock branch nets renamed apart from their buffers
# The tree stage gave each branch buffer's output net the buffer's own name, which a
# Verilog netlist cannot hold. Only names change, so the routing and the GDS stand.
set out $::env(OUT_DIR)
read_db [file join $out 6_final.odb]
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clkbranch_* $name] && [$block findInst $name] ne "NULL"} {
    $net rename "${name}_clk"
    incr count
  }
}
utl::info FLW 30 "$count clock branch nets renamed"
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $out 6_final.v]
