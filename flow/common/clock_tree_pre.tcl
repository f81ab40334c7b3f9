# -----------------------------------------------------------------------------
# clock_tree_pre.tcl  Macro clock pins and clock gates before the tree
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
# and nearly the same clock input capacitance (2.2 against 2.1 fF), and takes
# 17 ps there. Spare gates keep their cell.
set gate_cell [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
        $inst swapMaster $gate_cell
        incr count
    }
}
puts "clock_tree_pre: $count clock gates set to ICGx2_ASAP7_75t_SL"

