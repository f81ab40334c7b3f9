# -----------------------------------------------------------------------------
# route_hold.tcl  Hold repair of the routed top on sign-off's extraction
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/util.tcl

# Top-level endpoints keep 5 ps at FF. With 3 ps the top's hold at FF came
# out at 3.4 ps against release 1.7's 4.8 ps, and the 25 buffers more that
# 5 ps takes on the gather's pixel buffers cost no setup at SS.
set hold_script [file normalize [info script]]
set folder      $::env(OBJECTS_DIR)/route_hold
set margin      5.0
set buffer_cell BUFx2_ASAP7_75t_SL

# A partition's input is judged by its view, whose hold check came out up to
# 9.5 ps short of flat timing on sign-off's parasitics, and about 4 ps more on
# the router's, on the read stream into the front end, where the view's tree
# takes none of the derates of the front end's own tree. Partition inputs
# therefore keep 16 ps. On a path from a port into a partition, the top's
# share of the budget is small: 48.9 ps of the read stream at 1,000 ps, of
# which the input buffer takes about 23 ps, so such a path takes one buffer
# at most. A second one put three read-stream inputs 14.8 ps past the front
# end's budget at SS in flat timing.
set partition_margin 16.0

# =============================================================================
# Procedures
# =============================================================================

# The flow's repairs before routing work on estimates. On sign-off's
# extraction of the routed top, the gather's gated pixel buffers read up to
# 19 ps less hold at FF than the repairs left them (-4.4 ps against a margin
# of 15 ps), so the routed top is timed as sign-off extracts it and mended
# here.
proc signoff_parasitics {name} {
    file mkdir $::folder
    write_def $::folder/$name.def
    file delete $::folder/$name.spef
    exec env EXTRACT_DEF=$::folder/$name.def EXTRACT_SPEF=$::folder/$name.spef \
        $::env(EXTRACT_EXE) -no_splash -no_init -threads 1 -exit $::env(EXTRACT_SCRIPT) \
        > $::folder/$name.log 2>@1
    if {![file exists $::folder/$name.spef] || ![file size $::folder/$name.spef]} {
        error "route_hold: no parasitics in $::folder/$name.spef"
    }
    return $::folder/$name.spef
}

# Endpoints below the margin at FF and the worst setup at SS, each corner in a
# session of its own as sign-off times it, from this script run again
# Hold is judged at the layout's period and setup at the grade's, the
# constraints' own, since the read stream misses setup at 909 ps by design.
proc corner_report {corner db spef} {
    set period {}
    if {$corner eq "slow"} {
        set period [list -u CORE_PERIOD_PS]
    }
    set text [exec env {*}$period HOLD_CORNER=$corner HOLD_CORNER_DB=$db HOLD_CORNER_SPEF=$spef \
                  $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::hold_script 2>@1]
    if {![regexp -line {^corner_done$} $text]} {
        error "route_hold: the session at $corner ended early:\n[string range $text end-2000 end]"
    }
    return $text
}

proc hold_endpoints {db spef} {
    set found {}
    foreach {line pin slack need most} [regexp -all -inline -line {^hold_endpoint (\S+) (\S+) (\S+) (\S+)$} \
                                            [corner_report fast $db $spef]] {
        lappend found $pin $slack
        set ::need($pin) $need
        set ::most($pin) $most
    }
    return $found
}

proc worst_slacks {db spef} {
    regexp -line {^worst_hold (\S+)$} [corner_report fast $db $spef] -> hold
    set slow [corner_report slow $db $spef]
    regexp -line {^worst_setup (\S+)$} $slow -> setup
    set room {}
    foreach {line pin slack} [regexp -all -inline -line {^setup_room (\S+) (\S+)$} $slow] {
        dict set room $pin $slack
    }
    list $hold $setup $room
}

