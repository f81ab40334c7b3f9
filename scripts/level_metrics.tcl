# -----------------------------------------------------------------------------
# level_metrics.tcl  Utilization, clock arrival and Vt mix of a level
# -----------------------------------------------------------------------------

# One corner a session (METRICS_CORNER), on a routed database or DEF and its
# SPEF. The top also takes the partitions' own reports (METRICS_PARTITIONS)
# for the share of SLVT cells over the whole unit. Exits 1 when that share or
# a level's own is over the limit, and when an input or a section is missing.

set level  $::env(METRICS_LEVEL)
set corner $::env(METRICS_CORNER)
set report_lines {}
set failures 0

proc line {text} {
    lappend ::report_lines $text
}

proc fail {message} {
    puts "level_metrics: FAIL $message"
    line "FAIL $message"
    incr ::failures
}

# Writes the report so far and exits 1, where an input is missing or unreadable
proc stop {message} {
    fail $message
    finish
}

proc finish {} {
    set out [open $::env(METRICS_REPORT) w]
    puts $out [join $::report_lines \n]
    close $out
    puts [join $::report_lines \n]
    if {$::failures} {
        puts "level_metrics: $::failures faults, see $::env(METRICS_REPORT)"
        exit 1
    }
    puts "level_metrics: $::level at $::corner passes, see $::env(METRICS_REPORT)"
    exit 0
}

proc read_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

set slvt_limit 0.35

foreach name {METRICS_DB METRICS_SPEF METRICS_SDC METRICS_SYNTH} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "input $name is missing or unreadable"
    }
}
set libraries_name "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_name)] || ![llength $::env($libraries_name)]} {
    stop "the flow sets no $libraries_name for corner $corner"
}

line [format "%-14s %s" level $level]
line [format "%-14s %s" corner $corner]
line [format "%-14s %s" database $::env(METRICS_DB)]
line [format "%-14s %s" parasitics $::env(METRICS_SPEF)]
line [format "%-14s %s" synthesis $::env(METRICS_SYNTH)]

# =============================================================================
# Design
# =============================================================================

foreach library $::env($libraries_name) {
    read_liberty $library
}

# A DEF takes the kit's and the macros' views that the flow names
set layout $::env(METRICS_DB)
if {[file extension $layout] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {box} {
    expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}

# Instances by kind, with the areas of their outlines
set kinds [dict create]
foreach kind {logic tap fill macro} {
    dict set kinds $kind count 0
    dict set kinds $kind area 0.0
}
set vt_mix     [dict create]
set macro_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
        dict incr macro_masters [$master getName]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind logic
        if {![regexp {_(SL|L|R)$} [$master getName] -> suffix]} {
            set suffix other
        }
        set vt [dict get {SL SLVT L LVT R RVT other other} $suffix]
        dict update vt_mix $vt counts {
            dict incr counts count
            if {![dict exists $counts area]} {
                dict set counts area 0.0
            }
            dict set counts area [expr {[dict get $counts area] + $area}]
        }
    }
    dict update kinds $kind counts {
        dict incr counts count
        dict set counts area [expr {[dict get $counts area] + $area}]
    }
}
if {[dict get $kinds logic count] == 0} {
    stop "the database holds no logic cells"
}

# =============================================================================
# Utilization
# =============================================================================

# The synthesis report's total includes the macros at their Liberty area; the
# macros are counted at their outline instead, as the outline was sized
set synthesis [read_text $::env(METRICS_SYNTH)]
if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $synthesis -> synthesis_total]} {
    stop "the synthesis report has no chip area"
}
set synthesis_cells $synthesis_total
dict for {name count} $macro_masters {
    if {![regexp -line "^\\s+(\\d+)\\s+(\[0-9.\]+)\\s+$name\\s*\$" $synthesis -> reported area]} {
        stop "the synthesis report has no line for macro $name"
    }
    if {$reported != $count} {
        stop "the synthesis report has $reported of macro $name, the database $count"
    }
    set synthesis_cells [expr {$synthesis_cells - $area}]
}

set core_area   [area_of [$block getCoreArea]]
set macro_area  [dict get $kinds macro area]
set logic_area  [dict get $kinds logic area]
set tap_area    [dict get $kinds tap area]
set fill_area   [dict get $kinds fill area]
set start_used  [expr {$synthesis_cells + $macro_area}]
set final_used  [expr {$logic_area + $tap_area + $macro_area}]

