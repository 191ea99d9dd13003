# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# LIMITS
set reach 150.0         ;# um from a row position or a listed register to the nearest cluster
set revision_reach 10.0 ;# um from a revision tie cell to its spare
set step 10.0           ;# um between row samples

set spare_masters {
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  mux2 sg13g2_mux2_1
  a21o sg13g2_a21o_1
  buf sg13g2_buf_1
  sdff sg13g2_sdfrbpq_1
  tie sg13g2_tielo
}
set register_groups {
  lane_a_capture {u_lane_a_rx.rise_capture* u_lane_a_rx.fall_capture*}
  lane_b_capture {u_lane_b_rx.rise_capture* u_lane_b_rx.fall_capture*}
  pass_through {u_pt_pipe.*}
}

set failures 0
set out [open $::env(REPORT) w]
puts $out "spare cells of [file tail $::env(DEF)]"
proc fail {text} {
  puts $::out "FAIL $text"
  incr ::failures
}

# The DEF escapes the brackets of bus names, and the report leaves them plain.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc find_cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc signal_pins {inst direction} {
  return [lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} {
      continue
    }
    set iterm
  }]
}

# Pins on the net of an output, other than the output itself
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# CELLS
set clusters [dict create]
set counts [dict create]
set registers [dict create]
set srams {}
set logic_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$type eq "BLOCK"} {
    set box [$inst getBBox]
    lappend srams [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    continue
  }
  if {[string match spare_* $name]} {
    if {![regexp {^spare_x([0-9]{2})_y([0-9]{2})_(inv0|inv1|nand2|nor2|mux2|a21o|buf|sdff|tie[0-9]+)$} $name -> column row kind]} {
      fail "name $name: not the name of a spare cell"
      continue
    }
    regsub {^tie[0-9]+$} $kind tie kind
    dict lappend clusters x${column}_y${row} [list $inst $kind]
    dict incr counts [list $kind $master]
    if {$master ne [dict get $spare_masters $kind]} {
      fail "master $name: $master, not [dict get $spare_masters $kind]"
    }
    continue
  }
  foreach {group patterns} $register_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [is_register $inst]} {
        dict lappend registers $group $inst
        break
      }
    }
  }
  if {$type eq "CORE" && ![string match *.u_revision.*u_spare $name]
      && ![regexp {^sg13g2_(tiehi|tielo|buf_|dlygate)} $master]} {
    incr logic_cells
  }
}

puts $out [format "%-6s %-18s %6s" kind master cells]
set spare_cells 0
set tie_cells 0
foreach key [lsort -dictionary [dict keys $counts]] {
  lassign $key kind master
  puts $out [format "%-6s %-18s %6d" $kind $master [dict get $counts $key]]
  if {$kind eq "tie"} {
    incr tie_cells [dict get $counts $key]
  } else {
    incr spare_cells [dict get $counts $key]
  }
}
if {[dict size $clusters] == 0} {
  fail "clusters: no spare cell in the layout"
}

# CLUSTERS
# A cluster stands at the middle of the box around its cells.
set places {}
puts $out [format "%-8s %8s %8s %6s %5s" cluster x_um y_um spares ties]
foreach cluster [lsort [dict keys $clusters]] {
  set kinds {}
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach member [dict get $clusters $cluster] {
    lassign $member inst kind
    lappend kinds $kind
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lappend places $cluster $x $y
  set ties [llength [lsearch -all $kinds tie]]
  puts $out [format "%-8s %8.1f %8.1f %6d %5d" $cluster $x $y [expr {[llength $kinds] - $ties}] $ties]
  foreach kind [dict keys $spare_masters] {
    if {$kind ni $kinds} {
      fail "cluster $cluster: no $kind"
    }
  }
}

# SPARE USE
# A spare is free while its inputs sit on the ties of its own cluster and its output is open. Once
# its output drives a net it is used, and it may keep some inputs on that tie, as a MUX2 serving as
# an AND keeps A0 low.
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend found [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found "port [plain [$bterm getName]]"
    }
  }
  return $found
}

