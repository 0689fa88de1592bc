source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/3_scan.odb
read_slow_libs
read_sdc $::env(FUNC_SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Timing-driven placement
# A leaf gate's net weighs more than a data net, so that its bank's registers come together as one leaf cluster.
foreach gate [leaf_gates] {
    [[$gate findITerm GCLK] getNet] setWeight $leaf_net_weight
}
global_placement -timing_driven -density $place_density
foreach step $place_steps {
    source $step
}

# Electrical repair
# Every other port gets a buffer of its own, which sign-off asks for. scan_en is held by case analysis in the
# functional mode, and -case_ports still gives it a buffer tree.
buffer_ports
estimate_parasitics -placement
repair_design_with_case_ports
detailed_placement
check_placement

write_stage 4_place

# Summary head
set block [ord::get_db_block]
set cells 0
set taps 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getName] eq $tap_master} {
        incr taps
    } else {
        incr cells
    }
}
set enable_nets 0
set enable_fanout 0
foreach net [$block getNets] {
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] SE]]
    if {$loads} {
        incr enable_nets
        set enable_fanout [expr {max($enable_fanout, $loads)}]
    }
}
set core [$block getCoreArea]
set summary [open $::env(LAYOUT_DIR)/place_summary.txt w]
puts $summary "Placement of $design at SS"
puts $summary [format "%-24s %d" "placed cells" $cells]
puts $summary [format "%-24s %d" "taps" $taps]
puts $summary [format "%-24s %d" "macros" $macros]
puts $summary [format "%-24s %d nets, at most %d loads" "scan_en tree" $enable_nets $enable_fanout]
puts $summary [format "%-24s %.1f%%" "utilization" [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]]
close $summary
