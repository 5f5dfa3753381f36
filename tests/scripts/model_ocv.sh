#!/bin/bash
# flow/scripts/model_ocv.tcl must rewrite a model's setup and hold values as tables over
# the pin's slew, give the input the slew limit, and stop on a model that it cannot rewrite in full: a table where one
# value is expected, an unparsed value, a missing group, and a template already there.
set -u
cd "$(dirname "$0")/../.."
work=build/checks_figures/test_model_ocv
rm -rf "$work"
mkdir -p "$work"

# A made-up model: a clock and one input, with its hold and setup group
cat > "$work/good.lib" <<'LIB'
library (test) {
  time_unit : "1ps";
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("a") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("21.00000");
        }
      }
    }
  }
}
LIB
sed 's/rise_constraint(scalar) {/rise_constraint(template_9) {/' "$work/good.lib" > "$work/table.lib"
sed '0,/values("20.00000")/s//values("x20")/' "$work/good.lib" > "$work/unparsed.lib"
sed '/timing_type : setup_rising;/d' "$work/good.lib" > "$work/missing.lib"
sed '/pin("a")/{n;d}' "$work/good.lib" > "$work/nodirection.lib"
sed 's/^  cell ("blk")/  lu_table_template(constraint_slew) {\n  }\n  cell ("blk")/' "$work/good.lib" > "$work/template.lib"

cat > "$work/run.tcl" <<'TCL'
source flow/scripts/model_ocv.tcl
set work $::env(WORK)
# Slacks at the slews 5 to 320 ps: setup falls and hold rises with the slew.
set sweep {a {{50 51 52 54 58 66 82} {100 99 97 93 85 69 37}}}
set slews {a 10}
set status 0
foreach case {good table unparsed missing template nodirection} {
  set failed [catch {model_ocv::slew_tables [file join $work $case.lib] $sweep $slews} message]
  set want [expr {$case ne "good"}]
  if {$failed != $want} {
    puts "FAIL $case: [expr {$failed ? "stopped: $message" : "passed"}]"
    set status 1
  } else {
    puts "ok $case: [expr {$failed ? "stopped: $message" : "passed"}]"
  }
}
# The good model's setup at 320 ps gains 99 - 37 = 62 ps, its hold at 5 ps 51 - 50 = 1 ps.
set text [read [open [file join $work good.lib]]]
foreach expected {{values("20.00000, 20.00000, 22.00000, 26.00000, 34.00000, 50.00000, 82.00000")}
    {values("11.00000, 10.00000, 10.00000, 10.00000, 10.00000, 10.00000, 10.00000")}
    {variable_1 : constrained_pin_transition;} {rise_constraint(constraint_slew)}
    {      direction : input;
      max_transition : 100;
      capacitance : 1.0;}} {
  if {[string first $expected $text] < 0} {
    puts "FAIL good: no $expected"
    set status 1
  }
}
# The rewritten model must be read by OpenSTA.
if {[catch {read_liberty [file join $work good.lib]} message]} {
  puts "FAIL good: not read: $message"
  set status 1
}
exit $status
TCL
WORK="$work" openroad -no_init -no_splash -exit -threads 1 "$work/run.tcl"
