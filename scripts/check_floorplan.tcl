# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.02
set plain_halo 20.0
set pin_halo 40.0
set least_channel 40.0
set row_height 3.78
set sram_masters {
  u_trace_ram0 {RM_IHPSG13_1P_256x48_c2_bm_bist MX south}
  u_trace_ram1 {RM_IHPSG13_1P_256x48_c2_bm_bist MX south}
  u_est_ram {RM_IHPSG13_1P_256x32_c2_bm_bist MX south}
  u_kernel_ram {RM_IHPSG13_2P_256x32_c2_bm_bist R0 band}
  u_resid_ram {RM_IHPSG13_1P_512x32_c2_bm_bist R0 north}
  u_out_i_ram {RM_IHPSG13_1P_512x64_c2_bm_bist R0 north}
  u_out_q_ram {RM_IHPSG13_1P_512x64_c2_bm_bist R0 north}
}
set domains {u_lane_a_clk_mux lane_a u_lane_b_clk_mux lane_b u_core_clk_mux core}

set failures 0
proc verdict {item passed detail} {
  puts [format "%-4s %-30s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set slack 0.001
  return [expr {$ix0 >= $ox0 - $slack && $iy0 >= $oy0 - $slack && $ix1 <= $ox1 + $slack && $iy1 <= $oy1 + $slack}]
}

# Settings from the flow's configuration, as written there
proc setting {name} {
  set value ""
  set file [open $::env(CHECK_CONFIG)]
  foreach line [split [read $file] \n] {
    if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $file
  return $value
}

proc load_def {def} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_def $def
  return [ord::get_db_block]
}

# SRAM instances by wrapper
proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [lindex [split [$inst getName] .] 0] $inst
    }
  }
  return $found
}

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
  set die [box_microns [[ord::get_db_block] getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    return none
  }
  lassign [box_microns [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
  set distances [list [expr {$y0 - $dy0}] south [expr {$dy1 - $y1}] north [expr {$x0 - $dx0}] west [expr {$dx1 - $x1}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  if {[lindex [lsort -real -stride 2 -index 0 $distances] 0] > 1.0} {
    return inside
  }
  return $best
}

proc pin_centre {bterm} {
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# Clock multiplexer behind a flop and whether it takes the falling edge
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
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
  return {none 0}
}

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  foreach lef $::env($name) {
    read_lef $lef
  }
}

# ROUTING LAYERS
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
verdict routing_layers [expr {$min_layer in {Metal1 Metal2} && $max_layer eq "Metal5"}] \
  "signals on $min_layer to $max_layer, Metal1 to Metal5 allowed"

# STARTING UTILIZATION
# From the floorplan, with the scan flops swapped in and nothing added by repair
set block [load_def $::env(CHECK_FLOORPLAN_DEF)]
set core [box_microns [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict starting_utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.3f mm2, SRAMs %.3f mm2, core %.3f mm2), target %.0f%% +- %.0f" \
   [expr {100 * $utilization}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] \
   [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# The rest is judged on the placed design.
set block [load_def $::env(CHECK_PLACED_DEF)]

# OUTLINE
set die [box_microns [$block getDieArea]]
lassign $die dx0 dy0 dx1 dy1
lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
set die_ratio [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
set core_ratio [expr {($cx1 - $cx0) / ($cy1 - $cy0)}]
verdict outline [expr {abs($die_ratio - 2) < 0.01 && abs($core_ratio - 2) < 0.01 && [contains $die [list $cx0 $cy0 $cx1 $cy1]]}] \
  [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um (%.3f:1)" \
   [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $die_ratio [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $core_ratio]

# SRAM ORIENTATION AND ROWS
set placed_srams [srams]
set boxes {}
dict for {wrapper expected} $sram_masters {
  lassign $expected master orient row
  if {![dict exists $placed_srams $wrapper]} {
    verdict "sram $wrapper" 0 "missing"
    continue
  }
  set inst [dict get $placed_srams $wrapper]
  set box [box_microns [$inst getBBox]]
  dict set boxes $wrapper $box
  lassign $box x0 y0 x1 y1
  switch $row {
    south {set in_row [expr {abs($y0 - $cy0) < 0.01}]}
    north {set in_row [expr {abs($y1 - $cy1) < 0.01}]}
    band {set in_row 1}
  }
  set ok [expr {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orient && $in_row && [$inst isFixed]}]
  verdict "sram $wrapper" $ok [format "%s %s %s at (%.1f %.1f), %s" \
    [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] $x0 $y0 \
    [expr {$row eq "band" ? "central band" : "$row row"}]]
}
if {[dict size $boxes] == 7} {
  set order_ok [expr {[lindex [dict get $boxes u_trace_ram0] 2] <= [lindex [dict get $boxes u_trace_ram1] 0]
                  && [lindex [dict get $boxes u_trace_ram1] 2] <= [lindex [dict get $boxes u_est_ram] 0]
                  && [lindex [dict get $boxes u_out_i_ram] 2] <= [lindex [dict get $boxes u_out_q_ram] 0]
                  && [lindex [dict get $boxes u_out_q_ram] 2] <= [lindex [dict get $boxes u_resid_ram] 0]}]
  lassign [dict get $boxes u_kernel_ram] kx0 ky0 kx1 ky1
  set band_ok [expr {$ky0 >= [lindex [dict get $boxes u_trace_ram0] 3] + $pin_halo
                  && $ky1 <= [lindex [dict get $boxes u_out_i_ram] 1] - $pin_halo
                  && abs(($kx0 + $kx1) / 2 - ($cx0 + $cx1) / 2) < 0.1 * ($cx1 - $cx0)}]
  verdict sram_rows [expr {$order_ok && $band_ok}] \
    "south row trace0, trace1, estimate; north row output I, output Q, residual; kernel store centred between"
}

# KEEP-OUTS
# Each SRAM needs a placement blockage over its halo, and no cell may stand in it.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_microns [$blockage getBBox]]
  }
}
set std_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend std_boxes [list [box_microns [$inst getBBox]] [$inst getName]]
  }
}
dict for {wrapper box} $boxes {
  lassign $box x0 y0 x1 y1
  set inst [dict get $placed_srams $wrapper]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  set halo [list [expr {max($cx0, $x0 - $plain_halo)}] \
                 [expr {max($cy0, $y0 - ($pins_north ? $plain_halo : $pin_halo))}] \
                 [expr {min($cx1, $x1 + $plain_halo)}] \
                 [expr {min($cy1, $y1 + ($pins_north ? $pin_halo : $plain_halo))}]]
  # An SRAM named in READ_BAND_SRAMS keeps its read registers in the two highest rows that run
  # whole under its pin edge, which stay open; the rest of its halo must be blocked and empty.
  set band {}
  if {[info exists ::env(READ_BAND_SRAMS)] && $wrapper in $::env(READ_BAND_SRAMS)} {
    if {$pins_north} {
      error "check_floorplan: $wrapper has its pins to the north, and its read band is planned under it"
    }
    set tops {}
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] row_x0 - row_x1 row_y1
      if {$row_y1 <= $y0 + 0.001 && $row_x0 <= $x0 && $row_x1 >= $x1} {
        lappend tops $row_y1
      }
    }
    set top [tcl::mathfunc::max {*}$tops]
    set band [list [expr {$top - 2 * $row_height}] $top]
  }
  set covered 1
  lassign $halo hx0 hy0 hx1 hy1
  for {set sx [expr {$hx0 + 0.5}]} {$sx < $hx1} {set sx [expr {$sx + 2.0}]} {
    for {set sy [expr {$hy0 + 0.5}]} {$sy < $hy1} {set sy [expr {$sy + 2.0}]} {
      if {[llength $band] && $sy > [lindex $band 0] && $sy < [lindex $band 1]} {
        continue
      }
      set inside 0
      foreach blockage $blockages {
        if {[contains $blockage [list $sx $sy $sx $sy]]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set covered 0
      }
    }
  }
  set intruders {}
  set in_band 0
  foreach item $std_boxes {
    if {[overlap [lindex $item 0] $halo]} {
      lassign [lindex $item 0] - iy0 - iy1
      if {[llength $band] && $iy0 >= [lindex $band 0] - 0.001 && $iy1 <= [lindex $band 1] + 0.001} {
        incr in_band
      } else {
        lappend intruders [lindex $item 1]
      }
    }
  }
  verdict "keepout $wrapper" [expr {$covered && [llength $intruders] == 0}] \
    [format "halo %.0f um, %.0f um on the pin edge: %s, %d cells inside%s%s" $plain_halo $pin_halo \
     [expr {$covered ? "blocked" : "not blocked"}] [llength $intruders] \
     [expr {[llength $intruders] ? " (such as [lindex $intruders 0])" : ""}] \
     [expr {[llength $band] ? ", $in_band in the read register band" : ""}]]
}

# CHANNELS
set narrow {}
set wrappers [dict keys $boxes]
for {set i 0} {$i < [llength $wrappers]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $wrappers]} {incr j} {
    lassign [dict get $boxes [lindex $wrappers $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $wrappers $j]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $least_channel} {
      lappend narrow [format "%s-%s %.1f um" [lindex $wrappers $i] [lindex $wrappers $j] $gap]
    }
  }
}
verdict channels [expr {[llength $narrow] == 0}] \
  [expr {[llength $narrow] ? [join $narrow ", "] : "every channel between SRAMs $least_channel um or wider"}]