proc worst_slack {delay} {
    set worst 1e6
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# =============================================================================
# One corner
# =============================================================================

if {[info exists ::env(HOLD_CORNER)]} {
    set corner $::env(HOLD_CORNER)
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(HOLD_CORNER_DB)

    # The parasitics go in ahead of the constraints, which choose the
    # reference register of the port delays from the routed clock arrivals
    read_spef $::env(HOLD_CORNER_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(LEVEL_SDC_FILE)
    set_propagated_clock [all_clocks]

    if {$corner eq "fast" && [info exists ::env(HOLD_PORT_BUFFERS)]} {
        set handle [open $::env(HOLD_PORT_BUFFERS)]
        foreach name [split [string trim [read $handle]] "\n"] {
            set spare 1e6
            foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min \
                              -group_path_count 1000 -endpoint_path_count 1] {
                set need $margin
                set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
                if {[llength $cell] && [get_property $cell ref_name] in {brb_frontend brb_lane}} {
                    set need $partition_margin
                }
                set spare [expr {min($spare, [get_property $path slack] - $need)}]
            }
            puts "port_buffer $name [format %.2f $spare]"
        }
        close $handle
    } elseif {$corner eq "fast"} {
        puts "worst_hold [format %.2f [worst_slack min]]"
        foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max $partition_margin] {
            set endpoint [get_property $path endpoint]
            set pin   [get_full_name $endpoint]
            set slack [get_property $path slack]
            set need  $margin
            set most  0
            set cell  [get_cells -quiet -of_objects $endpoint]
            if {[llength $cell] && [get_property $cell ref_name] in {brb_frontend brb_lane}} {
                set need $partition_margin
                if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
                    set most 1
                }
            }
            if {$slack < $need} {
                puts "hold_endpoint $pin [format %.2f $slack] [format %.1f $need] $most"
            }
        }
    } else {
        puts "worst_setup [format %.2f [worst_slack max]]"
        if {[info exists ::env(HOLD_CANDIDATES)]} {
            set handle [open $::env(HOLD_CANDIDATES)]
            foreach pin [split [string trim [read $handle]] "\n"] {
                set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
                set slack [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
                puts "setup_room $pin [format %.2f $slack]"
            }
            close $handle
        }
    }
    puts "corner_done"
    exit
}

# =============================================================================
# Design
# =============================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HOLD_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# =============================================================================
# Rounds
# =============================================================================

