# -----------------------------------------------------------------------------
# clock_tree_pre.tcl  Take the partitions' clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder balances each partition by the clock tree paths of its
# view, but it does so by holding every branch back to the slowest way into a
# partition, which put the top's flip-flops 740 ps from the port at SS against
# 500 ps without the partitions. The partitions therefore leave the clock net
# here, the tree is built for the top's own flip-flops alone, and the hook
# after it gives each partition a branch of its own from the port.

set block [ord::get_db_block]

set ::partition_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend ::partition_clock_pins [$inst getName]
    $iterm disconnect
}

puts "clock_tree_pre: [llength $::partition_clock_pins] partition clock pins taken off the clock net"

# Small clock gates
# A gate of ten flip-flops or fewer gets a buffer at its flip-flops, kept
# through the tree, as in the partitions
source [file dirname [info script]]/../common/clock_gates.tcl

set count [buffer_clock_gates 10 clkbuf_gate 1]
puts "clock_tree_pre: $count clock gates of ten flip-flops or fewer buffered"

# =============================================================================
# Trunk and hubs
# =============================================================================

# In the 909 ps build the tree builder took its trunk 150 um west of the port
# before it turned east, and kept it to the channels at the least width, so
# the gather's gates in the east channel were reached 390 ps after the port
# through 13 buffers. The top's own flip-flops and gates are therefore split
# into hubs, one buffer for the sinks in each stretch of up to 120 um of a
# channel, and the hubs are driven from the port by a separate trunk on M6
# and M7: one buffer beside the port for each channel, the east channel's run along
# the north channel to its north end, the south channel's from a buffer after
# an M7 crossing over the lanes. The builder builds the tree below each hub
# and leaves the trunk alone, and the hook after it balances the hubs.
source [file dirname [info script]]/../common/util.tcl

set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set rights  {}
set bottoms {}
set tops    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend rights  [to_microns [$box xMax]]
        lappend bottoms [to_microns [$box yMin]]
        lappend tops    [to_microns [$box yMax]]
    }
}
set die        [$block getDieArea]
set east_edge  [tcl::mathfunc::max {*}$rights]
set north_edge [tcl::mathfunc::max {*}$tops]
set south_edge [tcl::mathfunc::min {*}$bottoms]
set east_x     [expr {($east_edge + [to_microns [$die xMax]]) / 2.0}]
set north_y    [expr {($north_edge + [to_microns [$die yMax]]) / 2.0}]
set south_y    [expr {$south_edge / 2.0}]

# Sinks by channel, with their place along it. The west channel's few sinks
# go with the south channel.
set sinks [dict create north {} east {} south {}]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > $east_edge} {
        set channel east
        set along $y
    } elseif {$y > $north_edge} {
        set channel north
        set along $x
    } else {
        set channel south
        set along $x
    }
    dict lappend sinks $channel [list $along $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

set hub_span  120.0
set trunk_cell BUFx16f_ASAP7_75t_SL

# Hubs, at the middle of their sinks in the channel
set ::clock_hubs {}
foreach channel {north east south} {
    set groups {}
    set group  {}
    foreach sink [lsort -real -index 0 [dict get $sinks $channel]] {
        if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $hub_span} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    if {[llength $group]} {
        lappend groups $group
    }
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        switch $channel {
            north { set y $north_y }
            south { set y $south_y }
            east  { set x $east_x }
        }
        set name clkhub_${channel}_$index
        set hub [insert_buffer -buffer_cell $trunk_cell -load_pins [lmap sink $group {lindex $sink 3}] \
                     -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        dict lappend ::clock_hubs $channel [get_full_name $hub]
        puts [format "clock_tree_pre: %-16s %3d sinks at (%5.1f, %5.1f)" $name [llength $group] $x $y]
        incr index
    }
}

# Trunk, from the port to the hubs of each channel, in stages of at most
# 120 um. Routed, a first trunk of single wide stages of 220 to 520 um came
# out 10 to 20 ps later than its global routes had it at the tree stage, where
# the builder's own nets agreed to 1 ps.
set trunk_stage 120.0

proc trunk_buffer {name loads x y} {
    set pins [get_pins [lmap load $loads {string cat $load /A}]]
    get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
                       -buffer_name $name -net_name ${name}_net]
}

