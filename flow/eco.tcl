source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES AND LAYOUT
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# MODES AND CORNERS
# Each corner's extraction times that corner alone, in both modes. The functional scenes carry the
# corner names, so the wire values that the flow gives each corner reach the nets that change here.
foreach corner $::env(CORNERS) {
  read_spef -name $corner $::env(ECO_SPEF_$corner)
}
set modes [list func $::env(ECO_FUNC_SDC) shift $::env(ECO_SHIFT_SDC)]
set scenes {}
foreach {mode sdc} $modes {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
    lappend scenes [list $mode $corner $scene]
  }
}
source $::env(LAYER_PARASITICS_FILE)

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# TIMING SUMMARY
proc worst_end {delay scene args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc describe_end {end} {
  if {$end eq ""} {
    return "no path"
  }
  return [format "%+.3f ns (%s)" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

proc ends_under {scene margin} {
  llength [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$margin - 1e-6}] \
             -group_path_count 100000 -endpoint_path_count 1]
}

proc report_eco_timing {label} {
  global block scenes hold_margin
  foreach item $scenes {
    lassign $item mode corner scene
    puts "eco $label: $mode $corner setup [describe_end [worst_end max $scene]]"
    puts "eco $label: $mode $corner hold [describe_end [worst_end min $scene]],\
          [ends_under $scene $hold_margin] ends under $hold_margin ns"
  }

  # Hold into each memory, at its worst mode and corner
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set worst ""
    foreach item $scenes {
      set end [worst_end min [lindex $item 2] -to $pins]
      if {$end ne "" && ($worst eq "" || [get_property $end slack] < [get_property [lindex $worst 0] slack])} {
        set worst [list $end [lrange $item 0 1]]
      }
    }
    if {$worst ne ""} {
      puts "eco $label: hold into [$inst getName] [describe_end [lindex $worst 0]] at [lindex $worst 1]"
    }
  }
  puts [format "eco %s: %d slew, %d capacitance, %d fanout violations" $label [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

report_eco_timing before

# CELLS BEFORE THE REPAIR
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# CELLS SET BY THE LAYOUT
# A layout can name cells to take another master (ECO_CELL_SIZES, pairs of cell and master) or
# another place (ECO_CELL_PLACES, a cell and its lower left corner in um), such as a clock trunk
# buffer whose drive and wire set the insertion delay. A resized cell keeps its wires.
set layout_cells {}
foreach {name x y} [env_var_or_empty ECO_CELL_PLACES] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend layout_cells $name
}
foreach {name master_name} [env_var_or_empty ECO_CELL_SIZES] {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no cell $name or no master $master_name"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set wider [expr {[$master getWidth] > [[$inst getMaster] getWidth]}]
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    # The tree builder's cells stand FIRM, which the legalizer does not move: a wider one must move.
    if {$wider && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# CLOCK TAPS
# A layout can move a clock pin to a buffer of its own (ECO_CLOCK_TAPS: the cell and its pin, the
# clock buffer whose output net feeds the new buffer, its master, and its place in um), so that a
# branch is clocked earlier than the net that the tree builder gave it. The old and the feeding
# nets lose their wires with those of the new buffer, so that the router takes the pin off the old
# net. A tap that exists already, in the second round, is left as it is.
set tap_nets {}
foreach {name pin_name driver_name master_name x y} [env_var_or_empty ECO_CLOCK_TAPS] {
  set inst [$block findInst $name]
  set driver [$block findInst $driver_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $driver eq "NULL" || $master eq "NULL"} {
    error "eco: no cell $name, no cell $driver_name or no master $master_name"
  }
  set iterm [$inst findITerm $pin_name]
  set tap_name "eco_clock_tap_[regsub -all {[^A-Za-z0-9]+} $name _]"
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin_name"
  }
  if {[$block findInst $tap_name] ne "NULL"} {
    continue
  }
  set old_net [$iterm getNet]
  set feed [[$driver getFirstOutput] getNet]
  if {$old_net eq "NULL" || $feed eq "NULL"} {
    error "eco: $name/$pin_name or $driver_name is not connected"
  }
  set tap [odb::dbInst_create $block $master $tap_name]
  set tap_net [odb::dbNet_create $block ${tap_name}_net]
  $tap_net setSigType CLOCK
  set held [lmap object [list $inst $old_net $feed] { list $object [$object isDoNotTouch] }]
  foreach item $held {
    [lindex $item 0] setDoNotTouch 0
  }
  $iterm disconnect
  [$tap findITerm A] connect $feed
  [$tap findITerm X] connect $tap_net
  $iterm connect $tap_net
  foreach item $held {
    [lindex $item 0] setDoNotTouch [lindex $item 1]
  }
  set dbu [$block getDbUnitsPerMicron]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
  $tap setDoNotTouch 1
  lappend tap_nets $old_net $feed
  puts "eco: $name/$pin_name moved from [$old_net getName] to $tap_name ($master_name) on [$feed getName]"
}

# The cells that the layout widened or added are legalized first, every other cell held, so that
# the repair below sees them where they will stand and finds room for its own changes around them.
set layout_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend layout_changed $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    set old_width [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]
    if {[[$inst getMaster] getWidth] > $old_width} {
      lappend layout_changed $name
    }
  }
}
if {[llength $layout_changed] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $layout_changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $layout_changed] cells resized or added by the layout, legalized ahead of the repair"
}

