source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/final.odb
set name $::env(HANDOFF_DIR)/$design

# Abstract
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $name.lef
    exit
}

# One corner: parasitics and timing model
set corner $::env(VIEW)
read_corner $corner
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${name}_$corner.spef
write_timing_model -library_name ${design}_$corner ${name}_$corner.lib
