# -----------------------------------------------------------------------------
# correlation.tcl  The flow's final timing beside sign-off's
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================

proc abort {message} {
    puts stderr "correlation: ERROR $message"
    exit 2
}

foreach name {CORRELATION_LEVEL CORRELATION_CORNER CORRELATION_LIBS CORRELATION_SDC CORRELATION_OUT
              CORRELATION_FLOW_NETLIST CORRELATION_FLOW_SPEF CORRELATION_FLOW_DEF
              CORRELATION_SIGNOFF_NETLIST CORRELATION_SIGNOFF_SPEF CORRELATION_SIGNOFF_DEF
              CORRELATION_REPORT CORRELATION_SIGNOFF_FACTS CORE_PERIOD_PS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        abort "$name is not set"
    }
}
set level  $::env(CORRELATION_LEVEL)
set corner $::env(CORRELATION_CORNER)
set out    $::env(CORRELATION_OUT)
set sdc    $::env(CORRELATION_SDC)
set period $::env(CORE_PERIOD_PS)
set limit  [expr {[info exists ::env(CORRELATION_LIMIT_PS)] ? $::env(CORRELATION_LIMIT_PS) : 5.0}]

if {$corner ni {SS FF}} {
    abort "CORRELATION_CORNER is $corner, not SS or FF"
}
if {![string is double -strict $period]} {
    abort "CORE_PERIOD_PS is $period, not a number"
}

set extractions {flow signoff}
set inputs {}
foreach extraction $extractions {
    set key [string toupper $extraction]
    foreach kind {netlist spef def} {
        dict set inputs $extraction $kind $::env(CORRELATION_${key}_[string toupper $kind])
    }
}

# No table of an earlier run is left behind
set table_file $out/${level}_$corner.txt
set detail_file $out/${level}_${corner}_paths.txt
file mkdir $out
file delete -force $table_file $detail_file

set files [list $sdc $::env(CORRELATION_REPORT) $::env(CORRELATION_SIGNOFF_FACTS) {*}$::env(CORRELATION_LIBS)]
foreach extraction $extractions {
    lappend files {*}[dict values [dict get $inputs $extraction]]
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        abort "missing or empty input $file"
    }
}

# =============================================================================
# Interface groups
# =============================================================================

# Port groups of each level, as its SDC budgets them. Every port but the
# clocks must fall in exactly one group.
set groups {
    brb_lane {
        {dispatch          in  {in_valid in_data[*]}}
        {dispatch_credit   out {in_credit}}
        {return            out {out_valid out_data[*] out_last}}
        {return_credit     in  {out_credit}}
        {control           in  {rst_n cfg_fill_color[*]}}
        {status            out {status_busy}}
        {chain             in  {scan_in[*]}}
        {chain             out {scan_out[*]}}
        {scan_enable       in  {scan_en}}
    }
    brb_frontend {
        {read_stream       in  {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}}
        {read_stream_ready out {s_axis_tready}}
        {dispatch          out {dispatch_valid[*] dispatch_data[*]}}
        {dispatch_credit   in  {dispatch_credit[*]}}
        {control           in  {rst_n cfg_focus[*] cfg_weight_gain[*] cfg_radius_gain[*] cfg_radius_max[*]}}
        {status            out {status_frame_error[*]}}
        {chain             in  {scan_in[*]}}
        {chain             out {scan_out[*]}}
        {scan_enable       in  {scan_en}}
    }
    brb_top {
        {read_stream       in  {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}}
        {read_stream       out {s_axis_tready}}
        {output_stream     in  {m_axis_tready}}
        {output_stream     out {m_axis_tvalid m_axis_tdata[*] m_axis_tid[*] m_axis_tlast}}
        {register_port     in  {reg_req reg_write reg_addr[*] reg_wdata[*]}}
        {register_port     out {reg_ack reg_rdata[*]}}
        {test              in  {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
                                scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}}
        {test              out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                                scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}}
        {register_chain    in  {scan_in[23]}}
        {register_chain    out {scan_out[23]}}
        {reset             in  {rst_n reg_rst_n}}
    }
}
if {![dict exists $groups $level]} {
    abort "no interface groups for $level"
}

# =============================================================================
# Sign-off's own figures
# =============================================================================

