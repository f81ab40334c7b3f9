# -----------------------------------------------------------------------------
# sdc_compare.tcl  Written SDC against the committed constraints' port slacks
# -----------------------------------------------------------------------------

# Arguments: the name of the check (level and mode), the written SDC, the
# export's slack table and log, the check's slack table and log. Exit 1 on any
# fault, and every fault is listed.
lassign $argv name written reference_table export_log check_table check_log

# Largest slack difference taken as equal, in ps. Both sides are timed by the
# same tool on the same database, so only the written digits can differ.
set tolerance 0.01

set faults {}
set notes  {}
proc fault {text} {
    lappend ::faults $text
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# A missing file is a fault, and the steps that need it are left out
proc present {file} {
    if {![file readable $file] || [file size $file] == 0} {
        fault "$file is missing or empty"
        return 0
    }
    return 1
}

# =============================================================================
# Written file
# =============================================================================

# Commands that write_sdc may write. Anything else, and any trace of the
# helper, of a variable or of sign-off's environment, is a fault.
set known {
    current_design create_clock create_generated_clock group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network
    set_input_delay set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
    set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number
    set_propagated_clock set_sense set_timing_derate set_wire_load_mode
    set_wire_load_model
}
set traces {at_mean_arrival mean_clock_arrival clock_arrival SIGNOFF_ ::env /opt/signoff}

set census {}
set references {}
set unreferenced 0
set number 0
set command ""
set lines [expr {[present $written] ? [split [read_file $written] \n] : {}}]
foreach line $lines {
    incr number
    append command $line
    if {[string index $command end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
        continue
    }
    set word [lindex [split $text] 0]
    if {$word ni $known} {
        fault "$written:$number: unparsed line: [string range $text 0 120]"
        continue
    }
    foreach trace $traces {
        if {[string first $trace $text] >= 0} {
            fault "$written:$number: $trace: [string range $text 0 120]"
        }
    }
    # Names stand in braces; a $ or an expression outside them still needs Tcl
    set bare [regsub -all {\{[^{}]*\}} $text {}]
    if {[regexp {\$|\[expr|\[source} $bare]} {
        fault "$written:$number: variable or expression: [string range $text 0 120]"
    }
    dict incr census $word
    if {$word in {set_input_delay set_output_delay}} {
        if {[regexp -- {-reference_pin \[get_pins \{([^{}]*)\}\]} $text -> pin]} {
            dict incr references $pin
        } else {
            # Every budget of these constraints counts from the mean clock
            # arrival, so a delay without a reference pin was resolved before
            # the tree
            incr unreferenced
        }
    }
}
if {$unreferenced} {
    fault "$written: $unreferenced port delays have no reference pin"
}

# =============================================================================
# Logs
# =============================================================================

# Messages taken as notes, with their reason. Any other message while the
# constraints are read is a fault.
set accepted {
    STA-3793 "the partitions' timing models have scan_en tied by case analysis, which concerns the models and not the constraints"
}

# Messages while the constraints were read, and the markers that show the
# read and the helper check to have run
proc read_messages {log step required} {
    set inside 0
    set seen {}
    foreach line [split [read_file $log] \n] {
        if {[string match "$step: reading *" $line]} {
            set inside 1
            lappend seen reading
            continue
        }
        if {$line eq "$step: read done"} {
            set inside 0
            lappend seen done
            continue
        }
        if {[string match "$step: helper absent" $line]} {
            lappend seen helper
        }
        if {[string match "$step: ERROR*" $line]} {
            fault "$log: $line"
        } elseif {$inside && [regexp {\[(WARNING|ERROR) |^(Warning|Error)\M} $line]} {
            if {[regexp {\[WARNING ([A-Z]+-\d+)\]} $line -> code] && [dict exists $::accepted $code]} {
                lappend ::notes "[file tail $log]: $code accepted, [dict get $::accepted $code]"
            } else {
                fault "$log: $line"
            }
        }
    }
    foreach marker $required {
        if {$marker ni $seen} {
            fault "$log: no '$marker' line from $step"
        }
    }
}
if {[present $export_log]} {
    read_messages $export_log sdc_export {reading done}
}
if {[present $check_log]} {
    read_messages $check_log sdc_check {reading done helper}
}

# =============================================================================
# Port slacks
# =============================================================================

# {port {direction setup hold}}
proc read_table {file} {
    set table {}
    set number 0
    foreach line [split [read_file $file] \n] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[catch {llength $line} count] || $count != 4} {
            fault "$file:$number: unparsed line: $line"
            continue
        }
        lassign $line port direction setup hold
        foreach value [list $setup $hold] {
            if {$value ni {none -} && ![string is double -strict $value]} {
                fault "$file:$number: unparsed value $value"
            }
        }
        if {$port eq "design"} {
            set port "design $direction"
        }
        dict set table $port [list $direction $setup $hold]
    }
    if {![dict size $table]} {
        fault "$file: no port"
    }
    return $table
}
set reference [expr {[present $reference_table] ? [read_table $reference_table] : {}}]
set check     [expr {[present $check_table] ? [read_table $check_table] : {}}]

# Group of a port: its name without the bit index
set groups {}
set members {}
set largest 0.0
set compared 0
set ports {}
if {[dict size $reference] && [dict size $check]} {
    set ports [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $check]]]]
}
foreach port $ports {
    if {![dict exists $reference $port]} {
        fault "$port: in the written file's table only"
        continue
    }
    if {![dict exists $check $port]} {
        fault "$port: in the committed constraints' table only"
        continue
    }
    lassign [dict get $reference $port] direction reference_setup reference_hold
    lassign [dict get $check $port] - check_setup check_hold
    set group [regsub {\[\d+\]$} $port {}]
    foreach side {setup hold} {
        set before [set reference_$side]
        set after  [set check_$side]
        if {$before in {none -} && $after in {none -}} {
            continue
        }
        if {$before eq "none" || $after eq "none"} {
            fault "$port: $side timed on one side only (committed $before, written $after)"
            continue
        }
        set difference [expr {abs($after - $before)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > $tolerance} {
            fault [format "%s: %s slack %.4f ps written, %.4f ps committed" $port $side $after $before]
        }
        if {[string match "design *" $port]} {
            continue
        }
        incr compared
        dict set groups $group direction $direction
        foreach {key value} [list $side,committed $before $side,written $after] {
            if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
                dict set groups $group $key $value
            }
        }
        dict set members $group $port 1
    }
}

