# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

# Runs in the layout tool on a placed stage (CHECK_DB) of one level, with that
# level's targets (CHECK_TARGETS) and the flow's variables, and exits 1 on any
# miss: utilization, SLVT share, keep-outs around macros, pin sides, macro
# orientation, scan chains and routing layers.

read_db $::env(CHECK_DB)
source $::env(CHECK_TARGETS)

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc area_of {box} {
    upvar #0 dbu dbu
    expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# =============================================================================
# Utilization
# =============================================================================

set used 0.0
foreach inst [concat $macros $cells] {
    set used [expr {$used + [area_of [$inst getBBox]]}]
}
set utilization [expr {$used / [area_of $core]}]
lassign $utilization_range least most
puts [format "check_floorplan: utilization %.3f, target %.2f to %.2f" $utilization $least $most]
if {$utilization < $least || $utilization > $most} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $least $most]
}

# =============================================================================
# Vt mix
# =============================================================================

# Share of SLVT cells among the logic cells, taps left out
set logic 0
set slvt  0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match {TAPCELL*} $master]} {
        continue
    }
    incr logic
    if {[string match {*_SL} $master]} {
        incr slvt
    }
}
set slvt_share [expr {double($slvt) / max($logic, 1)}]
puts [format "check_floorplan: %d of %d cells are SLVT (%.1f%%), at most %.0f%%" \
    $slvt $logic [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
if {$slvt_share > $slvt_share_max} {
    fail [format "SLVT share %.3f is over %.2f" $slvt_share $slvt_share_max]
}

# =============================================================================
# Keep-outs
# =============================================================================

lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set left   [expr {[$box xMin] - $halo_x}]
    set right  [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top    [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $right && $left < [$other xMax] &&
            [$other yMin] < $top && $bottom < [$other yMax]} {
            incr intruders
            if {$intruders <= 10} {
                puts "check_floorplan: [$cell getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders} {
    fail "$intruders cells lie in macro keep-outs"
}

# =============================================================================
# Macro orientation
# =============================================================================

foreach macro $macros {
    set expected ""
    set name [string map {\\ {}} [$macro getName]]
    foreach {pattern orientation} $macro_orientations {
        if {[string match $pattern $name]} {
            set expected $orientation
            break
        }
    }
    if {$expected eq ""} {
        fail "macro [$macro getName] has no target orientation"
    } elseif {[$macro getOrient] ne $expected} {
        fail "macro [$macro getName] is [$macro getOrient], target $expected"
    }
}

# =============================================================================
# Pin sides
# =============================================================================

# Each rule is {patterns direction edge from to}: the first rule with a glob
# pattern and a direction (input, output or any) that fit the port gives its
# edge and the span of that edge, as fractions from its west or south end.
set misplaced 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name      [$port getName]
    set direction [string tolower [$port getIoType]]
    set rule {}
    foreach candidate $pin_rules {
        lassign $candidate patterns wanted
        foreach pattern $patterns {
            if {[string match $pattern $name] && $wanted in [list any $direction]} {
                set rule $candidate
                break
            }
        }
        if {[llength $rule]} {
            break
        }
    }
    if {![llength $rule]} {
        fail "port $name has no pin rule"
        continue
    }
    lassign $rule patterns wanted edge from to

    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    switch $edge {
        bottom { set on_edge [expr {[$pin yMin] == [$die yMin]}]
                 set along [expr {($x - [$die xMin]) / [$die dx]}] }
        top    { set on_edge [expr {[$pin yMax] == [$die yMax]}]
                 set along [expr {($x - [$die xMin]) / [$die dx]}] }
        left   { set on_edge [expr {[$pin xMin] == [$die xMin]}]
                 set along [expr {($y - [$die yMin]) / [$die dy]}] }
        right  { set on_edge [expr {[$pin xMax] == [$die xMax]}]
                 set along [expr {($y - [$die yMin]) / [$die dy]}] }
    }
    if {!$on_edge || $along < $from || $along > $to} {
        incr misplaced
        puts [format "check_floorplan: pin %s at (%.2f, %.2f) is not on the %s edge from %.2f to %.2f" \
            $name [expr {$x / $dbu}] [expr {$y / $dbu}] $edge $from $to]
    }
}
if {$misplaced} {
    fail "$misplaced pins are off their edge or span"
}

# =============================================================================
# Routing layers
# =============================================================================

set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_routing_layer} {
    fail "the flow routes up to $::env(MAX_ROUTING_LAYER), target $top_routing_layer"
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$port getName] is on [$layer getName], above $top_routing_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "supply net [$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}
foreach supply {VDD VSS} {
    set port [$block findBTerm $supply]
    if {$port eq "NULL" || ![llength [$port getBPins]]} {
        fail "supply $supply has no pins"
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                fail "a pin of $supply is on [[$box getTechLayer] getName], target $supply_pin_layer"
                break
            }
        }
    }
}

# =============================================================================
# Scan chains
# =============================================================================

proc is_scan_flop {inst} {
    string match {SDFH*} [[$inst getMaster] getName]
}

# Spare cells stay off the chains and scan_en, with their inputs tied low
proc is_spare {inst} {
    string match {spare_*} [$inst getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# The input pins and output ports that a net reaches through repeaters, as
# pairs {pin ITERM} and {port BTERM}
proc reached_from {net} {
    set found {}
    set nets  [list $net]
    set seen  {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend found [list port $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst $cells {
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
        lappend scan_flops $inst
    }
}
set chained    [dict create]
set lengths    {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net    [$port getNet]
    set length 0
    set ended  0
    while {!$ended} {
        set next [lmap reached [reached_from $net] {
            lassign $reached kind object
            if {$kind eq "port"} {
                set scan [string match {scan_out*} [$object getName]]
            } else {
                set scan [expr {[[$object getMTerm] getName] eq "SI"}]
            }
            expr {$scan ? $reached : [continue]}
        }]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flip-flops: [llength $next] scan inputs follow"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at [$object getName]"
            }
            set ended 1
            continue
        }
        set flop [$object getInst]
        if {[dict exists $chained $flop]} {
            fail "chain $chain runs through [$flop getName] a second time"
            break
        }
        dict set chained $flop $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    puts "check_floorplan: chain $chain holds $length flip-flops"
}

if {[dict size $chained] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flip-flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one"
}

# Every flip-flop but the synchronizer stages of SCAN_EXCLUDE is a scan one
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}
set plain 0
foreach inst $cells {
    if {![string match {DFF*} [[$inst getMaster] getName]]} {
        continue
    }
    set synchronizer 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set synchronizer 1
        }
    }
    if {!$synchronizer} {
        incr plain
        puts "check_floorplan: [$inst getName] is no scan flip-flop"
    }
}
if {$plain} {
    fail "$plain flip-flops are not scan flip-flops"
}

# Every scan enable, of flip-flops and clock gates alike, hangs on scan_en,
# but those of the spare cells
set enabled [lmap reached [reached_from [[$block findBTerm scan_en] getNet]] {
    lassign $reached kind object
    expr {$kind eq "pin" ? $object : [continue]}
}]
set off_enable 0
foreach inst $cells {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && $pin ni $enabled && ![is_spare $inst]} {
        incr off_enable
    }
}
if {$off_enable} {
    fail "$off_enable scan enable pins are not driven from scan_en"
}

# =============================================================================
# Result
# =============================================================================

puts "check_floorplan: [llength $macros] macros, [llength $cells] cells, $failures faults"
if {$failures} {
    exit 1
}
