# LAYER ADJUSTMENTS
# A crowded Metal2 slows detailed routing most, so global routing leaves more of it free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# INPUT DIODES
# The block's abstract carries no antenna values, so a chip-level wire into an input could break
# the rule unseen. Each input gets a diode beside its pin.
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], [$pin yMin]))}]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[string map {\[ _ \] {}} [$bterm getName]]"]
  set net [$bterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
puts "pre_grt: $diodes input diodes"
