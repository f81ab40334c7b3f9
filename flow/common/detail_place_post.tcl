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
