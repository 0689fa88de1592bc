# Synthesis of grade 8000 by the 1.0 script, with SLVT priced as grade/grade.mk sets it
# gatesyn tools/synth_8000.tcl RTL_LIST SDC OUT_DIR
# The clock comes from the constraints, which read MCLK_PERIOD.
rename set_layout_estimate set_layout_estimate_as_released
proc set_layout_estimate {args} {
    set figures [dict create {*}[lindex $args [expr {[lsearch $args -figures] + 1}]]]
    dict set figures leak_price $::env(SYNTH_LEAK_PRICE)
    set_layout_estimate_as_released -figures $figures
}
source tools/synth.tcl
