# -----------------------------------------------------------------------------
# spare_cells.tcl  Spare-cell clusters over the standard-cell rows
# -----------------------------------------------------------------------------

# Clusters of unused gates, a flip-flop and a clock gate, so that a later
# change of function can be made on the metal layers alone. Each cluster sits
# on three neighbouring rows. Its inputs are tied low by its own tie cell and
# its outputs stay open. Every part of the level's rows lies within
# SPARE_RADIUS (Manhattan) of a cluster's centre. With the 1.1 um
# that a cluster's cells lie from its centre, that keeps every cell within the
# 20 um that a metal-only change may reach.

global spare_radius spare_rows spare_block spare_db spare_row_list spare_row_height \
       spare_taken spare_open spare_span spare_row_bin spare_bin \
       spare_width spare_stacks spare_reach

set spare_radius [expr {[info exists ::env(SPARE_RADIUS)] ? $::env(SPARE_RADIUS) : 18.5}]

# Cluster content, one row each, from the bottom. The smallest sizes keep a
# cluster within 1.73 x 0.81 um, so that each function lies within 1.1 um of
# the cluster's centre.
set spare_rows {
    {SDFHx1_ASAP7_75t_R flop INVx1_ASAP7_75t_R inverter_0 TIELOx1_ASAP7_75t_R tie}
    {ICGx1_ASAP7_75t_R clock_gate XOR2xp5_ASAP7_75t_R xor NAND2xp33_ASAP7_75t_R nand_0}
    {NAND2xp33_ASAP7_75t_R nand_1 NOR2xp33_ASAP7_75t_R nor_0 NOR2xp33_ASAP7_75t_R nor_1
     INVx1_ASAP7_75t_R inverter_1 AOI22xp33_ASAP7_75t_R aoi OAI22xp33_ASAP7_75t_R oai
     BUFx2_ASAP7_75t_R buffer}
}

# =============================================================================
# Rows and what is fixed on them
# =============================================================================

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]

# Each row as {y x_min x_max site_width orientation row}
set spare_row_list {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_row_list [list [$box yMin] [$box xMin] [$box xMax] \
                                [[$row getSite] getWidth] [$row getOrient] $row]
}
set spare_row_list [lsort -integer -index 0 $spare_row_list]
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]

# Occupied spans per row y: taps and other fixed cells, and the spares as they
# are placed
array unset spare_taken
foreach inst [$spare_block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $spare_row_height} {
        lappend spare_taken($y) [list [$box xMin] [$box xMax]]
    }
}

proc spare_span_free {y x_min x_max} {
    global spare_taken
    if {![info exists spare_taken($y)]} {
        return 1
    }
    foreach span $spare_taken($y) {
        if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
            return 0
        }
    }
    return 1
}

# =============================================================================
# Placing one cluster
# =============================================================================

# Width of one row of a cluster, in database units
proc spare_row_width {cells} {
    global spare_db
    set width 0
    foreach {master_name role} $cells {
        incr width [[$spare_db findMaster $master_name] getWidth]
    }
    return $width
}

# Stacks of touching rows, one for each row of a cluster, that share at least
# the cluster's width, as {x_min x_max row ...} lists
proc spare_stacks {} {
    global spare_row_list spare_row_height spare_rows spare_width
    set stacks {}
    foreach row $spare_row_list {
        lassign $row y x_min x_max
        lappend stacks [list $x_min $x_max $row]
    }
    for {set level 1} {$level < [llength $spare_rows]} {incr level} {
        set taller {}
        foreach stack $stacks {
            lassign $stack x_min x_max
            set top_y [lindex [lindex $stack end] 0]
            foreach row $spare_row_list {
                lassign $row y row_min row_max
                if {$y != $top_y + $spare_row_height} {
                    continue
                }
                set low  [expr {max($x_min, $row_min)}]
                set high [expr {min($x_max, $row_max)}]
                if {$high - $low >= $spare_width} {
                    lappend taller [concat [list $low $high] [lrange $stack 2 end] [list $row]]
                }
            }
        }
        set stacks $taller
    }
    return $stacks
}

