source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# ABSTRACT
# Each layer in use is closed over the block, so the chip routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