# Report figures, and the reference registers of the func run
set channel [open $::env(CORRELATION_REPORT)]
set text [read $channel]
close $channel
set report {}
set report_keys [list period_clk_ns clock_latency_ns clock_skew_ns port_skew_ns wire_capacitance_${corner}_pf]
foreach mode {func shift capture} {
    lappend report_keys setup_slack_${mode}_${corner}_ns hold_slack_${mode}_${corner}_ns
}
lappend report_keys clock_arrival_clk_func_${corner}_ns
if {$level eq "brb_top"} {
    lappend report_keys clock_arrival_reg_clk_func_${corner}_ns
}
foreach key $report_keys {
    set pattern [format {"%s"\s*:\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*[,\}]} $key]
    if {![regexp $pattern $text -> value]} {
        abort "$::env(CORRELATION_REPORT) has no number for $key"
    }
    dict set report $key [expr {$value * 1000.0}]

}
if {![regexp {"name"\s*:\s*"([^"]+)"} $text -> report_name] || $report_name ne $level} {
    abort "$::env(CORRELATION_REPORT) is no report of $level"
}

set signoff_references {}
set channel [open $::env(CORRELATION_SIGNOFF_FACTS)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "reference"} continue
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
        close $channel
        abort "unparsed reference line in $::env(CORRELATION_SIGNOFF_FACTS): $line"
    }
    lassign $fields - clock pin time
    dict set signoff_references $clock [list $pin [expr {$time * 1000.0}]]
}
close $channel
if {![dict exists $signoff_references clk]} {
    abort "$::env(CORRELATION_SIGNOFF_FACTS) names no reference register of clk"
}

# =============================================================================
# Wide-wire nets
# =============================================================================

# Nets on a non-default rule, from the DEF
proc rule_nets {file} {
    set channel [open $file]
    set found {}
    set section 0
    set net ""
    while {[gets $channel line] >= 0} {
        if {!$section} {
            if {[regexp {^NETS \d+ ;} $line]} {
                set section 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            set section 2
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net [string map {\\ {}} $name]
        }
        if {[regexp {\+ NONDEFAULTRULE (\S+)} $line -> rule]} {
            if {$net eq ""} {
                close $channel
                abort "a non-default rule before any net in $file"
            }
            dict set found $net $rule
        }
    }
    close $channel
    if {$section != 2} {
        abort "no complete NETS section in $file"
    }
    return $found
}

# Resistance (ohm) and capacitance (fF) of named nets, and of all nets
proc spef_totals {file nets} {
    set channel [open $file]
    set names {}
    set wanted {}
    set found {}
    set c_scale ""
    set r_scale ""
    set section ""
    set net ""
    set all_nets 0.0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
            set c_scale [expr {$value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
        } elseif {[regexp {^\*R_UNIT (\S+) (\S+)} $line -> value unit]} {
            set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
        } elseif {[regexp {^\*NAME_MAP} $line]} {
            set section map
        } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            set name [string map {\\ {}} $name]
            if {[dict exists $nets $name]} {
                dict set wanted $index $name
            }
        } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> index total]} {
            set section net
            set net ""
            set all_nets [expr {$all_nets + $total * $c_scale}]
            set name [string map {\\ {}} $index]
            if {[dict exists $wanted $index]} {
                set net [dict get $wanted $index]
            } elseif {[dict exists $nets $name]} {
                set net $name
            }
            if {$net ne ""} {
                dict set found $net [list [expr {$total * $c_scale}] 0.0 0]
            }
        } elseif {$net ne "" && [regexp {^\*RES} $line]} {
            set section res
        } elseif {$net ne "" && [regexp {^\*(CONN|CAP|END)} $line -> word]} {
            set section [expr {$word eq "END" ? "" : "other"}]
            if {$word eq "END"} {
                set net ""
            }
        } elseif {$net ne "" && $section eq "res" && [regexp {^\d+ \S+ \S+ (\S+)} $line -> value]} {
            lassign [dict get $found $net] capacitance resistance segments
            dict set found $net [list $capacitance [expr {$resistance + $value * $r_scale}] [incr segments]]
        }
    }
    close $channel
    if {$c_scale eq "" || $r_scale eq ""} {
        abort "$file has no *C_UNIT or *R_UNIT"
    }
    if {$all_nets <= 0.0} {
        abort "$file holds no net's capacitance"
    }
    return [list $found $all_nets]
}

