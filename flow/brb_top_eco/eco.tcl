# -----------------------------------------------------------------------------
# eco.tcl  Functional ECO on the released top's routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(ECO_FLOW)/../brb_top/wire_rc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

source $::env(ECO_PLAN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]

proc eco_fail {message} {
    puts "eco: $message"
    exit 1
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        eco_fail "no master $name"
    }
    return $master
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Each net's pins, to find afterwards the nets that the ECO changed
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# =============================================================================
# Start
# =============================================================================

set start_instances {}
foreach inst [$block getInsts] {
    dict set start_instances [$inst getName] [list [$inst getLocation] [$inst getOrient] \
                                                   [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_signature $net]
}
puts "eco: start with [dict size $start_instances] instances and [dict size $start_nets] nets"

# Fill cells that no new cell needs are put back as they were
set start_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
        lappend start_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# =============================================================================
# Netlist edits
# =============================================================================

# Nets that the copied cones read, by their drivers in the database
set nets {}
foreach leaf $eco_leaves {
    lassign $leaf name kind owner pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL"} {
            eco_fail "no port $owner"
        }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
            eco_fail "no instance $owner"
        }
        set net [[find_iterm $inst $pin] getNet]
    }
    if {$net eq "NULL"} {
        eco_fail "$owner $pin drives no net"
    }
    dict set nets $name $net
}

proc plan_net {name} {
    upvar 1 nets nets block block
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
            eco_fail "net $name exists already"
        }
        dict set nets $name $net
    }
    return [dict get $nets $name]
}

set added {}
foreach cell [concat $eco_cells $eco_registers] {
    lassign $cell name master_name connections
    set inst [odb::dbInst_create $block [find_master $master_name] $name]
    if {$inst eq "NULL"} {
        eco_fail "instance $name exists already"
    }
    foreach {pin net_name} $connections {
        [find_iterm $inst $pin] connect [plan_net $net_name]
    }
    lappend added $inst
}

set rewired {}
foreach entry $eco_rewired {
    lassign $entry owner pin net_name
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        eco_fail "no instance $owner to rewire"
    }
    set iterm [find_iterm $inst $pin]
    $iterm disconnect
    $iterm connect [plan_net $net_name]
    lappend rewired $inst
}
puts "eco: [llength $added] cells added, [llength $rewired] inputs rewired"

# =============================================================================
# Placement
# =============================================================================

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Every new cell goes to the mean of the pins that it is wired to, the
# existing ones fixed, in rounds from the mean of all of them
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach net [dict values $nets] {
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $added [$iterm getInst]] < 0} {
            lassign [pin_point $iterm] x y
            set fixed_x [expr {$fixed_x + $x}]
            set fixed_y [expr {$fixed_y + $y}]
            incr fixed_count
        }
    }
}
set center [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
foreach inst $added {
    dict set place $inst $center
}

proc spread {movable} {
    upvar 1 place place
    for {set round 0} {$round < 40} {incr round} {
        foreach inst $movable {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $place $other_inst]} {
                        lassign [dict get $place $other_inst] x y
                    } else {
                        lassign [pin_point $other] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
}
spread $added

# =============================================================================
# Clock leaves
# =============================================================================

# Each group of new flip-flops, such as one counter, takes the leaf net of the
# flip-flop of its clock nearest to the group, so that the group has no skew
# of its own. A leaf takes at most one group of eight, so that its slew grows
# little.
set leaf_limit 8
set peers {}
foreach name $eco_clock_peers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no clock peer $name"
    }
    lassign [pin_point [find_iterm $inst CLK]] peer_x peer_y
    lappend peers [list $peer_x $peer_y [[find_iterm $inst CLK] getNet]]
}
set clock_nets {}
foreach group $eco_register_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $group {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            eco_fail "no new flip-flop $name"
        }
        lassign [dict get $place $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best inf
    foreach peer $peers {
        lassign $peer peer_x peer_y net
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        set taken [expr {[dict exists $clock_nets [$net getName]] ? [dict get $clock_nets [$net getName]] : 0}]
        if {$distance < $best && $taken + [llength $group] <= $leaf_limit} {
            set best $distance
            set best_net $net
        }
    }
    if {$best == inf} {
        eco_fail "no clock leaf left for the group of [lindex $group 0]"
    }
    # The group sits among the leaf's own flip-flops
    set sink_x 0.0
    set sink_y 0.0
    set sinks 0
    foreach iterm [$best_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lassign [pin_point $iterm] sx sy
            set sink_x [expr {$sink_x + $sx}]
            set sink_y [expr {$sink_y + $sy}]
            incr sinks
        }
    }
    foreach name $group {
        set inst [$block findInst $name]
        [find_iterm $inst CLK] connect $best_net
        dict set place $inst [list [expr {$sink_x / $sinks}] [expr {$sink_y / $sinks}]]
        dict incr clock_nets [$best_net getName]
    }
}

# The other new cells follow the flip-flops to their places
set registers {}
foreach cell $eco_registers {
    lappend registers [$block findInst [lindex $cell 0]]
}
set logic {}
foreach inst $added {
    if {[lsearch -exact $registers $inst] < 0} {
        lappend logic $inst
    }
}
spread $logic

foreach inst $added {
    lassign [dict get $place $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Only the new cells may move
proc legalize {} {
    global block start_instances
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {200 100}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize

dict for {name count} $clock_nets {
    puts "eco: $count new flip-flops on $name"
}

global_connect

# =============================================================================
# Timing repair
# =============================================================================

# Repair works on the ECO's own nets and cells alone: every other cell keeps
# its size and place, and every other net its wires
set eco_net_names {}
foreach net [dict values $nets] {
    dict set eco_net_names [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $eco_net_names [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set held_instances {}
foreach inst [$block getInsts] {
    if {[dict exists $start_instances [$inst getName]]} {
        lappend held_instances [$inst getName]
    }
}
set_dont_touch $held_instances
set_dont_touch $held_nets

estimate_parasitics -placement
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

repair_design_helper
repair_timing_helper -setup -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing_helper -hold -skip_cell_moves -skip_placing_again
unset_dont_touch $held_instances
unset_dont_touch $held_nets
legalize

estimate_parasitics -placement
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# =============================================================================
# Routing
# =============================================================================

# Nets whose pins changed or moved lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets to route"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
               -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                   -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas

set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $start_instances [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fill_back 0
foreach fill $start_fill {
    lassign $fill name master_name location orient
    set master [find_master $master_name]
    lassign $location x0 y0
    if {[string match R90 $orient] || [string match R270 $orient] || [string match MXR90 $orient] || [string match MYR90 $orient]} {
        eco_fail "fill cell $name is turned"
    }
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set free 1
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
        incr fill_back
    }
}
puts "eco: [llength $start_fill] fill cells of the start, $fill_back put back"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# =============================================================================
# Figures
# =============================================================================

set moved 0
set resized 0
set missing 0
set fill_missing 0
dict for {name record} $start_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string match FILLER_* $name]} {
            incr fill_missing
        } else {
            incr missing
        }
        continue
    }
    lassign $record location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        if {$resized <= 10} {
            puts "eco: resized $name from $master to [[$inst getMaster] getName]"
        }
    }
}
puts "eco: start instances moved $moved, resized $resized, gone $missing, fill cells gone $fill_missing"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
