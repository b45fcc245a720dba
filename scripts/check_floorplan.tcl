# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed database against floorplan and scan targets
# ----------------------------------------------------------------------------
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with FLOORPLAN_ODB and
# PLACED_ODB naming the databases (default: the flow's own).

set flow_dir      [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow/kallavesi_isu"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$flow_dir/2_1_floorplan.odb"}]
set placed_odb    [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$flow_dir/3_2_place.odb"}]
set place_script  flow/place.tcl

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

foreach file [list $floorplan_odb $placed_odb $place_script] {
    if {![file exists $file]} {
        puts "FAIL  inputs  $file is missing"
        exit 1
    }
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - 50.0) <= 1.0}] [format "%.1f%% of the core at the floorplan, target 50%%" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - 1.4) <= 0.05}] [format "core %.1f x %.1f um, aspect %.2f, target 1.4" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]

# Frozen outline (block specification, section 5.1): die 213.462 x 153.36 um,
# core inset by four rows, at most 33,000 um2 of die
set die [$block getDieArea]
set frozen_die  {0.0 0.0 213.462 153.36}
set frozen_core {1.08 1.08 212.382 152.28}
set die_um  [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set core_um [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set same 1
foreach have [concat $die_um $core_um] want [concat $frozen_die $frozen_core] {
    if {abs($have - $want) > 0.0005} {
        set same 0
    }
}
set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
verdict frozen_outline [expr {$same && $die_area <= 33000.0}] \
    [format "die %s, core %s um, die area %.1f um2, frozen die %s, core %s, at most 33,000 um2" \
        $die_um $core_um $die_area $frozen_die $frozen_core]

# ============================================================================
# Placed database
# ============================================================================

read_db $placed_odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set halo  [ord::microns_to_dbu 2.0]
set slack [ord::microns_to_dbu 0.1]

# Macro orientation and position
set facing_east {MY R180}
set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set name   [$inst getName]
    set pins   [expr {$orient in $facing_east ? "east" : "west"}]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        verdict "macro $name" [expr {$pins eq "east" && abs([$box xMin] - [$core xMin]) <= $slack}] \
            "$orient, pins $pins, west edge at [um [$box xMin]] um"
    } else {
        if {abs([$box yMax] - [$core yMax]) <= $slack} {
            dict lappend rows north $inst
        } elseif {abs([$box yMin] - [$core yMin]) <= $slack} {
            dict lappend rows south $inst
        } else {
            verdict "macro $name" 0 "not flush with the north or south core edge"
        }
    }
}
verdict "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros"
foreach row {north south} {
    set members {}
    if {[dict exists $rows $row]} {
        foreach inst [dict get $rows $row] {
            lappend members [list [[$inst getBBox] xMin] $inst]
        }
    }
    set pattern {}
    foreach item [lsort -integer -index 0 $members] {
        lappend pattern [expr {[[lindex $item 1] getOrient] in $facing_east ? "east" : "west"}]
    }
    verdict "$row row" [expr {$pattern eq {east west east west}}] "pins face $pattern, expected two facing pairs"
}

# Keep-outs
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set keep_x0 [expr {[$box xMin] - $halo + 1}]
    set keep_y0 [expr {[$box yMin] - $halo + 1}]
    set keep_x1 [expr {[$box xMax] + $halo - 1}]
    set keep_y1 [expr {[$box yMax] + $halo - 1}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $keep_x0 && [$cell xMin] < $keep_x1 &&
            [$cell yMax] > $keep_y0 && [$cell yMin] < $keep_y1} {
            incr intruders
        }
    }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

# Pin sides and layers
proc pin_place {term} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set pin   [lindex [$term getBPins] 0]
    set box   [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side inside
    if {$x <= [$die xMin] + 200} { set side west }
    if {$x >= [$die xMax] - 200} { set side east }
    if {$y <= [$die yMin] + 200} { set side south }
    if {$y >= [$die yMax] - 200} { set side north }
    return [list $side $layer $x $y]
}

