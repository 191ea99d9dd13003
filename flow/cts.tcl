proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Places a cell with its lower left corner on the site nearest (x, y), in the row's orientation,
# and fixes it, so the detailed placer moves its neighbours instead.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [microns [$box yMin]]
    if {[microns [$box xMin]] > $x || [microns [$box xMax]] < $x} {
      continue
    }
    if {abs($row_y - $y) < $best_distance} {
      set best $row
      set best_distance [expr {abs($row_y - $y)}]
    }
  }
  if {$best eq ""} {
    error "cts: no row under ($x, $y) for [$inst getName]"
  }
  set box [$best getBBox]
  set site [microns [[$best getSite] getWidth]]
  set row_x0 [microns [$box xMin]]
  set width [microns [[$inst getMaster] getWidth]]
  set x [expr {$row_x0 + round(($x - $row_x0) / $site) * $site}]
  set x [expr {min($x, [microns [$box xMax]] - $width)}]
  $inst setOrient [$best getOrient]
  $inst setLocation [dbu $x] [$box yMin]
  $inst setPlacementStatus FIRM
}

proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cts: cannot create $name"
  }
  return $inst
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cts: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

proc pin_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]
set row_height 3.78
set structure_cells {}
set structure_nets {}

# SRAM CLOCK PINS
# The tree builder hangs macros on a tree of their own, clocked well before the flops. They
# come off the core clock here and go back onto the register tree after it is built.
set core_mux [$block findInst u_core_clk_mux.u_cell]
set core_clock [[$core_mux findITerm X] getNet]
set ::pnc_sram_clock_pins {}
foreach iterm [$core_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::pnc_sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::pnc_sram_clock_pins] SRAM clock pins taken off [$core_clock getName]"

# CORE CLOCK TRUNK
# The multiplexer sits over the pin in the south channel. The die centre lies inside the
# kernel store, so the tree starts just below its pin-edge halo, on the centre line.
set core_pin_x [pin_x core_clk]
place_fixed $core_mux [expr {$core_pin_x - 2.64}] $core_y0
lappend structure_cells $core_mux

set kernel [[$block findInst u_kernel_ram.u_sram] getBBox]
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set root_y [expr {[microns [$kernel yMin]] - 40 - 2 * $row_height}]
set trunk_points [list \
  [list [expr {$core_pin_x - 3.1}] 180.0] \
  [list [expr {($core_pin_x + $centre_x) / 2}] [expr {(180.0 + $root_y) / 2}]] \
  [list [expr {$centre_x - 6.0}] $root_y]]

set net [new_net core_clk_trunk_0]
set tree_net [new_net core_clk_tree]
move_loads $core_clock $tree_net
[$core_mux findITerm X] disconnect
[$core_mux findITerm X] connect $net
odb::dbNet_destroy $core_clock
lappend structure_nets $net
set index 0
foreach point $trunk_points {
  set buffer [new_cell sg13g2_buf_16 core_clk_trunk_buf_$index]
  place_fixed $buffer {*}$point
  [$buffer findITerm A] connect $net
  incr index
  if {$index < [llength $trunk_points]} {
    set net [new_net core_clk_trunk_$index]
    lappend structure_nets $net
  } else {
    set net $tree_net
  }
  [$buffer findITerm X] connect $net
  lappend structure_cells $buffer
}
puts "cts: core_clk trunk of [llength $trunk_points] buffers, tree from ([format %.1f [lindex $trunk_points end 0]], [format %.1f $root_y])"

