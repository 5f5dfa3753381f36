# Pipe partition, BIST mode with the pipes idle

# Functional operation holds scan_en at 0.
set_case_analysis 0 [get_ports scan_en]

# The BIST-active register (bist_active_q of u_l1_table.u_bist) drives ctl_bist_busy, and
# synthesis names it after that port. Its flop has only QN, so a 1 in the register is a 0 here.
set_case_analysis 0 [get_pins ctl_bist_busy_reg/QN]

source constraints/lpm_pipe_flow.sdc

# Shift-only paths
# scan_en is low here, so a scan flop's SI pin reaches no register. The paths from a
# scan_in port and into a scan_out port keep their hold checks, and their setup is checked
# in shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
