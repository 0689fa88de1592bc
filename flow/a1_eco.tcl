source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(A1_START)
set ::clock_tree_built 1
read_scenes
source $rc_script
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set summary_file $::env(LAYOUT_DIR)/a1_summary.txt
set changes_file $::env(LAYOUT_DIR)/a1_change_list.txt
file delete $summary_file $changes_file
set start_cells [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Layers of the change
# Wiring of the new connections stays between M2 and A1_TOP_LAYER, so that M1 and the masks above are A0's.
set bottom_layer M2
set top_layer $::env(A1_TOP_LAYER)

# Spare groups
# Each group is a tie-low cell and the cells whose inputs it holds; a free cell has every input on the group's tie
# net and no net on its output.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group index]} {
        continue
    }
    regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
    if {$kind eq "TIELO"} {
        set box [$inst getBBox]
        dict set groups $group place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set groups $group low [[$inst findITerm L] getNet]
    } else {
        dict set groups $group cells $kind [concat [expr {[dict exists $groups $group cells $kind] ?
            [dict get $groups $group cells $kind] : {}}] [list $inst]]
    }
}
if {[dict size $groups] == 0} {
    error "a1: no spare group in the database"
}
set used {}
set ones {}
set log {}

proc is_free {inst group} {
    if {[lsearch -exact $::used $inst] >= 0} {
        return 0
    }
    set low [dict get $::groups $group low]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            return 0
        }
        if {[$iterm isOutputSignal] && [found [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

proc free_count {group kind} {
    if {![dict exists $::groups $group cells $kind]} {
        return 0
    }
    set count 0
    foreach inst [dict get $::groups $group cells $kind] {
        incr count [is_free $inst $group]
    }
    return $count
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The nearest group with the cells that an edit needs; a constant 1 costs an inverter where the group has none yet
proc nearest_group {place needs one} {
    set best {}
    dict for {group data} $::groups {
        set wanted $needs
        if {$one && ![dict exists $::ones $group]} {
            dict incr wanted INV
        }
        set enough 1
        dict for {kind count} $wanted {
            if {[free_count $group $kind] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set gap [distance $place [dict get $data place]]
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $group $gap]
        }
    }
    if {$best eq {}} {
        error "a1: no spare group has $needs free"
    }
    return [lindex $best 0]
}

# A spare cell leaves the group: its do-not-touch flag is cleared for the edit and set again at the end
proc take_spare {group kind} {
    foreach inst [dict get $::groups $group cells $kind] {
        if {[is_free $inst $group]} {
            lappend ::used $inst
            $inst setDoNotTouch 0
            dict set ::spare_group [$inst getName] $group
            return $inst
        }
    }
    error "a1: group $group has no free $kind"
}

# A constant 1: a spare inverter whose input stays on the group's tie-low net
proc constant_one {group} {
    if {![dict exists $::ones $group]} {
        set inverter [take_spare $group INV]
        set net [new_net a1_one_$group]
        rewire [$inverter findITerm Y] $net
        dict set ::ones $group $net
    }
    dict get $::ones $group
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[found $old]} {
        $iterm disconnect
        lappend ::log "disconnect $pin [$old getName]"
    }
    $iterm connect $net
    lappend ::log "connect $pin [$net getName]"
}

# Of the nets that carry one signal, the one with a pin nearest the cell
# A net wired above the top layer of the change is taken only if no other serves, since its reroute would change
# the masks up there.
proc nearest_net {names inst} {
    set best {}
    set place [center $inst]
    set top [[[ord::get_db_tech] findLayer $::top_layer] getRoutingLevel]
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {![found $net]} {
            error "a1: no net $name"
        }
        set high 0
        dict for {layer -} [wire_shapes $net] {
            set routing [[ord::get_db_tech] findLayer $layer]
            if {[found $routing] && [$routing getRoutingLevel] > $top} {
                set high 1
            }
        }
        foreach iterm [$net getITerms] {
            set gap [list $high [distance $place [center $iterm]]]
            if {$best eq {} || [lindex $gap 0] < [lindex $best 1 0]
                    || ([lindex $gap 0] == [lindex $best 1 0] && [lindex $gap 1] < [lindex $best 1 1])} {
                set best [list $net $gap]
            }
        }
    }
    lindex $best 0
}

proc edit_pin {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {![found $inst]} {
        error "a1: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {![found $iterm] || ![found [$iterm getNet]]} {
        error "a1: $name has no connected pin $pin"
    }
    return $iterm
}

set serial 0
proc next_net {} {
    new_net a1_net_[incr ::serial]
}

# Change list commands
# A reset value that becomes 1: the flop's present D ORed with a true copy of the mclk reset
proc a1_reset_ahead {flop pin copies} {
    set iterm [edit_pin $flop $pin]
    set present [$iterm getNet]
    set group [nearest_group [center $iterm] {AO22 1} 1]
    set gate [take_spare $group AO22]
    set one [constant_one $group]
    set reset [nearest_net $copies $gate]
    set net [next_net]
    rewire [$gate findITerm A1] $present
    rewire [$gate findITerm A2] $one
    rewire [$gate findITerm B1] $reset
    rewire [$gate findITerm B2] $one
    rewire [$gate findITerm Y] $net
    rewire $iterm $net
}

# A pin tied to a constant, from the nearest group
proc a1_tie {name pin value} {
    set iterm [edit_pin $name $pin]
    set group [nearest_group [center $iterm] {} $value]
    rewire $iterm [expr {$value ? [constant_one $group] : [dict get $::groups $group low]}]
}

# The pin's net ANDed with the NAND of two terms (a NAND2 and an AO22 whose B inputs stay on the tie)
proc a1_and_ahead {name pin terms} {
    if {[llength $terms] != 2} {
        error "a1: an AND edit takes two terms"
    }
    set iterm [edit_pin $name $pin]
    set present [$iterm getNet]
    set group [nearest_group [center $iterm] {AO22 1 NAND2 1} 0]
    set nand [take_spare $group NAND2]
    set gate [take_spare $group AO22]
    set inverse [next_net]
    set net [next_net]
    rewire [$nand findITerm A] [nearest_net [lindex $terms 0] $nand]
    rewire [$nand findITerm B] [nearest_net [lindex $terms 1] $nand]
    rewire [$nand findITerm Y] $inverse
    rewire [$gate findITerm A1] $present
    rewire [$gate findITerm A2] $inverse
    rewire [$gate findITerm Y] $net
    rewire $iterm $net
}

# The pin's net ORed with a term, or with the AND of two terms (one AO22)
proc a1_or_ahead {name pin terms} {
    set iterm [edit_pin $name $pin]
    set present [$iterm getNet]
    set group [nearest_group [center $iterm] {AO22 1} 1]
    set gate [take_spare $group AO22]
    set one [constant_one $group]
    set net [next_net]
    if {[llength $terms] == 1} {
        rewire [$gate findITerm A1] $present
        rewire [$gate findITerm A2] $one
        rewire [$gate findITerm B1] [nearest_net [lindex $terms 0] $gate]
        rewire [$gate findITerm B2] $one
    } else {
        rewire [$gate findITerm A1] [nearest_net [lindex $terms 0] $gate]
        rewire [$gate findITerm A2] [nearest_net [lindex $terms 1] $gate]
        rewire [$gate findITerm B1] $present
        rewire [$gate findITerm B2] $one
    }
    rewire [$gate findITerm Y] $net
    rewire $iterm $net
}

set endpoints {}
proc a1_endpoint {flop} {
    if {![found [[ord::get_db_block] findInst $flop]]} {
        error "a1: no register $flop"
    }
    lappend ::endpoints $flop
}

# Slack of A0 at the registers that the change reaches
proc endpoint_slack {flop} {
    set figures {}
    foreach scene {func_ss func_ff shift_ss shift_ff} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $flop]/D] -path_delay $side \
                -group_path_count 1 \
                -scenes $scene] 0]
            lappend figures [expr {$path eq {} ? "none" : [format %.1f [get_property $path slack]]}]
        }
    }
    return $figures
}

