set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {1P_256x48 1P_256x32 2P_256x32 1P_512x32 1P_512x64} {
  read_lef $sram_lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells, macros and signal wires, with the supply grid left out so the routing shows.
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 1000 $::env(IMAGE_PNG)
}
gui::show draw false
