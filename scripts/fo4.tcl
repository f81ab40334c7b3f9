# -----------------------------------------------------------------------------
# fo4.tcl  FO4, repeated-wire and port-side delays at SS
# -----------------------------------------------------------------------------
#
# Run from the repository root:  sta -no_init -no_splash -exit scripts/fo4.tcl

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir     build/docs/fo4
file mkdir $out_dir

# Slow-corner libraries
set thresholds {RVT R LVT L SLVT SL}
set libraries {}
foreach {vt tag} $thresholds {
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach vt {RVT LVT} {
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    error "missing Liberty file $library"
  }
  read_liberty $library
}

# Average of rise and fall on one timing arc
proc arc_delay {from to} {
  set edges [get_timing_edges -from [get_pins $from] -to [get_pins $to]]
  if {[llength $edges] != 1} {
    error "no single arc from $from to $to"
  }
  set rise [get_property $edges delay_max_rise]
  set fall [get_property $edges delay_max_fall]
  return [list $rise $fall [expr {($rise + $fall) / 2.0}]]
}

# Uniform wire of ten sections from a driver to one pin or output port
proc write_wire {spef net driver load length resistance capacitance} {
  set sections 10
  set r_section [expr {$resistance * $length / $sections}]
  set c_section [expr {$capacitance * $length / $sections}]
  puts $spef "*D_NET $net [format %.4f [expr {$capacitance * $length}]]"
  set driver_kind [expr {[string match *:* $driver] ? "*I" : "*P"}]
  set load_kind   [expr {[string match *:* $load] ? "*I" : "*P"}]
  puts $spef "*CONN\n$driver_kind $driver O\n$load_kind $load [expr {$load_kind eq "*P" ? "O" : "I"}]\n*CAP"
  for {set n 0} {$n <= $sections} {incr n} {
    set node [expr {$n == 0 ? $driver : ($n == $sections ? $load : "$net:$n")}]
    set cap  [expr {($n == 0 || $n == $sections) ? $c_section / 2.0 : $c_section}]
    puts $spef "[expr {$n + 1}] $node [format %.5f $cap]"
  }
  puts $spef "*RES"
  for {set n 0} {$n < $sections} {incr n} {
    set from [expr {$n == 0 ? $driver : "$net:$n"}]
    set to   [expr {$n + 1 == $sections ? $load : "$net:[expr {$n + 1}]"}]
    puts $spef "[expr {$n + 1}] $from $to [format %.6f $r_section]"
  }
  puts $spef "*END\n"
}

