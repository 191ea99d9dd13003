foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# PARASITICS
# The extraction rules are nominal only. The slow corner takes 1.12 times their capacitance and
# the fast corner 0.88 times, which the router's extraction cannot scale.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $::env(EXTRACT_CAP_FACTOR) -gndc_factor $::env(EXTRACT_CAP_FACTOR)
write_spef $::env(EXTRACT_SPEF)