line ""
line "Utilization"
line [format "  %-34s %8s %12s %8s" "" count "area (um2)" "of core"]
line [format "  %-34s %8s %12.1f" "core" "" $core_area]
line [format "  %-34s %8s %12.1f %8.3f" "start: synthesis total as reported" "" $synthesis_total \
    [expr {$synthesis_total / $core_area}]]
line [format "  %-34s %8s %12.1f" "start: synthesized cells" "" $synthesis_cells]
line [format "  %-34s %8d %12.1f" "start: macros, by outline" [dict get $kinds macro count] $macro_area]
line [format "  %-34s %8s %12.1f %8.3f" "start: utilization" "" $start_used [expr {$start_used / $core_area}]]
line [format "  %-34s %8d %12.1f" "final: logic cells" [dict get $kinds logic count] $logic_area]
line [format "  %-34s %8d %12.1f" "final: taps" [dict get $kinds tap count] $tap_area]
line [format "  %-34s %8d %12.1f" "final: macros" [dict get $kinds macro count] $macro_area]
line [format "  %-34s %8s %12.1f %8.3f" "final: utilization" "" $final_used [expr {$final_used / $core_area}]]
line [format "  %-34s %8d %12.1f %8.3f" "final: fill and decap, not counted" [dict get $kinds fill count] \
    $fill_area [expr {$fill_area / $core_area}]]

# Beside the macros, which at the top are the partitions and leave the
# channels
if {$macro_area > 0.0} {
    set free_area [expr {$core_area - $macro_area}]
    line ""
    line [format "  %-34s %8s %12s %8s" "" "" "area (um2)" "of rest"]
    line [format "  %-34s %8s %12.1f" "core less macros" "" $free_area]
    line [format "  %-34s %8s %12.1f %8.3f" "start: synthesized cells" "" $synthesis_cells \
        [expr {$synthesis_cells / $free_area}]]
    line [format "  %-34s %8s %12.1f %8.3f" "final: logic cells and taps" "" [expr {$logic_area + $tap_area}] \
        [expr {($logic_area + $tap_area) / $free_area}]]
}

# =============================================================================
# Vt mix
# =============================================================================

set cells [dict get $kinds logic count]
line ""
line "Vt mix of logic cells, taps and fill left out"
line [format "  %-8s %8s %8s %12s %8s" Vt cells share "area (um2)" share]
foreach vt {RVT LVT SLVT other} {
    set count 0
    set area  0.0
    if {[dict exists $vt_mix $vt]} {
        set count [dict get $vt_mix $vt count]
        set area  [dict get $vt_mix $vt area]
    }
    line [format "  %-8s %8d %8.3f %12.1f %8.3f" $vt $count [expr {double($count) / $cells}] \
        $area [expr {$area / $logic_area}]]
}
line [format "  %-8s %8d %8.3f %12.1f %8.3f" total $cells 1.0 $logic_area 1.0]

set slvt_cells 0
set slvt_area  0.0
if {[dict exists $vt_mix SLVT]} {
    set slvt_cells [dict get $vt_mix SLVT count]
    set slvt_area  [dict get $vt_mix SLVT area]
}
set slvt_share [expr {double($slvt_cells) / $cells}]
if {$slvt_share > $slvt_limit} {
    fail [format "%s has %.3f of its cells in SLVT, at most %.2f" $level $slvt_share $slvt_limit]
}

# =============================================================================
# Whole unit
# =============================================================================

