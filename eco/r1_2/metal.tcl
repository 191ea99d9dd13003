# LAYOUT
# The released DEF is read in a session of its own, since the special wires below would not go
# back into the flow's database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_DEF_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(METAL_QUERY)

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name in the released layout"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name in the released layout"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc plain_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc register_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${pattern}\\\$_\[A-Z0-9_\]+_\$" [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# Every net whose pins change is recorded. Only these nets are routed again.
set changed_nets [dict create]
set added_nets [dict create]
set rewired {}

proc new_net {name} {
  global block added_nets changed_nets
  set name [db_name $name]
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name already stands in the released layout"
  }
  set net [odb::dbNet_create $block $name]
  dict set added_nets $name $net
  dict set changed_nets $name $net
  return $net
}

proc rewire {inst pin net} {
  global changed_nets rewired
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] $net
  lappend rewired [list [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [plain_name [$old getName]]}] \
                        [plain_name [$net getName]]]
}

# QUERIED NETS
# Each wanted function is taken from a net that carries it, or from the AND of two nets, in the
# polarity that the spare gates need. Where several nets carry it, the one whose driver stands
# nearest to the spare that reads it serves.
proc driver_at {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "metal: net [$net getName] has no driver"
  }
  return [center [$driver getInst]]
}

proc nearest_net {names at} {
  set best ""
  foreach name $names {
    set net [find_net [db_name $name]]
    set length [distance [driver_at $net] $at]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $net]
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lindex $best 1]
}

# SPARE CLUSTERS
# A cluster is free for the change when the cells that it gives are still on their ties.
proc spare_free {prefix kind} {
  set inst [$::block findInst ${prefix}_$kind]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "${prefix}_tie*" [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_cluster {at kinds {skip {}}} {
  set best ""
  set seen [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_x\d+_y\d+)_tie0$} [$inst getName] -> prefix] || $prefix in $skip} {
      continue
    }
    set usable 1
    foreach kind $kinds {
      if {![spare_free $prefix $kind]} {
        set usable 0
      }
    }
    if {!$usable} {
      continue
    }
    set length [distance [center $inst] $at]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $prefix]
    }
  }
  if {$best eq ""} {
    error "metal: no cluster with free $kinds"
  }
  return [lindex $best 1]
}

# FLAG LOGIC
# next = drop | (flag & ~(write & wdata[9])), with write the AND of two queried nets, built from
# one cluster's MUX2 (as an AND, its A0 left on the tie), NAND2, inverter, a21o and flip-flop.
set read_flop [register_inst {u_reg_if\.reg_rdata\[9\]}]
set wdata9 [pin_net [register_inst {u_reg_if\.cmd_wdata\[9\]}] Q]
if {[llength $query_inverted(drop_counted)] == 0} {
  error "metal: no net carries the inverted drop pulse"
}
foreach wanted {status_write status_read} {
  if {[llength $query_pairs($wanted)] == 0} {
    error "metal: no two nets give $wanted"
  }
}

set gravity [list [driver_at $wdata9] [driver_at [find_net [db_name [lindex $query_inverted(drop_counted) 0]]]] \
                  [driver_at [find_net [db_name [lindex [lindex $query_pairs(status_write) 0] 0]]]]]
set sum_x 0
set sum_y 0
foreach point $gravity {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set flag_at [list [expr {$sum_x / 3}] [expr {$sum_y / 3}]]
set flag_cluster [nearest_cluster $flag_at {mux2 nand2 inv0 a21o sdff}]
set read_cluster [nearest_cluster [center $read_flop] {mux2 a21o} [list $flag_cluster]]
puts "metal: flag logic in $flag_cluster, read data in $read_cluster"

proc spare {prefix kind} {
  return [find_inst ${prefix}_$kind]
}

proc best_pair {pairs at} {
  set best ""
  foreach pair $pairs {
    lassign $pair first second
    set length [expr {[distance [driver_at [find_net [db_name $first]]] $at] \
                    + [distance [driver_at [find_net [db_name $second]]] $at]}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $first $second]
    }
  }
  return [lrange $best 1 2]
}

