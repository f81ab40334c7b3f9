# -----------------------------------------------------------------------------
# damage_view.tcl  Copy of a Liberty view with one arc damaged
# -----------------------------------------------------------------------------

# tclsh damage_view.tcl IN OUT scale PIN TIMING_TYPE FACTOR
# tclsh damage_view.tcl IN OUT delete PIN TIMING_TYPE
# Scales every table value of the pin's groups of that timing type, or
# deletes those groups, and stops if no group matches.
lassign $argv source target action pin timing_type factor
if {$action ni {scale delete} || $timing_type eq "" || ($action eq "scale" && ![string is double -strict $factor])} {
    puts "usage: tclsh damage_view.tcl IN OUT scale|delete PIN TIMING_TYPE ?FACTOR?"
    exit 1
}

set handle [open $source]
set text [read $handle]
close $handle

proc closing_brace {text open} {
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "damage_view: unbalanced braces"
}

set head "\n    pin(\"$pin\") \{"
set pin_start [string first $head $text]
if {$pin_start < 0} {
    puts "damage_view: no pin $pin in $source"
    exit 1
}
set pin_end [closing_brace $text [expr {$pin_start + [string length $head] - 1}]]
set body [string range $text $pin_start $pin_end]

set kept ""
set changed 0
set at 0
while {[regexp -indices -start $at {\n *timing\(\) \{} $body match]} {
    lassign $match group_start open
    set group_end [closing_brace $body $open]
    set group [string range $body $group_start $group_end]
    append kept [string range $body $at [expr {$group_start - 1}]]
    if {[regexp "timing_type : $timing_type;" $group]} {
        incr changed
        if {$action eq "scale"} {
            set scaled ""
            set from 0
            while {[regexp -indices -start $from {values\(([^)]*)\)} $group whole inner]} {
                append scaled [string range $group $from [expr {[lindex $inner 0] - 1}]]
                set rows [string range $group {*}$inner]
                set done 0
                foreach row [regexp -all -inline -indices {"[^"]*"} $rows] {
                    lassign $row first last
                    append scaled [string range $rows $done $first]
                    append scaled [join [lmap value [split [string range $rows $first+1 $last-1] ,] {
                        format %.2f [expr {$value * $factor}]
                    }] ,]
                    set done $last
                }
                append scaled [string range $rows $done end]
                set from [expr {[lindex $inner 1] + 1}]
            }
            append scaled [string range $group $from end]
            append kept $scaled
        }
    } else {
        append kept $group
    }
    set at [expr {$group_end + 1}]
}
append kept [string range $body $at end]
if {!$changed} {
    puts "damage_view: pin $pin has no $timing_type group"
    exit 1
}

set handle [open $target w]
puts -nonewline $handle "[string range $text 0 [expr {$pin_start - 1}]]$kept[string range $text [expr {$pin_end + 1}] end]"
close $handle
puts "damage_view: $action $timing_type of $pin in $changed group(s), $target"
