# -----------------------------------------------------------------------------
# standin.tcl  Stand-in abstracts and budget timing of the partitions
# -----------------------------------------------------------------------------

# Until the partition flows write their views, each partition is a box of the
# planned size with its pins on the planned edges, and a Liberty view that
# gives every port its budget, so that the top can be placed and timed.

package require json

lassign $argv ports_dir out_dir
file mkdir $out_dir

# =============================================================================
# Geometry
# =============================================================================

# Sizes in um of the outline set at RTL freeze. Partitions start on the 0.432
# um grid that both the M5 tracks and the placement sites repeat on.
set size(brb_lane)     {139.590 285.12}
set size(brb_frontend) {28.674  285.12}

set m4_pitch   0.048
set m4_offset  0.012
set m5_pitch   0.048
set m5_offset  0.012
set pin_width  0.024
set pin_depth  0.288
set obs_inset  0.4

# Supply straps on M6 across the full width, in VDD and VSS pairs as the
# partitions' own grids have them
set strap_width  0.288
set strap_pitch  4.32
set vdd_offset   1.5
set vss_offset   1.884

# =============================================================================
# Pin map
# =============================================================================

# Each group is {edge from_um to_um port_bits...}. The pins are spread evenly
# from one coordinate to the other and snap to the nearest track. South and
# north pins are on M5, west and east pins on M4.
proc bits {name width {first 0}} {
    set list {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend list "$name\[$bit\]"
    }
    return $list
}

# The lane's inputs lie below its west logic channel and its outputs below the
# east one, between the macro columns of the plan. Lanes 1 and 3 are mirrored
# about the x axis, which keeps this order from west to east.
set groups(brb_lane) [list \
    [list south 17.26 53.07 scan_en {*}[bits scan_in 4] rst_n \
         {*}[bits cfg_fill_color 30] in_valid {*}[bits in_data 60] out_credit clk] \
    [list south 86.52 122.33 in_credit out_valid {*}[bits out_data 30] out_last \
         status_busy {*}[bits scan_out 4]]]

# The read stream enters on the west edge. Lanes 0 and 2 are served at the
# south-east corner and lanes 1 and 3 at the north-east corner, and the
# configuration comes from the register file in the north channel.
set groups(brb_frontend) [list \
    [list west 11.0 257.0 {*}[bits s_axis_tdata 96] s_axis_tvalid s_axis_tready \
         {*}[bits s_axis_tdest 2] s_axis_tlast {*}[bits s_axis_tdata 88 96]] \
    [list south 1.0 5.0 scan_en {*}[bits scan_in 4] {*}[bits scan_out 4]] \
    [list south 13.0 25.5 \
         {dispatch_valid[0]} {*}[bits dispatch_data 60 0]   {dispatch_credit[0]} \
         {dispatch_valid[2]} {*}[bits dispatch_data 60 120] {dispatch_credit[2]}] \
    [list north 1.0 12.5 clk rst_n {*}[bits cfg_focus 16] {*}[bits cfg_weight_gain 16] \
         {*}[bits cfg_radius_gain 16] {*}[bits cfg_radius_max 16] \
         {*}[bits status_frame_error 4]] \
    [list north 13.0 25.5 \
         {dispatch_valid[1]} {*}[bits dispatch_data 60 60]  {dispatch_credit[1]} \
         {dispatch_valid[3]} {*}[bits dispatch_data 60 180] {dispatch_credit[3]}]]

# =============================================================================
# Budgets
# =============================================================================