set flag_mux [spare $flag_cluster mux2]
lassign [best_pair $query_pairs(status_write) [center $flag_mux]] write_a write_b
set drop_n [nearest_net $query_inverted(drop_counted) [center [spare $flag_cluster inv0]]]

set flag_net [new_net u_reg_if.trigger_dropped]
set write_net [new_net eco12_status_write]
set clear_n_net [new_net eco12_trigger_clear_n]
set drop_net [new_net eco12_trigger_drop]
set next_net [new_net eco12_trigger_dropped_next]

rewire $flag_mux S [find_net [db_name $write_a]]
rewire $flag_mux A1 [find_net [db_name $write_b]]
rewire $flag_mux X $write_net
rewire [spare $flag_cluster nand2] A $write_net
rewire [spare $flag_cluster nand2] B $wdata9
rewire [spare $flag_cluster nand2] Y $clear_n_net
rewire [spare $flag_cluster inv0] A $drop_n
rewire [spare $flag_cluster inv0] Y $drop_net
rewire [spare $flag_cluster a21o] A1 $flag_net
rewire [spare $flag_cluster a21o] A2 $clear_n_net
rewire [spare $flag_cluster a21o] B1 $drop_net
rewire [spare $flag_cluster a21o] X $next_net
set flag_flop [spare $flag_cluster sdff]
rewire $flag_flop D $next_net
rewire $flag_flop Q $flag_net

# READ DATA
# STATUS bit 9 joins the released read data of bit 9 through the second cluster's a21o.
set read_mux [spare $read_cluster mux2]
lassign [best_pair $query_pairs(status_read) [center $read_mux]] read_a read_b
set select_net [new_net eco12_status_read]
set read_net [new_net eco12_read_data_9]
set released_read [pin_net $read_flop D]
rewire $read_mux S [find_net [db_name $read_a]]
rewire $read_mux A1 [find_net [db_name $read_b]]
rewire $read_mux X $select_net
rewire [spare $read_cluster a21o] A1 $select_net
rewire [spare $read_cluster a21o] A2 $flag_net
rewire [spare $read_cluster a21o] B1 $released_read
rewire [spare $read_cluster a21o] X $read_net
rewire $read_flop D $read_net

# CLOCK, RESET AND SCAN ENABLE
# The flag takes the nearest ungated leaf of the core tree with fewer than 8 loads that clocks no
# port register, and the reset and scan enable nets of its nearest released core register that
# have room under the fanout limit of 8.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc reaches_port {net depth} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  if {$depth >= 3} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$other getMaster] getName]]} {
      continue
    }
    foreach buffer_pin {A X} {
      set buffer_net [[$other findITerm $buffer_pin] getNet]
      if {$buffer_net ne "NULL" && $buffer_net ne $net && [reaches_port $buffer_net [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc at_port {inst} {
  foreach pin {Q D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [reaches_port $net 0]} {
      return 1
    }
  }
  return 0
}

set flag_at [center $flag_flop]
set best ""
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_core_clk_tree$} [$net getName]] || [load_count $net] >= 8} {
    continue
  }
  set clocks_port 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [$inst findITerm Q] ne "NULL" && [at_port $inst]} {
      set clocks_port 1
    }
  }
  if {$clocks_port} {
    continue
  }
  set length [distance [driver_at $net] $flag_at]
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length $net]
  }
}
if {$best eq ""} {
  error "metal: no core clock leaf with room"
}
lassign $best leaf_length leaf
rewire $flag_flop CLK $leaf
puts [format "metal: clock from %s, its driver %.1f um away, %d loads now" [$leaf getName] [microns $leaf_length] \
        [load_count $leaf]]

proc nearest_with_room {pin at} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp {^u_(reg_if|sweep_ctrl)\.} [$inst getName]] || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= 8} {
      continue
    }
    set length [distance [center $inst] $at]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $net]
    }
  }
  if {$best eq ""} {
    error "metal: no $pin net with room"
  }
  return [lindex $best 1]
}

