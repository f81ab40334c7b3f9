# -----------------------------------------------------------------------------
# port_registers.tcl  Port registers and port buffers beside their pins
# -----------------------------------------------------------------------------

# The port budgets hold only with each port register within about 20 um of its
# pin, but global placement pulls these registers towards their other loads.
# After it, each register and the cells between it and its pin are moved onto
# the rows just inside the pin, and legalization finds them sites there. The
# clock, test_mode and scan_en and the scan chain ends are left where they are.

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set skipped_ports {clk test_mode scan_en}
set depth 1
set split_buffer BUFx2_ASAP7_75t_R

# The registers on the port's net and the cells between: any number of
# buffers and inverters, and up to "depth" other cells (reset gates)
proc port_path {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set term   [[$iterm getMTerm] getName]
        if {[$master isSequential]} {
            if {($direction eq "INPUT" && $term eq "D") || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
                lappend found $inst
            }
            continue
        }
        set repeater [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
        if {[$master getType] ne "CORE" || (!$repeater && $depth == 0)} {
            continue
        }
        set next_depth [expr {$repeater ? $depth : $depth - 1}]
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                continue
            }
            if {($direction eq "INPUT" && [$iterm isInputSignal] && [$other isOutputSignal]) ||
                ($direction eq "OUTPUT" && [$iterm isOutputSignal] && [$other isInputSignal])} {
                lappend found $inst {*}[port_path $next $direction $next_depth]
            }
        }
    }
    return [lsort -unique $found]
}

# =============================================================================
# Moves
# =============================================================================

set moved 0
set split 0
set slot  0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name in $skipped_ports || [string match {scan_*} $name] ||
        [$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} {
        continue
    }

    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Onto the core edge nearest to the pin, one of four rows or columns deep so
    # that neighbouring pins' registers do not all compete for one row
    set inset [expr {(1 + $slot % 4) * $row_height}]
    set edges [list \
        [expr {$y - [$core yMin]}] bottom [expr {[$core yMax] - $y}] top \
        [expr {$x - [$core xMin]}] left   [expr {[$core xMax] - $x}] right]
    set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    switch $nearest {
        bottom { set y [expr {[$core yMin] + $inset}] }
        top    { set y [expr {[$core yMax] - $inset - $row_height}] }
        left   { set x [expr {[$core xMin] + 4 * $inset}] }
        right  { set x [expr {[$core xMax] - 4 * $inset}] }
    }
    incr slot

    set path [port_path [$port getNet] [$port getIoType] $depth]
    foreach inst $path {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        $inst setLocation $x $y
        incr moved
    }

    # An output register that also feeds the core keeps only the port path on
    # its own net. A buffer beside it takes the other loads and the long wire.
    if {[$port getIoType] ne "OUTPUT"} {
        continue
    }
    foreach inst $path {
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL" || $net eq [$port getNet]} {
                continue
            }
            set others {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ni $path} {
                    lappend others $load
                }
            }
            if {![llength $others]} {
                continue
            }
            set buffer [odb::dbInst_create $block [$db findMaster $split_buffer] "port_split_$split"]
            set branch [odb::dbNet_create $block "port_split_net_$split"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach load $others {
                $load disconnect
                $load connect $branch
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr split
        }
    }
}
global_connect

puts "port_registers: moved $moved registers and port buffers beside their pins"
puts "port_registers: $split port registers pass their core loads to a buffer"
