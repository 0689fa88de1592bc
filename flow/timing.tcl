source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/4_place.odb
read_slow_libs
read_sdc $::env(SDC)
source $rc_script
estimate_parasitics -placement

# Setup slack by capturing clock, max-delay paths included
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    dict set clocks $name [list [expr {$worst eq {} ? 0.0 : [get_property $worst slack]}] 0.0 0.0 0]
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    set name [expr {[found $clock] ? [get_name $clock] : "none"}]
    if {![dict exists $clocks $name]} {
        dict set clocks $name {0.0 0.0 0.0 0}
    }
    lassign [dict get $clocks $name] worst wns tns failing
    set slack [get_property $path slack]
    dict set clocks $name [list [expr {min($worst, $slack)}] [expr {min($wns, $slack)}] [expr {$tns + $slack}] [incr failing]]
}
set summary [open $::env(LAYOUT_DIR)/place_summary.txt a]
dict for {name figures} $clocks {
    lassign $figures worst wns tns failing
    puts $summary [format "%-6s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %5d  worst slack %8.1f ps" \
        $::env(MODE) $name $wns $tns $failing $worst]
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(LAYOUT_DIR)/4_place_$::env(MODE).rpt
