# -----------------------------------------------------------------------------
# sdc_check.tcl  Port slacks of a written SDC, read without the helper
# -----------------------------------------------------------------------------

source [file dirname [info script]]/sdc_ports.tcl

set check_start [clock milliseconds]
set check_file  $::env(SDC_CHECK_FILE)

# Nothing of sign-off's set-up: the file must carry its mode, its budgets and
# its propagated clocks itself
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    unset -nocomplain ::env($name) ::$name
}
unset -nocomplain ::clock_tree_built

if {![file readable $check_file] || [file size $check_file] == 0} {
    puts "sdc_check: ERROR $check_file is missing or empty"
    exit 1
}

read_level

# The compare step takes every message between these two lines as a fault
puts "sdc_check: reading $check_file"
if {[catch {read_sdc $check_file} message]} {
    puts "sdc_check: ERROR reading $check_file: $message"
    exit 1
}
puts "sdc_check: read done"

set helper [concat [info procs at_mean_arrival] [info procs mean_clock_arrival] \
                [expr {[namespace exists ::clock_arrival] ? "::clock_arrival" : ""}]]
if {[llength $helper]} {
    puts "sdc_check: ERROR the helper was loaded ([join $helper {, }])"
    exit 1
}
puts "sdc_check: helper absent"

write_port_slacks $::env(SDC_CHECK_SLACKS)

puts [format "sdc_check: %s slacks of %s in %.1f s" $::env(DESIGN_NAME) $check_file \
          [expr {([clock milliseconds] - $check_start) / 1000.0}]]