set wide_nets {}
foreach extraction $extractions {
    set wide_nets [dict merge $wide_nets [rule_nets [dict get $inputs $extraction def]]]
}
set wide_figures {}
set wire_capacitance {}
foreach extraction $extractions {
    set spef [dict get $inputs $extraction spef]
    lassign [spef_totals $spef $wide_nets] totals all_nets
    dict set wire_capacitance $extraction $all_nets
    dict for {net rule} $wide_nets {
        if {![dict exists $totals $net]} {
            abort "$spef has no parasitics of the wide-wire net $net"
        }
    }
    dict set wide_figures $extraction $totals
}

# =============================================================================
# Timing of one extraction
# =============================================================================

suppress_msg 1212
foreach lib $::env(CORRELATION_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        abort "$lib not read: $message"
    }
}
set ps_per_sec 1e12

proc ps {seconds} {
    expr {$seconds * $::ps_per_sec}
}

# A SPEF that names what the netlist lacks only warns, so its warnings are
# caught and any of them stops the run
proc read_parasitics {file} {
    sta::redirect_string_begin
    set failed [catch {read_spef $file} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        abort "$file not read: $message"
    }
    if {[regexp -line {^(Warning|Error).*$} $text line]} {
        abort "$file read with complaints: $line"
    }
}

# Memories and partition views
proc is_macro {instance} {
    set cell [get_property $instance liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        return 0
    }
    expr {[get_property $instance is_macro] || [get_property $cell is_memory]}
}

# Top port pins by name
proc port_pins {} {
    set found {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        dict set found [get_full_name $pin] $pin
    }
    $pins finish
    return $found
}

proc is_held {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# Clock gates and dividers
proc drives_clock {instance} {
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# Propagated rising-edge arrivals at a clock pin, in ps
proc clock_edges {pin clock side} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\^(?:min|max) [string map {[ \\[ ] \\]} $clock] \\^ \\(clock prop\\)" [$path tag]]} {
            lappend times [ps [$path arrival]]
        }
    }
    $paths finish
    return $times
}

# Midway between earliest early and latest late arrival
proc midway {pin clock} {
    set early [clock_edges $pin $clock min]
    set late  [clock_edges $pin $clock max]
    if {![llength $early] || ![llength $late]} {
        return ""
    }
    expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}
}

# Startpoint and endpoint kinds
proc start_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[is_macro [$pin instance]]} {
        return macro
    }
    return register
}

proc end_kind {end} {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
        return port
    }
    set instance [$pin instance]
    if {[is_macro $instance]} {
        return macro
    }
    if {[string match "clock gating*" [$end check_role]] || [drives_clock $instance]} {
        return gate
    }
    return register
}

# Classes in order of precedence: recovery and removal checks, clock-gate
# enables, then paths with a macro at either end, then the four kinds of
# path between ports and registers
set class_names {reg2reg in2reg reg2out in2out gate macro async}
set class_titles {
    reg2reg "register to register"
    in2reg  "input to register"
    reg2out "register to output"
    in2out  "input to output"
    gate    "clock-gate enable"
    macro   "macro pins"
    async   "recovery/removal"
}

proc path_class {end} {
    if {[$end check_role] in {recovery removal}} {
        return async
    }
    set to [end_kind $end]
    if {$to eq "gate"} {
        return gate
    }
    set from [start_kind [get_property $end startpoint]]
    if {$from eq "macro" || $to eq "macro"} {
        return macro
    }
    return [dict get {port,register in2reg register,register reg2reg register,port reg2out port,port in2out} $from,$to]
}

# Side and ends of a path for report_checks
proc path_ends {end side} {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
        set start [$start instance]
    }
    list $side $start [$end pin]
}

