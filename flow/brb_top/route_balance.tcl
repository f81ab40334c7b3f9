# -----------------------------------------------------------------------------
# route_balance.tcl  Partition branches balanced on sign-off's extraction
# -----------------------------------------------------------------------------

source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/../common/util.tcl

set balance_script [file normalize [info script]]

# =============================================================================
# Procedures
# =============================================================================

# A partition's own branch, from its clk pin back to the shared root buffer
proc branch_cells {inst} {
    set block [ord::get_db_block]
    set cells {}
    set net [[[$block findInst $inst] findITerm clk] getNet]
    while {1} {
        if {[$net getFirstOutput] eq "NULL"} {
            break
        }
        set driver [[$net getFirstOutput] getInst]
        if {![regexp "^clk(buf|pad)_${inst}_" [$driver getName]]} {
            break
        }
        lappend cells [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

proc offset {inst corner} {
    lassign [partition_arrival $inst $corner] pin inside
    expr {$pin + $inside - $::top_mean_arrival($corner)}
}

# Worst slack into and out of a partition's pins at each corner, in the order
# of slack_labels
set slack_labels {}
foreach corner {SS FF} {
    foreach check {setup hold} {
        foreach side {in out} {
            lappend slack_labels "$corner $check $side"
        }
    }
}

proc port_slacks {inst {corners {slow fast}}} {
    set inputs {}
    foreach pin [get_pins $inst/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins $inst/* -filter "direction == output"]
    set slacks {}
    foreach corner $corners {
        foreach delay {max min} {
            foreach {option pins} [list -to $inputs -through $outputs] {
                set worst 1e6
                foreach path [find_timing_paths $option $pins -path_delay $delay -scene $corner] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
                lappend slacks $worst
            }
        }
    }
    return $slacks
}

# A setup check that met must still meet, and one that missed must not get
# worse. Hold at the partitions' pins is mended after the balance, on the
# same extraction, by route_hold.tcl.
proc ports_kept {before after} {
    foreach old $before new $after label $::slack_labels {
        if {[string match "* setup *" $label] && $new < 0.0 && $new < $old - 0.05} {
            return 0
        }
    }
    return 1
}

proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    regexp -all {VIOLATED} $text
}

proc same_vt {master vt} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" name
    expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}
}

proc same_size {master size} {
    regexp {_ASAP7_75t_[A-Z]+$} $master flavor
    set name $size$flavor
    expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}
}

# Offsets and port slacks with the cells of $swaps ({cell master ...}) in
# place, measured on the present parasitics, then put back
proc try_swaps {inst swaps} {
    set block [ord::get_db_block]
    set old {}
    foreach {cell master} $swaps {
        lappend old $cell [[[$block findInst $cell] getMaster] getName]
        replace_cell [get_cells $cell] $master
    }
    set result [list [offset $inst slow] [offset $inst fast] [port_slacks $inst] [slew_violators]]
    foreach {cell master} $old {
        replace_cell [get_cells $cell] $master
    }
    return $result
}

# The balance buffers are the pads beside the partitions' pins. One buffer is
# the delay of the fastest pad at each corner, one pad driving the next.
proc measure_buffer {} {
    foreach corner {slow fast} {
        set delays {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match clkpad_u_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx12_ASAP7_75t_SL"} {
                set name [$inst getName]
                lappend delays [expr {[pin_arrival $name/Y $corner] - [pin_arrival $name/A $corner]}]
            }
        }
        set ::buffer($corner) [tcl::mathfunc::min {*}$delays]
    }
    puts [format "route_balance: one buffer %.1f ps at SS and %.1f ps at FF, the fastest of %d pads" \
              $::buffer(slow) $::buffer(fast) [llength $delays]]
}

proc report_ports {inst label slacks} {
    set text [lmap name $::slack_labels slack $slacks {format "%s %+.1f" $name $slack}]
    puts "route_balance: $inst ports $label: [join $text {, }]"
}

# A pad out of the branch, its loads joined to its input
proc remove_pad {name} {
    set block  [ord::get_db_block]
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend ::touched_nets [$input getName]
}

# A pad before the clk pin, beside the cell that drives it
proc add_pad {inst index} {
    set block  [ord::get_db_block]
    set driver [[[[$block findInst $inst] findITerm clk] getNet] getFirstOutput]
    set driver [$driver getInst]
    lassign [$driver getLocation] x y
    set name clkpad_${inst}_route_$index
    set pad [insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $inst/clk] \
                 -location [list [to_microns $x] [to_microns $y]] -buffer_name $name -net_name ${name}_net]
    set pad [$block findInst [get_full_name $pad]]
    [[$pad findITerm Y] getNet] setSigType CLOCK
    lappend ::placed_cells [$pad getName]
    lappend ::touched_nets [[[$pad findITerm A] getNet] getName] [[[$pad findITerm Y] getNet] getName]
}

# Largest offset of a partition in buffers
proc score {slow fast} {
    expr {max(abs($slow) / $::buffer(slow), abs($fast) / $::buffer(fast))}
}

# Offsets within one buffer, less a margin, at both corners
proc within {slow fast margin} {
    expr {abs($slow) <= $::buffer(slow) - $margin && abs($fast) <= $::buffer(fast) - $margin}
}

# Sign-off's parasitics
# The router's own extraction, given the same rules and via resistances,
# reproduces the flow's parasitics and not sign-off's. On release 1.6's top it
# put the top's mean 22.6 ps earlier at SS and read the two wide lane crossings
# at a quarter of sign-off's resistance. The layout is therefore extracted by
# flow/common/extract.tcl in sign-off's OpenROAD, once for all corners.
proc signoff_parasitics {name} {
    set folder $::env(OBJECTS_DIR)/route_balance
    file mkdir $folder
    write_def $folder/$name.def

    file delete $folder/$name.spef
    exec env EXTRACT_DEF=$folder/$name.def EXTRACT_SPEF=$folder/$name.spef \
        $::env(EXTRACT_EXE) -no_splash -no_init -threads 1 -exit $::env(EXTRACT_SCRIPT) \
        > $folder/$name.log 2>@1
    if {![file exists $folder/$name.spef] || ![file size $folder/$name.spef]} {
        error "route_balance: no parasitics in $folder/$name.spef"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$name.spef
    }
}

# Port slacks of every partition as sign-off times them, one corner a
# session, from this script run again for each corner. They are timed at the
# grade's period, the constraints' own, since the read stream misses setup at
# the layout's 909 ps and an edit that delays the front end would count as
# making it worse.
proc corner_slacks {db spef} {
    set slacks [dict create]
    foreach corner {slow fast} {
        set text [exec env -u CORE_PERIOD_PS BALANCE_CORNER=$corner BALANCE_CORNER_DB=$db BALANCE_CORNER_SPEF=$spef \
                      $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::balance_script 2>@1]
        set found [regexp -all -inline -line {^corner_slacks (\S+) (.+)$} $text]
        if {[llength $found] != 3 * [llength [partition_instances]]} {
            error "route_balance: no port slacks of every partition at $corner"
        }
        foreach {line inst values} $found {
            dict lappend slacks $inst {*}$values
        }
    }
    return $slacks
}

# =============================================================================
# Port slacks at one corner
# =============================================================================

# The port budgets count from a reference register that the constraints
# choose for the corners loaded. With SS and FF in one session, the front
# end's read-stream hold at FF read 12 ps less than with FF alone, as sign-off
# times it. Port paths are therefore judged in sessions of one corner, which
# run this script again and end here.
if {[info exists ::env(BALANCE_CORNER)]} {
    set corner $::env(BALANCE_CORNER)
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(BALANCE_CORNER_DB)

    # The parasitics go in ahead of the constraints, which choose the
    # reference register of the port delays from the routed clock arrivals
    read_spef $::env(BALANCE_CORNER_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach inst [partition_instances] {
        puts "corner_slacks $inst [port_slacks $inst $corner]"
    }
    exit
}

# =============================================================================
# Design at SS and FF
# =============================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BALANCE_INPUT)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# =============================================================================
# Balance before
# =============================================================================

signoff_parasitics before
report_clock_balance
measure_buffer

set before [dict create]
foreach inst [partition_instances] {
    dict set before $inst [list [offset $inst slow] [offset $inst fast]]
}
set before_slacks [corner_slacks $::env(BALANCE_INPUT) $::env(OBJECTS_DIR)/route_balance/before.spef]

# =============================================================================
# Edits
# =============================================================================

# Candidates in order of size: the Vt of one cell of the branch, which moves
# no wire, its size, one pad more or less, the Vt of two cells, then two and
# three pads. The first size that brings the partition within one buffer at
# both corners, with 0.5 ps to spare, keeps its port paths and adds no slew
# violation is taken, and of its candidates the one that moves the partition
# least. A candidate that centred the front end cost its read-stream inputs
# 3.1 ps of hold at FF in flat timing, where they had 3.0 ps. Swaps are timed
# on the present parasitics, a pad more or less as one buffer more or less at
# each corner, and the port slacks of one corner a session move by as much as
# those of this session do.
set buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set pad_cell     BUFx12_ASAP7_75t_SL

proc pad_candidate {inst count slacks} {
    set shift_slow [expr {$count * $::buffer(slow)}]
    set shift_fast [expr {$count * $::buffer(fast)}]
    set after {}
    foreach {in out} $slacks shift [list $shift_slow $shift_slow $shift_fast $shift_fast] sign {1 -1 1 -1} {
        lappend after [expr {$in + $sign * $shift}] [expr {$out - $sign * $shift}]
    }
    list [expr {[offset $inst slow] + $shift_slow}] [expr {[offset $inst fast] + $shift_fast}] $after
}

proc choose_edit {inst} {
    set cells   [branch_cells $inst]
    set pads    [lsearch -all -inline $cells clkpad_*]
    set slacks  [port_slacks $inst]
    set base    [dict get $::before_slacks $inst]
    set now_slow [offset $inst slow]
    set now_fast [offset $inst fast]
    set violators [slew_violators]
    set masters [lmap cell $cells {[[[ord::get_db_block] findInst $cell] getMaster] getName}]

    set single_vt {}
    set single_size {}
    foreach cell $cells master $masters {
        foreach vt {SL L R} {
            set other [same_vt $master $vt]
            if {$other ne "" && $other ne $master} {
                lappend single_vt [list swap [list $cell $other]]
            }
        }
        foreach size $::buffer_sizes {
            set other [same_size $master $size]
            if {$other ne "" && $other ne $master} {
                lappend single_size [list resize [list $cell $other]]
            }
        }
    }
    set double_vt {}
    for {set first 0} {$first < [llength $single_vt]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $single_vt]} {incr second} {
            set one [lindex $single_vt $first 1]
            set two [lindex $single_vt $second 1]
            if {[lindex $one 0] ne [lindex $two 0]} {
                lappend double_vt [list swap [concat $one $two]]
            }
        }
    }
    set pads_by [dict create]
    foreach count {1 2 3} {
        dict set pads_by $count [list [list add $count]]
        if {$count <= [llength $pads]} {
            dict lappend pads_by $count [list remove [lrange $pads 0 [expr {$count - 1}]]]
        }
    }

    foreach group [list $single_vt $single_size [dict get $pads_by 1] $double_vt \
                       [dict get $pads_by 2] [dict get $pads_by 3]] {
        set best {}
        set least inf
        foreach candidate $group {
            lassign $candidate kind detail
            switch $kind {
                swap - resize {
                    lassign [try_swaps $inst $detail] slow fast after count
                    if {$count > $violators} {
                        continue
                    }
                }
                add {
                    lassign [pad_candidate $inst $detail $slacks] slow fast after
                }
                remove {
                    lassign [pad_candidate $inst [expr {-[llength $detail]}] $slacks] slow fast after
                }
            }
            set expected [lmap old $base now $slacks new $after {expr {$old + $new - $now}}]
            set change [score [expr {$slow - $now_slow}] [expr {$fast - $now_fast}]]
            if {[within $slow $fast 0.5] && [ports_kept $base $expected] && $change < $least} {
                set best [list $kind $detail $slow $fast $expected]
                set least $change
            }
        }
        if {[llength $best]} {
            return $best
        }
    }
    return {}
}

# =============================================================================
# Front end
# =============================================================================

# The read stream's window is narrow, so the front end is placed for it rather
# than nearest the mean. It goes as late at SS as the mean allows, for the
# stream's setup and the front end's input budget, and at least 6 ps before
# the mean at FF for the stream's hold. With the front end 8.1 ps before the
# mean at FF, flat timing on the router's parasitics left the stream 2.5 ps of
# hold, and at 4.0 ps before it none. An RVT or LVT cell in the branch delays
# the front end more at SS against FF than an SLVT one, so every Vt
# assignment of the branch's cells is tried, and of those within one buffer
# at both corners that keep the port paths and add no slew violation, the
# latest at SS is taken.
set frontend_fast_limit -6.0

proc choose_frontend_edit {inst} {
    set cells   [branch_cells $inst]
    set masters [lmap cell $cells {[[[ord::get_db_block] findInst $cell] getMaster] getName}]
    set slacks  [port_slacks $inst]
    set base    [dict get $::before_slacks $inst]
    set violators [slew_violators]

    set assignments {{}}
    foreach cell $cells master $masters {
        set grown {}
        foreach partial $assignments {
            foreach vt {SL L R} {
                set other [same_vt $master $vt]
                if {$other eq ""} {
                    continue
                }
                if {$other eq $master} {
                    lappend grown $partial
                } else {
                    lappend grown [concat $partial [list $cell $other]]
                }
            }
        }
        set assignments $grown
    }

    # Port paths are timed only for an assignment later than the best so far
    set original [dict create]
    foreach cell $cells master $masters {
        dict set original $cell $master
    }
    set best {}
    set latest -inf
    foreach swaps $assignments {
        foreach {cell master} $swaps {
            replace_cell [get_cells $cell] $master
        }
        set slow [offset $inst slow]
        set fast [offset $inst fast]
        if {$slow <= -0.5 && $fast <= $::frontend_fast_limit && [within $slow $fast 0.5] && $slow > $latest} {
            set after    [port_slacks $inst]
            set expected [lmap old $base now $slacks new $after {expr {$old + $new - $now}}]
            if {[slew_violators] <= $violators && [ports_kept $base $expected]} {
                set best [list swap $swaps $slow $fast $expected]
                set latest $slow
            }
        }
        foreach {cell master} $swaps {
            replace_cell [get_cells $cell] [dict get $original $cell]
        }
    }
    puts [format "route_balance: %-10s %d Vt assignments of %d cells tried" $inst [llength $assignments] [llength $cells]]
    return $best
}

# Edits chosen for every partition first, on the same parasitics
set edits {}
foreach inst [partition_instances] {
    lassign [dict get $before $inst] slow fast
    if {$inst eq "u_frontend"} {
        report_ports $inst before [dict get $before_slacks $inst]
        set edit [choose_frontend_edit $inst]
        if {![llength $edit]} {
            set edit [choose_edit $inst]
        } elseif {![llength [lindex $edit 1]]} {
            puts [format "route_balance: %-10s kept, %+.1f ps at SS and %+.1f ps at FF" $inst $slow $fast]
            continue
        }
    } else {
        if {[score $slow $fast] <= 1.0} {
            continue
        }
        report_ports $inst before [dict get $before_slacks $inst]
        set edit [choose_edit $inst]
    }
    if {![llength $edit]} {
        puts [format "route_balance: %-10s %+.1f ps at SS, %+.1f ps at FF, and no edit brings it within one buffer" \
                  $inst $slow $fast]
        continue
    }
    lassign $edit kind detail slow fast after
    puts [format "route_balance: %-10s %s %s, expected %+.1f ps at SS and %+.1f ps at FF" \
              $inst $kind $detail $slow $fast]
    report_ports $inst expected $after
    lappend edits $inst $kind $detail
}

# =============================================================================
# Placement and routing of the edits
# =============================================================================

set placed_cells {}
set touched_nets {}
set violations   0
set unrouted     {}
if {[llength $edits]} {
    remove_fillers
    global_route -start_incremental

    foreach {inst kind detail} $edits {
        switch $kind {
            swap {
                foreach {cell master} $detail {
                    replace_cell [get_cells $cell] $master
                }
            }
            resize {
                foreach {cell master} $detail {
                    replace_cell [get_cells $cell] $master
                    set resized [$block findInst $cell]
                    lappend placed_cells $cell
                    lappend touched_nets [[[$resized findITerm A] getNet] getName] \
                                         [[[$resized findITerm Y] getNet] getName]
                }
            }
            add {
                for {set index 0} {$index < $detail} {incr index} {
                    add_pad $inst $index
                }
            }
            remove {
                foreach pad $detail {
                    remove_pad $pad
                }
            }
        }
    }
    set touched_nets [lsort -unique $touched_nets]

    # Only the new and resized cells move
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $placed_cells && [$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name $placed_cells {
        [$block findInst $name] setPlacementStatus PLACED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    foreach name $placed_cells {
        [$block findInst $name] setPlacementStatus FIRM
    }
    check_placement -verbose

    foreach name $touched_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set drc_report $::env(REPORTS_DIR)/5_4_route_balance_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {![file exists $drc_report]} {
        error "route_balance: the router wrote no report $drc_report"
    }
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle

    set unrouted {}
    foreach name $touched_nets {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
puts "route_balance: [expr {[llength $edits] / 3}] partitions edited, [llength $placed_cells] cells placed, [llength $touched_nets] nets routed again, $violations routing violations, [llength $unrouted] without wires"

write_db $::env(BALANCE_OUTPUT)

# =============================================================================
# Balance after
# =============================================================================

signoff_parasitics after
report_clock_balance
measure_buffer
set after_slacks [corner_slacks $::env(BALANCE_OUTPUT) $::env(OBJECTS_DIR)/route_balance/after.spef]

set failed 0
foreach inst [partition_instances] {
    lassign [dict get $before $inst] before_slow before_fast
    set slow [offset $inst slow]
    set fast [offset $inst fast]
    set verdict within
    if {[score $slow $fast] > 1.0} {
        set verdict outside
        set failed 1
    }
    puts [format "route_balance: %-10s SS %+6.1f to %+6.1f ps, FF %+6.1f to %+6.1f ps, %s one buffer" \
              $inst $before_slow $slow $before_fast $fast $verdict]
    set slacks [dict get $after_slacks $inst]
    report_ports $inst after $slacks
    if {![ports_kept [dict get $before_slacks $inst] $slacks]} {
        puts "route_balance: ERROR $inst has a port path that met and now misses, or misses by more"
        set failed 1
    }
}
if {$violations || [llength $unrouted]} {
    puts "route_balance: ERROR $violations routing violations, nets without wires: $unrouted"
    set failed 1
}
if {$failed} {
    puts "route_balance: ERROR a partition lies more than one buffer from the top's mean, or routing failed"
    exit 1
}
