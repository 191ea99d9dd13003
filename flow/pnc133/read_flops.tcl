proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The two highest rows that run whole under an SRAM
proc rows_below {sram} {
  set box [$sram getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  if {[llength $rows] < 2} {
    error "read_flops: no two whole rows under [$sram getName]"
  }
  return [lmap item [lrange [lsort -integer -decreasing -index 0 $rows] 0 1] {lindex $item 1}]
}

set block [ord::get_db_block]
set site 0.48

# READ REGISTERS
# The read data of these SRAMs leaves too little of the period for any wire or buffer, so each
# data bit's register stands under its pin, in the two rows below the pin edge, inside the halo.
# The registers are fixed and their data nets kept from repair. A read bit that reaches its
# register through logic is reported and stops the flow.
set registers {}
set srams {}
set faults 0
foreach wrapper $::env(READ_FLOP_SRAMS) {
  set sram ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      set sram $inst
    }
  }
  if {$sram eq ""} {
    error "read_flops: no SRAM instance under $wrapper"
  }
  if {[$sram getOrient] ne "R0"} {
    error "read_flops: [$sram getName] is not in R0, so its pins do not face south"
  }
  set rows [rows_below $sram]
  lappend srams $sram $rows

  foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" \
        || [[$register getMaster] findMTerm CLK] eq "NULL"} {
      set names [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]
      puts "read_flops: [$sram getName]/[[$iterm getMTerm] getName] reaches [join $names {, }], not a register's D alone"
      incr faults
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set d_box [[[$register getMaster] findMTerm D] getBBox]
    set d_offset [microns [expr {([$d_box xMin] + [$d_box xMax]) / 2}]]
    lappend registers [list [expr {$pin_x - $d_offset}] $rows $register $net $sram]
  }
}
if {$faults > 0} {
  error "read_flops: $faults read bits pass through logic before their register"
}

# PLACEMENT
# Left to right by pin, each register takes whichever of the two rows lets it stand nearest its
# pin. Registers that then run past a row's end move back left, on the site grid.
set row_ends {}
set placed {}
foreach item [lsort -real -index 0 $registers] {
  lassign $item x rows register net sram
  set best ""
  foreach row $rows {
    set free [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : -inf}]
    set start [expr {max($x, $free)}]
    if {$best eq "" || $start < [lindex $best 0] - 1e-6} {
      set best [list $start $row]
    }
  }
  lassign $best x row
  set row_x0 [microns [[$row getBBox] xMin]]
  set x [expr {$row_x0 + ceil(($x - $row_x0) / $site - 1e-6) * $site}]
  set width [microns [[$register getMaster] getWidth]]
  dict set row_ends $row [expr {$x + $width}]
  dict lappend placed $row [list $x $width $register $net $sram]
}

set extents {}
dict for {row cells} $placed {
  set row_x0 [microns [[$row getBBox] xMin]]
  set limit [microns [[$row getBBox] xMax]]
  foreach cell [lreverse [lsort -real -index 0 $cells]] {
    lassign $cell x width register net sram
    if {$x + $width > $limit} {
      set x [expr {$row_x0 + floor(($limit - $width - $row_x0) / $site + 1e-6) * $site}]
    }
    set limit $x
    $register setOrient [$row getOrient]
    $register setLocation [dbu $x] [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    $net setDoNotTouch 1
    dict lappend extents $sram [$register getBBox]
  }
}

# HALOS
# A fixed cell may not lie under a hard blockage, so each of these halos turns soft and hard pieces
# cover all of it but the two register rows under the SRAM.
foreach {sram rows} $srams {
  set halo ""
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $sram} {
      set halo [$blockage getBBox]
      $blockage setSoft
    }
  }
  if {$halo eq ""} {
    error "read_flops: [$sram getName] has no halo"
  }
  set box [$sram getBBox]
  set band_x0 [tcl::mathfunc::min [$box xMin] {*}[lmap cell [dict get $extents $sram] {$cell xMin}]]
  set band_x1 [tcl::mathfunc::max [$box xMax] {*}[lmap cell [dict get $extents $sram] {$cell xMax}]]
  set band_y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set band_y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  set pieces [list [list [$halo xMin] [$halo yMin] [$halo xMax] $band_y0] \
                   [list [$halo xMin] $band_y1 [$halo xMax] [$halo yMax]] \
                   [list [$halo xMin] $band_y0 $band_x0 $band_y1] \
                   [list $band_x1 $band_y0 [$halo xMax] $band_y1]]
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    }
  }
}
puts "read_flops: [llength $registers] read registers fixed at the pin edges of $::env(READ_FLOP_SRAMS)"
