# -----------------------------------------------------------------------------
# scan_stitch.tcl  The top's four scan chains by clock and location
# -----------------------------------------------------------------------------

# The top's flip-flops stand in the channels, which form a ring around the
# partitions. Each chain follows the ring from the south-east corner, where
# the scan pins are, north through the east channel, west through the north
# channel, south through the west channel and east through the south channel.
# The reg_clk flip-flops form chain 23 alone, so that no chain changes clock.
# The clk flip-flops, whose gated branches all come from the one clock, are
# cut into chains 20 to 22 of equal count along the ring.
#
# The pins are placed by now and the flow skips its first global placement,
# so a quick one without timing gives the locations, and the timing-driven
# placement that follows starts anew.

source [file dirname [info script]]/../common/util.tcl

set block [ord::get_db_block]

global_placement -density $::env(PLACE_DENSITY)

# =============================================================================
# Scan flip-flops by clock
# =============================================================================

set register_clock [[$block findBTerm reg_clk] getNet]

set core_flops     {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] eq $register_clock} {
        lappend register_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}
if {[llength $register_flops] == 0 || [llength $core_flops] < 3} {
    error "scan_stitch: [llength $core_flops] clk and [llength $register_flops] reg_clk scan flip-flops"
}

# =============================================================================
# Chain orders
# =============================================================================

# The box that the partitions fill, inside the ring of channels
set inner_left   {}
set inner_right  {}
set inner_bottom {}
set inner_top    {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend inner_left   [$box xMin]
    lappend inner_right  [$box xMax]
    lappend inner_bottom [$box yMin]
    lappend inner_top    [$box yMax]
}
set ::ring_box [list [tcl::mathfunc::min {*}$inner_left] [tcl::mathfunc::min {*}$inner_bottom] \
                     [tcl::mathfunc::max {*}$inner_right] [tcl::mathfunc::max {*}$inner_top]]
set ::ring_die [$block getDieArea]

# Distance along the ring from the south-east corner
proc ring_position {x y} {
    lassign $::ring_box left bottom right top
    set width  [$::ring_die xMax]
    set height [$::ring_die yMax]
    if {$x >= $right} {
        return $y
    }
    if {$y >= $top} {
        return [expr {$height + ($width - $x)}]
    }
    if {$x <= $left} {
        return [expr {$height + $width + ($height - $y)}]
    }
    return [expr {2 * $height + $width + $x}]
}

proc ring_order {flops} {
    set placed [lmap flop $flops {
        lassign $flop inst x y
        list $inst [ring_position $x $y]
    }]
    return [lmap flop [lsort -real -index 1 $placed] {lindex $flop 0}]
}

set core_order [ring_order $core_flops]
set count      [llength $core_order]
set orders     {}
foreach chain {0 1 2} {
    set first [expr {$chain * $count / 3}]
    set last  [expr {($chain + 1) * $count / 3 - 1}]
    dict set orders [expr {20 + $chain}] [lrange $core_order $first $last]
}
dict set orders 23 [ring_order $register_flops]

# =============================================================================
# Stitch
# =============================================================================

dict for {chain order} $orders {
    stitch_chain $block $chain $order
}