proc time_extraction {extraction} {
    global level corner sdc period inputs groups class_names
    set netlist [dict get $inputs $extraction netlist]
    set spef    [dict get $inputs $extraction spef]
    set figures {}
    set ends {}

    # Design, parasitics and constraints in sign-off's order: the SPEF is read
    # ahead of the SDC, whose port budgets take their reference register from
    # the extracted tree, and again after it, because a net's reduced model
    # kept from the SDC's arrivals misses the later set_load
    if {[catch {read_verilog $netlist} message]} {
        abort "$netlist not read: $message"
    }
    if {[catch {link_design $level} message] || ![llength [get_cells -quiet *]]} {
        abort "$level did not link from $netlist: $message"
    }
    set black_boxes {}
    foreach cell [get_cells -hierarchical -filter is_hierarchical==0 *] {
        if {[get_property $cell liberty_cell] ne "NULL"} continue
        set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]]
        if {[llength [lsearch -all -inline -not -exact $nets NULL]]} {
            lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    if {[llength $black_boxes]} {
        abort "cells without Liberty on signal nets in $netlist: [join [lrange $black_boxes 0 9] {, }]"
    }
    read_parasitics $spef

    # The helper that the SDC sources keeps the pins that already carry an
    # input delay with a reference pin. Those of the design linked before are
    # gone, and a new pin at the same address would be refused, so the list is
    # emptied for each design.
    if {[namespace exists ::clock_arrival]} {
        array unset ::clock_arrival::chosen
        set ::clock_arrival::referenced {}
    }
    set ::env(SIGNOFF_MODE)   func
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE)   [dict get {SS slow FF fast} $corner]
    set ::env(CORE_PERIOD_PS) $period
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        abort "$sdc not read: $message"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_parasitics $spef

    # Annotation
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        abort "unparsed annotation report of $spef"
    }
    set loaded 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        set pin [sta::find_pin [string map {\\ {}} $driver]]
        if {$pin eq "NULL" || $pin eq ""} {
            abort "the annotation report of $spef names $driver, which is no pin"
        }
        set net [$pin net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr loaded
        }
    }
    if {$loaded || $partial} {
        abort "$spef leaves $loaded loaded drivers unannotated and $partial partly annotated"
    }

    if {![llength [get_clocks -quiet clk]]} {
        abort "the SDC made no clock clk"
    }
    set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]

    # Worst slack of each class: one search of the worst path to every
    # endpoint, then one from each kind of startpoint, so that a class whose
    # path to an endpoint is not the worst one there is still found
    sta::worst_slack_cmd max
    set starts [dict create ports [all_inputs] registers {} macros {}]
    foreach cell [all_registers -cells] {
        dict lappend starts [expr {[is_macro $cell] ? "macros" : "registers"}] $cell
    }
    foreach cell [get_cells -hierarchical -quiet -filter is_hierarchical==0 *] {
        if {[is_macro $cell] && $cell ni [dict get $starts macros]} {
            dict lappend starts macros $cell
        }
    }
    foreach side {max min} check {setup hold} {
        foreach class $class_names {
            dict set figures class $check $class {}
        }
        set searches [list {}]
        dict for {kind cells} $starts {
            if {[llength $cells]} {
                lappend searches [list -from $cells]
            }
        }
        foreach search $searches {
            foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$search] {
                set slack [ps [$end slack]]
                set class [path_class $end]
                set worst [dict get $figures class $check $class]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    dict set figures class $check $class [list $slack \
                        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
                    dict set ends "$check, [dict get $::class_titles $class]" [path_ends $end $side]
                }
            }
        }
        set design_worst [ps [sta::worst_slack_cmd $side]]
        set found [lmap class $class_names {
            set row [dict get $figures class $check $class]
            if {$row eq ""} continue
            lindex $row 0
        }]
        if {![llength $found] || abs([tcl::mathfunc::min {*}$found] - $design_worst) > 0.05} {
            abort "the classes find a worst $check slack of [join $found /] ps, the design $design_worst ps"
        }
        dict set figures worst $check $design_worst
    }

    # Mean flip-flop arrival of each clock
    foreach clock $clocks {
        set times {}
        set unclocked 0
        foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
            set instance [$pin instance]
            if {[is_macro $instance] || [drives_clock $instance]} continue
            set time [midway $pin $clock]
            if {$time eq ""} {
                incr unclocked
                continue
            }
            dict set times $pin $time
        }
        if {![dict size $times]} {
            abort "no flip-flop on $clock reached"
        }
        set values [dict values $times]
        dict set figures mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set figures flops $clock [list [llength $values] $unclocked]
        dict set figures arrivals $clock $times
    }

    # Reference registers
    foreach key [array names ::clock_arrival::chosen] {
        regexp {^([^,]+),(.*)$} $key -> clock pin_name
        set pin $::clock_arrival::chosen($key)
        set time [midway $pin $clock]
        if {$time eq ""} {
            abort "$clock does not reach the reference register $pin_name"
        }
        dict set figures reference $clock [list $pin_name $time]
    }
    if {![dict exists $figures reference clk]} {
        abort "the SDC set no reference register of clk (at_mean_arrival before the tree?)"
    }

    # Port registers
    set top_pins [port_pins]
    set port_flops {}
    foreach port [get_ports *] {
        set top_pin [dict get $top_pins [get_full_name $port]]
        if {[sta::is_clock_src $top_pin] || [is_held $top_pin]} continue
        if {[get_property $port direction] eq "input"} {
            set far [get_fanout -from $port -endpoints_only -flat]
        } else {
            set far [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $far {
            if {[$pin is_top_level_port]} continue
            set instance [$pin instance]
            if {[is_macro $instance] || [drives_clock $instance]} continue
            dict set port_flops $instance 1
        }
    }
    set clk_arrivals [dict get $figures arrivals clk]
    set port_times {}
    foreach instance [dict keys $port_flops] {
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[dict exists $clk_arrivals $pin]} {
                lappend port_times [list [dict get $clk_arrivals $pin] [get_full_name $pin]]
            }
        }
        $pins finish
    }
    if {[llength $port_times]} {
        set port_times [lsort -real -index 0 $port_times]
        dict set figures port_registers [list [llength $port_times] [lindex $port_times 0] [lindex $port_times end]]
    } else {
        dict set figures port_registers {0 {} {}}
    }

    # Interface groups
    set grouped {}
    foreach entry [dict get $groups $level] {
        lassign $entry group direction patterns
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            abort "no port matches the group $group $direction ($patterns)"
        }
        foreach port $ports {
            set name [get_full_name $port]
            if {[dict exists $grouped $name]} {
                abort "$name is in two interface groups"
            }
            if {[get_property $port direction] ne ($direction eq "in" ? "input" : "output")} {
                abort "$name is no $direction port of the group $group"
            }
            dict set grouped $name $group
        }
        set held 1
        foreach port $ports {
            if {![is_held [dict get $top_pins [get_full_name $port]]]} {
                set held 0
            }
        }
        foreach side {max min} check {setup hold} {
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set row {}
            foreach end [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1] {
                set slack [ps [$end slack]]
                if {$row eq "" || $slack < [lindex $row 0]} {
                    set row [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
                    dict set ends "$check, port $group $direction" [path_ends $end $side]
                }
            }
            if {$row eq ""} {
                set row [list [expr {$held ? "held" : "untimed"}] - -]
            }
            dict set figures port "$group $direction" $check $row
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[sta::is_clock_src [dict get $top_pins $name]] || [dict exists $grouped $name]} continue
        abort "$name is in no interface group of $level"
    }

    # Worst paths in full
    set report $::out/${level}_${corner}_$extraction.rpt
    file delete -force $report
    dict for {label entry} $ends {
        lassign $entry side from to
        set channel [open $report a]
        puts $channel "\n# $label"
        close $channel
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
            -fields {cap slew} -digits 1 >> $report
    }

    return $figures
}

