# -----------------------------------------------------------------------------
# error_mask_gates.txt  Release 1.4's error mask as spare-cell gates
# -----------------------------------------------------------------------------
#
# One gate a line: name, the spare's role in its cluster, pin=signal, and
# near=signal, the cut or tapped net that the gate is placed beside (near=-
# for none, where only its wires decide). Lines
# with [k] stand for each lane. A signal that starts with ~ and names a
# register is its flip-flop's QN net, the register's value inverted. @NAME is
# any net that carries the function NAME of a function line, found in the
# netlist by evaluation. frame_error[k] is the net from lane k's framing
# error at the front end's pin, and frame_error_kept[k] the net that takes
# its old loads. clock_root is a net that drives leaf
# buffers of the core clock, scan_en any net of the port's buffer tree, and
# tie keeps the pin on its cluster's tie net. Any other signal is a new net.

# =============================================================================
# Functions found in the netlist
# =============================================================================

function        write_valid   u_reg_bridge.u_request_sync.q & !u_reg_bridge.done & u_reg_bridge.command_write
function        access_valid  u_reg_bridge.u_request_sync.q & !u_reg_bridge.done
function        core_released u_reset.register_rst_n

# =============================================================================
# Spares left out
# =============================================================================

# Beside the held wires over cluster 62 the router reached only one of two
# neighbouring inputs of its AOI22, and of its OAI22 (a line-end spacing
# fault on M2 remained after three calls)
avoid           spare_62_aoi
avoid           spare_62_oai

# =============================================================================
# Read multiplexer
# =============================================================================

# read_data[k] is the read data's net into the cell that drives read_hold[k]'s
# D, or into the buffer that drives that net where it runs above M5, and
# read_data_kept[k] takes its place there. read_hold loads only on a
# valid access, so the mask needs no valid term. In release 1.3's netlist bits
# 0 and 1 arrive inverted (into an OAI22) and bits 2 and 3 true (into an
# AO32); the lanes' gates follow that. Bit 3 is cut ahead of a buffer at
# x = 113 um, where the only free OAI22 is taken, so it ORs the mask in with
# an AOI22 and reads the mask itself rather than its inverse.
select_drive    buffer    Y=index_8_nb  A=index_8_n  near=read_data[1]
read_merge[3]   aoi       Y=read_merge_n[3]  A1=index_8_west  A2=mask_to_read[3]  B1=read_data[3]  B2=read_data[3]  near=read_data[3]
read_out[3]     inverter  Y=read_data_kept[3]  A=read_merge_n[3]  near=read_data[3]
read_merge[0]   oai       Y=read_merge[0]  A1=index_8_nb  A2=mask_to_read[0]  B1=read_data[0]  B2=read_data[0]  near=read_data[0]
read_out[0]     inverter  Y=read_data_kept[0]  A=read_merge[0]  near=read_data[0]
read_merge[1]   oai       Y=read_merge[1]  A1=index_8_nb  A2=mask_to_read[1]  B1=read_data[1]  B2=read_data[1]  near=read_data[1]
read_out[1]     inverter  Y=read_data_kept[1]  A=read_merge[1]  near=read_data[1]
read_in[2]      inverter  Y=read_data_n[2]  A=read_data[2]  near=read_data[2]
read_merge[2]   oai       Y=read_data_kept[2]  A1=index_8_nb  A2=mask_to_read[2]  B1=read_data_n[2]  B2=read_data_n[2]  near=read_data[2]

# =============================================================================
# Decode of index 8, beside the register bridge's command
# =============================================================================

