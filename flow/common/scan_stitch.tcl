# -----------------------------------------------------------------------------
# scan_stitch.tcl  Four scan chains by location
# -----------------------------------------------------------------------------

# The scan flip-flops are cut into four vertical strips of equal count, west to
# east, one chain each. A chain runs north through the west half of its strip
# and back south through the east half, so that both of its ends lie at the
# south edge, where the scan pins are. Synchronizer stages are no scan
# flip-flops and join no chain.

# The chains are stitched before port buffering, so that the scan ports get
# buffers too. The flow skips its first placement because the pins are placed,
# so a quick one gives the locations here; the timing-driven placement that
# follows starts anew.

source [file dirname [info script]]/util.tcl

set block  [ord::get_db_block]
set chains 4

global_placement -density $::env(PLACE_DENSITY)

# =============================================================================
# Scan flip-flops by location
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chains} {
    error "scan_stitch: [llength $flops] scan flip-flops for $chains chains"
}

set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend orders [lmap flop [concat $north $south] {lindex $flop 0}]
}

# =============================================================================
# Stitch
# =============================================================================

set chain 0
foreach order $orders {
    stitch_chain $block $chain $order
    incr chain
}
