source flow/settings.tcl
source flow/helpers.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(STATS_START)
set ::clock_tree_built 1
read_scenes
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
file delete $::env(LAYOUT_DIR)/7_eco_summary.txt

# Released cells stay where they are
# (settled names the cells that the route takes as they are: the released ones, then those of each routed step.)
set locked {}
set settled {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set settled [$inst getName] 1
    }
}
set released [llength [$block getInsts]]

# The connections of every routed net at the start, to tell the nets that the change leaves as they were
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
proc routed_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [found [$net getWire]]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}
set start_pins [routed_pins]
global_route -start_incremental

# Change list
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {![found $net]} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc connect {inst pin name} {
    if {$name eq "1'b0" || $name eq "1'b1"} {
        error "tie value on [$inst getName]/$pin"
    }
    set iterm [$inst findITerm $pin]
    if {[found [$iterm getNet]]} {
        $iterm disconnect
    }
    $iterm connect [net_named $name]
    dict set ::touched [[$iterm getNet] getName] 1
}

proc stats_cell {master name pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        connect $inst $pin $net
    }
    lappend ::added $inst
    return $inst
}

# A gate between a net and its loads
proc stats_after {name master gate through pins} {
    set net [net_named $name]
    set moved [net_named ${gate}_y]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $moved
        }
    }
    stats_cell $master $gate [concat $pins [list $through $name Y ${gate}_y]]
    dict set ::touched $name 1
}

# A gate ahead of one pin
proc stats_ahead {instance pin master gate through pins} {
    set inst [[ord::get_db_block] findInst $instance]
    set iterm [$inst findITerm $pin]
    set name [[$iterm getNet] getName]
    stats_cell $master $gate [concat $pins [list $through $name Y ${gate}_y]]
    connect $inst $pin ${gate}_y
    dict set ::touched $name 1
}

set scan_units {}
proc stats_scan {unit flops} {
    dict set ::scan_units $unit $flops
}

set touched {}
set added {}
source $::env(STATS_CHANGES)
puts "stats: [llength $added] cells from the change list"

# First places
# Each new cell goes to the mean place of the placed cells that it joins, and the units' inner cells follow
# their neighbours over a few rounds. A counter unit doesn't follow the configuration unit's read mux, which its
# counts feed, so that the mux doesn't draw it out of the queue and spread its clock leaves.
proc neighbours {inst {fanout 40}} {
    set places {}
    set queue {}
    regexp {^(u_chq\d)\.u_stats\.} [$inst getName] -> queue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![found $net] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > $fanout} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$queue ne {} && [string match u_config.* [$cell getName]]} {
                continue
            }
            if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lappend places [$cell getLocation]
            }
        }
    }
    return $places
}

for {set round 0} {$round < 6} {incr round} {
    set placed {}
    foreach inst $added {
        set places [neighbours $inst]
        if {![llength $places]} {
            set places [neighbours $inst 100000]
        }
        if {![llength $places]} {
            continue
        }
        set x 0
        set y 0
        foreach place $places {
            incr x [lindex $place 0]
            incr y [lindex $place 1]
        }
        lappend placed [list $inst [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    }
    foreach item $placed {
        lassign $item inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "stats: no place for [$inst getName]"
    }
}

# Scan chains
# Each unit's flops join the chain that starts nearest to them among those of their own queue, ahead of its first
# flop, in order of distance. Only the first flop's scan input moves, which feeds nothing else.
proc chain_start {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $iterm]
            }
            if {[is_repeater $inst]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq {}} {
            error "stats: no scan flop on the path from $port"
        }
        set net $next
    }
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set prepended {}
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        lappend chains [$bterm getName]
    }
}
dict for {unit names} $scan_units {
    set flops [lmap name $names { $block findInst $name }]
    set x 0
    set y 0
    foreach flop $flops {
        lassign [place_of $flop] fx fy
        incr x $fx
        incr y $fy
    }
    set centre [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    set best {}
    foreach port $chains {
        lassign [chain_start $port] first input
        if {![string match $unit.* [$first getName]]} {
            continue
        }
        set distance [gap [place_of $first] $centre]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $port $first $input]
        }
    }
    if {$best eq {}} {
        error "stats: no chain starts on a flop of $unit"
    }
    lassign $best distance port first input
    set enable [[$first findITerm SE] getNet]
    stats_cell BUFx4_ASAP7_75t_R eco_stats_scan_enable_$unit [list A [$enable getName] Y eco_stats_scan_enable_${unit}_y]

    # Order from the released first flop backwards, so that the last new flop stands beside it
    set next $first
    set order {}
    set left $flops
    while {[llength $left]} {
        set here [place_of $next]
        set nearest [lindex $left 0]
        foreach flop $left {
            if {[gap [place_of $flop] $here] < [gap [place_of $nearest] $here]} {
                set nearest $flop
            }
        }
        set order [linsert $order 0 $nearest]
        set next $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
    }
    set feed [$input getNet]
    set previous {}
    foreach flop $order {
        if {$previous eq {}} {
            connect $flop SI [$feed getName]
        } else {
            connect $flop SI [[[$previous findITerm QN] getNet] getName]
        }
        connect $flop SE eco_stats_scan_enable_${unit}_y
        set previous $flop
    }
    dict set touched [$feed getName] 1
    connect $first SI [[[$previous findITerm QN] getNet] getName]
    dict set prepended $port [lmap flop $order { plain_name $flop }]
    puts "stats: [llength $flops] flops of $unit join the chain of $port ahead of [$first getName]"
}

