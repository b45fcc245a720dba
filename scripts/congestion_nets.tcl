# ----------------------------------------------------------------------------
# congestion_nets.tcl  Nets crossing the global route hot spots
# ----------------------------------------------------------------------------
#
# CONGESTION_ODB=... openroad -exit -no_init scripts/congestion_nets.tcl with
# LEF_FILES set. Writes ANALYSIS_DIR/congestion_nets_STAGE.rpt.

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set database     $::env(CONGESTION_ODB)
set analysis_dir [setting ANALYSIS_DIR build/analysis]
set threshold    [setting CONGESTION_THRESHOLD 85]
set stage        [file rootname [file tail $database]]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![grt::have_routes]} {
    error "congestion_nets: $database holds no global routes"
}

# ============================================================================
# Gcell usage
# ============================================================================

# The routing heat map of the congestion picture shows, for each gcell, the
# usage of the busier direction: tracks used over tracks available, summed
# over the layers of that direction. The same figure is read here from the
# global router's grid, which needs no GUI session.
set grid    [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set layers  {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
}

set usage [dict create]
set hot   [dict create]
set busy_direction [dict create]
for {set i 0} {$i < [llength $lines_x]} {incr i} {
    for {set j 0} {$j < [llength $lines_y]} {incr j} {
        set capacity {HORIZONTAL 0.0 VERTICAL 0.0}
        set used     {HORIZONTAL 0.0 VERTICAL 0.0}
        foreach layer $layers {
            set direction [$layer getDirection]
            dict set capacity $direction [expr {[dict get $capacity $direction] + [$grid getCapacity $layer $i $j]}]
            dict set used $direction [expr {[dict get $used $direction] + [$grid getUsage $layer $i $j]}]
        }
        set value 0.0
        set busiest -
        foreach direction {HORIZONTAL VERTICAL} {
            if {[dict get $capacity $direction] > 0} {
                set share [expr {100.0 * [dict get $used $direction] / [dict get $capacity $direction]}]
                if {$share > $value} {
                    set value $share
                    set busiest $direction
                }
            }
        }
        dict set usage "$i,$j" $value
        if {$value >= $threshold} {
            dict set hot "$i,$j" $value
            dict set busy_direction "$i,$j" $busiest
        }
    }
}
if {[tcl::mathop::+ {*}[dict values $usage]] == 0} {
    error "congestion_nets: the global route grid of $database has no usage"
}

# ============================================================================
# Hot spots
# ============================================================================

# About 45% of the gcells of a routed block of this size run at 85% or
# more, and touching hot gcells join into one region that covers most of
# the die. Hot spots are therefore found on windows of several gcells: a
# window is hot when its mean usage reaches 90%, and hot windows that
# touch, corners included, form one hot spot.
set window_um [setting CONGESTION_WINDOW 10]
set span [expr {max(1, round($window_um * $dbu / double([lindex $lines_x 1] - [lindex $lines_x 0])))}]
set window_sum   [dict create]
set window_count [dict create]
dict for {key value} $usage {
    lassign [split $key ,] i j
    set window "[expr {$i / $span}],[expr {$j / $span}]"
    dict set window_sum $window [expr {[dict exists $window_sum $window] ? [dict get $window_sum $window] + $value : $value}]
    dict incr window_count $window
}
set window_mean [dict map {window sum} $window_sum {expr {$sum / [dict get $window_count $window]}}]
set spot_threshold [setting CONGESTION_SPOT 90]
set hot_windows [dict filter $window_mean script {window mean} {expr {$mean >= $spot_threshold}}]

set spots {}
set seen [dict create]
foreach window [dict keys $hot_windows] {
    if {[dict exists $seen $window]} {
        continue
    }
    set members {}
    set pending [list $window]
    dict set seen $window 1
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend members $current
        lassign [split $current ,] i j
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set next "[expr {$i + $di}],[expr {$j + $dj}]"
                if {[dict exists $hot_windows $next] && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend pending $next
                }
            }
        }
    }
    lappend spots $members
}
set spots [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $spots]

