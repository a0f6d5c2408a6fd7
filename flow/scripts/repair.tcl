source flow/scripts/open.tcl
read_stage stitch
read_constraints
set_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports and repair_design leave out nets under case
# analysis, so the case on scan_mode is lifted until its net to the clock-gate test enables has a buffer tree.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ELECTRICAL AND SETUP REPAIR
repair_tie_fanout -separation 2 */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 */TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# New buffers and ties join the supply nets.
global_connect
check_supplies repair

estimate_parasitics -placement
report_stage repair
write_stage repair
