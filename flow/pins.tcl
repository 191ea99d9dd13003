proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Bus bits in index order, lowest first
proc bus_bits {bus width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# One pin after another along an edge, from start in steps of pitch, the layers taken in turn.
# Positions are on the tracks: 0.48 um across upright layers, 0.42 um across flat ones.
proc place_pin_row {ports edge start pitch layers} {
  set die [[ord::get_db_block] getDieArea]
  set track [expr {$edge in {south north} ? 0.48 : 0.42}]
  set position [expr {round($start / $track) * $track}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south {set location [list $position [microns [$die yMin]]]}
      north {set location [list $position [microns [$die yMax]]]}
      west {set location [list [microns [$die xMin]] $position]}
      east {set location [list [microns [$die xMax]] $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
}

proc sram_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  error "pins: no SRAM instance under $wrapper"
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
lassign [sram_box u_trace_ram0] trace0_x0 - trace0_x1
lassign [sram_box u_trace_ram1] trace1_x0 - trace1_x1
lassign [sram_box u_est_ram] est_x0
lassign [sram_box u_out_i_ram] - out_i_y0 out_i_x1
lassign [sram_box u_out_q_ram] out_q_x0
lassign [sram_box u_kernel_ram] - - - kernel_y1

# LANES
# Each lane's clock pin sits between its data pins, so the capture flops can be at equal distance.
set lane_pitch 4.8
set lane_a_ports [concat [lrange [lreverse [bus_bits lane_a_data 6]] 0 2] lane_a_clk \
                        [lrange [lreverse [bus_bits lane_a_data 6]] 3 5] lane_a_rst_n]
set lane_a_centre [expr {($core_x0 + $trace0_x0 - 20) / 2.0}]
place_pin_row $lane_a_ports south [expr {$lane_a_centre - 3.5 * $lane_pitch}] $lane_pitch Metal2

set lane_b_ports [concat [lrange [lreverse [bus_bits lane_b_data 6]] 0 2] lane_b_clk \
                        [lrange [lreverse [bus_bits lane_b_data 6]] 3 5] lane_b_rst_n]
set lane_b_centre [expr {min($trace1_x1 + 100, ($trace1_x1 + $est_x0) / 2.0)}]
place_pin_row $lane_b_ports south [expr {$lane_b_centre - 3.5 * $lane_pitch}] $lane_pitch Metal2

# CLOCK AND TEST
set clock_ports {scan_en test_mode core_clk scan_clk core_rst_n}
set channel_centre [expr {($trace0_x1 + $trace1_x0) / 2.0}]
place_pin_row $clock_ports south [expr {$channel_centre - 2 * $lane_pitch}] $lane_pitch Metal2

# REGISTER PORT AND STREAM
# 114 pins at 0.96 um, Metal2 and Metal4 in turn, centred over the channel between the output SRAMs
set host_ports [concat reg_req reg_we [bus_bits reg_addr 12] [bus_bits reg_wdata 32] reg_ack \
                       [bus_bits reg_rdata 32] stream_ready stream_valid stream_last [bus_bits stream_data 32]]
set host_centre [expr {($out_i_x1 + $out_q_x0) / 2.0}]
set host_start [expr {$host_centre - ([llength $host_ports] - 1) * 0.48}]
place_pin_row $host_ports north $host_start 0.96 {Metal2 Metal4}

# PASS-THROUGH BUS
# In and out at the same heights, in the macro-free band above the kernel store
set pt_pitch 1.26
set pt_in_ports [concat [bus_bits pt_in_data 72] pt_in_valid]
set pt_out_ports [concat [bus_bits pt_out_data 72] pt_out_valid]
set pt_centre [expr {($kernel_y1 + $out_i_y0) / 2.0}]
set pt_start [expr {$pt_centre - ([llength $pt_in_ports] - 1) * $pt_pitch / 2.0}]
place_pin_row $pt_in_ports west $pt_start $pt_pitch {Metal3 Metal5}
place_pin_row $pt_out_ports east $pt_start $pt_pitch {Metal3 Metal5}

# SWEEP TRIGGER
place_pin_row sweep_trig east [expr {($core_y0 + $core_y1) / 2.0}] 0 Metal3

# SCAN
# Both lane chains have their pins low on the west edge, beside lane A. Core chain k takes the
# k-th of six bands of the core from the south, and its pins sit at the band's middle.
place_pin_row {scan_in[0] scan_out[0] scan_in[1] scan_out[1]} west [expr {$core_y0 + 30}] $lane_pitch Metal3
set band [expr {($core_y1 - $core_y0) / 6.0}]
for {set chain 2} {$chain < 8} {incr chain} {
  set middle [expr {$core_y0 + ($chain - 1.5) * $band}]
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] west $middle $lane_pitch Metal3
}