# Every port keeps 150 ps inside its partition, counted from the clock pin.
# The read stream keeps the period less 685 ps and the 30 ps setup
# uncertainty (194 ps at 909 ps), because the top's port delay of 650 ps
# leaves only 35 ps for the top's port buffer and the west channel. scan_en
# has half the period, as in the partitions' constraints. The period is the
# top's one setting, core_period in its constraints. The launch side is timed into
# 5.76 fF and grows like a BUFx4 at the slow corner. Its delays are written 5%
# short, because the top's late derate applies to them again and the budget
# already holds it.
set side_ps        150.0
set hop_min_ps     50.0
set channel [open constraints/brb_top.sdc]
set core_period {}
regexp -line {^set core_period (\S+)$} [read $channel] -> core_period
close $channel
if {$core_period eq {}} {
    puts stderr "standin: ERROR no core_period setting in constraints/brb_top.sdc"
    exit 2
}
set read_stream_ps [expr {$core_period - 685.0 - 30.0}]
set scan_en_ps     [expr {$core_period / 2.0}]
set late_derate    1.05
set load_index     {2.88 5.76 11.52 23.04 46.08 92.16}
set load_nominal   5.76
set ps_per_ff      1.66
set slew_base      25.0
set slew_per_ff    3.5
set pin_cap        0.51

# The sides are spent at SS. At TT and FF a partition that spends them is
# faster by its cells' speed-up, taken from the port sides of Budgets and
# Outline, section 4.2, timed in the same way on the kit's TT and FF Liberty.
# The LVT launch side of 95.9 ps at SS takes 67.5 ps at TT and 52.5 ps at FF,
# and the RVT capture side of 100.3 ps takes 73.2 and 47.8 ps. The load slope
# and the slew scale like the rise delay and transition of a BUFx4 per fF
# (1.63 and 3.54 ps at SS, 1.01 and 2.20 at TT, 0.68 and 1.52 at FF). The 50
# ps hold minimum is the partitions' own constraint at every corner, so it is
# not scaled.
#                     voltage  temperature  launch  capture  buffer
set corners(slow)    {0.63    100          1.00    1.00     1.00}
set corners(typical) {0.70    25           0.70    0.73     0.62}
set corners(fast)    {0.77    0            0.55    0.48     0.42}

# =============================================================================
# Ports
# =============================================================================

proc read_ports {file module} {
    set handle [open $file]
    set data [::json::json2dict [read $handle]]
    close $handle
    set ports {}
    dict for {name port} [dict get $data modules $module ports] {
        lappend ports $name [dict get $port direction] [llength [dict get $port bits]]
    }
    return $ports
}

proc snap {value pitch offset} {
    set track [expr {round(($value - $offset) / $pitch)}]
    return [expr {$offset + $track * $pitch}]
}

proc fmt {value} {
    return [format %.3f $value]
}

# =============================================================================
# LEF
# =============================================================================

