source flow/scripts/corner.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $build/$::env(RELEASE_STAGE).odb

# CONSTRAINTS
# write_timing_model puts the input driver's delay into every arc, which the integrating level then counts a second
# time. The views are written from a copy of the functional SDC without set_driving_cell.
set stream [open $::env(SDC_FUNC)]
set lines [split [read $stream] \n]
close $stream
set view_sdc $build/reports/views_$corner.sdc
set stream [open $view_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $stream
set ::clock_tree_built 1
source $view_sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners carry the same RC.
source flow/scripts/extract.tcl
extract_stage $handoff/$::env(DESIGN_NAME)_$corner.spef

# VIEWS
set liberty $handoff/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $liberty
mark_generated $liberty /* */
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN_NAME).lef
  mark_generated $handoff/$::env(DESIGN_NAME).lef #
}
report_worst_slack -max
report_worst_slack -min