# Chain report of the 1.1 block: the 1.0 report with the new flops at the starts of their chains
set report [open $::env(STATS_CHAINS)]
set lines [split [string trimright [read $report] \n] \n]
close $report
set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length input output]
            && [dict exists $prepended $input]} {
        set added [dict get $prepended $input]
        puts $report "chain $index $clock [expr {$length + [llength $added]}] $input $output"
        foreach flop $added {
            puts $report "  $flop"
        }
    } else {
        puts $report $line
    }
}
close $report

# Clock leaf buffers
# The counters get two leaf buffers of their own in each queue's tree. Each is fed by a driver that stands beside
# the driver of its feed net, so that the released tree gains one short stub and one input pin, not a wire across
# the queue, and keeps its arrivals.
proc clock_pins {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set iterm } else continue }
}

set clock_buffers {}
foreach queue {0 1} {
    set grant [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_chq$queue.grant_valid_q\$*] 0]
    set leaf_net [[[$block findInst $grant] findITerm CLK] getNet]
    set leaf [[driver $leaf_net] getInst]
    set feed [[$leaf findITerm A] getNet]

    # Two leaves, each for one of two clusters of the flops: split at the median x, then moved to the nearer
    # centre a few times
    set pins [lsort -integer -index 1 [lmap iterm [clock_pins [net_named eco_stats_clock_$queue]] {
        concat [list $iterm] [place_of [$iterm getInst]]
    }]]
    set half [expr {[llength $pins] / 2}]
    set groups [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]]
    for {set round 0} {$round < 5} {incr round} {
        set centres [lmap group $groups {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 1]
                incr y [lindex $item 2]
            }
            list [expr {$x / max(1, [llength $group])}] [expr {$y / max(1, [llength $group])}]
        }]
        set groups {{} {}}
        foreach item $pins {
            set near [expr {[gap [lrange $item 1 2] [lindex $centres 0]] <= [gap [lrange $item 1 2] [lindex $centres 1]] ? 0 : 1}]
            lset groups $near [concat [lindex $groups $near] [list $item]]
        }
    }
    foreach side {0 1} range $groups {
        set net [net_named eco_stats_clock_${queue}_$side]
        $net setSigType CLOCK
        set x 0
        set y 0
        foreach item $range {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
            lassign [place_of [$iterm getInst]] fx fy
            incr x $fx
            incr y $fy
        }
        regexp {_ASAP7_75t_\w+$} [[$leaf getMaster] getName] flavour
        set stub eco_stats_clock_feed_${queue}_$side
        set driver_cell [stats_cell BUFx8$flavour eco_stats_clock_driver_${queue}_$side [list A [$feed getName] Y $stub]]
        [net_named $stub] setSigType CLOCK
        set buffer [stats_cell [[$leaf getMaster] getName] eco_stats_clock_buffer_${queue}_$side \
            [list A $stub Y [$net getName]]]
        $buffer setLocation [expr {$x / [llength $range]}] [expr {$y / [llength $range]}]
        $buffer setPlacementStatus PLACED
        lassign [place_of [[driver $feed] getInst]] fx fy
        $driver_cell setLocation $fx $fy
        $driver_cell setPlacementStatus PLACED
        lappend clock_buffers [list $queue $buffer $leaf_net $net $driver_cell]
    }
    odb::dbNet_destroy [net_named eco_stats_clock_$queue]
}

