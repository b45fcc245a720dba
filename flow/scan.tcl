# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(FLOW_DIR)/2_4_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Flop swap
# ============================================================================

# scan_replace crashes on ASAP7, so every DFFHQN is rebuilt as the SDFH of
# the same drive and threshold in place. The reset synchronizers are
# DFFASRHQN and stay out of the swap. SDFH has only QN, so the data sense of
# every flop is kept.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# ============================================================================
# Placement for stitching
# ============================================================================

global_placement -density 0.60

# ============================================================================
# Clock domains
# ============================================================================

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set input [expr {[$gate findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    error "scan: [$flop getName] has no clock port"
}

set core_flops {}
set l2_flops   {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port $inst] {
        core_clk { lappend core_flops $inst }
        l2_clk   { lappend l2_flops $inst }
        default  { error "scan: [$inst getName] is clocked from [clock_port $inst]" }
    }
}

# ============================================================================
# Chains
# ============================================================================

# Orders flops in a snake through rows of 10 um, west to east and back.
proc snake_order {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / 10.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Joins the flops from scan_in[chain] to scan_out[chain], replacing the
# constant that the RTL ties the output to.
proc stitch_chain {chain flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            [$flop findITerm QN] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    $output disconnect
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }
    $output connect $previous
    puts "scan: chain $chain holds [llength $flops] flops"
}

# The l2_clk flops form chain 7 alone. The core_clk flops are cut into seven
# equal columns from west to east, one chain each.
stitch_chain 7 [snake_order $l2_flops]

set core_chains 7
set by_x {}
foreach flop $core_flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    set flops {}
    foreach item [lrange $by_x $first $last] {
        lappend flops [lindex $item 1]
    }
    stitch_chain $chain [snake_order $flops]
}

write_db $::env(FLOW_DIR)/3_1_scan.odb
