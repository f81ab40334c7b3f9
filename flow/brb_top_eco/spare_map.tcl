# -----------------------------------------------------------------------------
# spare_map.tcl  Maps the ECO's gates onto the top's spare cells
# -----------------------------------------------------------------------------

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lanes 4

proc fail {message} {
    puts "spare_map: FAIL $message"
    exit 1
}

# =============================================================================
# Gates of the patch
# =============================================================================

# Consecutive [k] lines form a block, which is expanded lane by lane, so that
# a lane's gates take the spares beside each other. Lanes 3 and 2 go first:
# their framing errors run farthest after the cut, to the counts at the
# channel's east end.
proc gate_of {line} {
    set gate [dict create name [lindex $line 0] role [lindex $line 1]]
    set pins {}
    foreach connection [lrange $line 2 end] {
        lassign [split $connection =] pin signal
        if {$signal eq ""} {
            fail "unparsed connection '$connection' in '$line'"
        }
        if {$pin eq "near"} {
            dict set gate near $signal
        } else {
            dict set pins $pin $signal
        }
    }
    dict set gate pins $pins
    return $gate
}

proc expand_block {} {
    for {set lane [expr {$::lanes - 1}]} {$lane >= 0} {incr lane -1} {
        foreach line $::block_lines {
            lappend ::gates [gate_of [string map [list {[k]} "\[$lane\]"] $line]]
        }
    }
    set ::block_lines {}
}

set gates {}
set avoided {}
set block_lines {}
set file [open $::env(ECO_GATES)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "function"} {
        continue
    }
    if {[lindex $line 0] eq "avoid"} {
        dict set avoided [lindex $line 1] 1
    } elseif {[string match {*\[k\]*} $line]} {
        lappend block_lines $line
    } else {
        expand_block
        lappend gates [gate_of $line]
    }
}
expand_block
close $file

# Nets that carry the functions of the gate file
set eco_functions {}
source $::env(ECO_FUNCTIONS)

# Signals that a gate drives are new nets
set outputs {Y QN GCLK}
set driven {}
foreach gate $gates {
    foreach pin $outputs {
        if {[dict exists $gate pins $pin]} {
            dict set driven [dict get $gate pins $pin] [dict get $gate name]
        }
    }
}

# =============================================================================
# Spare cells and their clusters
# =============================================================================

set free {}
set spare_cluster {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z_]+?)(_[0-9]+)?$} [$inst getName] -> cluster role]} {
        continue
    }
    if {$role in {tie low} || [lsearch -glob -inline [lmap pattern [dict keys $avoided] {
            expr {[string match $pattern [$inst getName]] ? $pattern : [continue]}}] *] ne ""} {
        continue
    }
    set box [$inst getBBox]
    dict set spare_cluster [$inst getName] $cluster
    dict lappend free $role [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach role [dict keys $free] {
    puts "spare_map: [llength [dict get $free $role]] free spares of role $role"
}

# =============================================================================
# Existing nets
# =============================================================================

# Wire shapes of a net on the routing layers that the ECO may use
set eco_layers {M1 M2 M3 M4 M5}
set tap_layers {M2 M3 M4 M5}

proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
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
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia]]
    }
    return $shapes
}

proc below_m6 {net} {
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] ni $::eco_layers} {
            return 0
        }
    }
    return 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A pin's own shapes, which for a partition's pin lie far from the block's
# middle
proc centre_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A register's flip-flop by the register's name, as synthesis kept it. The
# database escapes the brackets of flattened names.
proc register_flop {name} {
    foreach inst [$::block getInsts] {
        set instance [string map {\\ {}} [$inst getName]]
        if {$instance eq $name || [string first "$name\$" $instance] == 0} {
            if {[$inst findITerm QN] ne "NULL"} {
                return $inst
            }
        }
    }
    fail "no flip-flop of register $name"
}

# Lane k's framing error reaches the register file through a chain of
# buffers. The cut goes on the first net of the chain that lies below M6 and
# still reaches every load, so that no wire above M5 is rerouted.
proc framing_cut {lane} {
    set pin [[$::block findInst u_frontend] findITerm "status_frame_error\[$lane\]"]
    set net [$pin getNet]
    while {![below_m6 $net]} {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            fail "lane $lane's framing error has no net below M6 ahead of its first branch"
        }
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    return $net
}

