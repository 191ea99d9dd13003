proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set row_height 3.78

# SRAMS BY WRAPPER
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [lindex [split [$inst getName] .] 0] $inst
  }
}
foreach wrapper {u_trace_ram0 u_trace_ram1 u_est_ram u_kernel_ram u_resid_ram u_out_i_ram u_out_q_ram} {
  if {![dict exists $srams $wrapper]} {
    error "floorplan: no SRAM instance under $wrapper"
  }
}

proc sram_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc sram_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Macro edges on the site grid, so cut rows end on whole sites
proc on_sites {x} {
  set x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$x0 + round(($x - $x0) / 0.48) * 0.48}]
}

# Every SRAM has its pins on the bottom edge of its R0 view, so MX faces them north.
# The halo is 40 um along the pin edge and 20 um on the three plain edges.
proc place_sram {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x1 [expr {$x + [sram_width $inst]}]
  set y1 [expr {$y + [sram_height $inst]}]
  set south [expr {$orient eq "MX" ? 20 : 40}]
  set north [expr {$orient eq "MX" ? 40 : 20}]
  set halo [list [expr {max([microns [$core xMin]], $x - 20)}] [expr {max([microns [$core yMin]], $y - $south)}] \
                 [expr {min([microns [$core xMax]], $x1 + 20)}] [expr {min([microns [$core yMax]], $y1 + $north)}]]
  create_blockage -region $halo -inst [$inst getName]
}

# SOUTH ROW
# From the west: lane A receiver region, trace bank 0, clock and test channel, trace bank 1,
# lane B receiver region, estimate SRAM flush with the east edge.
set lane_a_width 180
set clock_channel 80
set trace_ram0 [dict get $srams u_trace_ram0]
set trace_ram1 [dict get $srams u_trace_ram1]
set est_ram [dict get $srams u_est_ram]

set trace0_x [on_sites [expr {$core_x0 + $lane_a_width + 20}]]
place_sram $trace_ram0 $trace0_x $core_y0 MX
set trace1_x [on_sites [expr {$trace0_x + [sram_width $trace_ram0] + $clock_channel}]]
place_sram $trace_ram1 $trace1_x $core_y0 MX
set est_x [expr {$core_x1 - [sram_width $est_ram]}]
place_sram $est_ram $est_x $core_y0 MX

set lane_b_width [expr {$est_x - 20 - ($trace1_x + [sram_width $trace_ram1] + 20)}]
if {$lane_b_width < 120} {
  error "floorplan: the south row leaves $lane_b_width um for the lane B receiver"
}

# NORTH ROW
# From the west: output I, the register port and stream pin channel, output Q, residual SRAM
# flush with the east edge.
set pin_channel 120
set out_i_ram [dict get $srams u_out_i_ram]
set out_q_ram [dict get $srams u_out_q_ram]
set resid_ram [dict get $srams u_resid_ram]

place_sram $out_i_ram $core_x0 [expr {$core_y1 - [sram_height $out_i_ram]}] R0
set out_q_x [on_sites [expr {$core_x0 + [sram_width $out_i_ram] + $pin_channel}]]
place_sram $out_q_ram $out_q_x [expr {$core_y1 - [sram_height $out_q_ram]}] R0
set resid_x [expr {$core_x1 - [sram_width $resid_ram]}]
place_sram $resid_ram $resid_x [expr {$core_y1 - [sram_height $resid_ram]}] R0

set north_gap [expr {$resid_x - ($out_q_x + [sram_width $out_q_ram])}]
if {$north_gap < 40} {
  error "floorplan: the north row leaves a channel of $north_gap um before u_resid_ram"
}

# KERNEL STORE
# Centred in the band between the rows, pins facing the MAC array below it.
set kernel_ram [dict get $srams u_kernel_ram]
set band_y0 [expr {$core_y0 + [sram_height $trace_ram0]}]
set band_y1 [expr {$core_y1 - [sram_height $out_i_ram]}]
set kernel_x [on_sites [expr {($core_x0 + $core_x1 - [sram_width $kernel_ram]) / 2.0}]]
set kernel_y [expr {($band_y0 + $band_y1 - [sram_height $kernel_ram]) / 2.0}]
set kernel_y [expr {$core_y0 + round(($kernel_y - $core_y0) / $row_height) * $row_height}]
place_sram $kernel_ram $kernel_x $kernel_y R0
