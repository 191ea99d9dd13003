# SPARE CELLS
# The spare clusters and the revision tie spares, as release 1.1 placed them on its routed layout.
# The functional change of 1.1 (functional.tcl) and the layout of the 133 MHz grade, before its
# clock tree, both call these procedures on the open database. Every cell made here goes through
# spares::new_inst and every net through spares::new_net, which call the caller's on_inst and on_net
# commands, so the caller can count them among its own additions.
#
# Clusters stand on a grid of about 180 um over the core, the outer ones about 55 um from the core
# edge, so no row position lies more than about 130 um from one. A grid point under an SRAM or its
# halo moves to just outside the blockage, so the rows along every macro keep a cluster nearby.
# Each cluster holds two inverters, a NAND2, a NOR2, a MUX2, an a21o, a buffer and a scan
# flip-flop, with three tie-low cells of six inputs each, so every tie net keeps within the fanout
# limit of 8. Every spare is fixed against repair (do-not-touch), and its inputs are tied.

namespace eval spares {
  variable kinds {
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    mux2 sg13g2_mux2_1 a21o sg13g2_a21o_1 buf sg13g2_buf_1 sdff sg13g2_sdfrbpq_1
  }
  variable pitch_um 180
  variable hole_um 140
  variable holes_max 5
  variable insts {}
  variable clusters {}
  variable columns 0
  variable on_inst {}
  variable on_net {}
}

proc spares::block {} {
  return [ord::get_db_block]
}

proc spares::dbu {} {
  return [[spares::block] getDbUnitsPerMicron]
}

proc spares::new_inst {master_name name} {
  variable on_inst
  set block [spares::block]
  if {[$block findInst $name] ne "NULL"} {
    error "spares: instance $name already stands in the layout"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$on_inst ne ""} {
    {*}$on_inst $inst
  }
  return $inst
}

proc spares::new_net {name} {
  variable on_net
  set block [spares::block]
  if {[$block findNet $name] ne "NULL"} {
    error "spares: net $name already stands in the layout"
  }
  set net [odb::dbNet_create $block $name]
  if {$on_net ne ""} {
    {*}$on_net $net
  }
  return $net
}

proc spares::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REVISION SPARES
# Each revision tie cell gets a spare of the other polarity beside it, so a metal-only change can
# step the bit by moving its net from one to the other. The spare takes the tie's name with
# u_spare in the place of g_tie.u_cell, and connects to nothing.
proc spares::revision_spare {tie} {
  set name [$tie getName]
  if {![regsub {\.g_tie\.u_cell$} $name .u_spare spare_name]} {
    error "spares: $name is not a revision tie cell"
  }
  switch [[$tie getMaster] getName] {
    sg13g2_tiehi { set other sg13g2_tielo }
    sg13g2_tielo { set other sg13g2_tiehi }
    default { error "spares: $name is a [[$tie getMaster] getName], not a tie cell" }
  }
  return [spares::new_inst $other $spare_name]
}

# A spare connects to nothing, so a placer has no pull on it: it stands beside its tie.
proc spares::beside_ties {pairs} {
  foreach pair $pairs {
    lassign $pair tie spare
    lassign [$tie getLocation] x y
    $spare setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
  }
}

# The legalizer can part a revision spare from its tie, so each spare is legalized again beside
# its tie with every other cell locked.
proc spares::relegalize_revision {pairs} {
  set held {}
  foreach inst [[spares::block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach pair $pairs {
    lassign $pair tie spare
    lassign [$tie getLocation] x y
    $spare setPlacementStatus PLACED
    $spare setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# CLUSTERS
proc spares::blocked {} {
  set block [spares::block]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $blocked
}

proc spares::outside_blockages {blocked x y} {
  set core [[spares::block] getCoreArea]
  set step [expr {5 * [spares::dbu]}]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
                    [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]]
    set best ""
    foreach move $moves {
      lassign $move mx my
      if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} {
        continue
      }
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $mx $my]
      }
    }
    if {$best ne ""} {
      return [spares::outside_blockages $blocked [lindex $best 1] [lindex $best 2]]
    }
  }
  return [list $x $y]
}

proc spares::cluster {prefix x y} {
  variable kinds
  variable insts
  variable clusters
  set members {}
  set ties {}
  foreach index {0 1 2} {
    set tie [spares::new_inst sg13g2_tielo ${prefix}_tie$index]
    set net [spares::new_net ${prefix}_tie${index}_net]
    [$tie findITerm L_LO] connect $net
    lappend ties $net
    lappend members $tie
  }
  set inputs 0
  foreach {kind cell_master} $kinds {
    set inst [spares::new_inst $cell_master ${prefix}_$kind]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect [lindex $ties [expr {$inputs / 6}]]
        incr inputs
      }
    }
    lappend members $inst
  }
  set offset 0
  foreach inst $members {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr offset [[$inst getMaster] getWidth]
  }
  lappend clusters $members
  set insts [concat $insts $members]
}

# The grid of clusters over the core, unlegalized.
proc spares::grid {} {
  variable pitch_um
  variable columns
  set core [[spares::block] getCoreArea]
  set pitch [expr {$pitch_um * [spares::dbu]}]
  set blocked [spares::blocked]
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
  set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + int(($column + 0.3) * ([$core xMax] - [$core xMin]) / ($columns - 0.4))}]
      set y [expr {[$core yMin] + int(($row + 0.3) * ([$core yMax] - [$core yMin]) / ($rows - 0.4))}]
      lassign [spares::outside_blockages $blocked $x $y] x y
      spares::cluster [format "spare_x%02d_y%02d" $column $row] $x $y
    }
  }
}

# SPARE COVER
# Where the legalizer moved a cluster away from its grid point, a row position can end up over
# 140 um from every cluster. Such a hole gets a cluster of its own, up to five times.
proc spares::cluster_centers {} {
  variable clusters
  return [lmap members $clusters {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [spares::center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }]
}

proc spares::worst_hole {} {
  set block [spares::block]
  set dbu [spares::dbu]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set centers [spares::cluster_centers]
  set worst {0 0 0}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {20 * $dbu}]} {
      set under 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set under 1
          break
        }
      }
      if {$under} {
        continue
      }
      set nearest inf
      foreach point $centers {
        lassign $point cx cy
        set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}

# Legalizes the clusters alone: every other placed cell is locked where it stands.
proc spares::legalize_added {} {
  set held {}
  foreach inst [[spares::block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match "spare_*" [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Fills the holes and reports the cover.
proc spares::fill_holes {} {
  variable columns
  variable hole_um
  variable holes_max
  variable insts
  variable clusters
  set dbu [spares::dbu]
  set filled 0
  lassign [spares::worst_hole] distance x y
  while {$distance > $hole_um * $dbu && $filled < $holes_max} {
    spares::cluster [format "spare_x%02d_y%02d" [expr {$columns + $filled}] 0] [expr {int($x)}] [expr {int($y)}]
    spares::legalize_added
    incr filled
    lassign [spares::worst_hole] distance x y
  }
  puts [format "eco: %d spare cells in %d clusters, %d of them filling holes; the farthest row position %.0f um from one" \
          [llength $insts] [llength $clusters] $filled [expr {$distance / double($dbu)}]]
}