# Each endpoint below the margin gets SLVT buffers before it, one for each
# 8 ps that it lacks at FF, as far as its setup at SS allows 16 ps a buffer.
# An SLVT buffer costs setup at SS 1.65 times the hold that it buys at FF, an
# RVT one twice. The buffers are placed beside the endpoint, only they move,
# and only their nets are routed again.
set total 0
set skipped {}
file delete -force $folder
for {set round 1} {$round <= 3} {incr round} {
    file mkdir $folder
    write_db $folder/round_$round.odb
    set spef [signoff_parasitics round_$round]
    set below [hold_endpoints $folder/round_$round.odb $spef]

    # An input from a port that has its one buffer is left as it is
    set short {}
    set capped {}
    foreach {pin slack} $below {
        if {$most($pin) && [info exists added($pin)] && $added($pin) >= $most($pin)} {
            lappend capped $pin $slack
        } else {
            lappend short $pin $slack
        }
    }
    if {[llength $capped]} {
        puts "route_hold: round $round, [expr {[llength $capped] / 2}] inputs from ports below their margin with their one buffer"
    }
    set worst 1e6
    foreach {pin slack} $short {
        set worst [expr {min($worst, $slack)}]
    }
    puts [format "route_hold: round %d, %d endpoints below %.1f ps at FF (%.1f ps at partition inputs)%s" \
              $round [expr {[llength $short] / 2}] $margin $partition_margin \
              [expr {[llength $short] ? [format ", the worst at %+.1f ps" $worst] : ""}]]
    if {![llength $short]} {
        break
    }

    set candidates [open $folder/candidates_$round.txt w]
    foreach {pin slack} $short {
        puts $candidates $pin
    }
    close $candidates
    set ::env(HOLD_CANDIDATES) $folder/candidates_$round.txt
    lassign [worst_slacks $folder/round_$round.odb $spef] hold setup room
    unset ::env(HOLD_CANDIDATES)

    remove_fillers
    global_route -start_incremental
    set placed {}
    set touched {}
    foreach {pin slack} $short {
        set count [expr {int(ceil(($need($pin) - $slack) / 8.0))}]
        if {![info exists added($pin)]} {
            set added($pin) 0
        }
        if {$most($pin) && $count > $most($pin) - $added($pin)} {
            set count [expr {$most($pin) - $added($pin)}]
        }
        set setup_room [dict get $room $pin]
        if {$count * 16.0 > $setup_room} {
            set count [expr {int(floor($setup_room / 16.0))}]
        }
        if {$count < 1 || ![llength [get_pins -quiet $pin]]} {
            lappend skipped $pin
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            set load [get_pins $pin]
            set net  [$block findNet [get_full_name [get_nets -of_objects $load]]]
            set name route_hold_${round}_$total
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load \
                            -buffer_name $name -net_name ${name}_net]
            set buffer [$block findInst [get_full_name $buffer]]
            lappend placed [$buffer getName]
            lappend touched [$net getName] [[[$buffer findITerm Y] getNet] getName]
            incr total
            incr added($pin)
        }
    }
    set touched [lsort -unique $touched]

    # Only the new buffers move
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $placed && [$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement -verbose

    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set drc_report $::env(REPORTS_DIR)/5_5_route_hold_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {![file exists $drc_report]} {
        error "route_hold: the router wrote no report $drc_report"
    }
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    set unrouted {}
    foreach name $touched {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "route_hold: round $round, [llength $placed] buffers placed, [llength $touched] nets routed again, $violations routing violations, [llength $unrouted] without wires"
    if {$violations || [llength $unrouted]} {
        error "route_hold: $violations routing violations, nets without wires: $unrouted"
    }
}

# =============================================================================
# Port buffers
# =============================================================================

# The port buffers are dont-touch from the tree stage on, and most came out
# LVT. A path from a port into a partition has a small share of its budget
# at the top, and the read stream's setup at SS is the narrowest window of
# the block, so a port buffer whose paths keep 2 ps over their hold margin
# at FF is made SLVT. That costs about 1 ps of the hold and gives about 3 ps
# of setup.
set port_buffers {}
foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    if {![string match input* [$inst getName]] || [string match *_SL [[$inst getMaster] getName]] ||
        $input eq "NULL" || [$input getNet] eq "NULL" || ![llength [[$input getNet] getBTerms]]} {
        continue
    }
    lappend port_buffers [$inst getName]
}
file mkdir $folder
write_db $folder/ports.odb
set spef [signoff_parasitics ports]
set handle [open $folder/port_buffers.txt w]
puts $handle [join $port_buffers "\n"]
close $handle
set ::env(HOLD_PORT_BUFFERS) $folder/port_buffers.txt
set text [corner_report fast $folder/ports.odb $spef]
unset ::env(HOLD_PORT_BUFFERS)
set swapped 0
foreach {line name spare} [regexp -all -inline -line {^port_buffer (\S+) (\S+)$} $text] {
    if {$spare >= 2.0} {
        set inst [$block findInst $name]
        regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL other
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $other]
        $inst setDoNotTouch 1
        incr swapped
    }
}
puts "route_hold: $swapped of [llength $port_buffers] port buffers made SLVT"

# =============================================================================
# Result
# =============================================================================

write_db $::env(HOLD_OUTPUT)
set spef [signoff_parasitics after]
lassign [worst_slacks $::env(HOLD_OUTPUT) $spef] hold setup room
puts [format "route_hold: %d buffers, worst hold %+.1f ps at FF, worst setup %+.1f ps at SS" $total $hold $setup]
if {[llength $skipped]} {
    puts "route_hold: no setup room at SS for [llength $skipped] endpoints: [lrange $skipped 0 9]"
}
if {$hold < 0.0} {
    puts "route_hold: ERROR hold misses at FF after the repair"
    exit 1
}
