# ----------------------------------------------------------------------------
# macros.tcl  SRAM placement, keep-outs and tap cells
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set x0    [ord::dbu_to_microns [$core xMin]]
set y0    [ord::dbu_to_microns [$core yMin]]
set x1    [ord::dbu_to_microns [$core xMax]]
set y1    [ord::dbu_to_microns [$core yMax]]

# ============================================================================
# Macro groups
# ============================================================================

# Every pin of both SRAMs lies on the west edge in R0, so MY and R180 face
# them east and R0 and MX face them west. One queue entry spans the eight
# 256x64 macros in bit order: the first four hold the group (bundle queue),
# the last four the captured operands (operand store).
set bundle_buffer {}
set queue_macros  {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend bundle_buffer [$inst getName] }
        fakeram_256x64    { lappend queue_macros [$inst getName] }
    }
}
set bundle_buffer [lsort -dictionary $bundle_buffer]
set queue_macros  [lsort -dictionary $queue_macros]
set bundle_queue  [lrange $queue_macros 0 3]
set operand_store [lrange $queue_macros 4 end]
foreach group {bundle_buffer bundle_queue operand_store} {
    if {[llength [set $group]] != 4} {
        error "macros: $group has [llength [set $group]] macros, expected 4"
    }
}

# ============================================================================
# Bundle column
# ============================================================================

# Four register files spread down the west edge, one per quarter, pins east.
set buffer_height 28.0
set quarter [expr {($y1 - $y0) / 4.0}]
set index 0
foreach name $bundle_buffer {
    set y [expr {$y0 + $index * $quarter + ($quarter - $buffer_height) / 2.0}]
    place_macro -macro_name $name -location [list $x0 $y] -orientation MY
    incr index
}

# ============================================================================
# Queue rows
# ============================================================================

# Bundle queue along the north edge and operand store along the south edge,
# each row two facing pairs around a pin channel, east of the fill corridor
# and west of the east strip that holds the issue output register.
set queue_width   16.72
set queue_height  42.0
set east_strip    12.0
set pin_channel   10.0
set halo          2.0
set back_gap      [expr {2 * $halo}]
set row_width     [expr {4 * $queue_width + 2 * $pin_channel + $back_gap}]
set row_x0        [expr {$x1 - $east_strip - $row_width}]
set pair_offsets  [list 0.0 \
                        [expr {$queue_width + $pin_channel}] \
                        [expr {2 * $queue_width + $pin_channel + $back_gap}] \
                        [expr {3 * $queue_width + 2 * $pin_channel + $back_gap}]]

# place_macro moves a macro by up to one M4 pitch to put its pins on tracks,
# so the north row is set one pitch low to stay inside the core.
set north_y [expr {$y1 - $queue_height - 0.048}]
set index 0
foreach name $bundle_queue offset $pair_offsets {
    set orientation [expr {$index % 2 == 0 ? "R180" : "MX"}]
    place_macro -macro_name $name -location [list [expr {$row_x0 + $offset}] $north_y] \
        -orientation $orientation
    incr index
}

set index 0
foreach name $operand_store offset $pair_offsets {
    set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list [expr {$row_x0 + $offset}] $y0] -orientation $orientation
    incr index
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Keep-outs and taps
# ============================================================================

# Rows are cut 2 um clear of every macro and capped with tap cells, which
# also serve as end caps.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

write_db $::env(FLOW_DIR)/2_2_macros.odb
