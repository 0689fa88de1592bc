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
        } elseif {[is_leaf_gate $inst]} {
            lappend found {*}[sinks [[$inst findITerm GCLK] getNet]]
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
    set region [gate_region $inst]
    if {$region ne {}} {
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

# SRAM clock pins
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the balanced tree of its own domain. The feed
# moves up that tree from the leaf nearest the pin until the pin is reached at least sram_clock_advance ahead of the
# mean of the registers of its clock that drive the SRAM, whatever their region, or the feed is the output of the
# domain's gate or ungated buffer. The balance buffers below a gate are passed on the way. An SRAM asks 50 ps of hold on every input,
# and the earlier edge gives most of it back without hold buffers, while its read paths gain the same time. Where the
# feed's buffer is farther than sram_feed_reach, a second buffer beside it drives the long wire, so that the wire is
# neither a branch of the feed net nor a slow input to the pin's buffer.
proc late_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc distance {iterm inst} {
    set box [$iterm getBBox]
    lassign [$inst getLocation] x y
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

proc clock_of {iterm} {
    get_name [lindex [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clocks] 0]
}

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_repeater $inst]} {
            lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[is_flop [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc feed_sram {iterm tap index} {
    set block [ord::get_db_block]
    foreach name [list sram_clock_buffer_$index sram_clock_driver_$index] {
        set inst [$block findInst $name]
        if {[found $inst]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach name [list sram_clock_$index sram_clock_long_$index] {
        set net [$block findNet $name]
        if {[found $net]} {
            odb::dbNet_destroy $net
        }
    }

    set source [driver $tap]
    set input $tap
    if {[found $source] && [distance $iterm [$source getInst]] > [dbu $::sram_feed_reach]} {
        set input [new_net sram_clock_long_$index]
        $input setSigType CLOCK
        set feed [new_cell $::sram_leaf_buffer sram_clock_driver_$index $tap $input]
        lassign [[$source getInst] getLocation] x y
        put $feed [microns $x] [microns $y]
    }
    set net [new_net sram_clock_$index]
    $net setSigType CLOCK
    set buffer [new_cell $::sram_leaf_buffer sram_clock_buffer_$index $input $net]
    $iterm connect $net

    set box [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set macro_box [[$iterm getInst] getBBox]
    set width [microns [[$buffer getMaster] getWidth]]
    if {abs($pin_x - [microns [$macro_box xMin]]) < abs($pin_x - [microns [$macro_box xMax]])} {
        put $buffer [expr {[microns [$macro_box xMin]] - $::macro_halo - $width}] $pin_y
    } else {
        put $buffer [expr {[microns [$macro_box xMax]] + $::macro_halo + $width}] $pin_y
    }
}

set index 0
set sram_cells {}
foreach macro [find_macros *] {
    set inputs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [found [$iterm getNet]] && [$iterm getSigType] ni {POWER GROUND}} {
            lappend inputs [$macro getName]/[[$iterm getMTerm] getName]
        }
    }
    set feeding [lmap cell [get_fanin -to [get_pins $inputs] -flat -startpoints_only -only_cells] {
        set flop [$block findInst [get_full_name $cell]]
        expr {[found $flop] && [is_flop $flop] ? $flop : [continue]}
    }]
    foreach pin $sram_clock_pins {
        set property [odb::dbStringProperty_find $macro clock_root_$pin]
        if {![found $property]} {
            continue
        }
        set iterm [$macro findITerm $pin]
        set root [$block findNet [expr {[$property getValue] eq "mclk" ? "mclk_ungated" : [$property getValue]}]]
        set nets [tree_nets $root]
        set clock [expr {[$property getValue] eq "hclk" ? "hclk" : "mclk"}]
        set registers [lmap flop $feeding {
            expr {[clock_of [$flop findITerm CLK]] eq $clock ? $flop : [continue]}
        }]

        # Nearest leaf of the domain's tree
        set tap {}
        foreach net $nets {
            set source [driver $net]
            if {![found $source]} {
                continue
            }
            set length [distance $iterm [$source getInst]]
            if {[drives_flops $net] && ($tap eq {} || $length < [lindex $tap 1])} {
                set tap [list $net $length]
            }
        }
        set tap [lindex $tap 0]

        feed_sram $iterm $tap $index
        estimate_parasitics -placement
        set target [expr {[mean_arrival $registers] - $sram_clock_advance}]
        set arrival [late_arrival $iterm]
        while {$arrival > $target} {
            set source [[driver $tap] getInst]
            if {![is_repeater $source] || [$source getName] eq "mclk_ungated_buffer"} {
                break
            }
            set above [[$source findITerm A] getNet]
            if {![found [driver $above]]} {
                break
            }
            set tap $above
            feed_sram $iterm $tap $index
            estimate_parasitics -placement
            set arrival [late_arrival $iterm]
        }
        lappend sram_cells sram_clock_buffer_$index
        if {[found [$block findInst sram_clock_driver_$index]]} {
            lappend sram_cells sram_clock_driver_$index
        }
        puts [format "cts: %s/%s fed from %s, %.1f ps at SS against %.1f ps for the registers that drive it" \
            [plain_name $macro] $pin [$tap getName] $arrival [expr {$target + $sram_clock_advance}]]
        incr index
    }
}
detailed_placement
estimate_parasitics -placement

# Repairs leave the gates and the balance buffers as they are, as they do the trunk
set kept [list {*}[lmap root [dict values $roots] {$root getInst}] {*}$balance_cells {*}[leaf_gates]]
set_dont_touch [list {*}[lmap inst $kept {$inst getName}] {*}$sram_cells]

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
foreach step $cts_steps {
    source $step
}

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
