# Celaeno-LPM top level, in ps and fF
# The mode files set sdc_mode and source this one. The flow reads it alone, and then
# scan_en and the BIST-active register are left free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
# Scan shift runs both clocks at 100 MHz.
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 833
  set ring_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional and BIST operation keep scan_en low, and shift keeps it high, so each mode
# times its own scan multiplexer paths.
if {$sdc_mode in {func bist}} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# BIST mode times the bank engine with its BIST-active register set. Synthesis names the
# register of u_control.u_bist.bist_active_q after the top's wire bist_active. The flop
# keeps the register's value on QN where the cell has no Q, so QN is then held low.
# Each bank's copy of the register (spine_bist_copy) is held the same way.
if {$sdc_mode eq "bist"} {
  set registers [get_cells {bist_active_reg u_spine.g_bank*.u_bank.bist_active_reg}]
  if {[llength $registers] != 9} {
    error "expected the BIST-active register and its eight copies, found [llength $registers]"
  }
  foreach register $registers {
    set pin [get_pins -of_objects $register -filter "direction == output"]
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
  }
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank macros have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Pipe ports
# In shift every port has the tester's 4000 ps outside, as the scan ports below.
if {$sdc_mode eq "shift"} {
  set pipe_outside 4000
  set ring_port_outside 4000
} else {
  set pipe_outside 375
  set ring_port_outside 1600
}
set pipe_inputs [get_ports {p*_req_valid p*_req_addr[*] p*_req_tag[*]}]
set pipe_outputs [get_ports {p*_req_ready p*_rsp_valid p*_rsp_hop[*] p*_rsp_tag[*] p*_rsp_miss}]
set_input_delay {*}$core_outside -max $pipe_outside $pipe_inputs
set_input_delay {*}$core_outside -min 0 $pipe_inputs
set_output_delay {*}$core_outside -max $pipe_outside $pipe_outputs
set_output_delay {*}$core_outside -min 0 $pipe_outputs

# Ring ports
set_input_delay {*}$ring_outside -max $ring_port_outside [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_port_outside [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports
# Chains 0 to 25 belong to core_clk and chain 26 to ring_clk. The scan data ports carry
# data only in shift, where the tester and the chip's wiring take 4000 ps of the 10 ns
# cycle on either side. In func and bist, scan_en is low, so a scan flop's SI pin reaches
# no register (scripts/scan_isolation.py on the final netlists), and the paths from a
# scan_in port and into a scan_out port only keep their hold checks. The flow gives them
# the whole core cycle and keeps their hold, so that their wires get no repeaters for setup.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports {scan_in[26]}]
set ring_scan_outputs [get_ports {scan_out[26]}]
switch $sdc_mode {
  shift {set scan_outside 4000}
  flow {set scan_outside 0}
  default {set scan_outside 375}
}
set_input_delay {*}$core_outside -max $scan_outside $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_outside $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $scan_outside $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max $scan_outside $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs
set_input_delay {*}$core_outside 0 [get_ports scan_en]

# Shift-only paths in func and bist
# Setup of these paths is checked in shift. Here we move it out by 12 cycles, the tester's
# 10 ns shift cycle, and keep hold at the launch edge. A false path would make the scan
# inputs asynchronous to every register that they reach.
if {$sdc_mode in {func bist}} {
  set_multicycle_path -setup 12 -from [get_ports scan_in*]
  set_multicycle_path -hold 11 -from [get_ports scan_in*]
  set_multicycle_path -setup 12 -to [get_ports scan_out*]
  set_multicycle_path -hold 11 -to [get_ports scan_out*]
}

# Resets
# core_rst_n and ring_rst_n are asynchronous and each reaches only its own two-flop
# synchronizer. Each is launched at its own clock's edge so that it has a start point, and
# the bound keeps the wire to the synchronizer within one core_clk period. Hold is not
# checked because the synchronizer takes any arrival.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock crossings
# core_clk and ring_clk meet only at the ring FIFOs: their Gray pointers and the reset
# handshake, each into a two-flop synchronizer, and the FIFO words that the synchronized
# write pointer qualifies. One core_clk period bounds the skew between a pointer's bits
# and keeps a word settled before the pointer that announces it is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