proc write_lef {module ports file} {
    global size groups
    global m4_pitch m4_offset m5_pitch m5_offset pin_width pin_depth obs_inset
    global strap_width strap_pitch vdd_offset vss_offset
    lassign $size($module) width height

    foreach {name direction count} $ports {
        set dir($name) [string toupper $direction]
    }

    set out [open $file w]
    puts $out "VERSION 5.8 ;"
    puts $out "BUSBITCHARS \"\[\]\" ;"
    puts $out "DIVIDERCHAR \"/\" ;"
    puts $out ""
    puts $out "MACRO $module"
    puts $out "  CLASS BLOCK ;"
    puts $out "  ORIGIN 0 0 ;"
    puts $out "  FOREIGN $module 0 0 ;"
    puts $out "  SIZE [fmt $width] BY [fmt $height] ;"
    puts $out "  SYMMETRY X Y ;"

    set placed {}
    foreach group $groups($module) {
        set pins [lassign $group edge from to]
        set step [expr {($to - $from) / double([llength $pins])}]
        if {$step < 2 * $m5_pitch} {
            error "$module pins on the $edge edge from $from to $to are closer than two tracks"
        }
        set at [expr {$from + $step / 2}]
        foreach pin $pins {
            regsub {\[.*} $pin {} port
            if {![info exists dir($port)]} {
                error "$module has no port $port"
            }
            if {$pin in $placed} {
                error "$module places $pin twice"
            }
            lappend placed $pin
            switch $edge {
                south - north {
                    set x [snap $at $m5_pitch $m5_offset]
                    set layer M5
                    set x1 [expr {$x - $pin_width / 2}]
                    set x2 [expr {$x + $pin_width / 2}]
                    if {$edge eq "south"} {
                        set y1 0.0
                        set y2 $pin_depth
                    } else {
                        set y1 [expr {$height - $pin_depth}]
                        set y2 $height
                    }
                }
                west - east {
                    set y [snap $at $m4_pitch $m4_offset]
                    set layer M4
                    set y1 [expr {$y - $pin_width / 2}]
                    set y2 [expr {$y + $pin_width / 2}]
                    if {$edge eq "west"} {
                        set x1 0.0
                        set x2 $pin_depth
                    } else {
                        set x1 [expr {$width - $pin_depth}]
                        set x2 $width
                    }
                }
            }
            if {$x2 > $width || $y2 > $height} {
                error "$module pin $pin lies outside the box"
            }
            puts $out "  PIN $pin"
            puts $out "    DIRECTION $dir($port) ;"
            puts $out "    USE [expr {$port eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
            puts $out "    PORT"
            puts $out "      LAYER $layer ;"
            puts $out "        RECT [fmt $x1] [fmt $y1] [fmt $x2] [fmt $y2] ;"
            puts $out "    END"
            puts $out "  END $pin"
            set at [expr {$at + $step}]
        }
    }

    # Every port bit must have a place
    foreach {name direction count} $ports {
        set list [expr {$count == 1 ? [list $name] : [bits $name $count]}]
        foreach pin $list {
            if {$pin ni $placed} {
                error "$module pin $pin has no place in the pin map"
            }
        }
    }

    foreach {net use offset} [list VDD POWER $vdd_offset VSS GROUND $vss_offset] {
        puts $out "  PIN $net"
        puts $out "    DIRECTION INOUT ;"
        puts $out "    USE $use ;"
        puts $out "    PORT"
        puts $out "      LAYER M6 ;"
        for {set y $offset} {$y + $strap_width / 2 < $height} {set y [expr {$y + $strap_pitch}]} {
            set y1 [expr {$y - $strap_width / 2}]
            set y2 [expr {$y + $strap_width / 2}]
            puts $out "        RECT 0.000 [fmt $y1] [fmt $width] [fmt $y2] ;"
        }
        puts $out "    END"
        puts $out "  END $net"
    }

    puts $out "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
        puts $out "    LAYER $layer ;"
        puts $out "      RECT [fmt $obs_inset] [fmt $obs_inset] [fmt [expr {$width - $obs_inset}]] [fmt [expr {$height - $obs_inset}]] ;"
    }
    puts $out "  END"
    puts $out "END $module"
    puts $out ""
    puts $out "END LIBRARY"
    close $out
}

# =============================================================================
# Liberty
# =============================================================================

proc table {values} {
    return "\"[join [lmap value $values {format %.2f $value}] {, }]\""
}

proc port_side {name} {
    global side_ps read_stream_ps scan_en_ps
    if {[string match s_axis_* $name]} {
        return $read_stream_ps
    }
    if {$name eq "scan_en"} {
        return $scan_en_ps
    }
    return $side_ps
}

# Inputs from another partition must hold until 50 ps after the clock
proc port_hold {name} {
    global hop_min_ps
    if {[string match s_axis_* $name] || [string match scan_* $name]} {
        return 0.0
    }
    return $hop_min_ps
}