# PIN SIDES
# Ports by interface: edge, and the span along it between SRAM edges where one is given
if {[dict size $boxes] == 7} {
  set interfaces [list \
    lane_a {lane_a_*} south [list $cx0 [lindex [dict get $boxes u_trace_ram0] 0]] \
    lane_b {lane_b_*} south [list [lindex [dict get $boxes u_trace_ram1] 2] [lindex [dict get $boxes u_est_ram] 0]] \
    clock_test {core_clk core_rst_n scan_clk test_mode scan_en} south \
      [list [lindex [dict get $boxes u_trace_ram0] 2] [lindex [dict get $boxes u_trace_ram1] 0]] \
    scan {scan_in* scan_out*} west {} \
    register {reg_*} north [list [lindex [dict get $boxes u_out_i_ram] 2] [lindex [dict get $boxes u_out_q_ram] 0]] \
    stream {stream_*} north [list [lindex [dict get $boxes u_out_i_ram] 2] [lindex [dict get $boxes u_out_q_ram] 0]] \
    trigger {sweep_trig} east {} \
    pass_in {pt_in_*} west [list [lindex [dict get $boxes u_kernel_ram] 3] [lindex [dict get $boxes u_out_i_ram] 1]] \
    pass_out {pt_out_*} east [list [lindex [dict get $boxes u_kernel_ram] 3] [lindex [dict get $boxes u_out_i_ram] 1]]]
  set claimed {}
  foreach {interface patterns edge range} $interfaces {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set match 1
        }
      }
      if {!$match} {
        continue
      }
      dict set claimed $name 1
      incr count
      set actual [pin_edge $bterm]
      if {$actual ne $edge} {
        lappend wrong "$name on $actual"
        continue
      }
      lassign [pin_centre $bterm] x y
      set along [expr {$edge in {south north} ? $x : $y}]
      if {[llength $range] == 2 && ($along < [lindex $range 0] || $along > [lindex $range 1])} {
        lappend wrong [format "%s at %.1f outside %.1f-%.1f" $name $along {*}$range]
      }
      if {$interface in {register stream} && [pin_layer $bterm] ni {Metal2 Metal4}} {
        lappend wrong "$name on [pin_layer $bterm]"
      }
    }
    verdict "pins $interface" [expr {$count > 0 && [llength $wrong] == 0}] \
      [expr {[llength $wrong] ? "[llength $wrong] of $count wrong, such as [lindex $wrong 0]" : "$count pins on the $edge edge"}]
  }
  set unclaimed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $claimed [$bterm getName]]} {
      lappend unclaimed [$bterm getName]
    }
  }
  verdict "pins unassigned" [expr {[llength $unclaimed] == 0}] \
    [expr {[llength $unclaimed] ? "[llength $unclaimed] ports in no interface, such as [lindex $unclaimed 0]" : "every port in an interface"}]

  # Neighbouring pins on an edge at least 0.96 um apart
  set crowded {}
  foreach edge {south north west east} {
    set positions {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [pin_edge $bterm] eq $edge} {
        lassign [pin_centre $bterm] x y
        lappend positions [list [expr {$edge in {south north} ? $x : $y}] [$bterm getName]]
      }
    }
    set positions [lsort -real -index 0 $positions]
    for {set index 1} {$index < [llength $positions]} {incr index} {
      if {[lindex $positions $index 0] - [lindex $positions [expr {$index - 1}] 0] < 0.959} {
        lappend crowded [lindex $positions $index 1]
      }
    }
  }
  verdict "pins spacing" [expr {[llength $crowded] == 0}] \
    [expr {[llength $crowded] ? "[llength $crowded] pins closer than 0.96 um to the next, such as [lindex $crowded 0]" : "every pin 0.96 um or more from the next"}]

  # Pass-through in and out at the same heights
  set uneven {}
  for {set bit 0} {$bit <= 72} {incr bit} {
    set in_name [expr {$bit < 72 ? "pt_in_data\[$bit\]" : "pt_in_valid"}]
    set out_name [expr {$bit < 72 ? "pt_out_data\[$bit\]" : "pt_out_valid"}]
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm $out_name]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [pin_edge $in_term] eq "none" || [pin_edge $out_term] eq "none"} {
      lappend uneven "$in_name unplaced"
      continue
    }
    if {abs([lindex [pin_centre $in_term] 1] - [lindex [pin_centre $out_term] 1]) > 1.0} {
      lappend uneven $in_name
    }
  }
  verdict "pins pass_heights" [expr {[llength $uneven] == 0}] \
    [expr {[llength $uneven] ? "[llength $uneven] bits differ, such as [lindex $uneven 0]" : "73 bits in and out at the same heights"}]
}

