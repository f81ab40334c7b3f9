# -----------------------------------------------------------------------------
# pin_map.tcl  One lane pin map in all four placements
# -----------------------------------------------------------------------------

# Runs in the layout tool on a top-level layout (PIN_MAP_LAYOUT, a database
# or a DEF) that holds the lanes as macros. The lane's own netlist and the
# view written from its layout (PIN_MAP_LANE_NETLIST, PIN_MAP_LANE_VIEW) are
# read as text, since a session holds one database. Exits 1 on any fault.

set failures 0

proc fail {message} {
    puts "pin_map: FAIL $message"
    incr ::failures
}

proc plain {name} {
    string map {\\ {}} $name
}

foreach name {PIN_MAP_LAYOUT PIN_MAP_LANE_NETLIST PIN_MAP_LANE_VIEW} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "pin_map: FAIL input $name is missing or unreadable"
        exit 1
    }
}

# A DEF takes the kit's and the partitions' views that the flow names
set layout $::env(PIN_MAP_LAYOUT)
if {[file extension $layout] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# Lanes 0 and 2 upright with their pins on the south edge, lanes 1 and 3
# mirrored about the x axis with the same pins on the north edge
set lane_orientation {R0 MX R0 MX}
set lane_edge        {south north south north}

# Each lane's slice of the dispatch bus and of the scan ports
set pixel_bits    60
set scan_first    4
set scan_per_lane 4

# =============================================================================
# Lane instances
# =============================================================================

set lanes {}
foreach index {0 1 2 3} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [plain [$inst getName]] eq "u_lane$index"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "pin_map: FAIL [llength $found] macros are named u_lane$index"
        exit 1
    }
    lappend lanes [lindex $found 0]
}

set master [[lindex $lanes 0] getMaster]
foreach lane $lanes {
    if {[$lane getMaster] ne $master} {
        fail "[$lane getName] is a [[$lane getMaster] getName] of [[[$lane getMaster] getLib] getName],\
              not the [$master getName] of [[$master getLib] getName] that u_lane0 uses"
    }
}
puts "pin_map: lanes are [$master getName] from [[$master getLib] getName]"

# =============================================================================
# Lane netlist
# =============================================================================

# Port names and the connections of the lane's own netlist. Nets joined by
# an assign are one net, and repeaters pass a net on from A to Y.
set text [read [set channel [open $::env(PIN_MAP_LANE_NETLIST)]]]
close $channel
if {![regexp {module\s+(\S+)\s*\(} $text -> module_name] || $module_name ne [$master getName]} {
    puts "pin_map: FAIL $::env(PIN_MAP_LANE_NETLIST) holds no module [$master getName]"
    exit 1
}

set netlist_ports [dict create]
foreach {all direction range names} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach name [split [string map {, " "} $names]] {
        if {$name eq ""} {
            continue
        }
        if {$range ne ""} {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set netlist_ports "$name\[$bit\]" $direction
            }
        } else {
            dict set netlist_ports $name $direction
        }
    }
}

proc net_name {text} {
    string trim [string map {\\ {}} $text]
}

set alias [dict create]
proc root {net} {
    while {[dict exists $::alias $net]} {
        set net [dict get $::alias $net]
    }
    return $net
}
foreach {all left right} [regexp -all -inline {assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;} $text] {
    set left  [root [net_name $left]]
    set right [root [net_name $right]]
    if {$left ne $right} {
        dict set alias $left $right
    }
}

# Repeater outputs by input net
set passes [dict create]
set repeaters 0
foreach {all cell body} [regexp -all -inline {\n\s*((?:BUF|INV|HB|CKINV)\S*)\s+\S+\s*\(([^;]*)\);} $text] {
    if {[regexp {\.A\(\s*([^)]+?)\s*\)} $body -> from] && [regexp {\.Y\(\s*([^)]+?)\s*\)} $body -> to]} {
        dict lappend passes [root [net_name $from]] [root [net_name $to]]
        incr repeaters
    }
}

set outputs_by_net [dict create]
dict for {port direction} $netlist_ports {
    if {$direction eq "output"} {
        dict lappend outputs_by_net [root $port] $port
    }
}

set through 0
dict for {port direction} $netlist_ports {
    if {$direction ne "input"} {
        continue
    }
    set nets [list [root $port]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        if {[dict exists $outputs_by_net $net]} {
            fail "lane netlist: input $port reaches output [join [dict get $outputs_by_net $net] {, }]\
                  through wires and repeaters alone"
            incr through
        }
        if {[dict exists $passes $net]} {
            lappend nets {*}[dict get $passes $net]
        }
    }
}
puts "pin_map: lane netlist has [dict size $netlist_ports] port bits, $repeaters repeaters,\
      $through feedthroughs"

set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [plain [$mterm getName]]
    }
}
foreach pin $lef_pins {
    if {![dict exists $netlist_ports $pin]} {
        fail "pin $pin of the lane view is no port of the lane netlist"
    }
}
foreach port [dict keys $netlist_ports] {
    if {$port ni $lef_pins} {
        fail "port $port of the lane netlist has no pin in the lane view"
    }
}

