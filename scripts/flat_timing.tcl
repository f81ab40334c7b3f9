# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the whole chip at one corner
# -----------------------------------------------------------------------------

# =============================================================================
# Joining the corners
# =============================================================================

# With FLAT_COMBINE set the script runs in tclsh and joins the figures that
# the two corners' sessions wrote into one summary
proc read_figures {file} {
    if {![file readable $file]} {
        error "no figures in $file: run that corner first"
    }
    set channel [open $file]
    set figures {}
    while {[gets $channel line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] < 2} {
            close $channel
            error "unparsed line in $file: $line"
        }
        dict set figures [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    foreach key {status corner inputs setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing port_misses} {
        if {![dict exists $figures $key]} {
            error "$file has no $key"
        }
    }
    return $figures
}

if {[info exists ::env(FLAT_COMBINE)]} {
    set out $::env(FLAT_OUT)
    if {[catch {
        set slow [read_figures $out/slow/figures.txt]
        set fast [read_figures $out/fast/figures.txt]
    } message]} {
        puts stderr "flat_timing: $message"
        exit 2
    }

    set lines {}
    lappend lines "Flat timing of brb_top, both corners"
    lappend lines ""
    foreach figures [list $slow $fast] {
        lappend lines "Inputs at [dict get $figures corner]"
        foreach file [dict get $figures inputs] {
            lappend lines "  $file"
        }
    }
    lappend lines ""
    lappend lines [format "%-6s %-10s %10s %12s %8s %10s %12s %8s %12s" \
        Corner Run "Setup WNS" "Setup TNS" Failing "Hold WNS" "Hold TNS" Failing "Port misses"]
    foreach figures [list $slow $fast] {
        lappend lines [format "%-6s %-10s %10s %12s %8s %10s %12s %8s %12s" \
            [dict get $figures corner] [dict get $figures status] \
            [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_failing] \
            [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_failing] \
            [dict get $figures port_misses]]
    }
    lappend lines ""
    lappend lines "Times in ps. Both checks run at both corners. Sign-off reads setup at SS and"
    lappend lines "hold at FF."
    lappend lines ""
    lappend lines "Worst slack of each path class in ps, failing endpoints in brackets"
    lappend lines [format "%-8s %16s %16s %16s %16s" Class "SS setup" "SS hold" "FF setup" "FF hold"]
    foreach class {inside hop port top} {
        set cells {}
        foreach figures [list $slow $fast] {
            foreach check {setup hold} {
                if {![dict exists $figures class,$check,$class]} {
                    puts stderr "flat_timing: the [dict get $figures corner] figures have no path classes: run that corner again"
                    exit 2
                }
                lassign [dict get $figures class,$check,$class] worst failing
                lappend cells "$worst ($failing)"
            }
        }
        lappend lines [format "%-8s %16s %16s %16s %16s" $class {*}$cells]
    }
    lappend lines "inside: both ends in one partition, hop: in two partitions, port: a port and"
    lappend lines "a partition, top: a top register at either end or port to port."

    lappend lines ""
    lappend lines "Margins in ps: at SS against the maximum budget from the mean late clock"
    lappend lines "arrival, at FF against the minimum budget from the mean early arrival, as"
    lappend lines "each corner's summary defines them. Misses counts both corners."
    lappend lines ""
    lappend lines [format "%-11s %-18s %-3s %5s %10s %10s %6s  %s" \
        Instance Group Dir Pins "SS margin" "FF margin" Misses "Worst pin (SS / FF)"]
    foreach key [dict keys $slow port,*] {
        lassign [dict get $slow $key] pins slow_margin slow_misses slow_pin
        if {[dict exists $fast $key]} {
            lassign [dict get $fast $key] - fast_margin fast_misses fast_pin
        } else {
            lassign {n/a 0 -} fast_margin fast_misses fast_pin
        }
        lassign [split $key ,] - instance group direction
        lappend lines [format "%-11s %-18s %-3s %5s %10s %10s %6s  %s / %s" \
            $instance $group $direction $pins $slow_margin $fast_margin \
            [expr {$slow_misses + $fast_misses}] $slow_pin $fast_pin]
    }

    # The open items of signoff/pending whose key is flat:NAME. A corner whose
    # every miss belongs to such items is open; any other miss fails.
    if {![info exists ::env(FLAT_PENDING)] || ![file readable $::env(FLAT_PENDING)]} {
        puts stderr "flat_timing: no pending list to read (FLAT_PENDING)"
        exit 2
    }
    set channel [open $::env(FLAT_PENDING)]
    set listed {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^flat:(\S+)\s+\S} $line -> name]} {
            lappend listed $name
        } elseif {[string match flat:* $line]} {
            close $channel
            puts stderr "flat_timing: unparsed pending row: $line"
            exit 2
        }
    }
    close $channel

    lappend lines ""
    lappend lines "Misses of each item at each corner (setup endpoints, hold endpoints, port"
    lappend lines "misses) and whether the pending list, $::env(FLAT_PENDING), names it as open"
    lappend lines "(flat:NAME)"
    lappend lines [format "%-14s %-6s %8s %8s %12s  %s" Item Corner Setup Hold "Port misses" Listed]
    set status 0
    set open_items {}
    foreach figures [list $slow $fast] {
        set corner_status [dict get $figures status]
        set total [expr {[dict get $figures setup_failing] + [dict get $figures hold_failing] + \
                             [dict get $figures port_misses]}]
        set in_listed 0
        foreach key [dict keys $figures item,*] {
            set item [string range $key 5 end]
            set counts [dict get $figures $key]
            if {[llength $counts] != 3} {
                puts stderr "flat_timing: unparsed item line $key: $counts"
                exit 2
            }
            lassign $counts setup hold port
            set is_listed [expr {$item in $listed}]
            lappend lines [format "%-14s %-6s %8d %8d %12d  %s" $item [dict get $figures corner] \
                $setup $hold $port [expr {$is_listed ? "yes" : "no"}]]
            if {$is_listed} {
                incr in_listed [expr {$setup + $hold + $port}]
                if {$setup + $hold + $port} {
                    lappend open_items $item
                }
            }
        }
        if {$in_listed > $total} {
            puts stderr "flat_timing: the [dict get $figures corner] items count $in_listed misses of $total"
            exit 2
        }
        switch $corner_status {
            met {}
            misses {
                if {$total > 0 && $in_listed == $total} {
                    set status [expr {max($status, 0)}]
                } else {
                    set status [expr {max($status, 1)}]
                }
            }
            default { set status 2 }
        }
        if {$corner_status eq "met" && $total != 0} {
            puts stderr "flat_timing: the [dict get $figures corner] figures are met with $total misses"
            exit 2
        }
    }
    set open_items [lsort -unique $open_items]
    lappend lines ""
    if {$status == 0 && [llength $open_items]} {
        lappend lines "verdict: open, every miss is in an item that the pending list names:\
            [join [lmap item $open_items { string cat flat: $item }] {, }]"
    } else {
        lappend lines "verdict: [lindex {met misses incomplete} $status]"
    }

    set channel [open $out/summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit $status
}

