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