# =============================================================================
# Both extractions
# =============================================================================

set timing {}
foreach extraction $extractions {
    if {[catch {dict set timing $extraction [time_extraction $extraction]} message]} {
        puts stderr $::errorInfo
        abort "timing on the $extraction extraction stopped: $message"
    }
}

# =============================================================================
# Table
# =============================================================================

proc cell {value} {
    if {[string is double -strict $value]} {
        return [format %.1f $value]
    }
    return $value
}

proc cell2 {value} {
    if {[string is double -strict $value]} {
        return [format %.2f $value]
    }
    return $value
}

set rows {}
set details {}
set marked 0
proc row {label flow signoff {where {}}} {
    global rows details marked limit
    set difference ""
    set mark ""
    if {[string is double -strict $flow] && [string is double -strict $signoff]} {
        set difference [format %+.1f [expr {$flow - $signoff}]]
        if {abs($flow - $signoff) > $limit} {
            set mark "*"
            incr marked
        }
    }
    lappend rows [format "  %-40s %10s %10s %10s %s" $label [cell $flow] [cell $signoff] $difference $mark]
    if {[llength $where]} {
        lappend details $label {*}$where
    }
}

set flow    [dict get $timing flow]
set signoff [dict get $timing signoff]

foreach check {setup hold} {
    row "$check, worst" [dict get $flow worst $check] [dict get $signoff worst $check]
    foreach class $class_names {
        set flow_row    [dict get $flow class $check $class]
        set signoff_row [dict get $signoff class $check $class]
        row "$check, [dict get $class_titles $class]" \
            [expr {$flow_row eq "" ? "none" : [lindex $flow_row 0]}] \
            [expr {$signoff_row eq "" ? "none" : [lindex $signoff_row 0]}] \
            [list "flow     [join [lrange $flow_row 1 2] { -> }]" "sign-off [join [lrange $signoff_row 1 2] { -> }]"]
    }
}