# =============================================================================
# Summary
# =============================================================================

puts "sdc_check: $name: [dict size $census] commands in [file tail $written]:"
dict for {word count} $census {
    puts [format "  %-24s %6d" $word $count]
}
dict for {pin count} $references {
    puts "sdc_check: $name: $count port delays against $pin"
}
puts [format "sdc_check: %s: worst slack by port group, committed and written (ps)" $name]
puts [format "  %-24s %-6s %5s  %12s %12s  %12s %12s" group dir ports setup written hold written]
dict for {group values} $groups {
    set fields {}
    foreach key {setup,committed setup,written hold,committed hold,written} {
        lappend fields [expr {[dict exists $values $key] ? [format %.2f [dict get $values $key]] : "none"}]
    }
    puts [format "  %-24s %-6s %5d  %12s %12s  %12s %12s" $group [dict get $values direction] \
              [dict size [dict get $members $group]] {*}$fields]
}
foreach key {worst_max total_max worst_min total_min} {
    if {[dict exists $reference "design $key"] && [dict exists $check "design $key"]} {
        puts [format "sdc_check: %s: design %-9s committed %10s written %10s" $name $key \
                  [lindex [dict get $reference "design $key"] 1] [lindex [dict get $check "design $key"] 1]]
    }
}
foreach note [lsort -unique $notes] {
    puts "sdc_check: $name: NOTE $note"
}
puts [format "sdc_check: %s: %d port slacks compared, largest difference %.4f ps (tolerance %.2f ps)" \
          $name $compared $largest $tolerance]

if {[llength $faults]} {
    foreach text [lrange $faults 0 19] {
        puts "sdc_check: $name: FAULT $text"
    }
    if {[llength $faults] > 20} {
        puts "sdc_check: $name: [expr {[llength $faults] - 20}] more faults"
    }
    puts "SDC CHECK FAIL: $name: [llength $faults] faults"
    exit 1
}
puts "SDC CHECK PASS: $name"