# A register's value is also on every net of the buffers that its output
# drives, so a tap may join the copy nearest to its gate
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach load [loads_of [lindex $nets $index]] {
            if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
                set output [[[$load getInst] findITerm Y] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# Copies below M6 keep their wires when the branch is routed
proc low_copies {nets} {
    set low [lmap net $nets {expr {[below_m6 $net] ? $net : [continue]}}]
    return [expr {[llength $low] ? $low : $nets}]
}

# Leaf nets of the core clock, and the nets that drive their buffers
set clock_leaves {}
set clock_roots {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} {
        lappend clock_leaves $net
        set root [[[driver_of $net] getInst] findITerm A]
        if {[$root getNet] ni $clock_roots} {
            lappend clock_roots [$root getNet]
        }
    }
}
if {[llength $clock_roots] == 0} {
    fail "no leaf buffer of the core clock"
}

# The read data's net into the cell that drives read_hold[k]'s D is its only
# input net with one load; the others are the valid access and the held bit
proc read_cut {lane} {
    set flop [register_flop "u_reg_bridge.read_hold\[$lane\]"]
    set driver [[driver_of [[$flop findITerm D] getNet]] getInst]
    set nets {}
    foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [llength [loads_of $net]] == 1 && $net ni $nets} {
            lappend nets $net
        }
    }
    if {[llength $nets] != 1} {
        fail "read_hold\[$lane\]'s D driver [$driver getName] has [llength $nets] inputs with one load"
    }

    # A data net above M5 is cut ahead of the buffer that drives it
    set net [lindex $nets 0]
    while {![below_m6 $net]} {
        set buffer [[driver_of $net] getInst]
        set input [[$buffer findITerm A] getNet]
        if {![string match BUF* [[$buffer getMaster] getName]] || [llength [loads_of $input]] != 1} {
            fail "read_hold\[$lane\]'s data reaches above M5 with no buffer of its own ahead"
        }
        set net $input
    }
    return $net
}

# Every signal of the patch, with its kind: new (a gate drives it), tap (one
# of a set of existing nets, which gains loads), cut (an existing net whose
# loads move to a new net) or tie
set signals {}
foreach gate $gates {
    dict for {pin signal} [dict get $gate pins] {
        if {[dict exists $signals $signal]} {
            continue
        }
        if {[dict exists $driven $signal]} {
            dict set signals $signal [dict create kind new]
        } elseif {$signal eq "tie"} {
            dict set signals $signal [dict create kind tie]
        } elseif {$signal eq "clock_leaf"} {
            dict set signals $signal [dict create kind tap nets $clock_leaves]
        } elseif {$signal eq "clock_root"} {
            dict set signals $signal [dict create kind tap nets $clock_roots]
        } elseif {$signal eq "scan_en"} {
            set port [$block findBTerm scan_en]
            dict set signals $signal [dict create kind tap nets [low_copies [buffer_tree [$port getNet]]]]
        } elseif {[regexp {^@(.+)$} $signal -> function]} {
            if {![dict exists $eco_functions $function]} {
                fail "no net carries function $function"
            }
            set nets [lmap name [dict get $eco_functions $function] {$block findNet $name}]
            dict set signals $signal [dict create kind tap nets [low_copies $nets]]
        } elseif {[regexp {^~(.+)$} $signal -> register]} {
            set tree [buffer_tree [[[register_flop $register] findITerm QN] getNet]]
            dict set signals $signal [dict create kind tap nets [low_copies $tree]]
        } elseif {[regexp {^frame_error\[([0-9])\]$} $signal -> lane]} {
            dict set signals $signal [dict create kind cut net [framing_cut $lane]]
        } elseif {[regexp {^read_data\[([0-9])\]$} $signal -> lane]} {
            dict set signals $signal [dict create kind cut net [read_cut $lane]]
        } else {
            fail "signal $signal is neither driven by a gate nor found in the design"
        }
    }
}

set cut_target {}
# The framing error nets and read data nets leave their loads to the new
# nets that the gates drive
foreach lane [lsearch -all -inline -regexp [dict keys $signals] {^(frame_error|read_data)\[}] {
    regexp {^(frame_error|read_data)\[([0-9])\]$} $lane -> kind index
    set moved [expr {$kind eq "frame_error" ? "frame_error_kept\[$index\]" : "read_data_kept\[$index\]"}]
    set net [dict get $signals $lane net]
    set loads [loads_of $net]
    dict set signals $lane upstream [driver_of $net]
    dict set signals $moved loads $loads
    dict set cut_target $lane $moved
}

# Wire shapes of every net that a tap may join
set tap_shapes {}
dict for {signal entry} $signals {
    if {[dict get $entry kind] ne "tap"} {
        continue
    }
    foreach net [dict get $entry nets] {
        if {[dict exists $tap_shapes [$net getName]]} {
            continue
        }
        set shapes {}
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] in $tap_layers && ![lindex $shape 5]} {
                lappend shapes $shape
            }
        }
        dict set tap_shapes [$net getName] $shapes
    }
}