index_01        nand      Y=index_01_n  A=~u_reg_bridge.command_index[0]  B=~u_reg_bridge.command_index[1]  near=~u_reg_bridge.command_index[3]
index_24        nand      Y=index_24_n  A=~u_reg_bridge.command_index[2]  B=~u_reg_bridge.command_index[4]  near=~u_reg_bridge.command_index[3]
index_low       nor       Y=index_low  A=index_01_n  B=index_24_n  near=~u_reg_bridge.command_index[3]
index_5         inverter  Y=index_5  A=~u_reg_bridge.command_index[5]  near=~u_reg_bridge.command_index[3]
index_35        nor       Y=index_35  A=~u_reg_bridge.command_index[3]  B=index_5  near=~u_reg_bridge.command_index[3]
index_8n        aoi       Y=index_8_n  A1=index_low  A2=index_35  B1=tie  B2=tie  near=~u_reg_bridge.command_index[3]
index_8         inverter  Y=index_8  A=index_8_n  near=~u_reg_bridge.command_index[3]
index_drive     buffer    Y=index_8_west  A=index_8  near=~u_reg_bridge.command_index[3]

# =============================================================================
# Mask register and framing error gate of each lane
# =============================================================================

# Two clock gates, each beside the flip-flops of two lanes, open for a write
# at index 8 and during the core reset, as the configuration registers' gates
# do, so each flip-flop's D is only its next value when enabled
error_gate[k]   nand      Y=error_gate_n[k]  A=frame_error[k]  B=~error_mask[k]  near=frame_error[k]
error_kept[k]   inverter  Y=frame_error_kept[k]  A=error_gate_n[k]  near=frame_error[k]
mask_next[k]    nor       Y=mask_next[k]  A=~u_reset.register_rst_n  B=~u_reg_bridge.command_wdata[k]  near=frame_error[k]

error_mask[3]   flop      QN=~error_mask[3]  D=mask_next[3]  CLK=mask_clock_high  SE=tie  SI=tie  near=frame_error[3]
error_mask[2]   flop      QN=~error_mask[2]  D=mask_next[2]  CLK=mask_clock_high  SE=tie  SI=tie  near=frame_error[2]
error_mask[1]   flop      QN=~error_mask[1]  D=mask_next[1]  CLK=mask_clock_low  SE=tie  SI=tie  near=frame_error[1]
error_mask[0]   flop      QN=~error_mask[0]  D=mask_next[0]  CLK=mask_clock_low  SE=tie  SI=tie  near=frame_error[0]
gate_high       clock_gate  GCLK=mask_clock_high  CLK=clock_root  ENA=mask_enable_high  SE=scan_en  near=frame_error[2]
gate_low        clock_gate  GCLK=mask_clock_low  CLK=clock_root  ENA=mask_enable_low  SE=scan_en  near=frame_error[1]

# Each lane's mask runs to the read multiplexer through a buffer beside the
# flip-flop. Lanes 0 to 2 send the mask's inverse, lane 3 the mask, through a
# NOR2 with its inputs joined, since its cluster's inverters are taken.
read_drive[0]   buffer    Y=mask_to_read[0]  A=~error_mask[0]  near=frame_error[0]
read_drive[1]   buffer    Y=mask_to_read[1]  A=~error_mask[1]  near=frame_error[1]
read_drive[2]   buffer    Y=mask_to_repeat[2]  A=~error_mask[2]  near=frame_error[2]
read_drive[3]   nor       Y=mask_to_repeat[3]  A=~error_mask[3]  B=~error_mask[3]  near=frame_error[3]

# =============================================================================
# Enable of the clock gates
# =============================================================================

# Each clock gate has its own enable gate beside it
mask_write      nand      Y=mask_write_n  A=index_8_west  B=@write_valid  near=@write_valid
write_drive     buffer    Y=mask_write_nb  A=mask_write_n  near=@write_valid
enable_high     nand      Y=mask_enable_high  A=mask_write_nb  B=@core_released  near=frame_error[2]
enable_low      nand      Y=mask_enable_low  A=mask_write_nb  B=@core_released  near=frame_error[1]

# =============================================================================
# Repeaters
# =============================================================================

# Lanes 2 and 3 send their mask farthest, across the channel, and each gets
# a repeater where its wires are shortest (near=-), placed last so that it
# takes no spare that the gates above need
read_repeat[2]  buffer    Y=mask_to_read[2]  A=mask_to_repeat[2]  near=-
read_repeat[3]  buffer    Y=mask_to_read[3]  A=mask_to_repeat[3]  near=-
