# -----------------------------------------------------------------------------
# port_buffers.tcl  A buffer on every data input of the top
# -----------------------------------------------------------------------------

# Sign-off wants a buffer between every port and its logic. buffer_ports
# leaves out inputs whose delays the constraints give and whose loads lie
# near, such as 13 inputs of the register port, so those are buffered here
# beside their pins.
source [file dirname [info script]]/../common/util.tcl

set block    [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x   [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_input -net_name port_input_net
    incr buffered
}
puts "port_buffers: $buffered inputs buffered"
