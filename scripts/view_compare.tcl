# -----------------------------------------------------------------------------
# view_compare.tcl  Port slack of the top against its view
# -----------------------------------------------------------------------------

# Arguments: the reports of the top at SS and FF, then those of the wrapper
set usage "usage: tclsh view_compare.tcl TOP_SLOW TOP_FAST CHIP_SLOW CHIP_FAST"
if {[llength $argv] != 4} {
    puts $usage
    exit 1
}
lassign $argv top_slow top_fast chip_slow chip_fast

set faults {}
proc fault {text} {
    lappend ::faults $text
}

# =============================================================================
# Reports
# =============================================================================

# Every line must be one of the forms that view_check.tcl writes
proc read_report {file side corner} {
    if {![file readable $file] || [file size $file] == 0} {
        fault "$file is missing or empty"
        return
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines 0] ne "view_check $side $corner"} {
        fault "$file: first line is not 'view_check $side $corner'"
    }
    if {[lindex $lines end] ne "end"} {
        fault "$file: no closing line, the run did not finish"
    }
    set number {-?[0-9]+\.[0-9]+}
    foreach line [lrange $lines 1 end-1] {
        if {[regexp "^port (\\S+) (max|min)(plain)? ($number|none)\$" $line -> port delay plain value]} {
            set ::slack($side,$corner,$port,$delay$plain) $value
            dict set ::ports $port 1
        } elseif {[regexp "^drive (\\S+) (max|min) ($number)\$" $line -> port delay value]} {
            set ::drive($corner,$port,$delay) $value
        } elseif {[regexp "^arrival (\\S+) early ($number) late ($number)\$" $line]} {
        } elseif {[regexp {^reference \S+ \S+$} $line]} {
        } else {
            fault "$file: unparsed line '$line'"
        }
    }
}

set ports {}
read_report $top_slow  top  slow
read_report $top_fast  top  fast
read_report $chip_slow chip slow
read_report $chip_fast chip fast

# =============================================================================
# Interfaces
# =============================================================================

# Name, then a pattern that the names of its ports match whole
set interfaces {
    {read_in      {s_axis_(tvalid|tdata\[\d+\]|tdest\[\d+\]|tlast)}}
    {read_ready   {s_axis_tready}}
    {output_ready {m_axis_tready}}
    {output_out   {m_axis_(tvalid|tdata\[\d+\]|tid\[\d+\]|tlast)}}
    {register_in  {reg_(req|write|addr\[\d+\]|wdata\[\d+\])}}
    {register_out {reg_(ack|rdata\[\d+\])}}
    {test_in      {test_mode|scan_en|scan_in\[([0-9]|1[0-9]|2[0-2])\]}}
    {test_out     {scan_out\[([0-9]|1[0-9]|2[0-2])\]}}
    {chain23_in   {scan_in\[23\]}}
    {chain23_out  {scan_out\[23\]}}
    {reset        {rst_n|reg_rst_n}}
}

proc interface_of {port} {
    foreach entry $::interfaces {
        lassign $entry name pattern
        if {[regexp "^($pattern)\$" $port]} {
            return $name
        }
    }
    return ""
}

# =============================================================================
# Comparison
# =============================================================================

# The view cannot hold the common clock path that a port register shares with
# the reference register, so the wrapper is held to the top's slack without
# that credit. It may differ from it by the view's table interpolation (2 ps)
# and, at an input, by the delay of the driving cell into the lumped pin
# capacitance of the view, which the top's wire shields in part.
set interpolation 2.0

# The resets are bounded inside the block from the pin, with no clock. The
# view can only hold them as setup arcs from the clock pin, so their figures
# are shown, and only whether each side times them is compared.
set presence_only {rst_n reg_rst_n}

set figures     {}
set misses      {}
set untimed     {}
set differences {}