foreach clock [dict keys [dict get $flow mean]] {
    row "$clock mean flip-flop arrival" [dict get $flow mean $clock] [dict get $signoff mean $clock] \
        [list "flow     [join [dict get $flow flops $clock] { flip-flops, unclocked }]" \
              "sign-off [join [dict get $signoff flops $clock] { flip-flops, unclocked }]"]
    foreach extraction $extractions {
        if {![dict exists $timing $extraction reference $clock]} {
            abort "the $extraction run has no reference register of $clock"
        }
    }
    lassign [dict get $flow reference $clock] flow_pin flow_time
    lassign [dict get $signoff reference $clock] signoff_pin signoff_time
    row "$clock reference register arrival" $flow_time $signoff_time \
        [list "flow     $flow_pin" "sign-off $signoff_pin"]
    row "$clock reference against mean" [expr {$flow_time - [dict get $flow mean $clock]}] \
        [expr {$signoff_time - [dict get $signoff mean $clock]}]
}

lassign [dict get $flow port_registers] flow_count flow_first flow_last
lassign [dict get $signoff port_registers] signoff_count signoff_first signoff_last
if {$flow_count && $signoff_count} {
    row "port register arrival, earliest" [lindex $flow_first 0] [lindex $signoff_first 0] \
        [list "flow     [lindex $flow_first 1] ($flow_count registers)" "sign-off [lindex $signoff_first 1] ($signoff_count registers)"]
    row "port register arrival, latest" [lindex $flow_last 0] [lindex $signoff_last 0] \
        [list "flow     [lindex $flow_last 1]" "sign-off [lindex $signoff_last 1]"]
    foreach which {first last} {
        set flow_skew    [expr {[lindex [set flow_$which] 0] - [dict get $flow mean clk]}]
        set signoff_skew [expr {[lindex [set signoff_$which] 0] - [dict get $signoff mean clk]}]
        row "port register against mean, [dict get {first earliest last latest} $which]" $flow_skew $signoff_skew
    }
} else {
    row "port registers" "$flow_count" "$signoff_count"
}

foreach key [dict keys [dict get $flow port]] {
    foreach check {setup hold} {
        set flow_row    [dict get $flow port $key $check]
        set signoff_row [dict get $signoff port $key $check]
        row "$check, port $key" [lindex $flow_row 0] [lindex $signoff_row 0] \
            [list "flow     [join [lrange $flow_row 1 2] { -> }]" "sign-off [join [lrange $signoff_row 1 2] { -> }]"]
    }
}

# Sign-off's report, whose setup slacks compare only at its own period
set report_rows {}
proc report_row {label reported measured {note ""}} {
    global report_rows limit
    set difference ""
    set mark ""
    if {[string is double -strict $measured] && $note eq ""} {
        set difference [format %+.1f [expr {$measured - $reported}]]
        if {abs($measured - $reported) > $limit} {
            set mark "*"
        }
    }
    lappend report_rows [format "  %-40s %10s %10s %10s %s%s" $label [cell $reported] [cell $measured] \
        $difference $mark [expr {$note eq "" ? "" : " $note"}]]
}
set report_period [dict get $report period_clk_ns]
set period_note [expr {abs($report_period - $period) > 0.5 ? [format "(report at %.0f ps)" $report_period] : ""}]
foreach mode {func shift capture} {
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        if {$mode eq "func"} {
            report_row "$check, $mode" [dict get $report $key] [dict get $signoff worst $check] \
                [expr {$check eq "setup" ? $period_note : ""}]
        } else {
            report_row "$check, $mode" [dict get $report $key] "not run"
        }
    }
}
foreach clock [dict keys [dict get $signoff mean]] {
    set key clock_arrival_${clock}_func_${corner}_ns
    if {[dict exists $report $key]} {
        report_row "$clock mean flip-flop arrival" [dict get $report $key] [dict get $signoff mean $clock]
    }
    if {[dict exists $signoff_references $clock]} {
        lassign [dict get $signoff_references $clock] reported_pin reported_time
        lassign [dict get $signoff reference $clock] measured_pin measured_time
        report_row "$clock reference register arrival" $reported_time $measured_time \
            [expr {$reported_pin eq $measured_pin ? "" : "(other register)"}]
        lappend details "report $clock reference" "report   $reported_pin" "this run $measured_pin"
    }
}
foreach key {clock_latency_ns clock_skew_ns port_skew_ns period_clk_ns} {
    report_row [string map {_ns "" _ " "} $key] [dict get $report $key] "-" "(all corners)"
}

