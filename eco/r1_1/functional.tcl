source $::env(SCRIPTS_DIR)/util.tcl

# LAYOUT AND ADDED LOGIC
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONES)
source [file join [file dirname [file normalize [info script]]] spares.tcl]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no master $name"
  }
  return $found
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The database keeps the brackets of bus names escaped, as the netlist reader left them.
proc db_name {name} {
  return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

proc plain_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

# Every cell and net that the change adds is recorded, so the routing and the summary know them.
set added_insts {}
set added_nets [dict create]
set touched_nets [dict create]
set spares::on_inst {apply {{inst} {lappend ::added_insts $inst}}}
set spares::on_net {apply {{net} {dict set ::added_nets [$net getName] $net}}}

proc new_net {name} {
  global block added_nets
  set name [db_name $name]
  if {[dict exists $added_nets $name]} {
    return [dict get $added_nets $name]
  }
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name already stands in the released layout"
  }
  set net [odb::dbNet_create $block $name]
  dict set added_nets $name $net
  return $net
}

proc new_inst {master_name name connections} {
  global block added_insts
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name already stands in the released layout"
  }
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  lappend added_insts $inst
  return $inst
}

proc connect {inst pin net} {
  global touched_nets added_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  if {![dict exists $added_nets [$net getName]]} {
    dict set touched_nets [$net getName] $net
  }
}

proc disconnect {inst pin} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  dict set touched_nets [$net getName] $net
}

# A cone's connection names a net of its own, a port, or the output of a released register.
proc resolve {connection} {
  lassign $connection kind name pin
  switch $kind {
    net {
      return [new_net $name]
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
    register {
      return [pin_net [find_inst $name] $pin]
    }
  }
  error "eco: unknown connection $connection"
}

global_route -start_incremental

# ADDED REGISTERS AND THEIR CONES
# The registers of the change take the scan twins of the synthesized flops, as the flow's scan
# swap does. Clock, reset and scan pins are joined once the registers are placed.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set added_registers {}
foreach register $cone_registers {
  lassign $register name plain pins
  set connections {}
  foreach pin {D Q} {
    lappend connections $pin [resolve [dict get $pins $pin]]
  }
  set inst [new_inst [dict get $scan_twins $plain] $name $connections]
  lappend added_registers [list $inst [lindex [dict get $pins CLK] 1] [lindex [dict get $pins RESET_B] 1]]
}

foreach cell $cone_cells {
  lassign $cell name cell_master pins
  set connections {}
  dict for {pin connection} $pins {
    lappend connections $pin [resolve $connection]
  }
  new_inst $cell_master $name $connections
}
puts "eco: [llength $cone_registers] registers and [llength $cone_cells] cells of the synthesized cones"

# REGISTER READ
# The read data flops take SWEEP_CYCLES at address 0x016 and the revision byte at 0x000. In state
# REGISTER the released logic reads 0 at 0x016, so an AND-OR ahead of each flop adds the new word.
proc register_q {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_reg_if\\.${pattern}\\\$_\[A-Z0-9_\]+_\$" [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match u_reg_if.$pattern"
  }
  return [pin_net [lindex $found 0] Q]
}

set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [register_q "cmd_addr\\\[$bit\\\]"]
}
set state [lmap bit {0 1 2} { register_q "state\\\[$bit\\\]" }]
set write [register_q cmd_we]

# Address decode: state REGISTER (1), a read, address bits [11:5] and [3] low
new_inst sg13g2_nor4_1 eco11_read_high_a [list A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] \
  D [lindex $address 8] Y [new_net eco11_read_high_a_net]]
new_inst sg13g2_nor4_1 eco11_read_high_b [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] \
  D [lindex $address 3] Y [new_net eco11_read_high_b_net]]
new_inst sg13g2_nor3_1 eco11_read_state [list A [lindex $state 1] B [lindex $state 2] C $write Y [new_net eco11_read_state_net]]
new_inst sg13g2_and4_1 eco11_read_base [list A [new_net eco11_read_high_a_net] B [new_net eco11_read_high_b_net] \
  C [new_net eco11_read_state_net] D [lindex $state 0] X [new_net eco11_read_base_net]]