# Buffers in even stages from ($x0, $y0) to ($x1, $y1), the last one driving
# $loads; returns the first
proc trunk_run {name loads x0 y0 x1 y1 step} {
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
    for {set stop $count} {$stop >= 1} {incr stop -1} {
        set x [expr {$x0 + ($x1 - $x0) * $stop / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $stop / double($count)}]
        set loads [list [trunk_buffer ${name}_$stop $loads $x $y]]
    }
    lindex $loads 0
}

# Buffers along a channel on both sides of its head at $along, one every
# $step, each driving the hubs within half a step of it and the next one out;
# returns what the head drives
proc trunk_spine {name hubs axis along fixed step} {
    set block [ord::get_db_block]
    set head_loads {}
    set places {}
    foreach hub $hubs {
        set box [[$block findInst $hub] getBBox]
        set place [to_microns [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
        if {abs($place - $along) <= $step / 2.0} {
            lappend head_loads $hub
        } else {
            lappend places [list $hub $place]
        }
    }
    foreach side {-1 1} {
        set far [lmap entry $places {
            set distance [expr {$side * ([lindex $entry 1] - $along)}]
            if {$distance <= 0} continue
            list [lindex $entry 0] $distance
        }]
        if {![llength $far]} {
            continue
        }
        set farthest [tcl::mathfunc::max {*}[lmap entry $far {lindex $entry 1}]]
        set count [expr {int(ceil(($farthest - $step / 2.0) / $step))}]
        set loads {}
        for {set stop $count} {$stop >= 1} {incr stop -1} {
            set near [lmap entry $far {
                if {abs([lindex $entry 1] - $stop * $step) > $step / 2.0} continue
                lindex $entry 0
            }]
            set place [expr {$along + $side * $stop * $step}]
            set xy [expr {$axis eq "x" ? [list $place $fixed] : [list $fixed $place]}]
            set loads [list [trunk_buffer ${name}_[expr {$side < 0 ? "down" : "up"}]_$stop \
                                 [concat $near $loads] {*}$xy]]
        }
        lappend head_loads {*}$loads
    }
    return $head_loads
}

set ::clock_trunk_roots [dict create]

set north_loads [trunk_spine clktrunk_north [dict get $::clock_hubs north] x $port_x $north_y $trunk_stage]
dict set ::clock_trunk_roots north [trunk_buffer clktrunk_north_0 $north_loads $port_x $north_y]

set east_loads [trunk_spine clktrunk_east [dict get $::clock_hubs east] y $north_y $east_x $trunk_stage]
set east_run   [trunk_run clktrunk_east_run $east_loads $port_x $north_y $east_x $north_y $trunk_stage]
dict set ::clock_trunk_roots east [trunk_buffer clktrunk_east_0 [list $east_run] $port_x $north_y]

set south_loads [trunk_spine clktrunk_south [dict get $::clock_hubs south] x $port_x $south_y $trunk_stage]
set south_head  [trunk_buffer clktrunk_south_head $south_loads $port_x $south_y]
dict set ::clock_trunk_roots south [trunk_buffer clktrunk_south_0 [list $south_head] $port_x $north_y]

# One root buffer beside the port drives the trunk and, after the tree, the
# partitions' branches. The constraints drive clk from a BUFx4, which took
# 31 ps at SS into eight buffers of the trunk and the branches.
set ::clock_root [trunk_buffer clkbuf_root [dict values $::clock_trunk_roots] $port_x $north_y]

# Trunk nets on M6 and M7, kept from the builder with the port's net. They
# keep the least width, because sign-off's extraction reads a routed net of a
# wider rule at the least width: a first trunk at 0.16 um put the reference
# 90 ps later in sign-off than in the flow's extraction.
set ::clock_trunk_nets [list [$port_net getName]]
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_root|clktrunk_)} [$inst getName]]} {
        lappend ::clock_trunk_nets [[[$inst findITerm Y] getNet] getName]
        lappend trunk_cells [$inst getName]
    }
}
set_net_routing -layers M6-M7 [get_nets [lrange $::clock_trunk_nets 1 end]]
set_dont_touch [get_nets $::clock_trunk_nets]
foreach name [concat $trunk_cells {*}[dict values $::clock_hubs]] {
    set_dont_touch [get_cells $name]
}
puts "clock_tree_pre: [llength [concat {*}[dict values $::clock_hubs]]] hubs on a wide trunk of [llength $trunk_cells] buffers"
