# LIBRARIES
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
} {
    read_lef $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $env(READ_DEF)

# CLOCK GATE
# The first synthesis gate by name, or the one named in GATE
set block [ord::get_db_block]
set gates [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *clockgate* $name]} {
    dict set gates $name $inst
  }
}
set wanted [expr {[info exists env(GATE)] ? $env(GATE) : [lindex [lsort -dictionary [dict keys $gates]] 0]}]
set gate [expr {[dict exists $gates $wanted] ? [dict get $gates $wanted] : ""}]
if {$gate eq ""} {
  error "tie_gate_enable: no synthesis clock gate[expr {[info exists env(GATE)] ? " named $env(GATE)" : ""}]"
}

# TIE CELL
# The names take a number, so a layout that already has a tied gate can take another.
set index 0
while {[$block findInst gate_enable_tie_$index] ne "NULL" || [$block findNet gate_enable_tied_$index] ne "NULL"} {
  incr index
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] gate_enable_tie_$index]
set net [odb::dbNet_create $block gate_enable_tied_$index]
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
[$tie findITerm L_LO] connect $net
set enable [$gate findITerm SCE]
set old [$enable getNet]
$enable disconnect
$enable connect $net
write_def $env(BAD_DEF)
puts "planted: [string map {\\ ""} [$gate getName]]/SCE moved from [$old getName] to [$net getName], driven by [$tie getName]"