# Connections of every net with a wire, to find the nets that the edits touch
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Wire shapes of a net by layer, in database units
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {![found $wire]} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        dict lappend shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

set handle [open $::env(A1_CHANGES)]
set change_list [split [read $handle] "\n"]
close $handle
foreach line $change_list {
    if {[string match a1_endpoint* $line]} {
        eval $line
    }
}
if {$endpoints eq {}} {
    error "a1: the change list names no register"
}
extract_for_timing $rules
set start_slack {}
foreach flop $endpoints {
    dict set start_slack $flop [endpoint_slack $flop]
}

# Edits
set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
set_routing_layers -signal $bottom_layer-$top_layer
global_route -start_incremental
set edits 0
foreach line $change_list {
    if {[regexp {^a1_(reset|tie|and|or)} $line]} {
        eval $line
        incr edits
    }
}
foreach inst $used {
    $inst setDoNotTouch 1
}

# Touched nets lose their wires; every other net is held as special wiring of the same shapes through the detailed
# route, since the router otherwise moves neighbours and clock trunks aside.
set touched {}
set start_shapes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        continue
    }
    dict set touched $name 1
    dict set start_shapes $name [wire_shapes $net]
    if {[found [$net getWire]]} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {![found $via]} {
                error "a1: a block via on [$net getName]"
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                NONE
        }
    }
    $wire detach
    $net setSpecial
    return [list $net $wire $swire]
}