# LANE CAPTURE CLUSTERS
# Over each lane's pins: the clock multiplexer over the clock pin and one input buffer over
# each data pin, then six rows, each holding one bit's rising flop, a buffer and its falling flop.
# The outer pins feed the lower rows, so every data pin is about as far from its pair of flops.
# The multiplexer drives a buffer for the six rising flops, the inverter that synthesis made for
# the six falling flops, and the root of the lane's small tree.
set tree_nets [list core_clk_tree]
foreach lane {a b} {
  set mux [$block findInst u_lane_${lane}_clk_mux.u_cell]
  set lane_clock [[$mux findITerm X] getNet]
  set clock_x [pin_x lane_${lane}_clk]

  set flops {}
  set inverter ""
  foreach iterm [$lane_clock getITerms] {
    set inst [$iterm getInst]
    if {[regexp "^u_lane_${lane}_rx\\.rise_capture\\\[(\\d)\\\]" [plain_name $inst] -> bit]} {
      dict set flops rise $bit $inst
    } elseif {[regexp {^sg13g2_(inv|clkinv)} [[$inst getMaster] getName]]} {
      set falling_net [[$inst getFirstOutput] getNet]
      foreach load [$falling_net getITerms] {
        if {[regexp "^u_lane_${lane}_rx\\.fall_capture\\\[(\\d)\\\]" [plain_name [$load getInst]] -> bit]} {
          dict set flops fall $bit [$load getInst]
          set inverter $inst
        }
      }
    }
  }
  if {$inverter eq "" || [dict size [dict get $flops rise]] != 6 || [dict size [dict get $flops fall]] != 6} {
    error "cts: lane $lane capture flops or their inverter not found on [$lane_clock getName]"
  }
  if {[llength [[[$inverter getFirstOutput] getNet] getITerms]] != 7} {
    error "cts: the lane $lane inverter drives more than the six falling flops"
  }

  # Clock branches
  place_fixed $mux [expr {$clock_x - 2.64}] $core_y0
  set root_net [new_net lane_${lane}_clk_root]
  set rising_net [new_net lane_${lane}_clk_rise]
  set rest_net [new_net lane_${lane}_clk_tree]
  move_loads $lane_clock $rest_net
  [$mux findITerm X] disconnect
  [$mux findITerm X] connect $root_net
  odb::dbNet_destroy $lane_clock

  set rising_buffer [new_cell sg13g2_buf_2 lane_${lane}_clk_rise_buf]
  [$rising_buffer findITerm A] connect $root_net
  [$rising_buffer findITerm X] connect $rising_net
  foreach bit {0 1 2 3 4 5} {
    set clk [[dict get $flops rise $bit] findITerm CLK]
    $clk disconnect
    $clk connect $rising_net
  }
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $root_net
  set tree_buffer [new_cell sg13g2_buf_4 lane_${lane}_clk_tree_buf]
  [$tree_buffer findITerm A] connect $root_net
  [$tree_buffer findITerm X] connect $rest_net

  # In shift mode the lane trees would clock their registers about a nanosecond before the core
  # tree, which breaks hold across the FIFOs and puts the capture flops far from the scan clock's
  # mean arrival. Two delay cells ahead of the multiplexer's scan input make up the difference at
  # both corners, and leave the functional clock alone.
  set scan_input [$mux findITerm A1]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  set index 0
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1} {
    set delay [new_cell $master lane_${lane}_scan_delay_$index]
    set delayed [odb::dbNet_create $block lane_${lane}_scan_clk_$index]
    [$delay findITerm A] connect $scan_net
    [$delay findITerm X] connect $delayed
    $delay setLocation [dbu [expr {$clock_x - 20.0 - 6.0 * $index}]] [dbu [expr {$core_y0 + $row_height}]]
    $delay setPlacementStatus PLACED
    lappend structure_cells $delay
    lappend structure_nets $delayed
    set scan_net $delayed
    incr index
  }
  $scan_input connect $scan_net

  place_fixed $rising_buffer [expr {$clock_x - 2.64 - 2.4 - 0.48}] [expr {$core_y0 + $row_height}]
  place_fixed $inverter [expr {$clock_x + 2.64 + 0.48}] [expr {$core_y0 + $row_height}]
  place_fixed $tree_buffer [expr {$clock_x + 2.64 + 0.48 + 1.92 + 0.96}] [expr {$core_y0 + $row_height}]
  lappend structure_cells $mux $rising_buffer $inverter $tree_buffer
  lappend structure_nets $root_net $rising_net [[$inverter getFirstOutput] getNet]
  lappend tree_nets [$rest_net getName]

  # Data buffers and flops
  set pin_offsets {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend pin_offsets [list $bit [expr {abs([pin_x "lane_${lane}_data\[$bit\]"] - $clock_x)}]]
  }
  set row 2
  foreach item [lsort -real -decreasing -index 1 [lsort -integer -index 0 $pin_offsets]] {
    set bit [lindex $item 0]
    set port [$block findBTerm "lane_${lane}_data\[$bit\]"]
    set data_net [$port getNet]
    set loads [$data_net getITerms]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "cts: lane_${lane}_data\[$bit\] does not feed exactly one input buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set buffered [[$buffer getFirstOutput] getNet]
    foreach edge {rise fall} {
      set d [[dict get $flops $edge $bit] findITerm D]
      if {[$d getNet] ne $buffered} {
        error "cts: the $edge flop of lane_${lane}_data\[$bit\] is not on its input buffer"
      }
    }
    if {[llength [$buffered getITerms]] != 3} {
      error "cts: the input buffer of lane_${lane}_data\[$bit\] drives more than its two flops"
    }
    set y [expr {$core_y0 + $row * $row_height}]
    set flop_width [microns [[[dict get $flops rise $bit] getMaster] getWidth]]
    set buffer_width [microns [[$buffer getMaster] getWidth]]
    place_fixed $buffer [expr {$clock_x - $buffer_width / 2}] $y
    place_fixed [dict get $flops rise $bit] [expr {$clock_x - $buffer_width / 2 - 0.48 - $flop_width}] $y
    place_fixed [dict get $flops fall $bit] [expr {$clock_x + $buffer_width / 2 + 0.48}] $y
    lappend structure_cells $buffer [dict get $flops rise $bit] [dict get $flops fall $bit]
    lappend structure_nets $buffered $data_net
    incr row
  }
  puts "cts: lane $lane capture cluster over x = [format %.2f $clock_x]"
}

# Repair and the tree builder leave the hand-built structures as they are.
foreach inst $structure_cells {
  $inst setDoNotTouch 1
}
foreach net $structure_nets {
  $net setDoNotTouch 1
}

# TREE BUILDER
# Trees start at the trunk's end and below each lane's root buffer. A listed tree leaves the nets
# behind clock gates alone, so the gated trees are built first, and the trees above then balance
# against the delay that each gate already carries.
set gated_nets {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set tree_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -repair_clock_nets]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args

# The stage copies every clock inverter out to its loads after this hook, which would leave the
# upper levels of the gated trees driving dozens of copies. Their cells are kept as built.
set queue [lmap name $gated_nets {$block findNet $name}]
set kept 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend queue [[$inst getFirstOutput] getNet]
      incr kept
    }
  }
}
puts "cts: $kept cells of the gated trees kept as built"
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $tree_args]
