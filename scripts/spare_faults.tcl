# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach 150.0

# CLUSTERS
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(x[0-9]{2}_y[0-9]{2})_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] < 6} {
  error "spare faults: [dict size $clusters] spare clusters, too few to plant the faults"
}
set places [dict create]
foreach cluster [dict keys $clusters] {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst [dict get $clusters $cluster] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  }
  dict set places $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc find_spare {cluster kind} {
  set inst [$::block findInst spare_${cluster}_$kind]
  if {$inst eq "NULL"} {
    error "spare faults: no spare_${cluster}_$kind"
  }
  return $inst
}

proc find_revision_cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "spare faults: no $name"
  }
  return $inst
}

# HOLE
# The cluster farthest from its nearest neighbour is deleted. Its own place, which is on a row, is
# then that far from any cluster. The 10 um margin covers the row samples of the check, which
# need not fall on that place.
set hole_distance 0.0
foreach cluster [dict keys $places] {
  lassign [dict get $places $cluster] x y
  set nearest 1e9
  foreach other [dict keys $places] {
    if {$other ne $cluster} {
      lassign [dict get $places $other] other_x other_y
      set nearest [expr {min($nearest, hypot($other_x - $x, $other_y - $y))}]
    }
  }
  if {$nearest > $hole_distance} {
    set hole_distance $nearest
    set hole $cluster
  }
}
if {$hole_distance <= $reach + 10.0} {
  error "spare faults: no cluster leaves a hole over $reach um"
}
foreach inst [dict get $clusters $hole] {
  odb::dbInst_destroy $inst
}
puts [format "planted: cluster %s deleted, %.1f um from its nearest neighbour" $hole $hole_distance]

# CLUSTER FAULTS
# One fault a cluster, in clusters other than the deleted one. Clusters that a metal-only change has
# used are passed over, so that each fault stands alone.
proc untouched {cells cluster} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![string match spare_${cluster}_tie* [$inst getName]]} {
          return 0
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
            || ![string match spare_${cluster}_tie* [[[$net getFirstOutput] getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

set others {}
foreach cluster [lsort [dict keys $clusters]] {
  if {$cluster ne $hole && [untouched [dict get $clusters $cluster] $cluster]} {
    lappend others $cluster
  }
}
if {[llength $others] < 6} {
  error "spare faults: [llength $others] untouched spare clusters, too few to plant the faults"
}

set cluster [lindex $others 0]
odb::dbInst_destroy [find_spare $cluster mux2]
puts "planted: $cluster without its mux2"

set cluster [lindex $others 1]
set inst [find_spare $cluster nand2]
$inst swapMaster [$db findMaster sg13g2_nand2_2]
puts "planted: spare_${cluster}_nand2 made a sg13g2_nand2_2"

set cluster [lindex $others 2]
[[find_spare $cluster a21o] findITerm B1] disconnect
puts "planted: spare_${cluster}_a21o/B1 cut from its tie cell"

set cluster [lindex $others 3]
set net [$block findNet {lane_a_data[0]}]
if {$net eq "NULL"} {
  error "spare faults: no net lane_a_data\[0\]"
}
[[find_spare $cluster buf] findITerm X] connect $net
puts "planted: spare_${cluster}_buf/X wired to lane_a_data\[0\]"

set cluster [lindex $others 4]
set net [$block findNet {lane_b_data[0]}]
if {$net eq "NULL"} {
  error "spare faults: no net lane_b_data\[0\]"
}
set iterm [[find_spare $cluster nor2] findITerm B]
$iterm disconnect
$iterm connect $net
puts "planted: spare_${cluster}_nor2/B moved from its tie cell to lane_b_data\[0\], its output left open"

set cluster [lindex $others 5]
set net [odb::dbNet_create $block spare_fault_q]
[[find_spare $cluster sdff] findITerm Q] connect $net
set iterm [[find_spare $cluster buf] findITerm A]
$iterm disconnect
$iterm connect $net
puts "planted: spare_${cluster}_sdff/Q wired to its cluster's buffer, its clock, reset and scan pins left on the tie"

# REVISION SPARE
# The spare of bit 3 is set 30 um beside its tie cell, whatever its place was.
set tie [find_revision_cell {u_reg_if.u_revision.g_bit[3].g_tie.u_cell}]
set spare [find_revision_cell {u_reg_if.u_revision.g_bit[3].u_spare}]
lassign [$tie getLocation] x y
$spare setPlacementStatus PLACED
$spare setOrient [$tie getOrient]
$spare setLocation [expr {$x + int(30 * $dbu)}] $y
puts "planted: the spare of revision bit 3 set 30 um from its tie cell"

# REVISION DRIVERS
# Bit 5 gets its open cell wired onto the bit's net beside the driving one, and bit 6 loses its
# driver.
proc revision_outputs {bit} {
  set outputs {}
  foreach name [list "u_reg_if.u_revision.g_bit\[$bit\].g_tie.u_cell" "u_reg_if.u_revision.g_bit\[$bit\].u_spare"] {
    foreach iterm [[find_revision_cell $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
  }
  set driving [lmap iterm $outputs {
    if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
      continue
    }
    set iterm
  }]
  if {[llength $outputs] != 2 || [llength $driving] != 1} {
    error "spare faults: revision bit $bit has no single driver to start from"
  }
  set open [lsearch -inline -not -exact $outputs [lindex $driving 0]]
  return [list [lindex $driving 0] $open]
}

lassign [revision_outputs 5] driving open
$open connect [$driving getNet]
puts "planted: both cells of revision bit 5 drive its net"

lassign [revision_outputs 6] driving open
$driving disconnect
puts "planted: the driver of revision bit 6 cut from its net"

write_def $::env(BAD_DEF)