detailed_placement
check_placement

# Leaf buffer size
# The feed (the net above the queue's leaves, or one of the two above that) and the size that bring the counters' mean
# clock arrival closest to the mean of the queue's released flops.
estimate_parasitics -placement
proc latest_arrival {iterms} {
    set latest 0.0
    foreach iterm $iterms {
        set latest [expr {max($latest, [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise])}]
    }
    return $latest
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max_rise])}]
    }
    return $worst
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
    }
    expr {$total / [llength $iterms]}
}
set leaf_slew_limit 55.0
foreach item $clock_buffers {
    lassign $item queue buffer leaf_net net driver_cell
    set released_pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_chq$queue.* $name] && ![string match u_chq$queue.u_stats.* $name] && [is_flop $inst]} {
            lappend released_pins [$inst findITerm CLK]
        }
    }
    set target [mean_arrival $released_pins]
    set released_latest [latest_arrival $released_pins]
    set new_pins [clock_pins $net]
    regexp {_ASAP7_75t_\w+$} [[$buffer getMaster] getName] flavour
    set feeds [list [[$driver_cell findITerm A] getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set upper [driver [lindex $feeds end]]
        if {![found $upper] || ![is_repeater [$upper getInst]]} {
            break
        }
        lappend feeds [[[$upper getInst] findITerm A] getNet]
    }
    set best {}
    set tried {}
    foreach feed $feeds {
        [$driver_cell findITerm A] disconnect
        [$driver_cell findITerm A] connect $feed
        lassign [place_of [[driver $feed] getInst]] fx fy
        $driver_cell setLocation $fx $fy
        foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
            set master [$db findMaster ${size}$flavour]
            if {![found $master]} continue
            $buffer swapMaster $master
            estimate_parasitics -placement
            # A leaf too weak for sign-off's clock slew limit (60 ps at TT) is passed over: the estimate at SS must
            # stay under 55 ps. Where no size does, the one with the least slew is kept.
            set slew [worst_slew $new_pins]
            # A later released flop costs twice its delay.
            set miss [expr {abs([mean_arrival $new_pins] - $target) \
                + 2 * max(0.0, [latest_arrival $released_pins] - $released_latest)}]
            lappend tried [list $slew $miss $master $feed]
            if {$slew > $leaf_slew_limit} {
                continue
            }
            if {$best eq {} || $miss < [lindex $best 0]} {
                set best [list $miss $master $feed]
            }
        }
    }
    if {$best eq {}} {
        # Of the choices within 3 ps of the least slew, the one nearest the mean arrival
        set least [lindex [lsort -real -index 0 $tried] 0 0]
        set near [lmap choice $tried { if {[lindex $choice 0] <= $least + 3.0} { set choice } else continue }]
        lassign [lindex [lsort -real -index 1 $near] 0] slew miss master feed
        puts [format "stats: no size of %s keeps the clock slew under %.0f ps; %.1f ps is kept (least %.1f ps)" \
            [$buffer getName] $leaf_slew_limit $slew $least]
        set best [list $miss $master $feed]
    }
    [$driver_cell findITerm A] disconnect
    [$driver_cell findITerm A] connect [lindex $best 2]
    lassign [place_of [[driver [lindex $best 2]] getInst]] fx fy
    $driver_cell setLocation $fx $fy
    $buffer swapMaster [lindex $best 1]
    puts [format "stats: queue %d leaf buffer %s %s fed from %s, cost %.1f ps against the %d released flops, slew %.1f ps" \
        $queue [$buffer getName] [[lindex $best 1] getName] [[lindex $best 2] getName] [lindex $best 0] \
        [llength $released_pins] [worst_slew $new_pins]]
}

