# -----------------------------------------------------------------------------
# scan_swap.tcl  Replace flip-flops by their scan twins
# -----------------------------------------------------------------------------

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same Vt, which store the same value
# while SE is low. Each keeps its instance name, so that equivalence checks
# and the sign-off check of the RTL still pair it with its register. SE joins
# scan_en here, and SI waits for the chains. Flip-flops that match a pattern of
# SCAN_EXCLUDE (the stages of synchronizers) stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

# =============================================================================
# Scan enable
# =============================================================================

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# =============================================================================
# Swap
# =============================================================================

set swapped 0
set kept    0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        continue
    }
    set name [$inst getName]
    set plain 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        incr kept
        continue
    }

    set nets [dict create]
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]

    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to scan flip-flops, $kept excluded"