# =============================================================================
# Lane view
# =============================================================================

# The top's lane must have the pins of the view that the lane's layout wrote,
# each on the same layer and edge at the same place along it. Pin depths may
# differ between views.
set view [read [set channel [open $::env(PIN_MAP_LANE_VIEW)]]]
close $channel
set dbu [$block getDbUnitsPerMicron]
set view_pins [dict create]
set shapeless {}
foreach {all pin body} [regexp -all -inline {\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1(?=\s)} $view] {
    if {[regexp {USE\s+(POWER|GROUND)} $body]} {
        continue
    }
    set number {(-?[0-9.]+)}
    if {![regexp "LAYER\\s+(\\S+)\\s*;\\s*RECT\\s+$number\\s+$number\\s+$number\\s+$number\\s*;" $body -> \
            layer left bottom right top]} {
        lappend shapeless $pin
        continue
    }
    dict set view_pins $pin [list $layer [expr {round(($left + $right) / 2.0 * $dbu)}] \
        [expr {round($bottom * $dbu)}]]
}
if {[llength $shapeless]} {
    fail "[llength $shapeless] pins of $::env(PIN_MAP_LANE_VIEW) have no rectangle, such as\
          [join [lrange $shapeless 0 2] {, }]"
}
if {![dict size $view_pins]} {
    puts "pin_map: FAIL $::env(PIN_MAP_LANE_VIEW) has no signal pins"
    exit 1
}

