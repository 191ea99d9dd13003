# LIBRARIES
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
} {
    read_lef $sram_views/lef/$macro.lef
    read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
read_def $env(READ_DEF)

# READ REGISTER
set wrapper [expr {[info exists env(READ_SRAM)] ? $env(READ_SRAM) : "u_out_q_ram"}]
set bit [expr {[info exists env(READ_BIT)] ? $env(READ_BIT) : 0}]
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq ""} {
  error "buffer_read_bit: no SRAM instance under $wrapper"
}
set read_pin [$sram findITerm "A_DOUT\[$bit\]"]
set register ""
foreach load [[$read_pin getNet] getITerms] {
  if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
    set register [$load getInst]
  }
}
if {$register eq ""} {
  error "buffer_read_bit: [$sram getName]/A_DOUT\[$bit\] drives no register D"
}

# BUFFER
# The buffer stands on the register's own spot. Nothing routes or legalizes it, since the copy is
# only read by checks.
set dbu [$block getDbUnitsPerMicron]
lassign [$register getLocation] x y
set d_pin [get_pins "[$register getName]/D"]
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $d_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name read_bit_buffer -net_name read_bit_buffered
foreach iterm [[[$register findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
write_def $env(BAD_DEF)
puts "planted: [[$buffer getMaster] getName] [$buffer getName] between [$sram getName]/A_DOUT\[$bit\]\
  and [string map {\\ ""} [$register getName]]/D"
