# -----------------------------------------------------------------------------
# check_flow.tcl  Constraints, macros and supplies of a placed stage
# -----------------------------------------------------------------------------

# Reads the level's own SDC afresh in CHECK_MODE (flow, func, shift or
# capture). The log is searched for names that match nothing by the make
# target; this script fails on unconstrained endpoints and the other faults
# of check_setup, on an unclocked register pin other than a spare
# flip-flop's, on a macro that is not legal and on an unconnected supply.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

set mode $::env(CHECK_MODE)
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
read_sdc $::env(SDC_FILE)

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "check_flow: FAIL $message"
    incr failures
}

# =============================================================================
# Constraints
# =============================================================================

if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
         -unconstrained_endpoints -loops -generated_clocks]} {
    fail "check_setup found unconstrained endpoints or other faults in mode $mode"
}

# The spare flip-flops' clock pins are tied low until an ECO uses them, so
# they are the only register pins that may have no clock
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_report [sta::redirect_string_end]
set unclocked 0
foreach line [split $unclocked_report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match {Warning:*} $pin] || [string match {spare_*_flop/CLK} $pin]} {
        continue
    }
    puts "check_flow: unclocked register pin $pin"
    incr unclocked
}
if {$unclocked > 0} {
    fail "$unclocked register pins other than the spare flip-flops' have no clock in mode $mode"
}

# =============================================================================
# Macros
# =============================================================================

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            break
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# =============================================================================
# Supplies
# =============================================================================

# Every supply pin of every instance is on its supply net, and the grid with
# the macros' and cells' pins is one piece on each net.
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "supply net $net is missing"
    } elseif {[catch {check_power_grid -net $net} result] || !$result} {
        fail "the grid of $net is not connected: $result"
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are not on a supply net"
}

# =============================================================================
# Result
# =============================================================================

puts "check_flow: mode $mode, [llength $macros] macros, $failures faults"
if {$failures} {
    exit 1
}
