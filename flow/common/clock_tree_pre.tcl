# -----------------------------------------------------------------------------
# clock_tree_pre.tcl  Clock trunk, gates and macro pins before the tree
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which it balances coarsely
# against the registers' tree, so a macro clock pin on the port's net leaves
# it here and joins a leaf net of the registers' tree after it is built. A
# pin behind its own clock gate is left on the gate's net.

set block [ord::get_db_block]

set source_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend source_nets [$bterm getNet]
        }
    }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $source_nets} {
            lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}

puts "clock_tree_pre: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"

# =============================================================================
# Small clock gates
# =============================================================================

# The tree builder leaves a clock gate of a few flip-flops driving them
# directly, and sign-off does not take that as a built tree. Such a gate gets
# a buffer at its flip-flops here, kept through the tree so that the builder
# balances its delay. A buffer added after the tree put its flip-flops about
# 20 ps after the others.
source [file dirname [info script]]/clock_gates.tcl

set count [buffer_clock_gates 10 clkbuf_gate 1]
puts "clock_tree_pre: $count clock gates of ten flip-flops or fewer buffered"

# =============================================================================
# Clock gate cells
# =============================================================================

# The RTL's gates are the kit's RVT ICGx1, which took 29 to 31 ps at SS into
# the one buffer that the tree builder puts beside each gate, and every free
# branch was padded to that. The SLVT ICGx2 has the same function and pins
# and the same clock input capacitance, and takes 17 ps there. Spare gates
# keep their cell.
set gate_cell [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
        $inst swapMaster $gate_cell
        incr count
    }
}
puts "clock_tree_pre: $count clock gates set to ICGx2_ASAP7_75t_SL"

# =============================================================================
# Trunk
# =============================================================================

# The clk pin lies on an edge 110 to 160 um from the middle of the
# flip-flops, which the tree builder crossed in two stages of least-width
# wire (about 80 ps at SS). A root buffer at the pin drives one wide wire to a
# hub buffer at the flip-flops' centroid, and the builder grows the tree from
# the hub. The trunk net is kept from the builder, which would otherwise
# repeat it as if it were of least width. Both buffers are BUFx24, which at
# the trunk's 35 to 50 fF is as fast as BUFx16f (33 ps into 46 fF at SS) and
# gives a sharper edge (36 against 40 ps).
set sum_x 0
set sum_y 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr flops
    }
}
set hub_x [to_microns [expr {$sum_x / $flops}]]
set hub_y [to_microns [expr {$sum_y / $flops}]]

set pin_box [[$block findBTerm clk] getBBox]
set pin_x [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

set hub  [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets clk] \
              -location [list $hub_x $hub_y] -buffer_name clk_hub -net_name clk_hub]
set root [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets clk] \
              -location [list $pin_x $pin_y] -buffer_name clk_root -net_name clk_trunk]
set_dont_touch [list $hub $root]
set trunk [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]

create_ndr -name clock_wide -width {M4:M5 0.12 M6 0.16} -spacing {M4:M6 0.072}
assign_ndr -ndr clock_wide -net $trunk
set_cts_config -skip_nets $trunk
puts [format "clock_tree_pre: trunk %s from (%.1f, %.1f) to the hub at (%.1f, %.1f)" $trunk $pin_x $pin_y $hub_x $hub_y]