# Electrical and setup repair of the new logic on placement estimates
# The released cells are dont_touch, so only the change list's cells are sized and only its nets buffered.
foreach inst $locked {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
report_stage_timing 7_eco placed

# Routing of what changed
# Routed nets are held through the detailed route: a held net's wire is detached and the net stands as special
# wiring of the same shapes, which the router keeps as they are; afterwards the wire is attached again, unchanged.
# Without this the router moves released nets aside to make room (982 of them in run R12).
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {![found $via]} {
                error "hold: a block via on [$net getName]"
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
# Boxes (pins of new cells, or violations) indexed in bins of 2 um, and whether a wire lies on one
set bin_size [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 36 / 1000}]
# Boxes in a grid of bins, each grown by a margin
proc index_boxes {boxes margin} {
    set ::new_boxes {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set grown [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        lassign $grown x1 y1 x2 y2
        for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
            for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
                dict lappend ::new_boxes $bx,$by $grown
            }
        }
    }
}
proc pin_boxes {iterms} {
    lmap iterm $iterms {
        set box [$iterm getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# The nets that the router's violation report names, and the violations' boxes in database units
proc violations {report} {
    set text [read [set handle [open $report]]]
    close $handle
    set nets [lsort -unique [regexp -all -inline -- {net:[^\s,;()]+} $text]]
    set nets [lmap name $nets { string range $name 4 end }]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set number {(-?[0-9.]+)}
    set boxes {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline \
            "\\(\\s*$number,?\\s+$number\\s*\\)\\s*-\\s*\\(\\s*$number,?\\s+$number\\s*\\)" $text] {
        lappend boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    }
    return [list $nets $boxes]
}
# With low_layers, only M2 and the vias on either side of it count: a net whose wiring there lies over a new
# cell's pin, or within a track of it, may shut that pin in. (The router's own pin access reads each cell pattern
# alone, so it can't tell which pins the held wiring shuts in.)
proc lies_on_box {wire low_layers} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {$low_layers && [$shape isVia]} {
            set via [$shape getTechVia]
            if {![found $via] || [$via getName] ni {VIA12 VIA23}} {
                continue
            }
        } elseif {$low_layers && [[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        set x1 [$shape xMin]; set y1 [$shape yMin]; set x2 [$shape xMax]; set y2 [$shape yMax]
        for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
            for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
                if {![dict exists $::new_boxes $bx,$by]} {
                    continue
                }
                foreach cell [dict get $::new_boxes $bx,$by] {
                    lassign $cell cx1 cy1 cx2 cy2
                    if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}
lassign $signal_layers bottom top
set drc_report $::env(LAYOUT_DIR)/7_eco_drc.rpt
proc release_held {held} {
    foreach {net wire swire} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}
# Routes what changed since the snapshot before (of routed_pins): a net that the dict named holds, or whose
# connections changed, loses its wires, and the detailed route runs in rounds, each from where the last stopped,
# until one leaves no violation. The first holds every routed net but the signal nets over the pins of new cells;
# the next free only the nets that the last round's violations name and those whose wiring lies within 0.5 um of
# one (1.5 um in the third round); the fourth frees every net. Nets with a non-default rule are never held.
proc route_change {stage before named} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || ![found $wire]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $named $name] || ![dict exists $before $name] \
                || [dict get $before $name] ne [net_pins $net]} {
            odb::dbWire_destroy $wire
            incr routed
        }
    }
    global_route -end_incremental

    set new_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::settled [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend new_pins $iterm
            }
        }
    }
    set rounds {{signal nets over the pins of new cells} {nets at the violations} {nets near the violations}
        {every net}}
    for {set round 0} {$round < [llength $rounds]} {incr round} {
        set free_nets [lindex $rounds $round]
        set at_violation {}
        if {$round == 0} {
            index_boxes [pin_boxes $new_pins] $::margin
        } elseif {$round < 3} {
            lassign [violations $::drc_report] names boxes
            foreach name $names {
                dict set at_violation $name 1
            }
            index_boxes $boxes [expr {int([[ord::get_db_tech] getDbUnitsPerMicron] * ($round == 1 ? 0.5 : 1.5))}]
            if {$names eq {} && $boxes eq {}} {
                puts "stats: the violation report names no net and no place; every net goes free"
                set round 3
                set free_nets [lindex $rounds 3]
            }
        }
        set held {}
        foreach net [[ord::get_db_block] getNets] {
            set wire [$net getWire]
            if {[$net isSpecial] || ![found $wire] || $round == 3} {
                continue
            }
            if {[found [$net getNonDefaultRule]]} {
                # Special wiring carries no non-default rule, so a held net with one would let new wires come up
                # to the plain spacing: such nets (the clock trunk and the trees' upper levels) stay free.
                set hold 0
            } elseif {$round == 0} {
                set hold [expr {[$net getSigType] eq "CLOCK" || ![lies_on_box $wire 1]}]
            } else {
                set hold [expr {![dict exists $at_violation [$net getName]] && ![lies_on_box $wire 0]}]
            }
            if {$hold} {
                lappend held {*}[hold_net $net]
            }
        }
        puts [format "stats: %s route round %d, free: %s; %d released nets rewired, %d routed nets held" \
            $stage $round $free_nets $routed [expr {[llength $held] / 3}]]
        set failed [catch {detailed_route -output_drc $::drc_report -bottom_routing_layer $::bottom \
            -top_routing_layer $::top} message]
        release_held $held
        if {!$failed && [file size $::drc_report] == 0} {
            break
        }
        puts "stats: $stage route round $round [expr {$failed ? "stopped: $message" : "left violations"}]"
        if {$failed} {
            # A stopped route leaves no report to read: the next round frees every net.
            set round 2
        }
    }
    if {$failed || [file size $::drc_report] > 0} {
        puts "stats: the $stage route left violations; the repair's route below and sign-off's drc judge them"
    }
}

