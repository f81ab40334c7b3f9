# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed level as sign-off extracts them
# -----------------------------------------------------------------------------

# The router's extractor cuts each routed segment into pieces of about 50 ohm
# and places coupling along them, while sign-off's keeps a segment whole with
# its coupling at one end. On release 1.6's top the two differed by 5 to 19 ps
# of hold on the gather's pixel buffers at FF, so the top's balance after
# routing and the route-timing reports read this extraction, made by
# sign-off's OpenROAD from the routed DEF with the kit's rules. The
# partitions' views and latencies still read the router's 6_final.spef. Like
# sign-off, it extracts once for every corner.

# Layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances
# The kit gives them in kilohms for the estimates. The extractor takes each cut
# layer's own resistance in ohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            error "extract: the kit's via $via is not in the technology"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    error "extract: no via resistance read from $::env(PLATFORM_DIR)/setRC.tcl"
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via layers, parasitics in $::env(EXTRACT_SPEF)"