# Hot gcells of each hot spot
set spot_cells {}
foreach members $spots {
    set windows [dict create]
    foreach window $members {
        dict set windows $window 1
    }
    lappend spot_cells [lsearch -all -inline -not [lmap key [dict keys $hot] {
        lassign [split $key ,] i j
        expr {[dict exists $windows "[expr {$i / $span}],[expr {$j / $span}]"] ? $key : ""}
    }] {}]
}

# Band between the queue rows: above the south row of fakeram_256x64
# macros, below the north row, over their width
set queue_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend queue_boxes [$inst getBBox]
    }
}
if {![llength $queue_boxes]} {
    error "congestion_nets: no fakeram_256x64 macro in $database"
}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set band_x0 [tcl::mathfunc::min {*}[lmap box $queue_boxes {$box xMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $queue_boxes {$box xMax}]]
set band_y0 [tcl::mathfunc::max {*}[lmap box $queue_boxes {expr {[$box yMax] < $die_middle ? [$box yMax] : 0}}]]
set band_y1 [tcl::mathfunc::min {*}[lmap box $queue_boxes {expr {[$box yMin] > $die_middle ? [$box yMin] : 1e12}}]]

proc in_band {key} {
    global lines_x lines_y band_x0 band_x1 band_y0 band_y1
    lassign [split $key ,] i j
    set x [expr {([lindex $lines_x $i] + [lindex $lines_x [expr {min($i + 1, [llength $lines_x] - 1)}]]) / 2}]
    set y [expr {([lindex $lines_y $j] + [lindex $lines_y [expr {min($j + 1, [llength $lines_y] - 1)}]]) / 2}]
    return [expr {$x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0 && $y <= $band_y1}]
}

# ============================================================================
# Nets in the hot gcells
# ============================================================================

# The last grid line at or below a coordinate
proc grid_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

# Each net's route guides, as the hot gcells that they cover
set crossed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set cells [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set i0 [grid_index $lines_x [$box xMin]]
        set i1 [grid_index $lines_x [expr {max([$box xMin], [$box xMax] - 1)}]]
        set j0 [grid_index $lines_y [$box yMin]]
        set j1 [grid_index $lines_y [expr {max([$box yMin], [$box yMax] - 1)}]]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                if {[dict exists $hot "$i,$j"]} {
                    dict set cells "$i,$j" 1
                }
            }
        }
    }
    if {[dict size $cells]} {
        dict set crossed [$net getName] [dict keys $cells]
    }
}

# ============================================================================
# Net types
# ============================================================================

# Nets on the clock trees
set clock_nets [dict create]
foreach clock {core_clk l2_clk} {
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [$inst findITerm Y]
            } elseif {[regexp {^ICG} $master]} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Kinds of start and end of the logic around a net
set kind_bits {
    fill         1
    queue_macro  2
    bundle_macro 4
    scoreboard   8
    decision     16
    scan         32
    control      64
    feedback     128
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc module_of {name} {
    return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : ""}]
}

# Kind of a register, macro or port at either end of the logic
proc cell_kind {inst pin} {
    global kind_bits
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        return [dict get $kind_bits queue_macro]
    }
    if {$master eq "fakeregfile_64x64"} {
        return [dict get $kind_bits bundle_macro]
    }
    if {$pin eq "SI"} {
        return [dict get $kind_bits scan]
    }
    if {[regexp {^DFFASR} $master]} {
        return [dict get $kind_bits control]
    }
    switch [module_of [$inst getName]] {
        u_fill_pass  {return [dict get $kind_bits fill]}
        u_scoreboard {return [dict get $kind_bits scoreboard]}
        u_decision   {return [dict get $kind_bits decision]}
        u_feedback_in {return [dict get $kind_bits feedback]}
    }
    return 0
}