# 0x016 has bits 1, 2 and 4 set; 0x000 has none
new_inst sg13g2_inv_1 eco11_address_0_n [list A [lindex $address 0] Y [new_net eco11_address_0_n_net]]
new_inst sg13g2_and4_1 eco11_select_016_low [list A [new_net eco11_address_0_n_net] B [lindex $address 1] \
  C [lindex $address 2] D [lindex $address 4] X [new_net eco11_select_016_low_net]]
new_inst sg13g2_and2_1 eco11_select_016 [list A [new_net eco11_read_base_net] B [new_net eco11_select_016_low_net] \
  X [new_net eco11_select_016_net]]
new_inst sg13g2_nor4_1 eco11_select_000_low [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] \
  D [lindex $address 4] Y [new_net eco11_select_000_low_net]]
new_inst sg13g2_and2_1 eco11_select_000 [list A [new_net eco11_read_base_net] B [new_net eco11_select_000_low_net] \
  X [new_net eco11_select_000_net]]

# Revision ties, each with a spare of the other polarity beside it for a metal-only step
set revision 0x02
set revision_pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  set base "u_reg_if.u_revision.g_bit\[$bit\]"
  if {($revision >> $bit) & 1} {
    set tie [new_inst sg13g2_tiehi $base.g_tie.u_cell [list L_HI [new_net "$base.value"]]]
    set spare [spares::revision_spare $tie]
  } else {
    set tie [new_inst sg13g2_tielo $base.g_tie.u_cell [list L_LO [new_net "$base.value"]]]
    set spare [spares::revision_spare $tie]
  }
  lappend revision_pairs [list $tie $spare]
}

set read_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_reg_if\.reg_rdata\[(\d+)\]\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] -> bit]} {
    dict set read_flops $bit $inst
  }
}
if {[dict size $read_flops] != 32} {
  error "eco: found [dict size $read_flops] read data flops, not 32"
}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [dict get $read_flops $bit]
  set released [pin_net $flop D]
  set cycles [expr {$bit < 16 ? "u_sweep_ctrl.u_sweep_timer.last_cycles\[$bit\]" \
                                : "u_sweep_ctrl.u_sweep_timer.most_cycles\[[expr {$bit - 16}]\]"}]
  set cycles [db_name $cycles]
  if {![dict exists $added_nets $cycles]} {
    error "eco: the cones hold no net $cycles"
  }
  disconnect $flop D
  new_inst sg13g2_a21o_1 "eco11_read_cycles\[$bit\]" [list A1 [new_net eco11_select_016_net] \
    A2 [dict get $added_nets $cycles] B1 $released X [new_net "eco11_read_cycles_net\[$bit\]"]]
  if {$bit < 8} {
    new_inst sg13g2_mux2_1 "eco11_read_revision\[$bit\]" [list A0 [new_net "eco11_read_cycles_net\[$bit\]"] \
      A1 [new_net "u_reg_if.u_revision.g_bit\[$bit\].value"] S [new_net eco11_select_000_net] \
      X [new_net "eco11_read_revision_net\[$bit\]"]]
    connect $flop D [new_net "eco11_read_revision_net\[$bit\]"]
  } else {
    connect $flop D [new_net "eco11_read_cycles_net\[$bit\]"]
  }
}
set functional_count [llength $added_insts]

