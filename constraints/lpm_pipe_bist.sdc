# Pipe partition, BIST mode with the pipes idle

# Functional operation holds scan_en at 0.
set_case_analysis 0 [get_ports scan_en]

# The BIST-active register (bist_active_q of u_l1_table.u_bist) drives ctl_bist_busy, and
# synthesis names it after that port. Its flop has only QN, so a 1 in the register is a 0 here.
set_case_analysis 0 [get_pins ctl_bist_busy_reg/QN]

source constraints/lpm_pipe_flow.sdc

# Shift-only paths
# scan_en is low here, so a scan flop's SI pin reaches no register. Setup of the paths
# from a scan_in port and into a scan_out port is checked in shift, so here it moves out
# by 12 cycles, the tester's 10 ns shift cycle, and hold stays at the launch edge.
set_multicycle_path -setup 12 -from [get_ports scan_in*]
set_multicycle_path -hold 11 -from [get_ports scan_in*]
set_multicycle_path -setup 12 -to [get_ports scan_out*]
set_multicycle_path -hold 11 -to [get_ports scan_out*]
