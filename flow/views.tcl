# ----------------------------------------------------------------------------
# views.tcl  LEF abstract and netlists of the routed block
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(FLOW_DIR)/6_final.odb

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set design   [$block getName]
set view_dir $::env(FLOW_DIR)/views
file mkdir $view_dir

# ============================================================================
# Netlists
# ============================================================================

# Taps, fillers and decaps have no signal pins. The logical netlist leaves
# them out, and the physical one keeps every cell and the supply connections.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal
        }
    }
    if {!$signal} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
puts "views: [llength $physical_only] physical-only cell types left out of $design.v"

# ============================================================================
# LEF abstract
# ============================================================================

# Text of a LEF written by the tool, the place of its obstruction section,
# and its rectangles by layer in database units. Given a core, only the
# rectangles that reach outside it are kept, except on the layers named.
proc read_abstract {file {core {}} {layers {}}} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        error "views: no obstruction section in $file"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set rectangles [dict create]
    foreach line [lrange [split [string range $text {*}$section] \n] 2 end-2] {
        if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
            dict set rectangles $layer {}
        } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
            set rectangle [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            if {$core ne "" && $layer ni $layers && [inside $rectangle $core]} {
                continue
            }
            dict lappend rectangles $layer $rectangle
        } else {
            error "views: unexpected obstruction line in $file: $line"
        }
    }
    return [list $text $section $rectangles]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Rectangles of a set less one window
proc subtract {rectangles window} {
    lassign $window wx0 wy0 wx1 wy1
    set result {}
    foreach rectangle $rectangles {
        if {![overlaps $rectangle $window]} {
            lappend result $rectangle
            continue
        }
        lassign $rectangle x0 y0 x1 y1
        if {$y0 < $wy0} { lappend result [list $x0 $y0 $x1 $wy0] }
        if {$wy1 < $y1} { lappend result [list $x0 $wy1 $x1 $y1] }
        set low  [expr {max($y0, $wy0)}]
        set high [expr {min($y1, $wy1)}]
        if {$x0 < $wx0} { lappend result [list $x0 $low $wx0 $high] }
        if {$wx1 < $x1} { lappend result [list $wx1 $low $x1 $high] }
    }
    return $result
}

# The whole die is obstructed on every layer that the block uses. This
# OpenROAD release covers the block's own pins with that obstruction too,
# which buries them for a router that honours it, so each routing layer is
# written again with a window around every pin on it.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.full
lassign [read_abstract $view_dir/$design.lef.full] text section covered
set obstructed [dict keys $covered]

# Windows: each pin shape grown by two track pitches of its layer. With
# one pitch the detailed router found no access point from a parent
# (DRT-0073 on bnd_data[0]).
set die [$block getDieArea]
set windows {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set grow  [expr {2 * [$layer getPitch]}]
            lappend windows [list [$term getName] [$layer getName] [list \
                [expr {max([$die xMin], [$box xMin] - $grow)}] \
                [expr {max([$die yMin], [$box yMin] - $grow)}] \
                [expr {min([$die xMax], [$box xMax] + $grow)}] \
                [expr {min([$die yMax], [$box yMax] + $grow)}]]]
        }
    }
}

# A window may hold metal of its own net only. The supply straps are taken
# with their nets, then this session's copy loses the routes of the pin
# nets and the straps, and the metal left is written as a detailed abstract.
set metal [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    dict lappend metal [[$box getTechLayer] getName] \
                        [list [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
            odb::dbSWire_destroy $wire
        }
    }
}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Inside the core only the feed points have windows, on their own layer
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set feed_layers {}
foreach window $windows {
    if {[inside [lindex $window 2] $core_box]} {
        lappend feed_layers [lindex $window 1]
    }
}
write_abstract_lef $view_dir/$design.lef.metal
dict for {layer rectangles} [lindex [read_abstract $view_dir/$design.lef.metal $core_box [lsort -unique $feed_layers]] 2] {
    foreach rectangle $rectangles {
        dict lappend metal $layer [list "" $rectangle]
    }
}

# Metal of another net inside a window stays obstructed, cut to the window,
# so that a parent router keeps its spacing from it. In run L three fill_out_
# pins had a signal wire of the core on M5 within their windows. The
# read-back below fails if such metal comes within spacing of a pin.
set foreign [dict create]
foreach window $windows {
    lassign $window name layer box
    if {![dict exists $metal $layer]} {
        continue
    }
    lassign $box wx0 wy0 wx1 wy1
    foreach shape [dict get $metal $layer] {
        lassign $shape owner rectangle
        if {$owner ne $name && [overlaps $rectangle $box]} {
            lassign $rectangle x0 y0 x1 y1
            dict lappend foreign $layer [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] \
                                              [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
        }
    }
}
set kept 0
dict for {layer rectangles} $foreign {
    incr kept [llength $rectangles]
}
puts "views: $kept shapes of other nets inside pin windows stay obstructed"

# The core stays one rectangle on every layer but M9, and the margins of the
# die around it take the windows of the edge pins.
set start [list \
    [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    [list [$die xMin]  [$die yMin]  [$core xMin] [$die yMax]] \
    [list [$core xMax] [$die yMin]  [$die xMax]  [$die yMax]] \
    [list [$core xMin] [$die yMin]  [$core xMax] [$core yMin]] \
    [list [$core xMin] [$core yMax] [$core xMax] [$die yMax]]]

set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set digits [expr {int(ceil(log10($dbu)))}]
set obstructions "\n  OBS\n"
foreach name $obstructed {
    append obstructions "    LAYER $name ;\n"
    set rectangles [dict get $covered $name]
    if {[[$tech findLayer $name] getType] eq "ROUTING"} {
        set rectangles $start
        foreach window [lsearch -all -inline -index 1 $windows $name] {
            set rectangles [subtract $rectangles [lindex $window 2]]
        }
        if {[dict exists $foreign $name]} {
            lappend rectangles {*}[lsort -unique [dict get $foreign $name]]
        }
    }
    foreach rectangle $rectangles {
        append obstructions "     RECT  [join [lmap value $rectangle {format %.${digits}f [expr {$value / $dbu}]}]] ;\n"
    }
}
append obstructions "  END\n"

set channel [open $view_dir/$design.lef w]
puts -nonewline $channel [string replace $text {*}$section $obstructions]
close $channel
puts "views: [llength $windows] pin windows on [llength [lsort -unique [lmap window $windows {lindex $window 1}]]] layers"
