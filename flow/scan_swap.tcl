# OpenROAD's own scan replacement crashes on this kit once the grid is built, and swapMaster
# needs equal pins, so each flop is rebuilt on its scan twin under the same name.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_en [[$block findBTerm scan_en] getNet]

# SWAP
# Until the chains are stitched after the first placement, each scan input holds its own output.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    set q_net [odb::dbNet_create $block "$name.scan_q"]
    lappend connections Q $q_net
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCD] connect [dict get $connections Q]
  [$scan findITerm SCE] connect $scan_en
  incr swapped
}

# CHECK
# A flop left without a scan twin would fall out of the chains unseen.
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    incr plain_flops
  }
}
puts "scan_swap: $swapped flops on scan twins"
if {$plain_flops > 0} {
  error "scan_swap: $plain_flops flops have no scan twin"
}

# CONSTRAINTS
# Exceptions that named the plain flops went with them, so the constraints are read again onto
# the scan flops, which carry the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