# SUPPLY
# TopMetal1 straps are the supply pins, and TopMetal2 stays free for the chip.
set supply_layers {}
set top_metal2 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict supply [expr {[dict keys $supply_layers] eq "TopMetal1" && $top_metal2 == 0}] \
  "supply pins on [expr {[dict size $supply_layers] ? [join [dict keys $supply_layers] {, }] : {no layer}}], $top_metal2 shapes on TopMetal2"

# FENCES
# Each lane's group holds its receiver, and every member stands inside the region.
foreach lane {a b} {
  set region [$block findRegion lane_${lane}_rx]
  if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
    verdict "fence lane_$lane" 0 "no region lane_${lane}_rx"
    continue
  }
  set fence [box_microns [lindex [$region getBoundaries] 0]]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  set outside 0
  dict for {inst -} $members {
    if {![contains $fence [box_microns [$inst getBBox]]]} {
      incr outside
    }
  }
  set receiver 0
  set left_out 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane_${lane}_rx.*" [$inst getName]]} {
      incr receiver
      if {![dict exists $members $inst]} {
        incr left_out
      }
    }
  }
  verdict "fence lane_$lane" [expr {$receiver > 0 && $left_out == 0 && $outside == 0}] \
    [format "%d members, %d receiver cells, %d left out, %d outside (%.1f %.1f) (%.1f %.1f)" \
     [dict size $members] $receiver $left_out $outside {*}$fence]
}