proc port_kind {name} {
    global kind_bits
    if {[string match fill_* $name]} {
        return [dict get $kind_bits fill]
    }
    if {[regexp {^(scan_|test_mode|.*rst_n)} $name]} {
        return [dict get $kind_bits control]
    }
    if {[regexp {^(wb_|ld_)} $name]} {
        return [dict get $kind_bits feedback]
    }
    return 0
}

# Kinds of the registers, macros and ports whose logic drives a net
proc source_kinds {net} {
    global source_memo
    set name [$net getName]
    if {[info exists source_memo($name)]} {
        return $source_memo($name)
    }
    set source_memo($name) 0
    set kinds 0
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set kinds [expr {$kinds | [port_kind [$term getName]]}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
            set kinds [expr {$kinds | [cell_kind $inst Q]}]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set kinds [expr {$kinds | [source_kinds [$input getNet]]}]
            }
        }
    }
    set source_memo($name) $kinds
    return $kinds
}

# Kinds of the registers, macros and ports that a net's logic reaches
proc sink_kinds {net} {
    global sink_memo
    set name [$net getName]
    if {[info exists sink_memo($name)]} {
        return $sink_memo($name)
    }
    set sink_memo($name) 0
    set kinds 0
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            set kinds [expr {$kinds | [port_kind [$term getName]]}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
            set kinds [expr {$kinds | [cell_kind $inst [[$iterm getMTerm] getName]]}]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set kinds [expr {$kinds | [sink_kinds [$output getNet]]}]
            }
        }
    }
    set sink_memo($name) $kinds
    return $kinds
}

proc net_type {net} {
    global clock_nets kind_bits
    if {[dict exists $clock_nets [$net getName]]} {
        return "clock"
    }
    dict with kind_bits {}
    set from [source_kinds $net]
    set to   [sink_kinds $net]
    if {($from | $to) & $fill} {
        return "fill bus"
    }
    if {$from & $queue_macro} {
        return "replay read data"
    }
    if {$to & $queue_macro} {
        return "queue write data"
    }
    if {($from | $to) & $bundle_macro} {
        return "bundle buffer data"
    }
    if {($from & $scoreboard) && ($to & $decision)} {
        return "scoreboard lookup"
    }
    if {($from & $feedback) && ($to & $scoreboard)} {
        return "scoreboard wakeup"
    }
    if {$to & $scoreboard} {
        return "scoreboard update"
    }
    if {$to == $scan} {
        return "scan chain"
    }
    if {$from == $control} {
        return "scan, test and reset"
    }
    return "other, into [regsub { \(logic\)$} [driving_module $net] {}]"
}

# ============================================================================
# Driving module
# ============================================================================

# Synthesized logic and repair buffers carry no module prefix. They count
# for the module of the nearest named register, macro or port that they
# feed, found as {distance module}.
proc downstream_module {inst} {
    global downstream_memo
    set name [$inst getName]
    if {[info exists downstream_memo($name)]} {
        return $downstream_memo($name)
    }
    set downstream_memo($name) {1000000 "(unattributed)"}
    set best {1000000 "(unattributed)"}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        foreach term [$net getBTerms] {
            set candidate [list 1 "port [regsub {\[.*$} [$term getName] {}]"]
            if {[lindex $candidate 0] < [lindex $best 0]} {
                set best $candidate
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set module [module_of [$load getName]]
            if {$module ne ""} {
                set candidate [list 1 $module]
            } elseif {[is_sequential $load]} {
                continue
            } else {
                lassign [downstream_module $load] distance module
                set candidate [list [expr {$distance + 1}] $module]
            }
            if {[lindex $candidate 0] < [lindex $best 0]} {
                set best $candidate
            }
        }
    }
    set downstream_memo($name) $best
    return $best
}

proc driving_module {net} {
    global clock_nets
    if {[dict exists $clock_nets [$net getName]]} {
        return "clock tree"
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return "port [regsub {\[.*$} [$term getName] {}]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set module [module_of [$inst getName]]
            if {$module ne ""} {
                return $module
            }
            return "[lindex [downstream_module $inst] 1] (logic)"
        }
    }
    return "(undriven)"
}