set groups {inv nand2 nor2 mux2 a21o buf sdff}
set free [dict create]
set used [dict create]
foreach group $groups {
  dict set free $group {}
  dict set used $group 0
}
set used_lines {}
foreach cluster [lsort [dict keys $clusters]] {
  foreach member [dict get $clusters $cluster] {
    lassign $member inst kind
    if {$kind eq "tie"} {
      continue
    }
    regsub {^inv[01]$} $kind inv group
    set name [$inst getName]
    set inputs {}
    set loose {}
    set pins [lmap iterm [signal_pins $inst INPUT] {list [[$iterm getMTerm] getName] $iterm}]
    foreach pair [lsort -index 0 -dictionary $pins] {
      lassign $pair pin iterm
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "input $name/$pin: open"
        lappend inputs "$pin open"
        lappend loose "$pin open"
        continue
      }
      set net_name [plain [$net getName]]
      set sources [drivers $net]
      if {[llength $sources] == 1 && [regexp {^spare_(x[0-9]{2}_y[0-9]{2})_tie[0-9]+/} [lindex $sources 0] -> owner]} {
        if {$owner eq $cluster} {
          lappend inputs "$pin <- $net_name (tie)"
          continue
        }
        fail "input $name/$pin: on $net_name, a tie of cluster $owner"
      } elseif {[llength $sources] == 0} {
        fail "input $name/$pin: on $net_name, which nothing drives"
      } elseif {[llength $sources] > 1} {
        fail "input $name/$pin: on $net_name, which [join $sources { and }] drive"
      }
      lappend inputs "$pin <- $net_name"
      lappend loose "$pin <- $net_name"
    }

    set output [lindex [signal_pins $inst OUTPUT] 0]
    set pin [[$output getMTerm] getName]
    if {[loads $output] == 0} {
      if {[llength $loose] > 0} {
        fail "half-wired $name: $pin open, [join $loose {, }]"
      } else {
        dict lappend free $group $cluster
      }
      continue
    }
    dict incr used $group
    set net_name [plain [[$output getNet] getName]]
    set others [lsearch -all -inline -not -exact [drivers [$output getNet]] $name/$pin]
    if {[llength $others] > 0} {
      fail "output $name/$pin: short on $net_name with [join $others {, }]"
    }
    lappend used_lines "used $name [[$inst getMaster] getName]: $pin -> $net_name, [join $inputs {, }]"
  }
}

if {[llength $used_lines] == 0} {
  puts $out "used spares: none"
}
foreach line $used_lines {
  puts $out $line
}

# USED FLIP-FLOPS
# A used spare flip-flop must take the nearest ungated leaf of its domain's tree with at most 8
# loads and no lane capture register, the reset net of other registers of that domain, a scan
# enable net, and a scan link from and to registers of the same domain.
proc clock_domain {net} {
  if {$net ne "NULL" && [regexp {^clknet_leaf_[0-9]+_(core_clk|lane_a_clk|lane_b_clk)_tree$} [$net getName] -> domain]} {
    return $domain
  }
  return ""
}

