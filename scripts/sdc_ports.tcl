# -----------------------------------------------------------------------------
# sdc_ports.tcl  Level loading and port slacks for the SDC export
# -----------------------------------------------------------------------------

# The slow corner's libraries, each file once, the routed database and
# sign-off's parasitics
proc read_level {} {
    set extra [expr {[info exists ::env(SDC_EXPORT_LIBS)] ? $::env(SDC_EXPORT_LIBS) : ""}]
    set read {}
    foreach lib [concat $::env(SLOW_LIB_FILES) $extra] {
        if {$lib ni $read} {
            read_liberty $lib
            lappend read $lib
        }
    }
    read_db $::env(SDC_EXPORT_DB)
    read_spef $::env(SDC_EXPORT_SPEF)
}

# One line a port with its worst setup and hold slack in ps, or none where no
# path is timed, then the design's worst and total slacks. The slack of an
# input port is that of the worst path from it, of an output port that of the
# worst path to it.
proc write_port_slacks {file} {
    set channel [open $file w]
    puts $channel "# port direction setup_ps hold_ps"
    set ports [lmap object [get_ports *] { list [get_full_name $object] $object }]
    foreach entry [lsort -dictionary -index 0 $ports] {
        lassign $entry port object
        set direction [get_property $object direction]
        if {$direction ni {input output inout}} {
            continue
        }
        set slacks {}
        foreach side {max min} {
            set slack [get_property $object slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                lappend slacks none
            } else {
                lappend slacks [format %.4f $slack]
            }
        }
        puts $channel [list $port $direction {*}$slacks]
    }
    foreach side {max min} {
        puts $channel [list design worst_$side [format %.4f [worst_slack -$side]] -]
        puts $channel [list design total_$side [format %.4f [total_negative_slack -$side]] -]
    }
    close $channel
}
