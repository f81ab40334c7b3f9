# -----------------------------------------------------------------------------
# util.tcl  Procedures shared by the layout scripts
# -----------------------------------------------------------------------------

# The one instance whose name, without the escapes of the database, matches
# the glob pattern and whose master is a macro
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Microns to database units
proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Database units to microns
proc to_microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The bit names of a bus, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads the pins evenly along one die edge (bottom, top, left or right),
# from the coordinate "from" to "to" in microns, in the order given. Each pin
# goes onto the nearest free track of the layer at the edge.
proc place_pins_along {pins edge from to layer} {
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($to - $from) / double([llength $pins])}]
    set along [expr {$from + $step / 2.0}]
    foreach pin $pins {
        switch $edge {
            bottom { set location [list $along [to_microns [$die yMin]]] }
            top    { set location [list $along [to_microns [$die yMax]]] }
            left   { set location [list [to_microns [$die xMin]] $along] }
            right  { set location [list [to_microns [$die xMax]] $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

# Connects one scan chain through the flip-flops of $order, from
# scan_in[$chain] to scan_out[$chain], and removes the RTL's tie-off of the
# scan output
proc stitch_chain {block chain order} {
    set port     [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output   [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $output connect $previous
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }

    puts "scan_stitch: chain $chain of [llength $order] flip-flops"
}