set net_figures [dict create]
dict for {name cells} $crossed {
    set net [$block findNet $name]
    dict set net_figures $name [list [driving_module $net] [net_type $net]]
}

# ============================================================================
# Report
# ============================================================================

file mkdir $analysis_dir
set report_file $analysis_dir/congestion_nets_$stage.rpt
set out [open $report_file w]

proc say {line} {
    puts $::out $line
    puts $line
}

proc um {value} {
    return [format "%.1f" [expr {double($value) / $::dbu}]]
}

# Nets and gcell crossings by driving module and by net type over a set of
# hot gcells
proc net_tables {keys} {
    global crossed net_figures
    set wanted [dict create]
    foreach key $keys {
        dict set wanted $key 1
    }
    set by_module [dict create]
    set by_type   [dict create]
    set by_net    [dict create]
    set total 0
    dict for {name cells} $crossed {
        set count 0
        foreach key $cells {
            if {[dict exists $wanted $key]} {
                incr count
            }
        }
        if {!$count} {
            continue
        }
        lassign [dict get $net_figures $name] module type
        dict update by_module $module entry {
            lassign [expr {[info exists entry] ? $entry : {0 0}}] nets crossings
            set entry [list [incr nets] [incr crossings $count]]
        }
        dict update by_type $type entry {
            lassign [expr {[info exists entry] ? $entry : {0 0}}] nets crossings
            set entry [list [incr nets] [incr crossings $count]]
        }
        dict set by_net $name $count
        incr total $count
    }
    foreach {title table} [list "driving module" $by_module "net type" $by_type] {
        say [format "  %-36s %7s %10s %7s" $title nets crossings share]
        set rows [lsort -integer -decreasing -index 2 [lmap {key value} $table {list $key {*}$value}]]
        foreach row [lrange $rows 0 11] {
            lassign $row key nets crossings
            say [format "  %-36s %7d %10d %6.1f%%" $key $nets $crossings [expr {100.0 * $crossings / max($total, 1)}]]
        }
        if {[llength $rows] > 12} {
            set rest [tcl::mathop::+ {*}[lmap row [lrange $rows 12 end] {lindex $row 2}]]
            say [format "  %-36s %7s %10d %6.1f%%" "[expr {[llength $rows] - 12}] others" "" $rest \
                [expr {100.0 * $rest / max($total, 1)}]]
        }
        say ""
    }
    return $by_net
}

set grid_x [llength $lines_x]
set grid_y [llength $lines_y]
set over 0
foreach value [dict values $hot] {
    if {$value >= 100} {
        incr over
    }
}
say "Global route hot spots of $stage: gcells at or above $threshold% usage in the"
say "routing heat map, and the nets whose route guides cross them. A crossing is"
say "one net in one hot gcell. Logic without a module prefix counts for the"
say "nearest named register, macro or port that it feeds, marked (logic)."
say ""
say [format "%d x %d gcells of %.2f x %.2f um, %d (%.1f%%) at or above %d%%, %d at or above 100%%, %d hot spots" \
    $grid_x $grid_y [expr {([lindex $lines_x 1] - [lindex $lines_x 0]) / double($dbu)}] \
    [expr {([lindex $lines_y 1] - [lindex $lines_y 0]) / double($dbu)}] [dict size $hot] \
    [expr {100.0 * [dict size $hot] / [dict size $usage]}] $threshold $over [llength $spots]]
say [format "Band between the queue rows: x %s to %s um, y %s to %s um" \
    [um $band_x0] [um $band_x1] [um $band_y0] [um $band_y1]]

# Usage map
set windows_x [expr {([llength $lines_x] + $span - 1) / $span}]
set windows_y [expr {([llength $lines_y] + $span - 1) / $span}]
say ""
say [format "Mean usage of each %.1f um window in tens of percent (9 for 90%% to 99%%, # for 100%%" \
    [expr {$span * ([lindex $lines_x 1] - [lindex $lines_x 0]) / double($dbu)}]]
