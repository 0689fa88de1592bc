source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_DIR)/4_place.odb
read_scenes
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layers $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [microns [expr {$x / [llength $iterms]}]] [microns [expr {$y / [llength $iterms]}]]
}

# Regional gates and their enable registers
# The enable register drives ENA through the inverter that its QN needs, and sometimes a buffer as well.
set gates {}
foreach inst [$block getInsts] {
    set region [gate_region $inst]
    if {$region ne {}} {
        dict set gates $region $inst
    }
}
if {[dict size $gates] != 5} {
    error "expected five regional gates, found [dict keys $gates]"
}
set enables {}
dict for {region gate} $gates {
    set path {}
    set source [driver [[$gate findITerm ENA] getNet]]
    while {[found $source] && [is_repeater [$source getInst]]} {
        lappend path [$source getInst]
        set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    if {![found $source] || ![is_flop [$source getInst]]} {
        error "no register drives ENA of the $region gate"
    }
    dict set enables $region [list [$source getInst] {*}$path]
    puts "cts: $region gate enabled by [plain_name [$source getInst]] through [llength $path] repeaters"
}

# SRAM clock pins off the tree
# Each pin is taken off before the tree is built, so that the builder does not balance it with the registers, and is
# fed once the trees are balanced. The macro keeps the name of the pin's clock net.
set sram_pins {}
foreach inst [find_macros *] {
    set inputs {}
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
        if {![found [$iterm getNet]] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
            lappend clock_iterms $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    set pins [get_pins [lmap input $inputs {format %s/%s [$inst getName] [[$input getMTerm] getName]}]]
    set feeding {}
    foreach cell [get_fanin -to $pins -flat -startpoints_only -only_cells] {
        set flop [$block findInst [get_full_name $cell]]
        if {[found $flop] && [is_flop $flop]} {
            lappend feeding $flop
        }
    }
    foreach iterm $clock_iterms {
        set net [$iterm getNet]
        set registers [lmap flop $feeding {
            expr {[[$flop findITerm CLK] getNet] eq $net ? $flop : [continue]}
        }]
        if {![llength $registers]} {
            error "no register of [$net getName] feeds [plain_name $inst]"
        }
        odb::dbStringProperty_create $inst clock_root_[[$iterm getMTerm] getName] [$net getName]
        lappend sram_pins $iterm
        disconnect_pin [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the tree"

# Trunk
set port [$block findBTerm mclk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set trunk_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_y [microns [$core yMin]]
set core_height [microns [$core dy]]
lassign $trunk_stretch low high
set stretch_low [expr {$core_y + $low * $core_height}]
set stretch_high [expr {$core_y + $high * $core_height}]

# The stretch ends short of the first macro that the trunk runs over, so that the gates find rows there.
foreach inst [find_macros *] {
    set box [$inst getBBox]
    if {[microns [$box xMin]] - $macro_halo < $trunk_x && [microns [$box xMax]] + $macro_halo > $trunk_x
        && [microns [$box yMin]] > $stretch_low} {
        set stretch_high [expr {min($stretch_high, [microns [$box yMin]] - 2 * $macro_halo)}]
    }
}
puts [format "cts: trunk at x %.2f um, gates from y %.2f to %.2f um" $trunk_x $stretch_low $stretch_high]

set port_net [$port getNet]
set ungated_loads {}
foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] in [dict values $gates]} {
        $iterm disconnect
    } else {
        lappend ungated_loads $iterm
    }
}
foreach iterm $ungated_loads {
    $iterm disconnect
}

set trunk_nets [list $port_net]
set trunk_cells {}
set input $port_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set output [new_net mclk_trunk_$stage]
    set inst [new_cell $trunk_buffer mclk_trunk_buffer_$stage $input $output]
    set y [expr {$core_y + ($stretch_low - $core_y) * ($stage - 1) / ($trunk_stages - 1)}]
    put $inst $trunk_x [expr {max($y, $core_y + 0.5)}]
    lappend trunk_nets $output
    lappend trunk_cells $inst
    set input $output
}
set stretch_net $input

# Gates on the stretch
# Each gate goes beside the trunk, on the side of its region and at the height nearest the region's centre,
# and its enable register with the repeaters behind it goes right outside the gate.
proc beside_trunk {iterms cells} {
    lassign [centroid $iterms] x y
    set y [expr {min(max($y, $::stretch_low), $::stretch_high)}]
    set side [expr {$x < $::trunk_x ? -1 : 1}]
    set offset $::gate_clearance
    foreach inst $cells {
        set width [microns [[$inst getMaster] getWidth]]
        put $inst [expr {$::trunk_x + $side * ($offset + $width / 2)}] $y
        set offset [expr {$offset + $width}]
    }
}

# A leaf gate stands for the registers behind it, so that the gate goes by the centre of its whole region.
proc region_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[is_leaf_gate $inst]} {
            lappend sinks {*}[region_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set tap_nets {}
dict for {region gate} $gates {
    [$gate findITerm CLK] connect $stretch_net
    set gated_net [[$gate findITerm GCLK] getNet]
    beside_trunk [region_sinks $gated_net] [list $gate {*}[lreverse [dict get $enables $region]]]
    lappend tap_nets [$gated_net getName]
}

set ungated_net [new_net mclk_ungated]
set ungated_cell [new_cell $ungated_buffer mclk_ungated_buffer $stretch_net $ungated_net]
foreach iterm $ungated_loads {
    $iterm connect $ungated_net
}
beside_trunk $ungated_loads [list $ungated_cell]
lappend tap_nets mclk_ungated hclk
global_connect

detailed_placement
set fixed [list {*}$trunk_cells $ungated_cell {*}[dict values $gates] {*}[concat {*}[dict values $enables]]]
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}

# Trunk wiring on M7 alone, wide and spaced
create_ndr -name clock_trunk -width [list $trunk_layer $trunk_width] -spacing [list $trunk_layer $trunk_spacing]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_on_layer $trunk_layer [get_nets [lmap net $trunk_nets {$net getName}]]

# Regional trees, the ungated tree and the hclk tree
foreach step $tree_steps {
    source $step
}
estimate_parasitics -placement
build_clock_trees $tap_nets $clock_buffers $clock_max_skew $clock_leaf_slew
report_cts -out_file $::env(LAYOUT_DIR)/5_cts_tree.rpt

# SLVT clock cells
# The builder picks from RVT, and every buffer and gate of the network then takes its SLVT twin of the same size.
proc clock_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_repeater $inst] || [is_clock_gate $inst]} {
            lappend cells $inst
            lappend cells {*}[clock_cells [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet]]
        }
    }
    return $cells
}
set swapped 0
foreach port_name {mclk hclk} {
    foreach inst [clock_cells [[$block findBTerm $port_name] getNet]] {
        set master [[$inst getMaster] getName]
        set twin [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$clock_vt]
        if {$twin ne $master} {
            replace_cell [$inst getName] $twin
            incr swapped
        }
    }
}
puts "cts: $swapped clock cells swapped to $clock_vt"

# The trunk stays as built. The gates and the ungated buffer stay free until their trees are balanced.
set_dont_touch [list {*}[lmap inst $trunk_cells {$inst getName}] {*}[lmap net $trunk_nets {$net getName}]]
write_db $::env(LAYOUT_DIR)/5_1_tree.odb
