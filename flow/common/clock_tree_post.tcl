# -----------------------------------------------------------------------------
# clock_tree_post.tcl  Macro clocks, constraints and repair after the tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Spare flip-flops and clock gates, left free for the tree builder
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# =============================================================================
# Small clock gates
# =============================================================================

# A gate that the tree still left bare gets its buffer now, later than the
# rest. The buffers put in before the tree may be sized from here on.
source [file dirname [info script]]/clock_gates.tcl

set count [buffer_clock_gates inf clkbuf_bare 0]
if {$count} {
    puts "clock_tree_post: WARNING $count clock gates left without a tree, buffered after it"
}
foreach inst [$block getInsts] {
    if {[string match clkbuf_gate_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# The driver of a net, or NULL where a port drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# =============================================================================
# Ungated macro clock pins
# =============================================================================

# Leaf buffers of the free-running tree: buffers that drive flip-flop clock
# pins and are reached from the port through buffers alone, not through a
# clock gate. A clock gate is a sequential cell with a CLK pin too, but the
# tree drives it from its upper levels, so a buffer that drives only gates is
# no leaf.
set leaves {}
foreach net [$block getNets] {
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] &&
            [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {!$flops} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set free 1
    set upper $driver
    while {$upper ne "NULL"} {
        set master [[[$upper getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            set free 0
            break
        }
        set upper [net_driver [[[$upper getInst] findITerm A] getNet]]
    }
    if {$free} {
        lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
    }
}

if {[llength $::macro_clock_pins] && ![llength $leaves]} {
    error "clock_tree_post: the tree has no free-running leaf buffer for the macros"
}

# Each macro pin taken off the clock nets before the tree gets a buffer of
# its own, a copy of the nearest leaf buffer on the same input net. On the
# leaf net itself, a macro pin's 25 fF pushed the flip-flops' clock slew there
# to 82 ps at TT. A pin behind its own clock gate stays on the gate's net.
set count 0
foreach pin $::macro_clock_pins {
    lassign $pin inst term
    set box [[$inst findITerm $term] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance inf
    foreach leaf $leaves {
        lassign $leaf buffer leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$length < $distance} {
            set distance $length
            set nearest $buffer
        }
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$count"]
    set net    [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm $term] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock_tree_post: [$inst getName]/$term on [$buffer getName], beside [$nearest getName]"
    incr count
}
global_connect

# =============================================================================
# Constraints
# =============================================================================

# The port delays now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Macro clock arrivals
# =============================================================================

# Every macro clock pin within 100 ps of the flip-flops' mean. Each macro pin
# hangs below its own clock gate, whose branch the tree builder balances with
# the flip-flops, so it lands within about 20 ps of their mean; one hung on
# the upper tree landed 150 ps before them. The pins are found on the macros
# by the clock attribute of their timing views, whatever drives them. A macro
# without one, or a level whose libraries hold a macro and whose design has
# none, stops the stage, since its clocks would go unchecked.
set macro_pins {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    lappend macros [get_full_name $cell]
    set clocks 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
            incr clocks
        }
    }
    if {!$clocks} {
        error "clock_tree_post: macro [get_full_name $cell] has no clock pin"
    }
}

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
if {![llength $macros]} {
    if {[llength $macro_masters]} {
        error "clock_tree_post: no macro found, though the libraries hold [join $macro_masters {, }]"
    }
    puts "clock_tree_post: no macros, no macro clock arrivals to check"
}

# The mean takes flip-flops alone. The timer lists each macro as a register
# on one of its clock pins while its is_macro property reads 0, so the macros
# found above are left out by name. Clock gates are not listed, and the
# pattern only guards against a timer that lists them.
set flop_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macros || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    lappend flop_arrivals [get_property $pin arrival_max_rise]
}
if {![llength $flop_arrivals]} {
    error "clock_tree_post: no flip-flop on clk to take the mean of"
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]

set late {}
set arrivals {}
foreach pin $macro_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        error "clock_tree_post: [get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $arrival
    puts [format "clock_tree_post: %-44s %6.1f ps, %+6.1f ps from the mean" \
              [get_full_name $pin] $arrival [expr {$arrival - $flop_mean}]]
    if {abs($arrival - $flop_mean) > 100.0} {
        lappend late [format "%s at %.1f ps" [get_full_name $pin] $arrival]
    }
}
if {[llength $arrivals]} {
    puts [format "clock_tree_post: %d clock pins of %d macros at %.1f to %.1f ps, the %d flip-flops' mean %.1f ps" \
              [llength $macro_pins] [llength $macros] [tcl::mathfunc::min {*}$arrivals] \
              [tcl::mathfunc::max {*}$arrivals] [llength $flop_arrivals] $flop_mean]
}
if {[llength $late]} {
    error [format "clock_tree_post: %s, more than 100 ps from the flip-flops' mean %.1f ps" \
               [join $late ", "] $flop_mean]
}

# =============================================================================
# Repair
# =============================================================================

repair_timing_helper

# Hold at the input ports is bought with delay at FF that setup pays at SS.
# An SLVT buffer costs 1.65 times its FF delay at SS, an RVT one twice, so a
# second hold pass has the SLVT buffers alone.
set slower_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
set_dont_use $slower_buffers
repair_timing -hold -hold_margin 0 -verbose
unset_dont_use $slower_buffers

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