say "and over), north up; windows of the band between the queue rows in brackets"
for {set wj [expr {$windows_y - 1}]} {$wj >= 0} {incr wj -1} {
    set row ""
    for {set wi 0} {$wi < $windows_x} {incr wi} {
        set mean [dict get $window_mean "$wi,$wj"]
        set mark [expr {$mean >= 100 ? "#" : int($mean / 10)}]
        set key "[expr {min($wi * $span + $span / 2, [llength $lines_x] - 1)}],[expr {min($wj * $span + $span / 2, [llength $lines_y] - 1)}]"
        if {[in_band $key]} {
            append row "\[$mark\]"
        } else {
            append row " $mark "
        }
    }
    say [format "%6.1f %s" [um [lindex $lines_y [expr {$wj * $span}]]] $row]
}

# Hot spots
say ""
say "Hot spots (windows with a mean usage of $spot_threshold% or more), largest first"
say [format "%5s %8s %7s %8s %8s  %-30s %-9s %s" spot windows gcells peak mean "location (um)" "in band" "busier direction"]
for {set s 0} {$s < [llength $spots]} {incr s} {
    set members [lindex $spots $s]
    set cells [lindex $spot_cells $s]
    set values [lmap key $cells {dict get $hot $key}]
    set means [lmap window $members {dict get $window_mean $window}]
    set wis [lmap window $members {lindex [split $window ,] 0}]
    set wjs [lmap window $members {lindex [split $window ,] 1}]
    set x0 [lindex $lines_x [expr {[tcl::mathfunc::min {*}$wis] * $span}]]
    set y0 [lindex $lines_y [expr {[tcl::mathfunc::min {*}$wjs] * $span}]]
    set x1 [lindex $lines_x [expr {min(([tcl::mathfunc::max {*}$wis] + 1) * $span, [llength $lines_x] - 1)}]]
    set y1 [lindex $lines_y [expr {min(([tcl::mathfunc::max {*}$wjs] + 1) * $span, [llength $lines_y] - 1)}]]
    set band [llength [lsearch -all [lmap key $cells {in_band $key}] 1]]
    set directions [lmap key $cells {dict get $busy_direction $key}]
    set horizontal [llength [lsearch -all $directions HORIZONTAL]]
    say [format "%5d %8d %7d %7.1f%% %7.1f%%  %-30s %-9s H %d, V %d" $s [llength $members] [llength $cells] \
        [tcl::mathfunc::max 0 {*}$values] [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
        "x [um $x0]-[um $x1], y [um $y0]-[um $y1]" "[expr {[llength $cells] ? 100 * $band / [llength $cells] : 0}]%" \
        $horizontal [expr {[llength $cells] - $horizontal}]]
}

# Band between the queue rows
set band_keys [lsearch -all -inline -not [lmap key [dict keys $hot] {expr {[in_band $key] ? $key : ""}}] {}]
say ""
say "Hot gcells in the band between the queue rows: [llength $band_keys]"
say ""
set by_net [net_tables $band_keys]
say "  Nets with the most crossings in the band"
say [format "  %-60s %9s  %-28s %s" net crossings module type]
foreach row [lrange [lsort -integer -decreasing -index 1 [lmap {key value} $by_net {list $key $value}]] 0 14] {
    lassign $row name count
    lassign [dict get $net_figures $name] module type
    say [format "  %-60s %9d  %-28s %s" $name $count $module $type]
}

# Largest hot spots
for {set s 0} {$s < min(5, [llength $spots])} {incr s} {
    say ""
    say "Hot spot $s, [llength [lindex $spot_cells $s]] hot gcells"
    say ""
    net_tables [lindex $spot_cells $s]
}

# All hot gcells
say ""
say "All hot gcells"
say ""
net_tables [dict keys $hot]

close $out
puts "congestion_nets: written $report_file"
