# -----------------------------------------------------------------------------
# splice.tcl  Puts the ECO's new wiring into the patched database
# -----------------------------------------------------------------------------

set results $::env(ECO_RESULTS)
read_db $results/eco_netlist.odb
set block [ord::get_db_block]
set tech  [$block getTech]

proc fail {message} {
    puts "splice: FAIL $message"
    exit 1
}

# A rerouted net's wire is replaced; a clock leaf's branch is added to its
# old wire
proc encode {wire steps} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    foreach step $steps {
        set arguments [lassign $step kind]
        switch $kind {
            path {
                lassign $arguments layer type
                $encoder newPath [$::tech findLayer $layer] $type
            }
            junction - short {
                lassign $arguments junction layer type
                if {![dict exists $junctions $junction]} {
                    fail "junction $junction comes before its point"
                }
                if {$kind eq "junction"} {
                    $encoder newPath [dict get $junctions $junction] $type
                } else {
                    $encoder newPathShort [dict get $junctions $junction] [$::tech findLayer $layer] $type
                }
            }
            point {
                set id [lindex $arguments 0]
                dict set junctions $id [$encoder addPoint {*}[lrange $arguments 1 end]]
            }
            via {
                lassign $arguments id name
                set via [$::block findVia $name]
                if {$via eq "NULL"} {
                    fail "no via $name in the database"
                }
                dict set junctions $id [$encoder addVia $via]
            }
            tech_via {
                lassign $arguments id name
                dict set junctions $id [$encoder addTechVia [$::tech findVia $name]]
            }
            rect {
                $encoder addRect {*}$arguments
            }
        }
    }
    $encoder end
}

set file [open $results/eco_wires.tcl]
set replaced 0
set appended 0
while {[gets $file line] >= 0} {
    lassign $line name mode steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    if {$mode eq "replace"} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        encode [odb::dbWire_create $net] $steps
        incr replaced
    } else {
        set branch [odb::dbNet_create $block "eco_branch_$name"]
        set wire [odb::dbWire_create $branch]
        encode $wire $steps
        [$net getWire] append $wire
        odb::dbNet_destroy $branch
        incr appended
    }
}
close $file

# Every net that the patch touched has wire
source $results/route_plan.tcl
foreach name [concat $eco_rerouted [dict keys $eco_taps]] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        fail "net $name has no wire"
    }
}

write_db $results/6_1_fill.odb
puts "splice: $replaced nets rerouted, $appended clock leaves with a new branch"