# =============================================================================
# Assignment
# =============================================================================

proc rect_distance {x y shape} {
    lassign $shape layer x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    return [expr {$dx + $dy}]
}

proc nearest_shape {net_name x y} {
    set best ""
    set best_distance 1e18
    foreach shape [dict get $::tap_shapes $net_name] {
        set distance [rect_distance $x $y $shape]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $shape
        }
    }
    return [list $best_distance $best]
}

proc nearest_net {nets x y} {
    set best ""
    set best_distance 1e18
    foreach net $nets {
        set distance [lindex [nearest_shape [$net getName] $x $y] 0]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return [list $best_distance $best]
}

# Each gate goes, in the gate file's order, to the free spare of its role
# where the way to the place that its near= field names (the old loads of a
# framing error cut, the flip-flop of a read data cut or the driver of a
# tapped net) and its wires are shortest. The
# long nets between those places are the ones that the patch drives with
# buffers or that the design drives.
proc anchor_of {signal} {
    set entry [dict get $::signals $signal]
    switch [dict get $entry kind] {
        cut {
            set points {}
            foreach load [dict get $::signals [dict get $::cut_target $signal] loads] {
                lappend points [centre_of $load]
            }
        }
        tap {
            set points [list [centre_of [driver_of [lindex [dict get $entry nets] 0]]]]
        }
        default {
            fail "near=$signal names neither a cut nor a tapped register"
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A net that a spare NAND, NOR, inverter, AOI22 or OAI22 drives counts three
# times, since those are the weakest cells, and so does a gated clock. One
# that a spare buffer or flip-flop drives, or a cell of the design, counts
# once.
set strong {buffer flop}
set net_weight {}
foreach gate $gates {
    foreach pin $outputs {
        if {[dict exists $gate pins $pin]} {
            dict set net_weight [dict get $gate pins $pin] [expr {[dict get $gate role] in $strong ? 1 : 3}]
        }
    }
}

proc gate_wire {gate x y {weighted 1}} {
    set length 0
    dict for {pin signal} [dict get $gate pins] {
        set entry [dict get $::signals $signal]
        set weight [expr {$weighted && [dict exists $::net_weight $signal] ? [dict get $::net_weight $signal] : 1}]
        switch [dict get $entry kind] {
            tap {
                set length [expr {$length + [lindex [nearest_net [dict get $entry nets] $x $y] 0]}]
            }
            cut - new {
                foreach other $::gates {
                    if {$other eq $gate || $signal ni [dict values [dict get $other pins]] ||
                        ![dict exists $::placed [dict get $other name]]} {
                        continue
                    }
                    lassign [dict get $::placed [dict get $other name]] inst px py
                    set length [expr {$length + $weight * (abs($x - $px) + abs($y - $py))}]
                }
            }
        }
    }
    return $length
}

# A first pass in the file's order, then rounds in which each gate moves to
# the best free spare with all the others in place, until none moves
proc place_best {gate} {
    if {[dict get $gate near] eq "-"} {
        set anchor_x ""
    } else {
        lassign [anchor_of [dict get $gate near]] anchor_x anchor_y
    }
    set name [dict get $gate name]
    set best ""
    set best_cost 1e18
    foreach candidate [dict get $::free [dict get $gate role]] {
        lassign $candidate inst x y
        if {[dict exists $::taken [$inst getName]] && [dict get $::taken [$inst getName]] ne $name} {
            continue
        }
        set cost [gate_wire $gate $x $y]
        if {$anchor_x ne ""} {
            set cost [expr {$cost + abs($x - $anchor_x) + abs($y - $anchor_y)}]
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    if {$best eq ""} {
        fail "no free spare of role [dict get $gate role] for $name"
    }
    set moved [expr {![dict exists $::placed $name] || [dict get $::placed $name] ne $best}]
    if {[dict exists $::placed $name]} {
        dict unset ::taken [[lindex [dict get $::placed $name] 0] getName]
    }
    dict set ::placed $name $best
    dict set ::taken [[lindex $best 0] getName] $name
    return $moved
}

set placed {}
set taken {}
foreach gate $gates {
    if {![dict exists $gate near]} {
        fail "[dict get $gate name] has no near= field"
    }
    place_best $gate
}
for {set round 1} {$round <= 10} {incr round} {
    set moves 0
    foreach gate $gates {
        incr moves [place_best $gate]
    }
    puts "spare_map: round $round moved $moves gates"
    if {$moves == 0} {
        break
    }
}

# =============================================================================
# Netlist change
# =============================================================================

proc new_net_name {signal} {
    return "eco_[string map {~ n_ . _} $signal]"
}

proc signal_net {signal gate_inst} {
    set entry [dict get $::signals $signal]
    switch [dict get $entry kind] {
        tie {
            return ""
        }
        tap {
            set box [$gate_inst getBBox]
            return [lindex [nearest_net [dict get $entry nets] [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]] 1]
        }
        cut {
            return [dict get $entry net]
        }
        new {
            set name [new_net_name $signal]
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                $net setSigType [expr {[string match *clock* $signal] ? "CLOCK" : "SIGNAL"}]
            }
            return $net
        }
    }
}

# The functions of the roles, as the spare-cell report names them
set functions {flop {scan flip-flop} clock_gate {clock gate} buffer buffer inverter inverter
               nand nand2 nor nor2 aoi aoi22 oai oai22 xor xor2}

set rerouted {}
set tapped {}
set assignment {}
foreach gate $gates {
    lassign [dict get $placed [dict get $gate name]] inst
    set cluster [dict get $spare_cluster [$inst getName]]
    dict set rerouted "spare_${cluster}_low" 1

    # Spares carry dont_touch against repair, which also bars a new
    # connection
    $inst setDoNotTouch 0
    set tie_net [$block findNet "spare_${cluster}_low"]
    $tie_net setDoNotTouch 0
    dict for {pin signal} [dict get $gate pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "[$inst getName] has no pin $pin"
        }
        set net [signal_net $signal $inst]
        if {$net ne ""} {
            $iterm disconnect
            $iterm connect $net
            set kind [dict get $signals $signal kind]
            if {$kind eq "tap"} {
                dict lappend tapped [$net getName] [list [$inst getName] $pin]
            } else {
                dict set rerouted [$net getName] 1
            }
        }
        lappend assignment [list [$inst getName] $cluster [dict get $functions [dict get $gate role]] \
                              [[$inst getMaster] getName] $pin [[$iterm getNet] getName] [dict get $gate name]]
    }
    $inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
}

# Loads that move from a cut net to the new net
foreach signal [dict keys $signals] {
    if {![dict exists $signals $signal loads]} {
        continue
    }
    set net [$block findNet [new_net_name $signal]]
    foreach load [dict get $signals $signal loads] {
        $load disconnect
        $load connect $net
    }
    dict set rerouted [$net getName] 1
}

# Each tapped net gets one point of entry, on its wire shape below M6 that
# lies nearest the middle of its new loads
set taps {}
dict for {name loads} $tapped {
    set xs 0
    set ys 0
    foreach load $loads {
        lassign [centre_of [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [llength $loads]
    lassign [nearest_shape $name [expr {$xs / $count}] [expr {$ys / $count}]] distance shape
    if {$shape eq ""} {
        fail "net $name has no wire on [join $tap_layers {, }]"
    }
    dict set taps $name [list [lrange $shape 0 4] $loads]
}

# =============================================================================
# Records
# =============================================================================

set results $::env(ECO_RESULTS)
set out [open $results/spares.csv w]
puts $out "instance,cluster,function,master,pin,net"
foreach row $assignment {
    puts $out [join [lrange $row 0 5] ,]
}
close $out

set out [open $results/route_plan.tcl w]
puts $out "set eco_rerouted [list [lsort [dict keys $rerouted]]]"
puts $out "set eco_taps [list $taps]"
close $out

set out [open $results/assignment.txt w]
foreach gate $gates {
    lassign [dict get $placed [dict get $gate name]] inst x y
    puts $out [format "%-18s %-28s (%7.2f, %7.2f) um  wire to its nets %6.1f um" [dict get $gate name] \
                 [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                 [expr {[gate_wire $gate $x $y 0] / double($dbu)}]]
}
dict for {name entry} $taps {
    lassign $entry shape loads
    puts $out [format "tap %-28s on %s (%.3f %.3f %.3f %.3f) for %s" $name [lindex $shape 0] \
                 {*}[lmap value [lrange $shape 1 4] {expr {$value / double($dbu)}}] $loads]
}
close $out

write_db $results/eco_netlist.odb
write_def $results/eco_netlist.def
write_verilog $results/eco_netlist.v
puts "spare_map: [llength $gates] gates on [dict size $placed] spares, [dict size $rerouted] nets rerouted, [dict size $taps] nets tapped"