proc write_lib {module corner ports file} {
    global size load_index load_nominal ps_per_ff slew_base slew_per_ff pin_cap late_derate corners
    lassign $size($module) width height
    lassign $corners($corner) voltage temperature launch capture buffer
    set conditions PVT_[string map {. P} [format %g $voltage]]V_${temperature}C

    set slews [lmap load $load_index {expr {$buffer * ($slew_base + $slew_per_ff * $load)}}]

    set out [open $file w]
    puts $out "library (${module}_budget_$corner) {"
    puts $out "  delay_model : table_lookup;"
    puts $out "  time_unit : \"1ps\";"
    puts $out "  voltage_unit : \"1V\";"
    puts $out "  current_unit : \"1mA\";"
    puts $out "  pulling_resistance_unit : \"1kohm\";"
    puts $out "  leakage_power_unit : \"1pW\";"
    puts $out "  capacitive_load_unit (1,ff);"
    puts $out "  nom_process : 1;"
    puts $out "  nom_temperature : $temperature;"
    puts $out "  nom_voltage : $voltage;"
    puts $out "  voltage_map (VDD, $voltage);"
    puts $out "  voltage_map (VSS, 0);"
    puts $out "  default_max_transition : 320;"
    foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
        puts $out "  $key : 50;"
    }
    foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
        puts $out "  $key : 10;"
    }
    foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
        puts $out "  $key : 90;"
    }
    puts $out "  operating_conditions ($conditions) {"
    puts $out "    process : 1;"
    puts $out "    temperature : $temperature;"
    puts $out "    voltage : $voltage;"
    puts $out "  }"
    puts $out "  default_operating_conditions : $conditions;"
    puts $out "  lu_table_template (load_table) {"
    puts $out "    variable_1 : total_output_net_capacitance;"
    puts $out "    index_1 ([table $load_index]);"
    puts $out "  }"

    foreach {name direction count} $ports {
        if {$count > 1} {
            set widths($count) 1
        }
    }
    foreach count [lsort -integer [array names widths]] {
        puts $out "  type (bus$count) {"
        puts $out "    base_type : array;"
        puts $out "    data_type : bit;"
        puts $out "    bit_width : $count;"
        puts $out "    bit_from : [expr {$count - 1}];"
        puts $out "    bit_to : 0;"
        puts $out "    downto : true;"
        puts $out "  }"
    }

    puts $out "  cell ($module) {"
    puts $out "    area : [fmt [expr {$width * $height}]];"
    puts $out "    dont_touch : true;"
    puts $out "    dont_use : true;"
    puts $out "    interface_timing : true;"
    puts $out "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
    puts $out "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"

    foreach {name direction count} $ports {
        if {$count > 1} {
            puts $out "    bus ($name) \{"
            puts $out "      bus_type : bus$count;"
        } else {
            puts $out "    pin ($name) \{"
        }
        puts $out "      direction : $direction;"
        puts $out "      related_power_pin : VDD;"
        puts $out "      related_ground_pin : VSS;"
        if {$name eq "clk"} {
            puts $out "      clock : true;"
            puts $out "      capacitance : [fmt $pin_cap];"
        } elseif {$direction eq "input"} {
            puts $out "      capacitance : [fmt $pin_cap];"
            foreach {type value} [list setup_rising [expr {$capture * [port_side $name]}] \
                                         hold_rising [port_hold $name]] {
                puts $out "      timing () {"
                puts $out "        related_pin : \"clk\";"
                puts $out "        timing_type : $type;"
                puts $out "        rise_constraint (scalar) { values (\"[format %.2f $value]\"); }"
                puts $out "        fall_constraint (scalar) { values (\"[format %.2f $value]\"); }"
                puts $out "      }"
            }
        } else {
            set side [expr {$launch * [port_side $name]}]
            set delays [lmap load $load_index {
                expr {($side + $buffer * $ps_per_ff * ($load - $load_nominal)) / $late_derate}
            }]
            puts $out "      max_capacitance : 92.16;"
            puts $out "      timing () {"
            puts $out "        related_pin : \"clk\";"
            puts $out "        timing_type : rising_edge;"
            foreach {kind values} [list cell_rise $delays cell_fall $delays rise_transition $slews fall_transition $slews] {
                puts $out "        $kind (load_table) { values ([table $values]); }"
            }
            puts $out "      }"
        }
        puts $out "    \}"
    }
    puts $out "  }"
    puts $out "}"
    close $out
}

# =============================================================================
# Views
# =============================================================================

foreach module {brb_lane brb_frontend} {
    set ports [read_ports $ports_dir/$module.json $module]
    write_lef $module $ports $out_dir/$module.lef
    foreach corner {slow fast typical} {
        write_lib $module $corner $ports $out_dir/${module}_$corner.lib
    }
    puts "$module: [expr {[llength $ports] / 3}] ports, views in $out_dir"
}
