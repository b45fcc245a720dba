# ----------------------------------------------------------------------------
# view_sdc.tcl  Hand-off constraints of one mode
# ----------------------------------------------------------------------------

# Each mode is written in a session of its own, since reading a second SDC
# over the first would keep the first mode's exceptions.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/6_final.odb

set mode   $::env(VIEW_MODE)
set design [[ord::get_db_block] getName]
file mkdir $::env(FLOW_DIR)/views

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/views/${design}_slow.spef
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(FLOW_DIR)/views/${design}_$mode.sdc