proc open_spef {path design} {
  set spef [open $path w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"fo4.tcl\""
  puts $spef "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  return $spef
}

# Layer resistance (kohm/um) and capacitance (fF/um) of the ASAP7 platform's
# layer RC settings in OpenROAD-flow-scripts
set layer_rc {
  M4 0.0203083 0.189434
  M5 0.0193005 0.171593
  M6 0.0118619 0.176146
  M7 0.0125311 0.147030
}

# ---------------------------------------------------------------------------
# FO4 chains
# ---------------------------------------------------------------------------

# Every stage drives the next stage and three more INVx1 inputs. Stage 3 is
# measured, so its input slew is that of an FO4 stage. The first extra load of
# stage 2 sees the same input slew with no load of its own.
set stages  6
set netlist $out_dir/fo4_chain.v
set file    [open $netlist w]
set ports   {}
foreach {vt tag} $thresholds {
  lappend ports "  input in_$tag"
}
puts $file "module fo4_chain (\n[join $ports ",\n"]\n);"
foreach {vt tag} $thresholds {
  set cell INVx1_ASAP7_75t_$tag
  for {set k 0} {$k < $stages} {incr k} {
    set input [expr {$k == 0 ? "in_$tag" : "n_${tag}_[expr {$k - 1}]"}]
    puts $file "  wire n_${tag}_$k;"
    puts $file "  $cell s_${tag}_$k (.A($input), .Y(n_${tag}_$k));"
    for {set j 0} {$j < 3} {incr j} {
      puts $file "  $cell l_${tag}_${k}_$j (.A(n_${tag}_$k), .Y());"
    }
  }
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design fo4_chain
set_input_transition 20 [all_inputs]

puts ""
puts "FO4 of INVx1 into four INVx1 at SS, 0.63 V, 100 C (ps)"
puts [format "%-6s %8s %8s %8s %8s %8s %8s" Vt rise fall FO4 FO0 tau p]
foreach {vt tag} $thresholds {
  lassign [arc_delay s_${tag}_3/A s_${tag}_3/Y] rise fall fo4
  lassign [arc_delay l_${tag}_2_0/A l_${tag}_2_0/Y] - - fo0
  set tau [expr {($fo4 - $fo0) / 4.0}]
  puts [format "%-6s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $vt $rise $fall $fo4 $fo0 $tau [expr {$fo0 / $tau}]]
  if {$vt eq "RVT"} {
    set fo4_rvt $fo4
  }
}

set input_cap [get_property [get_lib_pins */INVx1_ASAP7_75t_R/A] capacitance]
puts [format "INVx1 RVT input capacitance %.3f fF" $input_cap]

# ---------------------------------------------------------------------------
# Repeated lines
# ---------------------------------------------------------------------------

# Unit inverter as in the lecture: FO4 = 5 RC, parasitic ratio 0.5
set unit_rc   [expr {$fo4_rvt / 5.0}]
set unit_r    [expr {$unit_rc / $input_cap}]
set parasitic 0.5
set hop       480.0
set sizes     {1 2 3 4 5 6 8 11 13}

proc nearest_size {width sizes} {
  set best [lindex $sizes 0]
  foreach size $sizes {
    if {abs(log($size / $width)) < abs(log($best / $width))} {
      set best $size
    }
  }
  return $best
}

set cases {}
foreach {layer resistance capacitance} $layer_rc {
  set wire_rc [expr {$resistance * $capacitance}]
  set spacing [expr {sqrt(2.0 * $unit_rc * (1.0 + $parasitic) / $wire_rc)}]
  set width   [expr {sqrt($unit_r * $capacitance / ($resistance * $input_cap))}]
  set per_um  [expr {sqrt($wire_rc * $unit_rc) * (2.0 + sqrt(2.0 * (1.0 + $parasitic)))}]
  foreach {target spacing_factor width_factor delay_factor} {delay 1.0 1.0 1.0 edp 1.7 0.6 1.14} {
    set target_spacing [expr {$spacing * $spacing_factor}]
    set target_width   [expr {$width * $width_factor}]
    set segments       [expr {int(ceil($hop / $target_spacing))}]
    set size           [nearest_size $target_width $sizes]
    lappend cases [list $layer $target $resistance $capacitance $target_spacing \
                     $target_width [expr {$per_um * $delay_factor}] $segments INVx${size}_ASAP7_75t_R]
  }

  # The flow repairs long nets with buffers, not inverters
  if {$layer in {M4 M6}} {
    set segments [expr {int(ceil($hop / $spacing))}]
    lappend cases [list $layer buffer $resistance $capacitance $spacing $width $per_um $segments BUFx12f_ASAP7_75t_R]
  }
}

puts ""
puts "Lecture optimum with RC = FO4 / 5 = [format %.2f $unit_rc] ps, R = [format %.2f $unit_r] kohm"
puts [format "%-4s %-6s %10s %8s %10s %10s" layer target spacing_um width ps_per_um segments]
foreach case $cases {
  lassign $case layer target - - spacing width per_um segments
  if {$target ne "buffer"} {
    puts [format "%-4s %-6s %10.1f %8.1f %10.3f %10d" $layer $target $spacing $width $per_um $segments]
  }
}

# One segment before and one after the measured span set its input slew and
# its last load.
set netlist $out_dir/fo4_lines.v
set file    [open $netlist w]
set spef    [open_spef $out_dir/fo4_lines.spef fo4_lines]
set ports   {}
for {set index 0} {$index < [llength $cases]} {incr index} {
  lappend ports "  input in_$index"
}
puts $file "module fo4_lines (\n[join $ports ",\n"]\n);"
set index 0
foreach case $cases {
  lassign $case layer target resistance capacitance - - - segments cell
  set last [expr {$segments + 2}]
  for {set k 0} {$k <= $last} {incr k} {
    set input  [expr {$k == 0 ? "in_$index" : "w_${index}_[expr {$k - 1}]"}]
    set output [expr {$k == $last ? "" : "w_${index}_$k"}]
    if {$output ne ""} {
      puts $file "  wire $output;"
      write_wire $spef $output r_${index}_$k:Y r_${index}_[expr {$k + 1}]:A \
        [expr {$hop / $segments}] $resistance $capacitance
    }
    puts $file "  $cell r_${index}_$k (.A($input), .Y($output));"
  }
  incr index
}
puts $file "endmodule"
close $file
close $spef

read_verilog $netlist
link_design fo4_lines
set_input_transition 20 [all_inputs]
read_spef $out_dir/fo4_lines.spef
set_delay_calculator arnoldi

# The span is timed for a rising and for a falling input
puts ""
puts "Repeated $hop um at SS with the arnoldi delay calculator (ps)"
puts [format "%-4s %-6s %-20s %8s %10s %10s %10s" layer target cell spacing span_rise span_fall ps_per_um]
set index 0
foreach case $cases {
  lassign $case layer target - - - - - segments cell
  set inverting [string match INV* $cell]
  set span_rise 0.0
  set span_fall 0.0
  set rising    1
  for {set k 1} {$k <= $segments} {incr k} {
    lassign [arc_delay r_${index}_$k/A r_${index}_$k/Y] cell_rise cell_fall
    lassign [arc_delay r_${index}_$k/Y r_${index}_[expr {$k + 1}]/A] wire_rise wire_fall
    if {$inverting} {
      set rising [expr {!$rising}]
    }
    if {$rising} {
      set span_rise [expr {$span_rise + $cell_rise + $wire_rise}]
      set span_fall [expr {$span_fall + $cell_fall + $wire_fall}]
    } else {
      set span_rise [expr {$span_rise + $cell_fall + $wire_fall}]
      set span_fall [expr {$span_fall + $cell_rise + $wire_rise}]
    }
  }
  set per_um [expr {($span_rise + $span_fall) / 2.0 / $hop}]
  puts [format "%-4s %-6s %-20s %8.1f %10.1f %10.1f %10.3f" $layer $target $cell \
          [expr {$hop / $segments}] $span_rise $span_fall $per_um]
  if {$layer eq "M4" && $target eq "delay"} {
    set end_pin r_${index}_[expr {$segments + 1}]/A
    set hop_slew [expr {max([sta::pin_property [get_pins $end_pin] slew_max_rise], \
                            [sta::pin_property [get_pins $end_pin] slew_max_fall])}]
  }
  incr index
}
puts [format "Slew at the end of the M4 hop %.1f ps" $hop_slew]

# ---------------------------------------------------------------------------
# Port sides
# ---------------------------------------------------------------------------

# A scan flop 20 um from its port. On the launch side a buffer beside the flop
# drives the wire and the first hop repeater, because the flop alone is slow
# into 20 um. On the capture side a buffer at the port takes the hop's slew.
# Both are timed from an ideal clock, which stands for the mean clock arrival,
# with no external delay.
set period  1000.0
set length  20.0
lassign [lrange $layer_rc 1 2] resistance capacitance
set netlist $out_dir/fo4_ports.v
set file    [open $netlist w]
set spef    [open_spef $out_dir/fo4_ports.spef fo4_ports]
puts $file "module fo4_ports (\n  input clk,\n  input d_R, input d_L, input p_R, input p_L,\n  output q_R, output q_L\n);"
foreach tag {R L} {
  puts $file "  wire launch_q_$tag, capture_b_$tag;"
  puts $file "  SDFHx1_ASAP7_75t_$tag launch_$tag (.CLK(clk), .D(d_$tag), .SE(1'b0), .SI(1'b0), .QN(launch_q_$tag));"
  puts $file "  BUFx4_ASAP7_75t_$tag out_buffer_$tag (.A(launch_q_$tag), .Y(q_$tag));"
  puts $file "  BUFx4_ASAP7_75t_$tag in_buffer_$tag (.A(p_$tag), .Y(capture_b_$tag));"
  puts $file "  SDFHx1_ASAP7_75t_$tag capture_$tag (.CLK(clk), .D(capture_b_$tag), .SE(1'b0), .SI(1'b0), .QN());"
  write_wire $spef q_$tag out_buffer_$tag:Y q_$tag $length $resistance $capacitance
  write_wire $spef capture_b_$tag in_buffer_$tag:Y capture_$tag:D $length $resistance $capacitance
}
puts $file "endmodule"
close $file
close $spef

read_verilog $netlist
link_design fo4_ports
read_spef $out_dir/fo4_ports.spef
create_clock -name clk -period $period [get_ports clk]
set_input_transition 20 [get_ports {clk d_*}]
set_input_transition $hop_slew [get_ports p_*]
set_input_delay 0 -clock clk [get_ports {d_* p_*}]
set_output_delay 0 -clock clk [all_outputs]
set_load [get_property [get_lib_pins */INVx13_ASAP7_75t_R/A] capacitance] [all_outputs]
set_delay_calculator arnoldi

proc side_delay {endpoint period} {
  set paths [find_timing_paths -to $endpoint -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no path to [get_full_name $endpoint]"
  }
  return [expr {$period - [get_property [lindex $paths 0] slack]}]
}

puts ""
puts "Port sides, SDFHx1 with BUFx4 and $length um of M4 at SS (ps)"
puts [format "%-6s %10s %10s" flop launch capture]
foreach {vt tag} {RVT R LVT L} {
  puts [format "%-6s %10.1f %10.1f" $vt [side_delay [get_ports q_$tag] $period] \
          [side_delay [get_pins capture_$tag/D] $period]]
}
