# ----------------------------------------------------------------------------
# congestion_dump.tcl  Global route congestion and macro boxes of a database
# ----------------------------------------------------------------------------

# Runs in an OpenROAD session with the GUI enabled (offscreen), since the
# routing congestion heat map is filled only there.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(ODB)

if {![grt::have_routes]} {
    error "congestion_dump: $::env(ODB) holds no global routes"
}
gui::dump_heatmap Routing $::env(DUMP)

set out [open $::env(DUMP).macros w]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro %.3f %.3f %.3f %.3f" \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $out
exit
