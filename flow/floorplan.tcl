# ----------------------------------------------------------------------------
# floorplan.tcl  Core outline from the synthesized area
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design kallavesi_isu
read_sdc constraints/func.sdc

# ============================================================================
# Area
# ============================================================================

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline
# ============================================================================

# Standard cells and macros fill half of the core, which is 1.4 times as
# wide as it is tall. The height is a whole number of rows.
set utilization 0.50
set aspect      1.4
set row_height  0.270
set site_width  0.054
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin      [expr {4 * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis drives every constant from one tie cell, so each load gets its own
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [get_lib_cells $cell] library]]
    repair_tie_fanout $library/$cell/$port
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