# Wide-wire nets
set wide_rows {}
lappend wide_rows [format "  %-47s %9s %9s %7s %9.1f %9.1f %7s" "all nets (pF), sign-off's report [format %.1f [expr {[dict get $report wire_capacitance_${corner}_pf] / 1000.0}]]" \
    "" "" "" [expr {[dict get $wire_capacitance flow] / 1000.0}] [expr {[dict get $wire_capacitance signoff] / 1000.0}] \
    [cell2 [expr {[dict get $wire_capacitance flow] / [dict get $wire_capacitance signoff]}]]]
dict for {net rule} $wide_nets {
    lassign [dict get $wide_figures flow $net] flow_c flow_r flow_segments
    lassign [dict get $wide_figures signoff $net] signoff_c signoff_r signoff_segments
    set r_ratio [expr {$signoff_r > 0 ? $flow_r / $signoff_r : "-"}]
    set c_ratio [expr {$signoff_c > 0 ? $flow_c / $signoff_c : "-"}]
    lappend wide_rows [format "  %-30s %-16s %9.1f %9.1f %7s %9.2f %9.2f %7s" $net $rule \
        $flow_r $signoff_r [cell2 $r_ratio] $flow_c $signoff_c [cell2 $c_ratio]]
}

set lines {}
lappend lines "Correlation of $level at $corner, func mode, clk at [format %.0f $period] ps"
lappend lines ""
lappend lines "Inputs"
foreach extraction $extractions {
    foreach kind {netlist spef def} {
        lappend lines [format "  %-9s %-8s %s" [dict get {flow flow signoff sign-off} $extraction] $kind \
            [dict get $inputs $extraction $kind]]
    }
}
lappend lines [format "  %-18s %s" sdc $sdc]
lappend lines [format "  %-18s %s" report $::env(CORRELATION_REPORT)]
lappend lines [format "  %-18s %s" "sign-off run" $::env(CORRELATION_SIGNOFF_FACTS)]
foreach lib $::env(CORRELATION_LIBS) {
    lappend lines [format "  %-18s %s" liberty $lib]
}
lappend lines ""
lappend lines "Both extractions are timed in one session with the same libraries and"
lappend lines "constraints, so a difference comes from the netlist and parasitics and from"
lappend lines "what the SDC derives from them (the reference register). Times in ps,"
lappend lines "difference is flow less sign-off, * marks one over [format %.0f $limit] ps. A path's"
lappend lines "class follows from its check and its ends: recovery and removal checks first,"
lappend lines "then clock-gate enables, then a macro (memory or partition view) at either"
lappend lines "end, then ports and flip-flops. Port registers are the flip-flops at the far"
lappend lines "end of a path from an input or to an output, held ports aside. The worst"
lappend lines "path of each row stands in ${level}_${corner}_flow.rpt and _signoff.rpt."
lappend lines ""
lappend lines [format "  %-40s %10s %10s %10s" Figure Flow Sign-off Difference]
lappend lines {*}$rows
lappend lines ""
lappend lines "Sign-off's report beside this run on sign-off's extraction"
lappend lines [format "  %-40s %10s %10s %10s" Figure Report "This run" Difference]
lappend lines {*}$report_rows
lappend lines ""
lappend lines "Wide-wire nets, total resistance (ohm) and capacitance (fF) in each SPEF"
if {[llength $wide_rows] > 1} {
    lappend lines [format "  %-30s %-16s %9s %9s %7s %9s %9s %7s" Net Rule "R flow" "R s-o" Ratio "C flow" "C s-o" Ratio]
    lappend lines {*}$wide_rows
} else {
    lappend lines {*}$wide_rows
    lappend lines "  No net carries a non-default rule in either DEF."
}
lappend lines ""
lappend lines "Differences over [format %.0f $limit] ps: $marked"

set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel

set channel [open $detail_file w]
foreach {label first second} $details {
    puts $channel $label
    puts $channel "  $first"
    puts $channel "  $second"
}
close $channel

puts [join $lines \n]
exit 0
