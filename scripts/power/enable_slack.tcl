# Worst setup slack at SS, func mode, of the open-row banks that the D-pin bound leaves under 100 ps, from their
# enable's own registers, in A1's routed database with the flow's extraction
source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(POWER_DB)
read_corner ss
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_for_timing $platform/rcx_patterns.rules

foreach {queue entry} $::env(ENABLE_ENTRIES) {
    set pins [get_pins -quiet "u_$queue.open_known_q\\\[$entry\\\]\$_DFF_P_/D"]
    for {set bit [expr {$entry * 28}]} {$bit < ($entry + 1) * 28} {incr bit} {
        lappend pins {*}[get_pins -quiet "u_$queue.open_row_q\\\[$bit\\\]\$_DFFE_PP_/D"]
    }
    if {[llength $pins] != 29} {
        puts "FAIL $queue entry $entry: [llength $pins] of its 29 D pins found"
        exit 1
    }
    set worst [lindex [find_timing_paths -to $pins -group_path_count 1 -sort_by_slack] 0]
    set sources [get_cells -quiet [lmap name {affected_q pending_q valid_q grant_q host_held_q kernel_held_q} {
        format "u_%s.%s*" $queue $name
    }]]
    set enable [lindex [find_timing_paths -from $sources -to $pins -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq "" || $enable eq ""} {
        puts "FAIL $queue entry $entry: no timed path"
        exit 1
    }
    puts [format "%s entry %d: worst D slack %.1f ps from %s" $queue $entry [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]]]
    puts [format "   from the enable's registers: %.1f ps from %s" [get_property $enable slack] \
        [get_full_name [get_property $enable startpoint]]]
}
