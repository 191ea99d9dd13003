proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock multiplexer behind a flop and whether the flop takes the falling edge
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match "*_clk_mux.*" [$driver getName]]} {
      return [list [lindex [split [$driver getName] .] 0] $inverted]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_slgcp} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: the clock of [$flop getName] comes from no clock multiplexer"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nearest-neighbour order from a start point
proc nearest_order {flops x y} {
  set order {}
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      lassign [location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    lassign [location $flop] x y
  }
  return $order
}

# Snake through 50 um columns, west to east or east to west
proc column_order {flops eastward} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set column [expr {int($x / 50.0)}]
    lappend keyed [list [expr {$eastward ? $column : -$column}] [expr {$column % 2 ? -$y : $y}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# A chain never ends on a synchronizer's first stage (both wrappers call it stage1), nor on a flop
# that already drives a port.
proc fit_tail {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $chain $index]
    set q_net [[$flop findITerm Q] getNet]
    if {![regexp {\.stage1(\$|\\?\[|$)} [$flop getName]] && [$q_net getBTermCount] == 0} {
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  error "scan_stitch: no flop can end the chain"
}

# Buffers and ties left driving nothing are taken out
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] <= 1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$output getInst]
    if {![regexp {^sg13g2_(buf|tielo|tiehi)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  drop_dead_drivers $old
}

set block [ord::get_db_block]
set db [ord::get_db]

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the flow skips this placement. A rough one gives the
# locations that the chains are stitched by.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# FLOPS BY DOMAIN
set domains {u_lane_a_clk_mux 0 u_lane_b_clk_mux 1 u_core_clk_mux core}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_source $inst] mux inverted
  if {![dict exists $domains $mux]} {
    error "scan_stitch: [$inst getName] is clocked through $mux"
  }
  dict lappend flops [dict get $domains $mux] [list $inst $inverted]
}

# CHAIN ORDER
# Lane chains start with the falling-edge capture flops and run by nearest neighbour from the pins.
set chains {}
foreach chain {0 1} {
  set falling {}
  set rising {}
  foreach item [dict get $flops $chain] {
    lassign $item inst inverted
    if {$inverted} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set head [nearest_order $falling [microns [$pin_box xMin]] [microns [$pin_box yMin]]]
  lassign [location [lindex $head end]] x y
  dict set chains $chain [fit_tail [concat $head [nearest_order $rising $x $y]]]
}

# Core chains take six bands of equal count from the south. Each runs east through the lower half
# of its band and back west through the upper half, so it starts and ends by its pins.
set core_flops {}
foreach item [dict get $flops core] {
  lassign [location [lindex $item 0]] x y
  lappend core_flops [list $y [lindex $item 0]]
}
set core_flops [lsort -real -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 2} {$chain < 8} {incr chain} {
  set first [expr {($chain - 2) * $count / 6}]
  set last [expr {($chain - 1) * $count / 6 - 1}]
  set band {}
  foreach item [lrange $core_flops $first $last] {
    lappend band [lindex $item 1]
  }
  set middle [expr {[llength $band] / 2}]
  set outward [column_order [lrange $band 0 [expr {$middle - 1}]] 1]
  set homeward [column_order [lrange $band $middle end] 0]
  dict set chains $chain [fit_tail [concat $outward $homeward]]
}

# STITCH
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$flop findITerm Q] getNet]
  }
  drive_port "scan_out\[$chain\]" $net
  puts "scan_stitch: chain $chain holds [llength $order] flops"
}

# SCAN ENABLE TREE
# Every scan flop and clock gate takes scan_en, so it gets a tree of buffers with fanouts of
# eight or fewer, each buffer at the middle of the loads that it drives.
proc split_group {items} {
  set count [llength $items]
  if {$count <= 8} {
    return [list $items]
  }
  set groups [expr {($count + 7) / 8}]
  set first [expr {round($count * ($groups / 2) / double($groups))}]
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  return [concat [split_group [lrange $sorted 0 [expr {$first - 1}]]] [split_group [lrange $sorted $first end]]]
}

set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_2]
set loads {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [location [$iterm getInst]] $iterm]
  }
}
set level 0
set buffers 0
while {[llength $loads] > 8} {
  set next {}
  set index 0
  foreach group [split_group $loads] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    # A net named like an instance would clash with that instance in the parasitics' node names.
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
foreach item $loads {
  set iterm [lindex $item 2]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $scan_en
  }
}
puts "scan_stitch: scan_en drives $buffers buffers in $level levels"

global_connect