set rules {
    {bnd_*       west  {M6}}
    {scan_*      west  {M6}}
    {test_mode   west  {M6}}
    {iss_*       east  {M4 M6}}
    {wb_*        east  {M4 M6}}
    {ld_*        east  {M4 M6}}
    {opc_*       east  {M4 M6}}
    {sts_*       east  {M4 M6}}
    {fill_in_*   north {M5 M7}}
    {fill_out_*  south {M5 M7}}
    {l2_*        north {M5 M7}}
    {core_*      south {M5 M7}}
}
set misplaced {}
set fill_in  {}
set fill_out {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$term getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [pin_place $term] side layer x y
    set matched 0
    foreach rule $rules {
        lassign $rule pattern want_side want_layers
        if {[string match $pattern $name]} {
            set matched 1
            if {$side ne $want_side || $layer ni $want_layers} {
                lappend misplaced "$name $side $layer"
            }
            break
        }
    }
    if {!$matched} {
        lappend misplaced "$name has no rule"
    }
    if {[string match fill_in_* $name]} {
        dict set fill_in [string range $name 8 end] $x
    }
    if {[string match fill_out_* $name]} {
        dict set fill_out [string range $name 9 end] $x
    }
}
verdict "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Fill bus order, span and alignment
set order [concat valid [lsort -dictionary [lsearch -all -inline [dict keys $fill_in] data*]] \
                        [lsort -dictionary [lsearch -all -inline [dict keys $fill_in] ctrl*]]]
set ascending 1
set aligned 1
set previous -1
foreach bit $order {
    set x [dict get $fill_in $bit]
    if {$x <= $previous} { set ascending 0 }
    if {![dict exists $fill_out $bit] || [dict get $fill_out $bit] != $x} { set aligned 0 }
    set previous $x
}
set span [um [expr {$previous - [dict get $fill_in valid]}]]
verdict "fill order" [expr {$ascending && [llength $order] == 529}] "[llength $order] bits ascending west to east"
verdict "fill span" [expr {$span <= 40.0}] [format "%.1f um, at most 40" $span]
verdict "fill alignment" $aligned "each fill_out bit at the x of its fill_in bit"

# Flops and chains
set plain 0
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQ* $master]} { incr plain }
    if {[string match SDFH* $master]} { dict set flops [$inst getName] $inst }
}
verdict "scan swap" [expr {$plain == 0 && [dict size $flops] > 0}] "[dict size $flops] scan flops, $plain plain flops left"

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set input [expr {[$gate findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    return ""
}

# Scan data may pass through buffers that repair added, so each hop follows
# the net through buffers and inverters to the next SI pin or scan_out.
proc next_hop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set mterm [[$iterm getMTerm] getName]
            if {$mterm eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set found [next_hop [$out getNet]]
                        if {$found ne ""} { return $found }
                    }
                }
            }
        }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} { return [list port [$term getName]] }
    }
    return ""
}

set lengths {}
set seen 0
set chain_ok 1
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set domains {}
    set end ""
    while {$net ne "NULL" && $count <= [dict size $flops]} {
        set hop [next_hop $net]
        if {$hop eq ""} { break }
        lassign $hop kind object
        if {$kind eq "port"} { set end $object; break }
        incr count
        dict set domains [clock_port $object] 1
        set net [[$object findITerm QN] getNet]
    }
    set domains [dict keys $domains]
    set ok [expr {$end eq "scan_out\[$chain\]" && [llength $domains] == 1}]
    if {$chain == 7} {
        set ok [expr {$ok && $domains eq "l2_clk"}]
    } else {
        set ok [expr {$ok && $domains eq "core_clk"}]
        lappend lengths $count
    }
    if {!$ok} { set chain_ok 0 }
    incr seen $count
    verdict "chain $chain" $ok "$count flops on $domains, ends at [expr {$end eq {} ? {nothing} : $end}]"
}
verdict "chain cover" [expr {$chain_ok && $seen == [dict size $flops]}] "$seen of [dict size $flops] scan flops on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict "chain balance" [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] "core chains $shortest to $longest flops, within 10%"

# Routing layers
set tech [[ord::get_db] getTech]
set high_signal {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_signal [$term getName] }
            }
        }
    }
}
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            dict set power_layers [[$box getTechLayer] getName] 1
        }
    }
}
verdict "signal layers" [expr {![llength $high_signal]}] "[llength $high_signal] signal pins above M7"
verdict "power layers" [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9]}] \
    "supply straps on [lsort [dict keys $power_layers]]"

set settings [read [open $place_script]]
set layer_setting [regexp -inline {set_routing_layers\s+-signal\s+(\S+)} $settings]
verdict "routing setting" [expr {[lindex $layer_setting 1] eq "M2-M7"}] "place.tcl routes signals on [lindex $layer_setting 1]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
