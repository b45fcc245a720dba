# ----------------------------------------------------------------------------
# ir_split.tcl  Static drop of one rail split between the mesh and the layers below
# ----------------------------------------------------------------------------
#
# openroad -exit -no_init scripts/ir_split.tcl, with IR_DIR naming the
# sign-off run's ir folder, IR_NET the rail, IR_PART "full" or "ideal_mesh"
# and IR_OUT a scratch folder; run by scripts/ir_split.py.
#
# The block specification (section 5.4) shares the 2% static drop out as
# 0.8% for the M8 and M9 mesh and 1.2% for the layers below. The sign-off
# ir check gives the whole drop only. This script solves one rail with the
# database, resistances, feed points and instance powers of the ir check,
# read from the parameter lines of its script, either as they are (full)
# or with M8, V8 and M9 made ideal at 1e-6 ohm a square or a cut
# (ideal_mesh). The second is the drop of M7 and below; the difference
# between the two is the drop that the mesh adds.

set net  $::env(IR_NET)
set part $::env(IR_PART)
set here $::env(IR_DIR)
set out  $::env(IR_OUT)

# Parameter lines of the ir check's script for this rail
set script $here/$net.tcl
if {![file exists $script]} {
    error "ir_split: $script not found"
}
set channel [open $script]
namespace eval ::ir {}
set found {}
while {[gets $channel line] >= 0} {
    foreach name {volts ohms sources watts odb} {
        if {[string match "set ::so::$name *" $line]} {
            eval [string map {::so:: ::ir::} $line]
            lappend found $name
        }
    }
}
close $channel
if {[lsort $found] ne [lsort {volts ohms sources watts odb}]} {
    error "ir_split: $script lacks parameters, found only: $found"
}

set ideal [switch $part {
    full       {list}
    ideal_mesh {list M8 V8 M9}
    default    {error "ir_split: IR_PART must be full or ideal_mesh, not $part"}
}]

read_db $::ir::odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
dict for {layer ohms} $::ir::ohms {
    [$tech findLayer $layer] setResistance [expr {$layer in $ideal ? 1e-6 : $ohms}]
}
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::ir::volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::ir::watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $::ir::watts $name]
        incr powered
    }
}
if {$powered != [dict size $::ir::watts]} {
    error "ir_split: $powered of [dict size $::ir::watts] instances with power found"
}

# The rail is fed at the feed points only: its pins become wires, and one
# pin holds the feed point boxes.
set rail [$block findNet $net]
set wire [odb::dbSWire_create $rail ROUTED]
foreach port [$rail getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$rail getBTerms] 0]
set pin  [odb::dbBPin_create $port]
foreach source $::ir::sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

set voltages $out/${net}_$part.voltage.csv
analyze_power_grid -net $net -voltage_file $voltages

# Worst pin of the rail
set channel [open $voltages]
gets $channel header
set worst 0.0
set where ""
set count 0
while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {abs($volts - ($net eq "VSS" ? 0.0 : $::ir::volts))}]
    if {$drop > $worst} {
        set worst $drop
        set where "$inst/$term at ($x, $y)"
    }
    incr count
}
close $channel
if {$count == 0} {
    error "ir_split: no pin voltages in $voltages"
}
file delete $voltages
puts [format "ir_split: %s %s worst drop %.3f mV, %.3f%% of %s V, at %s (%d pins)" \
    $net $part [expr {$worst * 1000}] [expr {100 * $worst / $::ir::volts}] $::ir::volts $where $count]
