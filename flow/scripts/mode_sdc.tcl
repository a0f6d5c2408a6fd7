source flow/scripts/corner.tcl
set handoff $::env(HANDOFF_DIR)
read_db $build/$::env(RELEASE_STAGE).odb
read_spef $handoff/$::env(DESIGN_NAME)_$corner.spef

# The port budgets name the register nearest the tree's mean arrival, so the SDC is written as timed on the final
# layout, with that reference pin in place of the arrival script.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set sdc $handoff/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $sdc
mark_generated $sdc #
