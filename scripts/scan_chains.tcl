# -----------------------------------------------------------------------------
# scan_chains.tcl  Netlist and traced scan chains of a layout
# -----------------------------------------------------------------------------

# The chains are followed from each scan_in port through buffers, inverters
# and scan flip-flops (SI to QN) up to a scan_out port. At the top, a chain
# may cross a partition from its scan_in pin to the scan_out pin of the same
# bit; the partition's own flip-flops are counted in the partition's report.
# A chain that ends nowhere, forks or loops is an error.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# =============================================================================
# Netlist
# =============================================================================

# Physical cells have no function and no model
write_verilog -remove_cells [list {TAPCELL*} {FILLER*} {DECAP*}] $::env(SCAN_NETLIST)

# =============================================================================
# Tracing
# =============================================================================

proc is_repeater {master} {
    return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan elements that a net reaches through repeaters: a list of
# {kind object inversions}, kind being flop, partition or port
proc scan_sinks {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current inversions
        if {$current eq "NULL"} {
            continue
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[string match {SDFH*} [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            } elseif {[$master isBlock]} {
                if {[string match {scan_in*} $pin]} {
                    lappend found [list partition $iterm $inversions]
                }
            } elseif {[is_repeater $master]} {
                lappend pending [list [output_net $inst] \
                                     [expr {$inversions + [is_inverter $master]}]]
            }
        }
    }
    return $found
}

set report [open $::env(SCAN_REPORT) w]
set order  [open $::env(SCAN_ORDER) w]
puts $report [format "%-6s %-6s %-11s %-12s %s" chain flops inversions end partitions]

set chained [dict create]
set errors  0
set chains  0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        incr chains
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set net        [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops      {}
    set inversions 0
    set crossed    {}
    set end        none
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set end "[llength $sinks]_sinks"
            break
        }
        lassign [lindex $sinks 0] kind object hops
        incr inversions $hops
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "partition"} {
            set inst [$object getInst]
            regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> bit
            lappend crossed "[$inst getName]:[[$inst getMaster] getName]:$bit"
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            continue
        }
        if {[dict exists $chained [$object getId]]} {
            set end loop
            break
        }
        dict set chained [$object getId] $chain
        lappend flops [$object getName]
        incr inversions
        set net [[$object findITerm QN] getNet]
    }

    if {$end ne "scan_out\[$chain\]"} {
        puts "scan_chains: chain $chain ends at $end after [llength $flops] flip-flops"
        incr errors
    }
    if {[llength $crossed] == 0} {
        set crossed -
    }
    puts $report [format "%-6d %-6d %-11d %-12s %s" $chain [llength $flops] $inversions \
                      $end [join $crossed ,]]
    puts $order "chain $chain [join $flops { }]"
}

# Flip-flops that no chain reaches. Only those that SCAN_OFF_CHAIN names (glob
# patterns of instance names) may stay off the chains, and a spare flip-flop
# may never be on one.
set allowed [expr {[info exists ::env(SCAN_OFF_CHAIN)] ? $::env(SCAN_OFF_CHAIN) : {}}]
set stranded 0
set off_chain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match {ICG*} [$master getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $chained [$inst getId]]} {
        if {[string match {spare_*} $name]} {
            puts "scan_chains: spare flip-flop $name is on chain [dict get $chained [$inst getId]]"
            incr errors
        }
        continue
    }
    set listed 0
    foreach pattern $allowed {
        if {[string match $pattern $name]} {
            set listed 1
            break
        }
    }
    if {$listed} {
        incr off_chain
    } else {
        puts "scan_chains: $name ([$master getName]) is on no chain and not listed"
        incr stranded
    }
}
puts $report "off_chain $off_chain"
puts $report "stranded $stranded"
close $report
close $order

puts "scan_chains: $chains chains, [dict size $chained] scan flip-flops on them,\
      $off_chain listed flip-flops on none, $stranded others on none"
if {$errors > 0 || $stranded > 0} {
    error "scan_chains: $errors broken chains, $stranded flip-flops on no chain and not listed"
}