# The free place for a cluster nearest to (x, y), within search of it, as
# {x_min row ...}, or an empty list
proc spare_find_place {x y search} {
    global spare_stacks spare_row_height spare_width spare_rows
    set best {}
    set best_distance [expr {2 * $search}]
    set half [expr {[llength $spare_rows] * $spare_row_height / 2}]
    foreach stack $spare_stacks {
        set rows [lrange $stack 2 end]
        set dy [expr {abs([lindex [lindex $rows 0] 0] + $half - $y)}]
        if {$dy >= $best_distance} {
            continue
        }
        lassign $stack x_min x_max
        set site [lindex [lindex $rows 0] 3]

        # Sites outwards from the one nearest to x - width / 2
        set start [expr {max($x_min, min($x - $spare_width / 2, $x_max - $spare_width))}]
        set start [expr {$x_min + (($start - $x_min) / $site) * $site}]
        for {set step 0} {$step * $site <= $search} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < $x_min || $candidate + $spare_width > $x_max} {
                    continue
                }
                set distance [expr {$dy + abs($candidate + $spare_width / 2 - $x)}]
                if {$distance >= $best_distance} {
                    continue
                }
                set free 1
                foreach row $rows {
                    if {![spare_span_free [lindex $row 0] $candidate [expr {$candidate + $spare_width}]]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [concat [list $candidate] $rows]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# The centre of a cluster at {x_min row ...}
proc spare_centre {place} {
    global spare_width spare_row_height
    set rows [lassign $place x_start]
    set y_centre [expr {[lindex [lindex $rows 0] 0] + [llength $rows] * $spare_row_height / 2}]
    return [list [expr {$x_start + $spare_width / 2}] $y_centre]
}

# Reserves the sites of a cluster at {x_min row ...}
proc spare_reserve {place} {
    global spare_taken spare_width
    set rows [lassign $place x_start]
    foreach row $rows {
        lappend spare_taken([lindex $row 0]) [list $x_start [expr {$x_start + $spare_width}]]
    }
}

# Creates cluster number $number at {x_min row ...}. Detailed placement
# legalizes its cells with the others, and they are fixed after it.
proc spare_create {number place} {
    global spare_block spare_db spare_rows
    set rows [lassign $place x_start]
    set tie_net [odb::dbNet_create $spare_block "spare_${number}_low"]
    foreach cells $spare_rows row $rows {
        lassign $row y - - - orient
        set x $x_start
        foreach {master_name role} $cells {
            set master [$spare_db findMaster $master_name]
            set inst [odb::dbInst_create $spare_block $master "spare_${number}_$role"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "L"} {
                    $iterm connect $tie_net
                }
            }
            incr x [$master getWidth]
        }
    }
}

set spare_width 0
foreach cells $spare_rows {
    set spare_width [expr {max($spare_width, [spare_row_width $cells])}]
}
set spare_stacks [spare_stacks]

# =============================================================================
# Cover of the standard cells
# =============================================================================

# The rows are cut into square bins of 1 um, and every bin is covered: clock
# and hold buffers go beside macro and partition pins, where global placement
# may have left no cell. A bin counts as covered when its centre lies within
# SPARE_RADIUS less one bin of a cluster's centre, so that the whole bin lies
# within SPARE_RADIUS.
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_reach [expr {round($spare_radius * $spare_dbu)}]
set spare_bin   $spare_dbu
set spare_span  [expr {($spare_reach - $spare_bin) / $spare_bin}]

array unset spare_row_bin
foreach row $spare_row_list {
    lassign $row y x_min x_max
    for {set x $x_min} {$x < $x_max} {incr x [expr {$spare_bin / 2}]} {
        set spare_row_bin([expr {$x / $spare_bin}],[expr {$y / $spare_bin}]) 1
    }
}
array unset spare_open
array set spare_open [array get spare_row_bin]
set spare_bins [array size spare_open]

# Bins within the span (and extra bins more) of bin (column, line) that no
# cluster covers yet
proc spare_open_bins {column line {extra 0}} {
    global spare_open spare_span
    set found {}
    set span [expr {$spare_span + $extra}]
    for {set i -$span} {$i <= $span} {incr i} {
        set reach [expr {$span - abs($i)}]
        for {set j -$reach} {$j <= $reach} {incr j} {
            set key "[expr {$column + $i}],[expr {$line + $j}]"
            if {[info exists spare_open($key)]} {
                lappend found $key
            }
        }
    }
    return $found
}

# Bins that a cluster centred at (x, y) covers, among those to cover
proc spare_covered {x y} {
    global spare_bin spare_reach
    set found {}
    foreach key [spare_open_bins [expr {$x / $spare_bin}] [expr {$y / $spare_bin}] 1] {
        lassign [split $key ,] column line
        set bx [expr {$column * $spare_bin + $spare_bin / 2}]
        set by [expr {$line * $spare_bin + $spare_bin / 2}]
        if {abs($bx - $x) + abs($by - $y) <= $spare_reach - $spare_bin} {
            lappend found $key
        }
    }
    return $found
}

# A sweep from west to east: the first bin not yet covered gets a cluster
# within reach of it, at the place among every second bin of the rows there
# that covers the most bins not yet covered. Along a channel this puts each
# cluster as far ahead as the last one's cover allows.
set spare_chosen {}
set spare_order [lsort -command {apply {{a b} {
        lassign [split $a ,] ax ay
        lassign [split $b ,] bx by
        expr {$ax != $bx ? $ax - $bx : $ay - $by}}}} [array names spare_open]]
foreach first $spare_order {
    if {![info exists spare_open($first)]} {
        continue
    }
    lassign [split $first ,] column line
    set best {}
    set best_gain 0
    for {set i -$spare_span} {$i <= $spare_span} {incr i 2} {
        set reach [expr {$spare_span - abs($i)}]
        for {set j -$reach} {$j <= $reach} {incr j 2} {
            set key "[expr {$column + $i}],[expr {$line + $j}]"
            if {![info exists spare_row_bin($key)]} {
                continue
            }
            set gain [llength [spare_open_bins [expr {$column + $i}] [expr {$line + $j}]]]
            if {$gain > $best_gain} {
                set best $key
                set best_gain $gain
            }
        }
    }

    # The first bin itself, should no other place take a cluster
    set place {}
    foreach key [list $best $first] {
        if {$key eq {}} {
            continue
        }
        lassign [split $key ,] x y
        set place [spare_find_place [expr {$x * $spare_bin + $spare_bin / 2}] \
                       [expr {$y * $spare_bin + $spare_bin / 2}] [expr {$spare_reach / 2}]]
        if {$place ne {}} {
            set covered [spare_covered {*}[spare_centre $place]]
            if {$first in $covered} {
                break
            }
            set place {}
        }
    }
    if {$place eq {}} {
        error "spare_cells: no place for a cluster within reach of ($column, $line) um"
    }
    spare_reserve $place
    lappend spare_chosen [list $place $covered]
    foreach key $covered {
        unset -nocomplain spare_open($key)
    }
}

# Numbered from south-west to north-east
set spare_number 0
foreach place [lsort -command {apply {{a b} {
        set ya [lindex [lindex $a 1] 0]
        set yb [lindex [lindex $b 1] 0]
        expr {$ya != $yb ? $ya - $yb : [lindex $a 0] - [lindex $b 0]}}}} \
        [lmap choice $spare_chosen {lindex $choice 0}]] {
    spare_create $spare_number $place
    incr spare_number
}

# =============================================================================
# Protection
# =============================================================================

# No repair may size, buffer or remove a spare cell or its tie net. The
# flip-flops and clock gates take the same mark after the clock tree, since
# the tree builder stops on a marked flip-flop.
foreach inst [$spare_block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    if {![regexp {_(flop|clock_gate)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$spare_block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect

set spare_area 0
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
    }
}
puts [format "spare_cells: %d clusters over %d bins of 1 um, radius %.1f um, %.1f um2" \
          $spare_number $spare_bins $spare_radius \
          [expr {$spare_area / $spare_dbu / $spare_dbu}]]
