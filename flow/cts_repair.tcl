source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/5_1_tree.odb
read_scenes
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layers $clock_layers

set block [ord::get_db_block]

# Regional tree balance
# The builder balances each regional tree on its own, and the small ones end far earlier than the trees of the
# channel queues. A tree that ends before the mean arrival of all mclk registers gets buffers at its root, right
# after its gate or the ungated buffer, until its own mean is within the tolerance of that. A later tree
# stays as it is, so that the insertion delay does not grow.
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_flop $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[sinks [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Late arrivals, which are those of SS
proc mean_arrival {flops} {
    set total 0.0
    foreach flop $flops {
        set pin [get_pins [$flop getName]/CLK]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $flops]}
}

set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clocking/u_gate_(\w+)/u_cell$} [plain_name $inst] -> region]} {
        dict set roots $region [$inst findITerm GCLK]
    }
}
dict set roots ungated [[$block findInst mclk_ungated_buffer] findITerm Y]
set means {}
dict for {name root} $roots {
    set flops [sinks [$root getNet]]
    dict set means $name [list $root $flops [mean_arrival $flops]]
}
set total 0.0
set count 0
dict for {name entry} $means {
    lassign $entry root flops mean
    set total [expr {$total + $mean * [llength $flops]}]
    incr count [llength $flops]
}
set target [expr {$total / $count}]
set balance_cells {}
dict for {name entry} $means {
    lassign $entry root flops mean
    set start $mean
    while {$target - $mean > $balance_tolerance} {
        lassign [[$root getInst] getLocation] x y
        begin_try
        set inst [insert_buffer -buffer_cell $balance_buffer -net [[$root getNet] getName] \
            -buffer_name ${name}_balance -net_name ${name}_balance -location [list [microns $x] [microns $y]]]
        detailed_placement
        estimate_parasitics -placement
        set later [mean_arrival $flops]
        if {abs($target - $later) >= $target - $mean} {
            end_try 0
            break
        }
        end_try 1
        lappend balance_cells [$block findInst [get_full_name $inst]]
        set mean $later
    }
    puts [format "cts: %s tree from %.1f to %.1f ps, mean of all %.1f ps" $name $start $mean $target]
}
foreach inst $balance_cells {
    $inst setPlacementStatus FIRM
}

# Repairs leave the gates and the balance buffers as they are, as they do the trunk
set kept [list {*}[lmap root [dict values $roots] {$root getInst}] {*}$balance_cells]
set_dont_touch [lmap inst $kept {$inst getName}]

# scan_en tree
# Case analysis holds scan_en in both modes, so the timer gives its nets no slew, and timing repair shrinks its
# buffers as if they carried nothing. The electrical repair runs once with the case analysis lifted, the tree is
# then kept as it is, and reading the modes again restores the case analysis.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

proc repeaters_from {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_repeater $inst]} {
            lappend found $inst {*}[repeaters_from [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set enable_tree [repeaters_from [[$block findBTerm scan_en] getNet]]
foreach inst $enable_tree {
    $inst setDoNotTouch 1
}
puts "cts: [llength $enable_tree] buffers of the scan_en tree kept"

# Timing with the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage_timing 5_cts before_repair

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 5_cts after_repair
write_stage 5_cts
