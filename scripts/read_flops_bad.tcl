source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]

# BAD CASE
# A buffer between the first read data pin of u_resid_ram and its register
set sram [$block findInst u_resid_ram.u_sram]
set pin [$sram findITerm {A_DOUT[0]}]
set net [$pin getNet]
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] read_bad_buf]
set buffered [odb::dbNet_create $block read_bad_net]
$pin disconnect
$pin connect $buffered
[$buffer findITerm A] connect $buffered
[$buffer findITerm X] connect $net

set ::env(READ_FLOP_SRAMS) u_resid_ram
if {![catch {source $::env(READ_FLOPS_SCRIPT)} message]} {
  puts "read_flops bad case: the buffered read net passed"
  exit 1
}
if {![string match "*pass through logic*" $message]} {
  puts "read_flops bad case: failed, but not on the buffered read net: $message"
  exit 1
}
puts "read_flops bad case: $message"