# PORT NETS
# The nets from each port to its register, through the port buffer, keep the timing that the chip
# integrated, so the router routes them first and they give way last.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lappend port_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach pin {A X} {
        set other [[$inst findITerm $pin] getNet]
        if {$other ne "NULL" && $other ne $net} {
          lappend port_nets [$other getName]
        }
      }
    }
  }
}
set port_nets [lsort -unique $port_nets]
# PLACEMENT
# The global placer places the added cells alone, with every released cell fixed where it stands,
# so the new logic lands in the gaps beside what it connects to. The density target lets it fill
# the gaps of the surrounding rows rather than spread out.
set core [$block getCoreArea]
set released_placed {}
foreach inst [$block getInsts] {
  if {$inst ni $added_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend released_placed $inst
  }
}
foreach inst $added_insts {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

global_placement -density 0.85 -skip_initial_place
foreach inst $released_placed {
  $inst setPlacementStatus PLACED
}

# Each revision spare connects to nothing, so the placer has no pull on it: it stands beside its tie.
spares::beside_ties $revision_pairs

# SPARE CELLS
# The clusters on their grid, as eco/r1_1/spares.tcl places them.
spares::grid

# LEGALIZATION
# Released cells are locked, so the legalizer moves only the added ones.
set locations [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  if {$inst ni $added_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $added_insts && [dict get $locations $name] ne [$inst getLocation]} {
    error "eco: released cell $name moved"
  }
}

spares::fill_holes

spares::relegalize_revision $revision_pairs

# RESET AND SCAN ENABLE
# Each added register joins the nearest net of its own kind that has room under the fanout limit
# of 8: the reset net of a register of its reset, and a scan enable net.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A register at a port: its output reaches an output port, or an input port reaches its data pin,
# directly or through up to three port buffers and hold delay cells.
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

proc candidates {names pin} {
  set nets [dict create]
  foreach name $names {
    set inst [find_inst $name]
    set net [pin_net $inst $pin]
    if {![dict exists $nets [$net getName]]} {
      set driver [$net getFirstOutput]
      set at [expr {$driver ne "NULL" ? [center [$driver getInst]] : [center $inst]}]
      dict set nets [$net getName] [list $net $at [load_count $net] 8]
    }
  }
  return $nets
}

proc nearest {candidates_var inst} {
  upvar $candidates_var nets
  lassign [center $inst] x y
  set best ""
  dict for {name item} $nets {
    lassign $item net at loads limit
    if {$loads >= $limit} {
      continue
    }
    lassign $at nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  if {$best eq ""} {
    error "eco: no net with room for [$inst getName]"
  }
  set name [lindex $best 1]
  lassign [dict get $nets $name] net at loads limit
  dict set nets $name [list $net $at [expr {$loads + 1}] $limit]
  return $net
}

set reset_nets [dict create]
set enable_nets [dict create]
foreach {net names} $clock_peers {
  dict set enable_nets $net [candidates $names SCE]
}
foreach {net names} $reset_peers {
  dict set reset_nets $net [candidates $names RESET_B]
}
foreach register $added_registers {
  lassign $register inst clock reset
  set nets [dict get $enable_nets $clock]
  connect $inst SCE [nearest nets $inst]
  dict set enable_nets $clock $nets
  set nets [dict get $reset_nets $reset]
  connect $inst RESET_B [nearest nets $inst]
  dict set reset_nets $reset $nets
}

# NEAREST-NEIGHBOUR ORDER
# The clock leaves and the scan runs below both follow this path through the added registers.
set path {}
set left [lmap register $added_registers { lindex $register 0 }]
lassign [center [lindex $left 0]] x y
while {[llength $left] > 0} {
  set best 0
  set best_distance inf
  set index 0
  foreach inst $left {
    lassign [center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $left $best]
  set left [lreplace $left $best $best]
  lappend path $inst
  lassign [center $inst] x y
}

# CLOCK LEAVES
# Each added register joins the released clock leaf with room under the fanout limit whose driver
# or nearest sink stands closest to it, so the leaf's wire grows least. A leaf that clocks a
# register at a port takes none, so the clock arrival at the port registers, and with it the port
# timing that the chip has integrated, stays as released.
if {[llength $clock_peers] != 2} {
  error "eco: the added registers use [expr {[llength $clock_peers] / 2}] clocks, and the leaves are chosen for one"
}
set leaves [dict create]
foreach name [lindex $clock_peers 1] {
  set net [pin_net [find_inst $name] CLK]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set points {}
  set loads 0
  set at_a_port 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend points [center $inst]
    if {![$iterm isOutputSignal]} {
      incr loads
      if {[$inst findITerm Q] ne "NULL" && [at_port $inst]} {
        set at_a_port 1
      }
    }
  }
  if {!$at_a_port && $loads < 8} {
    dict set leaves [$net getName] [list $net $points $loads]
  }
}
set leaf_wire 0
foreach inst $path {
  lassign [center $inst] x y
  set best ""
  dict for {name item} $leaves {
    lassign $item net points loads
    if {$loads >= 8} {
      continue
    }
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for [$inst getName]"
  }
  lassign $best distance name
  lassign [dict get $leaves $name] net points loads
  connect $inst CLK $net
  dict set leaves $name [list $net [concat $points [list [center $inst]]] [expr {$loads + 1}]]
  set leaf_wire [expr {$leaf_wire + $distance}]
}
puts [format "eco: %d added registers on released clock leaves, %.0f um from their nearest leaf pins in all" \
        [llength $path] [microns $leaf_wire]]

# SCAN CHAINS
# The added registers are cut into six runs along a nearest-neighbour path, and each run goes
# into one core chain (scan_in[2] to scan_in[7]) between the two released flops nearest to it,
# neither of them at a port, so no port register drives a longer scan wire.
# A chain runs from flop to flop, through the port buffers, hold delay cells and inverter pairs
# that the flow put into some links.
proc next_scan_flop {net depth inverted} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $net [$iterm getInst]]
      }
    }
  }
  if {$depth < 6} {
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

proc chain_links {port} {
  global block
  set links {}
  set link [next_scan_flop [[$block findBTerm $port] getNet] 0 0]
  while {[llength $link]} {
    lappend links $link
    set link [next_scan_flop [pin_net [lindex $link 1] Q] 0 0]
  }
  if {[llength $links] < 100} {
    error "eco: the chain of $port has only [llength $links] flops"
  }
  return $links
}

set chains 6
set run_length [expr {int(ceil([llength $path] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set run [lrange $path [expr {$chain * $run_length}] [expr {($chain + 1) * $run_length - 1}]]
  if {![llength $run]} {
    continue
  }
  lassign [center [lindex $run 0]] x y
  set best ""
  set previous ""
  foreach link [chain_links "scan_in\[[expr {$chain + 2}]\]"] {
    lassign $link net next
    set from $previous
    set previous $next
    if {[at_port $next] || ($from ne "" && [at_port $from])} {
      continue
    }
    lassign [center $next] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $next]
    }
  }
  lassign $best distance net next
  disconnect $next SCD
  foreach inst $run {
    connect $inst SCD $net
    set net [pin_net $inst Q]
  }
  connect $next SCD $net
  puts [format "eco: %d registers into the chain of scan_in\[%d\] ahead of %s, %.0f um from its first" \
          [llength $run] [expr {$chain + 2}] [$next getName] [microns $distance]]
}

# FANOUT
# A net of the change that drives more than 8 pins gets a buffer for each group of 8 nearby loads,
# so the post-route ECO finds no fanout to repair. Its design repair would also buffer nets that
# meet every limit, the reset and test nets at the ports among them.
proc split_fanout {net} {
  global dbu
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] + [$net getBTermCount] <= 8} {
    return 0
  }
  set loads [lsort -real -index 0 $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set members [lrange $loads $first [expr {$first + 7}]]
    set name [plain_name [$net getName]]_fanout$group
    set output [new_net ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      disconnect $inst $pin
      connect $inst $pin $output
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [new_inst sg13g2_buf_2 $name [list A $net X $output]]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr group
  }
  return $group
}

set buffered 0
set split_nets 0
foreach name [lsort [concat [dict keys $added_nets] [dict keys $touched_nets]]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "spare_*" $name]} {
    continue
  }
  set groups [split_fanout $net]
  if {$groups > 0} {
    incr buffered $groups
    incr split_nets
  }
}
puts "eco: $buffered buffers on $split_nets nets over the fanout limit"

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Only nets that the change added or whose pins it changed lose their wires.
global_connect
foreach name [lsort [dict keys $touched_nets]] {
  set wire [[dict get $touched_nets $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT_DB)]]_drc.rpt

# The port nets are routed first and give way last, so the new wires keep off them.
detailed_route -output_drc $drc_report -verbose 1 -first_nets $port_nets

set antenna_repairs 0
while {[check_antennas] > 0} {
  if {[incr antenna_repairs] > 3} {
    error "eco: antenna violations remain after three repairs"
  }
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco: detailed routing left violations, see $drc_report"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# SUMMARY
# A net and a cell of one name stop some netlist readers.
dict for {name net} $added_nets {
  if {[$block findInst $name] ne "NULL"} {
    error "eco: net $name has the name of a cell"
  }
}
puts "eco: $functional_count cells of the change, [llength $spares::insts] spare cells,\
      [dict size $added_nets] nets added, [dict size $touched_nets] released nets rerouted, $antenna_repairs antenna repairs"
foreach name [lsort [dict keys $touched_nets]] {
  puts "eco: rerouted $name"
}
write_db $::env(ECO_OUTPUT_DB)