foreach check {{setup slow max} {hold fast min}} {
    lassign $check check_name corner delay
    foreach port [dict keys $ports] {
        set interface [interface_of $port]
        if {$interface eq ""} {
            fault "$port belongs to no interface"
            continue
        }
        set keys [list top,$corner,$port,$delay top,$corner,$port,${delay}plain chip,$corner,$port,$delay]
        set missing 0
        foreach key $keys {
            if {![info exists slack($key)]} {
                fault "$check_name: $port has no figure ([lindex [split $key ,] 0] side, $corner)"
                set missing 1
            }
        }
        if {$missing} {
            continue
        }
        lassign [lmap key $keys { set slack($key) }] top plain chip
        if {($top eq "none") != ($chip eq "none")} {
            fault "$check_name: $port is timed on one side only (top $top, wrapper $chip)"
            continue
        }
        if {$top eq "none"} {
            dict lappend untimed $check_name,$interface $port
            continue
        }
        dict lappend figures $check_name,$interface [list $port $top $chip]
        if {$port in $presence_only} {
            continue
        }
        set tolerance $interpolation
        if {[info exists drive($corner,$port,$delay)]} {
            set tolerance [expr {$tolerance + $drive($corner,$port,$delay)}]
        }
        set difference [expr {$chip - $plain}]
        dict lappend differences $check_name,$interface [list $port $difference $tolerance [expr {$top - $plain}]]
        if {abs($difference) > $tolerance} {
            fault [format "%s: %s wrapper %.2f ps, top %.2f ps (%.2f without the common clock credit), off by %+.2f ps against %.2f ps allowed" \
                       $check_name $port $chip $top $plain $difference $tolerance]
            dict incr misses $check_name,$interface
        }
    }
}

# =============================================================================
# Report
# =============================================================================

puts "view_compare: setup at SS with the slow view, hold at FF with the fast view (ps)"
puts [format "%-6s %-13s %5s %10s %10s %10s %8s %8s %6s %6s" \
          check interface ports top wrapper difference allowed credit untimed misses]
foreach check_name {setup hold} {
    foreach entry $interfaces {
        set interface [lindex $entry 0]
        set key $check_name,$interface
        set timed [expr {[dict exists $figures $key] ? [dict get $figures $key] : {}}]
        set none  [expr {[dict exists $untimed $key] ? [llength [dict get $untimed $key]] : 0}]
        if {![llength $timed]} {
            puts [format "%-6s %-13s %5d %10s %10s %10s %8s %8s %6d %6d" $check_name $interface 0 - - - - - $none 0]
            continue
        }
        set top  [tcl::mathfunc::min {*}[lmap row $timed { lindex $row 1 }]]
        set chip [tcl::mathfunc::min {*}[lmap row $timed { lindex $row 2 }]]
        if {[dict exists $differences $key]} {
            set worst {}
            set credit 0.0
            foreach row [dict get $differences $key] {
                lassign $row - difference tolerance common
                if {![llength $worst] || abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference $tolerance]
                }
                set credit [expr {max($credit, $common)}]
            }
            set shown [list [format %+.2f [lindex $worst 0]] [format %.2f [lindex $worst 1]] \
                           [format %.2f $credit]]
        } else {
            set shown {async - -}
        }
        set missed [expr {[dict exists $misses $key] ? [dict get $misses $key] : 0}]
        puts [format "%-6s %-13s %5d %10.2f %10.2f %10s %8s %8s %6d %6d" \
                  $check_name $interface [llength $timed] $top $chip {*}$shown $none $missed]
    }
}

foreach text [lrange $faults 0 39] {
    puts "view_compare: FAIL $text"
}
if {[llength $faults] > 40} {
    puts "view_compare: FAIL and [expr {[llength $faults] - 40}] more"
}
if {[llength $faults]} {
    puts "view_compare: FAIL, [llength $faults] faults"
    exit 1
}
puts "view_compare: pass, [dict size $ports] ports at both corners"
