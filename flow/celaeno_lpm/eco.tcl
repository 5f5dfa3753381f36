# The top's timing ECO: the shared stage, with a second hold pass at zero margin
# Inputs to the southern partitions have a narrow window: their clock branches reach the
# pins about 50 ps after the top's registers at FF, so a path from a top port or register
# needs about 66 ps of delay at FF and may take no more than about 170 ps at SS. A pass
# that aims at the 8 ps margin gives up on such a path when the delay that the margin
# asks for would break setup, and run R4 kept -7.9 ps at u_pipe1/pipe_req_valid with
# +30.8 ps of setup left. The second pass aims at zero and may then add one buffer.
rename repair_timing repair_timing_stage
proc repair_timing {args} {
  repair_timing_stage {*}$args
  if {"-hold" in $args} {
    repair_timing_stage -hold -hold_margin 0 -verbose
  }
}
source flow/scripts/eco.tcl
