# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ----------------------------------------------------------------------------

# Without VIEW_CORNER the session writes the LEF abstract, netlist and
# SPEF. With VIEW_CORNER set to slow, typical or fast it writes that
# corner's Liberty model alone, since a session with several corners gives
# the fast model the slow clock-to-output.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
switch $corner {
    ""      -
    slow    { set libraries $::env(LIB_FILES) }
    typical { set libraries $::env(TYPICAL_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/6_final.odb

set design   [[ord::get_db_block] getName]
set view_dir $::env(FLOW_DIR)/views
file mkdir $view_dir
set ::clock_tree_built 1

# ============================================================================
# Parasitics
# ============================================================================

set spef $view_dir/$design.spef
if {$corner eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ============================================================================
# Views
# ============================================================================

if {$corner eq ""} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            lappend physical_only $master
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $view_dir/$design.v
} else {
    # The model is written from the SDC without its driving cells, because
    # write_timing_model counts the driver of the clock port into every arc.
    set source [open constraints/func.sdc]
    set constraints [read $source]
    close $source
    regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
    set model_sdc $view_dir/model_$corner.sdc
    set output [open $model_sdc w]
    puts -nonewline $output $constraints
    close $output
    read_sdc $model_sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
}
