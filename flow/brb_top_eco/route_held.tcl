# -----------------------------------------------------------------------------
# route_held.tcl  Routes the ECO's nets with every other net held
# -----------------------------------------------------------------------------

# The router moves neighbours and trunks of a routed database even when their
# wires are fixed, so this scratch session reads the patched DEF and turns
# every other net's wires into special wires, which it only avoids. The new
# wiring is written out and spliced into the patched database afterwards.
set results $::env(ECO_RESULTS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $results/eco_netlist.def
source $results/route_plan.tcl
set block [ord::get_db_block]
set tech  [$block getTech]

# =============================================================================
# Held nets
# =============================================================================

proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set bounds [$via getBBox]
            set x [expr {[$shape xMin] - [$bounds xMin]}]
            set y [expr {[$shape yMin] - [$bounds yMin]}]
            foreach box [$via getBoxes] {
                odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set rerouted [dict create {*}[concat {*}[lmap name $eco_rerouted {list $name 1}]]]
set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $rerouted $name] || [dict exists $eco_taps $name]} {
        continue
    }
    incr shapes [hold_wire $net]
    $net setSpecial
    incr held
}
puts "route_held: $held nets held with $shapes wire shapes"

foreach name $eco_rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "route_held: FAIL no net $name"
        exit 1
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# =============================================================================
# Tapped nets
# =============================================================================

# A tapped net below M6 keeps its wires as they are, and the router only adds
# the branch to its new loads. One with wire above M5 (a clock leaf) would be
# routed anew, so it keeps its wires as special wires, leaves its old pins for
# this session and gains a pin on the wire shape where the branch starts.
proc above_eco_layers {net} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $::top_level} {
            return 1
        }
    }
    return 0
}

set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set branches {}
dict for {name entry} $eco_taps {
    lassign $entry shape loads
    set net [$block findNet $name]
    if {![above_eco_layers $net]} {
        continue
    }
    dict set branches $name 1
    hold_wire $net
    set kept [lmap load $loads {join $load /}]
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $kept} {
            $iterm disconnect
        }
    }
    set bterm [odb::dbBTerm_create $net "eco_tap_$name"]
    $bterm setIoType INPUT
    $bterm setSigType [$net getSigType]
    set pin [odb::dbBPin_create $bterm]
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}
puts "route_held: [dict size $branches] tapped nets reach above $::env(ECO_TOP_LAYER) and get a branch of their own"

# =============================================================================
# Routing up to the ECO's top layer
# =============================================================================

# M1 serves the pins of the spare gates, whose neighbouring inputs and output
# leave no room for line ends on M2 in the dense clusters
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER) -clock M2-$::env(ECO_TOP_LAYER)
global_route -verbose

# Held special wires meet the pins that a branch net leaves for the session,
# which the router reports too. Only a violation that touches a wire that
# it routed, on the same layer, counts.
proc new_violations {} {
    global eco_rerouted eco_taps block
    set routed_shapes {}
    foreach name [concat $eco_rerouted [dict keys $eco_taps]] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
            } else {
                set layers [[$shape getTechLayer] getName]
            }
            lappend routed_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layers]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set halo 1
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set violations 0
    set counted 0
    set kind ""
    set sources {}
    set ::violating {}
    while {[gets $report line] >= 0} {
        if {[regexp {violation type: (.*)} $line -> kind]} {
            continue
        }
        if {[regexp {srcs: (.*)} $line -> sources]} {
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            continue
        }
        incr violations
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        foreach routed $routed_shapes {
            lassign $routed rx1 ry1 rx2 ry2 layers
            if {$layer in $layers && [lindex $box 0] <= $rx2 + $halo && [lindex $box 2] >= $rx1 - $halo &&
                [lindex $box 1] <= $ry2 + $halo && [lindex $box 3] >= $ry1 - $halo} {
                incr counted
                foreach source $sources {
                    if {[regexp {^net:(.*)$} $source -> name]} {
                        dict set ::violating [string map {\\ {}} $name] 1
                    }
                }
                puts "route_held: violation $kind at ($x1, $y1) - ($x2, $y2) on $layer"
                break
            }
        }
    }
    close $report
    puts "route_held: $counted violations at the new wiring, of $violations reported"
    return $counted
}

# A violation at the new wiring that one call leaves gets two more calls,
# which start from the wiring as it is, with other seeds and wires let off
# the tracks. A tapped net below M6 at such a violation is then routed anew
# on the ECO's layers.
set seed 0
detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
while {[new_violations] > 0} {
    if {[incr seed] > 2} {
        puts "route_held: FAIL the new wiring has violations"
        exit 1
    }
    foreach name [dict keys $violating] {
        if {[dict exists $eco_taps $name] && ![dict exists $branches $name]} {
            odb::dbWire_destroy [[$block findNet $name] getWire]
            puts "route_held: tapped net $name is routed anew"
        }
    }
    global_route
    detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(ECO_TOP_LAYER) \
        -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -or_seed $seed -spread_off_track
}

# =============================================================================
# New wiring
# =============================================================================

# Each routed net's wire as a list of encoder steps; a tapped net's branch
# leaves out the session's own pin
set out [open $results/eco_wires.tcl w]
set missing {}
foreach name [concat $eco_rerouted [dict keys $eco_taps]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend missing $name
        continue
    }
    set steps {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            1 { lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            2 { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint] [$decoder getPointExt]] }
            6 { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
            7 { lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
            8 { lappend steps [list rect {*}[$decoder getRect]] }
            9 - 10 - 11 {}
            default {
                puts "route_held: FAIL net $name has wire step $opcode, which the splice does not take"
                exit 1
            }
        }
    }
    puts $out [list $name [expr {[dict exists $branches $name] ? "append" : "replace"}] $steps]
}
close $out
if {[llength $missing] > 0} {
    puts "route_held: FAIL no wire on [join $missing {, }]"
    exit 1
}
puts "route_held: [llength $eco_rerouted] nets routed, [dict size $eco_taps] tapped, written to eco_wires.tcl"
