# ----------------------------------------------------------------------------
# check_abstract.tcl  LEF abstract read back against the final database
# ----------------------------------------------------------------------------
#
# openroad -exit -no_init scripts/check_abstract.tcl, with ABSTRACT_LEF
# naming the abstract, FLOW_DIR the flow folder, PLATFORM_DIR the platform
# and LEF_FILES the platform LEF files, of which only the technology LEF is
# read.

set failures {}

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-13s %s" $name $detail]
    } else {
        puts [format "FAIL  %-13s %s" $name $detail]
        lappend failures $name
    }
}

# Up to four names of a list, for a message
proc some {names} {
    return "[join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}]"
}

# Corners of a box in um, as text
proc microns {box unit} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / $unit}]
    }]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A script error fails the check with its message
set status [catch {

# ============================================================================
# Abstract in a fresh database
# ============================================================================

set tech_lef [lsearch -inline -glob $::env(LEF_FILES) *_tech_*]
read_lef $tech_lef
read_lef $::env(ABSTRACT_LEF)
set tech     [ord::get_db_tech]
set lef_unit [expr {double([$tech getDbUnitsPerMicron])}]

# Final database beside it, for the outline and the pins
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(FLOW_DIR)/6_final.odb
set block    [[$reference getChip] getBlock]
set db_unit  [expr {double([$block getDbUnitsPerMicron])}]
set design   [$block getName]
set die      [$block getDieArea]
set core     [$block getCoreArea]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "no macro $design in [file tail $::env(ABSTRACT_LEF)]"
}

# ============================================================================
# Outline
# ============================================================================

set size     [format "%.3f x %.3f" [expr {[$master getWidth] / $lef_unit}] [expr {[$master getHeight] / $lef_unit}]]
set die_size [format "%.3f x %.3f" [expr {[$die dx] / $db_unit}] [expr {[$die dy] / $db_unit}]]
verdict outline [expr {$size eq $die_size && [$master getType] eq "BLOCK"}] \
    "macro $design, class [$master getType], $size um, die $die_size um"

# ============================================================================
# Pins
# ============================================================================

set terms [$block getBTerms]
verdict "pin count" [expr {[llength [$master getMTerms]] == [llength $terms]}] \
    "[llength [$master getMTerms]] pins, [llength $terms] block terminals"

# Every terminal a pin with the same shapes and layers
set missing  {}
set moved    {}
set off_edge {}
set width    [$master getWidth]
set height   [$master getHeight]
set pin_shapes {}
foreach term $terms {
    set name [$term getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box $lef_unit]]
            lappend pin_shapes [list $name [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            if {[$term getSigType] ni {POWER GROUND}
                    && [$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                lappend off_edge $name
            }
        }
    }
    set expected {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] {*}[microns $box $db_unit]]
        }
    }
    if {![llength $shapes]} {
        lappend missing $name
    } elseif {[lsort $shapes] ne [lsort $expected]} {
        lappend moved $name
    }
}
verdict "pin shapes" [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "no pin or no shape: [some $missing]" : "every terminal has a pin with a shape"}]
verdict "pin places" [expr {![llength $moved]}] \
    [expr {[llength $moved] ? "layer or place differs from the database: [some $moved]" : "every pin on the layer and at the place of its terminal"}]
verdict "pin edges" [expr {![llength $off_edge]}] \
    [expr {[llength $off_edge] ? "signal pins off the outline: [some $off_edge]" : "every signal pin touches the outline"}]

# Supply pins on M9 at the feed points
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    set layers {}
    set count 0
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                incr count
            }
        }
    }
    set feed_points 0
    set term [$block findBTerm $net]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            incr feed_points [llength [$pin getBoxes]]
        }
    }
    verdict "pin $net" [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use
                               && [lsort -unique $layers] eq "M9" && $count == $feed_points && $count > 0}] \
        [expr {$mterm eq "NULL" ? "no pin $net" : "use [$mterm getSigType], $count shapes on [lsort -unique $layers], $feed_points feed points"}]
}

# ============================================================================
# Obstructions
# ============================================================================

set obstructions [dict create]
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
        dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Signal layers covered over the whole core
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {round($value / $db_unit * $lef_unit)}
}]
lassign $core_box cx0 cy0 cx1 cy1
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $cx0 && $y0 <= $cy0 && $x1 >= $cx1 && $y1 >= $cy1} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        lappend open_layers $layer
    }
}
verdict obstructions [expr {![llength $open_layers]}] \
    [expr {[llength $open_layers] ? "core not obstructed on [join $open_layers {, }]" : "core obstructed on M1 to M7, layers [join [dict keys $obstructions] { }]"}]

# No pin buried: no obstruction of its layer within spacing of it
set buried {}
foreach shape $pin_shapes {
    lassign $shape name layer box
    set spacing [$layer getSpacing]
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    if {![dict exists $obstructions [$layer getName]]} {
        continue
    }
    foreach obstruction [dict get $obstructions [$layer getName]] {
        if {[overlaps $grown $obstruction]} {
            lappend buried $name
            break
        }
    }
}
verdict clearance [expr {![llength $buried]}] \
    [expr {[llength $buried] ? "[llength [lsort -unique $buried]] pins under an obstruction: [some [lsort -unique $buried]]" : "[llength $pin_shapes] pin shapes clear of obstructions by their layer's spacing"}]

# ============================================================================
# Access from a parent
# ============================================================================

# One instance in a parent die, every signal pin on a net of its own, and
# the detailed router's pin access over them. The instance sits 11.52 um
# in, a multiple of every routing pitch, so that its pins lie on the
# parent's tracks.
set parent [odb::dbBlock_create [odb::dbChip_create [ord::get_db] $tech] parent]
set offset [expr {round(11.52 * $lef_unit)}]
$parent setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $offset}] [expr {$height + 2 * $offset}]]
set instance [odb::dbInst_create $parent $master block]
$instance setLocation $offset $offset
$instance setPlacementStatus FIRM
set connected 0
foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect [odb::dbNet_create $parent [[$iterm getMTerm] getName]]
        incr connected
    }
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
if {[catch {pin_access} access_message]} {
    verdict "pin access" 0 "detailed router: [lindex [split $access_message \n] 0]"
} else {
    verdict "pin access" 1 "the detailed router finds access to all $connected signal pins from a parent"
}

} message]
if {$status} {
    puts "FAIL check_abstract: [file tail $::env(ABSTRACT_LEF)]: [lindex [split $message \n] 0]"
    exit 1
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "FAIL check_abstract: [join $failures {, }]"
    exit 1
}
puts "PASS check_abstract: [file tail $::env(ABSTRACT_LEF)]"
