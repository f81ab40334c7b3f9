# -----------------------------------------------------------------------------
# pdn.tcl  Top-level power grid from M1 to M9
# -----------------------------------------------------------------------------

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
# because the channels' signals run on M4 and M6.
#
# Vertical M7 straps, a VDD and VSS pair every 10.24 um, run over channels and
# partitions alike. M6 and M8 are both horizontal, so only M7 can meet every
# partition's M6 supply straps in both orientations, and the M8 straps above.
# The M7 tracks between the pairs are left to north-south signals.
#
# M8 and M9 form the mesh under the supply bumps, at half the 50 um bump
# pitch of each rail.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09  -spacing 0.18  -pitch 5.4   -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.24 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0  -offset 4.0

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
