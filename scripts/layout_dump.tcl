# ----------------------------------------------------------------------------
# layout_dump.tcl  Instance boxes of a database for the layout picture
# ----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(DUMP) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {[string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        continue
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
