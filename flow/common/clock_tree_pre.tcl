# -----------------------------------------------------------------------------
# clock_tree_pre.tcl  Take the macros' clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which it balances coarsely
# against the registers' tree, so the macros' clock pins leave the clock nets
# here and join a leaf net of the registers' tree after it is built.

set block [ord::get_db_block]

set source_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend source_nets [$bterm getNet]
        }
    }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $source_nets} {
            lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}

puts "clock_tree_pre: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"
