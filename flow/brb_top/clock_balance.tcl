# -----------------------------------------------------------------------------
# clock_balance.tcl  Clock arrivals at the top and inside the partitions
# -----------------------------------------------------------------------------

# A partition's registers are reached one partition tree after its clk pin.
# Its view carries that tree only as its earliest and latest paths
# (min_clock_tree_path and max_clock_tree_path), so the mean measured on the
# partition's own database is taken where one is given.

# Rising clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_balance: no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Value of a clock tree path arc (min or max) in the corner's view of a
# partition, interpolated at the clock slew on its pin; 0 for a view without
# one, such as a stand-in
proc tree_path {master corner kind slew} {
    set file ""
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        if {[file tail $lib] eq "${master}_$corner.lib"} {
            set file $lib
        }
    }
    if {$file eq ""} {
        error "clock_balance: no $corner view of $master"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle

    # Braces in the Liberty text are matched as \x7b and \x7d
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> template values]} {
        return 0.0
    }
    set pattern "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> index]} {
        error "clock_balance: no index for $template in $file"
    }
    set index  [split $index ,]
    set values [split $values ,]

    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Clock slew at a pin, in ps
proc pin_slew {pin corner} {
    with_output_to_variable text {report_checks -scene $corner -from $pin -fields slew \
                                      -path_delay max -format full_clock_expanded -digits 2}
    foreach line [split $text "\n"] {
        if {[string match "* ^ $pin *" $line] && [scan $line %f slew] == 1} {
            return $slew
        }
    }
    return 0.0
}

# The partition instances: every block with a clk pin
proc partition_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Mean arrival inside a partition: its clk pin plus the mean that the
# partition's own database gave, or else the middle of its view's clock tree
# paths
if {[info exists ::env(PARTITION_LATENCY)] && $::env(PARTITION_LATENCY) ne ""} {
    source $::env(PARTITION_LATENCY)
}

proc partition_arrival {inst corner} {
    set master [get_property [get_cells $inst] ref_name]
    set pin    $inst/clk
    if {[info exists ::partition_latency($master,$corner)]} {
        set inside $::partition_latency($master,$corner)
    } else {
        set slew   [pin_slew $pin $corner]
        set inside [expr {([tree_path $master $corner min $slew] + [tree_path $master $corner max $slew]) / 2.0}]
    }
    list [pin_arrival $pin $corner] $inside
}

# One line per corner for the top's own flip-flops of clk, and one per
# partition with its pin arrival, its tree and its offset from the top's mean
proc report_clock_balance {{corners {slow fast}}} {
    foreach corner $corners {
        set arrivals {}
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
                continue
            }
            lappend arrivals [pin_arrival [get_full_name $pin] $corner]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set ::top_mean_arrival($corner) $mean
        puts [format "clock_balance: %-4s top flip-flops %4d, mean %6.1f ps, %6.1f to %6.1f ps" \
                  $corner [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] \
                  [tcl::mathfunc::max {*}$arrivals]]
        foreach inst [partition_instances] {
            lassign [partition_arrival $inst $corner] pin inside
            set ::partition_arrival($inst,$corner) [expr {$pin + $inside}]
            puts [format "clock_balance: %-4s %-10s clk pin %6.1f ps, tree %6.1f ps, registers %6.1f ps, %+6.1f ps from the top's mean" \
                      $corner $inst $pin $inside [expr {$pin + $inside}] [expr {$pin + $inside - $mean}]]
        }
    }
}

# Partition inputs that a hop drives, as opposed to the read stream and the
# scan pins, which come from ports
proc hop_pins {inst} {
    set pins {}
    foreach pin [get_pins $inst/* -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name ne "clk" && ![string match s_axis_* $name] && ![string match scan_* $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The read-stream inputs of a partition, which come from the top's ports
proc stream_pins {inst} {
    get_pins -quiet $inst/s_axis_* -filter "direction == input"
}

# The chain inputs of a partition. scan_en is held by case analysis in every
# mode and is left out.
proc scan_pins {inst} {
    get_pins -quiet $inst/scan_in*
}
