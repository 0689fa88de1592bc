# The place-and-route tool's own steps, under the names that the scripts in flow/ and scripts/ call.
# flow/helpers.tcl sources this file through LAYOUT_STEPS, which layout.mk exports. Nothing else in flow/
# names a command or an option that OpenROAD itself lacks.

# Keeps the given nets on one routing layer (the clock trunk on M7).
proc keep_on_layer {layer nets} {
    set_net_routing -layers $layer $nets
}

# A change that can be taken back: begin_try, the change, then end_try 1 to keep it or 0 to undo it.
proc begin_try {} {
    begin_trial
}
proc end_try {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# Trees below the given nets, with the skew bounded so that the builder does not spend it on timing, and the slew that
# the leaves aim at on register clock pins where one is given (else the libraries' own).
proc build_clock_trees {nets buffers max_skew {leaf_slew {}}} {
    set options {}
    if {$leaf_slew ne {}} {
        lappend options -max_slew $leaf_slew
    }
    clock_tree_synthesis -clk_nets $nets -buf_list $buffers -max_skew $max_skew {*}$options
}

# Electrical repair that also buffers ports held by case analysis (scan_en).
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# Extraction that the timer reads at once, without a SPEF file in between.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Repair on extracted parasitics: setup, hold and limits, each round routed and extracted again and undone
# if it loses; then the router's last markers mended. Returns the count of violations left.
proc repair_routed {rules setup_margin hold_margin slew_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
        -hold_margin $hold_margin -design_args [list -slew_margin $slew_margin]
    return [finish_route]
}

# Net activity from a VCD window, given to every pin on the net (the dump holds no cell pins).
proc read_net_activity {vcd scope from to} {
    read_vcd -nets -scope $scope -begin_time $from -end_time $to $vcd
}

# Clock gates that the tree builder treats as leaves of the tree: their own nets get no tree.
proc mark_leaf_gates {names} {
    set_cts_config -leaf_gates $names
}
