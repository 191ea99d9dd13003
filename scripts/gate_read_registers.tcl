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

# READ REGISTERS
# The registers whose D an SRAM read pin drives, every bit or only READ_BIT
set wrapper [expr {[info exists env(READ_SRAM)] ? $env(READ_SRAM) : "u_out_q_ram"}]
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq ""} {
  error "gate_read_registers: no SRAM instance under $wrapper"
}
set registers {}
foreach pin [$sram getITerms] {
  set pin_name [[$pin getMTerm] getName]
  if {![regexp {^A_DOUT\[([0-9]+)\]$} $pin_name -> bit] || [$pin getNet] eq "NULL"} {
    continue
  }
  if {[info exists env(READ_BIT)] && $bit != $env(READ_BIT)} {
    continue
  }
  foreach load [[$pin getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
      lappend registers [$load getInst]
    }
  }
}
if {[llength $registers] == 0} {
  error "gate_read_registers: no read pin of [$sram getName] drives a register D"
}

# CLOCK GATE
# The first synthesis gate by name, or the one named in GATE
set gates [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *clockgate* $name]} {
    dict set gates $name $inst
  }
}
set wanted [expr {[info exists env(GATE)] ? $env(GATE) : [lindex [lsort -dictionary [dict keys $gates]] 0]}]
if {![dict exists $gates $wanted]} {
  error "gate_read_registers: no synthesis clock gate[expr {[info exists env(GATE)] ? " named $env(GATE)" : ""}]"
}
set gate [dict get $gates $wanted]
set gated_clock [[$gate findITerm GCLK] getNet]
if {$gated_clock eq "NULL"} {
  error "gate_read_registers: $wanted/GCLK drives no net"
}

# CLOCK PINS
foreach register $registers {
  set clock [$register findITerm CLK]
  $clock disconnect
  $clock connect $gated_clock
}
write_def $env(BAD_DEF)
puts "planted: [llength $registers] read registers of [$sram getName] clocked by $wanted/GCLK ([$gated_clock getName]),\
  [string map {\\ ""} [[lindex $registers 0] getName]] first"
