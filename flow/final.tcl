# ----------------------------------------------------------------------------
# final.tcl  Fill, supply connection, final database and GDS
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
# FINAL_SOURCE names another database of the flow folder, such as
# 5_2_route.odb when the ECOs have not run. It is set by hand, outside make.
set source_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_vt.odb"}]
read_db $::env(FLOW_DIR)/$source_db
puts "final: from $source_db"

set block [ord::get_db_block]
set design [$block getName]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers of every threshold close each row. Decap cells are left out,
# because their metal can break spacing to the finished routes.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Supply pins at the feed points
# ============================================================================

# The grid leaves a pin over the whole of every M9 strap. The pins are cut
# back to the feed points of the assumed bump map, 16 um bumps on a 50 um
# grid from (25, 25) um with VDD and VSS alternating, so that the drop
# across the mesh is counted. A bump lands on every M9 strap of its rail
# whose centre lies under it: the straps are 2.0 um wide at a pitch of
# 4.4 um for each rail, so three or four of them. Run I fed only the one
# nearest the bump's centre, and its drop was 2.30% on VDD against 2%.
set tech      [ord::get_db_tech]
set m9        [$tech findLayer M9]
set bump_size [ord::microns_to_dbu 16.0]
set die       [$block getDieArea]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

set feed_points 0
set bumps 0
for {set column 0} {[set bump_x [ord::microns_to_dbu [expr {25.0 + 50.0 * $column}]]] < [$die xMax]} {incr column} {
    for {set row 0} {[set bump_y [ord::microns_to_dbu [expr {25.0 + 50.0 * $row}]]] < [$die yMax]} {incr row} {
        set net [$block findNet [expr {($column + $row) % 2 ? "VSS" : "VDD"}]]
        set y_low  [expr {max([$die yMin], $bump_y - $bump_size / 2)}]
        set y_high [expr {min([$die yMax], $bump_y + $bump_size / 2)}]
        set straps {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m9} {
                    continue
                }
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {abs($centre - $bump_x) <= $bump_size / 2
                        && [$box yMin] <= $y_low && [$box yMax] >= $y_high} {
                    dict set straps [$box xMin] [$box xMax]
                }
            }
        }
        if {[dict size $straps] == 0} {
            error "final: [$net getName] has no M9 strap under the bump at column $column, row $row"
        }
        dict for {x_low x_high} $straps {
            set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
            odb::dbBox_create $pin $m9 $x_low $y_low $x_high $y_high
            $pin setPlacementStatus FIRM
            incr feed_points
        }
        incr bumps
    }
}
puts "final: $feed_points supply feed points on M9 under $bumps bumps"

# ============================================================================
# Database, DEF and netlist
# ============================================================================

write_db  $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def

set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(FLOW_DIR)/6_final.v

# ============================================================================
# GDS
# ============================================================================

# KLayout reads the LEF files named in the technology file relative to the
# DEF's folder, and streams a GDS without vias if it cannot find them, so the
# technology file is written there with relative paths.
set template [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $::env(LEF_FILES) {
    set relative [exec realpath --relative-to=$::env(FLOW_DIR) $lef]
    append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set lyt_file $::env(FLOW_DIR)/6_final.lyt
set output [open $lyt_file w]
puts -nonewline $output $technology
close $output

# Cells stay instances of the kit's cell layouts. The fakeram and fakeregfile
# macros have no layout in the kit, so they stream as empty cells.
set cell_gds {}
foreach vt {L R SL} {
    lappend cell_gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set stream_log $::env(FLOW_DIR)/logs/6_final_stream.log
set status [catch {
    exec klayout -zz \
        -rd design_name=$design \
        -rd in_def=$::env(FLOW_DIR)/6_final.def \
        -rd in_files=[join $cell_gds " "] \
        -rd seal_file= \
        -rd out_file=$::env(FLOW_DIR)/6_final.gds \
        -rd tech_file=$lyt_file \
        -rd layer_map= \
        -r $flow_home/util/def2stream.py > $stream_log 2>@1
} message]
if {$status} {
    error "final: GDS stream failed, see $stream_log: $message"
}
puts "final: [file size $::env(FLOW_DIR)/6_final.gds] bytes of GDS"

report_design_area
