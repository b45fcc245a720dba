# ----------------------------------------------------------------------------
# pins.tcl  Port placement by edge and interface
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(FLOW_DIR)/2_2_macros.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1  [ord::dbu_to_microns [$die xMax]]
set die_y1  [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Ports of a bus in ascending bit order
proc bus_bits {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spreads ports evenly from low to high along one edge, cycling through the
# layers, each port on the nearest track of its layer.
proc place_edge_pins {names side layers low high} {
    global tech block die_x1 die_y1
    set count [llength $names]
    set step  [expr {($high - $low) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid  [$block findTrackGrid [$tech findLayer $layer]]
        set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
        set along [expr {$low + ($index + 0.5) * $step}]
        if {$side in {west east}} {
            lassign [$grid getGridPatternY 0] origin lines pitch
        } else {
            lassign [$grid getGridPatternX 0] origin lines pitch
        }
        set origin [ord::dbu_to_microns $origin]
        set pitch  [ord::dbu_to_microns $pitch]
        set along  [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]
        switch $side {
            west  { set location [list 0.1 $along]; set size [list 0.2 $width] }
            east  { set location [list [expr {$die_x1 - 0.1}] $along]; set size [list 0.2 $width] }
            south { set location [list $along 0.1]; set size [list $width 0.2] }
            north { set location [list $along [expr {$die_y1 - 0.1}]]; set size [list $width 0.2] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

# ============================================================================
# West edge
# ============================================================================

# Bundle input over the buffer column on M6, which is free above the macros;
# test ports in the middle of the edge.
set test_pins [concat scan_en test_mode [bus_bits {scan_in*}] [bus_bits {scan_out*}]]
set bundle_data [bus_bits {bnd_data*}]
set west_pins [concat bnd_valid bnd_ready [lrange $bundle_data 0 127] $test_pins [lrange $bundle_data 128 end]]
place_edge_pins $west_pins west M6 $core_y0 $core_y1

# ============================================================================
# East edge
# ============================================================================

# Group output beside the bundle queue row, captures beside the operand store
# row, feedback and status between them, alternating M4 and M6.
set east_pins [concat \
    [lreverse [bus_bits {opc_data*}]] \
    [lreverse [bus_bits {iss_operand*}]] \
    [bus_bits {ld_fill_tag*}] [bus_bits {ld_fill_valid*}] \
    [bus_bits {ld_miss_tag*}] [bus_bits {ld_miss\[*}] \
    [bus_bits {wb_reg*}] [bus_bits {wb_valid*}] \
    sts_error sts_idle iss_defer iss_replay iss_valid \
    [bus_bits {iss_group*}]]
place_edge_pins $east_pins east {M4 M6} $core_y0 $core_y1

# ============================================================================
# Fill bus, north in and south out
# ============================================================================

# Each fill bit enters and leaves at the same x, so its wire runs straight
# down on one layer. The 529 bits need a 40 um span on two layers; the span
# ends 5 um west of the queue rows.
set queue_x0 $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set queue_x0 [expr {min($queue_x0, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
    }
}
set fill_x1 [expr {$queue_x0 - 5.0}]
set fill_x0 [expr {$fill_x1 - 40.0}]

set fill_in  [concat fill_in_valid [bus_bits {fill_in_data*}] [bus_bits {fill_in_ctrl*}]]
set fill_out [concat fill_out_valid [bus_bits {fill_out_data*}] [bus_bits {fill_out_ctrl*}]]
place_edge_pins $fill_in  north {M5 M7} $fill_x0 $fill_x1
place_edge_pins $fill_out south {M5 M7} $fill_x0 $fill_x1

# ============================================================================
# Clocks and resets
# ============================================================================

# l2_clk and its reset enter just west of the fill span; core_clk and its
# reset at the middle of the south edge.
place_edge_pins {l2_clk l2_rst_n} north M5 [expr {$fill_x0 - 2.0}] $fill_x0
set middle [expr {($core_x0 + $core_x1) / 2.0}]
place_edge_pins {core_clk core_rst_n} south M5 [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# Every port must be placed
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]] || [[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pins: [$term getName] is not placed"
    }
}

write_db $::env(FLOW_DIR)/2_3_pins.odb
