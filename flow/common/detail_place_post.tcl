# -----------------------------------------------------------------------------
# detail_place_post.tcl  Spare cells fixed after legalization
# -----------------------------------------------------------------------------

# The spare cells were legalized with the other cells, so that the rules of
# the sites under the power grid hold for them too. From here on no step may
# move them.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "detail_place_post: $fixed spare cells fixed"

# Port nets
# Repair removed the input buffer of four read-stream ports once and wired
# the ports straight into their entry muxes, which sign-off's port buffer
# check fails. A partition keeps the nets between its ports and their
# buffers from here on. Clock ports are left to the tree.
if {[info exists ::env(KEEP_PORT_NETS)] && $::env(KEEP_PORT_NETS)} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports ||
            [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        $net setDoNotTouch 1
        incr kept
    }
    puts "detail_place_post: $kept port nets kept, clock ports $clock_ports left free"
}
