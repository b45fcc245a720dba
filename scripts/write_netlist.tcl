# ----------------------------------------------------------------------------
# write_netlist.tcl  Scan netlist and chain table from a database
# ----------------------------------------------------------------------------
#
# openroad -exit -no_init scripts/write_netlist.tcl, with SCAN_ODB naming the
# database, SCAN_NETLIST the netlist to write and SCAN_CHAINS the table.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================

# Taps, fillers and decaps have no signal pins and no model, so they are
# left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal
        }
    }
    if {!$signal} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ============================================================================
# Chain trace
# ============================================================================

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Returns every scan input or scan_out port that a net reaches through
# buffers and inverters, each with the inversions on the way.
proc chain_loads {net parity} {
    set found {}
    set pending [list [list $net $parity]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} {
                lappend found [list port [$term getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$parity ^ ($kind eq "INV")}]]
                    }
                }
            }
        }
    }
    return $found
}

set table [open $::env(SCAN_CHAINS) w]
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set parity 0
    set status "no scan_in\[$chain\] net"
    set first ""
    set last ""
    while {$net ne "NULL"} {
        set loads [chain_loads $net $parity]
        if {[llength $loads] != 1} {
            set status "[llength $loads] scan loads after $length flops"
            foreach load $loads {
                lassign $load kind target
                puts "chain $chain: $kind [expr {$kind eq "port" ? $target : [$target getName]}]"
            }
            break
        }
        lassign [lindex $loads 0] kind target parity
        if {$kind eq "port"} {
            set status [expr {$target eq "scan_out\[$chain\]" ? "ok" : "ends at $target"}]
            break
        }
        if {$first eq ""} {
            set first [$target getName]
        }
        set last [$target getName]
        incr length
        set parity [expr {$parity ^ 1}]
        set net [[$target findITerm QN] getNet]
        if {$length > 100000} {
            set status "loop"
            break
        }
    }
    if {$net eq "NULL" && $status eq "ok"} {
        set status "open after $length flops"
    }
    incr on_chain $length
    puts $table [list $chain $length $parity $status $first $last]
    puts [format "chain %d: %5d flops, inversion %d, %s" $chain $length $parity $status]
}

set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flops
    }
}
puts $table [list total $flops $on_chain]
close $table
puts "scan flops: $flops in the database, $on_chain on chains"
