# ----------------------------------------------------------------------------
# integration_dump.tcl  Outline, macros, regions and pins of a database
# ----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

# ============================================================================
# Outline
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "block [$block getName]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# ============================================================================
# Macros and placement regions
# ============================================================================

set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr macros
}

set regions 0
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [$region getName] [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    incr regions
}

# ============================================================================
# Signal pins
# ============================================================================

# Supply pins lie on M9 inside the die, not on its edges
set pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr pins
        }
    }
}
close $out

if {$pins == 0} {
    error "integration_dump: no placed signal pins in $::env(ODB)"
}
puts "integration_dump: $macros macros, $regions regions, $pins pin shapes"