# REPAIR
# Only what misses is repaired. The design repair would also buffer nets that meet every limit.
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
if {[tcl::mathfunc::min {*}[lmap item $scenes { sta::worst_slack -max -scene [lindex $item 2] }]] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin {*}[env_var_or_empty ECO_HOLD_ARGS]

# HOLD LEFTOVERS
# The hold repair can leave a few ends under the margin. Each gets delay cells of its own ahead
# of its pin, the smallest first, until it meets the margin in every mode and corner.
set delay_cells [lsort -unique [lmap cell [get_lib_cells */sg13g2_dlygate4sd*_1] { get_name $cell }]]

proc hold_slack {pin} {
  global scenes
  set worst inf
  foreach item $scenes {
    set end [worst_end min [lindex $item 2] -to $pin]
    if {$end ne ""} {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
  }
  return $worst
}

set short_pins [dict create]
foreach end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 1e-6}] \
               -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  dict set short_pins [get_full_name $pin] $pin
}
set mended 0
dict for {name pin} $short_pins {
  set cells 0
  while {[hold_slack $pin] < $hold_margin && $cells < 4} {
    set buffer_name eco_hold_$mended
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
                  -buffer_name $buffer_name -net_name ${buffer_name}_net]
    foreach cell [lrange $delay_cells 1 end] {
      if {[hold_slack $pin] >= $hold_margin} {
        break
      }
      replace_cell $buffer $cell
    }
    incr mended
    incr cells
  }
  puts [format "eco: %s took %d delay cells, hold now %+.3f ns" $name $cells [hold_slack $pin]]
}

# CHANGED CELLS
set added {}
set resized {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added "$name $master"
    dict set changed $name $inst
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized "$name [dict get $masters $name] -> $master"
    dict set changed $name $inst
  } elseif {$name in $layout_cells} {
    dict set changed $name $inst
  }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]

# PLACEMENT OF NEW AND RESIZED CELLS
# The edits nudge a neighbour now and then to make room. Every unchanged cell goes back where it
# stood and is locked, so the legalizer moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setLocation {*}[dict get $locations $name]
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    if {![dict exists $changed $name]} {
      error "eco: unchanged cell $name moved"
    }
    lappend moved $name
  }
}

# NETS TO REROUTE
# Nets of new and moved cells lose their wires. A cell resized where it stands keeps the wires of
# its nets, which the router joins to the new pins: a long net routed again in full can come to
# run beside a clock net and slow it.
set rerouted [dict create]
dict for {name inst} $changed {
  if {[dict exists $masters $name] && $name ni $moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net $tap_nets {
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

# ROUTING
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT_DB)]]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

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
puts "eco: [llength $added] cells added ($mended of them for hold leftovers), [llength $resized] resized,\
      $removed removed, [llength $moved] of the resized moved"
foreach line $added {
  puts "eco: added $line"
}
foreach line $resized {
  puts "eco: resized $line"
}
puts "eco: [dict size $rerouted] nets rerouted in full, $antenna_repairs antenna repairs"
foreach name [lsort [dict keys $rerouted]] {
  puts "eco: rerouted $name"
}
report_eco_timing after

write_db $::env(ECO_OUTPUT_DB)