# SCAN CHAINS
# Traced from each scan input through the scan data pins to its scan output
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops $inst [clock_source $inst]
  }
}
# What a net reaches through buffers: scan data pins and ports
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set visited {}
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set flops {}
  set broken ""
  while {$broken eq ""} {
    if {$net eq "NULL"} {
      set broken "open after [llength $flops] flops"
      break
    }
    set successors [scan_successors $net]
    if {[list port "scan_out\[$chain\]"] in $successors} {
      break
    }
    set next [lsearch -all -inline -index 0 $successors flop]
    if {[llength $next] != 1} {
      set broken "[llength $next] scan inputs after [llength $flops] flops"
    } elseif {[dict exists $visited [lindex $next 0 1]]} {
      set broken "meets [[lindex $next 0 1] getName] twice"
    } else {
      set flop [lindex $next 0 1]
      dict set visited $flop 1
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
  }
  set expected [expr {$chain == 0 ? "u_lane_a_clk_mux" : $chain == 1 ? "u_lane_b_clk_mux" : "u_core_clk_mux"}]
  set foreign 0
  set falling {}
  foreach flop $flops {
    lassign [dict get $scan_flops $flop] mux inverted
    if {$mux ne $expected} {
      incr foreign
    }
    lappend falling $inverted
  }
  set falling_count [llength [lsearch -all $falling 1]]
  set head_ok [expr {[lrange $falling 0 [expr {$falling_count - 1}]] eq [lrepeat $falling_count 1]}]
  set tail_ok [expr {[llength $flops] > 0 && ![regexp {\.stage1(\$|\\?\[|$)} [[lindex $flops end] getName]]}]
  if {$chain >= 2} {
    lappend core_lengths [llength $flops]
  }
  verdict "chain $chain" [expr {$broken eq "" && $foreign == 0 && $head_ok && $tail_ok}] \
    [format "%d flops on %s%s, %d on the falling edge%s%s%s" [llength $flops] $expected \
     [expr {$broken eq "" ? "" : ", $broken"}] $falling_count [expr {$head_ok ? " first" : " not first"}] \
     [expr {$foreign ? ", $foreign from another domain" : ""}] [expr {$tail_ok || [llength $flops] == 0 ? "" : ", ends on a synchronizer's first stage"}]]
}
set unchained [expr {[dict size $scan_flops] - [dict size $visited]}]
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    incr plain
  }
}
verdict chain_cover [expr {$unchained == 0 && $plain == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $unchained outside the chains, $plain flops without scan"
set balanced [expr {[llength $core_lengths] == 6 && [tcl::mathfunc::min {*}$core_lengths] > 0
                  && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
verdict chain_balance $balanced "core chains of [join $core_lengths {, }] flops"

# SCAN ENABLE TREE
set scan_en [$block findBTerm scan_en]
set queue [expr {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL" ? {} : [list [$scan_en getNet]]}]
set worst_fanout 0
set reached 0
set stray {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf} $master]} {
      lappend queue [[$inst getFirstOutput] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr reached
    } else {
      lappend stray [$inst getName]
    }
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
verdict scan_enable [expr {$reached >= [dict size $scan_flops] && $worst_fanout <= 8 && [llength $stray] == 0}] \
  "$reached scan enable pins reached through buffers, largest fanout $worst_fanout[expr {[llength $stray] ? ", also drives [lindex $stray 0]" : ""}]"

# MACRO LEGALITY
# Every SRAM is fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {![contains [box_microns [$block getCoreArea]] [box_microns $box]]} {
    lappend illegal "$name leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[overlap [box_microns $box] $other_box]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [box_microns $box]
}
verdict macro_legal [expr {[llength $macro_boxes] > 0 && [llength $illegal] == 0}] \
  "[expr {[llength $macro_boxes] / 2}] SRAMs[expr {[llength $illegal] ? ", [lindex $illegal 0]" : ", all fixed, inside the core, on grid and apart"}]"

# SUPPLY CONNECTIONS
# Every power pin of every instance is on VDD and every ground pin on VSS.
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connected [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
  "$supply_pins supply pins, [llength $unconnected] not on their net[expr {[llength $unconnected] ? " (first [lindex $unconnected 0])" : ""}]"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