# Non-default rules don't carry over to special wiring, so the new wires keep only the plain spacing to the clock
# trunk's wires, which the technology rules allow.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || ![found [$net getWire]] || [dict exists $touched [$net getName]]} {
        continue
    }
    lappend held {*}[hold_net $net]
}
puts [format "a1: %d nets touched, %d routed nets held" [dict size $touched] [expr {[llength $held] / 3}]]
set drc_report $::env(LAYOUT_DIR)/a1_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}
set violations [expr {[file exists $drc_report] ? [regexp -all -line {^\s*violation type} [read [set handle [open $drc_report]]]] : -1}]
if {[file exists $drc_report]} {
    close $handle
}

# Cells and masks
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne
            [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        incr moved
    }
}
set layers {}
dict for {name before} $start_shapes {
    set after [wire_shapes [$block findNet $name]]
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [lsort [dict get $before $layer]] : {}}]
        set new [expr {[dict exists $after $layer] ? [lsort [dict get $after $layer]] : {}}]
        if {$old ne $new} {
            dict incr layers $layer
        }
    }
}
set unrouted {}
dict for {name -} $touched {
    if {![found [[$block findNet $name] getWire]]} {
        lappend unrouted $name
    }
}

# Timing of the new paths, beside A0's
extract_for_timing $rules
report_stage_timing a1 routed
set paths [open $::env(LAYOUT_DIR)/a1_paths.txt w]
puts $paths [format "%-44s %-8s %10s %10s %10s %10s" register scene "A0 setup" "A1 setup" "A0 hold" "A1 hold"]
foreach flop $endpoints {
    set before [dict get $start_slack $flop]
    set after [endpoint_slack $flop]
    foreach scene {func_ss func_ff shift_ss shift_ff} index {0 2 4 6} {
        puts $paths [format "%-44s %-8s %10s %10s %10s %10s" $flop $scene [lindex $before $index] \
            [lindex $after $index] [lindex $before [expr {$index + 1}]] [lindex $after [expr {$index + 1}]]]
    }
}
close $paths

# Final views
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $::env(LAYOUT_DIR)/final.v

# Change list of the hand-off
set handle [open $changes_file w]
puts $handle "# Revision A1 on A0's routed block: spare cells used, connections and the layers whose shapes changed"
foreach inst $used {
    set place [$inst getLocation]
    puts $handle [format "spare %-14s %-22s group %-3s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [dict get $spare_group [$inst getName]] [microns [lindex $place 0]] [microns [lindex $place 1]]]
}
foreach line $log {
    puts $handle $line
}
foreach name [lsort [dict keys $touched]] {
    puts $handle "rerouted $name"
}
dict for {layer count} $layers {
    puts $handle "layer $layer $count"
}
close $handle

set summary [open $summary_file a]
puts $summary [format "%-16s %d" "edits" $edits]
puts $summary [format "%-16s %d" "cells before" $start_cells]
puts $summary [format "%-16s %d" "cells after" [llength [$block getInsts]]]
puts $summary [format "%-16s %d" "cells changed" $moved]
puts $summary [format "%-16s %d" "spares used" [llength $used]]
puts $summary [format "%-16s %d" "nets rerouted" [dict size $touched]]
puts $summary [format "%-16s %s" "layers changed" [lsort [dict keys $layers]]]
puts $summary [format "%-16s %d" "unrouted" [llength $unrouted]]
puts $summary [format "%-16s %d" "violations" $violations]
close $summary

if {$moved || [llength [$block getInsts]] != $start_cells || $unrouted ne {} || $violations != 0} {
    error "a1: the change is not metal-only and clean: $moved cells changed, [llength $unrouted] nets unrouted,\
        $violations violations"
}
