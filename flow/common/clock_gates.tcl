# -----------------------------------------------------------------------------
# clock_gates.tcl  Buffers below clock gates of a few flip-flops
# -----------------------------------------------------------------------------

source [file dirname [info script]]/util.tcl

# Puts one buffer, at the middle of the flip-flops, between each clock gate
# and the flip-flops that it drives directly, where it drives at most $limit
# of them, and returns the count. A buffer named with $prefix is left
# dont_touch if $keep is 1.
proc buffer_clock_gates {limit prefix keep} {
    set cell  BUFx12_ASAP7_75t_SL
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs] || [llength $xs] > $limit} {
            continue
        }
        set x [to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        set y [to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
                        -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net]
        if {$keep} {
            set_dont_touch $buffer
        }
        incr count
    }
    return $count
}
