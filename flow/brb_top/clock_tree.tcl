# -----------------------------------------------------------------------------
# clock_tree.tcl  Constraints, hop minimum and repair after the tree
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/util.tcl
source [file dirname [info script]]/../common/clock_gates.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/port_hold.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Spare flip-flops and clock gates, left free for the tree builder
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Small clock gates
set count [buffer_clock_gates inf clkbuf_bare 0]
if {$count} {
    puts "clock_tree: WARNING $count clock gates left without a tree, buffered after it"
}
foreach inst [$block getInsts] {
    if {[string match clkbuf_gate_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# =============================================================================
# Partition branches
# =============================================================================

# Each partition's branch starts at a buffer of its own beside the clock port
# and runs as a chain of SLVT buffers along a channel to its clk pin, at most
# 120 um a stage. The lanes with their pins on the south edge cross the die on
# M7 beside the port first, to a buffer in the south channel, because no rows
# lie over a partition. The last stage drives the pin. A single root buffer
# for all five branches drove about 720 um of wire, and every branch ended in
# a buffer beside its pin, which put lane 0's flip-flops about 400 ps after
# the port at SS before any pad.
set port_net     [[$block findBTerm clk] getNet]
set port_box     [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x       [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set branch_cell  BUFx16f_ASAP7_75t_SL
set stage_length 120.0

set partition_bottom {}
set partition_top    {}
foreach name $::partition_clock_pins {
    set box [[$block findInst $name] getBBox]
    lappend partition_bottom [to_microns [$box yMin]]
    lappend partition_top    [to_microns [$box yMax]]
}
set die_height    [to_microns [[$block getDieArea] yMax]]
set north_channel [expr {([tcl::mathfunc::max {*}$partition_top] + $die_height) / 2.0}]
set south_channel [expr {[tcl::mathfunc::min {*}$partition_bottom] / 2.0}]

proc add_clock_buffer {master name input x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

# The trunk of the top's own tree is released from the builder
unset_dont_touch [get_nets $::clock_trunk_nets]
foreach name [concat $::clock_root [dict values $::clock_trunk_roots] {*}[dict values $::clock_hubs]] {
    unset_dont_touch [get_cells $name]
}

set root_net     [[[$block findInst $::clock_root] findITerm Y] getNet]
set crossings    {}
set branch_nets  {}
set branch_roots {}
foreach name $::partition_clock_pins {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set pin_x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

    set stops [list [list $port_x $north_channel]]
    set channel $north_channel
    if {$pin_y < $die_height / 2.0} {
        set channel $south_channel
        lappend stops [list $port_x $channel]
    }
    set count [expr {max(1, int(ceil(abs($pin_x - $port_x) / $stage_length)))}]
    for {set stop 1} {$stop < $count} {incr stop} {
        lappend stops [list [expr {$port_x + ($pin_x - $port_x) * $stop / $count}] $channel]
    }

    # The branches that cross the die start on the port's net, ahead of the
    # root buffer. Sign-off reads their crossings at the least width, which
    # leaves lanes 0 and 2 the latest partitions, and the root buffer's 20 ps
    # at SS would otherwise need a buffer ahead of the top's tree.
    set net $root_net
    if {$channel == $south_channel} {
        set net $port_net
    }
    set stage 0
    foreach stop $stops {
        lassign $stop x y
        if {$y == $south_channel && $stage == 1} {
            lappend crossings [$net getName]
        }
        set net [add_clock_buffer $branch_cell "clkbuf_${name}_$stage" $net $x $y]
        lappend branch_nets [$net getName]
        incr stage
    }
    lappend branch_roots clkbuf_${name}_0
    $pin connect $net
    puts [format "clock_tree: %-10s branch of %d stages from the port" $name $stage]
}
global_connect

# Wide crossings
# A crossing of about 296 um at the least M7 width took 52 ps at SS and FF
# alike, which left lane 0 late at both corners. The next width that the
# layer allows, 0.16 um, has a fifth of the resistance. The other branch nets
# keep the least width on M6 and M7: sign-off's extraction reads a wider rule
# at the least width, and branches of 0.16 um through the channels put the
# front end 40 ps later at FF in sign-off than in the flow, where its read
# stream then missed hold by 17 ps.
create_ndr -name clock_crossing -width {M7 0.16} -spacing {M7 0.072}
foreach net $crossings {
    assign_ndr -ndr clock_crossing -net $net
}
set_net_routing -layers M6-M7 [get_nets $branch_nets]
puts "clock_tree: [llength $branch_nets] branch nets on M6 and M7, [llength $crossings] crossings at 0.16 um on M7"

# =============================================================================
# Constraints
# =============================================================================

# The port delays now count from the mean arrival at the top's flip-flops
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Global routes for the balance
# The placement estimate takes the resistance of a wide wire but the
# capacitance of the least width, and put the crossings at 14 ps against 24 ps
# once routed. The balance and the hop minimum are therefore measured on
# global routes, which came within 2.5 ps of extraction on every branch. Pads
# and moved cells are routed again before each measurement.
proc estimate_routed {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route
global_route -start_incremental
estimate_parasitics -global_routing

# =============================================================================
# Partition balance
# =============================================================================

# Buffers beside each clk pin hold the partition back until the middle of its
# view's clock tree paths meets the mean of the top's flip-flops at SS, where
# the read stream and the hops take their setup margin from it. A buffer's
# delay falls to about 0.65 of its SS delay at FF and a wire's hardly at all,
# so the branches of lanes 0 and 2, which cross their lane on M7 without a
# buffer, come out up to 12 ps later against the others at FF than at SS.
# Pads can only delay a partition, so the arrivals cannot agree exactly at
# both corners. Hold at FF is met by the hop minimum below, measured at FF on
# these estimates.
proc partition_offset {name corner} {
    lassign [partition_arrival $name $corner] arrival inside
    expr {$arrival + $inside - [mean_clock_arrival clk $corner]}
}

# Takes a buffer out and hangs its loads on its input net again
proc remove_buffer {name} {
    set buffer [[ord::get_db_block] findInst $name]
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
}

proc latest_offset {corner} {
    tcl::mathfunc::max {*}[lmap name $::partition_clock_pins {partition_offset $name $corner}]
}

set pad_cell  BUFx12_ASAP7_75t_SL
set trim_cell BUFx2_ASAP7_75t_SL

# =============================================================================
# Hub balance
# =============================================================================

# The builder balances the tree below each hub alone. Hubs of gated
# flip-flops came out up to 190 ps later than those of ungated ones, and the
# latest hub 28 ps before the latest partition's flip-flops. Pads ahead of each
# channel's trunk and then ahead of each hub bring every hub nearest to the
# latest partition at SS, or to the latest hub if that is later. Pads on the
# earliest hubs then put the mean of the top's flip-flops 2 ps after the
# latest partition, since no partition may be after it.

# Registers below a clock net, through buffers and gates
proc clock_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match ICG* [$master getName]]} {
            lappend found {*}[clock_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isSequential]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[clock_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Mean arrival at SS of up to 64 registers spread over a hub's list
proc hub_arrival {registers} {
    set step [expr {max(1, [llength $registers] / 64)}]
    set arrivals {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend arrivals [pin_arrival [lindex $registers $index] slow]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set hub_registers [dict create]
foreach name [concat {*}[dict values $::clock_hubs]] {
    dict set hub_registers $name [clock_registers [[[$block findInst $name] findITerm Y] getNet]]
}

set latest_partition [tcl::mathfunc::max {*}[lmap name $::partition_clock_pins {
    lassign [partition_arrival $name slow] arrival inside
    expr {$arrival + $inside}
}]]
set latest_hub [tcl::mathfunc::max {*}[lmap name [dict keys $hub_registers] {
    hub_arrival [dict get $hub_registers $name]
}]]
set hub_target [expr {max($latest_partition, $latest_hub)}]
puts [format "clock_tree: hubs aim at %.1f ps at SS, the latest partition at %.1f ps, the latest hub at %.1f ps" \
          $hub_target $latest_partition $latest_hub]

# Pads ahead of $driver until the latest of the hubs comes nearest the target
proc pad_hubs {driver hubs registers target prefix} {
    set cell  BUFx12_ASAP7_75t_SL
    set block [ord::get_db_block]
    lassign [[$block findInst $driver] getLocation] x y
    set location [list [to_microns $x] [to_microns $y]]
    set latest [tcl::mathfunc::max {*}[lmap hub $hubs {hub_arrival [dict get $registers $hub]}]]
    set count 0
    while {$latest < $target} {
        set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $driver/A] -location $location \
                     -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net]
        estimate_routed
        set later [tcl::mathfunc::max {*}[lmap hub $hubs {hub_arrival [dict get $registers $hub]}]]
        if {$later <= $latest} {
            error "clock_tree: a buffer before $driver adds no delay"
        }
        if {$later - $target > $target - $latest} {
            remove_buffer [get_full_name $pad]
            estimate_routed
            break
        }
        set latest $later
        incr count
    }
    return $count
}

set hub_pads 0
dict for {channel root} $::clock_trunk_roots {
    incr hub_pads [pad_hubs $root [dict get $::clock_hubs $channel] $hub_registers $hub_target clkpad_trunk_$channel]
}
foreach name [dict keys $hub_registers] {
    incr hub_pads [pad_hubs $name [list $name] $hub_registers $hub_target clkpad_[string map {clkhub_ hub_} $name]]
}

# Mean of the hubs' registers
proc hubs_mean {registers} {
    set sum   0.0
    set count 0
    dict for {name list} $registers {
        set sum [expr {$sum + [hub_arrival $list] * [llength $list]}]
        incr count [llength $list]
    }
    expr {$sum / $count}
}

while {[hubs_mean $hub_registers] < $latest_partition + 2.0} {
    if {$hub_pads > 200} {
        error "clock_tree: 200 pads leave the top's mean before the latest partition"
    }
    set earliest [lindex [lsort -real -index 1 [lmap name [dict keys $hub_registers] {
        list $name [hub_arrival [dict get $hub_registers $name]]
    }]] 0 0]
    set inst [$block findInst $earliest]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $earliest/A] \
        -location [list [to_microns $x] [to_microns $y]] \
        -buffer_name clkpad_mean_$hub_pads -net_name clkpad_mean_${hub_pads}_net
    estimate_routed
    incr hub_pads
}
foreach name [dict keys $hub_registers] {
    puts [format "clock_tree: %-18s %4d registers, %6.1f ps at SS" $name \
              [llength [dict get $hub_registers $name]] [hub_arrival [dict get $hub_registers $name]]]
}
puts "clock_tree: $hub_pads buffers balance the hubs"

# Crossings as sign-off reads them
# Sign-off's extraction reads the wide crossings at the least width, which
# puts lanes 0 and 2 about 35 ps later at SS than the drawn width. The
# partitions are therefore balanced, and their hop minimum set, on the
# crossings at the least width, and the wide rule comes back before routing.
foreach net $crossings {
    [$block findNet $net] setNonDefaultRule NULL
}
estimate_routed

# Top tree delay
# A partition whose unpadded branch reaches its flip-flops after the top's
# mean at SS cannot be balanced by pads. In release 1.3 lane 0's did, by 9 ps
# at SS and 17 ps at FF, because the top's own tree came out shorter than the
# partitions' branches and trees. Buffers therefore go ahead of the top's tree
# until no partition is after the mean at SS. FF is left to the balance after
# routing on sign-off's extraction, which reads the top's own trunk later than
# these estimates do and put lane 0 13.2 ps earlier against the mean at FF
# (+0.7 against +13.9 ps). A buffer kept for FF alone put the reference 20 ps
# later at SS.
set root_buffers {}
while {[latest_offset slow] > 0.0} {
    if {[llength $root_buffers] == 4} {
        error "clock_tree: four buffers ahead of the top's tree leave a partition late"
    }
    set late_slow [latest_offset slow]
    set late_fast [latest_offset fast]
    set roots {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $branch_roots} {
            lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set stage [llength $root_buffers]
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins $roots \
                    -buffer_name clkbuf_top_$stage -net_name clkbuf_top_${stage}_net \
                    -location [list $port_x $north_channel]]
    estimate_routed
    set step_slow [expr {$late_slow - [latest_offset slow]}]
    set step_fast [expr {$late_fast - [latest_offset fast]}]
    if {$step_slow <= 0.0 || $step_fast <= 0.0} {
        error "clock_tree: a buffer ahead of the top's tree adds no delay"
    }
    lappend root_buffers [get_full_name $buffer]
    puts [format "clock_tree: a buffer ahead of the top's tree, %.1f ps at SS and %.1f ps at FF" \
              $step_slow $step_fast]
}
puts [format "clock_tree: the latest partition %+.1f ps after the top's mean at SS and %+.1f ps at FF" \
          [latest_offset slow] [latest_offset fast]]

# Pads beside the partitions
set pads 0
foreach name $::partition_clock_pins {
    set box   [[[$block findInst $name] findITerm clk] getBBox]
    set pad_x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pad_y [expr {[to_microns [$box yMin]] < $die_height / 2.0 ? $south_channel : $north_channel}]

    # A buffer that leaves the partition later than the mean at SS comes out
    # again, so that each partition ends within one buffer before the mean.
    # A front end late at SS is also late at FF, where its read-stream inputs
    # then need hold buffers that cost more setup at SS than the late clock
    # gives (trial tops: +0.6 ps of setup at +15 ps, +3.9 ps at -12 ps).
    # A partition already after the mean at FF takes no pad, which would
    # leave it more than one buffer after it there.
    set early [expr {-[partition_offset $name slow]}]
    while {$early > 0.0 && [partition_offset $name fast] <= 0.0} {
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name/clk] \
                     -buffer_name clkpad_${name}_$pads -net_name clkpad_${name}_${pads}_net \
                     -location [list $pad_x $pad_y]]
        estimate_routed
        set later [expr {-[partition_offset $name slow]}]
        if {$later >= $early} {
            error "clock_tree: a buffer before $name/clk adds no delay"
        }
        if {$later < 0.0} {
            remove_buffer [get_full_name $pad]
            estimate_routed
            break
        }
        set early $later
        incr pads
    }

    # A partition left more than half a buffer early gets one smaller pad if
    # that keeps it before the mean at SS and within half a buffer after it at
    # FF. Lane 2 ended 21 ps early at SS, where the next pad of 19.4 ps would
    # have put it after the mean.
    if {$early > 9.7} {
        set pad [insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $name/clk] \
                     -buffer_name clkpad_${name}_$pads -net_name clkpad_${name}_${pads}_net \
                     -location [list $pad_x $pad_y]]
        estimate_routed
        if {[partition_offset $name slow] > 0.0 || [partition_offset $name fast] > 6.4} {
            remove_buffer [get_full_name $pad]
            estimate_routed
        } else {
            incr pads
        }
    }
}
detailed_placement

# Branches fixed in place
# The repairs below legalize their own buffers around the branches. In a trial
# top they moved the root buffer 4 um off the port, which put lane 3 4 ps
# later than balanced, so the branch buffers and pads keep their places.
foreach name $::partition_clock_pins {
    set net [[[$block findInst $name] findITerm clk] getNet]
    while {[$net getName] ne [$port_net getName]} {
        set driver [[$net getFirstOutput] getInst]
        $driver setPlacementStatus FIRM
        set net [[$driver findITerm A] getNet]
    }
}
foreach name $root_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_root|clktrunk_|clkhub_|clkpad_trunk_|clkpad_hub_|clkpad_mean_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_routed
puts "clock_tree: [llength $root_buffers] buffers ahead of the top's tree"
puts "clock_tree: $pads buffers hold the partitions back"

report_clock_balance

# =============================================================================
# Hop minimum
# =============================================================================

# A partition input that another partition or the top drives must change no
# earlier than 50 ps after the receiver's mean clock arrival at FF, which is
# the budget that the partition closed its hold to. The view's own hold check
# asks less, so each such pin gets a minimum delay that raises its check to the
# budget. The flow holds each hop 15 ps above the budget, because the
# partitions' routed clocks moved by up to 15 ps against each other from the
# estimates (flat timing at FF, front end to lane 1, -6.3 ps with no margin).
# The scan inputs come from ports with a budget of 0 ps and get the same 15 ps
# above it, since flat timing found one 0.1 ps short of hold inside lane 2
# with the view's check alone. The read stream keeps the view's check.
set hop_minimum  65.0
set scan_minimum 15.0
set raised 0
set largest 0.0
foreach inst [partition_instances] {
    lassign [partition_arrival $inst fast] arrival inside
    foreach {pins minimum} [list [hop_pins $inst] $hop_minimum [scan_pins $inst] $scan_minimum] {
        set budget [expr {$arrival + $inside + $minimum}]
        foreach pin $pins {
            set path [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0]
            if {$path eq ""} {
                continue
            }
            set extra [expr {$budget - [get_property $path required]}]
            if {$extra > 0.0} {
                set_min_delay [format %.1f $extra] -to $pin
                incr raised
                set largest [expr {max($largest, $extra)}]
            }
        }
    }
}
puts [format "clock_tree: %d partition inputs raised to their minimum, by up to %.1f ps" \
          $raised $largest]

# The repair below keeps to the placement estimate, as the flow's own does
global_route -end_incremental
foreach net $crossings {
    assign_ndr -ndr clock_crossing -net $net
}
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# Setup repair took the buffers off 13 register-port inputs, which sign-off
# requires between every port and its logic
set_dont_touch [get_cells -quiet {input* output*}]

# The repair pads hold on every path that meets its margin narrowly. On the
# read stream into the front end, each such buffer costs 30 ps of the setup
# at SS, and release 1.0 placed 19 of them where sign-off found 23 ps of hold
# without them. The read stream's hold is therefore left out of the repair
# here and after global routing, and is mended to 5 ps at FF by the port hold
# step below, which times it again. This exception lives only in the layout
# flow. Sign-off reads the committed constraints, which time these paths.
set stream_pins {}
foreach inst [partition_instances] {
    lappend stream_pins {*}[stream_pins $inst]
}
set_false_path -hold -to $stream_pins

repair_timing_helper

# Hold on the hops is bought with delay at FF that setup pays at SS. An SLVT
# buffer costs 1.65 times its FF delay at SS, an RVT one twice, so a second
# hold pass has the SLVT buffers alone.
set slower_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
set_dont_use $slower_buffers
repair_timing -hold -hold_margin 0 -verbose
unset_dont_use $slower_buffers

# =============================================================================
# Hold from the ports
# =============================================================================

# The repair above leaves hold misses on paths that start at a port, such as
# the read stream into the front end, where it read +1.2 ps against its margin
# of 15 ps
unset_path_exceptions -hold -to $stream_pins
repair_port_hold clock_tree

# Kept out of the repair after global routing too, where the hook puts it
# back before it mends the read stream's hold
set_false_path -hold -to $stream_pins

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
