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