set reset_net [nearest_with_room RESET_B $flag_at]
set enable_net [nearest_with_room SCE $flag_at]
rewire $flag_flop RESET_B $reset_net
rewire $flag_flop SCE $enable_net

# SCAN CHAIN
# The flag goes into the core chain link whose ends, neither at a port, add the least wire. A link
# can pass through up to seven buffers and inverters that the flow put in, so the walk goes ten deep.
proc next_scan_flop {net depth inverted} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $net [$iterm getInst]]
      }
    }
  }
  if {$depth < 10} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      set found [next_scan_flop $output [expr {$depth + 1}] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# A chain already at the longest length takes none, so the core chains stay balanced.
set chain_links [dict create]
for {set chain 2} {$chain < 8} {incr chain} {
  set links {}
  set link [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet] 0 0]
  while {[llength $link]} {
    lappend links $link
    set link [next_scan_flop [pin_net [lindex $link 1] Q] 0 0]
  }
  dict set chain_links $chain $links
}
set longest [tcl::mathfunc::max {*}[lmap {chain links} $chain_links { llength $links }]]

set best ""
dict for {chain links} $chain_links {
  if {[llength $links] >= $longest} {
    continue
  }
  set previous ""
  foreach link $links {
    lassign $link net next
    if {$previous ne "" && ![at_port $previous] && ![at_port $next] && $next ne $flag_flop} {
      set added [expr {[distance [center $previous] $flag_at] + [distance $flag_at [center $next]] \
                       - [distance [center $previous] [center $next]]}]
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $chain $previous $next]
      }
    }
    set previous $next
  }
}
if {$best eq ""} {
  error "metal: no chain link for the flag"
}
lassign $best chain_wire chain previous next
set link_net [pin_net $next SCD]
rewire $flag_flop SCD $link_net
rewire $next SCD $flag_net
puts [format "metal: flag into the chain of scan_in\[%d\] (%d flops, the longest %d) between %s and %s, %.1f um of added wire" \
        $chain [llength [dict get $chain_links $chain]] $longest [$previous getName] [$next getName] [microns $chain_wire]]

# REVISION
# Bit 0 steps from 0 to 1: its read net moves from the tie cell to the spare tie beside it.
set revision_net [find_net [db_name "u_reg_if.u_revision.g_bit\[0\].value"]]
set revision_tie [find_inst [db_name "u_reg_if.u_revision.g_bit\[0\].g_tie.u_cell"]]
set revision_spare [find_inst [db_name "u_reg_if.u_revision.g_bit\[0\].u_spare"]]
if {[[$revision_tie getMaster] getName] ne "sg13g2_tielo" || [[$revision_spare getMaster] getName] ne "sg13g2_tiehi"} {
  error "metal: revision bit 0 is not a tie low with a spare tie high"
}
[$revision_tie findITerm L_LO] disconnect
dict set changed_nets [$revision_net getName] $revision_net
rewire $revision_spare L_HI $revision_net

# HELD WIRES
# Every net that the change leaves alone becomes a special net, its wires and vias as special
# shapes, so the routers take them as fixed and route the changed nets alone.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
foreach name [dict keys $changed_nets] {
  set wire [[dict get $changed_nets $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $changed_nets] nets to route, $held nets held as they stand"

# ROUTING
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(METAL_DRC_REPORT) -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set antenna_violations [check_antennas]
if {[file exists $::env(METAL_DRC_REPORT)] && [file size $::env(METAL_DRC_REPORT)] > 0} {
  error "metal: detailed routing left violations, see $::env(METAL_DRC_REPORT)"
}

# RECORD
set record [open $::env(METAL_CHANGED) w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $record "net $name"
}
foreach item $rewired {
  puts $record "pin [join $item { }]"
}
puts $record "antenna_violations $antenna_violations"
close $record
foreach item $rewired {
  puts "metal: [lindex $item 0]/[lindex $item 1] from [lindex $item 2] to [lindex $item 3]"
}

# The held nets leave the routed DEF without wires: the splice takes theirs from the released DEF,
# and some of their pin patches have an odd width, which a special wire cannot be written with.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
  }
}
write_def $::env(METAL_ROUTED_DEF)
