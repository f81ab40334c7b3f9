# -----------------------------------------------------------------------------
# handoff.tcl  Hand-off folder, mode constraints, budgets and manifest
# -----------------------------------------------------------------------------

# ROWS files list one file a line: its name in the hand-off folder, the make
# target that made it and its source

proc fail {message} {
    puts stderr "handoff: ERROR $message"
    exit 1
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc add_row {rows name target source} {
    set channel [open $rows a]
    puts $channel "$name $target $source"
    close $channel
}

# Tables of a TOML file with the given header, each as a dict of its keys in
# file order. Only the forms that the sign-off files use are read: strings,
# numbers, booleans and one-line arrays of them. The files that its include
# key names add their tables first, as sign-off adds them up. Their paths are
# taken from the project's root, the working folder of the hand-off.
proc toml_tables {file header} {
    if {![file readable $file]} {
        fail "no sign-off configuration $file"
    }
    set tables {}
    set inside 0
    set started 0
    set number 0
    foreach line [split [read_file $file] \n] {
        incr number
        set line [string trim [regsub {\s#.*$} $line {}]]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {!$started && [regexp {^include\s*=\s*(.+)$} $line -> value]} {
            if {![regexp {^\[(.*)\]$} $value -> value]} {
                set value [list $value]
            } else {
                set value [split $value ,]
            }
            foreach item $value {
                if {[string trim $item] eq ""} continue
                if {![regexp {^"([^"]+)"$} [string trim $item] -> included]} {
                    fail "$file:$number: unparsed include: $item"
                }
                lappend tables {*}[toml_tables $included $header]
            }
            continue
        }
        if {[string index $line 0] eq "\["} {
            set started 1
            if {$inside} {
                lappend tables $current
            }
            set inside [expr {$line eq "\[\[$header\]\]"}]
            set current {}
            continue
        }
        if {!$inside} {
            continue
        }
        if {![regexp {^([A-Za-z_]+)\s*=\s*(.+)$} $line -> key value]} {
            fail "$file:$number: unparsed line: $line"
        }
        if {[regexp {^\[(.*)\]$} $value -> items]} {
            set list {}
            foreach item [split $items ,] {
                set item [string trim $item]
                if {$item eq ""} continue
                if {![regexp {^"([^"]*)"$} $item -> text] && ![string is double -strict [set text $item]]} {
                    fail "$file:$number: unparsed value: $item"
                }
                lappend list $text
            }
            dict set current $key $list
        } elseif {[regexp {^"([^"]*)"$} $value -> text]} {
            dict set current $key $text
        } elseif {[string is double -strict $value] || $value in {true false}} {
            dict set current $key $value
        } else {
            fail "$file:$number: unparsed value: $value"
        }
    }
    if {$inside} {
        lappend tables $current
    }
    return $tables
}

# The last row of a manifest names the record of figures, by its content and
# by the newest commit whose record has that content, or 'uncommitted' while
# none has. Once the renewed record is committed, 'handoff.tcl record'
# writes the row again.
proc write_record_row {checkout manifest record} {
    set path $checkout/$record
    if {![file readable $path]} {
        fail "no record of figures at $path"
    }
    set blob [exec git -C $checkout hash-object $path]
    set holder uncommitted
    foreach candidate [exec git -C $checkout log --format=%H -- $record] {
        if {![catch {exec git -C $checkout rev-parse $candidate:$record} found] && $found eq $blob} {
            set holder $candidate
            break
        }
    }
    set rows {}
    foreach line [split [string trimright [read_file $manifest] \n] \n] {
        if {![string match "$record,record,*" $line]} {
            lappend rows $line
        }
    }
    set sum  [lindex [exec sha256sum $path] 0]
    set date [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
    lappend rows [join [list $record record $holder $date $sum [file normalize $path]] ,]
    set channel [open $manifest.new w]
    puts $channel [join $rows \n]
    close $channel
    file rename -force $manifest.new $manifest
    puts "handoff: record of figures $record in [expr {$holder eq {uncommitted} ? {no commit yet} : "commit $holder"}]"
}

set command [lindex $argv 0]
set args    [lrange $argv 1 end]

# =============================================================================
# Inputs
# =============================================================================

if {$command eq "record"} {
    lassign $args manifest checkout
    if {![file readable $manifest]} {
        fail "no manifest at $manifest"
    }
    write_record_row $checkout $manifest runs/signoff.csv
    exit 0
}

if {$command eq "check"} {
    set missing {}
    foreach file $args {
        if {![file readable $file] || [file size $file] == 0} {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        puts stderr "handoff: ERROR [llength $missing] of [llength $args] inputs are missing or empty:"
        foreach file $missing {
            puts stderr "  $file"
        }
        exit 1
    }
    puts "handoff: [llength $args] inputs present"
    exit 0
}

# =============================================================================
# Constraints of each mode
# =============================================================================

# The written constraints of each mode (sdc_export.mk) stand in the table of
# files. Every mode of the level's sign-off configuration must have exactly
# one row there, taken from the export's folder, and no other mode may have
# one.
if {$command eq "modes"} {
    lassign $args level toml dir rows
    set modes [toml_tables $toml mode]
    if {![llength $modes]} {
        fail "$toml names no mode"
    }
    set names {}
    foreach mode $modes {
        if {![dict exists $mode name]} {
            fail "a mode of $toml has no name"
        }
        lappend names [dict get $mode name]
    }
    set listed {}
    foreach line [split [string trim [read_file $rows]] \n] {
        lassign $line name target source
        if {[regexp "^sdc/${level}_(.+)\\.sdc\$" $name -> mode] && $mode ne "views"} {
            dict lappend listed $mode $source
        }
    }
    foreach name $names {
        if {![dict exists $listed $name]} {
            fail "the table of files has no written constraints of $level in mode $name"
        }
        # The build folder may be a link, so both sides are compared by their
        # resolved paths
        set wanted [file normalize $dir/${level}_$name.sdc]
        if {[lmap source [dict get $listed $name] { file normalize $source }] ne [list $wanted]} {
            fail "sdc/${level}_$name.sdc is listed from [join [dict get $listed $name] {, }], not from $wanted"
        }
    }
    foreach name [dict keys $listed] {
        if {$name ni $names} {
            fail "sdc/${level}_$name.sdc is listed, but $toml has no mode $name"
        }
    }
    puts "handoff: $level modes [join $names {, }] listed from $dir"
    exit 0
}

# =============================================================================
# Port budget tables
# =============================================================================

if {$command eq "budgets"} {
    lassign $args partition toml dir rows
    set tables [toml_tables $toml timing.port]
    if {![llength $tables]} {
        fail "$toml has no port budget table"
    }
    set known {name modes input_ns output_ns input_pct output_pct driver load_ff against both_edges optional}
    file mkdir $dir
    set file $dir/${partition}_ports.csv
    set channel [open $file w]
    puts $channel "table,ports,modes,input_min,input_max,input_unit,output_min,output_max,output_unit,driver,load_ff,against,both_edges,optional"
    set index 0
    foreach table $tables {
        incr index
        foreach key [dict keys $table] {
            if {$key ni $known} {
                fail "$toml: port budget table $index has an unknown key $key"
            }
        }
        if {![dict exists $table name]} {
            fail "$toml: port budget table $index has no name"
        }
        set fields [list $index [join [dict get $table name] " "] \
            [expr {[dict exists $table modes] ? [join [dict get $table modes] " "] : "all"}]]
        foreach direction {input output} {
            set range {}
            set unit {}
            foreach {key name} [list ${direction}_ns ns ${direction}_pct %] {
                if {[dict exists $table $key]} {
                    if {$range ne "" || [llength [dict get $table $key]] != 2} {
                        fail "$toml: port budget table $index gives $direction as [dict get $table $key]"
                    }
                    set range [dict get $table $key]
                    set unit $name
                }
            }
            lappend fields [lindex $range 0] [lindex $range 1] $unit
        }
        foreach key {driver load_ff against both_edges optional} {
            lappend fields [expr {[dict exists $table $key] ? [dict get $table $key] : ""}]
        }
        puts $channel [join $fields ,]
    }
    close $channel
    add_row $rows budgets/[file tail $file] handoff $file
    puts "handoff: $partition [llength $tables] port budget tables"
    exit 0
}

# =============================================================================
# Folder and manifest
# =============================================================================

if {$command ne "collect"} {
    fail "unknown command '$command'"
}
lassign $args rows dir checkout build
set reports [lrange $args 4 end]

set entries {}
set missing {}
foreach line [split [string trim [read_file $rows]] \n] {
    if {[llength $line] != 3} {
        fail "unparsed row in $rows: $line"
    }
    lassign $line name target source
    if {![file readable $source] || [file size $source] == 0} {
        lappend missing $source
    }
    lappend entries [list $name $target $source]
}
if {[llength $missing]} {
    fail "missing or empty: [join $missing {, }]"
}

# The run is named by the commit of this checkout, marked when the checkout
# has changes that are not committed, and by each file's own date. A sign-off
# run with --record renews the record of figures in the checkout before the
# hand-off, so that file alone does not mark the commit. The manifest names
# the record's content and the commit that holds it.
set record runs/signoff.csv
if {[catch {exec git -C $checkout rev-parse HEAD} commit]} {
    fail "the checkout has no commit to name the run by: $commit"
}
if {[catch {exec git -C $checkout status --porcelain --untracked-files=no} changes]} {
    fail "git status failed: $changes"
}
set others {}
foreach change [split $changes \n] {
    if {[string range $change 3 end] ne $record} {
        lappend others $change
    }
}
if {[llength $others]} {
    append commit +modified
}

# Sign-off's record of the files that it read, by their path in the checkout
# where it ran, in which the build was the folder build
package require json
set recorded {}
foreach report $reports {
    set content [json::json2dict [read_file $report]]
    if {[catch {dict get $content inputs} inputs]} {
        fail "$report lists no inputs: $inputs"
    }
    if {[catch {dict get $content verdict} verdict]} {
        fail "$report gives no verdict"
    }
    puts "handoff: sign-off ended $verdict in $report"
    dict for {path sum} $inputs {
        if {[string match build/* $path]} {
            set path $build/[string range $path 6 end]
        } else {
            set path $checkout/$path
        }
        dict set recorded [file normalize $path] [list $sum $report]
    }
}

# A file that differs from the one that sign-off read was changed after the
# build was signed off, and the folder would then not be that of one run
set sums {}
set changed {}
set compared 0
foreach entry $entries {
    set source [lindex $entry 2]
    set sum [lindex [exec sha256sum $source] 0]
    dict set sums $source $sum
    set key [file normalize $source]
    if {[dict exists $recorded $key]} {
        incr compared
        lassign [dict get $recorded $key] wanted report
        if {$wanted ne $sum} {
            lappend changed "$source (against $report)"
        }
    }
}
if {[llength $changed]} {
    puts stderr "handoff: ERROR [llength $changed] files differ from those that sign-off of this build read:"
    foreach item $changed {
        puts stderr "  $item"
    }
    puts stderr "handoff: hand off from the checkout that made the build, or build and sign off again"
    exit 1
}

# Files of an earlier hand-off are removed first, the work folder is kept
foreach top [lsort -unique [lmap entry $entries { lindex [file split [lindex $entry 0]] 0 }]] {
    file delete -force $dir/$top
}
file delete -force $dir/manifest.csv

set manifest [open $dir/manifest.csv.new w]
puts $manifest "file,target,commit,date,sha256,source"
foreach entry $entries {
    lassign $entry name target source
    file mkdir [file dirname $dir/$name]
    file copy -force $source $dir/$name
    if {[file size $dir/$name] != [file size $source]} {
        fail "$dir/$name is not a whole copy of $source"
    }
    set date [clock format [file mtime $source] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
    puts $manifest [join [list $name $target $commit $date [dict get $sums $source] [file normalize $source]] ,]
}
close $manifest
file rename -force $dir/manifest.csv.new $dir/manifest.csv
write_record_row $checkout $dir/manifest.csv $record
puts "handoff: [llength $entries] files in $dir, $compared of them as sign-off read them, run $commit"
