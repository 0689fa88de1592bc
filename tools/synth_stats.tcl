# Synthesis of release 1.1 by the 1.0 script, with the new units kept as modules of their own
# gatesyn tools/synth_stats.tcl RTL_LIST SDC OUT_DIR
# The ECO takes the cells of these modules into the routed 1.0 block, so nothing may pass their borders.
rename read_rtl read_rtl_as_released
proc read_rtl {args} {
    read_rtl_as_released {*}$args
    set_keep_hierarchy -ports huaraz_chq_stats huaraz_config_stats
}
source tools/synth.tcl