# =============================================================================
# Budgets of one partition
# =============================================================================

# With FLAT_BUDGET_MODULE set, a short session of its own reads the
# partition's netlist and its SDC in the func mode, before any clock tree, and
# lists each port's external delays as the SDC sets them. The flat run starts
# it for each partition, so the budgets follow the constraints.
if {[info exists ::env(FLAT_BUDGET_MODULE)]} {
    set module $::env(FLAT_BUDGET_MODULE)
    set listing $::env(FLAT_BUDGET_OUT)
    suppress_msg 1212
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(FLAT_BUDGET_NETLIST)
    link_design $module
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 0
    read_sdc $::env(FLAT_BUDGET_SDC)
    write_sdc -digits 3 $listing.sdc

    set channel [open $listing.sdc]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    foreach line $lines {
        if {[regexp {^create_clock -name clk -period (\S+) } $line -> value]} {
            lappend found [list clock period $value]
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (?:clk|\[get_clocks \{clk\}\])$} $line -> side value]} {
            lappend found [list clock $side $value]
        } elseif {[regexp {^set_(input|output)_delay} $line]} {
            if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]$} \
                    $line -> direction value side port]} {
                puts stderr "flat_timing: ERROR unparsed budget line: $line"
                exit 2
            }
            lappend found [list $port [string range $direction 0 [expr {$direction eq "input" ? 1 : 2}]] $side $value]
        }
    }
    set channel [open $listing w]
    foreach row $found {
        puts $channel [join $row \t]
    }
    close $channel
    exit 0
}

# =============================================================================
# Settings
# =============================================================================

proc abort {message} {
    puts stderr "flat_timing: ERROR $message"
    exit 2
}

foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP FLAT_TOP_SPEF FLAT_PARTS FLAT_SDC FLAT_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        abort "$name is not set"
    }
}
set corner    $::env(FLAT_CORNER)
set out       $::env(FLAT_OUT)
set top_spef  $::env(FLAT_TOP_SPEF)
set sdc       $::env(FLAT_SDC)
set path_rows [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]

# Unannotated drivers allowed, as a share of the nets in each SPEF. A routed
# and extracted level leaves none, and a share above zero would hide a net
# that was not joined at a partition pin.
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_PCT)] ? $::env(FLAT_UNANNOTATED_PCT) : 0}]

if {$corner ni {slow fast}} {
    abort "FLAT_CORNER is $corner, not slow or fast"
}
if {[llength $::env(FLAT_PARTS)] % 3} {
    abort "FLAT_PARTS must list instance, netlist and SPEF in threes"
}

# A failed run leaves no summary of an earlier one behind
file delete -force $out
file mkdir $out

# Every input is checked ahead of the long reads
set inputs [list $::env(FLAT_TOP) $sdc {*}$::env(FLAT_LIBS)]
if {$top_spef ne "none"} {
    lappend inputs $top_spef
}
foreach {instance netlist spef} $::env(FLAT_PARTS) {
    lappend inputs $netlist $spef
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        abort "missing or empty input $file"
    }
}