# Each partition's report gives its own cells once, and the top holds its
# copies as macros
if {[info exists ::env(METRICS_PARTITIONS)]} {
    set unit_rows [list [list $level 1 $cells $slvt_cells $logic_area $slvt_area]]
    set seen {}
    foreach path $::env(METRICS_PARTITIONS) {
        if {![file readable $path]} {
            stop "partition report $path is missing"
        }
        set text [read_text $path]
        if {![regexp -line {^level\s+(\S+)$} $text -> partition] ||
            ![regexp -line {^  SLVT\s+(\d+)\s+\S+\s+([0-9.]+)\s+\S+$} $text -> part_slvt part_slvt_area] ||
            ![regexp -line {^  total\s+(\d+)\s+\S+\s+([0-9.]+)\s+\S+$} $text -> part_cells part_area]} {
            stop "partition report $path has no level or no Vt mix"
        }
        if {![dict exists $macro_masters $partition]} {
            stop "partition report $path is of $partition, which the top does not hold"
        }
        lappend seen $partition
        lappend unit_rows [list $partition [dict get $macro_masters $partition] \
            $part_cells $part_slvt $part_area $part_slvt_area]
    }
    dict for {name count} $macro_masters {
        if {$name ni $seen} {
            stop "no report of partition $name, of which the top holds $count"
        }
    }

    line ""
    line "SLVT over the whole unit"
    line [format "  %-14s %6s %8s %8s %8s %12s %8s" level copies cells SLVT share "SLVT (um2)" share]
    set unit_cells 0
    set unit_slvt  0
    set unit_area  0.0
    set unit_slvt_area 0.0
    foreach row $unit_rows {
        lassign $row name copies count slvt area slvt_cell_area
        line [format "  %-14s %6d %8d %8d %8.3f %12.1f %8.3f" $name $copies $count $slvt \
            [expr {double($slvt) / $count}] $slvt_cell_area [expr {$slvt_cell_area / $area}]]
        incr unit_cells [expr {$copies * $count}]
        incr unit_slvt  [expr {$copies * $slvt}]
        set unit_area      [expr {$unit_area + $copies * $area}]
        set unit_slvt_area [expr {$unit_slvt_area + $copies * $slvt_cell_area}]
    }
    set unit_share [expr {double($unit_slvt) / $unit_cells}]
    line [format "  %-14s %6s %8d %8d %8.3f %12.1f %8.3f" unit "" $unit_cells $unit_slvt $unit_share \
        $unit_slvt_area [expr {$unit_slvt_area / $unit_area}]]
    if {$unit_share > $slvt_limit} {
        fail [format "the unit has %.3f of its cells in SLVT, at most %.2f" $unit_share $slvt_limit]
    }
}

# =============================================================================
# Clock arrival
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(METRICS_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(METRICS_SPEF)} message]} {
    stop "the SPEF cannot be read: $message"
}

# Outputs that drive no load, such as the spare carry of an adder, have no
# parasitics and are not counted
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "no count of drivers without parasitics"
}
set unannotated 0
foreach {all name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[sta::Pin_is_load $other]} {
            incr unannotated
            break
        }
    }
}
if {$unannotated} {
    fail "$unannotated nets with loads have no parasitics from $::env(METRICS_SPEF)"
}

# Arrival at a clock pin on the register's active edge, midway between the
# early and the late path, as the port budgets count it
proc arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Registers of the port paths: the first ones after an input port and the
# last ones before an output port, test ports left out
set test_ports [lmap port [get_ports -quiet {scan_* test_mode}] {get_full_name $port}]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers [dict create]
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports || $port_name in $test_ports} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {![sta::Pin_is_top_level_port $pin]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
foreach port [all_outputs] {
    if {[get_full_name $port] in $test_ports} {
        continue
    }
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {![sta::Pin_is_top_level_port $pin]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

line ""
line "Clock arrival at $corner, propagated, with parasitics (ps)"
line [format "  %-32s %8s %8s %8s %8s %8s" "" pins min mean max spread]
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_full_name $clock]
    set flops  {}
    set macros {}
    set ports  {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set inst [get_cells -of_objects $pin]
            set time [arrival $pin $edge]
            if {$time eq ""} {
                stop "no arrival of $name at [get_full_name $pin]"
            }
            if {[dict exists $macro_masters [get_property $inst ref_name]]} {
                lappend macros $time
            } else {
                lappend flops $time
                if {[dict exists $port_registers [get_full_name $inst]]} {
                    lappend ports $time
                }
            }
        }
    }
    if {![llength $flops]} {
        stop "clock $name reaches no flip-flop"
    }
    lassign [summary $flops] least mean most
    line [format "  %-32s %8d %8.1f %8.1f %8.1f %8.1f" "$name flip-flops" [llength $flops] \
        $least $mean $most [expr {$most - $least}]]
    if {[llength $macros]} {
        lassign [summary $macros] low middle high
        line [format "  %-32s %8d %8.1f %8.1f %8.1f %8.1f" "$name macros" [llength $macros] \
            $low $middle $high [expr {$high - $low}]]
    }
    if {[llength $ports]} {
        set offsets [lmap time $ports {expr {$time - $mean}}]
        lassign [summary $offsets] low middle high
        line [format "  %-32s %8d %8.1f %8.1f %8.1f %8.1f" "$name port registers from mean" \
            [llength $ports] $low $middle $high [expr {$high - $low}]]
    }
}
line [format "  %-32s %8d" "loaded nets without parasitics" $unannotated]
line ""
line "Skew is the spread of the flip-flops' arrivals. Each arrival is midway between the early and the"
line "late path, with the 5% derates of the constraints."

finish
