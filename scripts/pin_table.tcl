# -----------------------------------------------------------------------------
# pin_table.tcl  Partition pin maps as CSV tables
# -----------------------------------------------------------------------------

# Runs in the layout tool on the routed top (PIN_TABLE_DB), whose partition
# masters carry the pins of the partitions' own views. Writes
# PIN_TABLE_DIR/NAME.csv for each master in PIN_TABLE_MASTERS.

foreach name {PIN_TABLE_DB PIN_TABLE_DIR PIN_TABLE_MASTERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "pin_table: ERROR $name is not set"
        exit 1
    }
}
if {![file readable $::env(PIN_TABLE_DB)]} {
    puts "pin_table: ERROR $::env(PIN_TABLE_DB) is missing"
    exit 1
}

read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(PIN_TABLE_DIR)

proc plain {name} {
    string map {\\ {}} $name
}

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc corners {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Side of an outline that a pin shape touches, both as {x0 y0 x1 y1}
proc edge_of {shape outline} {
    lassign $shape left bottom right top
    lassign $outline x0 y0 x1 y1
    if {$bottom <= $y0} {
        return south
    } elseif {$top >= $y1} {
        return north
    } elseif {$left <= $x0} {
        return west
    } elseif {$right >= $x1} {
        return east
    }
    return inside
}

foreach master_name $::env(PIN_TABLE_MASTERS) {

    # =========================================================================
    # Master and its placements
    # =========================================================================

    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![$master isBlock]} {
        puts "pin_table: ERROR the top has no partition master $master_name"
        exit 1
    }
    set placements {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend placements [list [plain [$inst getName]] $inst]
        }
    }
    if {![llength $placements]} {
        puts "pin_table: ERROR no instance of $master_name is placed in the top"
        exit 1
    }
    set placements [lsort -index 0 $placements]
    set outline [list 0 0 [$master getWidth] [$master getHeight]]

    # =========================================================================
    # Pins in the partition's own frame
    # =========================================================================

    set rows {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set mpins [$mterm getMPins]
        if {![llength $mpins]} {
            puts "pin_table: ERROR pin [plain [$mterm getName]] of $master_name has no shape"
            exit 1
        }
        set box    [$mterm getBBox]
        set layer  [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
        set edge   [edge_of [corners $box] $outline]
        set x      [expr {([$box xMin] + [$box xMax]) / 2}]
        set y      [expr {([$box yMin] + [$box yMax]) / 2}]
        set along  [expr {$edge in {south north} ? $x : $y}]
        lappend rows [list [plain [$mterm getName]] [string tolower [$mterm getIoType]] $edge $layer $x $y $along $mterm]
    }

    # Order along each edge counts from 1, west to east on the south and north
    # edges and south to north on the west and east edges
    set ordered {}
    foreach edge {south north west east inside} {
        set order 0
        foreach row [lsort -integer -index 6 [lsearch -all -inline -index 2 $rows $edge]] {
            lappend ordered [linsert $row 7 [incr order]]
        }
    }

    # =========================================================================
    # Table
    # =========================================================================

    set header {pin direction edge layer x_um y_um order}
    foreach placement $placements {
        set name [lindex $placement 0]
        lappend header ${name}_orientation ${name}_edge ${name}_x_um ${name}_y_um
    }

    set channel [open $::env(PIN_TABLE_DIR)/$master_name.csv w]
    puts $channel [join $header ,]
    foreach row $ordered {
        lassign $row pin direction edge layer x y along order mterm
        set fields [list $pin $direction $edge $layer [microns $x] [microns $y] $order]
        foreach placement $placements {
            lassign $placement name inst
            set iterm [$inst findITerm [$mterm getName]]
            set shape [$iterm getBBox]
            lappend fields [$inst getOrient] [edge_of [corners $shape] [corners [$inst getBBox]]] \
                [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
                [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
        puts $channel [join $fields ,]
    }
    close $channel

    set counts {}
    foreach edge {south north west east inside} {
        set count [llength [lsearch -all -index 2 $rows $edge]]
        if {$count} {
            lappend counts "$count $edge"
        }
    }
    puts "pin_table: $master_name [llength $rows] pins ([join $counts {, }]),\
          [llength $placements] placements: [join [lmap placement $placements { lindex $placement 0 }] {, }]"
}