set differ 0
foreach mterm [$master getMTerms] {
    set pin [plain [$mterm getName]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box   [$mterm getBBox]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set place [list [[$shape getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    if {[dict exists $view_pins $pin] && [dict get $view_pins $pin] eq $place} {
        continue
    }
    incr differ
    if {$differ > 3} {
        continue
    }
    if {![dict exists $view_pins $pin]} {
        fail "pin $pin of the top's lane is not in the lane's own view"
        continue
    }
    lassign [dict get $view_pins $pin] layer centre bottom
    fail [format "pin %s of the top's lane is on %s at x %.3f, in the lane's own view on %s at x %.3f" \
        $pin [lindex $place 0] [expr {[lindex $place 1] / double($dbu)}] $layer [expr {$centre / double($dbu)}]]
}
foreach pin [dict keys $view_pins] {
    if {[$master findMTerm $pin] eq "NULL"} {
        incr differ
        if {$differ <= 3} {
            fail "pin $pin of the lane's own view is not on the top's lane"
        }
    }
}
if {$differ > 3} {
    fail "[expr {$differ - 3}] more pins of the top's lane differ from the lane's own view"
}
puts "pin_map: [dict size $view_pins] signal pins in the lane's own view, $differ differences from the top's lane"

# =============================================================================
# Pin sides and order
# =============================================================================

set orders {}
foreach lane $lanes index {0 1 2 3} {
    set name   [plain [$lane getName]]
    set wanted [lindex $lane_orientation $index]
    if {[$lane getOrient] ne $wanted} {
        fail "$name is [$lane getOrient], target $wanted"
    }
    set box   [$lane getBBox]
    set width [$box dx]
    set edge  [lindex $lane_edge $index]
    set placed   {}
    set off_edge {}
    set off_half {}
    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [plain [[$iterm getMTerm] getName]]
        set shape [$iterm getBBox]
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        if {($edge eq "south" && [$shape yMin] != [$box yMin]) ||
            ($edge eq "north" && [$shape yMax] != [$box yMax])} {
            lappend off_edge $pin
        }
        set along [expr {($centre - [$box xMin]) / $width}]
        set direction [string tolower [[$iterm getMTerm] getIoType]]
        if {($direction eq "input" && $along >= 0.5) || ($direction eq "output" && $along <= 0.5)} {
            lappend off_half [format "%s (%s at %.3f)" $pin $direction $along]
        }
        lappend placed [list $centre $pin]
    }
    if {[llength $off_edge]} {
        fail "[llength $off_edge] pins of $name are not on its $edge edge, such as\
              [join [lrange $off_edge 0 2] {, }]"
    }
    if {[llength $off_half]} {
        fail "[llength $off_half] pins of $name are in the wrong half of its width, such as\
              [join [lrange $off_half 0 2] {, }]"
    }
    set order [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
    lappend orders $order
    puts "pin_map: $name [$lane getOrient], [expr {[llength $order] - [llength $off_edge]}] of\
          [llength $order] pins on the $edge edge"
}
foreach order [lrange $orders 1 end] index {1 2 3} {
    if {$order ne [lindex $orders 0]} {
        set first 0
        while {[lindex $order $first] eq [lindex $orders 0 $first]} {
            incr first
        }
        fail "u_lane$index orders its pins from west to east unlike u_lane0, first at\
              [lindex $order $first] against [lindex $orders 0 $first]"
    }
}

# =============================================================================
# Top-level connections
# =============================================================================

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc iterm_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[plain [[$iterm getMTerm] getName]]"
}

# Far ends of the pin's net through top-level repeaters, which are the driver
# of an input and the loads of an output. Ports are named as they are, pins
# as INSTANCE/PIN. A load may also lie behind one gate, because a register
# with a synchronous reset takes a valid flag through an AND gate.
proc far_ends {iterm} {
    set upstream [$iterm isInputSignal]
    set queue [list [list [$iterm getNet] [expr {$upstream ? 0 : 1}]]]
    set seen  {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gates
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach port [$net getBTerms] {
            set io [$port getIoType]
            if {($upstream && $io eq "INPUT") || (!$upstream && $io eq "OUTPUT")} {
                lappend found [plain [$port getName]]
            }
        }
        foreach other [$net getITerms] {
            if {$other eq $iterm || ($upstream && ![$other isOutputSignal]) ||
                (!$upstream && ![$other isInputSignal])} {
                continue
            }
            set inst   [$other getInst]
            set master [$inst getMaster]
            set left   $gates
            if {![is_repeater $inst]} {
                if {$gates == 0 || [$master isBlock] || [$master isSequential]} {
                    lappend found [iterm_name $other]
                    continue
                }
                incr left -1
            }
            foreach pass [$inst getITerms] {
                if {($upstream && [$pass isInputSignal]) || (!$upstream && [$pass isOutputSignal])} {
                    lappend queue [list [$pass getNet] $left]
                }
            }
        }
    }
    return $found
}

# The far end that lane $index's pin must reach in the top netlist: a port,
# a partition pin, or a register by its RTL name and the pin that faces the
# lane
proc expected_end {index pin} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit
    set lane  "u_gather.g_lane\[$index\].u_gather_lane"
    set scan  [expr {$::scan_first + $::scan_per_lane * $index + ($bit eq "" ? 0 : $bit)}]
    set pixel [expr {$::pixel_bits * $index + ($bit eq "" ? 0 : $bit)}]
    switch $base {
        clk            { return [list name clk] }
        scan_en        { return [list name scan_en] }
        scan_in        { return [list name "scan_in\[$scan\]"] }
        scan_out       { return [list name "scan_out\[$scan\]"] }
        in_valid       { return [list name "u_frontend/dispatch_valid\[$index\]"] }
        in_data        { return [list name "u_frontend/dispatch_data\[$pixel\]"] }
        in_credit      { return [list name "u_frontend/dispatch_credit\[$index\]"] }
        out_valid      { return [list register "$lane.input_valid" D] }
        out_data       { return [list register "$lane.input_data\[$bit\]" D] }
        out_last       { return [list register "$lane.input_last" D] }
        out_credit     { return [list register "$lane.lane_credit" QN] }
        cfg_fill_color { return [list register "u_reg_file.cfg_fill_color\[$bit\]" QN] }
        status_busy    { return [list register "u_reg_file.status_busy\[$index\]" D] }
        rst_n          { return [list register "u_reset.lane_rst_n\[$index\]" QN] }
    }
    return {}
}

# A register's cell name is its RTL name with the kind of flip-flop behind a $
proc is_end {end want} {
    lassign $want kind name pin
    if {$kind eq "name"} {
        return [expr {$end eq $name}]
    }
    expr {[string first "$name\$" $end] == 0 && [string match "*/$pin" $end]}
}

set lane_names [lmap lane $lanes {plain [$lane getName]}]
set checked 0
foreach lane $lanes index {0 1 2 3} {
    set name [plain [$lane getName]]

    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin  [plain [[$iterm getMTerm] getName]]
        set ends [far_ends $iterm]
        set want [expected_end $index $pin]
        if {$want eq ""} {
            fail "$name/$pin has no expected top-level connection"
            continue
        }
        if {![llength $ends]} {
            fail "$name/$pin reaches nothing at the top"
            continue
        }
        set matched 0
        foreach end $ends {
            if {[is_end $end $want]} {
                set matched 1
            }
            if {[string match "$name/*" $end]} {
                fail "$name/$pin reaches $end of the same lane at the top"
            } elseif {[regexp {^u_lane\d/} $end]} {
                fail "$name/$pin reaches $end of another lane at the top"
            }
        }
        if {[$iterm isInputSignal] && [llength $ends] != 1} {
            fail "$name/$pin has [llength $ends] drivers: [join $ends {, }]"
        } elseif {!$matched} {
            fail "$name/$pin reaches [join [lrange $ends 0 3] {, }], not [lindex $want 1]"
        }
        incr checked
    }
}

# Any top net on two pins of one lane
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set on_lane [dict create]
    foreach iterm [$net getITerms] {
        set inst [plain [[$iterm getInst] getName]]
        if {$inst in $lane_names} {
            dict lappend on_lane $inst [plain [[$iterm getMTerm] getName]]
        }
    }
    dict for {inst pins} $on_lane {
        if {[llength $pins] > 1} {
            fail "top net [plain [$net getName]] joins $inst pins [join $pins {, }]"
        }
    }
}
puts "pin_map: $checked lane pins traced to their top-level ends"

# =============================================================================
# Result
# =============================================================================

puts "pin_map: $failures faults"
if {$failures} {
    exit 1
}
