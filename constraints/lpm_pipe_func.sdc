# Pipe partition, functional mode
# The BIST-active register stays free, so the BIST and mode-change paths are timed as well.

# Functional operation holds scan_en at 0.
set_case_analysis 0 [get_ports scan_en]

source constraints/lpm_pipe_flow.sdc

# Shift-only paths
# scan_en is low here, so a scan flop's SI pin reaches no register. The paths from a
# scan_in port and into a scan_out port keep their hold checks, and their setup is checked
# in shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