proc register_pins {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [is_register [$iterm getInst]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# The register behind or ahead of a scan link, through the buffers and inverters of the link
proc scan_neighbour {net direction depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$direction eq "from" && [$iterm isOutputSignal] && [is_register $inst] && $pin eq "Q"} {
      return $inst
    }
    if {$direction eq "to" && $pin eq "SCD"} {
      return $inst
    }
  }
  if {$depth >= 10} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      continue
    }
    set wanted [expr {$direction eq "from" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
    if {!$wanted} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}
          && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        set found [scan_neighbour [$other getNet] $direction [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

foreach cluster [lsort [dict keys $clusters]] {
  foreach member [dict get $clusters $cluster] {
    lassign $member inst kind
    if {$kind ne "sdff" || [loads [$inst findITerm Q]] == 0} {
      continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set domain [clock_domain $clock]
    if {$domain eq ""} {
      fail "flip-flop $name: CLK on [expr {$clock eq "NULL" ? "nothing" : [plain [$clock getName]]}], not an ungated clock leaf"
      continue
    }
    set clock_loads [llength [register_pins $clock CLK]]
    if {$clock_loads > 8} {
      fail "flip-flop $name: clock leaf [$clock getName] has $clock_loads loads, over 8"
    }
    foreach register [register_pins $clock CLK] {
      if {[regexp {^u_lane_[ab]_rx\.(rise|fall)_capture} [$register getName]]} {
        fail "flip-flop $name: clock leaf [$clock getName] clocks the lane capture register [plain [$register getName]]"
      }
    }
    set reset [[$inst findITerm RESET_B] getNet]
    set peers 0
    if {$reset ne "NULL"} {
      foreach register [register_pins $reset RESET_B] {
        if {$register ne $inst && [clock_domain [[$register findITerm CLK] getNet]] eq $domain} {
          incr peers
        }
      }
    }
    if {$peers == 0} {
      fail "flip-flop $name: RESET_B resets no other register of $domain"
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [llength [register_pins $enable SCE]] < 2} {
      fail "flip-flop $name: SCE is on no scan enable net"
    }
    set before [scan_neighbour [[$inst findITerm SCD] getNet] from 0]
    set after [scan_neighbour [[$inst findITerm Q] getNet] to 0]
    foreach {side register} [list "scan in" $before "scan out" $after] {
      if {$register eq "" || [clock_domain [[$register findITerm CLK] getNet]] ne $domain} {
        fail "flip-flop $name: $side is not a register of $domain"
      }
    }
    if {$before ne "" && $after ne ""} {
      puts $out [format "flip-flop %s: %s leaf %s with %d loads, reset shared with %d registers, scan from %s to %s" \
                 $name $domain [$clock getName] $clock_loads $peers [plain [$before getName]] [plain [$after getName]]]
    }
  }
}

# DISTANCES
# Straight-line distance to the middle of the nearest of the clusters given with their places
proc nearest {places x y} {
  set best 1e18
  set best_cluster none
  foreach {cluster cx cy} $places {
    set squared [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$squared < $best} {
      set best $squared
      set best_cluster $cluster
    }
  }
  return [list [expr {sqrt($best)}] $best_cluster]
}

proc under_sram {x y} {
  foreach box $::srams {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Kinds whose free cells stand in the same clusters share one search.
set place_of [dict create]
foreach {cluster x y} $places {
  dict set place_of $cluster [list $cluster $x $y]
}
set all_clusters [lsort [dict keys $place_of]]
set searches [dict create]
foreach group $groups {
  dict lappend searches [lsort -unique [dict get $free $group]] $group
}
foreach key [dict keys $searches] {
  set search_places($key) [concat {*}[lmap cluster $key {dict get $place_of $cluster}]]
  set search_worst($key) -1.0
  set search_uncovered($key) 0
}

# ROW COVER
# Each row is sampled along its middle line, every step and at its end, and measured to the nearest
# cluster and to the nearest free cell of each kind. Without a cluster there is nothing to measure,
# and the cluster count has failed already.
set worst -1.0
set samples 0
set rows 0
set uncovered 0
foreach row [expr {[llength $places] ? [$block getRows] : {}}] {
  incr rows
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set count [expr {int(ceil(($x1 - $x0) / $step))}]
  for {set index 0} {$index <= $count} {incr index} {
    set x [expr {min($x0 + $index * $step, $x1)}]
    if {[under_sram $x $y]} {
      continue
    }
    incr samples
    lassign [nearest $places $x $y] distance cluster
    if {$distance > $reach} {
      incr uncovered
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_place [format "(%.1f, %.1f)" $x $y]
      set worst_cluster $cluster
    }
    foreach key [dict keys $searches] {
      if {$key eq $all_clusters} {
        set search_distance $distance
        set search_cluster $cluster
      } elseif {[llength $key] > 0} {
        lassign [nearest $search_places($key) $x $y] search_distance search_cluster
      } else {
        continue
      }
      if {$search_distance > $reach} {
        incr search_uncovered($key)
      }
      if {$search_distance > $search_worst($key)} {
        set search_worst($key) $search_distance
        set search_place($key) [format "(%.1f, %.1f)" $x $y]
        set search_cluster_of($key) $search_cluster
      }
    }
  }
}
if {$samples > 0} {
  puts $out [format "rows: %d positions on %d rows, every %.0f um, largest distance %.1f um at %s, to %s" \
             $samples $rows $step $worst $worst_place $worst_cluster]
  if {$worst > $reach} {
    fail [format "rows: %s is %.1f um from the nearest cluster %s, over %.0f um (%d of the positions)" \
          $worst_place $worst $worst_cluster $reach $uncovered]
  }
} elseif {[llength $places] > 0} {
  fail "rows: no row position sampled"
}

# FREE SPARES
# A kind whose free cells stand past the reach only warns, since the reach binds the clusters and not
# what a change has left in them.
puts $out [format "%-6s %5s %5s %10s %-18s %s" kind free used largest_um position cluster]
set warnings {}
foreach group $groups {
  set key [lsort -unique [dict get $free $group]]
  if {$samples == 0 || [llength $key] == 0} {
    puts $out [format "%-6s %5d %5d %10s %-18s %s" $group [llength [dict get $free $group]] [dict get $used $group] - - -]
    if {[llength $key] == 0} {
      lappend warnings "WARN free $group: none left in any cluster"
    }
    continue
  }
  puts $out [format "%-6s %5d %5d %10.1f %-18s %s" $group [llength [dict get $free $group]] [dict get $used $group] \
             $search_worst($key) $search_place($key) $search_cluster_of($key)]
  if {$search_worst($key) > $reach} {
    lappend warnings [format "WARN free %s: %s is %.1f um from the nearest free %s in %s, over %.0f um (%d of the positions)" \
                      $group $search_place($key) $search_worst($key) $group $search_cluster_of($key) $reach \
                      $search_uncovered($key)]
  }
}
foreach line $warnings {
  puts $out $line
}

# REGISTERS
set register_worst {}
foreach group [expr {[llength $places] ? [dict keys $register_groups] : {}}] {
  if {![dict exists $registers $group]} {
    fail "registers $group: none found"
    continue
  }
  set group_worst -1.0
  foreach inst [dict get $registers $group] {
    lassign [center $inst] x y
    lassign [nearest $places $x $y] distance cluster
    set name [plain [$inst getName]]
    if {$distance > $reach} {
      fail [format "register %s: %.1f um from the nearest cluster %s, over %.0f um" $name $distance $cluster $reach]
    }
    if {$distance > $group_worst} {
      set group_worst $distance
      set group_line [format "%s at (%.1f, %.1f), to %s" $name $x $y $cluster]
    }
  }
  puts $out [format "%s: %d registers, largest distance %.1f um, %s" \
             $group [llength [dict get $registers $group]] $group_worst $group_line]
  lappend register_worst $group_worst
}

# REVISION BITS
# Each bit has a tie cell and, beside it, a spare tie cell of the other polarity. A metal-only change
# steps the bit by moving its net from one to the other, so exactly one of the two drives the bit's
# read data register through logic, and the other stays open.
proc reached_registers {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
          lappend found [$inst getName]/[[$iterm getMTerm] getName]
          continue
        }
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        foreach output [signal_pins $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set revision 0
set unread {}
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix u_reg_if.u_revision.g_bit\[$bit\]
  set tie [find_cell $prefix.g_tie.u_cell]
  set spare [find_cell $prefix.u_spare]
  set cells {}
  foreach {role inst name} [list "tie cell" $tie $prefix.g_tie.u_cell spare $spare $prefix.u_spare] {
    if {$inst eq "NULL"} {
      fail "revision bit $bit: no $role $name"
    } else {
      lappend cells $role $inst
    }
  }
  if {$tie eq "NULL"} {
    lappend unread $bit
    continue
  }
  set master [[$tie getMaster] getName]
  switch $master {
    sg13g2_tiehi { set other sg13g2_tielo }
    sg13g2_tielo { set other sg13g2_tiehi }
    default {
      fail "revision bit $bit: the tie cell is a $master"
      lappend unread $bit
      continue
    }
  }
  lassign [center $tie] x y
  set place [format "tie cell %s at (%.1f, %.1f)" $master $x $y]
  if {$spare ne "NULL"} {
    set spare_master [[$spare getMaster] getName]
    if {$spare_master ne $other} {
      fail "revision bit $bit: the spare is a $spare_master, not a $other"
    }
    lassign [center $spare] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance > $revision_reach} {
      fail [format "revision bit %d: the spare stands %.1f um from the tie cell, over %.0f um" $bit $distance $revision_reach]
    }
    append place [format ", spare %s %.1f um from it" $spare_master $distance]
  }

  # Driving cell
  set driving {}
  foreach {role inst} $cells {
    set output [lindex [signal_pins $inst OUTPUT] 0]
    if {$output ne "" && [loads $output] > 0} {
      lappend driving $role $inst [$output getNet]
    }
  }
  if {[llength $driving] == 0} {
    fail "revision bit $bit: neither the tie cell nor its spare drives the bit"
    lappend unread $bit
    puts $out "revision bit $bit: no driver, $place"
    continue
  }
  if {[llength $driving] > 3} {
    set nets [lsort -unique [lmap {role inst net} $driving {plain [$net getName]}]]
    fail "revision bit $bit: both the tie cell and its spare drive, on [join $nets { and }]"
    lappend unread $bit
    puts $out "revision bit $bit: two drivers, $place"
    continue
  }
  lassign $driving role inst net
  set driver_master [[$inst getMaster] getName]
  switch $driver_master {
    sg13g2_tiehi {
      set value 1
      set revision [expr {$revision | (1 << $bit)}]
    }
    sg13g2_tielo {
      set value 0
    }
    default {
      set value ?
      lappend unread $bit
    }
  }
  set reached [reached_registers $net]
  set target ""
  foreach pin $reached {
    set pin [plain $pin]
    if {[string first "u_reg_if.reg_rdata\[$bit\]" $pin] == 0 && [string match */D $pin]} {
      set target $pin
    }
  }
  if {$target eq ""} {
    fail "revision bit $bit: the $role does not reach u_reg_if.reg_rdata\[$bit\] (reaches [llength $reached] register pins)"
    lappend unread $bit
  }
  puts $out "revision bit $bit: $value from the $role, [plain [$net getName]] to\
             [expr {$target eq "" ? "nothing" : [plain [lindex [split $target /] 0]]}], $place"
}
if {[llength $unread] == 0} {
  puts $out [format "revision byte 0x%02X from the cells that drive the bits" $revision]
  if {[info exists ::env(REVISION)] && $revision != $::env(REVISION)} {
    fail [format "revision byte: 0x%02X, not the release's 0x%02X" $revision $::env(REVISION)]
  }
} else {
  puts $out "revision byte not read, no single driver that reaches the register for bits [join [lsort -unique $unread] {, }]"
}

# SUMMARY
set used_cells [tcl::mathop::+ {*}[dict values $used]]
set free_cells [tcl::mathop::+ {*}[lmap group $groups {llength [dict get $free $group]}]]
puts $out [format "spare cells: %d clusters, %d spares (%d used, %d free) and %d tie cells, %.2f%% of %d logic cells (%.2f%% with the ties)" \
           [dict size $clusters] $spare_cells $used_cells $free_cells $tie_cells [expr {100.0 * $spare_cells / max($logic_cells, 1)}] \
           $logic_cells [expr {100.0 * ($spare_cells + $tie_cells) / max($logic_cells, 1)}]]
puts $out "logic cells: standard cells other than buffers, delay cells, tie cells, fill, decap, antenna diodes and spares"
close $out

if {$failures > 0} {
  puts "check spares: $failures failures, see $::env(REPORT)"
  exit 1
}
puts [format "check spares: %d clusters, %d spares used and %d free, row positions within %.1f um and registers within %.1f um of a cluster, revision 0x%02X" \
      [dict size $clusters] $used_cells $free_cells $worst [tcl::mathfunc::max {*}$register_worst] $revision]
