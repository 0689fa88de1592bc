source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/6_route.odb
set ::clock_tree_built 1
read_scenes
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set rules $platform/rcx_patterns.rules

# Change list
# Edits to the released block go into the change list as OpenROAD commands. Only the cells that they add or move
# are placed again, and only the nets that they touch are routed again.
set changes [open $::env(ECO_CHANGES)]
set edits [lsearch -all -inline -not -regexp [split [read $changes] \n] {^\s*(#|$)}]
close $changes
if {[llength $edits]} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach edit $edits {
        puts "eco: $edit"
        eval $edit
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    lassign $signal_layers bottom top
    detailed_route -output_drc $::env(LAYOUT_DIR)/7_eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}
extract_for_timing $rules
report_stage_timing 7_eco before_repair

# Repair on extracted wires
# The repair extracts, mends hold and setup, routes what it changed and takes back rounds that lose. Extraction
# drops the router's metal patches, so the route is mended again before it is written.
set violations [repair_routed $rules $setup_margin $hold_margin $slew_margin]
foreach step $eco_steps {
    source $step
}
write_stage 7_eco

extract_for_timing $rules
report_stage_timing 7_eco after_repair
set summary [open $::env(LAYOUT_DIR)/7_eco_summary.txt a]
puts $summary [format "%-14s %d" "edits" [llength $edits]]
puts $summary [format "%-14s %d" "violations" $violations]
close $summary
