# -----------------------------------------------------------------------------
# views.tcl  LEF and one-corner Liberty view of the routed top
# -----------------------------------------------------------------------------

# One corner a session, with the partitions' views of that corner alone, so
# that the fast view keeps the fast clock-to-output
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out    $::env(VIEW_DIR)

foreach name {VIEW_DB VIEW_SPEF VIEW_SDC} {
    if {![file readable $::env($name)]} {
        puts "views: ERROR $name $::env($name) is missing"
        exit 1
    }
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The model counts the inputs' driving cell into every arc, so the view is
# written from a copy of the constraints without the driving cells. The copy
# names the mode, so that it reads as the view was written.
set mode func
file mkdir $out
set source [open $::env(VIEW_SDC)]
set sdc    [open $out/${design}_views.sdc w]
puts $sdc "set ::env(SIGNOFF_MODE) $mode"
foreach line [split [read $source] "\n"] {
    if {![string match {*set_driving_cell*} $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc

# The chip runs the block in its functional mode, so the view is written in
# the func mode of sign-off, with its parasitics read first so that the port
# budgets count from the same reference register as in sign-off
set ::env(SIGNOFF_MODE) $mode
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $out/${design}_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib.model

# =============================================================================
# Reset arcs to the register port
# =============================================================================

# The model keeps no exception that names -to, so it holds arcs from both
# resets to reg_ack and reg_rdata that the constraints take out of setup (an
# asserted reset drops these ports at once) and out of hold (the resets have
# no hold relation). Every path of such an arc is false, so the arcs are
# removed from the model, both their late and their early tables.
proc remove_arcs {text from_pins to_pattern} {
    set kept ""
    set removed 0
    set at 0
    while {[regexp -indices -start $at {\n    pin\("([^"]+)"\) \{} $text match name]} {
        lassign $match pin_start body_start
        set pin_name [string range $text {*}$name]
        set pin_end [closing_brace $text $body_start]
        append kept [string range $text $at [expr {$pin_start - 1}]]
        set body [string range $text $pin_start $pin_end]
        if {[string match $to_pattern $pin_name]} {
            set body [remove_groups $body $from_pins count]
            incr removed $count
        }
        append kept $body
        set at [expr {$pin_end + 1}]
    }
    append kept [string range $text $at end]
    list $kept $removed
}

proc remove_groups {body from_pins count_name} {
    upvar $count_name count
    set count 0
    set kept ""
    set at 0
    while {[regexp -indices -start $at {\n *timing\(\) \{} $body match]} {
        lassign $match group_start open
        set group_end [closing_brace $body $open]
        set group [string range $body $group_start $group_end]
        append kept [string range $body $at [expr {$group_start - 1}]]
        set kind combinational
        regexp {timing_type : (\w+);} $group -> kind
        if {[regexp {related_pin : "([^"]+)";} $group -> related] && $related in $from_pins &&
            $kind eq "combinational"} {
            incr count
        } else {
            append kept $group
        }
        set at [expr {$group_end + 1}]
    }
    append kept [string range $body $at end]
    return $kept
}

# Index of the brace that closes the one at open
proc closing_brace {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "views: unbalanced braces in the model"
}

set handle [open $out/${design}_$corner.lib.model]
set text [read $handle]
close $handle
set total 0
foreach to_pattern {reg_ack reg_rdata*} {
    lassign [remove_arcs $text {rst_n reg_rst_n} $to_pattern] text removed
    incr total $removed
}
# The constraints always leave these arcs, so a model without them was
# written in some other way than this step reads
if {$total == 0} {
    puts "views: ERROR no reset arc to the register port found in the $corner model"
    exit 1
}
set handle [open $out/${design}_$corner.lib w]
puts -nonewline $handle $text
close $handle
file delete $out/${design}_$corner.lib.model
puts "views: $corner, $total reset arcs to the register port removed"

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
