set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {1P_256x48 1P_256x32 2P_256x32 1P_512x32 1P_512x64} {
  read_lef $sram_lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED NETS
# The nets of the change are highlighted over the cells, and the picture spans the cells that they join.
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
set nets {}
set names [open $::env(IMAGE_NETS)]
foreach line [split [read $names] \n] {
  if {![regexp {^net (\S+)$} $line -> name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "image: net $name has no wire"
  }
  lappend nets $net
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
close $names
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / double($dbu)}
}]

# PICTURE
# Cell outlines only, so the highlighted wires show.
proc draw {} {
  global nets area
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $nets {
    gui::highlight_net [$net getName] 0
  }
  save_image -area $area -width 1000 $::env(IMAGE_PNG)
}
gui::show draw false