route_change change $start_pins $touched
foreach inst [$block getInsts] {
    dict set settled [$inst getName] 1
}
extract_for_timing $rules

# Hold after routing
# The new wires can take a few picoseconds of hold from released paths. An endpoint left under the hold margin gets
# one of the kit's hold cells ahead of it, beside it, and the cells are routed the same way, so that the closing
# repair on extracted wires finds nothing to route (its own hold step, once one endpoint is short, aims well above
# the margin everywhere: 105 to 149 buffers for a single endpoint in the trials).
# An endpoint whose path starts at an input port is left as it is, and the nets of its path are set dont_touch
# through the closing repair: such a path's setup is bound by the port's budget or by the reset ports' 1.0 ns, which
# a session with every scene loaded misreads (mrst_n into its synchronizer reads 26.7 ps of setup here and -16.4 ps
# at SS alone once a buffer is in; it has 15.2 ps without one, less than any cell costs at SS, and its hold of
# 4.9 ps here is 5.7 ps in shift mode at FF alone).
set hold_cell [lindex $hold_cells 0]
set left {}
set left_nets {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $left $name]} {
            continue
        }
        if {[get_property [get_property $path startpoint] direction] eq "input"} {
            dict set left $name [get_property $path slack]
            foreach point [get_property $path points] {
                lappend left_nets {*}[get_nets -of_objects [get_property $point pin]]
            }
            puts [format "stats: hold %.1f ps at %s from port %s is left" [get_property $path slack] $name \
                [get_full_name [get_property $path startpoint]]]
            continue
        }
        dict set short $name $pin
    }
    if {[dict size $short] == 0} {
        break
    }
    report_stage_timing 7_eco routed_$pass
    set before [routed_pins]
    global_route -start_incremental
    dict for {name pin} $short {
        # The endpoint's cell is released and dont_touch; only its input's connection changes.
        set endpoint [[sta::sta_to_db_pin $pin] getInst]
        set place [$endpoint getLocation]
        set touch [$endpoint isDoNotTouch]
        $endpoint setDoNotTouch 0
        set cell [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_stats_hold \
            -net_name eco_stats_hold_net -location [list [microns [lindex $place 0]] [microns [lindex $place 1]]]]
        $endpoint setDoNotTouch $touch
        puts "stats: hold pass $pass: $hold_cell [get_full_name $cell] ahead of $name"
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $settled [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held_cells $inst
        }
    }
    detailed_placement
    foreach inst $held_cells {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        dict set settled [$inst getName] 1
    }
    check_placement
    route_change hold_$pass $before {}
    extract_for_timing $rules
}
if {$left_nets ne {}} {
    set_dont_touch [lsort -unique $left_nets]
}
report_stage_timing 7_eco before_repair

set violations [repair_routed $rules $setup_margin $hold_margin $slew_margin]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
write_stage 7_eco

extract_for_timing $rules
report_stage_timing 7_eco after_repair
set summary [open $::env(LAYOUT_DIR)/7_eco_summary.txt a]
puts $summary [format "%-14s %d" "added" [expr {[llength [$block getInsts]] - $released}]]
puts $summary [format "%-14s %d" "touched nets" [dict size $touched]]
puts $summary [format "%-14s %d" "violations" $violations]
close $summary