# A Tcl error anywhere below would end sta with exit 1, which stands for
# misses, so it is caught and ends the run as untrusted
if {[catch {

    # =============================================================================
    # Design and parasitics
    # =============================================================================

    suppress_msg 1212
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }

    set netlists [list $::env(FLAT_TOP)]
    foreach {instance netlist spef} $::env(FLAT_PARTS) {
        if {$netlist ni $netlists} {
            lappend netlists $netlist
        }
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    if {[catch {link_design brb_top} message] || ![llength [get_cells -quiet *]]} {
        abort "brb_top did not link: $message"
    }

    # Cells without Liberty become black boxes. Taps and fill have no signal pins
    # and may stay so, but a black box on a net would cut paths without a word.
    set black_boxes {}
    foreach cell [get_cells -hierarchical -filter is_hierarchical==0 *] {
        if {[get_property $cell liberty_cell] ne "NULL"} continue
        set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]]
        if {[llength [lsearch -all -inline -not -exact $nets NULL]]} {
            lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    if {[llength $black_boxes]} {
        abort "cells without Liberty on signal nets: [join [lrange $black_boxes 0 9] {, }]"
    }

    set partitions {}
    foreach {instance netlist spef} $::env(FLAT_PARTS) {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || ![get_property $cell is_hierarchical]} {
            abort "$instance is not a linked partition of brb_top"
        }
        dict set partitions $instance [get_property $cell ref_name]
    }

    # Budgets of each partition, from its own SDC beside the top's. The
    # listing holds the clock and, for each port, its direction, side and
    # external delay.
    set budgets {}
    foreach {instance netlist spef} $::env(FLAT_PARTS) {
        set module [dict get $partitions $instance]
        if {[dict exists $budgets $module]} continue
        set partition_sdc [file join [file dirname $sdc] $module.sdc]
        if {![file readable $partition_sdc]} {
            abort "missing input $partition_sdc"
        }
        set listing $out/budgets_$module.txt
        set ::env(FLAT_BUDGET_MODULE)  $module
        set ::env(FLAT_BUDGET_NETLIST) $netlist
        set ::env(FLAT_BUDGET_SDC)     $partition_sdc
        set ::env(FLAT_BUDGET_OUT)     $listing
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} message]} {
            abort "budgets of $module not read: $message"
        }
        unset ::env(FLAT_BUDGET_MODULE)
        set channel [open $listing]
        set rows [split [string trim [read $channel]] \n]
        close $channel
        set ports 0
        foreach row $rows {
            set fields [split $row \t]
            if {[lindex $fields 0] eq "clock"} {
                dict set budgets $module clock [lindex $fields 1] [lindex $fields 2]
            } else {
                lassign $fields port direction side value
                dict set budgets $module port $port $side $value
                dict set budgets $module port $port direction $direction
                incr ports
            }
        }
        foreach key {period setup hold} {
            if {![dict exists $budgets $module clock $key]} {
                abort "the SDC of $module sets no $key of clk"
            }
        }
        if {$ports == 0} {
            abort "the SDC of $module sets no port delay"
        }
    }

    # =============================================================================
    # Parasitics
    # =============================================================================

    # OpenSTA finds a driver's parasitics from its highest net, so a net that
    # crosses a partition's edge must be one network from driver to loads. The
    # levels' SPEF files are merged into one of the flat design, which joins the
    # top's and the partitions' portions of each such net at the partition pin.
    set flat_spef $out/flat.spef
    set port_spef $out/flat_ports.spef
    set merge_counts $out/flat_spef.txt
    set python [expr {[info exists ::env(FLAT_PYTHON)] ? $::env(FLAT_PYTHON) : "python3"}]
    set merge [list $python [file join [file dirname [file normalize [info script]]] spef_merge.py] \
                   --out $flat_spef --port-nets $port_spef --counts $merge_counts]
    if {$top_spef ne "none"} {
        lappend merge --top $top_spef
    }
    foreach {instance netlist spef} $::env(FLAT_PARTS) {
        lappend merge --part $instance=$spef
    }
    if {[catch {exec {*}$merge 2>@1} message]} {
        abort "the SPEF files were not merged: $message"
    }
    puts $message

    set spef_net_count {}
    set merged {}
    set channel [open $merge_counts]
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "nets" && [llength $fields] == 3} {
            dict set spef_net_count [lindex $fields 1] [lindex $fields 2]
        } elseif {[llength $fields] == 2} {
            dict set merged [lindex $fields 0] [lindex $fields 1]
        } else {
            close $channel
            abort "unparsed line in $merge_counts: $line"
        }
    }
    close $channel
    foreach key {joined_pins joined_nets open_port_nets} {
        if {![dict exists $merged $key]} {
            abort "$merge_counts has no $key"
        }
    }

    # A SPEF that names what the netlists lack, such as one from another run of
    # the router, only warns, so its warnings are counted. The output is caught
    # directly because with_output_to_variable would also swallow an error.
    proc read_flat_spef {file} {
        sta::redirect_string_begin
        set failed [catch {read_spef $file} message]
        set report [sta::redirect_string_end]
        if {$failed} {
            abort "$file not read: $message"
        }
        set warnings [regexp -all -line {^Warning} $report]
        if {$warnings} {
            puts $report
        }
        return $warnings
    }
    set spef_warnings [read_flat_spef $flat_spef]

    # =============================================================================
    # Constraints
    # =============================================================================

    # The top's SDC in its func mode, on the built tree, so that its port budgets
    # count from the mean clock arrival. In flat timing that mean is taken over
    # every register on clk, the partitions' included.
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The SDC's set_load on the top's outputs is timed only once the nets at the
    # top's ports are read again
    incr spef_warnings [read_flat_spef $port_spef]

    if {![llength [get_clocks -quiet clk]]} {
        abort "the SDC made no clock clk"
    }
    set ps_per_sec [sta::time_sta_ui 1.0]

    # =============================================================================
    # Annotation
    # =============================================================================

    # OpenSTA lists drivers without parasitics, and drivers whose parasitics miss
    # some loads. Outputs that drive nothing, such as a full adder's unused carry,
    # are dropped. A driver counts against the SPEF of its own level, also where
    # its net leaves through a port.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set channel [open $out/unannotated.txt w]
    puts $channel $annotation
    close $channel

    # The SPEF that holds a driver, or "dangling" for a driver without loads,
    # such as a top input port that nothing reads
    proc driver_owner {pin_name} {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            if {![llength [get_ports -quiet $pin_name]]} {
                abort "the annotation report names $pin_name, which is no pin or port"
            }
            set net [get_nets -quiet $pin_name]
            if {$net in {{} NULL} || (![llength [get_pins -quiet -of_objects $net]]
                    && [llength [get_ports -quiet -of_objects $net]] < 2)} {
                return dangling
            }
            return top
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {{} NULL}} {
            return dangling
        }
        set crossing [llength [get_pins -quiet [get_full_name $net]]]
        if {!$crossing && [llength [get_pins -quiet -of_objects $net]] < 2
                && ![llength [get_ports -quiet -of_objects $net]]} {
            return dangling
        }
        return [scope $pin_name]
    }

    # The scope of a pin, its partition or the top
    proc scope {pin_name} {
        set instance [lindex [split $pin_name /] 0]
        expr {[dict exists $::partitions $instance] ? $instance : "top"}
    }

    # Unannotated drivers by owner. A driver that misses some loads, such as
    # one whose net was not joined at a partition pin, is never allowed.
    set unannotated {}
    set partly {}
    foreach owner [dict keys $spef_net_count] {
        dict set unannotated $owner 0
        dict set partly $owner 0
    }
    set section ""
    set sections_seen {}
    set listed {full 0 partial 0}
    set partial {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section full
            dict set sections_seen full $count
            continue
        }
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set sections_seen partial $count
            continue
        }
        if {[string trim $line] eq ""} continue
        if {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
            dict lappend partial $driver $load
            continue
        }
        if {![regexp {^ (\S+)$} $line -> driver] || $section eq ""} {
            abort "unparsed line in the annotation report: $line"
        }
        dict incr listed $section
        if {$section eq "partial"} {
            dict set partial $driver {}
            continue
        }
        set owner [driver_owner $driver]
        if {$owner eq "dangling"} continue
        dict incr unannotated $owner
    }
    dict for {driver loads} $partial {
        if {![llength $loads]} {
            abort "the annotation report lists no load for $driver"
        }
        dict incr partly [scope $driver]
    }
    foreach section {full partial} {
        if {![dict exists $sections_seen $section]} {
            abort "the annotation report has no count of $section unannotated drivers"
        }
        if {[dict get $sections_seen $section] != [dict get $listed $section]} {
            abort "the annotation report counts [dict get $sections_seen $section] $section unannotated drivers and lists [dict get $listed $section]"
        }
    }

    set annotation_rows {}
    set annotation_bad {}
    dict for {owner count} $unannotated {
        set nets [dict get $spef_net_count $owner]
        if {$nets == 0} {
            set share 100.0
        } else {
            set share [expr {100.0 * $count / $nets}]
        }
        set missing_loads [dict get $partly $owner]
        lappend annotation_rows [list $owner $nets $count $share $missing_loads]
        if {$share > $unannotated_limit} {
            lappend annotation_bad "$owner ($count unannotated)"
        }
        if {$missing_loads} {
            lappend annotation_bad "$owner ($missing_loads missing loads)"
        }
    }

    # Every partition pin that a top net reaches must have been joined
    set connected_pins 0
    foreach instance [dict keys $partitions] {
        foreach pin [get_pins -quiet $instance/*] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {{} NULL}} {
                incr connected_pins
            }
        }
    }
    if {$connected_pins != [dict get $merged joined_pins]} {
        lappend annotation_bad "[dict get $merged joined_pins] partition pins joined of $connected_pins connected at the top"
    }
    if {$spef_warnings} {
        lappend annotation_bad "$spef_warnings warnings in reading $flat_spef"
    }

    # =============================================================================
    # Paths
    # =============================================================================

    proc ps {seconds} {
        format %.1f [expr {$seconds * $::ps_per_sec}]
    }

    proc worst_paths {side count} {
        set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        set rows {}
        foreach end $ends {
            lappend rows [list [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
        lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]
    }

    set timing {}
    foreach side {max min} check {setup hold} {
        set wns [sta::worst_slack_cmd $side]
        set tns [sta::total_negative_slack_cmd $side]
        dict set timing $check wns [ps $wns]
        dict set timing $check tns [ps $tns]
        dict set timing $check failing [sta::endpoint_violation_count $side]
        dict set timing $check paths [worst_paths $side $path_rows]
    }

    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {cap slew fanout} -digits 1 > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {cap slew fanout} -digits 1 > $out/hold_paths.txt

    # =============================================================================
    # Mean clock arrival of each partition
    # =============================================================================

    proc clock_edges {pin side} {
        set times {}
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \^(?:min|max) clk \^ \(clock prop\)} [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
        return $times
    }

    set memories {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_memory]} {
            lappend memories [get_name $cell]
        }
    }

    # A flip-flop that clk doesn't reach, such as one behind a gate held off,
    # is counted apart and left out of the means
    set flop_arrivals {}
    set flop_early {}
    set flop_late {}
    set flop_unclocked {}
    foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
        set instance [lindex [split [get_full_name $pin] /] 0]
        if {![dict exists $partitions $instance]} continue
        if {[[[$pin instance] cell] name] in $memories} continue
        set early [clock_edges $pin min]
        set late  [clock_edges $pin max]
        if {![llength $early] || ![llength $late]} {
            dict incr flop_unclocked $instance
            continue
        }
        set early [expr {[tcl::mathfunc::min {*}$early] * $ps_per_sec}]
        set late  [expr {[tcl::mathfunc::max {*}$late] * $ps_per_sec}]
        dict lappend flop_arrivals $instance [expr {($early + $late) / 2.0}]
        dict lappend flop_early $instance $early
        dict lappend flop_late $instance $late
    }

    set means {}
    foreach instance [dict keys $partitions] {
        if {![dict exists $flop_arrivals $instance]} {
            abort "no clocked flip-flop found in $instance"
        }
        set times [dict get $flop_arrivals $instance]
        set count [llength $times]
        set unclocked [expr {[dict exists $flop_unclocked $instance] ? [dict get $flop_unclocked $instance] : 0}]
        dict set means $instance [list \
            [expr {[tcl::mathop::+ {*}$times] / $count}] \
            $count $unclocked [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}[dict get $flop_early $instance]] / $count}] \
            [expr {[tcl::mathop::+ {*}[dict get $flop_late $instance]] / $count}]]
    }

    # =============================================================================
    # Path classes
    # =============================================================================

    # A path's class follows from where its startpoint and endpoint lie: in a
    # partition, at the top's own registers, or at a port.
    #   inside  both ends in one partition
    #   hop     the ends in two partitions
    #   port    a port at one end and a partition at the other
    #   top     a top register at either end, or port to port
    # Each group of startpoints is searched in turn for the worst path to every
    # endpoint that it reaches, so each class's worst path is exact.
    proc place_of {pin_name} {
        if {[string first / $pin_name] < 0} {
            return port
        }
        scope $pin_name
    }

    proc path_class {start end} {
        set from [place_of $start]
        set to   [place_of $end]
        if {$from eq "top" || $to eq "top" || ($from eq "port" && $to eq "port")} {
            return top
        } elseif {$from eq "port" || $to eq "port"} {
            return port
        } elseif {$from eq $to} {
            return inside
        }
        return hop
    }

    set start_groups {}
    foreach cell [all_registers -cells] {
        dict lappend start_groups [scope [get_full_name $cell]] $cell
    }
    foreach cell [get_cells -hierarchical -quiet -filter is_hierarchical==0 *] {
        if {[get_property $cell liberty_cell] ne "NULL" && [get_name [get_property $cell liberty_cell]] in $memories} {
            dict lappend start_groups [scope [get_full_name $cell]] $cell
        }
    }
    # The chip's read-stream inputs form a group of their own, so that a
    # failing endpoint can be told apart by the inputs that fail it: the
    # summary counts the misses of each item of the table below apart, and
    # the joined verdict reads them against the open items of signoff/pending
    # (flat:NAME). A port-budget group of a partition belongs to the item that
    # names it.
    set items {
        read_stream {
            starts      {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}
            port_groups {{brb_frontend read_stream in}}
        }
    }
    set item_ports {}
    dict for {item entry} $items {
        set ports [get_ports -quiet [dict get $entry starts]]
        if {![llength $ports]} {
            abort "no input port matches the starts of the item $item"
        }
        dict set start_groups item:$item $ports
        foreach port $ports {
            lappend item_ports [get_full_name $port]
        }
    }
    set other_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $item_ports} {
            lappend other_inputs $port
        }
    }
    dict set start_groups port $other_inputs

    # Endpoint -> the groups of startpoints whose worst path to it fails
    set failing_groups {setup {} hold {}}

    set class_names {inside hop port top}
    set classes {}
    foreach side {max min} check {setup hold} {
        foreach class $class_names {
            dict set classes $check $class {worst "" failing 0 paths 0 start - end -}
        }
        dict for {group starts} $start_groups {
            set ends [find_timing_paths -path_delay $side -from $starts \
                          -group_path_count 100000000 -endpoint_path_count 1]
            foreach end $ends {
                set slack [get_property $end slack]
                if {![string is double -strict $slack] || $slack > 1e20} continue
                set start [get_full_name [get_property $end startpoint]]
                set endpoint [get_full_name [get_property $end endpoint]]
                set class [path_class $start $endpoint]
                set row [dict get $classes $check $class]
                dict incr row paths
                if {$slack < 0} {
                    dict incr row failing
                    dict update failing_groups $check ends {
                        dict lappend ends $endpoint $group
                    }
                }
                if {[dict get $row worst] eq "" || $slack < [dict get $row worst]} {
                    dict set row worst $slack
                    dict set row start $start
                    dict set row end $endpoint
                }
                dict set classes $check $class $row
            }
        }
    }

    # The classes must hold the design's worst path of each check, or some
    # startpoint lies in no group
    foreach check {setup hold} {
        set worst ""
        foreach class $class_names {
            set slack [dict get $classes $check $class worst]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst eq "" || abs($worst - [dict get $timing $check wns]) > 0.1} {
            abort "the path classes find a worst $check slack of $worst ps, the design [dict get $timing $check wns] ps"
        }
    }

    # A failing endpoint belongs to an item when every group of startpoints
    # that fails it is that item's. Every other failing endpoint, including one
    # that no group found, counts as the item's complement, 'other'.
    set item_ends {}
    foreach check {setup hold} {
        dict for {item entry} $items {
            dict set item_ends $check $item 0
        }
        dict for {endpoint found} [dict get $failing_groups $check] {
            set found [lsort -unique $found]
            if {[llength $found] == 1 && [string match item:* $found]} {
                dict set item_ends $check [string range $found 5 end] \
                    [expr {[dict get $item_ends $check [string range $found 5 end]] + 1}]
            }
        }
    }

    # =============================================================================
    # Partition port budgets
    # =============================================================================

    # Port margins, in ps, at the partition's own leaf pins on the port net. An
    # input is taken at its loads inside the receiver and an output at its driver
    # inside the sender, so the port net's few microns inside the partition are
    # counted on the outside. A is the data arrival launched by the rising edge of
    # clk. Late and Early are the means, over the partition's own rising-edge
    # flip-flops (no macros, no clock gates), of the late and of the early clock
    # arrival at each clock pin, from the same edge. The delays, the period and
    # the uncertainties are those that the partition's own SDC sets in its func
    # mode, read back in a session of its own.
    #
    #   input,  SS   Late + max_delay - latest A
    #   input,  FF   earliest A - (Early + min_delay)
    #   output, SS   Late + period - max_delay - setup_uncertainty - latest A
    #   output, FF   earliest A - (Early - min_delay + hold_uncertainty)
    #
    # A negative margin is a miss. The partition's own run counted from the one
    # register nearest its mean, with the late arrival there for setup and the
    # early one for hold, which the means of the late and early arrivals stand
    # for here.

    # Port groups of each partition, for the summary. The delays come from the
    # partition's SDC. scan_en is held by case analysis in the func mode.
    set groups {
        brb_lane {
            {dispatch          in  {in_valid in_data[*]}}
            {dispatch_credit   out {in_credit}}
            {return            out {out_valid out_data[*] out_last}}
            {return_credit     in  {out_credit}}
            {configuration     in  {cfg_fill_color[*]}}
            {status            out {status_busy}}
            {reset             in  {rst_n}}
            {test              in  {scan_in[*] scan_en}}
            {test              out {scan_out[*]}}
        }
        brb_frontend {
            {read_stream       in  {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}}
            {read_stream_ready out {s_axis_tready}}
            {dispatch          out {dispatch_valid[*] dispatch_data[*]}}
            {dispatch_credit   in  {dispatch_credit[*]}}
            {configuration     in  {cfg_focus[*] cfg_weight_gain[*] cfg_radius_gain[*] cfg_radius_max[*]}}
            {status            out {status_frame_error[*]}}
            {reset             in  {rst_n}}
            {test              in  {scan_in[*] scan_en}}
            {test              out {scan_out[*]}}
        }
    }

    # The latest (max) or earliest (min) arrival launched by a rising clk edge,
    # over both transitions, at a leaf pin; empty when none reaches it
    proc data_arrival {pin side} {
        set found {}
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) clk \^ } [$path tag]]} continue
                if {[string match "*(clock *" [$path tag]]} continue
                set time [$path arrival]
                if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                    set found $time
                }
            }
            $paths finish
        }
        return $found
    }

    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set port_rows {}
    set group_rows {}
    set untimed {}
    set unused {}
    set port_misses 0
    set item_port_misses {}
    dict for {item entry} $items {
        dict set item_port_misses $item 0
    }

    foreach {instance module} $partitions {
        if {![dict exists $groups $module]} {
            abort "no port groups for $module ($instance)"
        }
        set budget [dict get $budgets $module]
        set budget_period     [dict get $budget clock period]
        set setup_uncertainty [dict get $budget clock setup]
        set hold_uncertainty  [dict get $budget clock hold]
        lassign [dict get $means $instance] - - - - - mean_early mean_late
        set mean [expr {$side eq "max" ? $mean_late : $mean_early}]
        set covered {}
        foreach group_entry [dict get $groups $module] {
            lassign $group_entry group direction patterns
            set worst ""
            set worst_pin -
            set misses 0
            set pins 0
            foreach pattern $patterns {
                foreach port [get_pins -quiet $instance/$pattern] {
                    set port_name [get_full_name $port]
                    set local_name [string range $port_name [string length $instance/] end]
                    lappend covered $local_name
                    set net [get_nets -quiet $port_name]
                    set leaves {}
                    if {[llength $net]} {
                        foreach leaf [get_pins -quiet -of_objects $net] {
                            if {[get_property $leaf direction] eq ($direction eq "in" ? "input" : "output")} {
                                lappend leaves $leaf
                            }
                        }
                    }
                    if {![llength $leaves]} {
                        lappend unused $port_name
                        continue
                    }
                    if {![dict exists $budget port $local_name $side]} {
                        lappend untimed "$port_name (no $side external delay in the SDC of $module)"
                        continue
                    }
                    if {[dict get $budget port $local_name direction] ne $direction} {
                        abort "$port_name is an $direction port here and not in the SDC of $module"
                    }
                    set delay [dict get $budget port $local_name $side]
                    set arrival ""
                    set held 0
                    foreach leaf $leaves {
                        if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
                            set held 1
                            continue
                        }
                        set time [data_arrival $leaf $side]
                        if {$time eq ""} continue
                        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
                            set arrival $time
                        }
                    }
                    if {$arrival eq ""} {
                        if {$held} {
                            lappend port_rows [list $instance $group $direction $port_name constant - - - -]
                        } else {
                            lappend untimed "$port_name (no clk arrival)"
                        }
                        continue
                    }
                    set arrival [expr {$arrival * $ps_per_sec}]
                    if {$direction eq "in" && $side eq "max"} {
                        set limit [expr {$mean + $delay}]
                        set margin [expr {$limit - $arrival}]
                    } elseif {$direction eq "in"} {
                        set limit [expr {$mean + $delay}]
                        set margin [expr {$arrival - $limit}]
                    } elseif {$side eq "max"} {
                        set limit [expr {$mean + $budget_period - $delay - $setup_uncertainty}]
                        set margin [expr {$limit - $arrival}]
                    } else {
                        set limit [expr {$mean - $delay + $hold_uncertainty}]
                        set margin [expr {$arrival - $limit}]
                    }
                    incr pins
                    if {$margin < 0} {
                        incr misses
                    }
                    if {$worst eq "" || $margin < $worst} {
                        set worst $margin
                        set worst_pin $port_name
                    }
                    lappend port_rows [list $instance $group $direction $port_name [format %.1f $delay] \
                        [format %.1f $arrival] [format %.1f $limit] [format %.1f $margin] \
                        [expr {$margin < 0 ? "miss" : "met"}]]
                }
            }
            if {$pins == 0 && ![llength [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]]]} {
                abort "no port of $instance matches the group $group ($patterns)"
            }
            incr port_misses $misses
            dict for {item entry} $items {
                if {[list $module $group $direction] in [dict get $entry port_groups]} {
                    dict incr item_port_misses $item $misses
                }
            }
            lappend group_rows [list $instance $group $direction $pins \
                [expr {$worst eq "" ? "n/a" : [format %.1f $worst]}] $misses $worst_pin]
        }

        # Every port but the clock falls in a group
        foreach port [get_pins -quiet $instance/*] {
            set name [string range [get_full_name $port] [string length $instance/] end]
            if {$name eq "clk" || $name in $covered} continue
            if {[sta::pin_sim_logic_value $port] in {0 1}} continue
            lappend untimed "$instance/$name (in no budget group)"
        }
    }

    # =============================================================================
    # Reports
    # =============================================================================

    set corner_name [dict get {slow SS fast FF} $corner]
    set checked     [dict get {slow "maximum budgets (latest arrival)" fast "minimum budgets (earliest arrival)"} $corner]
    set status met
    if {[dict get $timing setup failing] || [dict get $timing hold failing] || $port_misses} {
        set status misses
    }
    if {[llength $annotation_bad] || [llength $untimed]} {
        set status incomplete
    }

    set lines {}
    lappend lines "Flat timing of brb_top at $corner_name ($corner), func mode"
    lappend lines ""
    lappend lines "Inputs"
    lappend lines [format "  %-11s %s" top $::env(FLAT_TOP)]
    lappend lines [format "  %-11s %s" "" $top_spef]
    foreach {instance netlist spef} $::env(FLAT_PARTS) {
        lappend lines [format "  %-11s %s" $instance $netlist]
        lappend lines [format "  %-11s %s" "" $spef]
    }
    lappend lines [format "  %-11s %s" sdc "$sdc (SIGNOFF_MODE=func, propagated clocks)"]
    lappend lines [format "  %-11s %s" merged "$flat_spef (read in place of the files above)"]

    lappend lines ""
    lappend lines "Annotation (unannotated drivers with loads, at most $unannotated_limit% of each SPEF's nets,"
    lappend lines "and drivers that miss some loads, none allowed)"
    lappend lines [format "  %-11s %8s %12s %8s %14s" Owner Nets Unannotated Share "Missing loads"]
    foreach row $annotation_rows {
        lassign $row owner nets count share missing_loads
        lappend lines [format "  %-11s %8d %12d %7.2f%% %14d" $owner $nets $count $share $missing_loads]
    }
    lappend lines "  [dict get $merged joined_pins] partition pins joined into [dict get $merged joined_nets] top nets,\
        of $connected_pins pins connected at the top"
    lappend lines "  [dict get $merged open_port_nets] partition port nets open at the top,\
        $spef_warnings warnings in reading the merged SPEF"

    lappend lines ""
    lappend lines "Timing (ps)"
    lappend lines [format "  %-6s %10s %12s %8s" Check WNS TNS Failing]
    foreach check {setup hold} {
        lappend lines [format "  %-6s %10s %12s %8s" $check \
            [dict get $timing $check wns] [dict get $timing $check tns] [dict get $timing $check failing]]
    }
    foreach check {setup hold} {
        lappend lines ""
        lappend lines "Worst $check paths"
        lappend lines [format "  %9s  %-60s %s" Slack Startpoint Endpoint]
        foreach row [dict get $timing $check paths] {
            lassign $row slack start end
            lappend lines [format "  %9.1f  %-60s %s" $slack $start $end]
        }
    }

    lappend lines ""
    lappend lines "Worst path of each class (ps)"
    lappend lines "  inside: both ends in one partition, hop: in two partitions, port: a port"
    lappend lines "  and a partition, top: a top register at either end or port to port."
    lappend lines "  Paths counts each endpoint once for each group of startpoints that reaches it."
    lappend lines [format "  %-6s %-6s %9s %8s %8s  %s" Check Class Worst Failing Paths "Startpoint -> endpoint"]
    foreach check {setup hold} {
        foreach class $class_names {
            set row [dict get $classes $check $class]
            set worst [dict get $row worst]
            lappend lines [format "  %-6s %-6s %9s %8d %8d  %s -> %s" $check $class \
                [expr {$worst eq "" ? "n/a" : [format %.1f $worst]}] [dict get $row failing] \
                [dict get $row paths] [dict get $row start] [dict get $row end]]
        }
    }

    lappend lines ""
    lappend lines "Mean clock arrival of each partition's flip-flops (ps from the clk port)"
    lappend lines "  Mean counts each flip-flop at the midpoint of its early and late arrival,"
    lappend lines "  with the lowest and highest midpoint beside it. Early and Late are the means"
    lappend lines "  of the early and of the late arrivals, which the port margins count from."
    lappend lines "  No clock counts the flip-flops that clk does not reach."
    lappend lines [format "  %-11s %6s %8s %8s %8s %8s %8s %8s" Instance Flops "No clock" Mean Lowest Highest Early Late]
    dict for {instance row} $means {
        lassign $row mean count unclocked low high early late
        lappend lines [format "  %-11s %6d %8d %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $instance $count $unclocked $mean $low $high $early $late]
    }

    lappend lines ""
    lappend lines "Partition ports against their $checked, margins in ps"
    lappend lines "  A is the data arrival from clk at the partition's own loads (inputs) or"
    lappend lines "  driver (outputs) on the port net. The delays, period and uncertainties are"
    lappend lines "  those of the partition's SDC in its func mode."
    if {$side eq "max"} {
        lappend lines "  input:  Late + max_delay - latest A"
        lappend lines "  output: Late + period - max_delay - setup_uncertainty - latest A"
    } else {
        lappend lines "  input:  earliest A - (Early + min_delay)"
        lappend lines "  output: earliest A - (Early - min_delay + hold_uncertainty)"
    }
    lappend lines [format "  %-11s %-18s %-3s %5s %8s %6s  %s" Instance Group Dir Pins Worst Misses "Worst pin"]
    foreach row $group_rows {
        lassign $row instance group direction pins worst misses pin
        lappend lines [format "  %-11s %-18s %-3s %5s %8s %6s  %s" $instance $group $direction $pins $worst $misses $pin]
    }
    set constants [lmap row $port_rows { if {[lindex $row 4] ne "constant"} continue; lindex $row 3 }]
    if {[llength $constants]} {
        lappend lines "  Held by case analysis, not timed: [join $constants {, }]"
    }
    if {[llength $unused]} {
        lappend lines "  Read by nothing inside, not timed: [join $unused {, }]"
    }

    lappend lines ""
    lappend lines "Misses of each item: failing endpoints whose every failing group of"
    lappend lines "startpoints is the item's, and its port-budget misses"
    lappend lines [format "  %-14s %8s %8s %12s" Item Setup Hold "Port misses"]
    dict for {item entry} $items {
        lappend lines [format "  %-14s %8d %8d %12d" $item [dict get $item_ends setup $item] \
            [dict get $item_ends hold $item] [dict get $item_port_misses $item]]
    }

    lappend lines ""
    if {[llength $annotation_bad]} {
        lappend lines "Parasitics incomplete: [join $annotation_bad {, }]"
    }
    foreach item $untimed {
        lappend lines "Port not timed: $item"
    }
    lappend lines "status: $status"

    set channel [open $out/summary.txt w]
    puts $channel [join $lines \n]
    close $channel

    set channel [open $out/ports.txt w]
    puts $channel [format "%-11s %-18s %-3s %-36s %9s %9s %9s %9s %s" Instance Group Dir Pin Budget Arrival Limit Margin Result]
    foreach row $port_rows {
        puts $channel [format "%-11s %-18s %-3s %-36s %9s %9s %9s %9s %s" {*}$row]
    }
    close $channel

    set inputs_used [list $::env(FLAT_TOP) $top_spef]
    foreach {instance netlist spef} $::env(FLAT_PARTS) {
        lappend inputs_used $spef
    }
    set channel [open $out/figures.txt w]
    puts $channel "status\t$status"
    puts $channel "corner\t$corner_name"
    puts $channel "inputs\t[join $inputs_used \t]"
    foreach check {setup hold} {
        foreach key {wns tns failing} {
            puts $channel "${check}_$key\t[dict get $timing $check $key]"
        }
    }
    puts $channel "port_misses\t$port_misses"
    dict for {item entry} $items {
        puts $channel "item,$item\t[dict get $item_ends setup $item]\t[dict get $item_ends hold $item]\t[dict get $item_port_misses $item]"
    }
    foreach row $group_rows {
        lassign $row instance group direction pins worst misses pin
        puts $channel "port,$instance,$group,$direction\t$pins\t$worst\t$misses\t$pin"
    }
    foreach check {setup hold} {
        foreach class $class_names {
            set row [dict get $classes $check $class]
            set worst [dict get $row worst]
            puts $channel [join [list class,$check,$class [expr {$worst eq "" ? "n/a" : [format %.1f $worst]}] \
                [dict get $row failing] [dict get $row paths] [dict get $row start] [dict get $row end]] \t]
        }
    }
    close $channel

    set channel [open $out/classes.csv w]
    puts $channel "corner,check,class,worst_ps,failing,paths,startpoint,endpoint"
    foreach check {setup hold} {
        foreach class $class_names {
            set row [dict get $classes $check $class]
            set worst [dict get $row worst]
            puts $channel [join [list $corner_name $check $class \
                [expr {$worst eq "" ? "n/a" : [format %.1f $worst]}] [dict get $row failing] \
                [dict get $row paths] [dict get $row start] [dict get $row end]] ,]
        }
    }
    close $channel

} message]} {
    puts stderr $::errorInfo
    abort "run stopped: $message"
}

puts [join $lines \n]
# Exit 1 stands for misses in a run that can be trusted, and 2 for a run that
# can't, as abort gives
exit [dict get {met 0 misses 1 incomplete 2} $status]
