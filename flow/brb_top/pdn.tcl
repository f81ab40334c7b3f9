# -----------------------------------------------------------------------------
# pdn.tcl  Top-level power grid from M1 to M9
# -----------------------------------------------------------------------------

# =============================================================================
# Rows across the partitions
# =============================================================================

# The tap cell step leaves the rows of the two anchored stream enables whole
# across the die, and their rails would cross every partition on M1 and M2.
# Each such row is cut into the pieces of the row below it, which the step did
# cut around the partitions.
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [$inst getBBox]
    }
}

set rows_by_y [dict create]
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set crossed 0
    foreach partition $partitions {
        if {[$partition yMin] < [$box yMax] && [$partition yMax] > [$box yMin] &&
            [$partition xMin] < [$box xMax] && [$partition xMax] > [$box xMin]} {
            set crossed 1
        }
    }
    if {!$crossed} {
        continue
    }
    set below [expr {[$box yMin] - ([$box yMax] - [$box yMin])}]
    if {![dict exists $rows_by_y $below]} {
        error "pdn: no row below [$row getName] to cut it by"
    }
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set index   0
    foreach piece [dict get $rows_by_y $below] {
        set piece_box [$piece getBBox]
        odb::dbRow_create $block "[$row getName]_$index" $site [$piece_box xMin] [$box yMin] \
            [$row getOrient] [$row getDirection] \
            [expr {([$piece_box xMax] - [$piece_box xMin]) / $spacing}] $spacing
        incr index
    }
    puts "pdn: [$row getName] cut into $index pieces beside the partitions"
    set cut_rows([$box yMin]) [dict get $rows_by_y $below]
    odb::dbRow_destroy $row
}

# Tap cells that the step put on those rows outside the pieces go with them
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" || ![info exists cut_rows($y)]} {
        continue
    }
    set inside 0
    foreach piece $cut_rows($y) {
        set piece_box [$piece getBBox]
        if {$x >= [$piece_box xMin] && $x < [$piece_box xMax]} {
            set inside 1
        }
    }
    if {!$inside} {
        puts "pdn: [$inst getName] at [expr {$x / 1000.0}] um lies outside the cut row, removed"
        odb::dbInst_destroy $inst
    }
}

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The channels have rails on M1 and M2, vertical M3 straps and horizontal M6
# straps, which the grid keeps out of the partitions. M6 straps are sparse
# because the channels' signals run on M4 and M6. Their offset puts one in the
# middle of the north and of the south channel. A strap 0.5 um from a
# partition's edge, with its via stacks down to M3 every 5.4 um, left the
# router no room to reach the partition pins on that edge.
#
# Vertical M7 straps, a VDD and VSS pair every 10.24 um, run over channels and
# partitions alike. M6 and M8 are both horizontal, so only M7 can meet every
# partition's M6 supply straps in both orientations, and the M8 straps above.
# The M7 tracks between the pairs are left to north-south signals.
#
# M8 and M9 form the mesh under the supply bumps, at a quarter of the 50 um
# bump pitch of each rail and at the layers' widest straps. They carry no
# signals, and straps of 1.6 um at half the bump pitch left a static drop of
# 1.8% at the lanes' centres against the top's share of 1.5%.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09  -spacing 0.18  -pitch 5.4   -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64  -offset 5.82
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.24 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.6   -pitch 12.5  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.6   -pitch 12.5  -offset 4.0

# The deck wants more room between cuts than the grid's default via arrays
# leave from M6 to M7 and from M8 to M9, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================

# Each partition's M6 supply straps meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {brb_frontend brb_lane} -orient {R0 MX} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
