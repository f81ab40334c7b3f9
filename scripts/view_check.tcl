# -----------------------------------------------------------------------------
# view_check.tcl  Port slack of the routed top or its view
# -----------------------------------------------------------------------------

# One session a side and a corner. The top side times the routed top with
# sign-off's parasitics in the func mode; the chip side times the wrapper
# that holds the top's Liberty view as a macro.
set side   $::env(VIEW_CHECK_SIDE)
set corner $::env(VIEW_CHECK_CORNER)
set report $::env(VIEW_CHECK_REPORT)
file delete -force $report

proc fail {text} {
    puts "view_check: ERROR $text"
    exit 1
}

proc need {args} {
    foreach file $args {
        if {![file readable $file] || [file size $file] == 0} {
            fail "$file is missing or empty"
        }
    }
}

# Rising arrival of the clock at a pin, early and late, in ps
proc clock_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no rising $clock arrival at $pin"
    }
    list $early $late
}

# =============================================================================
# Design
# =============================================================================

set libraries $::env([string toupper $corner]_LIB_FILES)

if {$side eq "top"} {
    need $::env(VIEW_CHECK_DB) $::env(VIEW_CHECK_SPEF) $::env(VIEW_CHECK_SDC) {*}$libraries
    foreach lib $libraries {
        read_liberty $lib
    }
    read_db $::env(VIEW_CHECK_DB)

    # The parasitics come first, so that the port budgets count from the mean
    # arrival with sign-off's extraction
    read_spef $::env(VIEW_CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_CHECK_SDC)
    set_propagated_clock [all_clocks]
} elseif {$side eq "chip"} {
    # Kit cells for the driving cells, and the block's own view of the corner
    set cells [lsearch -all -inline -not -glob $libraries */brb_*]
    need $::env(TECH_LEF) $::env(SC_LEF) $::env(VIEW_CHECK_LEF) $::env(VIEW_CHECK_LIB) \
         $::env(VIEW_CHECK_VERILOG) $::env(VIEW_CHECK_SDC) $::env(VIEW_CHECK_ARRIVALS) {*}$cells
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(VIEW_CHECK_LEF)
    foreach lib $cells {
        read_liberty $lib
    }
    read_liberty $::env(VIEW_CHECK_LIB)
    read_verilog $::env(VIEW_CHECK_VERILOG)
    link_design brb_chip

    # The block's reference arrivals, as the top side measured them
    set handle [open $::env(VIEW_CHECK_ARRIVALS)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^arrival (\S+) early (\S+) late (\S+)$} $line -> clock early late]} {
            set block_arrival($clock,early) $early
            set block_arrival($clock,late)  $late
        }
    }
    close $handle
    read_sdc $::env(VIEW_CHECK_SDC)
} else {
    fail "VIEW_CHECK_SIDE is $side, not top or chip"
}

# =============================================================================
# Reference arrivals
# =============================================================================

set output [open $report.new w]
puts $output "view_check $side $corner"

# The register that the top's port budgets count from, as its constraints
# choose it
if {$side eq "top"} {
    foreach clock {clk reg_clk} {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at < 0} {
            fail "no reference register for $clock"
        }
        set pin [get_full_name [lindex $words $at+1]]
        lassign [clock_arrival $clock $pin] early late
        puts $output [format "arrival %s early %.3f late %.3f" $clock $early $late]
        puts $output "reference $clock $pin"
    }
}

# =============================================================================
# Port slack
# =============================================================================

# Worst slack of the paths from an input port or to an output port, over every
# path group, or none where the port has no timed path
proc port_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1]
    }
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {clk reg_clk}} {
        lappend ports $port
    }
}
foreach port $ports {
    foreach delay {max min} {
        set slack([get_full_name $port],$delay) [port_slack $port $delay]
    }
}

# The top's slack again without the common clock path credit, which a view
# cannot give
if {$side eq "top"} {
    set sta_crpr_enabled 0
    foreach port $ports {
        foreach delay {max min} {
            set slack([get_full_name $port],$delay,plain) [port_slack $port $delay]
        }
    }
    set sta_crpr_enabled 1
}
# The delay of the driving cell at each input of the wrapper. The view holds
# the block's wire behind a pin as a lumped capacitance, which slows the
# driving cell more than the wire itself does in the top.
if {$side eq "chip"} {
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach delay {max min} {
            if {![info exists slack($name,$delay)] || $slack($name,$delay) eq "none"} {
                continue
            }
            with_output_to_variable text {report_checks -from $port -path_delay $delay -format full -digits 3}
            set found ""
            foreach line [split $text "\n"] {
                if {[string match "* (in)" $line] && [lindex $line end-1] eq $name} {
                    scan $line %f found
                }
            }
            if {$found eq ""} {
                fail "no driving cell delay at $name"
            }
            puts $output [format "drive %s %s %.2f" $name $delay $found]
        }
    }
}

foreach key [lsort -dictionary [array names slack]] {
    lassign [split $key ,] port delay plain
    set value $slack($key)
    if {$value ne "none"} {
        set value [format %.2f $value]
    }
    puts $output "port $port $delay$plain $value"
}

puts $output "end"
close $output
file rename -force $report.new $report
puts "view_check: $side $corner, [array size slack] port slacks in $report"
