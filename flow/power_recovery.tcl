# Power recovery on the routed block, sourced by the ECO stage where eco_steps names it
# Cells with setup slack beyond the recovery margin are made smaller or given a slower threshold voltage, timed on
# the extracted wires. The cells that change are legalized, their nets routed again, and the repair then mends hold
# and limits as it does after routing. The clock network keeps its cells, because a slower flavour there moves the
# trees' arrivals and the skew that they were balanced for.
proc clock_network {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_clock_gate $inst]} {
            lappend cells $inst {*}[clock_network [[$inst findITerm GCLK] getNet]]
        } elseif {[is_repeater $inst]} {
            lappend cells $inst {*}[clock_network [[$inst findITerm Y] getNet]]
        }
    }
    return $cells
}
set clock_cells {}
foreach port {mclk hclk} {
    lappend clock_cells {*}[clock_network [[[ord::get_db_block] findBTerm $port] getNet]]
}
set_dont_touch [lmap inst $clock_cells {$inst getName}]
puts "eco: [llength $clock_cells] clock cells kept out of the power recovery"

global_route -start_incremental
repair_timing -recover_power $recovery_share -setup_margin $recovery_setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
lassign $signal_layers bottom top
detailed_route -output_drc $::env(LAYOUT_DIR)/7_eco_recovery_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top

extract_for_timing $rules
report_stage_timing 7_eco after_recovery
set violations [repair_routed $rules $setup_margin $hold_margin $slew_margin]
