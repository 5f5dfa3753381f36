# Pipe partition, flow constraints with scan_en and the BIST-active register left free
# Times in ps, loads in fF.

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram view has a typical corner only, so its macros get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The top drives core_clk from its own tree. The partition's timing models leave this
# driver out, because write_timing_model would add its delay to every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# Port budgets
# Budgets count from the mean clock arrival at the registers. The ports to the spine run
# register to register across the top with a full cycle of wire there. We keep 200 ps
# for our register, its output inverter and the edge buffer, and leave 633 ps to the top.
# core_rst_n and upd_valid are the exceptions, because they enter the next-state logic of
# the ready and valid registers directly. They get 350 ps here and 483 ps at the top.
#
# The top's pipe ports allow 375 ps outside the die. A pipe_ output has 420 ps outside:
# the top's port buffer in the edge strip (30 ps) and about 10 um of wire to our edge
# (15 ps). A pipe_ input has 450 ps, because the top takes more on the way in. In run R9
# at SS, the top's port buffer and wire took 20.6 ps, and the top's registers, whose mean
# arrival times the port, were clocked 28.8 ps after ours, so the input reached our pin
# 424.4 ps after our mean arrival. The rest covers the top's tree, whose arrivals moved
# by tens of ps between runs R8 and R9. With 420 ps, the hold repair put a buffer (29 ps)
# at pipe_req_valid, on the path into ctl_idle_reg, and the top missed setup at that pin
# by 0.4 ps in R9.
#
# A pipe_ input may also change up to 40 ps before our mean clock arrival. The top
# launches its pipe ports at its own registers' mean arrival, and its tree clocks the
# partitions later than its own registers at FF: flat timing of run R8 found the top's
# registers at 257.5 ps on average and u_pipe3's at 296.0 to 312.3 ps. With a minimum of 0
# the window at pipe_req_valid was too narrow for the top to mend: the path into
# lookup_valid_reg needed hold delay (-2.9 ps flat) while the path into ctl_idle_reg had
# +0.9 ps of setup. The early budget puts that delay on the short paths inside the
# partition, where the long ones do not pass through it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pipe port
set pipe_inputs [get_ports {pipe_req_valid pipe_req_addr[*] pipe_req_tag[*]}]
set pipe_outputs [get_ports {pipe_req_ready pipe_rsp_valid pipe_rsp_hop[*] pipe_rsp_tag[*] pipe_rsp_miss}]
set_input_delay {*}$outside -max 450 $pipe_inputs
set_input_delay {*}$outside -min -40 $pipe_inputs
set_output_delay {*}$outside -max 420 $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# Deep requests and responses, table writes, control and scan data
set spine_inputs [get_ports {dreq_credit drsp_* upd_all upd_index[*] upd_data[*] ctl_enable ctl_bist_start scan_in[*]}]
set spine_outputs [get_ports {dreq_valid dreq_bucket[*] dreq_suffix[*] dreq_slot[*] ctl_idle ctl_bist_busy ctl_bist_done ctl_bist_fail ctl_bist_macro[*] scan_out[*]}]
set_input_delay {*}$outside -max 633 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 633 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Reset and write slot
set_input_delay {*}$outside -max 483 [get_ports {core_rst_n upd_valid}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n upd_valid}]

# Scan enable
# scan_en is static while the clock runs, so its fan-out tree gets the whole cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
