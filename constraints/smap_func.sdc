set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# MODE
# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Tone input
set tone_in [get_ports {tin_valid tin_data[*] tin_ru[*] tin_tone[*] tin_symbol_start tin_symbol_end tin_packet_start}]
set_input_delay {*}$core -max 450 $tone_in
set_input_delay {*}$core -min 0 $tone_in
set_output_delay {*}$core -max 450 [get_ports tin_ready]
set_output_delay {*}$core -min 0 [get_ports tin_ready]

# IFFT output
set tone_out [get_ports {tout_valid tout_data[*] tout_ru[*] tout_tone[*] tout_symbol_start tout_symbol_end tout_packet_start}]
set_output_delay {*}$core -max 650 $tone_out
set_output_delay {*}$core -min 0 $tone_out
set_input_delay {*}$core -max 650 [get_ports tout_strobe]
set_input_delay {*}$core -min 0 [get_ports tout_strobe]

# Steering load
set steer_in [get_ports {sld_valid sld_row[*] sld_group[*] sld_data[*] sld_first sld_last}]
set_input_delay {*}$core -max 550 $steer_in
set_input_delay {*}$core -min 0 $steer_in
set_output_delay {*}$core -max 550 [get_ports sld_ready]
set_output_delay {*}$core -min 0 [get_ports sld_ready]

# Register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config -max 2000 $register_in
set_input_delay {*}$config -min 0 $register_in
set_output_delay {*}$config -max 2000 $register_out
set_output_delay {*}$config -min 0 $register_out

# Resets and test ports
set_input_delay {*}$core -max 400 [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$config -max 2000 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# Scan ports
# Chains 11 to 15 hold the configuration registers and chains 0 to 10 the core registers, as their flop counts
# share out the 16 chains, so that no chain mixes clock domains.
set core_scan_in {}
set core_scan_out {}
set config_scan_in {}
set config_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 11} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  } else {
    lappend config_scan_in "scan_in\[$chain\]"
    lappend config_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$config -max 2000 [get_ports $config_scan_in]
set_input_delay {*}$config -min 0 [get_ports $config_scan_in]
set_output_delay {*}$config -max 2000 [get_ports $config_scan_out]
set_output_delay {*}$config -min 0 [get_ports $config_scan_out]

# CROSSINGS
# The clocks are asynchronous. Every crossing keeps a setup bound of one core period that ignores clock latency,
# and only its hold check is cut. A clock group or a full false path would remove the bound as well.
set core_registers [all_registers -clock clk -cells]
set config_registers [all_registers -clock cfg_clk -cells]

# Apply request into the first stage of its core synchronizer
set request_sync [get_cells u_settings.u_request_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from $config_registers -to $request_sync
set_false_path -hold -from $config_registers -to $request_sync

# Acknowledge into the first stage of its configuration synchronizer
set acknowledge_sync [get_cells u_regs.u_ack_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $acknowledge_sync
set_false_path -hold -from $core_registers -to $acknowledge_sync

# Core status into the first stages of its configuration synchronizer
set status_sync [get_cells u_regs.u_status_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $status_sync
set_false_path -hold -from $core_registers -to $status_sync

# The transfer register holds still from before the request until the acknowledge has been seen, and the core
# copies it only while the synchronized request is high. Its flops are named after the wires that carry it to
# the settings block.
set transfer [get_cells transfer_*_reg]
set_max_delay 1000 -ignore_clock_latency -from $transfer -to $core_registers
set_false_path -hold -from $transfer -to $core_registers
