# -----------------------------------------------------------------------------
# sdc_export.tcl  One sign-off mode's constraints written as plain SDC
# -----------------------------------------------------------------------------

source [file dirname [info script]]/sdc_ports.tcl

set export_start [clock milliseconds]
set export_mode  $::env(SDC_EXPORT_MODE)
set export_file  $::env(SDC_EXPORT_FILE)

# Sign-off's variables of the mode at the slow corner, with the tree built, so
# that the port budgets take the register nearest the mean clock arrival
foreach {name value} [list SIGNOFF_MODE $export_mode SIGNOFF_CORNER SS SIGNOFF_ROLE slow] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1

read_level

# The compare step takes every message between these two lines as a fault
puts "sdc_export: reading $::env(SDC_EXPORT_SDC)"
read_sdc $::env(SDC_EXPORT_SDC)
set_propagated_clock [all_clocks]
puts "sdc_export: read done"

# =============================================================================
# Written constraints
# =============================================================================

file mkdir [file dirname $export_file]
file delete -force $export_file
write_sdc -no_timestamp -digits 6 $export_file

# write_sdc keeps no comment, so a header names the source, which holds the
# reasons for the exceptions
set channel [open $export_file]
set body    [read $channel]
close $channel
set channel [open $export_file w]
puts $channel "# [file tail $::env(SDC_EXPORT_SDC)] of $::env(DESIGN_NAME) in mode $export_mode, resolved at SS after the clock tree"
puts $channel "# Every exception is explained in the committed file."
puts -nonewline $channel $body
close $channel

# The same session's port slacks, against which the written file is checked
write_port_slacks $::env(SDC_EXPORT_SLACKS)

puts [format "sdc_export: %s mode %s written to %s in %.1f s" $::env(DESIGN_NAME) $export_mode \
          $export_file [expr {([clock milliseconds] - $export_start) / 1000.0}]]
